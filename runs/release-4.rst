release-4: release 1.3 from a clean checkout
============================================

This run cloned commit 491ff9a into an empty folder beside the project,
linked an empty ``build/`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which builds both levels from synthesis to GDS
with the top's metal-only ECO stage and the bank's views, checks the feed
points, runs ``signoff run --release`` on the bank and then on the top, and
then the project's scripts. It took 36 minutes. The final layouts of both
levels are byte for byte those of runs route-10 and signoff-6 (top GDS
sha256 bb97464de516f7e7...).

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
     - +0.130 / +0.063
     - +0.339 / +0.065
   * - Release 1.2 (run release-3)
     - +0.156 / +0.064
     - +0.135 / +0.032
   * - Power (typical, workload)
     - 61.18 mW
     - 357.06 mW in all
   * - Mutants, all / control
     - 100% / 85%
     - 93.3% / 75%
   * - Static IR drop
     - 0.059%
     - 0.413%, at the chip's feed points
   * - Die area (mm2)
     - 1.407
     - 7.715
   * - Record (figures within 2% of ``runs/signoff.csv``)
     - passed (17 of 17)
     - passed (18 of 18)

The top's release fails on the die area alone, since the release bars allow
no open item::

    FAIL  goals        4 of 5 items passed
          fail die_area_um2: 7.7148e+06 (at most 7e+06)
    SIGNOFF FAIL fde_top (not signed off): 30 passed; failed: goals

The project's scripts in the same run::

    power-sources: PASS signoff/fde_top.sources.toml holds the feed points of build/flow/fde_top/6_final.def
    xcheck: PASS, 20000 cycles, 0 unknown control values, 0 unknown valid data, 0 unknown SRAM controls, 0 unknown gate enables
    scan: 10 passed, 0 failed
    equiv: fde_bank: PASS, 6_final equals the RTL in functional mode
    equiv: fde_top: PASS, 6_final equals the RTL in functional mode
    clock-skew: PASS 0 misses, least SRAM clock lead 0.269 ns
    clock-slew: PASS at every level, mode and corner
    bank-latency: PASS: 0 misses, most cycles bwd 2, flag 2, fwd 1, mask 1, limit 4
    tm2-spacing: PASS at every level
    current-density: PASS at every level
    pin-grid: PASS 100 pins on the top's tracks in 8 placements (R0, MX, MY, R180)
    check: utilization: FAIL, 71.2% of 905705 um2 placeable, allowed 60.5% to 68.0%
    utilization: FAIL, more than 1.5 points from the target (fde_top, 60.4%)
    flat: PASS at every corner and mode
    ir-flat: PASS
    power-table: fde_bank: FAIL 1 register groups take new data in fewer cycles than their busiest bit toggles

``make signoff`` therefore exits with a failure, on the top's die area, the
final floorplan check and the top's floorplan utilization, all listed in
``signoff/pending``, and on the power table's cross-check, whose cause run
power-2 gives. ``make frame-compare`` holds this build to release 1.2's
(run release-3) at both levels. ``make sustained`` passed at every
``WINDOW`` (2.000 cycles a sample, 3,456 cycles of latency) on the same
commit. The IHP extra rules ran afterwards on the same GDS, alone on the
machine (run drc-extra-4).
