release-3: release 1.2 from a clean checkout
============================================

This run cloned commit 84f8136 into an empty folder beside the project,
linked an empty ``build/`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which builds both levels from synthesis to GDS
with the top's metal-only ECO stage and the bank's views, checks the feed
points, runs ``signoff run --release`` on the bank and then on the top, and
then the project's scripts. It took 47 minutes, part of it beside the end of
run signoff-5. The final layouts of both levels are byte for byte those of
runs route-9 and signoff-5 (top GDS sha256 82891900fd36d632...).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``fde_bank``
     - ``fde_top``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 30 passed, goals failed
   * - Setup / hold slack (ns)
     - +0.156 / +0.064
     - +0.135 / +0.032
   * - Mutants, all / control
     - 96.7% / 90%
     - 90% / 85%
   * - Static IR drop
     - 0.075%
     - 0.443%, at the chip's feed points
   * - Die area (mm2)
     - 1.407
     - 7.715
   * - Record (figures within 2% of ``runs/signoff.csv``)
     - passed
     - passed (18 of 18)

The top's release fails on the die area alone, since the release bars allow
no open item::

    FAIL  goals        4 of 5 items passed
          fail die_area_um2: 7.7148e+06 (at most 7e+06)
    SIGNOFF FAIL fde_top (not signed off): 30 passed; failed: goals

The all-module mutant draw, which failed the release of 1.1 at 24 of 30,
reads 27 of 30, since the median status and status period cases play inside
the bench's twelve runs. The project's scripts in the same run::

    power-sources: PASS signoff/fde_top.sources.toml holds the feed points of build/flow/fde_top/6_final.def
    xcheck: PASS, 20000 cycles, 0 unknown control values, 0 unknown valid data, 0 unknown SRAM controls
    scan: 10 passed, 0 failed
    equiv: fde_bank: PASS, 6_final equals the RTL in functional mode
    equiv: fde_top: PASS, 6_final equals the RTL in functional mode
    clock-skew: PASS 0 misses, least SRAM clock lead 0.272 ns
    clock-slew: PASS at every level, mode and corner
    bank-latency: PASS: 0 misses, most cycles bwd 2, flag 2, fwd 1, mask 1, limit 4
    tm2-spacing: PASS at every level
    current-density: PASS at every level
    pin-grid: PASS 100 pins on the top's tracks in 8 placements (R0, MX, MY, R180)
    check: utilization: FAIL, 69.9% of 905705 um2 placeable, allowed 60.5% to 68.0%
    utilization: PASS
    flat: PASS at every corner and mode
    ir-flat: PASS

``make signoff`` therefore exits with a failure, on the top's die area and
the final floorplan check, both listed in ``signoff/pending``.

``make layout-compare`` held this build to the build of release 1.1 (run
release-2): the same 85,563 components with the same masters, places,
orientations and status, the same 695 rows and die, every GDS layer outside
the routing stack equal in all 194 cells that hold one and in all their
placements, and the bank's GDS equal byte for byte. The IHP extra rules ran
afterwards on the same GDS, alone on the machine (run drc-extra-3).
