signoff-2: full sign-off of both levels on run route-5
======================================================

``signoff run`` ran in full on the GDS of run route-5, the bank first
(``-j 8``, 25 minutes) and then the top (``-j 12``, 15 minutes), both with
``--record``. The bank ends in SIGNOFF PASS. The top ends in SIGNOFF OPEN,
with the die area as its one open item.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``fde_bank``
     - ``fde_top``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 29 checks passed, goals open
   * - worst setup (slow, functional)
     - +0.244 ns, ``u_history.u_ram2`` read into its capture register
     - +0.204 ns, ``u_synthesis.sample[4]`` to ``g_macro[3].term_im[7]``
   * - worst hold
     - +0.096 ns
     - +0.086 ns
   * - DRC, LVS
     - 0 markers (main and extra rules), LVS clean
     - 0 markers (main rules), LVS clean, banks from the bank's run
   * - static IR drop
     - 0.048% (VDD), 0.048% (VSS)
     - 0.056% (VDD), 0.068% (VSS); 0.116% with the bank's
   * - power (workload, typical)
     - 60.0 mW
     - 359 mW with the four banks
   * - line / branch coverage
     - 100% / 99.8%
     - 99.8% / 99.3%
   * - mutants (all / control)
     - 90% / 80%
     - 86.7% / 85%

The last lines of the two reports::

    SIGNOFF PASS fde_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 8.5817e+06 (at most 7e+06) [open: 8.58 mm2 against the 7 mm2 limit ...]
    SIGNOFF OPEN fde_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Against run signoff-1
---------------------

Run signoff-1 failed the bank on shift-mode slack, two electrical items and
the bench, and the top (a partial run) on setup (-0.119 ns), shift-mode hold
(-5.724 ns) and removal (-5.275 ns), and 13 SRAM clock pins over their slew
limit. Run route-5 gives the causes and the fixes. On the way to this run,
three intermediate sign-off runs of the bank and one of the top found what
route-5 then mended: the scan enable tree over its load limit on routed
wires, SRAM mask pins behind buffered tie nets at 0.93 ns against 0.60, the
flow's nominal extraction reading 0.22 ns better than sign-off's, the
functional inputs' shift-mode hold cut in place of held by case analysis,
the crossing list of the top, and the banks' chain inputs in the
equivalence checks.

Not run or left out
-------------------

The top's DRC leaves out the IHP extra rules (``[decks] extra_rules =
false``), as a release does for a design of over 10,000 cells. The bank ran
them. Density was not checked at either level. The drop figures are static,
with ideal supplies on the top's TopMetal2 pins.
