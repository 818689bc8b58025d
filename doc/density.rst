Metal density and fill
======================

Both levels meet the kit's density rules with a metal fill that is added to
the final stream of each level. The fill lies on the filler datatype (22) of
Metal1 to Metal5, TopMetal1 and TopMetal2, in the level's own top cell, and
never on a device layer. The bank is filled first, and the top's stream
merges the filled bank, so the bank's fill reaches the chip inside the top's
GDS. The databases hold no fill, so routing, extraction and sign-off timing
see the layout without it.

The front-end layers need no fill. The cells and SRAMs give Activ 37% and
GatPoly 19% at both levels, inside every Activ window limit, so no fill is
drawn over or beside a cell's devices.


Running the fill
----------------

``make gds`` writes ``build/flow/LEVEL/6_fill.gds`` beside ``6_final.gds``
for each level. Sign-off reads the filled streams, both as each level's
``files.gds`` and as the bank macro's stream at the top, and runs the kit's
density deck with ``[decks] density = true``.

.. code-block:: text

   make gds                                        # both levels, bank first
   python3 scripts/density_table.py build/flow/fde_bank/6_fill.gds --check
   python3 scripts/density_table.py build/flow/fde_top/6_fill.gds --cell fde_top --check

The fill stage of a level runs in two steps:

1. ``flow/lib/fill_nets.tcl`` times the final database at the slow corner in
   both modes and writes every setup path whose slack is under the level's
   limit (``fde_bank_FILL_SLACK_NS``, ``fde_top_FILL_SLACK_NS`` in
   ``flow/flow.mk``) to ``reports/6_fill.paths.rpt``.
2. ``flow/lib/fill.py`` reads the stream, the level's DEF for its clock and
   critical nets, and the settings in ``flow/lib/fill.toml``, draws the fill,
   holds it to its own width and spacing and writes ``6_fill.gds`` and the
   fill rectangles (``6_fill.boxes``).

On four threads the critical-net step takes a few seconds, the bank's fill
about 70 s and the top's about 80 s. A density table takes about a minute
for the bank and ten minutes for the top.

The bank's fill also reads the top's DEF, because the top's TopMetal2 supply
straps cross every bank. The bank's TopMetal2 fill keeps clear of those
straps as they fall in each of the four bank placements, so a new top
floorplan or grid needs a new bank fill. A level's fill stops with ``FAIL``
on an unreadable stream or DEF, a stream that already holds fill, a critical
net that the DEF lacks, or fill that breaks its own width or spacing.

``scripts/density_table.py`` measures a stream as the kit's deck does:
drawing, filler and mask shapes less slits, over the die, and in the deck's
800 um windows on a 400 um step with its extra row and column at the top and
right edges. With ``--check`` it fails on any layer outside its rule. The
check was seen to fail on ``sparse.gds``, a case with 10% Metal2 written by
``tests/cases/fill/make_cases.py``, and to pass on ``even.gds`` from the same
script.


Rules
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26

   * - Layer
     - Whole die (%)
     - 800 um window (%)
   * - Activ
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - at least 15
     - none
   * - Metal1 to Metal5
     - 35 to 60
     - 25 to 75
   * - TopMetal1, TopMetal2
     - 25 to 70
     - none


Fill shapes
-----------

The free area of a layer is the die, 2 um in from its edge, less every drawn
shape grown by its keep-out, less the macros' outlines on the layers that
they draw. The free area is cut by a grid of slots into pieces, and each
piece gives its largest rectangle, with further rectangles a slot away where
the piece is not a rectangle. Rectangles that come closer than a slot, or
touch at a corner, are thinned to the largest.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Layers
     - Width (um)
     - Largest (um)
     - Spacing (um)
   * - Metal1 to Metal5
     - 1.0
     - 4.55
     - 0.45
   * - TopMetal1, TopMetal2
     - 5.0
     - 10.0
     - 3.0

A TopMetal2 rectangle is wider than 5 um but runs beside another line for at
most 10 um, so the wide-line spacing of TM2.bR does not apply to it.
``scripts/check_tm2_spacing.py`` passes on both filled streams.


