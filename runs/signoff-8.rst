Run signoff-8: sign-off of release 1.5
======================================

``signoff run signoff/fde_bank.toml --record`` and ``signoff run
signoff/fde_top.toml --record`` judged the layouts of run route-12 with the
density rules, and wrote the figures of ``runs/signoff.csv``. The bank is
signed off. The top ends in SIGNOFF OPEN with the die area as its one open
item, as in release 1.4.

.. code-block:: text

   SIGNOFF PASS fde_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fde_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.7148e+06 (at most 7e+06)

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - ``fde_bank``
     - Release 1.4
     - ``fde_top``
     - Release 1.4
   * - setup slack (ns)
     - +0.457
     - +0.080
     - +0.069
     - +0.193
   * - hold slack (ns)
     - +0.063
     - +0.063
     - +0.063
     - +0.065
   * - cell area (um2)
     - 727,888
     - 672,594
     - 665,838
     - 627,314
   * - signal wire (mm)
     - 1,758.6
     - 1,987.4
     - 2,147.2
     - 2,041.6
   * - workload power, typical corner (mW)
     - 66.5
     - 61.5
     - 382.8 in all
     - 357.8 in all
   * - static drop, ideal feed (%)
     - 0.059
     - 0.085
     - 0.456
     - 0.428
   * - coverage, lines / branches (%)
     - 100 / 99.6
     - 100 / 99.6
     - 99.8 / 99.2
     - 99.8 / 99.2
   * - mutants, all / control (%)
     - 100 / 85
     - 100 / 85
     - 90.0 / 75
     - 93.3 / 75
   * - DRC with the density rules, LVS
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass

The bank's setup margin rises by 0.38 ns with the new floorplan and the
median's pipeline, and its wire falls by 11.5%. The top's falls from +0.193
to +0.069 ns on the synthesis window multiply (``u_synthesis.sample`` to
``u_synthesis.g_macro[2].term_im``), below release 1.4's margin, since its
routed repair with crosstalk counted added 3,641 buffers and resized 3,934
cells (run route-12). The workload power rises by 25.0 mW: 5.0 mW a bank
and 4.9 mW at the top's own part (116.7 against 111.8 mW).

The top's mutant draw kills 27 of 30 (release 1.4: 28 of 30). Its
survivors are 8, 14, 16, 91, 93, 98, 102 and 110, of which 8 and 14 are
release 1.4's 7 and 15 renumbered, and 16 is new: the forward stage's
``out_running`` set on a read count other than 9 (review row TP-3 changed
that stage). No reason is established for it and no case was written (see
doc/verification.rst). The bank's survivors are 95, 100 and 106, as at
release 1.4.

The sign-off routing check holds nets with a non-default rule to the LEF's
spacing, not to their rule, so ``make spacing-rules`` (run route-12) stands
beside it for the rules.


Flat timing (run flat-8)
------------------------

``make flat-timing`` timed both netlists together with both levels'
parasitics at three corners in both modes, once with the banks' views and
once flat.

.. code-block:: text

   run slow func abstract FAIL -0.004 0.222 1.907 0.973 2.148 1.375 3.916 0.671 361
   run slow func flat FAIL -0.004 0.218 1.907 0.728 2.147 1.378 3.920 0.669 896
   run slow shift abstract PASS 7.995 0.222 none none 14.868 1.376 7.995 0.671 361
   run slow shift flat PASS 7.994 0.218 none none 14.868 1.378 7.994 0.669 896
   run typ func abstract PASS 2.100 0.123 3.592 0.575 3.775 0.774 4.852 0.432 361
   run typ func flat PASS 2.100 0.120 3.592 0.423 3.774 0.776 4.854 0.431 896
   run typ shift abstract PASS 10.641 0.123 none none 16.754 0.773 10.641 0.432 361
   run typ shift flat PASS 8.904 0.120 none none 16.754 0.776 10.640 0.431 896
   run fast func abstract PASS 2.789 0.064 4.577 0.353 4.700 0.442 5.373 0.288 361
   run fast func flat PASS 2.789 0.063 4.577 0.257 4.700 0.443 5.375 0.288 896
   run fast shift abstract PASS 12.117 0.064 none none 17.783 0.442 12.117 0.288 361
   run fast shift flat PASS 9.154 0.063 none none 17.783 0.443 12.117 0.288 896

The columns after the verdict are setup, hold, recovery and removal, the
worst setup and hold into a bank and out of a bank, and the drivers left
without parasitics. The slow corner in the functional mode misses setup by
0.004 ns on the top's synthesis window multiply, in both views, and every
other corner and mode passes; release 1.4 read +0.007 ns there (run
flat-7). Hold is met everywhere, at +0.063 ns or more.


IHP extra rules
---------------

``make drc-extra`` ran the top's DRC with the IHP extra rules and the
density rules on the same filled stream, with the banks as black boxes
that their own sign-off passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1235 s
