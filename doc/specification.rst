Latchkey-FDE specification
==========================

Latchkey-FDE is the interference excisor of the E5/L5 receiver. It takes the
12-bit I/Q stream from the ADC, splits it into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its own running median, and rebuilds the stream for the correlator bank.
It runs at 153.45 MHz in IHP SG13G2. A sample enters and leaves every second
cycle, and every sample leaves exactly 3,456 cycles after it entered.

The design has two levels. The top level ``fde_top`` holds the filter bank,
the first and last radix-4 stages of the transform, the crossbar and the mask
unit. Four instances of the hardened partition ``fde_bank`` each hold 64
subbands with their transforms, power history, median and bin store.

The ports, registers and every outcome that a testbench checks are given in
:doc:`interface`. This document gives the function, the arithmetic and the
schedule that the reference model (``model/``) implements bit for bit.


Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Level
     - Work per frame
   * - ``u_adc_if``
     - top
     - accepts 128 samples, checks the cadence, writes the delay line
   * - ``u_analysis``
     - top
     - 256 folded outputs of the windowed last 1,024 samples, 4 taps each
   * - ``u_radix4_fwd``
     - top
     - 64 radix-4 butterflies and the W256 twiddles, through a reorder SRAM
   * - ``u_crossbar``
     - top
     - sends output r of each butterfly to bank r, and collects flags and
       inverse outputs
   * - ``u_mask``
     - top
     - keeps four frames of flags and widens each flag to its neighbours
   * - ``u_radix4_inv``
     - top
     - inverse twiddles and 64 inverse radix-4 butterflies, through a reorder
       SRAM
   * - ``u_synthesis``
     - top
     - 1,024 multiply-adds into the overlap-add SRAMs, 128 samples out
   * - ``u_ring``
     - both
     - configuration and status registers on the ring clock
   * - ``u_fft64``
     - bank
     - 64-point forward transform, one point every 4 cycles
   * - ``u_logpow``
     - bank
     - 16-bit log power of each bin
   * - ``u_history``
     - bank
     - reads the window of ``WINDOW`` powers and writes the new one
   * - ``u_median``
     - bank
     - sorting network that gives the median of the window
   * - ``u_detect``
     - bank
     - flags a bin whose power exceeds the median plus the offset
   * - ``u_binstore``
     - bank
     - keeps the bins of three frames until their masks return
   * - ``u_ifft64``
     - bank
     - 64-point inverse transform of the masked bins

Bank r (instance ``u_bank<r>``, r = 0 to 3) holds subbands 4q + r, q = 0 to
63. The median window is the parameter ``WINDOW`` of ``fde_bank``, set in
``rtl/bank/fde_bank_config.vh`` and never overridden by the top. Accepted
values are 8, 16, 24 and 32. The delivered design sets ``WINDOW`` to 32.


Frames and epochs
-----------------

An epoch starts when ``u_adc_if`` accepts its first sample after a reset or a
cadence error (see `Resets and restarts`_). Samples are numbered from 0 in
each epoch, and sample s is accepted at clock edge A(s) = A(0) + 2s. Frame f
is the 128 samples 128f to 128f + 127. Every unit runs on the 256-cycle frame
schedule that A(0) sets, and all four banks run in lockstep.

Frame f analyses the 1,024 samples 128f - 896 to 128f + 127. Samples with a
negative index are zero, because the clearing sweep leaves the delay line at
zero. Every frame of an epoch is processed, from frame 0 on.


Arithmetic
----------

All values are two's complement unless marked unsigned. Complex values have
16-bit real and imaginary parts, stored as one 32-bit word with the real part
in bits 31:16. The operators below are exact integer operations.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Notation
     - Meaning
   * - ``x >>> k``
     - arithmetic shift right (floor division by 2^k)
   * - ``rnd(x, k)``
     - ``(x + 2^(k-1)) >>> k``
   * - ``sat16(x)``, ``sat12(x)``
     - clamp to -32768..32767, or to -2048..2047
   * - ``bitrev6(i)``
     - the 6-bit index i with its bits reversed

Twiddles
~~~~~~~~

