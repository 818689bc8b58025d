Floorplan
=========

Outline derivation
------------------

Both outlines follow from the cell area of synthesis, with every flop that
the scan swap replaces counted as its scan twin and the flops that it leaves
plain (the copy registers that their predecessor reaches on the scan chain)
at their own area, because the scan swap is part of the floorplan stage.
Utilization is that cell area over the placeable area, which is the row area
that ``cut_rows`` leaves around the macros and banks with a 2 um side halo,
less the hard blockages that keep 8 um clear beside every macro edge that
holds pins and the blockages in the channels between banks (Latchkey-FDE
design review, DR-3 and DR-6). The target is 62% at both levels.
``make utilization`` measures it on both floorplans and fails more than 1.5
points away from the target.

Every outline dimension is a whole number of 0.48 um columns and 3.78 um
rows, and each core is inset by one column group of 4.80 um and one row of
3.78 um. A mirrored bank then keeps its pins on the top's tracks
(Latchkey-FDE design review, DR-9).

The outlines are computed by ``scripts/derive_outline.py``, which you run
with ``make outline``. It reads ``synth_results.rpt`` and ``synth_cells.rpt``
of each level under ``build/flow``, leaves out the SRAMs and banks, and
counts every flop at the slow-corner Liberty area of the scan twin that the
floorplan stage swaps in (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``, and so
on). With ``--plain-flops``, which ``make outline`` gives, it takes the count
of plain flops from each floorplan's ``reports/scan_plain.rpt`` and counts
those at their own area. The record names the checksum of the netlist that it
was written from, and the script refuses a record of another netlist.
``--holds 7`` also works backwards from a 7 mm2 die to the cell area that
it holds. The margins, halos and utilization target are read from each level's
``setup.tcl`` and the macro sizes from the SRAM LEFs of the PDK. The script
prints the figures below and the ``setup.tcl`` lines that hold the outline
(``die_width`` and ``die_height`` of both levels, and ``bank_channel`` of the
top). ``make outline-write`` also rewrites exactly those lines.

The script stops with an error and writes nothing when a report is missing,
a line of the cell table is not understood, the table does not add up to its
own totals, the register count differs from the number of flops in the table,
or the macros differ from those that the floorplans place. Instead of the
reports, you can give the cell areas with scan flops on the command line, in
um2. The worked example in this section uses the areas of the first
full-size synthesis (run synth-1) and the 8 um halos on every edge and the
10 um bank gap of that time::

    python3 scripts/derive_outline.py --bank-area 768141 --top-area 568136

.. list-table:: Cell area that sets the outlines in run synth-1
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Cell area with scan flops (um2)
     - Placeable area at 62% (um2)
   * - ``fde_bank``
     - 768,141
     - 1,238,937
   * - ``fde_top``
     - 568,136
     - 916,348

Bank
~~~~

The two history SRAMs of each row stand flush with the west and east core
edges. Together with their inner halos they take 1,421.66 um of the core
width, so the bank cannot be narrower than 1,431.26 um. Its actual width is
set by the die (see `Die`_). In run synth-1 it is 1,769.28 um (3,686
columns), which leaves a placeable gap of 338 um between the halos of the
SRAMs in each row.

Each macro row takes the macro footprints and their halos, rounded up to
whole rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Width taken (um)
     - Height taken (um)
   * - ``u_ram0``, ``u_ram1`` along the north edge
     - 1,421.66
     - 147.42 (39 rows)
   * - ``u_ram2``, ``u_ram3`` across the median band
     - 1,421.66
     - 154.98 (41 rows)
   * - ``u_binstore.u_ram`` on the south edge
     - 432.64
     - 128.52 (34 rows)

For a given width, the core height is the placeable area at 62% plus the
485,513 um2 under the macros, divided by the core width and rounded up to
whole rows. With a core 1,759.68 um wide, run synth-1 needs a core 979.98 um
high, so the bank is 990.36 um high (262 rows) and holds an estimated
1,243,901 um2 of rows. The floorplan measures 1,232,932 um2, slightly less,
because rows are cut in whole rows around each halo.

Die
~~~

The die is two banks and one channel wide, plus the core margins. The
channel is 39.84 um (83 columns), the widest whole number of columns within
the 40 um limit. The spine between the bank rows takes the die height less
the two bank heights, the core margins and a 10 um gap on each side. Its
three SRAM rows take 2 x 2,859.32 um x 147.42 um at its edges and 2 x 718.83
um x 154.98 um in the middle (1,065,850 um2), and the rest of the spine is
placeable.

