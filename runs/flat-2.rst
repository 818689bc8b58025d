flat-2: flat timing after the shift-mode fixes
==============================================

This run repeated ``make flat-timing`` (3 threads, 43 s) on the final
layouts of run route-5. Both modes now close flat at both corners. Slack is
in ns; "top view" is the top timed with the bank's timing views.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner, mode
     - Top view setup
     - Top view hold
     - Flat setup
     - Flat hold
     - Flat register hold
     - Flat scan links hold
   * - slow, func
     - 0.278
     - 0.194
     - 0.278
     - 0.194
     - 0.194
     - 0.326
   * - slow, shift
     - 9.122
     - 0.194
     - 8.483
     - 0.082
     - 0.082
     - 0.326
   * - fast, func
     - 2.851
     - 0.096
     - 2.774
     - 0.096
     - 0.096
     - 0.112
   * - fast, shift
     - 12.438
     - 0.096
     - 9.128
     - 0.096
     - 0.096
     - 0.112

Causes and fixes
----------------

Run flat-1 found three groups of shift-mode misses, all inside the banks.

The reset ports reached the banks' reset pins too early for the removal
check of their registers (-1.264 ns at slow). The interface holds both resets
high while the chains shift, so the top's shift constraints now hold them
high by case analysis, as they hold ``scan_en`` and ``test_mode``. The bank's timing view now keeps the
removal arcs of its reset pins as well.

Registers that pass data from a bank's ring tree to its core tree missed hold
on their ``D`` pins (-0.052 ns at slow, -0.136 ns at fast), because
``scan_clk`` reached each bank's ``ring_clk`` pin and ``clk`` pin at
different times. The first fix, delay cells ahead of the ring clock mux set
on estimated wires at the clock stage, overshot: on the routed wires the
banks' ``ring_clk`` pins came 0.74 to 0.82 ns after their ``clk`` pins,
and in an intermediate layout the same registers missed by 0.768 ns. The routed ECO stage now measures the
gap on extracted wires and removes or adds delay cells
(``flow/fde_top/eco_routed.tcl``)::

    flow: fde_top: bank ring_clk pins -0.752 ns ahead of clk with 7 delay cells
    flow: fde_top: bank ring_clk pins 0.056 ns ahead of clk

An intermediate layout, whose top padded the reset wires for the banks'
removal arcs in shift mode, missed the functional reset budget flat by
0.132 ns (``rst_n`` to ``u_bank1/u_core_reset.stage2``, through 1.9 ns of
delay cells). With the resets out of shift-mode timing that padding is gone.

What is left
------------

The timing view stays optimistic at the reset pins (1.661 ns at slow), for
the reason given in run flat-1, so the flat figure is the one to use for
them. The checks left out in flat-1 are still left out.
