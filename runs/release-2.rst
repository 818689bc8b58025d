release-2: release 1.1 from a clean checkout
============================================

This run cloned commit c7dfb14 into an empty folder beside the project,
linked an empty ``build/`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which builds both levels from synthesis to GDS
and the bank's views, runs ``signoff run --release`` on the bank and then on
the top, and then the project's scripts. It took 33 minutes with ``make
handoff``, which wrote the hand-off views from the same build. The final
layouts of both levels are byte for byte those of runs route-8 and
signoff-4 (top GDS sha256 b5dbb472fba3125a...).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``fde_bank``
     - ``fde_top``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 29 passed, mutants and goals failed
   * - Setup / hold slack (ns)
     - +0.156 / +0.064
     - +0.135 / +0.029
   * - Die area (mm2)
     - 1.407
     - 7.715
   * - Lock (limits, bench and vectors)
     - passed
     - passed
   * - Record (figures within 2% of ``runs/signoff.csv``)
     - passed (17 of 17)
     - passed (18 of 18)

The top's release fails on two items, as the release bars allow none open
and count no extra bench::

    FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  goals        4 of 5 items passed
          fail die_area_um2: 7.7148e+06 (at most 7e+06)
    SIGNOFF FAIL fde_top (not signed off): 29 passed; failed: mutants, goals

The survivors of the all-module draw are mutants 0, 17 and 22 of the folded
median network, which the extra bench of the median status run kills
outside a release (run signoff-4), and 7, 15 and 25, which no input can
show (see the verification notes). The project's scripts in the same run::

    xcheck: PASS, 20000 cycles, 0 unknown control values
    scan: 10 passed, 0 failed
    equiv: fde_bank: PASS, 6_final equals the RTL in functional mode
    equiv: fde_top: PASS, 6_final equals the RTL in functional mode
    clock-skew: PASS 0 misses, least SRAM clock lead 0.273 ns
    clock-slew: PASS at every level, mode and corner
    bank-latency: PASS: 0 misses, most cycles bwd 2, flag 2, fwd 1, mask 1, limit 4
    tm2-spacing: PASS at every level
    current-density: PASS at every level
    pin-grid: PASS 100 pins on the top's tracks in 8 placements
    check: utilization: FAIL, 69.9% of 905705 um2 placeable, allowed 60.5% to 68.0%
    utilization: PASS
    flat: PASS at every corner and mode
    handoff: the GDS is the file that sign-off checked

``make signoff`` therefore exits with a failure, on the top's release bars
and the final floorplan check, both listed in ``signoff/pending``. The IHP
extra rules do not run in this target; ``make drc-extra`` was started on the
same GDS afterwards, alone on the machine (see run drc-extra-2).
