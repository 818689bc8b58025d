Run excision-1: excision over 300 noise draws
=============================================

``make excision-draws THREADS=8`` on commit 9f19a39. It runs the measurement
of the model's excision check (``cw_bursts`` in ``model/test_model.py``,
which ``cw_excision`` calls with noise seed 31) with only the noise seed
changed, over seeds 1000 to 1299: a tone of 1,500 LSB at subband 37.25, on
for 4 frames in 16 from frame 40, in 200 LSB rms of noise, ``WINDOW`` 32,
each burst measured less its first and last 64 samples, output with the mask
against output without it. The model is the specification's arithmetic,
which the bench holds the design's outputs to sample by sample; the design
itself was not run on these streams.

.. code-block:: text

   draws 300 (seeds 1000 to 1299), bursts 900
   suppression lowest 54.2 dB, 5th percentile 57.5 dB, median 64.3 dB, highest 101.6 dB
   draws with a burst under 63.0 dB: 226 of 300
   every burst at or above the floor of 54.0 dB
   excision-draws: PASS

Every draw measured 3 bursts and raised flags in subbands 36 to 39. Seed 31,
the check's own draw, gives 71.0, 63.3 and 66.3 dB (``make model-test``);
seed 1 gives 61.9, 61.7 and 68.5 dB.

The floor is seen to fail: ``make excision-draws EXCISION_ARGS="--count 20
--floor 62"`` ends ``FAIL: 22 bursts under the floor of 62.0 dB`` and make
exits non-zero.

The pass-through SNR (README row Pass-through, 45 dB) was also computed
over seeds 1000 to 1039 at ``WINDOW`` 32 from ``passthrough`` and
``aligned_snr`` of ``model/test_model.py`` in a one-off Python session:
45.1 to 45.4 dB, so that row's figure does not rest on one draw. No make
target runs this.

A clean clone of 9f19a39 with an empty build folder and HOME passed
``.ci/run`` (``ci: all steps passed``, 45 minutes at 8 threads), with
``make excision-draws`` among its steps.
