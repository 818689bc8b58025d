Run power-1: where release 1.2's power goes
============================================

Release 1.2 (commit 84f8136, layouts of run route-9, equal to those of run
release-3) draws 407.0 mW on the sign-off workload at the typical corner:
71.9 mW a bank and 119.6 mW at the top's own cells and SRAMs. This run splits
that figure by unit, by kind and by register group, so that each power change
of release 1.3 can be designed from it.

Method
------

The figures are sign-off's own power check (run signoff-5): the workload
``+test=workload`` of the testbench, 13,800 cycles at 6.516 ns, simulated on
the final netlists, with the typical corner's Liberty and the extracted
parasitics. ``make power-table`` (``scripts/power_table.py``) reads sign-off's
instance table, activity and final netlists and adds up:

- Registers and SRAMs by the unit that their names give. Every other cell is
  shared among the units of the registers and SRAMs that it reaches walking
  forward, so a clock buffer goes by its sinks and a repeater by the registers
  that it feeds. A cell that reaches only ports is shared backward.
- Clock tree: buffers, clock gates and muxes on the nets traced from the clock
  ports. Register internal: the internal power of flip-flops and latches.
  Combinational: logic cells and the switching of register outputs. SRAM:
  the macros. Leakage: every cell.
- For each register group (the flops of one RTL register), the share of
  cycles in which its clock pins toggle, from the gate-level activity, and
  the share of cycles in which any of its bits changes, from an RTL run of
  the same workload (``scripts/register_activity.py``). The script fails if
  a group changes in fewer cycles than its busiest bit toggles at gate level,
  which would mean that the two runs differ.
- Idle clocking: the group's register and clock-tree power times
  (1 - new data / clocked). It is an upper bound on what gating the group
  can save, since internal power also pays for data transitions.

The rows add up to sign-off's ``power_mw`` exactly at both levels (71.856 and
407.044 mW). A bank counts with the power of ``u_bank0`` in the top's
workload, as sign-off counts it, so banks 1 to 3 are not measured apart.

Power by unit
-------------

.. list-table:: Power of fde_bank by unit and kind (mW), run power-1
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Clock tree
     - Register internal
     - Combinational
     - SRAM
     - Leakage
     - Total
   * - ``u_fft64``
     - 1.775
     - 5.987
     - 5.649
     - 0.000
     - 0.002
     - 13.412
   * - ``u_ifft64``
     - 2.241
     - 8.817
     - 4.938
     - 0.000
     - 0.003
     - 15.999
   * - ``u_median``
     - 3.054
     - 8.162
     - 4.756
     - 0.000
     - 0.002
     - 15.974
   * - ``u_history``
     - 0.631
     - 1.263
     - 0.623
     - 15.658
     - 0.001
     - 18.175
   * - ``u_binstore``
     - 0.314
     - 0.719
     - 0.221
     - 3.777
     - 0.000
     - 5.031
   * - ``u_logpow``
     - 0.248
     - 0.507
     - 0.193
     - 0.000
     - 0.000
     - 0.948
   * - ``u_detect``
     - 0.108
     - 0.225
     - 0.033
     - 0.000
     - 0.000
     - 0.366
   * - ``u_schedule``
     - 0.309
     - 0.598
     - 0.027
     - 0.000
     - 0.000
     - 0.934
   * - ``u_ring``
     - 0.264
     - 0.412
     - 0.009
     - 0.000
     - 0.000
     - 0.685
   * - resets
     - 0.014
     - 0.021
     - 0.000
     - 0.000
     - 0.000
     - 0.035
   * - fde_bank registers
     - 0.057
     - 0.128
     - 0.112
     - 0.000
     - 0.000
     - 0.297
   * - ports and partition pins
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Sum
     - 9.014
     - 26.838
     - 16.561
     - 19.435
     - 0.009
     - 71.856

.. list-table:: Power of fde_top by unit and kind (mW), run power-1
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Clock tree
     - Register internal
     - Combinational
     - SRAM
     - Leakage
     - Total
   * - ``u_adc_if``
     - 0.284
     - 0.584
     - 0.177
     - 0.000
     - 0.000
     - 1.045
   * - ``u_analysis``
     - 1.523
     - 4.568
     - 6.510
     - 16.121
     - 0.002
     - 28.725
   * - ``u_radix4_fwd``
     - 1.325
     - 3.718
     - 6.045
     - 9.035
     - 0.001
     - 20.123
   * - ``u_radix4_inv``
     - 1.121
     - 3.408
     - 5.576
     - 7.276
     - 0.001
     - 17.382
   * - ``u_crossbar``
     - 0.303
     - 1.040
     - 0.447
     - 0.000
     - 0.000
     - 1.790
   * - ``u_mask``
     - 0.663
     - 2.065
     - 0.024
     - 0.000
     - 0.001
     - 2.752
   * - ``u_synthesis``
     - 1.793
     - 5.069
     - 11.989
     - 28.391
     - 0.003
     - 47.247
   * - ``u_ring``
     - 0.167
     - 0.266
     - 0.012
     - 0.000
     - 0.000
     - 0.445
   * - resets
     - 0.014
     - 0.022
     - 0.002
     - 0.000
     - 0.000
     - 0.038
   * - fde_top registers
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - fde_bank, 4 partitions
     - 36.056
     - 107.352
     - 66.244
     - 77.739
     - 0.035
     - 287.426
   * - ports and partition pins
     - 0.071
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.072
   * - Sum
     - 43.321
     - 128.091
     - 97.025
     - 138.562
     - 0.044
     - 407.044

