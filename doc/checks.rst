Layout checks
=============

Sign-off does not measure everything that the specification asks of the
final layouts. The clock trees, the register stages between the top and the
banks, the wide TopMetal2 lines, the current density of the grid and the
bank's pin grid are measured by the project's own scripts in ``scripts/``,
driven by ``scripts/checks.mk``. Each check prints its progress, ends with
one line that starts with PASS or FAIL and gives its main figures, and exits
nonzero on a miss. A check that cannot read an input, finds a line that it
does not understand or has nothing to measure also fails.

Running the checks
------------------

The checks read copies of the final layouts, which ``make`` takes from
``build/flow`` into ``build/checks/layout`` before every run, because the
flow can replace a file while a check reads it. A copy is renewed only when
its source has changed, so a check reruns only on new content. You can point
the checks at other layouts with ``CHECK_FLOW`` and at another sign-off run
with ``CHECK_SIGNOFF``.

.. code-block:: text

   make -k -j2 checks       # every check of both final layouts
   make checks-faults       # every check on its bad input

With ``-k`` make goes on to the other checks after one of them fails.

The clock checks share one timing session for each level, mode and corner
(12 in all), and ``-j2`` runs two of them at a time on one core each.
``CHECK_LEVELS``, ``CHECK_MODES`` and ``CHECK_CORNERS`` narrow the set.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12

   * - Target
     - Inputs
     - Run time
   * - ``clock-trees``
     - ``6_final.def`` and ``6_final.spef`` of both levels, the bank's LEF and
       Liberty at the top, ``constraints/*.sdc``
     - 170 s at ``-j2``, 100 s for one level
   * - ``clock-skew``
     - the tables of ``clock-trees``
     - 1 s
   * - ``clock-slew``
     - the tables of ``clock-trees``, the SDCs and the Liberty of each corner
     - 5 s
   * - ``bank-latency``
     - ``6_final.v`` of both levels, the slow Liberty
     - 5 s
   * - ``tm2-spacing``
     - ``6_final.gds`` of both levels, the PDK's KLayout layer file
     - 5 s
   * - ``current-density``
     - ``ir/VDD.current.csv``, ``ir/VSS.current.csv`` and ``layout/final.def``
       of each level's sign-off run, the technology LEF
     - 7 s a level
   * - ``pin-grid``
     - the bank's ``fde_bank.lef``, the top's ``6_final.def``
     - 2 s
   * - ``ir-flat``
     - ``6_final.def`` of both levels, ``signoff/fde_top.sources.toml``,
       ``power/instances.tsv`` of each level's sign-off run
     - 6 min
   * - ``layout-compare``
     - ``6_final.def`` and ``6_final.gds`` of the top and ``6_final.gds`` of
       the bank, before and after a metal-only ECO
     - 10 s
   * - ``flow-check-final``
     - ``6_final.def`` of both levels, through ``scripts/check_floorplan.tcl``
     - 35 s

The fault targets (``clock-skew-fault`` and so on) take between 1 and 30
seconds each.

Clock skew and insertion delay
------------------------------

``scripts/clock_tree.tcl`` reads a final layout with its parasitics in
OpenROAD, reads the mode's SDC with propagated clocks and walks every clock
from its source ports through buffers, clock gates and clock muxes to the
register, SRAM and bank clock pins. It writes the arrival and slew of every
pin of every tree to ``build/checks/clock/LEVEL.MODE.CORNER.tsv``. The
arrivals are taken without the 5% OCV derates, so that they give the tree as
built. The one parasitics file of the flow is used at every corner.

``scripts/check_clock_skew.py`` gives, for each level, mode, corner and
clock, the minimum, mean and maximum insertion delay and the spread of the
register clock pins, and the same for the SRAM and bank clock pins. Where a
clock feeds several trees, as ``scan_clk`` does behind the two clock muxes,
each tree gets its own line. At the top it adds a flat estimate, in which
each bank's registers arrive at the bank pin's arrival plus the bank's own
insertion delay of the same mode and corner.

No document gives a limit for skew or insertion delay, and the specification
holds no clock budget, so these figures are reported and not judged. The
check fails where a register clock pin is on no tree, where a tree drives a
pin that is neither a tree cell nor a clock pin, and where a pin has no
arrival. It also fails where an SRAM clock pin does not lead every register
that takes the SRAM's read data, in the functional mode at any corner. The
plan clocks the SRAMs about 0.4 ns ahead of those registers
(Latchkey-FDE architecture, section Memories), and a lead below 0.4 ns is
marked in the report.

Clock tree slew
---------------

``scripts/check_clock_slew.py`` holds every pin of every tree in the tables
of ``clock-trees`` to the tightest of its limits: the pin's Liberty
``max_transition`` (or the library's default), the ``set_max_transition
-clock_path`` values of the mode's SDC for that clock, and a design-wide
``set_max_transition``. The SRAM clock pins carry the macro Liberty's own
limit of 0.595 ns at slow, 0.476 ns at typical and 0.380 ns at fast, against
2.507 ns for the cells. The requirements ask for this measurement wherever
the constraints limit the slew on clock paths (Latchkey-FDE requirements).
The four SDCs set no ``set_max_transition``
at present, which the check states on every run, so the Liberty limits are
the only ones applied. A ``set_max_transition`` line that the check cannot
read makes it fail. The source ports are driven by the SDC's driving cell
and are not judged.

Bank latency
------------

``scripts/check_bank_latency.py`` counts register stages in the final
netlists. On the top's side it starts at each pin of each ``u_bank<k>`` and
walks through logic to registers, following only their functional data
inputs. Inbound (``fwd`` and ``mask``) it walks back to the crossbar's output
registers, and outbound (``bwd`` and ``flag``) forward to the first register
of ``u_radix4_inv`` or ``u_mask``. In the bank's netlist it checks that every
such port reaches or leaves a register through logic alone. The cycles of a
path are the register-to-register transfers along it. Every bank must have
the same count on every pin that the top reads, and no count may exceed 4
(Latchkey-FDE requirements, section Targets). The ``flag_valid``,
``bwd_valid`` and ``bwd_start`` outputs of banks 1 to 3 are read by nothing
at the top, because bank 0 stands for all four, and the check lists them.

TopMetal2 spacing
-----------------

``scripts/check_tm2_spacing.py`` measures the kit's rule TM2.bR on the GDS in
KLayout. TopMetal2 lines must keep 5 um apart where one of them is wider than
5 um and they run side by side for more than 50 um (IHP SG13G2 layout rules,
section 5.25, and Latchkey-FDE architecture, section Power). The check merges
the drawn and filler TopMetal2 of the whole hierarchy, straps, rings and via
pads included, keeps the parts wider than 5 um and measures every TopMetal2
edge that faces them. A shape of exactly 5 um is not wider than 5 um. The
bank routes no TopMetal2, and the check fails at the top if the top has
none, since its grid is on that layer.

Current density
---------------

``scripts/check_current_density.py`` reads the current of every segment of
the power grid from the files that sign-off writes for each supply net
(``ir/NET.current.csv``, in amperes) and the layout that sign-off measured
(``layout/final.def`` of the same run). It finds the strap, rail, pin or via
array under each segment in the DEF and the macro LEFs and divides the
current by the strap's width or by the total cut area of the via array. The
limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology LEF, in
mA/um of width for metals and in mA/um2 of cut area for cuts, as the LEF
format defines them. A segment that lies on no supply shape of the DEF (in a
cell's or a macro's own pins) is held to the layer's minimum width, and a via
segment without a via array to a single cut. The check runs only on a
sign-off run whose current files are newer than its layout.

The top's sign-off run feeds the grid at the chip's feed points, both ends of
every TopMetal2 strap, so its currents are those of the chip's feed. The
check also lists every segment above half its limit in
``build/checks/current/LEVEL.table``.

Drop with the banks' grids
--------------------------

The sign-off solver takes each bank as one node joined to its TopMetal1 pins
and joins each cell to every rail node under its pin, which shorts the rails
(see run ir-2). ``make ir-flat`` measures the top's grid at the chip's feed
without both. ``scripts/ir_network.tcl`` writes the solver's network of each
net from the final layouts of both levels, with the feed points as the top's
only pins. ``scripts/ir_flat.py`` places the bank's network in each of the
four banks' orientations and joins it to the top's vias on the bank's
straps, joins each standard cell to its rail at one node, loads every
instance with the power of its level's last sign-off run and solves the
network with ngspice. It fails where the feed points do not carry the
current that the loads draw, where a pin of the top meets no strap of the
bank, or where the drop exceeds 1.5% at the top's cells or the banks' pins or
3% at a bank's cells. The current density check then runs on the segments of
the top and of every bank. ``make ir-flat-fault`` cuts one strap out of the
bank's network and sees the analysis fail.

Layout comparison
-----------------

``scripts/compare_layouts.py`` holds a metal-only ECO to its name. It
compares two DEFs of the top for the same components with the same masters,
placement status, locations and orientations, and the same rows and die, and
two GDS files of the top layer by layer in every cell, leaving out only the
routing stack (Metal1 to Metal5, Via1 to Via4, TopVia1, TopVia2, TopMetal1
and TopMetal2, every datatype). It compares the cells' own shapes and every
placement of a cell that holds a compared layer, so equal cells and
placements give equal flat layers, and a cell renamed or present on one side
fails. The bank's GDS must be equal byte for byte. ``make layout-compare
LAYOUT_BEFORE=folder`` compares the layouts under that folder with those of
``build/flow``, and ``make layout-compare-fault`` moves one cell by one site
and sees the comparison fail in both the DEF and the GDS.

Frame comparison
----------------

``scripts/compare_frame.py`` holds a logic change to the frame that a chip
and the top see of a level. It compares two DEFs of one level for the same
die, the same rows, the same macros and partitions with the same masters,
status, places and orientations, the same pins with their layers and
shapes, and the same wiring of every supply net, and it lets standard cells
and signal wiring differ. ``make frame-compare LAYOUT_BEFORE=folder``
compares both levels' final DEFs under that folder with those of
``build/flow``, and ``make frame-compare-fault`` moves one SRAM of the bank
by one row and sees the comparison fail on the macros alone.

Power tables
------------

``scripts/power_table.py`` adds up sign-off's instance power of one level
by unit and kind, and ``scripts/register_activity.py`` gives each register
group's share of cycles with new data from an RTL run of the workload. The
table fails where its rows miss sign-off's figure by more than 2%, where a
file, section or line cannot be read, where a register or SRAM belongs to
no unit, and where a group changes in fewer RTL cycles than its busiest bit
toggles in the gate-level activity, which would mean that the two runs
differ. ``make power-table-fault`` runs it on ten bad inputs
(``tests/cases/checks/power_table``), each of which must fail with its
message.

Crosstalk, glitches and density
-------------------------------

``make crosstalk`` times both levels and the flat design with the couplings
of the final extraction counted as switching neighbours, and ``make noise``
gives every net's coupled glitch against the least noise margin of the
kit's cells. Their methods, targets and bad inputs are in the crosstalk and
noise documents. The density of each level's filled stream is sign-off's
own check (``[decks] density = true``), and the fill stage and its effect
on timing are in the density document.

Antenna ratios
--------------

Sign-off's antenna check runs ``check_antennas`` on one level's routed
wires, which sees neither the metal and gates inside the banks and SRAMs nor
the wire that the parent routes to a port. ``make antenna`` runs the kit's
antenna rules (SG13G2 layout rules 7.1, Ant.a to Ant.i) with KLayout on each
level's filled stream, in which the banks' and SRAMs' own layouts stand in
place of their abstracts, so that a gate inside a bank is counted with the
top's wire to the bank's pin.

The kit's ``antenna.drc`` lets a net's diode, or a driver's diffusion, raise
the limit for every layer of the net once any metal joins it to the gate, so
a gate at the end of a long Metal4 wire passes when a diode joins it on
Metal5 only. ``scripts/antenna_deck.py`` writes a strict form of the deck
into ``build/antenna/strict.drc``: each layer's metal, summed from Metal1
up, counts until a diffusion of more than 0.16 um2 is joined to the gate by
that layer or a lower one, and every gate is held to the limits without a
diode, 200 for metal (Ant.b) and 20 for vias (Ant.d), the technology LEF's
``ANTENNACUMAREARATIO``. Its three edits are those of the kit deck's own
lines, and the script stops if any of them does not apply exactly once.
Two more edits add a report of every gate at half a limit or more (100 for
metal, 10 for vias), which breaks no rule and shows how close the layout
comes. ``scripts/antenna_report.py`` reads the report, names the instance
of each gate over a limit or among the ten highest from the level's DEF (the
bank's DEF for a gate inside a bank), lists the nets on its inputs, and gives
the cumulative ratio at the first layer over the limit and the highest. A
gate here is one transistor gate, so a cell input of two fingers counts
twice. The check fails on any gate over a limit, and on a report without
the rules' categories, an item of an unknown rule or without its ratio, or
a report that cannot be read; a KLayout run with an ``ERROR`` line fails
before it. The deck runs on one core, about 9 minutes for the bank and 26
minutes for the top, which ``antenna`` runs side by side and CI runs beside
its layout checks.

``make antenna-case`` runs the deck and the reader on the small layouts of
``tests/cases/antenna/layouts.py``, one gate each: a Metal1 wire of ratio
308 with no diode (must break Ant.b at Metal1), one of ratio 77 (must
pass), the first with a diode that Metal1 joins (must pass), a Metal2 wire
of ratio 308 with a diode that only Metal3 joins (must break Ant.b at
Metal2; the kit's own deck passes it), and the first drawn in a cell placed
twice (must break Ant.b at Metal1). A report cut short must be refused with
exit 2.

The flow guards the gates that such wires reach with a diode of their own
beside each (``flow/lib/antenna.tcl``): every bank and SRAM input not tied to
a constant, every cell input that a bank or SRAM output drives, and every
cell input that an input port of the level drives. The routing stage places
them before global routing, and each pass of the noise repair, the last
stage that places cells, places those that the routed hold and crosstalk
repairs made necessary. A pin whose own diode is still on its net, or that
has a diode of its net within 25 um (45 um for a block's pin, beyond the
macro halo), needs no other.

The gates whose net lies within the level are guarded on their routed wires.
At the end of each pass of the noise repair, ``check_antennas -verbose``
gives every gate's cumulative ratio layer by layer, the same figure as the
strict deck for such a gate (198.73 and 198.7 for the SCD pin of
``u_analysis.sample_i[3][4]`` in a trial top without the guard), and every
gate at 100 or more, half the limit, on a layer that joins it to no
diffusion yet gets a metal bridge: ``repair_antennas -jumper_only`` takes
the wire up a layer near the gate, and routing mends the net. The pass logs
the gates found and those left. A bridge adds no cell; diodes placed beside
such gates in full rows stood 12 to 20 um away, were joined above the wire
that counts, and left the gate at its ratio.

Clock gate distances
--------------------

``scripts/clock_gates.tcl`` walks from every clock gate through the tree's
buffers to its registers and gives the gate's distance from their centre.
``make power-gates`` writes the table of both final layouts, and with
``GATES_BEFORE=folder`` it also reads another layout's and lists every
gate's distance in both (``scripts/gate_distances.py``). It is a report,
and no limit is set on the distance.

Bank pin grid
-------------

``scripts/check_pin_grid.py`` places the bank's LEF abstract as the top
places it and in each of the four orientations R0, MX, MY and R180 at the
origin of ``u_bank0``. The centre of every signal pin must fall on a track of
its layer in the top's DEF, along the layer's preferred direction, so that
the top's router reaches it on a track. The check also requires the bank
outline to be a whole number of 0.48 um columns and 3.78 um rows and every
bank origin to lie on that grid (see :doc:`floorplan`, section Outline
derivation, and Latchkey-FDE design review, DR-9). The supply pins on
TopMetal1 are joined from above and are not on tracks.

Floorplan checks of the final layouts
-------------------------------------

``flow-check-final`` runs ``make flow-check CHECK_STAGE=6_final`` on the
copies under ``build/checks/layout``, and ``-o`` keeps make from rebuilding
them through the flow's stage rules. The routed layers are read from the
DEF's ``NETS`` section, and a segment on a layer that the technology does
not hold stops the check.

The chain walk follows each chain from its ``scan_in`` through scan flops
(``SCD``), lockup latches, the banks' scan pins and plain flops. A plain
flop is entered at its D pin from the previous link's Q, directly or through
buffers, delay cells and an even number of inverters, and must sit on the
same clock as that link, traced back through the tree's repeaters to the
gate, mux or port that drives it. The check fails where a link has other
than one next link, a plain flop follows a port, a latch or a bank or takes
an inverted Q, its clock differs from its predecessor's, or any flop is left
off the chains.

Results on the current layouts
------------------------------

The figures below come from the final layouts of both levels in
``build/flow`` and from the bank's latest sign-off run, which measured the
same bank layout.

.. list-table::
   :header-rows: 1
   :widths: 20 62 10

   * - Check
     - Figures
     - Result
   * - clock skew
     - bank ``clk`` 1.468 to 1.791 ns at slow (spread 0.324 ns), top ``clk``
       2.939 to 3.027 ns (0.088 ns), flat estimate of the top with the banks
       0.417 ns. In shift mode the top's ``ring_clk`` tree arrives 0.27 ns
       after its ``clk`` tree at slow. Least SRAM clock lead 0.634 ns at
       slow (bank ``u_binstore.u_ram``) and 0.264 ns at fast (top
       ``u_synthesis.u_overlap1``). Every mean lead at slow is above the
       planned 0.4 ns, and most at fast are below it
     - pass
   * - clock slew
     - worst pin 21% of its limit (bank ``clkbuf_0_ring_clk/A``, 0.534 ns
       against 2.507 ns at slow), worst SRAM clock pin 0.054 ns against
       0.595 ns. No SDC sets a clock path limit
     - pass
   * - bank latency
     - 1 cycle from the crossbar to every bank on ``fwd`` and ``mask``, and
       2 cycles from every bank to ``u_radix4_inv`` and ``u_mask``, equal on
       all four banks
     - pass
   * - TopMetal2 spacing
     - bank none, top 123 lines of 4.00 um, none wider than 5 um
     - pass
   * - current density, bank
     - highest 33.6% (Via1 to Via4 arrays of ten cuts at 0.049 mA), Metal1
       in cell pins 27.6% at 0.16 um, rails 14.7%, TopVia1 5.8%, Metal5
       straps 1.0%
     - pass
   * - current density, top
     - no current files, because the top's sign-off run left out the power
       and IR steps
     - fail
   * - pin grid
     - 100 signal pins on the top's tracks in the four placed banks and in
       R0, MX, MY and R180 at the origin of ``u_bank0``
     - pass
   * - floorplan, bank
     - every item passes, 67.9% placed utilization
     - pass
   * - floorplan, top
     - 67.0% placed utilization, chains read as empty
     - fail

The top's chains are read as empty because hold repair now puts a delay cell
(``sg13g2_dlygate4sd3_1``) behind each ``scan_in`` port, and the chain walk of
``scripts/check_floorplan.tcl`` passes only buffers and inverters.

Bad inputs
----------

Each check has a target that plants a fault and passes only when the check
fails on it with the expected miss.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Bad input
     - Miss reported
   * - ``clock-skew-fault``
     - the bank's layout with the clock pins of ``u_history.u_ram0`` moved
       onto the leaf net of the latest register
     - lead -0.126 ns at slow
   * - ``clock-slew-fault``
     - the bank's functional SDC with ``set_max_transition -clock_path 0.1``
       on both clocks
     - 259 pins over 0.100 ns
   * - ``bank-latency-fault``
     - ``tests/cases/checks/latency``, with bank 2 one stage late and with a
       return path of five stages
     - cycles differ between banks, 5 cycles over 4
   * - ``tm2-spacing-fault``
     - the ten cases of ``tests/cases/checks/tm2_lines.txt``, then the top's
       TopMetal2 with a 6 um line 2 um from one strap
     - each case as listed, one marker at 2.000 um
   * - ``current-density-fault``
     - ``tests/cases/checks/current``, a small grid with a Metal5 strap and a
       Via4 array over their limits
     - 2 segments over
   * - ``pin-grid-fault``
     - the bank's LEF 0.24 um wider and 0.21 um higher, pins unchanged
     - R0 passes, MX 72, MY 28 and R180 0 of 100 pins on tracks
   * - ``flow-check-fault``
     - the bank's DEF with its first routed segment moved onto TopMetal1
     - ``signal_layers`` fails
   * - ``flow-check-chain-fault``
     - the bank's DEF with the first plain flop's D moved onto another flop's
       Q net, then with its clock pin moved onto another clock net
     - ``plain_links`` fails on each
   * - ``antenna-case``
     - the three layouts of ``tests/cases/antenna`` that break the rule, and
       a report cut short
     - Ant.b at Metal1, Metal2 and Metal1; exit 2 on the report

What is not checked
-------------------

- The current density of the top, until a sign-off run of the top writes its
  current files.
- Skew and insertion delay against a limit, since no document gives one.
- Clock slew against a clock path limit, since the SDCs set none. The Liberty
  limits of the cells are far above what the trees reach.
- The via limits if the kit means its cut-layer values per cut rather than
  per um2. Read per cut, the margins would be larger.
- The ``flag_valid``, ``bwd_valid`` and ``bwd_start`` paths of banks 1 to 3,
  which the top does not read.
