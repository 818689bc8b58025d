route-5: both modes in the flow, SRAM clock buffers and the routed ECO
======================================================================

This run rebuilt both levels from synthesis to GDS and to the bank's views
(``make gds views THREADS=8``), bank first. It took about 8 minutes. The
netlists are those of run place-3, and the RTL is unchanged.

.. image:: route-5-fde_top.png
   :width: 600

*fde_top after routing, run route-5.*

What changed
------------

Run signoff-1 found the top's shift mode 5.7 ns short of hold at the scan
inputs and 5.3 ns short of removal at the resets, 13 SRAM clock pins over
their slew limit, a top setup miss of 0.119 ns and a bank setup miss of
0.027 ns. The changes:

* The clock tree, routing, ECO and final stages time shift mode beside the
  functional one, in laypnr scenes at both corners. Hold repair therefore
  pads the chain inputs for the test clock's insertion, about 3.7 ns at the
  top. At the top it may use delay cells.
* In shift mode the top holds both resets high by case analysis, as the
  interface requires, and the ADC and ring inputs too, since no register
  samples them while ``scan_en`` is high. A first try cut their hold checks
  to ``D`` and ``GATE`` instead, which sign-off refused (a clocked port keeps
  its hold check). In functional mode the setup check from ``scan_in`` to
  ``SCD`` is a false path. ``doc/integration.rst`` gives the ground for each.
* Timing-driven placement had buffered the tie nets (1,112 buffers at the
  top, 761 buffers and 398 inverters in the bank). The timer sees no slew on
  a constant, and sign-off found SRAM mask pins behind eight buffers at
  0.93 ns against 0.60. The placement stage now moves every load of such a
  tree to a tie of its constant and removes the tree.
* Each SRAM takes its clock from a buffer of its own beside its clock pins.
  The buffer's input climbs the tree to the level that gives the 0.4 ns lead,
  and the tree buffers that the climb leaves without a load are removed.
* ``scan_clk`` and ``ring_clk`` reach their clock muxes along lines of
  ``sg13g2_buf_8``. Delay cells ahead of the ring mux line up each bank's
  ``clk`` and ``ring_clk`` pins in shift mode. The routed ECO stage sets
  their number on extracted wires.
* A routed ECO stage (``5_eco``) runs ``repair_routed_timing`` on extracted
  parasitics, with the scan enable's case analysis lifted so that its tree's
  limits are seen on routed wires.

Results
-------

Flow figures at the final stage, slack in ns, on the flow's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - bank route-3
     - bank route-5
     - top route-3
     - top route-5
   * - func setup, slow
     - -0.027
     - 0.301
     - -0.003
     - 0.278
   * - func hold, slow / fast
     - 0.254 / 0.100
     - 0.265 / 0.098
     - 0.102 (fast)
     - 0.194 / 0.096
   * - shift setup, slow
     - not timed
     - 8.696
     - not timed
     - 9.122
   * - shift hold, slow / fast
     - not timed
     - 0.236 / 0.098
     - not timed
     - 0.194 / 0.096
   * - cells without fill
     - not recorded
     - 48,082
     - not recorded
     - 49,632
   * - utilization (placeable area)
     - not recorded
     - 67.8%
     - 69.7%
     - 68.5%
   * - router violations
     - 0
     - 0
     - 0
     - 0

The total is 4 x 48,082 + 49,632 = 241,960 cells without fill, and 30
SRAMs. Of these, 2,717 a bank and 3,751 at the top are tie cells. A tie for
each register without a reset took 6,283 ties and 70.4% of the bank's
placeable area in an intermediate run, so up to eight reset pins within
20 um now share one tie. Global routing left 469 gcell edges of the bank and 520 of the top over
their adjusted capacity, all with free tracks, and detailed routing ended
with no violation at either level. The SRAM clock climb
placed the read clocks 0.41 to 0.98 ns ahead, and the ECO stage set the ring mux delay::

    flow: fde_bank: u_history.u_ram3.u_macro clocked through sram_clock_u_history_u_ram3_u_macro from clknet_0_clk, 0.980 ns early
    flow: fde_bank: removed 10 clock buffers without a load
    flow: fde_top: bank ring_clk pins -0.752 ns ahead of clk with 7 delay cells
    flow: fde_top: bank ring_clk pins 0.056 ns ahead of clk

Flat timing of the two levels together is in run flat-2, the project's
layout checks in run checks-2 and sign-off in run signoff-2. The top's
setup target in the routed ECO is 0.25 ns at both levels, because sign-off's extraction reads 1.12 times the
flow's capacitance, and earlier passes at a 0.03 ns target signed off at
-0.118 ns (top) and -0.127 ns (bank). The top's routed utilization of 68.5%
is over the floorplan check's 68.0% and listed as open.

Not done
--------

The die stays at 8.58 mm2 against the 7 mm2 limit. The typical corner is
timed only by sign-off and the layout checks, not in the flow.
