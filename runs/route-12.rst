Run route-12: release 1.5 to GDS
================================

This run built both levels from synthesis to the filled GDS at 8 threads,
with the bank's floorplan drawn from its data flow (run place-5) and the RTL
cuts of review rows BP-1, BP-4 and TP-1 to TP-4 (doc/design_review.rst,
section Review of the release 1.5 changes). Its layouts are the ones that
runs crosstalk-3, noise-2 and signoff-8 judge.


Bank floorplan
--------------

.. figure:: route-12-units.png

   Unit map of the final bank (run route-12, ``make unit-map``): sort red,
   merge orange, the median's own registers yellow, select khaki, history
   cyan, detector pink, schedule purple, forward transform green, inverse
   transform blue, log power light green, bin store brown, ring white,
   macros grey.

.. figure:: route-12-fde_bank.png

   The final bank, run route-12.

The median's pipeline registers give the band's units 237,621 um2. A first
build of this netlist with the band filled to 60% put the port band at
85.8% of its rows; the bank's routed repair then met -1.066 ns with
crosstalk in its second round, on ``u_schedule.mask_cycle[1]`` to
``u_ifft64.u_cmul.product_ri[21]``, where the inverse transform stood
squeezed in the port band, and grounded setup after the repair was only
+0.018 ns. With the band filled to 68% (``::median_band_fill``) the port band
is at 78.4%, and the same stage came to -0.090 ns. That build is this run.

.. code-block:: text

   flow: fde_bank: cell area 237621 um2 in the median band, 444426 um2 in the port band, 29411 um2 of it in the channel
   flow: fde_bank: median band 217.5 um high, filled to 67.6%, port band filled to 78.4%
   flow: fde_bank: 1852 cells held in the channel and 52.9 um under it
   flow: fde_bank: 10616 cells held in the median band, 351439 um2 of rows; 118 nets leave it through the 199.3 um channel of 830 tracks

``make frame-compare LAYOUT_BEFORE=`` the release 1.4 layouts: the top's
die, rows, macros, pins and supply wiring are equal. In the bank the die
and the pins are equal, ``u_history.u_ram2`` and ``u_ram3`` stand 45.36 um
lower (y 374.22 um against 419.58 um), the 48 rows cut round them and the
``VDD`` and ``VSS`` wiring over them follow, and nothing else differs.

.. code-block:: text

   frame-compare: macros: FAIL, 2 of 5 differ
   frame-compare:   u_history.u_ram2.u_macro: before ('RM_IHPSG13_2P_256x32_c2_bm_bist', 'FIXED', '4800', '419580', 'FS')
   frame-compare:   u_history.u_ram2.u_macro: after  ('RM_IHPSG13_2P_256x32_c2_bm_bist', 'FIXED', '4800', '374220', 'FS')
   frame-compare: pins: PASS, 102 compared, no difference
   frame-compare: FAIL rows, macros, supply VDD, supply VSS


Stages
------

Setup and hold are the flow's own figures (slow corner scaled as the final
stage scales it from ``5_eco`` on; hold at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Stage
     - ``fde_bank`` setup / hold (ns)
     - Release 1.4
     - ``fde_top`` setup / hold (ns)
     - Release 1.4
   * - placement
     - +0.367
     - +0.272
     - +0.195
     - +0.145
   * - clock tree
     - +0.670 / +0.051
     - +0.366 / +0.050
     - +0.097 / +0.050
     - +0.199 / +0.050
   * - global route
     - +0.705 / +0.004
     - +0.325 / -0.143
     - +0.199 / +0.000
     - +0.271 / +0.024
   * - routed
     - +0.684 / +0.065
     - +0.119 / +0.065
     - +0.142 / +0.065
     - +0.205 / +0.065
   * - routed repair with crosstalk
     - +0.380 / +0.063
     - +0.174 / +0.064
     - +0.035 / +0.064
     - +0.202 / +0.065
   * - final
     - +0.381 / +0.063
     - +0.007 / +0.064
     - -0.004 / +0.064
     - +0.100 / +0.065

The bank gains 0.37 ns of setup over release 1.4 at the final stage. The
top loses 0.10 ns: its worst paths are the synthesis window multiply
(``u_synthesis.sample`` to ``u_synthesis.g_macro[2].term_im[8]``), which
the RTL changes did not touch, and its routed repair with crosstalk counted
inserted 3,641 buffers and resized 3,934 cells in its first round, 53,215
um2 of cell area, which moved cells off the window multiply's paths.
Detailed routing left no violation at either level.


