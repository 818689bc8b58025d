Run power-2: power recovery of release 1.3
==========================================

Release 1.3 lowers the workload power of release 1.2 from 407.0 to
357.1 mW (12.3% less) at the typical corner, with every output of
``fde_top`` unchanged cycle for cycle and the same outlines, macros, pins
and grid. A bank draws 61.18 mW against 71.9 mW and the top's own part
112.35 mW against 119.6 mW. The target of 346 mW, with each bank at 60.7 mW
or less, is missed by 11.1 mW. The figures are sign-off's power check
on the final layouts of run signoff-6, with the workload, corner and
activity source of run power-1.

Changes
-------

Each change was designed from the tables of run power-1 and measured by
sign-off's power check on its own layout, one after another. The bank's
steps ran on the bank alone, and the top's with the unchanged banks, so
each step's figure is that level's own.

.. list-table:: Power changes, each measured on its layout (typical corner, workload)
   :header-rows: 1
   :widths: 32 11 11 22 24

   * - Change
     - Level (mW)
     - Step (mW)
     - Area
     - Timing at sign-off
   * - release 1.2
     - 71.86 bank, 119.62 top
     -
     - 632,774 um2 bank, 638,809 um2 top
     - setup +0.156 / +0.135 ns, hold +0.064 / +0.032 ns
   * - Bank: register groups behind clock gates (the median's eight-value
       select and final pair, the log power's squares and power, the
       history's write registers, the schedule's sweep, tag and handover
       registers, the detector's offset, the bin store's output word)
     - 64.91
     - -6.94
     - fewer cells, the enable muxes go into the gates
     - setup +0.048 ns in the flow
   * - Bank: the median's first merge layers in odd cycles, and history
       reads only for valid frames
     - 62.48
     - -2.43
     - as above
     - setup +0.082 ns in the flow
   * - Bank: the inverse transform held until the epoch's first mask, and
       the forward multiplier's operands, twiddles and products clocked only
       while a product is due
     - 62.16
     - -0.33
     - 625,130 um2 (-1.2%)
     - setup +0.150 ns, hold +0.063 ns
   * - Top: one read and write select for each overlap-add macro, so the
       first term of an output reads nothing and the last is not written
       back
     - 113.28
     - -6.33
     - as before
     - not timed alone
   * - Top: the synthesis window address held while no frame is read
     - 111.37
     - -1.91
     - 1,163 fewer cells after synthesis, 626,002 um2 at sign-off with
       the final banks (-2.0%)
     - setup +0.246 ns, hold +0.065 ns
   * - Bank: the inverse transform's 32-word delay line as four gated
       sub-lines that take turns, the forward transform's tails of 14 and
       6 words as two
     - 61.18
     - -1.51
     - 644,896 um2 (+1.9% on release 1.2), 63.4% at the floorplan
     - setup +0.130 ns, hold +0.063 ns

The bank's steps before the last ran on the bank's own flow at four
threads; the integrated build of the first three gave 62.68 mW, and the
last step is measured against it. The top's steps are its own part, with
the banks counted apart.

Judged and not taken:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Measured
     - Why not taken
   * - every delay line of 8 words or more as gated sub-lines, with a
       register that fetches the next oldest word (the inverse lines of 32,
       16 and 8 words in four, the forward tails in two)
     - 57.92 mW a bank, about 343 mW in all with the top's own part,
       setup +0.126 ns, hold +0.055 ns at the bank
     - 64.5% of the bank's placeable area at the floorplan, over the 62.0%
       and 1.5 points of the fixed outline (review PR-7)
   * - one gate at the root of the whole median network, cascaded above
       the group gates
     - 62.51 against 62.16 mW
     - the extra tree level cost more than it saved
   * - the clearing sweep's hold branch dropped, which its gate covers
     - 62.59 against 62.16 mW
     - exact, but no gain beyond the layout's own variation
   * - the inverse transform's 4-word line as two sub-lines
     - no change (0.407 mW)
     - no gain
   * - the clock tree built without 16x buffers
     - 8.98 against 9.01 mW of clock power, 1,230 against 1,008 buffers
       (run power-1)
     - the trees' power lies in the sinks' pins and wires
   * - SRAM selects narrowed to the function's accesses
     - every macro but the overlap-add is already enabled only for its
       function (run power-1)
     - nothing left to gain

