release-1: release 1.0 from a clean checkout
============================================

This run cloned commit 255a244 into an empty folder, linked an empty
``build/`` and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``,
which builds both levels from synthesis to GDS and the bank's views, runs
``signoff run --release`` on the bank and then on the top, and then the
project's scripts. It took 44 minutes. ``make handoff`` then wrote the
hand-off views from the same build. The final layouts of both levels are
byte for byte those of runs route-6 and signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``fde_bank``
     - ``fde_top``
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL, 29 passed, goals failed
   * - Setup / hold slack (ns)
     - +0.120 / +0.064
     - +0.124 / +0.040
   * - Die area (mm2)
     - 1.518
     - 8.168
   * - Record (figures within 2% of ``runs/signoff.csv``)
     - passed
     - passed (18 of 18)

The top's release fails on its one open item, as the release bars allow
none::

    FAIL  goals        4 of 5 items passed
    SIGNOFF FAIL fde_top (not signed off): 29 passed; failed: goals

The lock check has nothing to compare outside the project's own folder, and
reports N/A. The project's scripts in the same run::

    xcheck: PASS, 20000 cycles, 0 unknown control values
    scan: 10 passed, 0 failed
    equiv: fde_bank: PASS, 6_final equals the RTL in functional mode
    equiv: fde_top: PASS, 6_final equals the RTL in functional mode
    clock-skew: PASS 0 misses, least SRAM clock lead 0.251 ns
    clock-slew: PASS at every level, mode and corner
    bank-latency: PASS: 0 misses, most cycles bwd 2, flag 2, fwd 1, mask 1, limit 4
    tm2-spacing: PASS at every level
    current-density: PASS at every level
    pin-grid: PASS 100 pins on the top's tracks in 8 placements
    check: utilization: FAIL, 68.9% of 1015536 um2 placeable, allowed 60.5% to 68.0%
    utilization: PASS (62.6% and 61.8% at the floorplan)
    flat: PASS at every corner and mode

``make signoff`` therefore ends with "some steps failed": the top's die
area and the routed utilization, the two rows of ``signoff/pending``.

Hand-off
--------

``make handoff`` wrote 22 views and a manifest with checksums: GDS, LEF,
netlist, the SDC of both modes, and SPEF and Liberty at slow, typical and
fast for each level. The top's GDS holds its four banks and the SRAM
layouts, and its checksum equals the one that the top's sign-off checked::

    handoff: build/handoff/fde_top/fde_top.gds sha256 25f58569c5aab91ecf06c4326021ca43b91385237ec53dda1345f8cda1227251
    handoff: sign-off checked sha256 25f58569c5aab91ecf06c4326021ca43b91385237ec53dda1345f8cda1227251
    handoff: PASS

Not checked in this run: the IHP extra DRC rules on the top (run
drc-extra-1), crosstalk and metal density.
