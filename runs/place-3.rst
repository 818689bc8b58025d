place-3: both levels placed on the derived outline
==================================================

This run placed both levels from commit b0b1a4f, with the median network's
four-cycle path in the bank's constraints, the forward transform's first
delay line moved into the bin store SRAM, and both outlines derived again by
``scripts/derive_outline.py`` from the new synthesis. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty, on ideal
clocks. Hold is not repaired before the clock tree, so the hold figures only
show what the tree stage must fix.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - Total
   * - Cells after synthesis
     - 42,005
     - 41,322
     - 209,342
   * - Cells placed
     - 45,941
     - 47,378
     - 231,142
   * - Flops
     - 5,437
     - 3,330
     - 25,078
   * - Outline (um)
     - 1,708.32 x 933.66
     - 3,466.08 x 2,475.90
     - 8.58 mm2
   * - Utilization, floorplan / placed
     - 62.5% / 65.2%
     - 61.4% / 66.5%
     -
   * - Worst setup slack (ns)
     - +0.122
     - +0.132
     -
   * - Total negative slack (ns)
     - 0
     - 0
     -

Both levels meet the placement target (worst slack no worse than -0.33 ns).
The worst bank path runs from ``u_history.u_ram3`` through two repair
inverters into a capture register of the history window::

    5.58  u_history.u_ram3.u_macro/A_DOUT[19]
    5.86  u_history.g_macro[3].g_word[3].g_used.captured[18]/D
    0.12  slack (MET)

It is the SRAM read path that the plan closes with an early SRAM clock, which
the clock tree stage must still build. ``make flow-check`` passes at both
levels, and so do ``make utilization``, ``make equiv`` (both placed netlists
equal to their RTL) and ``signoff run --early`` on both placed DEFs (SIGNOFF
PARTIAL).

Against run place-2, the bank lost 987 flops and 8% of its cell area, and the
die fell from 9.20 to 8.58 mm2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-2
     - place-3
   * - Bank flops
     - 6,419
     - 5,437
   * - Bank worst setup slack (ns)
     - -1.951
     - +0.122
   * - Top worst setup slack (ns)
     - +0.145
     - +0.132
   * - Die (mm2)
     - 9.20
     - 8.58

The first try of this run failed ``make flow-check``: the detailed placer had
pulled the ring's input register ``u_ring.bank_ring_shift`` into the north
channel, through a soft blockage, towards its pin. The channels are now hard
blockages.

Not run: clock trees, routing, the fast corner, shift-mode timing on the
layout and IR drop. The die misses the 7 mm2 limit by 1.58 mm2 (22.6%).

.. figure:: place-3-fde_top.png

   ``fde_top`` placed, run place-3.

.. figure:: place-3-fde_bank.png

   ``fde_bank`` placed, run place-3.
