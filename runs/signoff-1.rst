signoff-1: first sign-off of both levels
========================================

The bank was signed off in full on the layout of run route-2, with both
modes and the IHP main and extra rules. It ran 17 minutes and ended in
SIGNOFF FAIL. The top was run on the layout of run route-3 with
``--only timing,routing,placement,grid,antenna,macros``, because a full run
of the 8.6 mm2 die would not have finished in the time left. It also ended in
SIGNOFF FAIL. A first start of the bank run was stopped after 7 minutes,
because the bank was routed again beneath it. That start found the broken
tie nets that run route-2 mends.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Key figures
   * - placement, grid, antenna, macros, routing
     - pass
     - 0 router violations, utilization 73.6%
   * - drc, lvs
     - pass
     - 0 markers, main and extra rules
   * - equiv, rtl, structure, crossings
     - pass
     - 5,437 registers proved
   * - power, ir
     - pass
     - 60.0 mW, 0.06% static drop on ideal supplies
   * - clocks, sdc, constrained, exceptions, corners
     - pass
     - clock slew 58 ps, skew 0.343 ns
   * - slack
     - fail
     - functional setup +0.272 ns and hold +0.079 ns, shift mode below
   * - electrical
     - fail
     - 5 SCE pins at 2.556 ns, one leaf driving 11 pins
   * - design, bench, coverage, mutants, gatesim
     - fail
     - bench fails on the RTL, and ``flow/fde_bank/config.mk`` is missing
   * - record
     - error
     - no row in ``runs/signoff.csv``

The shift-mode misses come from the constraints. Setup misses by 4.167 ns on
the median network, whose four-cycle exception stands only in the functional
constraints::

    fail setup/shift/slow_1p08V_125C: -4.1671 ns, u_median.stage_one[6][4]$_DFF_P_/Q
        to u_median.stage_two[15][4]$_DFF_P_/D; 30 of 11256 endpoints miss

Removal and hold miss where reset and data inputs are timed at the pin
against about 1.7 ns of tree latency::

    fail removal/shift/slow_1p08V_125C: -1.6969 ns, ring_rst_n to u_ring_reset.stage2$_DFF_PN0_/RESET_B
    fail hold/shift/fast_1p32V_m40C: -0.57221 ns, scan_in[1] to u_ifft64.u_stage2.delay[0][4]$_DFF_P_/SCD

Top
---

Placement, grid, antenna, macros, routing, clocks and the constraint checks
passed. Setup misses by 0.119 ns at one endpoint of ``u_radix4_inv.u_cmul``,
and the bank's own miss shows as -0.027 ns of minimum period at
``u_bank0/clk``. Thirteen SRAM clock pins are over the slew limit, worst
``u_synthesis.u_overlap3`` at 1.429 ns against 0.595 ns. In shift mode hold
misses by 5.724 ns and removal by 5.275 ns, for the same reason as in the
bank and with the top's 3 ns tree.

Not run
-------

At the top: drc, lvs, power, ir, the function and logic groups and the
levels check. The bank's route-3 layout, which holds the repair of
``scan_en`` and the fanout fix, has not been signed off. Every failing item
stands in ``signoff/pending``.
