#!/usr/bin/env python3
# Latchkey-FDE reference model

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prototype as prototype_design
import twiddle as twiddle_table

SUBBANDS = 256
BANKS = 4
POINTS = 64
HOP = 128
TAPS = 1024
FIRST_OUTPUT = 896
LATENCY = 3456
FRAME_TO_OUTPUT = 1664
WINDOWS = (8, 16, 24, 32)
NETWORK_INPUTS = 32
DEFAULT_OFFSET = 0x1000

_cache = {}


# Arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def sat12(value):
    return np.clip(value, -2048, 2047)


def bitrev6(index):
    index = np.asarray(index)
    result = np.zeros_like(index)
    for bit in range(6):
        result |= ((index >> bit) & 1) << (5 - bit)
    return result


def twiddles():
    if "twiddles" not in _cache:
        _cache["twiddles"] = twiddle_table.table()
    return _cache["twiddles"]


def prototype():
    if "prototype" not in _cache:
        _cache["prototype"] = prototype_design.taps()
    return _cache["prototype"]


def twiddle_product(values, index, inverse=False):
    cos_values, sin_values = twiddles()
    index = np.asarray(index) % SUBBANDS
    w_re = cos_values[index]
    w_im = sin_values[index] if inverse else -sin_values[index]
    x_re = values[..., 0]
    x_im = values[..., 1]
    re = sat16(rnd(x_re * w_re - x_im * w_im, 14))
    im = sat16(rnd(x_re * w_im + x_im * w_re, 14))
    return np.stack([re, im], axis=-1)


def times_j(values):
    return np.stack([-values[..., 1], values[..., 0]], axis=-1)


# Signal generators

def noise(count, rms, seed):
    generator = np.random.default_rng(seed)
    parts = generator.standard_normal((2, count))
    return (parts[0] + 1j * parts[1]) * (rms / np.sqrt(2.0))


def tone(count, subband, amplitude, phase=0.0):
    n = np.arange(count, dtype=np.float64)
    return amplitude * np.exp(1j * (2.0 * np.pi * subband * n / SUBBANDS + phase))


def pulsed_tone(count, subband, amplitude, on_frames, off_frames, first_frame=0, phase=0.0):
    frame = np.arange(count) // HOP - first_frame
    gate = (frame >= 0) & ((frame % (on_frames + off_frames)) < on_frames)
    return tone(count, subband, amplitude, phase) * gate


def to_adc(signal):
    adc_i = sat12(np.floor(np.real(signal) + 0.5)).astype(np.int64)
    adc_q = sat12(np.floor(np.imag(signal) + 0.5)).astype(np.int64)
    return adc_i, adc_q


# Analysis and first radix-4 stage

def analysis(samples, frame):
    start = HOP * frame - FIRST_OUTPUT
    if start + TAPS > len(samples):
        raise ValueError("frame %d needs samples up to %d" % (frame, start + TAPS - 1))
    block = np.zeros((TAPS, 2), dtype=np.int64)
    first = max(0, -start)
    block[first:] = samples[start + first:start + TAPS]
    taps = prototype().reshape(4, SUBBANDS, 1)
    acc = (taps * block.reshape(4, SUBBANDS, 2)).sum(axis=0)
    return sat16(rnd(acc, 11))


def radix4_forward(u):
    a = u[0:64]
    b = u[64:128]
    c = u[128:192]
    d = u[192:256]
    t0 = (a + c) >> 1
    t1 = (a - c) >> 1
    t2 = (b + d) >> 1
    t3 = (b - d) >> 1
    y = np.stack([
        (t0 + t2) >> 1,
        (t1 - times_j(t3)) >> 1,
        (t0 - t2) >> 1,
        (t1 + times_j(t3)) >> 1,
    ])
    n = np.arange(POINTS)
    index = np.arange(BANKS).reshape(BANKS, 1) * n
    return twiddle_product(y, index)


# Bank transforms