Repairs that stay
-----------------

Every crosstalk and glitch repair of release 1.4 still acts on these
layouts, so each stays in the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Repair
     - ``fde_bank``
     - ``fde_top``
   * - X1 drivers of nets over 200 um sized to X4 or X2 before routing
     - 1,073 cells
     - 1,083 cells
   * - clock trunk rule (three times the least spacing)
     - 382 nets, no cells
     - 217 nets, no cells
   * - port and bank pin rule (twice the least spacing)
     - none
     - 840 nets at the final stage, no cells
   * - routed repair, first round
     - 516 buffers, 716 cells resized, 1,008 hold buffers
     - 3,641 buffers, 3,934 cells resized, 552 hold buffers
   * - routed repair, second round
     - 30 cells resized, 302 hold buffers
     - 7 cells resized, 126 hold buffers
   * - cell area that the routed repair added
     - 14,370 um2 (712,408 to 726,778)
     - 53,215 um2 (612,345 to 665,560)
   * - glitch repair, three passes (nets over, drivers sized, nets spread)
     - 184, 0, 184; 25, 0, 25; 6, 0, 6
     - 194, 33, 161; 38, 12, 26; 19, 5, 14


Spacing rules
-------------

``make spacing-rules`` counts the nets that keep each rule after global
routing (those whose rule the global router did not set aside, ``GRT-0273``)
and after detailed routing (the final DEF, where the router writes a path
that falls back to the least spacing as ``TAPER``; patches and stubs under
5 um at pins are left out).

.. code-block:: text

   flow: fde_bank: rules: clock_trunk on 382 nets in 5_1_grt.odb, 382 kept in global routing and 0 set aside (5_route.log)
   spacing rules: clock_trunk on 382 nets of build/flow/fde_bank/6_final.def, 382 kept on every path, 0 tapered on 0.0 um of 80636.5 um (0.0%)
   flow: fde_top: rules: clock_trunk on 216 nets in 5_1_grt.odb, 216 kept in global routing and 0 set aside (5_route.log)
   flow: fde_top: rules: port_spread on 449 nets in 5_1_grt.odb, 78 kept in global routing and 371 set aside (5_route.log)
   spacing rules: clock_trunk on 217 nets of build/flow/fde_top/6_final.def, 216 kept on every path, 1 tapered on 19.3 um of 59425.6 um (0.0%)
   spacing rules: port_spread on 840 nets of build/flow/fde_top/6_final.def, 763 kept on every path, 77 tapered on 2380.6 um of 117180.1 um (2.0%)

Every clock trunk net keeps its rule at both levels but one top net, which
tapers 19.3 um. The top's 40 um channel cannot hold the port and bank pin
rule in global routing, which sets it aside on 371 of the 449 nets there,
so those nets' global routes are laid out at the least spacing. The
detailed router then keeps the rule on every path of 763 of the 840 nets
that carry it at the final stage and tapers 2.0% of their wire, but where
it follows global routes drawn without the rule, the rule is not claimed.


Detours and utilization
-----------------------

``make detours`` on the final layouts: the bank's routed wire is 1,613.4 mm
against 1,474.8 mm of half perimeter (1.094, against 1.280 in release 1.4),
with 25 nets over 300 um beyond it (9.7 mm of detour, against 209 and 261.9
mm); the top's is 2,064.0 mm against 1,869.9 mm (1.104), with 27 nets. Two
of the bank's 25 stood over before the glitch repair, which spread the
rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Utilization of the placeable area
     - ``fde_bank``
     - ``fde_top``
   * - floorplan (``make utilization``, which stopped after the bank; the
       top's figure is from ``make utilization`` in run gates-1 on the same
       floorplan)
     - 71.3% (release 1.4: 63.4%)
     - 59.6% (60.4%)
   * - placed (``make flow-check``)
     - 74.9%
     - 64.7%
   * - routed (``make flow-check-final``)
     - 80.4% (74.3%)
     - 73.6% (69.3%)

The bank's floorplan utilization misses the 62% target by 9.3 points, and
the placed and routed levels are over the floorplan check's 68.0%, all from
the median's 1,148 pipeline registers in the fixed outline; the top's
floorplan misses by 2.4 points as at release 1.4. Both stand in
``signoff/pending`` (rows utilization, flow-check-placed and
flow-check-final).
