Run gates-1: CI gates held to the listed figures
================================================

``make ci THREADS=8`` ran on commit bbffcf5, whose RTL, constraints and flow
are those of release 1.5, into an empty build folder. The flow rebuilt
both levels, and the top's filled stream is byte for byte that of run
release-6 (sha256 9a949dcad9fa6f04...), so every figure below is a figure
of the release 1.5 layouts.

Before this run, CI went on past the floorplan check, the floorplan
utilization and the flat timing whenever their rows stood in
``signoff/pending``, at any figure, and ``make utilization`` stopped at the
bank, so the top's floorplan figure had no command behind it. Each gate now
runs ``scripts/ci_gate.py`` on the check's log and the figures at the end of
the check's row.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Command
     - ``fde_bank``
     - ``fde_top``
     - Gate
   * - ``make utilization`` (floorplans)
     - 71.3%, FAIL
     - 59.6%, FAIL
     - pass, both within the row (71.3% and 59.6%)
   * - ``make flow-check`` (placed)
     - 74.9%, utilization FAIL
     - 64.7%, all passed
     - pass, the bank within the row (74.9%)
   * - ``make flow-check-final`` (routed)
     - 80.4%, utilization FAIL
     - 73.6%, utilization FAIL
     - not gated, outside CI
   * - ``make flat-timing``
     - 
     - slow func setup -0.004 ns (both views), hold +0.222 and +0.218 ns
     - pass, at least -0.007 ns with hold, recovery and removal positive

.. code-block:: text

   utilization: fde_bank: 32262 cells, 645847 um2 over 905705 um2 placeable, 71.3% against 62.0%
   utilization: fde_top: 38530 cells, 538957 um2 over 904619 um2 placeable, 59.6% against 62.0%
   flat: FAIL slow_func/abstract: the session failed
   flat: FAIL slow_func/flat: the session failed
   flat: FAIL failed: run slow func abstract FAIL -0.004 0.222 1.907 0.973 2.148 1.375 3.916 0.671 361
   flat: FAIL failed: run slow func flat FAIL -0.004 0.218 1.907 0.728 2.147 1.378 3.920 0.669 896
   ci-gate: PASS flat: flat setup at slow func within the figure that signoff/pending lists

The first flat gate failed in this run: a slow func session that fails its
verdict also exits with an error, and the log lists that exit beside the
verdict (``slow_func/abstract: the session failed``), which the gate first
took for a failure of its own. The gate now passes such an exit only beside
the same session's verdict line, and a case of a session that stopped
before its verdict and one of another corner's session were added. The
remaining CI steps (``crosstalk-case``, ``crosstalk-case-fault``,
``crosstalk-spef-fault``, ``noise-fault``) were then run on their own, and
the gate on this run's flat log passes.

``make ci-gate-fault`` runs each gate on the cases in
``tests/cases/ci_gate/`` (29, of which 24 must fail: worse figures, a
negative hold, recovery or removal in the listed session, another failed
session, a session stopped without a verdict, a missing section, summary,
row or bound, another check failing, a level not measured) and then runs
``make utilization`` on a folder without the bank's DEF, which measures the
top and fails the gate. Every case ended as it must.

A clean clone of commit 27543f7 with an empty build folder and an empty
``HOME`` then ran ``.ci/run``, which ended with ``ci: all steps passed``
after 46 minutes at 8 threads; each gate read the same figures as above.
