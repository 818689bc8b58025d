place-2: both levels placed
===========================

Both levels were synthesized, floorplanned, swapped to scan flops, stitched
and placed with timing at the slow corner (1.08 V, 125 C), 5% derates and
0.2 ns setup uncertainty, on ideal clocks. The RTL content stamp is
21e42b6f637b. The functional constraints do not yet hold the median
network's multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - Total
     - Target
   * - Cells after synthesis
     - 43,689
     - 41,005
     - 215,761
     - 128,000
   * - Cells placed
     - 51,443
     - 47,105
     - 252,877
     - 128,000
   * - Flops
     - 6,419
     - 3,206
     - 28,882
     -
   * - Placed cell area (um2)
     - 808,580
     - 614,664
     - 3,848,984
     -
   * - Utilization, floorplan
     - 60.7%
     - 62.0%
     -
     - 62%
   * - Utilization, placed
     - 65.6%
     - 67.2%
     -
     - 62% + 6
   * - Worst setup slack (ns)
     - -1.951
     - +0.145
     -
     - -0.33
   * - Total negative slack (ns)
     - -100.852
     - 0.000
     -
     -
   * - Worst hold slack (ns), ideal clocks
     - -0.590
     - -0.669
     -
     -
   * - Global placement overflow
     - 0.0997
     - 0.0985
     -
     -

The placed total counts four banks. ``make flow-check`` passes on both
levels: outline grid, utilization, orientation, keep-outs, pins, bank pins on
the top's tracks, supply layers, TopMetal2 spacing, signal layers, scan flops
and chains (two of 3,212 and 3,207 flops in the bank, eight of 400 to 402
top flops around the banks). ``make flow-early`` gives SIGNOFF PARTIAL at
both levels.



Bank
----

The top meets the placement target and the bank misses it by 1.6 ns. Its
worst endpoints, with the gates between their registers::

    u_median.stage_two[16][0]/D   -1.83 ns   from u_median.stage_one[21][13], 57 gates
    u_fft64.u_cmul.product_rr[30]/D   -1.11 ns   from u_fft64.u_rom.cos_value[0], 35 gates

Among the 400 worst endpoints, 219 end at ``u_median.stage_one``, 60 at the
history capture registers, 19 at ``u_median.stage_two`` and the rest in the
two multipliers and ``u_logpow.power``. The first path is the twelve-layer
section of the sorting network that the RTL times over four cycles. Because
the constraints time it in one, synthesis took the clock as out of reach and
built the whole bank for a slower period (run synth-1). Run mcp-1 places the
same RTL with that one exception at +0.007 ns, the multiplier and history
paths included. These misses therefore come from the missing exception, not
from the RTL.

Top
---

The worst top path runs from the read port of ``u_radix4_inv.u_reorder`` to
``u_synthesis.sample[19]`` through one gate, at +0.14 ns. This is the SRAM
read path that the architecture closes with an early SRAM clock, which comes
with the clock tree.

Fixed in this run
-----------------

The ring clock mux was first placed inside the soft blockage of the north
channel, next to the ``ring_clk`` pin, and the keep-out check failed on
``u_ring_clk_mux.u_cell``. Both clock muxes are now placed by the floorplan,
the core mux by the ``clk`` pin and the ring mux at the mouth of the channel.

Not checked
-----------

Hold is read on ideal clocks and will change with the tree. No routing,
clock tree, parasitics, IR drop or shift-mode placement timing was run.

The layout pictures of this run were replaced by those of run place-3.
