signoff-7: both levels on route-11
==================================

``make signoff SIGNOFF_FLAGS=--record`` judged the layouts of release 1.4
(run route-11) with the kit's density rules on the filled streams, and the
project's scripts then ran on the same layouts. The top's first run failed
its DRC alone: the top's TopMetal1 fill stood 0.45 um from the banks'
outlines, where the banks' TopMetal1 straps end, and broke TM1Fil.c (3 um)
at 187 places. The fill now keeps the top metals 3 um from block outlines
(commit 3110c6f), and the second run of the top, on the refilled stream,
passed its DRC. The layouts are otherwise the same.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - signoff-6 (bank / top)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (die area alone)
     - PASS / OPEN
   * - Density rules on the filled stream
     - pass
     - pass
     - not run
   * - Setup slack (ns)
     - +0.080
     - +0.193
     - +0.130 / +0.339
   * - Hold slack (ns)
     - +0.063
     - +0.065
     - +0.063 / +0.065
   * - Static IR drop
     - 0.085%, fed at its pins
     - 0.428% (``VSS``), fed at the chip's feed points
     - 0.059% / 0.413%
   * - Power (typical, workload)
     - 61.50 mW, 7.39 mW of it clock
     - 357.83 mW in all
     - 61.18 mW, 8.41 mW clock / 357.06 mW
   * - Cell area (um2)
     - 672,594
     - 627,314
     - 644,896 / 626,002
   * - Mutants, all / control
     - 30 of 30 / 17 of 20
     - 28 of 30 / 15 of 20
     - the same
   * - Lines / branches covered
     - 100% / 99.6%
     - 99.8% / 99.2%
     - the same

The bank's cell area grows 4.3% with the sized drivers and the repairs'
buffers, and its power by 0.32 mW, while its clock power falls by 1.02 mW
with the gates at their registers and the shorter tree. The top's own part
draws 111.8 mW (112.4 mW in release 1.3). The fill adds no power at
sign-off, which times the databases.

The project's scripts on the same layouts:

- ``make xcheck``, ``make scan`` (all ten chains, two and four states),
  ``make equiv``, ``make flat-timing`` (run flat-7), ``make ir-flat`` and the
  layout checks of ``make checks`` pass, but for the floorplan check of the
  final layouts, which finds 74.3% (bank) and 69.3% (top) routed against
  68.0%, as ``signoff/pending`` lists.
- ``make utilization`` passes the bank at 63.4% and fails the top at 60.4%
  against 62.0% and 1.5 points, as ``signoff/pending`` lists.
- ``make power-table`` passes at both levels, its bank cross-check
  included, and ``make power-table-fault`` sees its ten bad inputs fail.
- ``make crosstalk`` fails on setup at slow func (run crosstalk-2) and
  ``make noise`` on four data nets (run noise-1), as ``signoff/pending``
  lists.
- ``make ir-flat``: ``VDD`` 0.517% and ``VSS`` 0.583% at the top's cells,
  0.446% and 0.441% at a bank's cells, the highest grid segment at 79.6% of
  its DC limit at the top and 59.5% in a bank.
- ``make handoff`` passes, with each level's filled stream the file that
  sign-off judged.
