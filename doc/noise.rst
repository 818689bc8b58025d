Crosstalk glitch check
======================

Every routed net of ``fde_bank`` and ``fde_top`` is checked for the glitch
that its neighbours can couple onto it while it is quiet. The check reads
sign-off's extraction of each level, which keeps the coupling capacitance of
every net pair, and compares the peak of each net with one threshold taken
from the DC noise margins of the PDK's cells. A net over the threshold fails,
whatever its class, and must be fixed at its cause.


Glitch model
------------

A quiet net (the victim) is held at its rail by the output of its driver.
Each coupling capacitance Cc joins one node of the victim to an aggressor
net, whose edge is taken as a full-swing ramp of length tr. The victim is
lumped into its total capacitance C, which is its wire capacitance to ground,
all its couplings and the input capacitance of its loads. It is held through
R, the holding resistance of its driver plus the wire resistance from the
driver to the node of that coupling. During the ramp the coupling injects
Cc V / tr, so the victim peaks at the end of the ramp at

.. code-block:: text

   Vp = V R Cc / tr (1 - exp(-tr / (R C)))

which falls to the charge-sharing limit V Cc / C for a fast edge. V is the
supply of the corner (1.08, 1.20 and 1.32 V).

The peaks of a victim's aggressors add only where their edges can meet.
Each aggressor switches inside its window at its driver's output, from its
least early arrival to its greatest late arrival plus its late slew, over
both edges. Windows are compared modulo the period of the mode's clock
(6.516 ns in func, 20 ns in shift). The check sweeps time over one period,
sums the peaks of the aggressors whose windows hold that time, and takes the
largest sum as the victim's peak. An aggressor whose window cannot be placed
(no arrival from the fastest clock, an arrival from ``ring_clk`` or a window
of a whole period) is counted at every time. A net that is constant in the
mode is quiet and never counted, although it is still checked as a victim.

Every victim is taken both ways: held low by its pull-down with its
aggressors rising, and held high by its pull-up with them falling. The
report also gives the sum of every aggressor at once, which is the upper
bound of the first version of this check, and the peak of the largest
aggressor alone, which is the least that the layout can do to the net.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Source
   * - Cc, wire C and wire R
     - ``6_final_<corner>.spef`` of the level. Sign-off scales one extraction
       through ``*C_UNIT`` (1.12, 1 and 0.88 pF), and the check refuses a
       file whose unit is not that of its corner.
   * - load capacitance
     - the ``capacitance`` of each load pin in the corner's Liberty
   * - holding resistance of a cell
     - the slope of the output's ``rise_transition`` (held high) or
       ``fall_transition`` (held low) table against load, at the sharpest
       input slew, divided by ln((1 - lower) / (1 - upper)) of the library's
       slew thresholds (ln 4 for the cells, ln(7/3) for the SRAMs). The
       weakest arc of the output is taken.
   * - holding resistance of a tie cell
     - ngspice, the largest offset over current for 50 to 400 mV away from
       the rail (``sg13g2_tiehi`` and ``sg13g2_tielo`` have no timing arcs)
   * - holding resistance of an input port
     - the driving cell of the level's constraints (``sg13g2_buf_4``)
   * - holding resistance of a bank output at the top
     - the bank's timing view of the corner
   * - aggressor ramp tr
     - the fastest rise or fall at the aggressor's driver in a timing session
       of the level (``flow/lib/noise.tcl``), over 0.6, since the cells'
       slews run from 20% to 80%
   * - aggressor window
     - ``crosstalk_write_windows`` (``flow/lib/crosstalk_windows.tcl``) in the
       same session, with one line per driven net (name, ``window``,
       ``quiet`` or ``always``, start and end in ns)

The timing session reads the level's constraints of one mode as they stand
and propagates the clocks. In func, ``scan_en`` and ``test_mode`` are held
low by case analysis, so they and their trees are quiet. In shift both are
held high, and the top also holds its resets and functional inputs. The
session writes the windows first, then lifts the case analysis on
``test_mode`` and ``scan_en`` and writes the slews, so every net has a ramp.
Nets driven by tie cells never switch and are no aggressor. A net with a
driver but no loads has no parasitics and is left out.


Threshold
---------

