Reference model
===============

The reference model in ``model/`` computes the datapath of Latchkey-FDE bit
for bit, one frame at a time, with the integer arithmetic of
:doc:`specification` (sections Arithmetic, Frames and epochs, and Latency). It
is written in Python 3 and uses NumPy only. Every stage is a function of its
own, so you can compare an RTL unit against the stage that it implements, and
the testbench builds its test cases on the same library.


Quick start
-----------

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import fde_model as fm

   count = 128 * 48
   signal = fm.noise(count, rms=200.0, seed=1)
   signal += fm.pulsed_tone(count, subband=37.25, amplitude=1500.0,
                            on_frames=4, off_frames=12, first_frame=40)
   adc_i, adc_q = fm.to_adc(signal)

   epoch = fm.run_epoch(adc_i, adc_q, window=32)
   for index, (cor_i, cor_q) in enumerate(epoch.outputs):
       o = epoch.first_output + index
       edge = fm.output_edge(o)
       print(o, edge, cor_i, cor_q)

``epoch.outputs`` holds output o = 896, 897 and so on, for every o whose
contributing frames were all computed from the samples given. Output o
carries input sample o - 896 and is loaded ``fm.output_edge(o)`` cycles after
A(0), the edge that accepted sample 0.


Library
-------

Complex vectors are ``int64`` arrays whose last axis has length 2, with the
real part at index 0. Bank quantities have a leading axis of 4 (bank r), and
bank vectors are in emission order i unless noted, so element i of a bank
holds bin q = bitrev6(i), subband 4q + r.

Signal generators
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Function
     - Returns
   * - ``noise(count, rms, seed)``
     - complex Gaussian noise, ``rms`` in LSB over both parts
   * - ``tone(count, subband, amplitude, phase=0.0)``
     - CW tone at the centre of ``subband`` (a float, so 37.5 lies halfway
       between subbands 37 and 38), amplitude in LSB
   * - ``pulsed_tone(count, subband, amplitude, on_frames, off_frames, first_frame=0, phase=0.0)``
     - the tone, on for ``on_frames`` frames of 128 samples and off for
       ``off_frames``, starting at frame ``first_frame``
   * - ``to_adc(signal)``
     - ``(adc_i, adc_q)``, rounded and saturated to 12 bits

The generators return ``complex128`` arrays indexed by sample number in the
epoch, so you can add them before calling ``to_adc``.

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Function
     - Stage
   * - ``twiddles()``
     - ``(C, S)``, the 256-entry twiddle table
   * - ``prototype()``
     - h[m], the 1,024 prototype taps
   * - ``analysis(samples, frame)``
     - u[p] of frame f from an ``(S, 2)`` array of epoch samples
   * - ``radix4_forward(u)``
     - z_r[n], shape ``(4, 64, 2)``
   * - ``fft64_forward(z)``
     - bins in emission order
   * - ``log_power(bins)``
     - L, unsigned 16-bit
   * - ``history_write(history, frame, power)``
     - writes slot f mod N and returns the window, shape ``(4, 64, N)``
   * - ``median32(windows)``
     - M from the padded 32-input sorting network
   * - ``detect(power, median, frame, window, offset)``
     - flags, with ``offset`` one value per bank
   * - ``to_subbands(values)``, ``to_banks(values)``
     - reorder between ``(4, 64)`` emission order and 256 subbands
   * - ``mask(flags_before, flags, flags_after, enable)``
     - the mask of one frame in subband order, from three frames of flags
   * - ``mask_bins(bins, masks)``
     - Y, the masked bins
   * - ``ifft64_inverse(masked)``
     - b_r[n], shape ``(4, 64, 2)``, in order n
   * - ``radix4_inverse(b)``
     - y[p]
   * - ``OverlapAdd.add(frame, y)``
     - adds one frame and returns the finished accumulators of outputs
       128f to 128f + 127
   * - ``output(accumulators)``
     - cor, saturated to 12 bits

``history_init(window)`` returns the cleared history, with every slot 0.
``SORT_LAYERS`` lists the 15 layers of the Batcher odd-even merge network
that ``median32`` applies to the padded window. Its output of rank 15 is the
lower median for every ``WINDOW``, so you can use any other network that
gives the same rank.