What limits the figure
----------------------

The 30 SRAMs draw 128.1 mW of the 357.1 mW at their functional rate
(73.6 mW in the banks). The transforms' delay lines and the median's
sort stages take new data in almost every cycle in which they are clocked.
A bank's shorter delay lines, interleaved as well, gave 57.92 mW a bank,
about 343 mW for the whole block, but they need about 10,000 um2 a bank that the fixed outline
does not hold at the floorplan's utilization. The median network's sort
stages take eight powers a cycle, so they stay clocked in every cycle.

About 1.3 to 1.7 mW of a bank's saving exists only while no valid frame is
in flight, which the workload's start after a reset weighs: the history
reads and the held inverse transform. In continuous use a bank draws a
little more than the table gives, which this run did not measure.

Sign-off's power model takes a port's select and its read or write enable
as independent signals, although both are one net in the SRAM wrappers, so
a port enabled in a share d of cycles counts at d squared. For ports that
run in every cycle this changes nothing; the overlap-add step saves about
3.9 mW counted linearly rather than 6.33 mW, and the partly enabled history
and delay-line write ports count low at both releases.

Power by unit
-------------

.. list-table:: Power of fde_bank by unit, release 1.2 (run power-1) against 1.3 (run signoff-6), mW
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Unit
     - Clock tree
     - Registers
     - Logic
     - SRAM
     - 1.2 total
     - 1.3 total
   * - ``u_fft64``
     - 1.628
     - 4.287
     - 3.414
     - 0.000
     - 13.412
     - 9.331
   * - ``u_ifft64``
     - 1.928
     - 6.391
     - 5.197
     - 0.000
     - 15.999
     - 13.519
   * - ``u_median``
     - 2.782
     - 6.748
     - 4.107
     - 0.000
     - 15.974
     - 13.639
   * - ``u_history``
     - 0.987
     - 1.166
     - 0.704
     - 14.635
     - 18.175
     - 17.492
   * - ``u_binstore``
     - 0.266
     - 0.592
     - 0.276
     - 3.771
     - 5.031
     - 4.906
   * - ``u_logpow``
     - 0.109
     - 0.165
     - 0.183
     - 0.000
     - 0.948
     - 0.457
   * - ``u_detect``
     - 0.092
     - 0.112
     - 0.029
     - 0.000
     - 0.366
     - 0.234
   * - ``u_schedule``
     - 0.241
     - 0.258
     - 0.027
     - 0.000
     - 0.934
     - 0.525
   * - ``u_ring``
     - 0.271
     - 0.414
     - 0.018
     - 0.000
     - 0.685
     - 0.704
   * - resets
     - 0.021
     - 0.022
     - 0.003
     - 0.000
     - 0.035
     - 0.046
   * - fde_bank registers
     - 0.080
     - 0.128
     - 0.116
     - 0.000
     - 0.297
     - 0.324
   * - ports and partition pins
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Sum
     - 8.405
     - 20.281
     - 14.075
     - 18.406
     - 71.856
     - 61.177

.. list-table:: Power of fde_top by unit, release 1.2 (run power-1) against 1.3 (run signoff-6), mW
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Unit
     - Clock tree
     - Registers
     - Logic
     - SRAM
     - 1.2 total
     - 1.3 total
   * - ``u_adc_if``
     - 0.226
     - 0.594
     - 0.242
     - 0.000
     - 1.045
     - 1.061
   * - ``u_analysis``
     - 1.598
     - 4.540
     - 6.524
     - 16.117
     - 28.725
     - 28.781
   * - ``u_radix4_fwd``
     - 1.317
     - 3.701
     - 6.023
     - 9.037
     - 20.123
     - 20.078
   * - ``u_radix4_inv``
     - 1.137
     - 3.395
     - 5.569
     - 7.272
     - 17.382
     - 17.375
   * - ``u_crossbar``
     - 0.332
     - 1.041
     - 0.404
     - 0.000
     - 1.790
     - 1.778
   * - ``u_mask``
     - 0.748
     - 2.073
     - 0.023
     - 0.000
     - 2.752
     - 2.845
   * - ``u_synthesis``
     - 1.707
     - 5.000
     - 11.052
     - 22.023
     - 47.247
     - 39.786
   * - ``u_ring``
     - 0.167
     - 0.263
     - 0.011
     - 0.000
     - 0.445
     - 0.441
   * - resets
     - 0.011
     - 0.021
     - 0.000
     - 0.000
     - 0.038
     - 0.032
   * - fde_bank, 4 partitions
     - 33.620
     - 81.125
     - 56.302
     - 73.624
     - 287.426
     - 244.707
   * - ports and partition pins
     - 0.177
     - 0.000
     - 0.000
     - 0.000
     - 0.072
     - 0.177
   * - Sum
     - 41.041
     - 101.751
     - 86.149
     - 128.074
     - 407.044
     - 357.059



