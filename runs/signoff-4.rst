signoff-4: both levels on route-8
=================================

``signoff run --record`` ran on the layouts of run route-8, the bank first
and then the top, from commit 45c0383, with the top's DRC on the main rules
(the IHP extra rules run in ``make drc-extra``). The median status run
stands in both configurations as an extra bench (see the verification
notes).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - signoff-3 (bank / top)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (die area alone)
     - PASS / OPEN
   * - Setup slack (ns)
     - +0.156
     - +0.135
     - +0.120 / +0.124
   * - Hold slack (ns)
     - +0.064
     - +0.029
     - +0.064 / +0.040
   * - Die area (mm2)
     - 1.407 (limit 1.595)
     - 7.715 (limit 7)
     - 1.518 / 8.168
   * - Cells placed, without fill
     - 37,829
     - 50,226
     - 48,841 / 49,755
   * - Cell area (um2)
     - 632,774
     - 638,809
     - 699,243 / 630,790
   * - Static IR drop, grid fed at every strap
     - 0.075%
     - 0.059%
     - 0.058% / 0.057%
   * - Power (typical, workload)
     - 71.9 mW
     - 407.0 mW in all
     - 60.7 / 362.6 mW
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 99.8% / 99.3%
     - same
   * - Mutants, all / control
     - 96.7% / 85%
     - 90% / 85%
     - 96.7% / 90%, 86.7% / 85%

The top's one open item::

    OPEN  goals        4 of 5 items passed
          fail die_area_um2: 7.7148e+06 (at most 7e+06)

Every other check passed at both levels, among them slack in both modes at
every corner, clocks, electrical, crossings, equivalence, the RTL match,
gate-level simulation, routing, antennas, IR drop, DRC and LVS. The top's
worst hold path runs from the port ``adc_valid`` to
``u_adc_if.epoch_active`` at the fast corner, against its port budget.

Power rose by 11.2 mW a bank because the folded network clocks about 1,100
of its flops every cycle, where the old network loaded its registers once in
four cycles. The survivors of the mutant draws are listed with their
reasons in the verification notes. Without the extra bench, as a release
counts them, the top's all-module draw reads 24 of 30 (run signoff-4's
unrecorded first pass on route-7, with the same draw).

The project's own scripts on the same layouts: flat timing passes at three
corners in both modes (run flat-4); clock skew and SRAM clock lead (least
lead 0.273 ns), clock slew (worst 19% of the limit), bank latency (fwd 1,
mask 1, flag 2, bwd 2 cycles), TopMetal2 spacing, current density on
sign-off's currents (68% of the worst via limit), the pin grid, the scan
flush of all ten chains, the equivalence proofs and the four-state check
pass. The floorplan check of the final layouts fails on utilization alone
(69.9% bank, 70.6% top, allowance 68.0%), as listed.