The threshold is the least DC noise margin of the inputs of the cells that
carry most of the design's nets. ``tests/cases/noise/margin_deck.py`` writes
one ngspice deck per corner from the PDK's cell netlist, with the models
``mos_ss`` at 125 C, ``mos_tt`` at 25 C and ``mos_ff`` at -40 C. Each deck
sweeps one input of each cell below from 0 to the supply in 1 mV steps with
the other inputs at their non-controlling levels, and leaves the output
unloaded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Swept pins
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - A
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - A, B
   * - ``sg13g2_a21oi_1``
     - A1, B1
   * - ``sg13g2_o21ai_1``
     - A1, B1
   * - ``sg13g2_a22oi_1``
     - A1, B2
   * - ``sg13g2_nand2b_1``, ``sg13g2_nor2b_1``
     - A_N, B_N
   * - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - A, S

VIL and VIH are the inputs at which the transfer curve first and last reaches
a gain of magnitude 1. VOH and VOL are the outputs at those two points, so
that NM_L = VIL - VOL and NM_H = VOH - VIH hold for a chain of such gates.
The least of NM_L and NM_H over all cells, pins and corners is the threshold,
and it is applied at every corner and to both polarities.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Least margin
     - Cell and pin
     - Tie cells (high, low)
   * - slow
     - 420.7 mV (NM_H)
     - ``sg13g2_nand2_1`` A
     - 3.92 and 2.60 kOhm
   * - typ
     - 463.9 mV (NM_H)
     - ``sg13g2_nand2_1`` A
     - 2.42 and 1.47 kOhm
   * - fast
     - 481.6 mV (NM_L)
     - ``sg13g2_o21ai_1`` A1
     - 1.51 and 0.98 kOhm

The threshold is therefore 420.7 mV. The margin in volts is least at the slow
corner because its supply is lowest, although the fast models move VIL down
by more in relation to the supply. ``make noise-margin`` writes every row of
the derivation into the threshold file.


Net classes
-----------

A glitch on the nets below cannot be absorbed by timing, because it acts as
a clock edge, a reset, a mode change or a metastable input. They are listed
on their own in each report. They get the same threshold as every other net
and no waiver.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Nets
   * - clock trees
     - every net from a clock port of the constraints (``clk``, ``ring_clk``
       and, at the top, ``scan_clk``) through buffers, inverters, clock muxes
       and the CLK to GCLK path of ``sg13g2_slgcp_1`` to the clock pins of
       registers, latches, SRAMs and banks
   * - asynchronous resets
     - every net on a RESET_B or SET_B pin, and back from it through buffers
       and the test bypass of the reset synchronizers
   * - scan enable
     - ``scan_en`` and its buffer tree
   * - clock-gate enables
     - the nets on the GATE pins of ``sg13g2_slgcp_1``
   * - SRAM controls
     - every SRAM input outside a bus in its Liberty: ``A_CLK``, ``A_MEN``,
       ``A_WEN``, ``A_REN``, ``A_DLY``, ``A_BIST_EN``, ``A_BIST_CLK``,
       ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and the same of port B
   * - synchronizer inputs
     - the D input of ``stage1`` of every ``fde_sync`` and ``fde_reset_sync``
       instance in the level's RTL. The check fails if one of them is not
       found in the netlist.
   * - nets at the bank boundary
     - at the bank, the nets on its ports; at the top, the nets on the banks'
       pins