The twiddle table has 256 entries, ``C(k) = floor(16384 cos(2 pi k / 256) + 0.5)``
and ``S(k) = floor(16384 sin(2 pi k / 256) + 0.5)``. The forward twiddle
W(k) is ``C(k) - j S(k)`` and the inverse twiddle V(k) is ``C(k) + j S(k)``.
A twiddle product of x by w is

.. code-block:: text

   re = sat16(rnd(x.re * w.re - x.im * w.im, 14))
   im = sat16(rnd(x.re * w.im + x.im * w.re, 14))

and is applied in every case that the steps below name, W(0) included. A
product by W(0) returns x unchanged.

Prototype window
~~~~~~~~~~~~~~~~

The analysis and synthesis windows are the same 1,024-tap linear-phase
prototype h[m], 16-bit signed (Q15), with h[m] = h[1023 - m]. Its values are
made by ``model/prototype.py``, which also writes the ROM module
``rtl/top/fde_window_rom.v``. The prototype is scaled so that the sum of
h[m + 128i]^2 / 2^30 over i = 0 to 7 is close to 1 for every m, which gives
unit gain from input to output.

Analysis
~~~~~~~~

For frame f and p = 0 to 255, separately for I and Q:

.. code-block:: text

   acc  = sum over t = 0..3 of h[p + 256t] * x[128f - 896 + p + 256t]
   u[p] = sat16(rnd(acc, 11))

First radix-4 stage
~~~~~~~~~~~~~~~~~~~

For n = 0 to 63, with A = u[n], B = u[n + 64], C = u[n + 128],
D = u[n + 192], each addition and shift taken per component:

.. code-block:: text

   t0 = (A + C) >>> 1          t1 = (A - C) >>> 1
   t2 = (B + D) >>> 1          t3 = (B - D) >>> 1
   y0 = (t0 + t2) >>> 1        y2 = (t0 - t2) >>> 1
   y1 = (t1 - j t3) >>> 1      y3 = (t1 + j t3) >>> 1
   z_r[n] = y_r twiddled by W(n r),  r = 0..3

Here j(a + jb) = -b + ja. Bank r receives z_r[0] to z_r[63] in that order.

Bank forward transform
~~~~~~~~~~~~~~~~~~~~~~

``u_fft64`` is a radix-2 decimation-in-frequency transform with a shift at
every stage. Starting from v[n] = z_r[n], for each stage with half size
h = 32, 16, 8, 4, 2, 1, for each block base b (a multiple of 2h) and
i = 0 to h - 1:

.. code-block:: text

   a = v[b + i]
   c = v[b + i + h]
   v[b + i]     = (a + c) >>> 1
   v[b + i + h] = ((a - c) >>> 1) twiddled by W(i * 128 / h)

The result v[i] is bin X[q] with q = bitrev6(i). The bank emits its bins in
the order i = 0 to 63, so bin q = 0 (subbands 0 to 3) comes first in a frame
and bin q = 63 (subbands 252 to 255) last. Subband 4q + r of the whole
transform is X[q] of bank r.

Log power
~~~~~~~~~

``P = re^2 + im^2`` is an unsigned 32-bit value. For P >= 1, e is the index of
its highest set bit and the mantissa is ``m = P - 2^e``. The log power is the
unsigned 16-bit value

.. code-block:: text

   frac = (e >= 10) ? m >> (e - 10) : m << (10 - e)
   L    = 1024 e + frac

and L = 0 for P = 0. One unit of e is 3.01 dB. L is at most 32,767, so it is
carried on 15 bits.

History, median and detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each subband keeps its last ``WINDOW`` = N log powers. Frame f writes its
power into slot f mod N, over the oldest value. The window of frame f is the N
slots after that write, so it holds the power of frame f and the N - 1 frames
before it. After the clearing sweep every slot holds 0.

The median M is the value of rank N/2 - 1 (counting from 0) of the window
sorted in ascending order, the lower median.