The script tries die heights in whole rows, from the smallest upward. For
each height it takes the bank width that brings the die nearest to 1.4 times
that height, derives the bank height for that width as above, and gives the
remaining height to the spine. The first height at which the spine holds the
top's placeable area at 62% sets both outlines. A taller die makes the banks
wider and therefore lower, so the spine grows faster than the die.

With the areas of run synth-1, a die of 677 rows leaves a spine of 550.78 um
with 901,888 um2 of rows, which is too small. At 678 rows the die is
2,562.84 um high and 2 x 1,769.28 + 39.84 + 2 x 4.80 = 3,588.00 um wide, for
an aspect of 1.400. The spine is then 554.56 um high with an estimated
918,587 um2 of rows, 61.8% for the top's cells. The floorplan measures
914,826 um2 (62.1%), because rows are cut in whole rows at the bank halos
and around the SRAMs.

.. list-table:: Outlines of run synth-1
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - ``fde_bank``
     - 1,769.28
     - 990.36
     - 1.752
   * - ``fde_top`` (die)
     - 3,588.00
     - 2,562.84
     - 9.195

Area
~~~~

The area plan of the architecture (Latchkey-FDE architecture, section Size)
was worked through in order. No unneeded register is kept, the sorting
network is timed at the window rate, and the forward transform's first
delay line lies in the bin store. At the frozen RTL (commit 511c35b) the 62%
outline was 8.58 mm2. Run area-1 then measured the cell area of every unit,
and three attempts took on the largest consumers that it shows:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Run
     - Attempt
     - Die alone (mm2)
     - Taken
   * - attempt-1
     - copy registers (the delay lines) as plain flops on the scan chains
     - 8.505 to 8.246
     - yes
   * - attempt-2
     - twiddle multipliers with three multiplications
     - 8.582 to 8.529
     - no
   * - attempt-3
     - the full halo only on macro edges with pins, 2 um bank gap
     - 8.582 to 8.452
     - yes

   * - attempt-4
     - the median network folded onto the window's arrival, no gather
       register
     - 8.168 to 7.715
     - yes

Attempt 2 gave up more timing margin than its 0.6% of die was worth (run
attempt-2). Attempt 4 replaced the 157-comparator network, evaluated once
in four cycles from a 480-bit gather register, by 77 comparators that sort,
merge and select as the window's groups arrive (run attempt-4). The bank's
cell area by unit fell from 705,682 to 622,543 um2 (``u_median`` 216,784 to
156,500 um2 and ``u_history`` 34,513 to 11,430 um2). With attempts 1, 3 and 4
the outline is 3,286.56 x 2,347.38 um, 7.715 mm2, and the bank 1,618.56 x
869.40 um.

The die still misses 7 mm2 by 10%. A 7 mm2 die at 1.4:1 and 62% holds about
2.39 mm2 of cells with the present halos, against 2.83 mm2 derived (479,360
um2 a bank and 476,885 um2 at the top if both shrink alike), so the cells
would have to shrink to 85% of their area. The largest consumers left are
the transforms' delay lines (about 3,000 flops a bank, nearly all plain flops), the
twiddle multipliers (attempt 2 returned 0.6% of die for a loss of margin),
the median network's 1,400 pipeline flops, which two compare layers a stage
need at the slow corner, and the 30 SRAMs, whose macro rows with their pin
halos take 2.92 mm2 of the die. None of them shrinks by the 0.44 mm2 that
is missing without a longer latency or more SRAMs than the requirements
place.

Bank data flow
~~~~~~~~~~~~~~