Epoch
~~~~~

``run_epoch(adc_i, adc_q, window=32, mask_enable=None, offset=None,
trace=False)`` runs the whole chain. ``mask_enable`` is one value per frame
(default 1), and ``offset`` is an array of shape ``(frames, 4)`` or one value
per bank (default 0x1000). A frame's mask enable is the one that ``u_mask``
takes for the first mask of that frame, and a bank's offset is the one that
``u_detect`` takes for the first bin of that frame. Frame f is computed when
the samples reach 128f + 127, and it is masked once frame f + 1 has been
computed, because its mask needs the flags of frame f + 1. The result has these
fields:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Content
   * - ``outputs``
     - ``(count, 2)`` array of cor, from output ``first_output``
   * - ``first_output``
     - 896
   * - ``frames``
     - number of frames that were masked and synthesized
   * - ``flag_counts``
     - flags raised by each bank in each frame whose flags were computed,
       shape ``(frames + 1, 4)``, which is the value of ``B<r>_FLAGS`` once
       that frame is complete
   * - ``traces``
     - with ``trace=True``, a dictionary of the arrays in `Trace files`_

``latency_cycles(window)`` returns the input-to-output latency in cycles, and
``output_edge(o)`` the edge at which output o is loaded, counted from A(0).


Trace files
-----------

The command below writes the traces of every stage for unit comparison.

.. code-block:: text

   python3 model/fde_model.py trace --frames N --seed S --out DIR
       [--window W] [--noise RMS] [--tone SUBBAND:AMPLITUDE]
       [--tone SUBBAND:AMPLITUDE:ON:OFF:FIRST] [--mask-enable 0|1]
       [--offset VALUE]

``make model-trace TRACE_ARGS="..."`` runs it into ``build/model/trace``. The
input is complex noise of ``--noise`` LSB rms (200 by default) plus the tones
given, continuous or pulsed by frame. The model is run on N + 1 frames of
samples, so that frame N - 1 has its mask, and every per-frame file covers
frames 0 to N - 1. Traces are build products and are never committed.