The banks' row is four times the bank's table. Of the top's 407.0 mW, the
30 SRAMs draw 138.6 mW (77.7 mW of them in the banks) and the clock trees
43.3 mW.

Register groups
---------------

.. list-table:: Register groups of fde_bank with the most power clocked without new data, run power-1
   :header-rows: 1
   :widths: 34 7 9 9 9 10 10 12

   * - Group
     - Bits
     - Clocked
     - New data
     - Q toggles
     - Registers (mW)
     - Tree (mW)
     - Idle clocking (mW)
   * - ``u_median.u_select.eight``
     - 120
     - 1.000
     - 0.316
     - 0.091
     - 0.787
     - 0.346
     - 0.756
   * - ``u_logpow.square_re``
     - 32
     - 1.000
     - 0.232
     - 0.046
     - 0.212
     - 0.108
     - 0.243
   * - ``u_logpow.square_im``
     - 32
     - 1.000
     - 0.232
     - 0.046
     - 0.209
     - 0.098
     - 0.234
   * - ``u_history.g_macro[3].g_used.captured``
     - 30
     - 1.000
     - 0.454
     - 0.196
     - 0.310
     - 0.132
     - 0.197
   * - ``u_binstore.stored_bin``
     - 32
     - 1.000
     - 0.463
     - 0.231
     - 0.251
     - 0.106
     - 0.181
   * - ``u_ifft64.u_stage5.delay``
     - 1024
     - 0.249
     - 0.238
     - 0.117
     - 3.102
     - 0.622
     - 0.173
   * - ``u_ring.offset``
     - 16
     - 1.000
     - 0.000
     - 0.000
     - 0.106
     - 0.046
     - 0.152
   * - ``u_detect.offset``
     - 16
     - 1.000
     - 0.000
     - 0.000
     - 0.106
     - 0.042
     - 0.148
   * - ``u_schedule.frame_offset``
     - 16
     - 1.000
     - 0.000
     - 0.000
     - 0.105
     - 0.042
     - 0.147
   * - ``u_schedule.next_offset``
     - 16
     - 1.000
     - 0.000
     - 0.000
     - 0.105
     - 0.041
     - 0.146
   * - ``u_ifft64.u_cmul.product_ii``
     - 32
     - 1.000
     - 0.667
     - 0.316
     - 0.309
     - 0.140
     - 0.141
   * - ``u_history.g_macro[2].g_used.captured``
     - 30
     - 1.000
     - 0.602
     - 0.255
     - 0.275
     - 0.103
     - 0.134

.. list-table:: Register groups of fde_top with the most power clocked without new data, run power-1
   :header-rows: 1
   :widths: 34 7 9 9 9 10 10 12

   * - Group
     - Bits
     - Clocked
     - New data
     - Q toggles
     - Registers (mW)
     - Tree (mW)
     - Idle clocking (mW)
   * - ``u_mask.history0``
     - 287
     - 0.236
     - 0.058
     - 0.006
     - 0.556
     - 0.166
     - 0.545
   * - ``u_mask.history3``
     - 256
     - 0.236
     - 0.058
     - 0.007
     - 0.496
     - 0.145
     - 0.484
   * - ``u_mask.history2``
     - 224
     - 0.236
     - 0.058
     - 0.007
     - 0.440
     - 0.130
     - 0.431
   * - ``u_mask.history1``
     - 224
     - 0.236
     - 0.058
     - 0.007
     - 0.440
     - 0.130
     - 0.430
   * - ``u_adc_if.wait_count``
     - 9
     - 1.000
     - 0.019
     - 0.004
     - 0.082
     - 0.026
     - 0.106
   * - ``u_mask.flag_count``
     - 9
     - 1.000
     - 0.016
     - 0.004
     - 0.059
     - 0.041
     - 0.098
   * - ``u_radix4_inv.hold_q_im``
     - 16
     - 1.000
     - 0.438
     - 0.202
     - 0.127
     - 0.044
     - 0.090
   * - ``u_radix4_inv.hold_p_re``
     - 16
     - 1.000
     - 0.438
     - 0.206
     - 0.124
     - 0.045
     - 0.089
   * - ``u_radix4_inv.hold_q_re``
     - 16
     - 1.000
     - 0.437
     - 0.202
     - 0.125
     - 0.045
     - 0.089
   * - ``u_radix4_inv.hold_p_im``
     - 16
     - 1.000
     - 0.437
     - 0.208
     - 0.124
     - 0.041
     - 0.088
   * - ``u_adc_if.cadence_errors``
     - 8
     - 1.000
     - 0.000
     - 0.000
     - 0.054
     - 0.021
     - 0.075
   * - ``u_ring.status_held``
     - 8
     - 1.000
     - 0.000
     - 0.000
     - 0.054
     - 0.020
     - 0.074