The sorting network is folded onto the window's arrival. The history SRAMs
deliver the stored window in four groups of N/4 values, one group a cycle,
the first 14 cycles before the new power. Each group is sorted as it arrives, the
groups are merged in pairs into two sorted halves, and a bitonic half-cleaner
of the two halves gives the window's lower half, whose two largest values are
kept. The stored value that the new power replaces enters the network as
32767, so it sorts to the top, and M is the median of the new power and those
two values. A stored 32767 ties the marker and leaves M unchanged. The network has N/4 lanes a group and the same pipeline depth
for every N, so the latency does not depend on N.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Comparators at N = 32
     - Uses a median
   * - sorter of one group (Batcher, six layers)
     - 19
     - 4
   * - merger of two sorted groups (four layers)
     - 25
     - 2
   * - half-cleaner of the two halves
     - 16 (minimum only)
     - 1
   * - two largest of the lower half (three halvings)
     - 14 (maximum only)
     - 1
   * - median of the new power and the two values
     - 3
     - 1

Every stage holds one comparator layer and every path is single-cycle. The
unit reads the slot of the next frame from the schedule from frame cycle
245, one cycle before the frame's first group arrives, and keeps it from
frame cycle 252.

The flag of bin (q, f) is

.. code-block:: text

   flag = (f >= N + 6) and (L > M + offset)

where the comparison is taken on 17 bits and ``offset`` is the bank's
threshold register. Frames 0 to 6 analyse samples from before sample 0, which
are zeros, so their powers are low. No flag is raised until the window holds
only frames 7 and later, which is from frame N + 6 of an epoch on.

Mask
~~~~

The mask of subband k in frame f is the OR of the flags of subbands k - 1, k
and k + 1 (modulo 256, so 255 and 0 are neighbours) in frames f - 1, f and
f + 1, ANDed with the mask enable. Flags of frames before the epoch's frame 0
are 0. Because the mask of frame f waits for the last flag of frame f + 1, a
bin is held in ``u_binstore`` for about two frames.

The masked bin is ``Y[q] = mask ? 0 : X[q]``.

Bank inverse transform
~~~~~~~~~~~~~~~~~~~~~~

``u_ifft64`` is a radix-2 decimation-in-time transform with no shift, whose
input is in the order the bins are stored. Starting from v[i] = Y[bitrev6(i)],
for each stage with half size h = 1, 2, 4, 8, 16, 32, for each block base b
and i = 0 to h - 1:

.. code-block:: text

   a = v[b + i]
   c = v[b + i + h] twiddled by V(i * 128 / h)
   v[b + i]     = sat16(a + c)
   v[b + i + h] = sat16(a - c)

The result is b_r[n] = v[n], in natural order n = 0 to 63.

Inverse radix-4 stage
~~~~~~~~~~~~~~~~~~~~~

For n = 0 to 63, with c_r = b_r[n] twiddled by V(n r):

.. code-block:: text

   t0 = sat16(c0 + c2)         t1 = sat16(c0 - c2)
   t2 = sat16(c1 + c3)         t3 = sat16(c1 - c3)
   y[n]       = sat16(t0 + t2)
   y[n + 128] = sat16(t0 - t2)
   y[n + 64]  = sat16(t1 + j t3)
   y[n + 192] = sat16(t1 - j t3)

Synthesis
~~~~~~~~~

The overlap-add keeps a 16-bit complex accumulator for each output index o.
Frame f adds to the indices o = 128f + p + 256t, for p = 0 to 255 and t = 0
to 3, per component:

.. code-block:: text

   acc[o] = sat16(acc[o] + sat16(rnd(h[p + 256t] * y[p], 15)))

An accumulator starts at 0 when its index is first used in the epoch. Index o
receives its last term from frame floor(o / 128), and the output sample is
then

.. code-block:: text

   cor = sat12(rnd(acc[o], 4))

Output index o carries input sample s = o - 896. The first output of an epoch
is o = 896, which carries sample 0. Outputs with a smaller index are never
sent.


Latency
-------

Output o leaves at clock edge E(o) = A(o - 896) + 3,456, so every sample has a
latency of exactly 3,456 cycles, for every ``WINDOW`` value. E(o) is the edge
at which the output register loads the sample, and ``cor_valid`` is high for
the one cycle after it.