Clock gates
-----------

``make power-gates`` gives each gate's place against its registers. The
bank has 36 gates and the top 11. Most gates stand within 25 um of their registers' centre. The inverse transform's phase-3 gate stands 391 um from it and the mask unit's store gate 379 um, since each drives registers spread over the bank or the spine; their trees start with a long trunk, which the placer did not shorten, and no placement step for the gates was tried.

Checks of the change
--------------------

The checks below ran on the layouts of run route-10 (``make signoff`` with
``--record``, runs signoff-6 and flat-6), and ran again in the release run
release-4.

- Sign-off's gating checks time every gate's enable at every corner and
  mode within its slack items; both levels pass slack, the bank with setup
  +0.130 ns and hold +0.063 ns, the top with setup +0.339 ns and hold
  +0.065 ns. The thinnest gate check of the first review was the
  schedule's handover gate, 0.761 ns at the slow corner.
- ``make scan`` flushes all ten chains of both final netlists in two and
  four states with every gate open in shift mode.
- ``make xcheck`` finds no unknown gate enable after reset (its new enable
  probe binds to every clock-gate wrapper), and ``make xcheck-fault`` fails
  on the dropped resets of the bank's frame counter and of the inverse
  line's turn counter.
- ``make clock-skew`` and ``make clock-slew`` pass at every level, mode and
  corner, with the least SRAM clock lead 0.269 ns and the widest register
  spread 0.729 ns (the top in shift mode at slow). Sign-off's clock check
  first failed the top in shift mode at slow, its ring registers 0.603 ns
  ahead of the port registers' mean against 0.6 ns, because the banks'
  trees grew by about 0.3 ns with the gated sub-lines. One more delay cell
  ahead of the ring mux (``flow/fde_top/clock.tcl``) passes it.
- The mutant draws include the new enable logic: 30 of 30 and 17 of 20 at
  the bank, 28 of 30 and 15 of 20 at the top, with the survivors and their
  reasons in ``doc/verification.rst``. A new case, ``merge_lane``, kills
  the first 1.3 draw's bank survivor 15.
- ``make frame-compare`` holds both levels' die, rows, 19 macros, pins and
  supply wiring to release 1.2's. The first layout of the gated median logic
  moved the south history SRAMs down by one row, since the band's height
  followed the synthesized share, so the split now keeps release 1.2's share.
- ``make utilization`` gives the bank 63.4% and the top 60.4% of their
  placeable area at the floorplan against 62.0% (release 1.2: 62.5% and
  62.2%). The top's logic shrank by 1,163 cells in its fixed outline, which
  puts it 1.6 points under the target, outside the 1.5-point tolerance, as
  ``signoff/pending`` lists.
- ``make power-table`` gives the tables above, whose rows add up to
  sign-off's figures at both levels, but it fails at the bank: the RTL run
  of the workload never changes ``u_schedule.sweep_address`` while the
  gate-level run does (0.019 of cycles). The testbench holds ``rst_n`` low
  from the first instant, and the sweep's registers, now behind a gate that
  their own ``sweep`` opens, see neither a falling reset nor a clock edge
  in two-state simulation, so the RTL run skips the first clearing sweep
  after power-up. The hardware's reset is a level, the four-state check
  starts its resets with a falling edge, and the bank's memories start at
  zero in the models, so no output differs; a reset in mid-traffic runs the
  sweep (``reset_core``). The check stays failing and is listed.