The idle clocking of every group adds up to at most 7.8 mW in a bank and
5.4 mW at the top's own registers. In a bank, 3.2 mW of it lies in
``u_median``, 0.9 mW in ``u_ifft64``, 0.7 mW each in ``u_history`` and
``u_schedule``, and 1.05 mW in 40 groups of 149 bits that never change in
the workload but are clocked in every cycle (the offset copies of
``u_ring``, ``u_detect`` and ``u_schedule`` and the configuration
registers). At the top, 2.1 mW lies in the mask unit's 991 history flops,
which are gated to 0.236 of cycles but change in 0.058 of them, because a
zero flag shifted onto a zero changes nothing, and 0.7 mW in 51 groups of
97 bits that never change.

The transforms' delay lines, about 3,000 flops a bank and the largest
register power, are already behind phase gates and change in 0.238 of the
0.249 of cycles in which they are clocked. The median network's sort stages
take new values in 0.942 of cycles, because the window arrives as eight
powers a cycle (``WINDOW`` 32 over four cycles), so only the network's later
stages (``u_select.eight`` at 0.316, ``first_half`` at 0.228) idle between
medians. The twiddle multipliers' products change in 0.90 to 0.95 of cycles
in ``u_fft64`` and 0.67 in ``u_ifft64``, although a transform takes one
product in four cycles: their operands move in every cycle, so the new-data
share overstates what the function takes, and the gain lies in holding the
operands, which this table shows in the combinational column rather than in
the registers.

SRAM accesses
-------------

.. list-table:: SRAM accesses per core cycle against the function's, run power-1
   :header-rows: 1
   :widths: 30 12 12 14 14 10

   * - SRAM
     - Reads
     - Writes
     - Reads needed
     - Writes needed
     - Power (mW)
   * - ``u_binstore.u_ram`` (1P), a bank
     - 0.469
     - 0.500
     - 0.5
     - 0.5
     - 3.78
   * - ``u_history.u_ram0`` to ``u_ram3``, a bank
     - 0.979
     - 0.056 to 0.093
     - 1
     - 0.0625
     - 3.89 to 3.93
   * - ``u_analysis.u_delay0`` to ``u_delay3``
     - 0.978
     - 0.130 to 0.148
     - 1
     - 0.125
     - 4.01 to 4.04
   * - ``u_radix4_fwd.u_reorder``
     - 0.964
     - 0.997
     - 1
     - 1
     - 9.04
   * - ``u_radix4_inv.u_reorder``
     - 0.858
     - 0.895
     - 1
     - 1
     - 7.28
   * - ``u_synthesis.u_overlap0`` to ``u_overlap3``
     - 0.858
     - 0.877
     - 1
     - 1
     - 7.10 each

The needed figures follow from the frame schedule of the specification
(section Data flow) over one 256-cycle frame: the bin store takes 64 bins and
the 64 points of the first stage's delay line and gives both back, each
history macro gives 4 words of each of the 64 subbands and takes the new
powers of all 64 in one frame of four, each delay-line macro gives one tap of each of the
256 outputs and takes 32 samples, and the reorder and overlap-add macros
read and write one word a cycle. The measured reads and writes lie below the
needed ones because the workload starts with about 300 cycles of reset and
clearing, and the writes above them where the clearing sweeps write every
word. Every SRAM is enabled only where its function reads or writes, so
narrower selects gain nothing on this workload. The macros draw 19.4 mW of
a bank's 71.9 mW and 60.8 mW of the top's own 119.6 mW at their functional
rates.

What the table allows
---------------------

A bank must fall by 11.2 mW to reach the 60.7 mW that it drew before the
median network was folded. Gating every group to its new-data share saves
at most 7.8 mW, so the rest must come from operands held still where no
result is taken (the twiddle multipliers, the log power's squares, the
comparators) and from the clock tree above the gated groups. At the top's
own part, the SRAMs are fixed at their rate and gating saves at most
5.4 mW, so its share of the 61 mW that the release's target of 346 mW asks
for is small.

A run of the bank's flow with the clock tree built from 2x to 8x buffers
alone (no 16x) gave 1,230 clock buffers in place of 1,008 and 8.98 mW of
clock power in place of 9.01: the trees' power lies in the sinks' pins and
the wires, not in the buffers, so the tree's buffering was left as it is.
