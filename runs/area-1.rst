area-1: where the cell area goes
================================

This run synthesized both levels of the frozen RTL (commit 511c35b) once
more with every module kept where it stands (``make area-table``, which runs
``tools/synth_units.tcl`` and ``scripts/area_table.py``). Each flop is
counted at the area of its scan twin, as the outline derivation counts it,
and SRAMs are left out. The kept hierarchy costs little: the bank comes to
705,682 um2 here against 673,595 um2 in the flat synthesis of the flow, and
the top to 558,316 um2 against 577,456 um2.

fde_bank
--------

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 16 10

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``u_fft64``
     - 9,458
     - 1,449
     - 168,557
     - 23.9%
   * - of which delay lines
     - 992
     - 992
     - 62,996
     - 8.9%
   * - of which twiddle multiplier
     - 5,067
     - 198
     - 60,413
     - 8.6%
   * - ``u_ifft64``
     - 10,738
     - 2,443
     - 233,983
     - 33.2%
   * - of which delay lines
     - 2,016
     - 2,016
     - 128,024
     - 18.1%
   * - of which twiddle multiplier
     - 5,133
     - 198
     - 60,037
     - 8.5%
   * - ``u_median``
     - 21,117
     - 542
     - 216,784
     - 30.7%
   * - ``u_history``
     - 653
     - 524
     - 34,513
     - 4.9%
   * - ``u_logpow``
     - 1,333
     - 79
     - 17,266
     - 2.4%
   * - ``u_binstore``, ``u_detect``, ``u_ring``, ``u_schedule``
     - 1,353
     - 360
     - 31,522
     - 4.5%
   * - level registers and wrappers
     - 85
     - 40
     - 3,057
     - 0.4%
   * - total
     - 44,737
     - 5,437
     - 705,682
     - 100%

fde_top
-------

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 16 10

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``u_analysis``
     - 9,217
     - 516
     - 114,892
     - 20.6%
   * - of which window ROM
     - 1,311
     - 64
     - 14,980
     - 2.7%
   * - ``u_radix4_fwd`` (its reorder SRAM apart)
     - 7,458
     - 419
     - 93,707
     - 16.8%
   * - of which twiddle multiplier
     - 5,209
     - 198
     - 60,358
     - 10.8%
   * - ``u_radix4_inv`` (its reorder SRAM apart)
     - 8,153
     - 391
     - 98,390
     - 17.6%
   * - of which twiddle multiplier
     - 5,313
     - 198
     - 61,532
     - 11.0%
   * - ``u_synthesis``
     - 12,905
     - 553
     - 154,508
     - 27.7%
   * - of which window ROM
     - 1,290
     - 64
     - 14,663
     - 2.6%
   * - ``u_mask``
     - 1,162
     - 1,012
     - 65,615
     - 11.8%
   * - ``u_crossbar``
     - 280
     - 270
     - 17,380
     - 3.1%
   * - ``u_adc_if``, ``u_ring``
     - 473
     - 165
     - 13,324
     - 2.4%
   * - level registers and wrappers
     - 31
     - 4
     - 499
     - 0.1%
   * - total
     - 39,679
     - 3,330
     - 558,316
     - 100%

The clock gates, muxes and synchronizer wrappers inside the units come to
1,573 um2 in the bank and 1,446 um2 at the top.

What a 7 mm2 die holds
----------------------

``make outline`` now also works backwards from a die area
(``scripts/derive_outline.py --holds 7``) through the same rows, halos and
macro rows as the floorplan. On the frozen floorplan a 7 mm2 die at 1.4:1
and 62% holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - ``fde_bank`` (um2)
     - ``fde_top`` (um2)
     - Total (um2)
   * - both levels scaled alike
     - 473,130
     - 405,603
     - 2,298,125
   * - bank alone scaled, top as synthesized
     - 433,706
     - 577,456
     - 2,312,281
   * - synthesized, for comparison
     - 673,595
     - 577,456
     - 3,271,836

The cells would have to shrink to 70% of their area. No die of 7 mm2 holds
the bank as synthesized, however small the top.

Consumers
---------

Three consumers stand out. The transforms' delay lines are 3,008 flops a
bank, 27% of its cell area, and nearly all of them only copy another
register on the same gated clock. The ten twiddle multipliers
(``fde_cmul``, two a bank and two at the top) are about 60,000 um2 each,
17% of all cell area. The median network is 30.7% of the bank, almost all
of it the compare-and-swap logic of the four-cycle window. The attempts in
runs attempt-1 to attempt-3 take on the first two and the floorplan's own
losses. The median network is left as it is, because a smaller selection
network would need more than the four cycles that the fixed latency gives
it (see the floorplan document).
