ir-2: the current at the channel's mouth, and a metal-only ECO of the grid
==========================================================================

Run ir-1 fed the top's grid as the chip must feed it, at both ends of every
TopMetal2 strap, and the sign-off solver then put 0.245 and 0.251 mA through
two VSS via stacks (Via1 to Via4, 10 cuts) at (1634.1, 880.7) and (1634.1,
1470.4) um, 170% and 174% of the Via1 limit of 0.4 mA/um2. This run traced
that current in the solver's own network, measured the grid a second way
with the banks' grids in place of their abstracts, and changed the top's
grid on the routed database of run route-8 by a metal-only ECO (run
route-9).

The current path in the solver
------------------------------

The solver (OpenROAD's PSM, run by sign-off) writes its network with
``write_pg_spice``, and ``scripts/ir_network.tcl`` writes it for both nets
of both levels from the final layouts. Two features of that network decide
the figures.

Each bank is one terminal node. The abstract's supply pins are the bank's 32
TopMetal1 straps of each net, and the solver joins the bank's node at 1 mOhm
to 96 points on them, both ends and the middle of every strap. All 59.9 mA
of a bank enter the top's grid through the TopVia2 arrays where the top's
TopMetal2 straps cross those pins (704 crossings for VSS, 672 for VDD), and
the ideal node ties all 32 straps of a net together. No pin of the abstract
lies at the channel's mouth. The bank's own grid draws the same current
through its TopMetal1 straps, its Metal5 straps and its rails, spread over
its rows, with the resistance of that grid.

Each standard cell is one terminal node as well, joined at 1 mOhm to every
rail node under its supply pin. A cell 15 um wide thus shorts 15 um of its
rail, and abutting cells short most of every row. The current file
(``ir/VSS.current.csv``) leaves these joins out: of the 433,436 resistors of
VSS, 172,636 are joins. That is why the currents of run ir-1 did not balance
at the Metal1 node of the stack at (1633.51, 880.74): 0.2448 mA comes up the
via, 0.2025 mA leaves east along the rail and 0.0423 mA west, and at the next
node, (1634.66, 880.74), the 0.2025 mA meets a rail segment that carries
0.0002 mA. The rest leaves through the join of the crossbar flop
``u_crossbar.bank_fwd_im2[7]``, whose terminal is joined to six rail nodes
between x = 1631.81 and 1646.75 um.

The VSS TopMetal1 strap of the channel between the bank columns stopped at
the spine's first rail on the south side and its last rail on the north
side. It carried the potential of the TopMetal2 straps over the banks down
to that rail, and through the shorted rows the stack at its end took the
difference between that potential and the spine's, which is loaded by the
top's own 99.7 mA on its own 14 straps. The VDD strap of the channel runs
through the spine and joins the spine's TopMetal2 straps, so VDD had no such
path.

The drop and the currents with the banks' grids
-----------------------------------------------

``make ir-flat`` takes the same networks, replaces each bank's node by the
bank's own network placed in each of the four orientations and joined to the
top's TopVia2 arrays on its straps, joins each standard cell to its rail at
the one node nearest to its pin, and keeps the SRAMs' joins, since their own
grids are not in the network. It loads every instance with its power from
the last sign-off run of its level, solves the 1.4 million resistors of each
net with ngspice (KLU, about 30 s), checks that the feed points carry the
339.2 mA that the sinks draw, and runs the project's current density check
on every segment of the top and of each bank. It fails on a drop over 1.5%
at the top's cells or the banks' pins, over 3% at a bank's cells, on a
segment over its limit, on a pin of the top that meets no strap of the bank
(``make ir-flat-fault`` cuts one strap out and sees it fail), or on a feed
current that does not balance.

On route-8 this analysis puts 0.015 mA through the stack at (1634.12, 880.74)
and 0.007 mA through the one at (1634.12, 1470.42), 11% and 5% of the limit.
The 0.25 mA of run ir-1 come from the shorted rails and the ideal banks, not
from the layout. No segment of either level is over its limit. The highest
is a TopVia1 array of the SRAM grid at the east edge of the spine (VDD, 89%);
in a bank it is a Via1 stack at (42.22, 582.12) um of the bank (VDD, 80%).

.. list-table:: Worst static drop, workload power of 407.0 mW at the typical corner
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Where
     - Solver, VDD
     - Solver, VSS
     - Banks' grids, VDD
     - Banks' grids, VSS
   * - top's cells, route-8
     - 0.44%
     - 0.49%
     - 0.537%
     - 0.532%
   * - top's cells, route-9
     - 0.443%
     - 0.440%
     - 0.537%
     - 0.532%
   * - banks' pins, route-9
     - 
     - 
     - 0.446%
     - 0.443%
   * - bank cells, route-9 (both levels)
     - 
     - 
     - 0.496%
     - 0.591%

The solver's 0.49% is about 8% below the figure with the banks' grids, and
both lie well within the top's 1.5%. The hand estimate of 0.88% in the
integration notes of release 1.1 was pessimistic. Its strap currents were
right: the 14 inner VDD straps of the spine carry 98.3 mA at their ends, the
top's own 99.7 mA less what the bank edges take. Its even load was not. The
spine draws much of its current near the strap ends, at the SRAM rows of the
analysis and synthesis units by the west and east edges, so the middle strap
at y = 1,233.78 um carries 5.54 mA and drops 5.23 mV along its TopMetal2, 63%
of the 8.25 mV that an even load of 5.54 mA would give.

The ECO
-------

``flow/lib/metal.tcl`` is a stage of the top's flow between the routed ECO
and the final stage. It reads ``5_eco.odb``, sources
``flow/fde_top/eco_metal.tcl``, routes the signal wires that the new metal
displaces, checks that no instance changed its master, place, orientation or
status and that ``check_wiring`` finds no fault, and writes ``5_metal.odb``.
The edit finds the channel between the bank columns and the spine between
the bank rows from the banks' outlines, finds the two pieces of the channel's
VSS TopMetal1 strap, joins them across the spine from 877.37 to 1,473.79 um
at x = 1,634.12 um, and drops the strap onto the 15 VSS TopMetal2 straps of
the spine with the TopVia2 array that the channel already uses. No stack goes
down to the rails, so no layer below TopMetal1 gains a shape of the grid.

The router found 5 spacing faults of TopMetal1 signal wires against the new
strap and moved those wires in 5 passes, to 0 faults, with one antenna mended
by a metal jumper and no new cell. The final stage then timed the top at the
same setup slack at nominal capacitance (0.253 ns) and a hold slack at fast
of 0.044 ns against 0.056 ns before.

``make ir-feed-west`` still misses the limit with the west ends alone, as
it must: 1.63% on VDD and 1.59% on VSS (1.63% and 1.84% on route-8), so the
joined strap also takes some of the VSS drop of a one-sided feed.

``make layout-compare LAYOUT_BEFORE=<release 1.1 build>/flow`` compares the
layouts of release 1.1 (run release-2) and route-9: 85,563 components with
the same masters, places, orientations and status, the same rows and die,
every GDS layer outside the routing stack equal in all 194 cells that hold
one and in all 158,005 of their placements, and the bank's GDS equal byte for
byte. ``make layout-compare-fault`` moves one cell by one site and sees the
comparison fail in both the DEF and the GDS.

.. list-table:: Before and after, chip's feed, sign-off solver
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route-8
     - route-9
   * - stack at (1634.12, 880.74), VSS
     - 0.245 mA, 169.5%
     - 0.092 mA, 63.7%
   * - stack at (1634.12, 1470.42), VSS
     - 0.251 mA, 174.0%
     - 0.098 mA, 67.9%
   * - segments over the limit
     - 8 (the two stacks, 4 layers each)
     - 0
   * - highest segment
     - 174.0%
     - 82.6% (TopVia1, VDD, 3252.66, 1357.24)
   * - places above 50% of the limit
     - 92
     - 74

Segments above half their limit
-------------------------------

The tables list every segment of both nets above 50% of its DC limit under
the chip's feed, from the sign-off solver's currents
(``make checks`` writes them to ``build/checks/current/fde_top.table``). The
four layers of a via stack are one row. Cell pin segments are Metal1 shapes
of the cells, which the check holds to the layer's minimum width of 0.16 um.

.. csv-table:: route-8, sign-off solver
   :header: Net, Layers, Shape, x (um), y (um), mA, % of limit
   :widths: 8 16 24 12 12 12 12

   VSS, Via1 to Via4, 10-cut stack, 1634.12, 1470.42, 0.251, 174.0
   VSS, Via1 to Via4, 10-cut stack, 1634.12, 880.74, 0.245, 169.5
   VDD, TopVia1, 4-cut array, 3252.66, 1357.24, 0.816, 82.6
   VDD, TopVia1, 4-cut array, 3252.66, 1344.64, 0.777, 78.7
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1459.08, 0.108, 75.0
   VDD, TopVia1, 4-cut array, 3252.66, 984.28, 0.717, 72.6
   VDD, TopVia1, 4-cut array, 3252.66, 996.88, 0.714, 72.2
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1451.52, 0.104, 72.0
   VDD, TopVia1, 4-cut array, 3252.66, 1369.84, 0.696, 70.5
   VDD, TopVia1, 4-cut array, 42.42, 1357.24, 0.686, 69.4
   VDD, TopVia1, 4-cut array, 3252.66, 1009.48, 0.682, 69.0
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 899.64, 0.099, 68.5
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 892.08, 0.098, 67.9
   VSS, TopVia1, 4-cut array, 17.34, 1401.34, 0.667, 67.5
   VSS, TopVia1, 4-cut array, 17.34, 940.18, 0.665, 67.3
   VDD, TopVia1, 4-cut array, 42.42, 1344.64, 0.661, 67.0
   VSS, Via1 to Via4, 10-cut stack, 1622.46, 1470.42, 0.094, 65.3
   VDD, Metal1, cell pin 0.16 um wide, 715.25, 1035.06, 0.104, 65.3
   VDD, TopVia1, 4-cut array, 3252.66, 971.68, 0.635, 64.3
   VSS, TopVia1, 4-cut array, 3227.58, 940.18, 0.635, 64.3
   VSS, TopVia1, 4-cut array, 3227.58, 1401.34, 0.633, 64.1
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1443.96, 0.092, 63.9
   VSS, TopVia1, 4-cut array, 3277.74, 940.18, 0.627, 63.5
   VSS, TopVia1, 4-cut array, 3277.74, 1401.34, 0.626, 63.3
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 907.20, 0.091, 62.9
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1466.64, 0.091, 62.7
   VDD, TopVia1, 4-cut array, 3202.50, 1357.24, 0.612, 61.9
   VDD, Metal1, cell pin 0.16 um wide, 756.93, 1315.11, 0.099, 61.7
   VDD, TopVia1, 4-cut array, 42.42, 996.88, 0.607, 61.5
   VDD, TopVia1, 4-cut array, 42.42, 984.28, 0.604, 61.2
   VDD, Via1 to Via4, 10-cut stack, 42.42, 1202.04, 0.087, 60.3
   VDD, Via4, 36-cut array, 3202.32, 1356.52, 0.313, 60.3
   VDD, TopVia1, 4-cut array, 42.42, 1369.84, 0.592, 60.0
   VDD, TopVia1, 4-cut array, 42.42, 1009.48, 0.591, 59.8
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 884.52, 0.086, 59.7
   VDD, Via1 to Via4, 10-cut stack, 3252.66, 1028.16, 0.085, 58.9
   VDD, TopVia1, 4-cut array, 3202.50, 1344.64, 0.581, 58.9
   VSS, Metal1, cell pin 0.16 um wide, 481.15, 1144.89, 0.094, 58.9
   VDD, Metal1, cell pin 0.16 um wide, 741.16, 1255.62, 0.094, 58.7
   VDD, Via1 to Via4, 10-cut stack, 42.42, 1217.16, 0.084, 58.2
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 914.76, 0.083, 57.8
   VDD, TopVia1, 4-cut array, 3252.66, 1432.84, 0.570, 57.7
   VDD, Metal1, cell pin 0.16 um wide, 751.75, 1036.38, 0.092, 57.7
   VSS, Metal1, cell pin 0.16 um wide, 686.22, 1312.14, 0.092, 57.6
   VDD, Metal1, cell pin 0.16 um wide, 732.62, 1292.76, 0.092, 57.5
   VSS, Metal1, cell pin 0.16 um wide, 722.92, 1273.55, 0.092, 57.4
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 876.96, 0.083, 57.3
   VSS, Via1 to Via4, 10-cut stack, 1622.46, 880.74, 0.082, 56.9
   VSS, Via4, 36-cut array, 22.00, 1400.62, 0.292, 56.2
   VSS, Via1 to Via4, 10-cut stack, 17.34, 1220.94, 0.081, 56.1
   VSS, Via4, 36-cut array, 22.00, 939.46, 0.291, 56.0
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1436.40, 0.081, 56.0
   VDD, TopVia1, 4-cut array, 3252.66, 921.28, 0.552, 55.9
   VSS, Via1 to Via4, 10-cut stack, 17.34, 1213.38, 0.081, 55.8
   VSS, Metal1, cell pin 0.16 um wide, 3159.07, 1031.57, 0.088, 55.3
   VSS, Metal1, cell pin 0.16 um wide, 3158.93, 1032.23, 0.088, 55.3
   VSS, Metal1, cell pin 0.16 um wide, 695.22, 1265.98, 0.088, 55.2
   VSS, Metal1, cell pin 0.16 um wide, 695.07, 1266.30, 0.088, 55.2
   VDD, TopVia1, 4-cut array, 42.42, 971.68, 0.542, 54.9
   VSS, Via1 to Via4, 10-cut stack, 17.34, 1198.26, 0.078, 54.1
   VDD, TopVia1, 4-cut array, 3202.50, 984.28, 0.530, 53.6
   VDD, TopVia1, 4-cut array, 3252.66, 908.68, 0.528, 53.5
   VDD, Via1 to Via4, 10-cut stack, 42.42, 1209.60, 0.077, 53.4
   VDD, TopVia1, 4-cut array, 3202.50, 996.88, 0.524, 53.0
   VSS, Metal1, cell pin 0.16 um wide, 941.82, 1085.15, 0.085, 52.9
   VSS, TopVia1, 4-cut array, 17.34, 1413.94, 0.520, 52.7
   VSS, Via1 to Via4, 10-cut stack, 2826.30, 1031.94, 0.076, 52.5
   VDD, Metal1, cell pin 0.16 um wide, 817.51, 1254.30, 0.084, 52.3
   VDD, TopVia1, 4-cut array, 3252.66, 1420.24, 0.515, 52.1
   VSS, Metal1, cell pin 0.16 um wide, 792.30, 1259.22, 0.083, 52.1
   VDD, TopVia1, 4-cut array, 3202.50, 1369.84, 0.513, 52.0
   VDD, Via4, 27-cut array, 3202.32, 1008.84, 0.202, 51.9
   VDD, Via4, 36-cut array, 3202.32, 1343.92, 0.269, 51.7
   VSS, TopVia1, 4-cut array, 17.34, 1388.74, 0.509, 51.5
   VSS, TopVia1, 4-cut array, 67.50, 1401.34, 0.507, 51.3
   VSS, Via1 to Via4, 10-cut stack, 669.42, 1031.94, 0.074, 51.2
   VSS, TopVia1, 4-cut array, 67.50, 940.18, 0.505, 51.1
   VSS, TopVia1, 4-cut array, 17.34, 952.78, 0.504, 51.0
   VSS, TopVia1, 4-cut array, 17.34, 927.58, 0.504, 51.0
   VSS, Via4, 36-cut array, 3228.84, 939.46, 0.265, 51.0
   VSS, TopVia1, 4-cut array, 3277.74, 1413.94, 0.503, 51.0
   VDD, TopVia1, 4-cut array, 3202.50, 1009.48, 0.502, 50.8
   VDD, TopVia1, 4-cut array, 3252.66, 1395.04, 0.502, 50.8
   VSS, Via4, 36-cut array, 3228.84, 1400.62, 0.264, 50.8
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1413.72, 0.073, 50.8
   VDD, TopVia1, 4-cut array, 3252.66, 946.48, 0.501, 50.8
   VDD, Metal1, cell pin 0.16 um wide, 744.91, 1065.62, 0.081, 50.4
   VDD, TopVia1, 4-cut array, 3252.66, 933.88, 0.496, 50.2
   VSS, Metal1, cell pin 0.16 um wide, 86.98, 1221.38, 0.080, 50.1
   VDD, TopVia1, 4-cut array, 92.58, 1357.24, 0.495, 50.1
   VSS, TopVia1, 4-cut array, 3277.74, 1388.74, 0.495, 50.1
   VDD, TopVia1, 4-cut array, 2600.58, 1357.24, 0.495, 50.1

.. csv-table:: route-9, sign-off solver
   :header: Net, Layers, Shape, x (um), y (um), mA, % of limit
   :widths: 8 16 24 12 12 12 12

   VDD, TopVia1, 4-cut array, 3252.66, 1357.24, 0.816, 82.6
   VDD, TopVia1, 4-cut array, 3252.66, 1344.64, 0.777, 78.7
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1459.08, 0.108, 75.0
   VDD, TopVia1, 4-cut array, 3252.66, 984.28, 0.717, 72.6
   VDD, TopVia1, 4-cut array, 3252.66, 996.88, 0.714, 72.2
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1451.52, 0.104, 72.0
   VDD, TopVia1, 4-cut array, 3252.66, 1369.84, 0.696, 70.5
   VDD, TopVia1, 4-cut array, 42.42, 1357.24, 0.686, 69.4
   VDD, TopVia1, 4-cut array, 3252.66, 1009.48, 0.682, 69.0
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 899.64, 0.099, 68.6
   VSS, Via1 to Via4, 10-cut stack, 1634.12, 1470.42, 0.098, 67.9
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 892.08, 0.098, 67.9
   VDD, TopVia1, 4-cut array, 42.42, 1344.64, 0.662, 67.0
   VDD, Metal1, cell pin 0.16 um wide, 715.25, 1035.06, 0.104, 65.3
   VDD, TopVia1, 4-cut array, 3252.66, 971.68, 0.635, 64.3
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1443.96, 0.092, 64.0
   VSS, Via1 to Via4, 10-cut stack, 1634.12, 880.74, 0.092, 63.7
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 907.20, 0.091, 62.9
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1466.64, 0.091, 62.7
   VSS, TopVia1, 4-cut array, 17.34, 1401.34, 0.619, 62.7
   VSS, TopVia1, 4-cut array, 17.34, 940.18, 0.618, 62.6
   VDD, TopVia1, 4-cut array, 3202.50, 1357.24, 0.612, 61.9
   VDD, Metal1, cell pin 0.16 um wide, 756.93, 1315.11, 0.099, 61.7
   VDD, TopVia1, 4-cut array, 42.42, 996.88, 0.607, 61.5
   VDD, TopVia1, 4-cut array, 42.42, 984.28, 0.604, 61.2
   VSS, TopVia1, 4-cut array, 3227.58, 940.18, 0.597, 60.5
   VDD, Via1 to Via4, 10-cut stack, 42.42, 1202.04, 0.087, 60.3
   VDD, Via4, 36-cut array, 3202.32, 1356.52, 0.313, 60.3
   VSS, TopVia1, 4-cut array, 3227.58, 1401.34, 0.595, 60.2
   VDD, TopVia1, 4-cut array, 42.42, 1369.84, 0.593, 60.0
   VDD, TopVia1, 4-cut array, 42.42, 1009.48, 0.591, 59.8
   VSS, TopVia1, 4-cut array, 3277.74, 940.18, 0.590, 59.7
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 884.52, 0.086, 59.7
   VSS, TopVia1, 4-cut array, 3277.74, 1401.34, 0.588, 59.5
   VDD, Via1 to Via4, 10-cut stack, 3252.66, 1028.16, 0.085, 58.9
   VDD, TopVia1, 4-cut array, 3202.50, 1344.64, 0.581, 58.9
   VDD, Metal1, cell pin 0.16 um wide, 741.16, 1255.62, 0.094, 58.7
   VDD, Via1 to Via4, 10-cut stack, 42.42, 1217.16, 0.084, 58.2
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 914.76, 0.083, 57.8
   VDD, TopVia1, 4-cut array, 3252.66, 1432.84, 0.570, 57.7
   VDD, Metal1, cell pin 0.16 um wide, 751.75, 1036.38, 0.092, 57.7
   VDD, Metal1, cell pin 0.16 um wide, 732.62, 1292.76, 0.092, 57.5
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 876.96, 0.083, 57.3
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1436.40, 0.081, 56.0
   VDD, TopVia1, 4-cut array, 3252.66, 921.28, 0.552, 55.9
   VDD, TopVia1, 4-cut array, 42.42, 971.68, 0.542, 54.9
   VSS, Metal1, cell pin 0.16 um wide, 481.15, 1144.89, 0.087, 54.4
   VSS, Via1 to Via4, 10-cut stack, 17.34, 1220.94, 0.078, 53.8
   VSS, Via1 to Via4, 10-cut stack, 17.34, 1213.38, 0.078, 53.7
   VDD, TopVia1, 4-cut array, 3202.50, 984.28, 0.530, 53.6
   VDD, TopVia1, 4-cut array, 3252.66, 908.68, 0.528, 53.5
   VDD, Via1 to Via4, 10-cut stack, 42.42, 1209.60, 0.077, 53.4
   VDD, TopVia1, 4-cut array, 3202.50, 996.88, 0.524, 53.1
   VSS, Metal1, cell pin 0.16 um wide, 686.22, 1312.14, 0.085, 52.9
   VSS, Metal1, cell pin 0.16 um wide, 3159.07, 1031.57, 0.084, 52.5
   VSS, Metal1, cell pin 0.16 um wide, 3158.93, 1032.23, 0.084, 52.5
   VDD, Metal1, cell pin 0.16 um wide, 817.51, 1254.30, 0.084, 52.3
   VSS, Via4, 36-cut array, 22.00, 1400.62, 0.272, 52.2
   VSS, Via1 to Via4, 10-cut stack, 17.34, 1198.26, 0.075, 52.2
   VDD, TopVia1, 4-cut array, 3252.66, 1420.24, 0.515, 52.1
   VSS, Via4, 36-cut array, 22.00, 939.46, 0.271, 52.1
   VDD, TopVia1, 4-cut array, 3202.50, 1369.84, 0.513, 52.0
   VDD, Via4, 27-cut array, 3202.32, 1008.84, 0.202, 51.9
   VDD, Via4, 36-cut array, 3202.32, 1343.92, 0.269, 51.7
   VSS, Metal1, cell pin 0.16 um wide, 722.92, 1273.55, 0.082, 51.5
   VDD, TopVia1, 4-cut array, 3202.50, 1009.48, 0.502, 50.8
   VDD, TopVia1, 4-cut array, 3252.66, 1395.04, 0.502, 50.8
   VDD, Via1 to Via4, 10-cut stack, 1647.54, 1413.72, 0.073, 50.8
   VDD, TopVia1, 4-cut array, 3252.66, 946.48, 0.501, 50.8
   VSS, Via1 to Via4, 10-cut stack, 2826.30, 1031.94, 0.073, 50.5
   VDD, Metal1, cell pin 0.16 um wide, 744.91, 1065.62, 0.081, 50.4
   VDD, TopVia1, 4-cut array, 3252.66, 933.88, 0.496, 50.2
   VDD, TopVia1, 4-cut array, 92.58, 1357.24, 0.495, 50.1
   VDD, TopVia1, 4-cut array, 2600.58, 1357.24, 0.495, 50.1

With the banks' grids (``build/ir/flat/top.current.table`` and one table for
each bank), 65 places of the top lie above 50% on route-8 and on route-9,
all TopVia1 and Via4 arrays of the SRAM grids and a few rail stacks, the
highest twelve of which are these.

