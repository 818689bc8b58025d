#!/usr/bin/env python3
# Reference model tests

import argparse
import os
import re
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fde_model as fm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORWARD_BOUND = 4.0
INVERSE_BOUND = 16.0
INVERSE_RMS_BOUND = 3.0
PASSTHROUGH_SNR_DB = 40.0
NOISE_RMS = 200.0
SUPPRESSION_DB = 40.0
FRAME_TIME_S = 0.050

checks = []
options = None


def check(function):
    checks.append(function)
    return function


def complex_of(values):
    return values[..., 0] + 1j * values[..., 1]


def snr_db(reference, values):
    error = (values - reference).astype(np.float64)
    return 10.0 * np.log10((reference.astype(np.float64) ** 2).sum() / max((error ** 2).sum(), 1e-9))


def passthrough(window, seed, mask_enable=0, offset=None, frames=48):
    count = fm.HOP * frames
    adc_i, adc_q = fm.to_adc(fm.noise(count, NOISE_RMS, seed))
    epoch = fm.run_epoch(adc_i, adc_q, window=window, mask_enable=mask_enable, offset=offset)
    samples = np.stack([adc_i, adc_q], axis=-1)
    return epoch, samples


def aligned_snr(epoch, samples, lag):
    # Compare output o with sample o - 896 + lag, leaving a margin so every lag has a partner.
    margin = 4
    count = len(epoch.outputs)
    index = np.arange(margin, count - margin)
    reference = samples[index + lag - options.align_error]
    return snr_db(reference, epoch.outputs[index])


# Prototype and twiddles

@check
def prototype_shape():
    taps = fm.prototype()
    gains = (taps.reshape(8, 128).astype(np.float64) ** 2).sum(axis=0) / 2.0 ** 30
    symmetric = bool((taps == taps[::-1]).all())
    ok = symmetric and gains.min() > 0.99 and gains.max() < 1.01 and np.abs(taps).max() <= 32767
    return ok, "symmetric %s, phase gain %.5f to %.5f" % (symmetric, gains.min(), gains.max())


@check
def twiddle_values():
    cos_values, sin_values = fm.twiddles()
    k = np.arange(256)
    exact = (cos_values == np.floor(16384 * np.cos(2 * np.pi * k / 256) + 0.5)).all() and (sin_values == np.floor(16384 * np.sin(2 * np.pi * k / 256) + 0.5)).all()
    ok = bool(exact) and cos_values[0] == 16384 and sin_values[64] == 16384 and cos_values[128] == -16384
    return ok, "C(0) %d, S(64) %d, C(128) %d" % (cos_values[0], sin_values[64], cos_values[128])


