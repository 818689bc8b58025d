release-5: release 1.4 from a clean checkout
============================================

This run cloned commit 740423b into an empty folder beside the project,
linked an empty ``build/`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which builds both levels from synthesis to the
filled GDS with the crosstalk and glitch repairs, the top's metal-only ECO
stage and the bank's views, checks the feed points, runs ``signoff run
--release`` on the bank and then on the top, with the density rules, and
then the project's scripts. The flow took 25 minutes and the two sign-off
runs 35 minutes. The final layouts of both levels are byte for byte those
of runs route-11 and signoff-7 (DEFs, netlists, SPEFs, streams and filled
streams; top filled stream sha256 00eca4bd8d26fc1e...).

A first release run, from commit 3110c6f, failed the bank's record check on
its cell area, since that commit's ``runs/signoff.csv`` still held release
1.3's figures; it was stopped, and the record of run signoff-7 was
committed before this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``fde_bank``
     - ``fde_top``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 30 passed, goals failed
   * - DRC with the density rules, LVS
     - pass, pass
     - pass, pass
   * - Setup / hold slack (ns)
     - +0.080 / +0.063
     - +0.193 / +0.065
   * - Release 1.3 (run release-4)
     - +0.130 / +0.063
     - +0.339 / +0.065
   * - Power (typical, workload)
     - 61.50 mW
     - 357.83 mW in all
   * - Mutants, all / control
     - 100% / 85%
     - 93.3% / 75%
   * - Static IR drop
     - 0.085%
     - 0.428%, at the chip's feed points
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

The project's scripts of the same run, on the release layouts, end as in
run signoff-7. ``make xcheck``, ``make scan`` (ten chains in two and four
states), ``make equiv``, ``make flat-timing`` at every corner and mode,
``make ir-flat``, ``make power-table`` and ``make power-table-fault`` pass,
as do the layout checks of ``make checks`` but for the floorplan check of
the final layouts (74.3% routed in the bank against 68.0%). ``make
utilization`` fails the top at 60.4%, ``make crosstalk`` fails setup at slow
func (-0.903, -0.758 and -0.907 ns, tables equal to run crosstalk-2) and
``make noise`` the four data nets of run noise-1, each as
``signoff/pending`` lists, so ``make signoff`` ends with "some steps
failed". The whole run took 93 minutes.