def fft64_forward(z):
    v = np.array(z, dtype=np.int64)
    outer = v.shape[:-2]
    half = 32
    while half >= 1:
        blocks = v.reshape(outer + (POINTS // (2 * half), 2, half, 2))
        a = blocks[..., 0, :, :]
        c = blocks[..., 1, :, :]
        top = (a + c) >> 1
        bottom = twiddle_product((a - c) >> 1, np.arange(half) * (128 // half))
        v = np.stack([top, bottom], axis=-3).reshape(outer + (POINTS, 2))
        half //= 2
    return v


def ifft64_inverse(masked):
    v = np.array(masked, dtype=np.int64)
    outer = v.shape[:-2]
    half = 1
    while half <= 32:
        blocks = v.reshape(outer + (POINTS // (2 * half), 2, half, 2))
        a = blocks[..., 0, :, :]
        c = twiddle_product(blocks[..., 1, :, :], np.arange(half) * (128 // half), inverse=True)
        v = np.stack([sat16(a + c), sat16(a - c)], axis=-3).reshape(outer + (POINTS, 2))
        half *= 2
    return v


# Power, history, median and detection

def log_power(bins):
    power = bins[..., 0] * bins[..., 0] + bins[..., 1] * bins[..., 1]
    exponent = np.frexp(power.astype(np.float64))[1].astype(np.int64) - 1
    exponent = np.maximum(exponent, 0)
    mantissa = power - (np.int64(1) << exponent)
    shift_down = np.maximum(exponent - 10, 0)
    shift_up = np.maximum(10 - exponent, 0)
    fraction = np.where(exponent >= 10, mantissa >> shift_down, mantissa << shift_up)
    return np.where(power == 0, 0, 1024 * exponent + fraction)


def history_init(window):
    if window not in WINDOWS:
        raise ValueError("window %d is not one of %s" % (window, WINDOWS))
    return np.zeros((BANKS, POINTS, window), dtype=np.int64)


def history_write(history, frame, power):
    history[..., frame % history.shape[-1]] = power
    return history.copy()


def _network_layers(size):
    # Batcher odd-even merge sort, one entry per layer of disjoint compare-and-swaps
    layers = []
    p = 1
    while p < size:
        k = p
        while k >= 1:
            pairs = []
            for j in range(k % p, size - k, 2 * k):
                for i in range(min(k, size - j - k)):
                    if (i + j) // (2 * p) == (i + j + k) // (2 * p):
                        pairs.append((i + j, i + j + k))
            layers.append((np.array([pair[0] for pair in pairs]), np.array([pair[1] for pair in pairs])))
            k //= 2
        p *= 2
    return layers


SORT_LAYERS = _network_layers(NETWORK_INPUTS)


def pad_window(windows):
    window = windows.shape[-1]
    spare = (NETWORK_INPUTS - window) // 2
    low = np.zeros(windows.shape[:-1] + (spare,), dtype=np.int64)
    high = np.full(windows.shape[:-1] + (spare,), 65535, dtype=np.int64)
    return np.concatenate([low, windows, high], axis=-1)


def sort_network(values):
    values = np.array(values, dtype=np.int64)
    for low, high in SORT_LAYERS:
        first = values[..., low]
        second = values[..., high]
        values[..., low] = np.minimum(first, second)
        values[..., high] = np.maximum(first, second)
    return values


def median32(windows):
    return sort_network(pad_window(windows))[..., NETWORK_INPUTS // 2 - 1]


# Frames 0 to 6 analyse samples from before sample 0, so the first flag may
# come only when the window holds frames 7 and later.
FIRST_FULL_FRAME = 7


def first_flag_frame(window):
    return window + FIRST_FULL_FRAME - 1


def detect(power, median, frame, window, offset):
    offset = np.asarray(offset, dtype=np.int64).reshape(-1, 1)
    if frame < first_flag_frame(window):
        return np.zeros(power.shape, dtype=np.int64)
    return (power > median + offset).astype(np.int64)


# Crossbar order and mask

_SUBBAND_OF = (4 * bitrev6(np.arange(POINTS)).reshape(1, POINTS) + np.arange(BANKS).reshape(BANKS, 1))


def to_subbands(values):
    values = np.asarray(values)
    result = np.zeros((SUBBANDS,) + values.shape[2:], dtype=values.dtype)
    result[_SUBBAND_OF] = values
    return result


def to_banks(values):
    return np.asarray(values)[_SUBBAND_OF]


def mask(flags_before, flags, flags_after, enable):
    frames = np.asarray(flags_before) | np.asarray(flags) | np.asarray(flags_after)
    widened = frames | np.roll(frames, 1) | np.roll(frames, -1)
    return widened & int(enable)


def mask_bins(bins, masks):
    return np.where(np.asarray(masks)[..., None] != 0, 0, bins)


# Inverse radix-4 stage and synthesis

def radix4_inverse(b):
    n = np.arange(POINTS)
    index = np.arange(BANKS).reshape(BANKS, 1) * n
    c = twiddle_product(np.asarray(b, dtype=np.int64), index, inverse=True)
    t0 = sat16(c[0] + c[2])
    t1 = sat16(c[0] - c[2])
    t2 = sat16(c[1] + c[3])
    t3 = sat16(c[1] - c[3])
    y = np.zeros((SUBBANDS, 2), dtype=np.int64)
    y[0:64] = sat16(t0 + t2)
    y[128:192] = sat16(t0 - t2)
    y[64:128] = sat16(t1 + times_j(t3))
    y[192:256] = sat16(t1 - times_j(t3))
    return y


class OverlapAdd:

    def __init__(self):
        self.accumulators = np.zeros((TAPS, 2), dtype=np.int64)

    def add(self, frame, y):
        start = HOP * frame
        end = start + TAPS
        if end > len(self.accumulators):
            grown = np.zeros((2 * end, 2), dtype=np.int64)
            grown[:len(self.accumulators)] = self.accumulators
            self.accumulators = grown
        taps = prototype().reshape(TAPS, 1)
        terms = sat16(rnd(taps * np.tile(y, (4, 1)), 15))
        self.accumulators[start:end] = sat16(self.accumulators[start:end] + terms)
        return self.accumulators[start:start + HOP].copy()


def output(accumulators):
    return sat12(rnd(np.asarray(accumulators), 4))


# Latency

def latency_cycles(window=32):
    if window not in WINDOWS:
        raise ValueError("window %d is not one of %s" % (window, WINDOWS))
    return 2 * FIRST_OUTPUT + FRAME_TO_OUTPUT


def output_edge(o, window=32):
    return 2 * (o - FIRST_OUTPUT) + latency_cycles(window)


# Epoch

class Epoch:

    def __init__(self):
        self.outputs = None
        self.first_output = FIRST_OUTPUT
        self.frames = 0
        self.flag_counts = None
        self.traces = None


def _per_frame(value, frames, default, shape):
    if value is None:
        return np.full((frames,) + shape, default, dtype=np.int64)
    value = np.asarray(value, dtype=np.int64)
    if value.ndim <= len(shape):
        return np.broadcast_to(value, (frames,) + shape).copy()
    if len(value) < frames:
        raise ValueError("configuration gives %d frames, %d needed" % (len(value), frames))
    return value[:frames]


def run_epoch(adc_i, adc_q, window=32, mask_enable=None, offset=None, trace=False):
    samples = np.stack([np.asarray(adc_i, dtype=np.int64), np.asarray(adc_q, dtype=np.int64)], axis=-1)
    computed = len(samples) // HOP
    finished = max(computed - 1, 0)
    offsets = _per_frame(offset, computed, DEFAULT_OFFSET, (BANKS,))
    enables = _per_frame(mask_enable, finished, 1, ())

    # forward path and detection
    history = history_init(window)
    forward = {name: [] for name in ("u", "fwd", "bins", "logpow", "median", "flag", "flags")}
    for frame in range(computed):
        u = analysis(samples, frame)
        z = radix4_forward(u)
        bins = fft64_forward(z)
        power = log_power(bins)
        windows = history_write(history, frame, power)
        median = median32(windows)
        flags = detect(power, median, frame, window, offsets[frame])
        for name, value in (("u", u), ("fwd", z), ("bins", bins), ("logpow", power), ("median", median), ("flag", flags), ("flags", to_subbands(flags))):
            forward[name].append(value)

    # mask, inverse path and synthesis
    backward = {name: [] for name in ("mask", "bank_mask", "masked", "bwd", "y")}
    overlap = OverlapAdd()
    finals = []
    empty = np.zeros(SUBBANDS, dtype=np.int64)
    for frame in range(finished):
        before = forward["flags"][frame - 1] if frame > 0 else empty
        masks = mask(before, forward["flags"][frame], forward["flags"][frame + 1], enables[frame])
        bank_masks = to_banks(masks)
        masked = mask_bins(forward["bins"][frame], bank_masks)
        b = ifft64_inverse(masked)
        y = radix4_inverse(b)
        finals.append(overlap.add(frame, y))
        for name, value in (("mask", masks), ("bank_mask", bank_masks), ("masked", masked), ("bwd", b), ("y", y)):
            backward[name].append(value)

    epoch = Epoch()
    epoch.frames = finished
    if finished * HOP > FIRST_OUTPUT:
        epoch.outputs = output(np.concatenate(finals)[FIRST_OUTPUT:])
    else:
        epoch.outputs = np.zeros((0, 2), dtype=np.int64)
    flags = np.array(forward["flag"]).reshape(computed, BANKS, POINTS)
    epoch.flag_counts = flags.sum(axis=-1)
    if trace:
        epoch.traces = {"input": samples, "output": epoch.outputs}
        for name, values in list(forward.items()) + list(backward.items()):
            epoch.traces[name] = np.array(values)
    return epoch


# Trace files

TRACE_FILES = (
    ("input.hex", "input", "complex", "input sample s, 12-bit values sign-extended to 16 bits"),
    ("u.hex", "u", "complex", "u[p], 256 words per frame"),
    ("y.hex", "y", "complex", "y[p] after the inverse radix-4 stage, 256 words per frame"),
    ("flags.hex", "flags", "bit", "flag of subband k, 256 per frame"),
    ("mask.hex", "mask", "bit", "mask of subband k, 256 per frame"),
    ("output.hex", "output", "complex", "cor of output o from 896 on, 12-bit values sign-extended to 16 bits"),
)

BANK_FILES = (
    ("fwd", "fwd", "complex", "z_r[n] on fwd_re and fwd_im, 64 words per frame in order n"),
    ("bins", "bins", "complex", "bins in emission order i (bin bitrev6(i)), 64 per frame"),
    ("logpow", "logpow", "word", "log power L in emission order, 64 per frame"),
    ("median", "median", "word", "median M in emission order, 64 per frame"),
    ("flag", "flag", "bit", "flag in emission order, 64 per frame"),
    ("mask", "bank_mask", "bit", "mask in emission order, 64 per frame"),
    ("masked", "masked", "complex", "masked bins Y in emission order, 64 per frame"),
    ("bwd", "bwd", "complex", "b_r[n] on bwd_re and bwd_im, 64 words per frame in order n"),
)


def _format(values, kind):
    values = np.asarray(values)
    if kind == "complex":
        flat = values.reshape(-1, 2) & 0xFFFF
        return ["%04x%04x" % (int(re), int(im)) for re, im in flat]
    if kind == "word":
        return ["%04x" % int(value) for value in values.reshape(-1) & 0xFFFF]
    return ["%x" % int(value) for value in values.reshape(-1)]


def write_traces(epoch, directory, frames, header):
    os.makedirs(directory, exist_ok=True)
    written = []
    jobs = []
    for name, key, kind, text in TRACE_FILES:
        values = epoch.traces[key]
        if key not in ("input", "output"):
            values = values[:frames]
        jobs.append((name, values, kind, text))
    for bank in range(BANKS):
        for suffix, key, kind, text in BANK_FILES:
            values = epoch.traces[key][:frames, bank]
            jobs.append(("bank%d_%s.hex" % (bank, suffix), values, kind, text.replace("z_r", "z_%d" % bank).replace("b_r", "b_%d" % bank)))
    for name, values, kind, text in jobs:
        path = os.path.join(directory, name)
        with open(path, "w") as handle:
            handle.write("// %s, %s\n" % (text, header))
            lines = _format(values, kind)
            handle.write("\n".join(lines) + ("\n" if lines else ""))
        written.append((name, len(lines)))
    counts = os.path.join(directory, "flag_count.txt")
    with open(counts, "w") as handle:
        handle.write("// frame and flags raised by banks 0 to 3, %s\n" % header.replace(", one value per line", ""))
        for frame, row in enumerate(epoch.flag_counts[:frames]):
            handle.write("%d %s\n" % (frame, " ".join(str(int(value)) for value in row)))
    written.append(("flag_count.txt", frames))
    return written


def _parse_tone(text):
    fields = [float(field) for field in text.split(":")]
    if len(fields) not in (2, 5):
        raise argparse.ArgumentTypeError("tone is SUBBAND:AMPLITUDE or SUBBAND:AMPLITUDE:ON:OFF:FIRST")
    return fields


def main(argv=None):
    parser = argparse.ArgumentParser(description="Latchkey-FDE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="write per-frame traces of every stage")
    trace.add_argument("--frames", type=int, required=True, help="frames to trace")
    trace.add_argument("--seed", type=int, required=True, help="noise seed")
    trace.add_argument("--out", required=True, help="output folder")
    trace.add_argument("--window", type=int, default=32, choices=WINDOWS)
    trace.add_argument("--noise", type=float, default=200.0, help="noise rms in LSB")
    trace.add_argument("--tone", type=_parse_tone, action="append", default=[],
                       help="SUBBAND:AMPLITUDE, or SUBBAND:AMPLITUDE:ON:OFF:FIRST for a pulsed tone")
    trace.add_argument("--mask-enable", type=int, default=1, choices=(0, 1))
    trace.add_argument("--offset", type=lambda text: int(text, 0), default=DEFAULT_OFFSET)
    args = parser.parse_args(argv)

    # build the input, one frame beyond the trace for the last mask
    count = HOP * (args.frames + 1)
    signal = noise(count, args.noise, args.seed)
    for fields in args.tone:
        if len(fields) == 2:
            signal = signal + tone(count, fields[0], fields[1])
        else:
            signal = signal + pulsed_tone(count, fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4]))
    adc_i, adc_q = to_adc(signal)
    print("trace: %d samples, window %d, seed %d" % (count, args.window, args.seed))

    # run and write
    epoch = run_epoch(adc_i, adc_q, window=args.window, mask_enable=args.mask_enable,
                      offset=[args.offset] * BANKS, trace=True)
    header = "frames 0 to %d, window %d, seed %d, one value per line" % (args.frames - 1, args.window, args.seed)
    for name, lines in write_traces(epoch, args.out, args.frames, header):
        print("trace: %s, %d lines" % (os.path.join(args.out, name), lines))
    print("trace: latency %d cycles, first output %d" % (latency_cycles(args.window), FIRST_OUTPUT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
