Floorplan
=========

Outline derivation
------------------

Both outlines follow from the cell area of synthesis with every flop counted
as its scan twin, because the scan swap is part of the floorplan stage.
Utilization is that cell area over the placeable area, which is the row area
that ``cut_rows`` leaves around the macros and banks with an 8 um halo, less
the soft blockages in the channels between banks (Latchkey-FDE design review,
DR-3 and DR-6). The target is 62% at both levels. ``make utilization``
measures it on both floorplans and fails more than 1.5 points away from the
target.

Every outline dimension is a whole number of 0.48 um columns and 3.78 um
rows, and each core is inset by one column group of 4.80 um and one row of
3.78 um. A mirrored bank then keeps its pins on the top's tracks
(Latchkey-FDE design review, DR-9).

The outlines are computed by ``scripts/derive_outline.py``, which you run
with ``make outline``. It reads ``synth_results.rpt`` and ``synth_cells.rpt``
of each level under ``build/flow``, leaves out the SRAMs and banks, and
counts every flop at the slow-corner Liberty area of the scan twin that the
floorplan stage swaps in (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``, and so
on). The margins, halos and utilization target are read from each level's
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
full-size synthesis (run synth-1)::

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

The die is 9.20 mm2, 31% over the 7 mm2 that the requirements allow. Cells
would have to shrink to about 63% of their present area for the die to fit
at 62%. The area plan of the architecture (Latchkey-FDE architecture,
section Size) was worked through in order:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Before
     - After
   * - 1, no unneeded registers (RTL)
     - 6,489 flops a bank, die 9.20 mm2
     - 6,419 flops a bank at run place-2, die 9.06 mm2 when derived again
   * - 2, window-rate sorting network
     - already in the RTL, with 542 network flops
     - with its multicycle path constrained (run mcp-1), 732,034 um2 a bank and a die of 8.95 mm2
   * - 3, denser placement
     - 62%, die 9.20 mm2
     - 66% gives 8.84 mm2, 70% gives 8.51 mm2 and 75% gives 8.17 mm2

The RTL has moved since run synth-1, and on run place-2 the bank floorplan
holds 60.7% and the top 62.0%. The outline is derived again with
``make outline-write`` once the RTL is frozen.

The third step waits for a routed layout, since placement alone cannot show
whether a denser core routes. None of the three steps reaches 7 mm2. The
outline is therefore kept at 62% and 9.20 mm2, and the miss stands with this
figure until the RTL gives up area.

Utilization after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement adds repair buffers, ties and the lockup latches. On run place-2
the bank reached 65.6% and the top 67.2% of the same rows. The floorplan
check (``make flow-check``) therefore accepts a placed level from 1.5 points
below the target to 6 points above it.
