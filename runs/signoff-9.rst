Run signoff-9: sign-off of the layouts with antenna diodes
=========================================================

Commit e986e8f was cloned into an empty folder beside the project, with an
empty ``build/``, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
there: the flow from synthesis to the filled streams, ``signoff run
--record`` on the bank and then on the top, with the density rules, which
wrote ``runs/signoff.csv``, and then the project's scripts. Its filled
streams are byte for byte those of the clean CI run of the same commit
(top sha256 8d31f6e70b2179b9..., bank 226eb041d14fe2da...). The flow
differs from release 1.5 by the antenna diodes of ``flow/lib/antenna.tcl``
alone (run antenna-1): 2,786 in the bank and 3,710 at the top.

.. code-block:: text

   SIGNOFF PASS fde_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fde_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals        4 of 5 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - ``fde_bank``
     - Release 1.5
     - ``fde_top``
     - Release 1.5
   * - setup slack (ns)
     - +0.484
     - +0.457
     - +0.305
     - +0.069
   * - hold slack (ns)
     - +0.063
     - +0.063
     - +0.063
     - +0.063
   * - cell area (um2)
     - 746,591
     - 727,888
     - 688,695
     - 665,838
   * - signal wire (mm)
     - 1,789.4
     - 1,758.6
     - 2,126.6
     - 2,147.2
   * - workload power, typical corner (mW)
     - 66.9
     - 66.5
     - 384.4 in all
     - 382.8 in all
   * - static drop, ideal feed (%)
     - 0.060
     - 0.059
     - 0.468
     - 0.456
   * - coverage, lines / branches (%)
     - 100 / 99.6
     - 100 / 99.6
     - 99.8 / 99.2
     - 99.8 / 99.2
   * - mutants, all / control (%)
     - 100 / 85
     - 100 / 85
     - 90.0 / 75
     - 90.0 / 75
   * - DRC with the density rules, LVS
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass

The cells grow by 18,703 um2 in the bank, of which the 2,786 diodes take
15,165 um2, and by 22,857 um2 in the top's own part, of which the 3,710
diodes take 20,194 um2. The top's setup margin rises to +0.305 ns, above
release 1.4's +0.193 ns. The mutant survivors are those of release 1.5
(bank 95, 100 and 106; top 8, 14, 16, 91, 93, 98, 102 and 110).

The project's scripts of ``make signoff`` in the same folder: the
four-state reset check, the scan flush of all ten chains at both levels and
the equivalence of both final netlists with the RTL pass; the clock skew
and slew, bank latency, TopMetal2 spacing, current density (highest 37.2%
of the DC limit in the bank, 82.4% at the top, a Metal1 segment off the
grid) and pin grid checks pass; the floorplan check of the final layouts
fails on utilization at 82.4% (bank) and 76.1% (top) against 68.0%, row
flow-check-final; ``make antenna`` passes at both levels (run antenna-1).

The utilization at the floorplan is release 1.5's (71.3% and 59.6%, row
utilization), and the power tables and their bad inputs pass (the top's
rows sum to sign-off's 384.438 mW). ``make signoff`` ended with ``signoff:
some steps failed`` on the rows flow-check-final, utilization, crosstalk
and noise alone. Its flat timing, crosstalk, glitch and drop steps give the
figures below, which a copy of the build folder had given first, file for
file; the hand-off views, the detours and the frame comparison ran in that
copy:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make flat-timing``
     - PASS at every corner and mode: slow func setup +0.237 ns (release
       1.5: -0.004 ns), hold +0.063 ns at fast
   * - ``make crosstalk``
     - setup with crosstalk windows at slow func -0.231 ns (bank, 108 ends,
       all in ``u_ifft64``), -0.455 ns (top, 229 ends) and -0.455 ns (flat,
       705 ends), against -0.019, -0.777 and -0.777 ns at release 1.5
       (run crosstalk-3); every other session passes; hold met in all 18,
       least +0.036 ns (release 1.5: flat slow shift -0.090 ns)
   * - ``make noise``
     - at the fast corner 1 bank net over 420.7 mV (``_18881_``,
       546.7 mV) and 13 (func) and 16 (shift) top nets, worst
       ``ring_out[1]`` at 530.1 mV; none at the top's slow corner; no
       clock, reset, scan enable, gate enable, SRAM control or synchronizer
       net over (release 1.5: 3 and 9 nets, run noise-2)
   * - ``make ir-flat``
     - PASS: worst 0.570% at the top's cells and 0.513% at a bank's cells
       (VSS), bank pins 0.390%; highest grid current 83.1% of the DC limit
       (a TopVia1 array of the top), 64.3% in each bank
   * - ``make handoff``
     - PASS: both levels' views written, the top's at every corner in both
       modes (release 1.5 stopped after the top's slow view on the flat
       setup miss)
   * - ``make detours``
     - bank 1.096 times the half perimeter, 21 nets over 300 um beyond it;
       top 1.112 and 29
   * - ``scripts/compare_frame.py`` against release 1.5's final DEFs
     - PASS at both levels: die, rows, macros, pins and supply wiring equal

The bank's crosstalk miss grows from one end at -0.019 ns to 108 ends in
the inverse transform, worst ``u_schedule.mask_cycle[3]`` to
``u_ifft64.u_stage1.out_im[5]``; its grounded setup is +0.417 ns at slow
func. The top's worst is now the forward radix-4 stage
(``u_radix4_fwd.read_word[18]`` to ``diff_bd_re[15]``). Each stays a row of
``signoff/pending``; the flat-timing and setup-margin rows are no longer
listed, since both are met.