Keep-out distances
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Shapes
     - Distance (um)
     - Reason
   * - every drawn shape, Metal1, Metal4 and Metal5
     - 0.45
     - the rule's 0.42 (MFil.c) with a small margin
   * - every drawn shape, Metal2 and Metal3
     - 0.42
     - the bank's global minimum of these layers is out of reach at 0.45
   * - clock nets, same layer
     - 1.0, on Metal2 and Metal3 0.6
     - less coupling on the trees
   * - near-critical nets, same layer
     - 1.0, on Metal2 and Metal3 0.6
     - less coupling on paths without margin
   * - clock and near-critical nets, layers above and below
     - 0.5
     - no fill plate directly over or under them
   * - cells with pins, Metal1
     - 0.45
     - no extraction sees coupling to a cell's own pins
   * - Metal5 fill, Metal4 and TopMetal1 shapes
     - 0.3
     - Metal5 has density to spare
   * - TopMetal1 and TopMetal2 shapes
     - 3.0
     - the rule's 3.0 (TM1Fil.c, TM2Fil.c)
   * - macro outlines on their layers, bank outline at the top
     - 0.45, on TopMetal1 and TopMetal2 3.0
     - the macro's own metal and its fill, whose top-metal wires can end at
       the outline (the bank's TopMetal1 straps broke TM1Fil.c at 187
       places with 0.45 um)

The distances follow from a parallel-plate estimate with oxide between
0.49 um thick wires. A fill edge at 0.45 um couples about 0.038 fF/um to a
wire, roughly half of what a neighbour at the minimum spacing of 0.21 um
couples (0.080 fF/um), and 1 um brings that to 0.017 fF/um. On Metal2 and
Metal3 the release 1.4 bank, whose clock trunks and most coupled nets are
routed at wider spacing, reached only 35.08% and 35.17% of the die with the
common distances, so there signal wires take the rule's distance and clock
and near-critical wires 0.6 um. A near-critical path has
less than 0.25 ns of setup slack without fill in the bank and less than
0.5 ns at the top, where the long spine wires lost up to 0.16 ns to fill
before their nets were kept clear.


Density before and after fill
-----------------------------

Figures are from ``scripts/density_table.py`` on the release 1.3 streams,
which the kit's deck reproduced within 0.02 points in the sign-off run of the
bank. The SRAMs are counted with their own layout. "Least" and "most" are the
extreme window densities.

.. list-table:: fde_bank (1,618.56 x 869.40 um, 8 windows)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Layer
     - Die before
     - Least before
     - Most before
     - Die after
     - Least after
     - Most after
   * - Activ
     - 37.06
     - 37.10
     - 37.56
     - 37.06
     - 37.10
     - 37.56
   * - GatPoly
     - 19.31
     - 19.27
     - 19.55
     - 19.31
     - 19.27
     - 19.55
   * - Metal1
     - 33.18
     - 32.89
     - 33.60
     - 42.46
     - 42.32
     - 42.77
   * - Metal2
     - 18.94
     - 17.36
     - 19.68
     - 35.79
     - 34.12
     - 35.77
   * - Metal3
     - 24.49
     - 21.95
     - 26.43
     - 36.28
     - 33.91
     - 36.84
   * - Metal4
     - 19.45
     - 17.79
     - 20.68
     - 43.95
     - 42.11
     - 43.99
   * - Metal5
     - 20.73
     - 19.44
     - 22.60
     - 41.58
     - 36.64
     - 42.35
   * - TopMetal1
     - 15.82
     - 15.92
     - 16.00
     - 39.19
     - 38.63
     - 39.62
   * - TopMetal2
     - 0.00
     - 0.00
     - 0.00
     - 37.21
     - 36.98
     - 37.75

.. list-table:: fde_top (3,286.56 x 2,347.38 um, 40 windows)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Layer
     - Die before
     - Least before
     - Most before
     - Die after
     - Least after
     - Most after
   * - Activ
     - 36.70
     - 34.81
     - 37.95
     - 36.70
     - 34.81
     - 37.95
   * - GatPoly
     - 18.99
     - 18.00
     - 19.86
     - 18.99
     - 18.00
     - 19.86
   * - Metal1
     - 32.89
     - 31.79
     - 34.10
     - 42.54
     - 41.63
     - 43.45
   * - Metal2
     - 20.14
     - 15.46
     - 26.35
     - 36.52
     - 34.35
     - 39.16
   * - Metal3
     - 25.22
     - 18.26
     - 31.14
     - 37.74
     - 34.21
     - 41.40
   * - Metal4
     - 21.09
     - 15.65
     - 29.41
     - 44.45
     - 41.73
     - 48.35
   * - Metal5
     - 20.59
     - 14.50
     - 25.38
     - 43.33
     - 37.39
     - 50.51
   * - TopMetal1
     - 16.67
     - 15.61
     - 20.59
     - 38.93
     - 36.33
     - 40.87
   * - TopMetal2
     - 19.94
     - 20.00
     - 20.00
     - 56.88
     - 56.17
     - 57.71

The top's figures before fill are of the release 1.3 stream, whose banks
hold no fill. After fill, the banks' own fill covers the 73% of the die that
they take, and the top's fill covers the spine and the channels between the
banks. The top's TopMetal2 supply straps alone cover 20% of the die.