The bank's floorplan is drawn from the nets that its units exchange.
``make dataflow`` reads the floorplan's netlist and gives each logic cell
the unit of the nearest register or macro that it feeds (registers keep
their module's name after synthesis, logic cells do not). The median's
sort, merge and select stages count as units of their own, and clock, reset
and scan enable nets, which reach every unit, are left out. The table gives
the five largest exchanges of each unit and the SRAMs whose pins it uses,
from the netlist of release 1.5 (run route-12, areas with every flop as its
scan twin).

.. list-table::
   :header-rows: 1
   :widths: 18 10 9 45 18

   * - Unit
     - Cell area (um2)
     - Registers
     - Nets with other units
     - SRAM nets
   * - ``ports``
     - 2,286
     - 36
     - u_binstore 36, u_ifft64 34, u_fft64 32, u_ring 19, u_detect 3
     - none
   * - ``u_binstore``
     - 9,322
     - 118
     - u_fft64 136, u_logpow 44, u_ifft64 42, u_history 40, u_schedule 39
     - u_ram 76
   * - ``u_detect``
     - 3,689
     - 35
     - u_median 30, u_schedule 29, u_history 13, u_binstore 11, u_ring 7
     - none
   * - ``u_fft64``
     - 154,300
     - 1,472
     - u_binstore 136, ports 32, u_logpow 32, u_schedule 4
     - none
   * - ``u_history``
     - 11,220
     - 165
     - u_median.u_sort 120, u_binstore 40, u_schedule 36, u_logpow 19, u_median 15
     - u_ram0 65, u_ram1 65, u_ram2 65, u_ram3 65
   * - ``u_ifft64``
     - 205,350
     - 2,487
     - u_binstore 42, ports 34, u_schedule 29, u_detect 2, u_history 2
     - none
   * - ``u_logpow``
     - 17,433
     - 81
     - u_binstore 44, u_fft64 32, u_history 19, u_median 15, u_schedule 3
     - none
   * - ``u_median``
     - 28,392
     - 424
     - u_median.u_select 510, u_median.u_merge 480, u_median.u_sort 128, u_detect 30, u_history 15
     - none
   * - ``u_median.u_merge``
     - 85,280
     - 960
     - u_median 480, u_median.u_select 240, u_median.u_sort 120
     - none
   * - ``u_median.u_select``
     - 47,612
     - 450
     - u_median 510, u_median.u_merge 240
     - none
   * - ``u_median.u_sort``
     - 62,943
     - 720
     - u_median 128, u_history 120, u_median.u_merge 120
     - none
   * - ``u_ring``
     - 9,460
     - 116
     - ports 19, u_schedule 17, u_detect 7, u_core_reset 1, u_ring_reset 1
     - none
   * - ``u_schedule``
     - 8,303
     - 107
     - u_binstore 39, u_history 36, u_ifft64 29, u_detect 29, u_ring 17
     - none

Read from the table, the bank has two flows that meet in few nets. The
history SRAMs, the history's own registers and the median's sort, merge and
select stages form one (120 to 510 nets a pair), and the transforms, the
log power and the bin store the other. The schedule, the log power and the
detector talk to both. Every history SRAM has its data pins along the whole
of its 703 um long edge, and the sort stage takes two 15-bit values from
each of the four in every cycle, so the four long edges face one band, two
from each side. The floorplan therefore keeps the two SRAM rows and holds
each flow in a band of its own:

* The median band between the rows holds the history and the median's
  stages (region ``median_band``), and the channel between the upper SRAMs
  opens into it alone.
* The schedule, the log power and the detector stand in the channel
  between the lower SRAMs and the rows under it (region ``crossing``), so
  their nets reach both bands without passing a macro.
* The port band holds the transforms, the bin store and the ring.

The regions hold through global placement and are then released, because
the tree builder and the legalizer would move new buffers, which join no
region, out of them. The median band's height follows from its units'
measured area at a fill of 68%, which leaves room for the 9 to 12% that
repair and the tree add there. The crossing region takes the channel and as many rows under it as its units need at the port
band's fill. Each SRAM's 30 read registers stand on the first free row
outside its pin halo, centred on their pins, because the read path leaves
about 0.65 ns for wire and skew.

The floorplan log states the traffic between the bands. In run route-12,
118 nets leave the median band, all through the 199.3 um channel between the
lower SRAMs, which holds 830 tracks on Metal2 and Metal4. The channel
between the upper SRAMs ends at the die edge and is part of the band, and
the bin store stands on the south edge with the transforms and the log
power round its pin edge, so no other gap carries traffic between units.

The median's pipeline registers of release 1.5 (review row BP-4) give the
band's units 237,621 um2. At the band's fill of 68% (``::median_band_fill``)
the band is 217.5 um high and the lower SRAM row stands at y 374.22 um, 45.4
um lower than in release 1.4, and the port band is filled to 78.4% of its
rows at the floorplan. A fill of 60% put the port band at 85.8%, and the
inverse transform's operand paths then missed by 1.07 ns with crosstalk in
the routed repair. On release 1.4's netlist a fill of 60% put the row where
release 1.2's constant had put it (y 419.58 um), and run place-5 gives the
candidates that led to this floorplan.

Utilization after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement adds repair buffers, ties and the lockup latches. On run place-2
the bank reached 65.6% and the top 67.2% of the same rows. The floorplan
check (``make flow-check``) therefore accepts a placed level from 1.5 points
below the target to 6 points above it.
