Run signoff-10: sign-off of the layouts of the crosstalk and glitch mend
========================================================================

Commit 7386a6a was cloned into an empty folder beside the project, with an
empty ``build/``, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
there: the flow from synthesis to the filled streams, then ``signoff run
--record`` on the bank and on the top with the density rules, which wrote
``runs/signoff.csv``, and then the project's scripts. The first start
stopped in the bank's sign-off when the machine's disk filled, after both
filled streams were written; the same command was started again in the same
folder, where the flow's stamps held every stage, and ran to its end. The
filled streams are byte for byte those of trial E of run crosstalk-4 (top
sha256 baec2b53b0fc6e94..., bank 8ded443fe15f9b29...), on which make
crosstalk, make noise, make antenna, make flat-timing, make flow-check,
make flow-check-final, make frame-compare and make detours had run first.

.. code-block:: text

   SIGNOFF PASS fde_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fde_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals        4 of 5 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``fde_bank``
     - e986e8f, release 1.5
     - ``fde_top``
     - e986e8f, release 1.5
   * - setup slack (ns)
     - +0.467
     - +0.484, +0.457
     - +0.310
     - +0.305, +0.069
   * - hold slack (ns)
     - +0.063
     - +0.063, +0.063
     - +0.062
     - +0.063, +0.063
   * - cell area (um2)
     - 726,932
     - 746,591, 727,888
     - 629,199
     - 688,695, 665,838
   * - signal wire (mm)
     - 1,758.5
     - 1,789.4, 1,758.6
     - 2,091.3
     - 2,126.6, 2,147.2
   * - workload power, typical corner (mW)
     - 66.4
     - 66.9, 66.5
     - 378.8 in all
     - 384.4, 382.8 in all
   * - static drop, ideal feed (%)
     - 0.060
     - 0.060, 0.059
     - 0.437
     - 0.468, 0.456
   * - coverage, lines / branches (%)
     - 100 / 99.6
     - the same
     - 99.8 / 99.2
     - the same
   * - mutants, all / control (%)
     - 100 / 85
     - the same
     - 90.0 / 75
     - the same
   * - DRC with the density rules, LVS
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - antenna diodes
     - 561
     - 2,786, 54
     - 1,317
     - 3,710, 393

The mutant survivors are those of release 1.5 (bank 95, 100 and 106; top 8,
14, 16, 91, 93, 98, 102 and 110).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make crosstalk``
     - setup with crosstalk windows at slow func +0.005 ns in the bank
       (e986e8f -0.231 ns, release 1.5 -0.019 ns), -0.479 ns at the top and
       flat (429 ends, worst ``u_radix4_fwd.diff_ac_re[1]`` to
       ``u_radix4_fwd.mult_re[14]``; e986e8f -0.455 ns on 229 and 705 ends,
       release 1.5 -0.777 ns); every other session passes; hold met in all
       18, least +0.008 ns (top, fast func)
   * - ``make noise``
     - no bank net over 420.7 mV at any corner (worst 419.5 mV at fast);
       one top net, ``_33347_`` (``sg13g2_o21ai_1``), at 432.5 mV at the
       typical corner and 437.6 mV at the fast corner in both modes, none
       at the slow corner (worst 403.5 mV); no clock, reset, scan enable,
       gate enable, SRAM control or synchronizer net over (e986e8f: 1 bank
       net at every corner to 546.7 mV, 4 and 6, 13 and 16 top nets to
       530.1 mV; release 1.5: 3 bank and 9 top nets to 490.0 mV)
   * - ``make antenna``
     - PASS at both levels: no gate over the limit; in the bank no gate at
       half a limit or more, at the top 4, the highest 168.8
       (``u_crossbar.g_fwd_gate[1].u_gate.u_cell``), then 146.9
       (``rebuffer3779``, which the routed guard's bridge left at that
       ratio); e986e8f 20 and 48 gates at half a limit, highest 152.1 and
       186.1
   * - ``make flat-timing``
     - PASS at every corner and mode: slow func setup +0.236 ns, hold
       +0.062 ns at fast
   * - ``make flow-check``, ``make flow-check-final``
     - placed: bank 74.9% (row flow-check-placed), top passes at 64.9%;
       routed: bank 80.3% and top 69.6% against 68.0% (row
       flow-check-final; e986e8f 82.4% and 76.1%)
   * - ``make detours``
     - bank 1.094 times the half perimeter, 18 nets over 300 um beyond it;
       top 1.107 and 36
   * - ``make frame-compare`` against e986e8f's final DEFs
     - PASS at both levels: die, rows, macros, pins and supply wiring equal,
       so equal to release 1.5's (run signoff-9)
   * - ``make ir-flat``
     - PASS: worst 0.948% at the top's cells (VDD; e986e8f 0.570%, release
       1.5 0.842%) and 0.507% at a bank's cells (VSS), bank pins 0.385%;
       highest grid current 80.5% of the DC limit (a TopVia1 array of the
       top), 63.7% in each bank
   * - ``make checks``
     - clock skew and slew, bank latency, TopMetal2 spacing, current
       density (highest 38.1% of the DC limit in the bank, 75.4% at the
       top) and pin grid pass; the floorplan check of the final layouts
       fails on utilization alone (row flow-check-final)
   * - ``make xcheck``, ``make scan``, ``make equiv``
     - PASS: four-state reset check; scan flush of all ten chains at both
       levels in two and four states; both final netlists equal to the RTL
   * - ``make utilization``
     - the floorplans of release 1.5 (71.3% and 59.6%, row utilization)
   * - ``make handoff``
     - PASS: both levels' views written, the top's at every corner in both
       modes, in the folder of trial E with this run's sign-off records,
       whose layouts are this run's file for file
   * - ``make power-table``, ``make power-table-fault``
     - PASS: the top's rows sum to sign-off's 378.809 mW and the bank's to
       66.376 mW; every bad input fails

``make signoff`` ended with ``signoff: some steps failed`` on the rows
flow-check-final, utilization, crosstalk and noise alone; its make
crosstalk, make noise, make antenna and make flat-timing gave the figures
above, which trial E's folder had given first, and its make ir-flat those
of a run of the same target in this folder after both sign-off runs.