For each net over the threshold the report names its driver with its holding
resistance, the three largest aggressors in its worst window with their
share and coupling, and a cause: a weak driver (holding resistance over
2 kOhm), a long parallel run (one aggressor gives over half the peak), a
resistive route (wire resistance above the driver's) or many aggressors
together.


Fix list
--------

Every net over the threshold in either mode is written to
``$(BUILD)/noise/<level>_<corner>.fix.tsv``, one line a net after a comment
line that starts with ``#``. The ECO reads the union over the corners.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``NET``
     - the victim
   * - ``DRIVER_INSTANCE``
     - its driver, or ``port:<name>`` for an input port
   * - ``DRIVER_CELL``
     - the driver's cell (``sg13g2_buf_4`` for an input port)
   * - ``PEAK_MV``
     - the larger windowed peak of the two modes
   * - ``CAUSE``
     - ``weak`` or ``spacing``

A net is ``weak`` when its driver holds it through more than 2 kOhm at that
corner and the strongest size of the same cell up to X4 (``sg13g2_inv_1`` to
``sg13g2_inv_4``, ``sg13g2_a21oi_1`` to ``sg13g2_a21oi_2``) brings the
windowed peak under the threshold in both modes. Every other net is
``spacing``, so its coupled share must fall and it must be routed with wider
spacing. That includes nets driven by a port, a tie cell, an SRAM or a bank,
and cells such as ``sg13g2_a22oi_1`` that have no larger size.


Running the check
-----------------

.. code-block:: text

   make noise-margin
   make noise NOISE_SOURCE=/path/to/flow
   make noise-fault NOISE_SOURCE=/path/to/flow

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Target
     - Work
     - Run time
   * - ``noise-margin``
     - three ngspice runs, writes ``$(BUILD)/noise/threshold.txt``
     - 40 s
   * - ``noise``
     - two timing sessions (func and shift) and the check for each level
       and corner, writes ``<level>_<corner>.rpt``, ``<level>_<corner>.fix.tsv``
       and ``summary.txt``, exits 1 if a net is over the threshold in either
       mode or a run fails
     - 2.5 minutes
   * - ``noise-fault``
     - hand-worked cases of the windowed sum, then the bank at the slow
       corner with a planted coupling, with a net that has lost its driver
       entry, with a resistor line cut short and with a switching net
       without its window
     - 1 minute

``noise`` builds the threshold first if it is missing. The inputs are make
variables, in which LEVEL and CORNER stand for each level and corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Default
   * - ``NOISE_SOURCE``
     - ``$(BUILD)/flow``
   * - ``NOISE_NETLIST``
     - ``$(NOISE_SOURCE)/LEVEL/6_final.v``
   * - ``NOISE_SPEF``
     - ``$(NOISE_SOURCE)/LEVEL/6_final_CORNER.spef``
   * - ``NOISE_BANK_LIB``
     - ``$(NOISE_SOURCE)/fde_bank/fde_bank_CORNER.lib``
   * - ``NOISE_THRESHOLD``
     - ``$(BUILD)/noise/threshold.txt``
   * - ``NOISE_THREADS``
     - 4

A missing file, a SPEF or window line that the parser does not know, a
window file without its period, a cell without a Liberty view, a loaded net
without parasitics or without a driver, a switching net without a window or
a slew, a driver without a holding resistance, and a synchronizer,
clock-gate enable or SRAM control that cannot be found all stop the check
with exit 2.

The fault case first runs ``tests/cases/noise/window_cases.py``, which holds
the windowed sum to ten hand-worked cases (disjoint, touching and wrapping
windows, a window one period later, unknown windows). It then takes the
first net driven by ``sg13g2_inv_1`` in the bank's slow SPEF that couples to
a net which switches in func, and raises that coupling to ten times the
net's capacitance (``tests/cases/noise/plant_coupling.py``). The target
passes only when that net is under the threshold in the clean run, reported
over it in func and listed in the fix list of the planted one, and when the
copies without the net's driver entry, with a resistor line cut short and
with one func window dropped each stop with the error that names the fault.


Results
-------

The tables give the nets over the threshold with the windowed sum in each
mode, and the worst windowed peak. Release 1.3 had no repair for glitches.
Release 1.4 routes its clock trunks and the top's port and bank pin nets
wider, sizes the weak drivers of long nets, and runs the flow's glitch
repair (below) on its routed layouts (run noise-1). Release 1.5 keeps those
steps on the bank's new floorplan and RTL (run noise-2). Commit e986e8f
added the antenna guard's diodes (run signoff-9), and commit 7386a6a the
repair of this section with five passes and the crosstalk repair of each
pass (run signoff-10).

.. list-table:: Nets over the threshold, functional and shift mode
   :header-rows: 1
   :widths: 12 8 14 14 14 38

   * - Level
     - Corner
     - Release 1.5
     - e986e8f
     - 7386a6a
     - Worst, commit 7386a6a
   * - ``fde_bank``
     - slow
     - 0 and 0
     - 1 and 1
     - 0 and 0
     - 372.7 mV on ``_24285_``
   * - ``fde_bank``
     - typ
     - 0 and 0
     - 1 and 1
     - 0 and 0
     - 409.8 mV on ``_16212_``
   * - ``fde_bank``
     - fast
     - 3 and 3
     - 1 and 1
     - 0 and 0
     - 419.5 mV on ``u_median.u_select.eight[2]``
   * - ``fde_top``
     - slow
     - 1 and 1
     - 0 and 0
     - 0 and 0
     - 403.5 mV on ``_33347_``
   * - ``fde_top``
     - typ
     - 2 and 3
     - 4 and 6
     - 1 and 1
     - 432.5 mV on ``_33347_`` (``sg13g2_o21ai_1``)
   * - ``fde_top``
     - fast
     - 5 and 9
     - 13 and 16
     - 1 and 1
     - 437.6 mV on ``_33347_``

Release 1.5's worst were 455.0 mV on the bank's ``net10407`` and 490.0 mV
on the top's ``net16144``, and e986e8f's 546.7 mV on the bank's
``_18881_`` (an ``a22oi_1`` that three spread passes left over) and
530.1 mV on the top's ``ring_out[1]``.

In release 1.3 the worst nets were weak drivers on long nets (711 mV on the
bank's ``_20257_``, an ``a22oi_1``) and the top's north port nets, which ran
side by side (839 mV on ``scan_out[0]``). No net of the classes above is
over the threshold in releases 1.4 and 1.5, at any corner in either mode.
The nets of release 1.5 that stay over are data nets and, in shift mode,
the top's ``scan_out[1]`` port net (469.2 mV); two of the top's are weak
drivers with no larger size (run noise-2).

The fast corner is the worst at both levels. Its edges are the sharpest, so
most peaks reach the charge-sharing limit, and that limit scales with its
1.32 V supply while the threshold is the slow corner's.


Glitch repair in the flow
-------------------------

After the routed ECO, the flow runs this check on the routed layout at every
corner (``make noise-fixes``) and hands the union of the fix lists to
``flow/lib/noise_eco.tcl``. A ``weak`` net at every corner where it is over
takes a driver of size 4, or 2. Any other net is routed again at twice the
least spacing. A net that is over although it is spread already (by an
earlier pass, or as one of the top's port and bank pin nets) takes a
stronger driver instead: the next size of its cell, up to 16, or, where the
cell has no larger size, a ``sg13g2_buf_4`` beside the driver, which then
drives the spread wire. In the same pass the layout is timed with crosstalk
windows and sized against setup (see :doc:`crosstalk`), and the gates that
the new routes bring to half the antenna limit get metal bridges
(doc/checks.rst, section Antenna ratios). The touched nets are routed and
extracted again, and the check and repair repeat on the new layout until a
pass finds no net over or five passes are done. The last layout is
``5_noise``.

.. list-table:: Nets taken by each pass, commit 7386a6a
   :header-rows: 1

   * - Level
     - Pass 1
     - Pass 2
     - Pass 3
     - Pass 4
     - Pass 5
   * - ``fde_bank``
     - 182 (1 sized)
     - 21 (3 sized, 1 buffered)
     - 2
     - 2
     - 1 (sized)
   * - ``fde_top``
     - 145 (22 sized)
     - 22 (3 sized, 2 buffered)
     - 1 (sized)
     - 1
     - 1

The global router drops a spacing rule where it would overflow a gcell, as
it did for 172 of the bank's 212 nets of the first pass. Those nets are
still routed again, beside other neighbours. The net over after the last
pass is listed in ``signoff/pending``.

On the release 1.4 layouts the bank's nets over the threshold after the
first passes were mostly the median's detours round ``u_history.u_ram2``
(see :doc:`crosstalk`, section What limits the setup), long resistive
routes whose spreading costs setup, and three other repairs were run on
them (run place-4): a buffer beside each weak driver that no size of its
own clears left one net over at the top but the bank 0.339 ns short of
setup in the flow, a repeater halfway along each resistive route made more
detours in the bank than it mended, and a fix list from 90% of the
threshold left 3,475 routing violations in the bank's second pass. The
flow buffers only the spread nets that a pass still finds over, one to
three a pass (table above), and each pass repairs setup with crosstalk
after its changes.


What the check leaves out
-------------------------

* Logic correlation. Aggressors whose windows overlap are summed even where
  the logic cannot switch them together or in the same direction.
* The victim's own window. A victim is taken as quiet at every time, also
  where it is itself switching.
* The change between modes. Nets held by case analysis in both modes
  (``scan_en``, ``test_mode``, and in shift the top's resets and
  functional inputs) are quiet in both, although ``scan_en`` switches
  between shift and capture and the scan flush drives the functional inputs.
* Windows on the slower clocks. Nets of ``ring_clk`` and any net that no
  clock of the mode times are counted at every time.
* The coupling between the top's wires and the bank's own wires at the
  bank's edge. The bank's abstract obstructs Metal1 to TopMetal1 over the
  whole bank, so the top's signals reach it only at its pins, and neither
  level's SPEF holds a coupling across the boundary. Each report gives the
  smallest such coupling that would take a boundary net that is under the
  threshold over it.
* The victim's RC network beyond the wire resistance to each coupling node,
  and the attenuation of a glitch on its way to the loads.
* Glitch propagation through a receiving cell, and the dynamic noise
  immunity of short glitches. The DC margin is the strictest limit.
* The noise margins of register, latch and clock-gate inputs, which have no
  static transfer curve from pin to output. The combinational cells above
  stand in for them.
* Aggressors driven by SRAMs have slews from 30% to 70%, which the check
  also divides by 0.6, so their ramps are taken shorter than they are.