The latency is set by the synthesis schedule, which is counted from A(0). The
units between the analysis and the synthesis need only finish in time. The
plan, in cycles after the first edge of frame f (A(128f)), is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event of frame f
     - Cycle
   * - last sample accepted
     - 254
   * - first word (``fwd_start``) in the bank's ``fwd`` input register
     - F = 210
   * - first flag in the bank's ``flag`` output register
     - F + D_flag = 476
   * - last flag of frame f + 1 in ``u_mask``
     - F + D_flag + 510 = 986
   * - first mask in the bank's ``mask`` input register
     - M = F + D_flag + 520 + 4s = 1,120
   * - first inverse word (``bwd_start``) in the bank's ``bwd`` output register
     - M + D_bwd = 1,396
   * - first write of the inverse reorder SRAM
     - M + D_bwd + 9 = 1,405
   * - first synthesis read of the inverse reorder SRAM
     - 1,660
   * - output register loads output 128f + p, p = 0 to 127
     - 1,664 + 2p

The bank's latencies are D_flag = 266 and D_bwd = 276 cycles. Three rules
bind the schedule. The masks of frame f can leave only after the last flag of
frame f + 1, so ``u_mask`` keeps s flag slots beyond four frames to delay
them (s = 31). M must be at most F + 1,020, or frame f + 3 overwrites a bin
in ``u_binstore`` before its mask returns. The first synthesis read must come
128 to 255 cycles after the first write of the frame, so that one SRAM can
hold the frame while it is rewritten in place. Together these require
F + D_flag + D_bwd + 4s to lie between 876 and 1,003. The shares of the
latency are

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share
     - Cycles
   * - from sample 128f - 896 + p to sample 128f + p (896 samples)
     - 1,792
   * - frame schedule up to the output register
     - 1,664
   * - total
     - 3,456


Resets and restarts
-------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain at both
levels. Each is asserted asynchronously and released through a two-flop
synchronizer of its own domain in each level. Each must be held low for at
least 100 ns (four ``ring_clk`` periods), which covers the two-flop
synchronizer of the other domain at either level.

After ``rst_n`` rises, the core clears every SRAM in one 256-cycle sweep,
which ends before edge 264. Only the analysis delay line's clearing can be
seen at the ports: the history, the bin store and the transforms' delay
lines are rewritten before any output depends on them, and the delay lines
are not reset at all.
Sample 0 of the first epoch is the first sample whose ``adc_valid`` is high at
an edge at least 264 edges after the first edge at which ``rst_n`` is high.
Samples before that are ignored.

A cadence error restarts the datapath. The cadence is kept while
``adc_valid`` is high at A(0) + 2s and low at every edge between. The first
edge that breaks it (a sample one cycle after the last, or none two cycles
after it) is the error edge e. At e + 1 ``cor_valid`` goes low, the error is
counted, and the top and all four banks drop the frames in flight and clear
their SRAMs again, as after a reset, in a sweep that ends before e + 264. Sample 0 of the new epoch is the first
sample whose ``adc_valid`` is high at an edge at least e + 264. The
configuration is kept.

What each reset does to the configuration and status handshakes is given in
:doc:`interface`.


Memories
--------

All 30 SRAMs are 256 x 32 and sit behind the wrappers ``fde_sram_2p`` (read on
port A, write on port B) and ``fde_sram_1p``. Every input comes from a register
and every output goes into a register placed within 50 um of its pin, with
no logic between.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Instance
     - Macro
     - Content
   * - ``u_analysis.u_delay0..3``
     - 2P
     - the last 1,024 input samples, 12-bit I and Q
   * - ``u_radix4_fwd.u_reorder``
     - 2P
     - one frame of u[p], rewritten in place in butterfly order
   * - ``u_radix4_inv.u_reorder``
     - 2P
     - one frame of y[p], rewritten in place in synthesis order
   * - ``u_synthesis.u_overlap0..3``
     - 2P
     - 1,024 overlap-add accumulators
   * - ``u_bank<r>.u_history.u_ram0..3``
     - 2P
     - 8 log powers of each of the 64 subbands per macro, slot v of subband q
       in macro v / 8, word 4q + (v mod 8) / 2, bits 15:0 for even v
   * - ``u_bank<r>.u_binstore.u_ram``
     - 1P
     - the bins of three frames, frame f at word (f mod 3) x 64 + q, and the
       32-word delay line of the first stage of ``u_fft64`` at words 192 to
       223

The two ports of a two-port macro have no collision logic. The schedule never
reads and writes one word in the same cycle, which :doc:`interface` states for
each memory.