@check
def committed_roms():
    with open(os.path.join(ROOT, "rtl/top/fde_window_rom.v")) as handle:
        window_words = [int(word, 16) for word in re.findall(r"tap\d <= 16'h([0-9a-f]{4});", handle.read())]
    with open(os.path.join(ROOT, "rtl/common/fde_twiddle_rom.v")) as handle:
        twiddle_words = [int(word, 16) for word in re.findall(r"_value <= 16'h([0-9a-f]{4});", handle.read())]
    if len(window_words) != 1024 or len(twiddle_words) != 512:
        return False, "parsed %d window and %d twiddle words" % (len(window_words), len(twiddle_words))
    taps = np.zeros(1024, dtype=np.int64)
    for index, word in enumerate(window_words):
        taps[index % 4 * 256 + index // 4] = word - 65536 * (word >> 15)
    twiddle = np.array([word - 65536 * (word >> 15) for word in twiddle_words]).reshape(256, 2)
    cos_values, sin_values = fm.twiddles()
    ok = (taps == fm.prototype()).all() and (twiddle[:, 0] == cos_values).all() and (twiddle[:, 1] == sin_values).all()
    return bool(ok), "ROM words agree with the model tables"


# Transforms against NumPy

@check
def forward_transform():
    generator = np.random.default_rng(11)
    worst = 0.0
    for _ in range(200):
        u = generator.integers(-16384, 16385, (256, 2))
        bins = fm.fft64_forward(fm.radix4_forward(u))
        reference = np.fft.fft(complex_of(u)) / 256.0
        error = fm.to_subbands(complex_of(bins)) - reference
        worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
    return worst <= FORWARD_BOUND, "worst error %.2f LSB against FFT/256, bound %.1f" % (worst, FORWARD_BOUND)


@check
def bank_forward_transform():
    generator = np.random.default_rng(12)
    order = fm.bitrev6(np.arange(64))
    worst = 0.0
    for _ in range(200):
        z = generator.integers(-16384, 16385, (4, 64, 2))
        reference = np.fft.fft(complex_of(z), axis=-1)[:, order] / 64.0
        error = complex_of(fm.fft64_forward(z)) - reference
        worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
    return worst <= FORWARD_BOUND, "worst error %.2f LSB against FFT/64 in emission order, bound %.1f" % (worst, FORWARD_BOUND)


@check
def inverse_transform():
    generator = np.random.default_rng(13)
    worst = 0.0
    squares = []
    for _ in range(200):
        masked = generator.integers(-64, 65, (4, 64, 2))
        y = fm.radix4_inverse(fm.ifft64_inverse(masked))
        reference = np.fft.ifft(fm.to_subbands(complex_of(masked))) * 256.0
        error = complex_of(y) - reference
        worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
        squares.append((np.abs(error) ** 2).mean() / 2.0)
    rms = float(np.sqrt(np.mean(squares)))
    ok = worst <= INVERSE_BOUND and rms <= INVERSE_RMS_BOUND
    return ok, "worst error %.2f LSB, rms %.2f against 256 IFFT, bounds %.0f and %.0f" % (worst, rms, INVERSE_BOUND, INVERSE_RMS_BOUND)


# Pass-through and alignment

@check
def passthrough_snr():
    results = []
    ok = True
    for window in fm.WINDOWS:
        epoch, samples = passthrough(window, seed=window)
        snr = aligned_snr(epoch, samples, 0)
        ok = ok and snr >= PASSTHROUGH_SNR_DB
        results.append("N=%d %.1f dB" % (window, snr))
    return ok, "mask disabled, noise %.0f LSB rms: %s, limit %.0f dB" % (NOISE_RMS, ", ".join(results), PASSTHROUGH_SNR_DB)


@check
def passthrough_no_flags():
    epoch, samples = passthrough(32, seed=5, mask_enable=1, offset=[0xFFFF] * 4)
    snr = aligned_snr(epoch, samples, 0)
    flags = int(epoch.flag_counts.sum())
    return flags == 0 and snr >= PASSTHROUGH_SNR_DB, "mask enabled, offset 0xFFFF: %d flags, %.1f dB" % (flags, snr)


@check
def passthrough_alignment():
    lines = []
    ok = True
    for window in fm.WINDOWS:
        epoch, samples = passthrough(window, seed=20 + window)
        scores = {lag: aligned_snr(epoch, samples, lag) for lag in (-2, -1, 0, 1, 2)}
        best = max(scores, key=scores.get)
        ok = ok and best == 0 and scores[0] - max(scores[-1], scores[1]) > 30.0
        lines.append("N=%d best lag %d" % (window, best))
    return ok, "output o against sample o - 896 + lag: %s" % ", ".join(lines)


# Detection and excision

CW_FIRST = 40
CW_ON_FRAMES = 4
CW_OFF_FRAMES = 12
CW_SUBBAND = 37.25
CW_AMPLITUDE = 1500.0
CW_SEED = 31


def cw_bursts(seed):
    """Suppression in dB of each burst of the pulsed tone, and the flags near it, for one noise draw."""
    frames = 96
    count = fm.HOP * frames
    signal = fm.noise(count, NOISE_RMS, seed) + fm.pulsed_tone(count, CW_SUBBAND, CW_AMPLITUDE, CW_ON_FRAMES, CW_OFF_FRAMES, CW_FIRST)
    adc_i, adc_q = fm.to_adc(signal)
    excised = fm.run_epoch(adc_i, adc_q, window=32, trace=True)
    plain = fm.run_epoch(adc_i, adc_q, window=32, mask_enable=0)

    # measure the tone in the middle of each burst
    reference = fm.tone(count, CW_SUBBAND, 1.0)
    starts = [frame for frame in range(CW_FIRST, frames) if (frame - CW_FIRST) % (CW_ON_FRAMES + CW_OFF_FRAMES) == 0]
    suppression = []
    for frame in starts:
        begin = fm.HOP * frame + 64
        end = fm.HOP * (frame + CW_ON_FRAMES) - 64
        if end > len(excised.outputs):
            continue
        span = slice(begin, end)
        with_mask = complex_of(excised.outputs[span]) @ np.conj(reference[span])
        without = complex_of(plain.outputs[span]) @ np.conj(reference[span])
        suppression.append(20.0 * np.log10(abs(without) / max(abs(with_mask), 1e-9)))
    flagged = excised.traces["flags"][CW_FIRST:CW_FIRST + CW_ON_FRAMES + 8, 36:40].sum()
    return suppression, flagged


@check
def cw_excision():
    suppression, flagged = cw_bursts(CW_SEED)
    worst = min(suppression) if suppression else 0.0
    ok = len(suppression) >= 2 and worst >= SUPPRESSION_DB and flagged > 0
    return ok, "tone %.0f LSB in subband %.2f, %d bursts, suppression %s dB (limit %.0f), %d flags in subbands 36 to 39" % (
        CW_AMPLITUDE, CW_SUBBAND, len(suppression), " ".join("%.1f" % value for value in suppression), SUPPRESSION_DB, flagged)


@check
def no_early_flags():
    lines = []
    ok = True
    for window in fm.WINDOWS:
        first_frame = fm.first_flag_frame(window)
        frames = first_frame + 5
        count = fm.HOP * frames
        signal = fm.noise(count, NOISE_RMS, 40 + window)
        signal = signal + fm.pulsed_tone(count, 90.0, 1500.0, 2, first_frame - 4, 2)
        signal = signal + fm.pulsed_tone(count, 150.0, 1500.0, 8, 100, first_frame - 4)
        adc_i, adc_q = fm.to_adc(signal)
        epoch = fm.run_epoch(adc_i, adc_q, window=window, trace=True)
        early = int(epoch.flag_counts[:first_frame].sum())
        first = int(epoch.traces["flags"][first_frame, 149:152].sum())
        ok = ok and early == 0 and first > 0
        lines.append("N=%d %d early, %d at subband 150 in frame N+6" % (window, early, first))
    return ok, ", ".join(lines)


@check
def mask_wrap_and_widen():
    frames = 7
    flags = np.zeros((frames, 256), dtype=np.int64)
    flags[3, 255] = 1
    flags[3, 100] = 1
    masks = []
    for frame in range(1, frames - 1):
        masks.append(fm.mask(flags[frame - 1], flags[frame], flags[frame + 1], 1))
    masks = np.array(masks)

    # expected set by brute force over the definition
    expected = np.zeros_like(masks)
    for row, frame in enumerate(range(1, frames - 1)):
        for k in range(256):
            for df in (-1, 0, 1):
                for dk in (-1, 0, 1):
                    expected[row, k] |= flags[frame + df, (k + dk) % 256]
    disabled = fm.mask(flags[2], flags[3], flags[4], 0).sum()
    wrap = bool(masks[1:4, 0].all() and masks[1:4, 254].all() and masks[1:4, 255].all())
    ok = bool((masks == expected).all()) and wrap and masks[[0, 4]].sum() == 0 and disabled == 0
    return ok, "flags at subbands 255 and 100 of frame 3 mask subbands %s in frames 2 to 4" % sorted(set(np.nonzero(masks[1])[0].tolist()))


@check
def mask_wrap_in_chain():
    frames = 40
    count = fm.HOP * frames
    signal = fm.noise(count, NOISE_RMS, 50)
    signal = signal + fm.pulsed_tone(count, 0.0, 1500.0, 1, 100, 34)
    signal = signal + fm.pulsed_tone(count, 255.0, 1500.0, 1, 100, 36)
    adc_i, adc_q = fm.to_adc(signal)
    epoch = fm.run_epoch(adc_i, adc_q, window=32, trace=True)
    flags = epoch.traces["flags"]
    masks = epoch.traces["mask"]
    expected = np.zeros_like(masks)
    for frame in range(len(masks)):
        for k in range(256):
            for df in (-1, 0, 1):
                if 0 <= frame + df < len(flags):
                    for dk in (-1, 0, 1):
                        expected[frame, k] |= flags[frame + df, (k + dk) % 256]
    wrapped = int(masks[:, 1].sum() + masks[:, 254].sum())
    ok = bool((masks == expected).all()) and flags[:, 0].sum() > 0 and flags[:, 255].sum() > 0 and wrapped > 0
    return ok, "chain masks match the definition, %d masks in subbands 1 and 254 from tones in 0 and 255" % wrapped


# Latency and median

@check
def latency():
    values = {window: fm.latency_cycles(window) for window in fm.WINDOWS}
    edges = [fm.output_edge(128 * frame + p) - 256 * frame for frame in (7, 8, 40) for p in (0, 1, 127)]
    schedule = all(edge == fm.FRAME_TO_OUTPUT + 2 * p for edge, p in zip(edges, [0, 1, 127] * 3))
    shares = 2 * fm.FIRST_OUTPUT + fm.FRAME_TO_OUTPUT
    ok = set(values.values()) == {3456} and max(values.values()) <= 4096 and schedule and shares == 3456 and fm.output_edge(896) == 3456
    return ok, "latency %s cycles for N = 8, 16, 24, 32, output 896 at A(0) + %d" % (sorted(set(values.values())), fm.output_edge(896))


@check
def median_network():
    generator = np.random.default_rng(60)
    mismatches = 0
    for window in fm.WINDOWS:
        for high in (4, 65536):
            windows = generator.integers(0, high, (2000, window))
            windows[:50] = 0
            windows[50:100] = 65535 if high > 4 else 3
            expected = np.sort(windows, axis=-1)[:, window // 2 - 1]
            mismatches += int((fm.median32(windows) != expected).sum())
    values = generator.integers(0, 65536, (2000, 32))
    sorted_ok = bool((fm.sort_network(values) == np.sort(values, axis=-1)).all())
    ok = mismatches == 0 and sorted_ok and len(fm.SORT_LAYERS) == 15
    return ok, "%d mismatches against the lower median, %d layers, full sort %s" % (mismatches, len(fm.SORT_LAYERS), sorted_ok)


@check
def frame_time():
    frames = 100
    adc_i, adc_q = fm.to_adc(fm.noise(fm.HOP * frames, NOISE_RMS, 70))
    start = time.perf_counter()
    fm.run_epoch(adc_i, adc_q, window=32, trace=True)
    per_frame = (time.perf_counter() - start) / frames
    return per_frame < FRAME_TIME_S, "%.1f ms per frame, limit %.0f ms" % (1000 * per_frame, 1000 * FRAME_TIME_S)


def apply_fault(name):
    # Break the model on purpose so that the checks can be seen to fail.
    if name == "twiddle":
        cos_values, sin_values = fm.twiddles()
        sin_values = sin_values.copy()
        sin_values[32] = -sin_values[32]
        fm._cache["twiddles"] = (cos_values, sin_values)
    elif name == "align":
        options.align_error = 1
    elif name != "none":
        raise SystemExit("unknown fault %s" % name)


def main():
    global options
    parser = argparse.ArgumentParser(description="Reference model tests")
    parser.add_argument("--fault", default=os.environ.get("FDE_MODEL_FAULT", "none"), choices=("none", "twiddle", "align"),
                        help="break the model or the expected alignment on purpose")
    parser.add_argument("--only", help="run only the checks whose name contains this text")
    options = parser.parse_args()
    options.align_error = 0
    apply_fault(options.fault)
    if options.fault != "none":
        print("fault injected: %s" % options.fault)

    passed = 0
    failed = 0
    for function in checks:
        if options.only and options.only not in function.__name__:
            continue
        print("run  %s" % function.__name__, flush=True)
        start = time.perf_counter()
        try:
            ok, detail = function()
        except Exception:
            ok = False
            detail = traceback.format_exc().strip().splitlines()[-1]
        elapsed = time.perf_counter() - start
        print("%s %s: %s (%.1f s)" % ("PASS" if ok else "FAIL", function.__name__, detail, elapsed), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    if passed + failed == 0:
        print("no check selected")
        failed = 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