No window of either level is over its maximum, before or after fill, so no
drawn shape needs a change for the maximum rules.


Effect on timing
----------------

``scripts/density_timing.tcl`` times each final database at both corners in
both modes, first on the flow's own parasitics and then on a new extraction
with the kit's rules in which the fill rectangles are the wires of one
grounded special net. Grounded fill couples more than the floating fill on
the mask, so the change is an upper bound. The total net capacitance rose by
8.7% in the bank (324.2 to 352.5 pF) and by 9.2% at the top (328.3 to
358.6 pF), so the extraction sees the fill. The top is timed with the bank's
timing views, so its figures hold the top's own paths and the bank's paths
are in the bank's rows.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 20

   * - Level
     - Figure
     - Without fill
     - With fill
   * - ``fde_bank``
     - setup slack, slow, func (ns)
     - 0.053
     - 0.025
   * - ``fde_bank``
     - total negative slack (ns)
     - 0.000
     - 0.000
   * - ``fde_bank``
     - hold slack, slow / fast (ns)
     - 0.222 / 0.064
     - 0.222 / 0.064
   * - ``fde_bank``
     - shift setup / fast hold (ns)
     - 8.599 / 0.064
     - 8.542 / 0.064
   * - ``fde_bank``
     - clk setup skew, slow (ns)
     - 1.39
     - 1.40
   * - ``fde_bank``
     - clk hold skew, fast (ns)
     - -0.49
     - -0.50
   * - ``fde_bank``
     - clk latency, slow (ns)
     - 2.51
     - 2.56
   * - ``fde_bank``
     - ring_clk setup skew, slow (ns)
     - 0.23
     - 0.23
   * - ``fde_top``
     - setup slack, slow, func (ns)
     - 0.255
     - 0.222
   * - ``fde_top``
     - total negative slack (ns)
     - 0.000
     - 0.000
   * - ``fde_top``
     - hold slack, slow / fast (ns)
     - 0.224 / 0.038
     - 0.224 / 0.047
   * - ``fde_top``
     - shift setup / fast hold (ns)
     - 8.194 / 0.065
     - 8.049 / 0.065
   * - ``fde_top``
     - clk setup skew, slow (ns)
     - 3.01
     - 3.08
   * - ``fde_top``
     - clk hold skew, fast (ns)
     - -1.20
     - -1.21
   * - ``fde_top``
     - clk latency, slow (ns)
     - 4.10
     - 4.18
   * - ``fde_top``
     - ring_clk setup skew, slow (ns)
     - 2.26
     - 2.27

At this bound the worst setup slack falls by 28 ps in the bank and by 33 ps
at the top, and both stay positive. No hold slack falls.

On the release 1.4 layouts, with 0.6 um from clock and near-critical wires
on Metal2 and Metal3, the bound costs the bank 77 ps of the flow's setup
slack (0.007 to -0.070 ns) and the top 4 ps (0.100 to 0.096 ns), and no
hold slack moves (run density-1). Sign-off reads the bank's setup at
+0.080 ns, so the bank keeps 3 ps at the bound, which takes the fill as
grounded metal.



Skew is the largest of either sign between registers joined by a path, and
includes the SRAMs' intended early clocks. Latency is the largest arrival at
a register clock pin at the slow corner.

.. code-block:: text

   FLOW_LEVEL=fde_bank FLOW_OUT=build/flow/fde_bank FLOW_THREADS=4 \
   FLOW_SDC=constraints/fde_bank.func.sdc FLOW_SHIFT_SDC=constraints/fde_bank.shift.sdc \
   FILL_BOXES=build/flow/fde_bank/6_fill.boxes FILL_TIMING_OUT=build/density \
   laypnr -exit -no_init -threads 4 scripts/density_timing.tcl

At the top, also set ``FLOW_BANK_LEF`` and ``FLOW_BANK_LIB`` as ``flow/flow.mk``
does.


Limits
------

- The bank's Metal2 is 1.2 points over its global minimum on release 1.4
  (36.20%). A later layout with less Metal2 routing or more widely spaced
  nets can fall under it with the same settings. Metal2 supply straps in the
  bank's grid would give the margin that fill cannot.
- At the grounded-fill bound the bank keeps 3 ps of setup on release 1.4.
- The fill's effect is an upper bound from grounded fill. Sign-off times
  the databases without fill.
- The critical nets come from the slow corner only. Hold paths are not kept
  clear, and their slack did not fall in either level.
- The bank's TopMetal2 fill depends on the top's DEF, so the bank's filled
  stream is made after the top is routed.
