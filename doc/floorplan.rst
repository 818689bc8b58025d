Floorplan
=========

Outline derivation
------------------

Both outlines follow from the cell area of the first full-size synthesis
(run synth-1) with every flop swapped for its scan twin, because the scan
swap is part of the floorplan stage. Utilization is that cell area over the
placeable area, which is the row area that ``cut_rows`` leaves around the
macros and banks with an 8 um halo, less the soft blockages in the channels
between banks (Latchkey-FDE design review, DR-3 and DR-6). The target is 62%
at both levels. ``make utilization`` measures it on both floorplans and fails
more than 1.5 points away from the target.

Every outline dimension is a whole number of 0.48 um columns and 3.78 um
rows, and each core is inset by one column group of 4.80 um and one row of
3.78 um. A mirrored bank then keeps its pins on the top's tracks
(Latchkey-FDE design review, DR-9).

.. list-table:: Cell area that sets the outlines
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
set by the die (see `Die`_), which makes it 1,769.28 um (3,686 columns) and
leaves a placeable gap of 338 um between the halos of the SRAMs in each row.

The rows that the macros take are:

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

With a core 1,759.68 um wide, 1,238,937 um2 of rows plus 485,513 um2 under
the macros needs a core 979.98 um high. Rounded up to whole rows, the bank is
990.36 um high (262 rows). The floorplan measures 1,232,932 um2 of rows,
slightly less than this estimate because rows are cut in whole rows around
each halo.

Die
~~~

The die is two banks and one channel wide: 2 x 1,769.28 + 39.84 + 2 x 4.80 =
3,588.00 um. The channel is 39.84 um (83 columns), the widest whole number of
columns within the 40 um limit. The height is the width over 1.4, rounded to
whole rows: 2,562.84 um (678 rows), for an aspect of 1.400.

The spine between the bank rows is then 554.56 um high, after the two bank
heights, the core margins and a 10 um gap on each side. Its three SRAM rows
take 2 x 2,859.32 um x 147.42 um at its edges and 2 x 718.83 um x 154.98 um
in the middle, which leaves 914,826 um2 of rows, 62.0% for the top's cells.
The bank width was chosen as the value at which this spine height and the
bank height together meet the 1.4 aspect.

.. list-table:: Outlines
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
would have to shrink to about 64% of their present area for the die to fit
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
     - with its multicycle path constrained (run mcp-1), 732,034 um2 a bank and a die of 8.94 mm2
   * - 3, denser placement
     - 62%, die 9.20 mm2
     - 66% gives 8.84 mm2, 70% gives 8.51 mm2 and 75% gives 8.17 mm2

The RTL has moved since run synth-1, and on run place-2 the bank floorplan
holds 60.7% and the top 62.0%. The outline should be derived again once the
RTL is frozen.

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
