signoff-6: both levels on route-10
==================================

``signoff run --record`` judged the layouts of release 1.3 (run route-10),
the bank from commit de470a6 and the top from commit 1dab174 after its
shift-mode clock fix, and the project's scripts then ran on the same
layouts. The first top run, on the layout before that fix, failed the clock
check alone: its ring registers stood 0.603 ns ahead of the mean of the port
registers in shift mode at the slow corner, against 0.6 ns, since the
banks' trees grew by about 0.3 ns with the gated sub-lines. One more delay
cell ahead of the ring mux passed it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - signoff-5 (bank / top)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (die area alone)
     - PASS / OPEN
   * - Setup slack (ns)
     - +0.130
     - +0.339
     - +0.156 / +0.135
   * - Hold slack (ns)
     - +0.063
     - +0.065
     - +0.064 / +0.032
   * - Static IR drop
     - 0.059%, fed at its pins
     - 0.413% (``VDD``), fed at the chip's feed points
     - 0.075% / 0.443%
   * - Power (typical, workload)
     - 61.18 mW
     - 357.06 mW in all
     - 71.86 / 407.04 mW
   * - Cell area (um2)
     - 644,896
     - 626,002
     - 632,774 / 638,809
   * - Cells after synthesis
     - 30,797
     - 40,145
     - 30,682 / 41,308
   * - Mutants, all / control
     - 30 of 30 / 17 of 20
     - 28 of 30 / 15 of 20
     - 29 of 30 / 18 of 20, 27 of 30 / 17 of 20
   * - Lines / branches covered
     - 100% / 99.6%
     - 99.8% / 99.2%
     - 100% / 99.8%, 99.8% / 99.3%

The project's scripts on the same layouts:

- ``make xcheck``, ``make scan`` (all ten chains, two and four states),
  ``make equiv``, ``make flat-timing`` (run flat-6), ``make ir-flat`` and the
  layout checks of ``make checks`` pass, but for the floorplan check of the
  final layouts, which finds 71.2% (bank) and 69.2% (top) routed against
  68.0%, as ``signoff/pending`` lists.
- ``make utilization`` passes the bank at 63.4% and fails the top at 60.4%
  against 62.0% and 1.5 points, as ``signoff/pending`` lists.
- ``make power-table`` fails its cross-check at the bank on
  ``u_schedule.sweep_address``, which the two-state RTL run of the workload
  never changes (run power-2).
- ``make ir-flat``: ``VDD`` 0.541% and ``VSS`` 0.557% at the top's cells,
  0.447% and 0.530% at a bank's cells, the highest grid segment at 80.3% of
  its DC limit at the top and 61.2% in a bank.