.. csv-table:: route-8, banks' grids, highest twelve
   :header: Net, Layers, Shape, x (um), y (um), mA, % of limit
   :widths: 8 16 24 12 12 12 12

   VDD, TopVia1, 4-cut array, 3252.66, 1357.24, 0.879, 89.0
   VDD, TopVia1, 4-cut array, 3252.66, 1344.64, 0.839, 84.9
   VDD, TopVia1, 4-cut array, 3252.66, 984.28, 0.773, 78.2
   VDD, TopVia1, 4-cut array, 3252.66, 996.88, 0.769, 77.9
   VDD, TopVia1, 4-cut array, 3252.66, 1369.84, 0.748, 75.7
   VDD, TopVia1, 4-cut array, 3252.66, 1009.48, 0.739, 74.8
   VDD, TopVia1, 4-cut array, 42.42, 1357.24, 0.739, 74.8
   VDD, TopVia1, 4-cut array, 42.42, 1344.64, 0.714, 72.3
   VDD, TopVia1, 4-cut array, 3252.66, 971.68, 0.683, 69.1
   VSS, TopVia1, 4-cut array, 17.34, 1401.34, 0.680, 68.9
   VSS, TopVia1, 4-cut array, 17.34, 940.18, 0.678, 68.7
   VDD, TopVia1, 4-cut array, 3202.50, 1357.24, 0.656, 66.4

Not checked
-----------

The banks' SRAMs stay single nodes joined to their pins in both analyses,
since their grids are not in the kit's abstracts. The power of each instance
is the workload's average at the typical corner, so no peak current and no
electromigration at temperature were judged. The ECO's effect on crosstalk
of the moved TopMetal1 wires was not analysed.