Every file opens with one comment line (``//``) that names its content, the
frames, ``WINDOW`` and the seed, and then holds one value per line in
hexadecimal, which ``$readmemh`` reads directly. A complex value is 8 digits
``RRRRIIII``, with the 16-bit two's complement real part first. A word is 4
digits and a bit is 1 digit.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 50

   * - File
     - Value
     - Per frame
     - Content
   * - ``input.hex``
     - complex
     - 128
     - input samples from sample 0, 128 (N + 1) lines
   * - ``u.hex``
     - complex
     - 256
     - analysis output u[p]
   * - ``bank<r>_fwd.hex``
     - complex
     - 64
     - z_r[n] at the bank's ``fwd`` port, in order n
   * - ``bank<r>_bins.hex``
     - complex
     - 64
     - bins in emission order i
   * - ``bank<r>_logpow.hex``
     - word
     - 64
     - log power L, emission order
   * - ``bank<r>_median.hex``
     - word
     - 64
     - median M, emission order
   * - ``bank<r>_flag.hex``
     - bit
     - 64
     - flag at the bank's ``flag`` port, emission order
   * - ``flags.hex``
     - bit
     - 256
     - the same flags by subband k, as ``u_mask`` collects them
   * - ``mask.hex``
     - bit
     - 256
     - mask by subband k
   * - ``bank<r>_mask.hex``
     - bit
     - 64
     - mask at the bank's ``mask`` port, emission order
   * - ``bank<r>_masked.hex``
     - complex
     - 64
     - masked bins Y, emission order
   * - ``bank<r>_bwd.hex``
     - complex
     - 64
     - b_r[n] at the bank's ``bwd`` port, in order n
   * - ``y.hex``
     - complex
     - 256
     - y[p] after the inverse radix-4 stage
   * - ``output.hex``
     - complex
     - 128
     - cor from output 896, which carries sample 0
   * - ``flag_count.txt``
     - decimal
     - 1 line
     - frame number and the flag counts of banks 0 to 3

Line 64f + i + 2 of a bank file holds element i of frame f, the first line
being the comment. Values of 12 bits are sign-extended to 16.


Prototype and ROMs
------------------

``model/prototype.py`` designs h[m] as a Kaiser-windowed sinc. For each Kaiser
beta from 6 to 10 in steps of 0.25 it finds, by golden-section search, the
cutoff that minimizes the pass-through error of the unquantized window, and
it keeps the best pair. The error is computed from the window alone, because
without a mask the transforms cancel and output o is a weighted sum of
sample o - 896 and of the samples 256, 512 and 768 away. The taps are then
scaled to unit mean phase gain and rounded to Q15.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Property
     - Value
   * - Kaiser beta, cutoff
     - 7.25, 1.2384 pi/256
   * - pass-through error of the Q15 window alone
     - -64.7 dB
   * - sum of h[m + 128i]^2 / 2^30
     - 0.99953 to 1.00046
   * - peak tap
     - 28,649
   * - stopband beyond 3 pi/256
     - -76.9 dB

``model/twiddle.py`` writes the twiddle table. Each script writes its ROM
module, and ``make rom`` regenerates both into ``build/model/rom`` and fails if
either differs from ``rtl/top/fde_window_rom.v`` or
``rtl/common/fde_twiddle_rom.v``. Run ``make rom-update`` after you change a
generator, and commit the ROM with it.


Figures
-------

``make model-test`` runs the checks below and ends with the count of passes
and failures. ``--fault twiddle`` (a sign error in S(32)) and ``--fault align``
(output o expected to carry sample o - 895) break the model or the expected
alignment on purpose, and ``FDE_MODEL_FAULT`` does the same through make.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Result
     - Limit
     - Model
   * - forward transform against FFT/256, worst error per component
     - 4 LSB
     - 2.97 LSB
   * - inverse transform against 256 x IFFT, worst and rms
     - 16 and 3 LSB
     - 9.97 and 1.86 LSB
   * - pass-through SNR, noise of 200 LSB rms, every ``WINDOW``
     - 40 dB
     - 45.2 to 45.4 dB
   * - pass-through SNR at 100 and 400 LSB rms
     - none
     - 39.2 and 51.1 dB
   * - alignment, output o against sample o - 896
     - best lag 0
     - 0
   * - pulsed CW of 1,500 LSB in subband 37.25, suppression mid-burst,
       noise seed 31
     - 40 dB
     - 63.3 to 71.0 dB
   * - the same over 300 noise draws, seeds 1000 to 1299
       (``make excision-draws``)
     - 54 dB
     - 54.2 to 101.6 dB, median 64.3 dB
   * - flags in frames 0 to N - 2
     - 0
     - 0
   * - latency, every ``WINDOW``
     - 4,096
     - 3,456
   * - time per frame, with traces
     - 50 ms
     - 1.6 ms

The suppression of one burst varies with its noise draw: 5% of the 900
bursts lie under 57.5 dB, and 226 of the 300 draws have a burst under 63 dB. ``make excision-draws`` runs the
excision check with only its seed changed and fails if a burst falls under
its floor (``EXCISION_ARGS``).

The pass-through error is set by the fixed-point chain, not by the window. It
is about 0.8 LSB rms in each component at any level, so the SNR rises 6 dB for
every doubling of the input.


Limits of the model
-------------------

The model computes values, not cycles. It does not model the cadence check,
restarts, resets, the clearing sweep, the ring or the configuration
handshake. Output timing comes only from ``output_edge``, and a change of
configuration takes effect at a frame boundary chosen by the caller.

Detection follows a running median, so it excises interference that is
present in fewer than half of the last ``WINDOW`` frames. A continuous tone
is flagged for about ``WINDOW``/2 frames after it appears (5 frames at
``WINDOW`` = 8, 17 at 32) and then passes, because the median has risen to
its power.

Frames 0 to 6 analyse a delay line that still holds zeros from the sweep, so
their powers are low. With ``WINDOW`` = 8 these frames pull the median down
when flags are first allowed, and noise of 200 LSB rms raises 50 flags in
frame 7 and 11 in frame 8 at the default offset. With ``WINDOW`` = 32 the
effect is one flag or none.
