#!/usr/bin/env python3
# Test cases for the top-level testbench

import argparse
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fde_model as fm

PERIOD = 6.516
RING_PERIOD = 25.0
RING_PHASE = 7.0
SCAN_PERIOD = 20.0
LATENCY = 3456
SWEEP = 264
NODES = 14
STATUS_PERIOD = 256
STATUS_SLACK = 40
F_EDGE = 210
D_FLAG = 266
FLAGS_DONE = F_EDGE + D_FLAG + 252
STATUS_PHASE = 1
STATUS_JITTER = 2
CAPTURE_EDGES = 18
MASK_TAKE = 1118
TAKE_MARGIN = 12
TRANSFER_NS = 4 * 25.0 + 4 * 6.516
MIN_RESET_NS = 100.0
EDGE_MARGIN = 0.25
RESET_VALUES = {"mask": 1, "offset": (0x1000, 0x1000, 0x1000, 0x1000)}

OP_HEADER = 0x01
OP_EPOCH = 0x02
OP_IMAGE = 0x03
OP_MASK = 0x04
OP_PHASE = 0x05
OP_WRITE = 0x10
OP_READ = 0x11
OP_SHIFT = 0x12
OP_WRITE_RESET = 0x13
OP_STEPS = 0x14
OP_STEP_RESET = 0x15
OP_TEST_RING = 0x16
OP_RESET = 0x20
OP_END = 0x7F

CORE = 1
RING = 2
BOTH = 3

CTRL = 0
CADENCE = 1
STATUS_NODES = (1, 4, 7, 10, 13)


def window_size():
    text = open(os.path.join(ROOT, "rtl", "bank", "fde_bank_config.vh")).read()
    match = re.search(r"`define\s+FDE_WINDOW\s+(\d+)", text)
    if not match:
        raise SystemExit("gen_cases: no FDE_WINDOW in rtl/bank/fde_bank_config.vh")
    return int(match.group(1))


WINDOW = window_size()
FIRST_FLAG = fm.first_flag_frame(WINDOW)


def use_window(window):
    # Build the cases for another accepted window than the committed one
    global WINDOW, FIRST_FLAG, LAST_FRAME
    if window not in fm.WINDOWS:
        raise SystemExit("gen_cases: window %d is not one of %s" % (window, fm.WINDOWS))
    WINDOW = window
    FIRST_FLAG = fm.first_flag_frame(window)
    LAST_FRAME = FIRST_FLAG + 3


# Clock model of the bench

def edge_time(edge):
    return (edge + 0.5) * PERIOD


def command_time(cycle):
    return (cycle + 1) * PERIOD


def ring_negedge_after(time):
    index = math.floor((time - RING_PHASE - RING_PERIOD / 2.0) / RING_PERIOD) + 1
    negedge = RING_PHASE + RING_PERIOD / 2.0 + index * RING_PERIOD
    if negedge <= time:
        negedge += RING_PERIOD
    return negedge


def first_edge_after(time):
    edge = math.floor(time / PERIOD - 0.5) + 1
    if edge_time(edge) <= time:
        edge += 1
    return edge


def edge_before(time):
    return first_edge_after(time) - 1


def clear_of_edges(time, what):
    clk_phase = (time / PERIOD - 0.5) % 1.0 * PERIOD
    ring_phase = (time - RING_PHASE) % (RING_PERIOD / 2.0)
    near = min(clk_phase, PERIOD - clk_phase, ring_phase, RING_PERIOD / 2.0 - ring_phase)
    if near < EDGE_MARGIN:
        raise ValueError("%s at %.3f ns lies within %.2f ns of a clock edge" % (what, time, near))


# Configuration and ring images

class Config:

    def __init__(self, mask=1, offset=(0x1000, 0x1000, 0x1000, 0x1000), ctrl_high=0):
        self.mask = mask
        self.offset = tuple(offset)
        self.ctrl_high = ctrl_high

    def image(self):
        image = [0] * NODES
        image[CTRL] = (self.ctrl_high << 1) | self.mask
        for bank in range(4):
            image[2 + 3 * bank] = self.offset[bank] >> 8
            image[3 + 3 * bank] = self.offset[bank] & 0xFF
        return image

    def key(self):
        return (self.mask, self.offset)


class FrameConfig:

    # Mask enable and offsets frame by frame, as u_mask and u_detect take them
    def __init__(self, masks, offsets):
        self.masks = list(masks)
        self.offsets = [tuple(offset) for offset in offsets]

    def arrays(self, frames):
        masks = self.masks + [self.masks[-1]] * max(frames - len(self.masks), 0)
        offsets = self.offsets + [self.offsets[-1]] * max(frames - len(self.offsets), 0)
        return np.array(masks[:frames], dtype=np.int64), np.array(offsets[:frames], dtype=np.int64)

    def key(self):
        return (tuple(self.masks), tuple(self.offsets))


def config_arrays(config, frames):
    if isinstance(config, FrameConfig):
        return config.arrays(frames)
    return np.full(frames, config.mask, dtype=np.int64), np.tile(np.array(config.offset, dtype=np.int64), (frames, 1))


RESET_CONFIG = Config()
ZERO_CONFIG = Config(0, (0, 0, 0, 0))


def describe(config):
    if isinstance(config, FrameConfig):
        return "a configuration that changes by frame"
    return "mask %d offsets %s" % (config.mask, " ".join("0x%04x" % value for value in config.offset))


def config_of(image):
    offset = tuple((image[2 + 3 * bank] << 8) | image[3 + 3 * bank] for bank in range(4))
    return Config(image[CTRL] & 1, offset, image[CTRL] >> 1)


def mixtures(first, second):
    # Every configuration that takes some bytes of one update and some of the other
    found = []
    for choice in range(1, 2 ** 9 - 1):
        bytes_first = first.image()
        bytes_second = second.image()
        nodes = [0, 2, 3, 5, 6, 8, 9, 11, 12]
        mixed = list(bytes_first)
        for bit, node in enumerate(nodes):
            if (choice >> bit) & 1:
                mixed[node] = bytes_second[node]
        offset = tuple((mixed[2 + 3 * bank] << 8) | mixed[3 + 3 * bank] for bank in range(4))
        candidate = Config(mixed[0] & 1, offset)
        if candidate.key() not in (first.key(), second.key()) and candidate.key() not in [item.key() for item in found]:
            found.append(candidate)
    return found


def bank_mixtures(first, second):
    # Each bank's whole offset and the mask enable from either update
    found = []
    for choice in range(1, 2 ** 5 - 1):
        offset = tuple(second.offset[bank] if (choice >> bank) & 1 else first.offset[bank] for bank in range(4))
        candidate = Config(second.mask if (choice >> 4) & 1 else first.mask, offset)
        if candidate.key() not in (first.key(), second.key()) and candidate.key() not in [item.key() for item in found]:
            found.append(candidate)
    return found


# Signals

def gated(signal, start, stop, ramp=192):
    # Raised-cosine edges keep the splatter of a burst out of distant subbands
    index = np.arange(len(signal), dtype=np.float64)
    rise = np.clip((index - start) / ramp, 0.0, 1.0)
    fall = np.clip((stop - index) / ramp, 0.0, 1.0)
    gate = np.minimum(0.5 - 0.5 * np.cos(np.pi * rise), 0.5 - 0.5 * np.cos(np.pi * fall))
    return signal * gate


# Case builder

class Case:

    def __init__(self, name):
        self.name = name
        self.adc_i = None
        self.adc_q = None
        self.sample_edges = []
        self.pulses = []
        self.commands = []
        self.images = []
        self.end_cycle = None
        self.configs = {}

    # Stream of samples, one every second edge from start_edge
    def stream(self, start_edge, count, breaks=None):
        breaks = breaks or {}
        edge = start_edge
        for index in range(count):
            if index > 0:
                edge += breaks.get(index, 2)
            self.sample_edges.append(edge)

    def signal(self, signal):
        if len(signal) < len(self.sample_edges):
            raise ValueError("%s: signal shorter than the stream" % self.name)
        self.adc_i, self.adc_q = fm.to_adc(signal[:len(self.sample_edges)])

    def image_index(self, image, mask=None):
        entry = (tuple(image), None if mask is None else tuple(mask))
        if entry not in self.images:
            self.images.append(entry)
        return self.images.index(entry)

    def phase(self, cycle, text):
        if len(text) > 15:
            raise ValueError("phase text too long: %s" % text)
        self.commands.append({"op": OP_PHASE, "cycle": cycle, "text": text})

    def write(self, cycle, config, strict=False):
        self.commands.append({"op": OP_WRITE, "cycle": cycle, "image": config.image(), "strict": strict})

    def read(self, cycle, restore, strict="flags"):
        self.commands.append({"op": OP_READ, "cycle": cycle, "restore": restore.image(), "strict": strict})

    def shift(self, cycle, image):
        self.commands.append({"op": OP_SHIFT, "cycle": cycle, "image": list(image)})

    # Raw ring cycles, each (shift, update, byte)
    def steps(self, cycle, steps, strict=False):
        if len(steps) > 9:
            raise ValueError("at most nine ring steps in one command")
        self.commands.append({"op": OP_STEPS, "cycle": cycle, "steps": list(steps), "strict": strict})

    # Shift one byte (or none), update, and reset a delay after the update acts
    def step_reset(self, cycle, byte, which, delay_ns, length_ns=MIN_RESET_NS):
        self.commands.append({"op": OP_STEP_RESET, "cycle": cycle, "byte": byte, "which": which,
                              "delay": delay_ns, "length": length_ns})

    def write_reset(self, cycle, config, which, delay_ns, length_ns=MIN_RESET_NS):
        self.commands.append({"op": OP_WRITE_RESET, "cycle": cycle, "image": config.image(),
                              "which": which, "delay": delay_ns, "length": length_ns})

    def reset(self, cycle, which, delay_ns=0.0, length_ns=MIN_RESET_NS, first_access=None):
        self.commands.append({"op": OP_RESET, "cycle": cycle, "which": which, "delay": delay_ns,
                              "length": length_ns, "first": first_access})

    # Ring reset and shifts on scan_clk in test mode, with the functional clocks stopped
    def test_ring(self, cycle, image):
        self.commands.append({"op": OP_TEST_RING, "cycle": cycle, "image": list(image)})

    def end(self, cycle):
        self.end_cycle = cycle

    def sorted_commands(self):
        self.commands.sort(key=lambda command: (command["cycle"], command["op"] != OP_PHASE))

    # Timing of the commands as the bench runs them
    def schedule(self):
        self.sorted_commands()
        busy_until = 0.0
        self.pulses = []
        for command in self.commands:
            op = command["op"]
            if op == OP_PHASE:
                continue
            start = command_time(command["cycle"])
            if start <= busy_until:
                raise ValueError("%s: command at cycle %d starts before the one before it ends (%.1f ns)"
                                 % (self.name, command["cycle"], busy_until))
            first = ring_negedge_after(start)
            if op == OP_WRITE:
                command["update"] = first + 15.5 * RING_PERIOD
                busy_until = first + 15 * RING_PERIOD
            elif op == OP_READ:
                command["update"] = first + 1.5 * RING_PERIOD
                busy_until = first + 15 * RING_PERIOD
            elif op == OP_SHIFT:
                busy_until = first + 14 * RING_PERIOD
            elif op == OP_TEST_RING:
                busy_until = start + 3 * RING_PERIOD + 40 * SCAN_PERIOD + MIN_RESET_NS
            elif op == OP_STEPS:
                command["times"] = [first + (index + 1.5) * RING_PERIOD for index in range(len(command["steps"]))]
                busy_until = first + len(command["steps"]) * RING_PERIOD
            elif op == OP_STEP_RESET:
                raised = first + (RING_PERIOD if command["byte"] is not None else 0.0)
                command["update"] = raised + 1.5 * RING_PERIOD
                fall = command["update"] + command["delay"]
                if fall < raised:
                    raise ValueError("%s: reset placed before the update is driven" % self.name)
                rise = fall + command["length"]
                self.pulses.append((fall, rise, command["which"]))
                command["fall"] = fall
                command["rise"] = rise
                busy_until = max(raised + RING_PERIOD, rise)
            elif op == OP_WRITE_RESET:
                command["update"] = first + 15.5 * RING_PERIOD
                fall = command["update"] + command["delay"]
                if fall < first + 14 * RING_PERIOD:
                    raise ValueError("%s: reset placed before the update is driven" % self.name)
                rise = fall + command["length"]
                self.pulses.append((fall, rise, command["which"]))
                command["fall"] = fall
                command["rise"] = rise
                busy_until = max(first + 15 * RING_PERIOD, rise)
            elif op == OP_RESET:
                if command["first"] is not None:
                    fall = first + 1.0
                    rise = fall + command["length"]
                    busy_until = rise + 2.5 * RING_PERIOD
                else:
                    fall = start + command["delay"]
                    rise = fall + command["length"]
                    busy_until = rise
                self.pulses.append((fall, rise, command["which"]))
                command["fall"] = fall
                command["rise"] = rise
            command["busy_until"] = busy_until
        if command_time(self.end_cycle) <= busy_until:
            raise ValueError("%s: the end comes before the last command ends" % self.name)
        for fall, rise, which in self.pulses:
            clear_of_edges(fall, "%s: reset fall" % self.name)
            clear_of_edges(rise, "%s: reset rise" % self.name)
            if rise - fall < MIN_RESET_NS - 1e-9:
                raise ValueError("%s: reset shorter than %.0f ns" % (self.name, MIN_RESET_NS))

    # Epochs and accepted samples by the rules of the specification
    def track(self):
        core_pulses = [(fall, rise) for fall, rise, which in self.pulses if which & CORE]
        core_pulses.append((-1.0, 200.0))
        by_edge = {}
        for index, edge in enumerate(self.sample_edges):
            by_edge[edge] = index
        self.epochs = []
        self.core_releases = []
        self.cadence_edges = []
        in_reset = True
        in_epoch = False
        ready = None
        last = 0
        epoch = None
        for edge in range(self.end_cycle + 1):
            time = edge_time(edge)
            holding = [fall for fall, rise in core_pulses if fall < time < rise]
            valid = edge in by_edge
            if holding:
                if in_epoch:
                    epoch["stop"] = edge_before(max(holding))
                    epoch["cause"] = "reset"
                in_reset = True
                in_epoch = False
                ready = None
                continue
            if in_reset:
                in_reset = False
                ready = edge + SWEEP
                self.core_releases.append(edge)
            if in_epoch:
                if valid and edge == last + 2:
                    epoch["count"] += 1
                    last = edge
                elif valid or edge == last + 2:
                    in_epoch = False
                    ready = edge + SWEEP
                    epoch["stop"] = edge + 1
                    epoch["cause"] = "cadence"
                    self.cadence_edges.append(edge)
            elif ready is not None and edge >= ready and valid:
                epoch = {"n0": by_edge[edge], "a0": edge, "count": 1, "stop": None, "cause": None,
                         "restart": ready - SWEEP}
                self.epochs.append(epoch)
                in_epoch = True
                last = edge
        for epoch in self.epochs:
            if epoch["stop"] is None:
                epoch["stop"] = self.end_cycle + 1
                epoch["cause"] = "end"

    def plan(self):
        self.schedule()
        self.track()

    # Expected outputs of each epoch and variant
    def expect(self):
        self.outputs = []
        for index, epoch in enumerate(self.epochs):
            variants = self.configs.get(index, [RESET_CONFIG])
            needed = 0
            while epoch["a0"] + 2 * needed + LATENCY < epoch["stop"] and needed < epoch["count"]:
                needed += 1
            epoch["needed"] = needed
            epoch["variants"] = variants
            epoch["results"] = []
            start = epoch["n0"]
            stop = start + epoch["count"]
            rows = []
            for config in variants:
                frames = max(epoch["count"] // 128, 1)
                masks, offsets = config_arrays(config, frames)
                result = fm.run_epoch(self.adc_i[start:stop], self.adc_q[start:stop], window=WINDOW,
                                      mask_enable=masks, offset=offsets)
                if len(result.outputs) < needed:
                    raise ValueError("%s: epoch %d needs %d outputs, the model gives %d"
                                     % (self.name, index, needed, len(result.outputs)))
                epoch["results"].append(result)
                rows.append(result.outputs[:needed])
            for first in range(len(rows)):
                for second in range(first + 1, len(rows)):
                    if np.array_equal(rows[first], rows[second]):
                        raise ValueError("%s: epoch %d variants %d and %d give the same outputs"
                                         % (self.name, index, first, second))
            epoch["offset"] = len(self.outputs)
            for row in rows:
                for value in row:
                    self.outputs.append((int(value[0]) & 0xFFF, int(value[1]) & 0xFFF))

    # Status that an update loads, None where the specification leaves it open
    def status_at(self, update_time, strict):
        if strict == "exact":
            return self.exact_status(update_time)
        edge = edge_before(update_time)
        earliest = edge - STATUS_PERIOD - STATUS_SLACK
        status, reasons = self.core_status(edge, earliest)
        zeros = [0 if node in STATUS_NODES else None for node in range(NODES)]

        # A reset inside the window leaves either the old or the cleared status
        for fall, rise, which in self.pulses:
            if fall > update_time or rise < edge_time(earliest) - 3 * RING_PERIOD:
                continue
            if which & CORE:
                before = self.status_before(fall)
                if before != zeros or status != zeros:
                    reasons.append("a core reset released at %.1f ns" % rise)
                    status = [None] * NODES
            if which & RING and status != zeros:
                reasons.append("a ring reset released at %.1f ns" % rise)
                status = [None] * NODES

        if reasons and (strict == "flags" or (strict and status[CADENCE] is None)):
            raise ValueError("%s: status loaded at edge %d is unsettled by %s" % (self.name, edge, ", ".join(reasons)))
        return status

    # Status from the send edges themselves. Each core sends the counts it
    # holds at edge R + 1 + 256k, R being the first edge with rst_n high, one
    # edge for the reset synchronizer. A read is refused unless every send
    # and every frame completion lies clear of the uncertainty around it.
    def exact_status(self, update_time):
        edge = edge_before(update_time)
        releases = [release for release in self.core_releases if release <= edge]
        if not releases:
            raise ValueError("%s: exact status read at edge %d before any core release" % (self.name, edge))
        release = releases[-1]
        sends = [release + STATUS_PHASE + STATUS_PERIOD * index
                 for index in range(1, (edge - release) // STATUS_PERIOD + 1)]
        sends = [send for send in sends if send <= edge]
        if not sends or sends[-1] + CAPTURE_EDGES + STATUS_JITTER >= edge:
            raise ValueError("%s: exact status read at edge %d is too close to a status send" % (self.name, edge))
        send = sends[-1]
        for fall, rise, which in self.pulses:
            if fall < update_time and rise > edge_time(send) - 3 * RING_PERIOD:
                raise ValueError("%s: a reset lies between the status send at edge %d and its read" % (self.name, send))
        status = [None] * NODES
        errors = [cadence for cadence in self.cadence_edges if release < cadence]
        if [cadence for cadence in errors if abs(cadence - send) <= STATUS_JITTER + 1]:
            raise ValueError("%s: a cadence error lies near the status send at edge %d" % (self.name, send))
        status[CADENCE] = min(len([cadence for cadence in errors if cadence < send]), 255)
        running = [epoch for epoch in self.epochs if release < epoch["a0"] <= send < epoch["stop"] - 1]
        if not running:
            raise ValueError("%s: no epoch runs at the status send at edge %d" % (self.name, send))
        epoch = running[-1]
        done = [epoch["a0"] + STATUS_PERIOD * frame + FLAGS_DONE for frame in range(epoch["count"] // 128)]
        if [finish for finish in done if abs(finish - send) <= STATUS_JITTER]:
            raise ValueError("%s: a frame completes near the status send at edge %d" % (self.name, send))
        complete = [frame for frame, finish in enumerate(done) if finish < send]
        if not complete:
            raise ValueError("%s: no frame is complete at the status send at edge %d" % (self.name, send))
        counts = set(tuple(int(value) for value in result.flag_counts[complete[-1]]) for result in epoch["results"])
        if len(counts) != 1:
            raise ValueError("%s: the variants disagree on the flag counts at edge %d" % (self.name, send))
        flags = counts.pop()
        for bank in range(4):
            status[4 + 3 * bank] = flags[bank]
        return status

    # Status just before a reset falls, unknown if another reset is near
    def status_before(self, fall):
        edge = edge_before(fall) - 2
        earliest = edge - STATUS_PERIOD - STATUS_SLACK
        for other_fall, other_rise, which in self.pulses:
            if other_fall < fall and other_rise >= edge_time(earliest) - 3 * RING_PERIOD:
                return [None] * NODES
        return self.core_status(edge, earliest)[0]

    # Status of the core at an edge from its own counts
    def core_status(self, edge, earliest):
        status = [None] * NODES
        reasons = []
        releases = [release for release in self.core_releases if release <= edge]
        if not releases:
            return status, ["no core release yet"]
        errors = [cadence for cadence in self.cadence_edges if releases[-1] < cadence <= edge]
        moving = [cadence for cadence in errors if earliest - 2 <= cadence]
        if moving:
            reasons.append("a cadence error at edge %d" % moving[0])
        else:
            status[CADENCE] = min(len(errors), 255)

        current = [epoch for epoch in self.epochs if releases[-1] < epoch["a0"] <= edge]
        values = set()
        reason = None
        if not current:
            if errors:
                reason = "no epoch running after a cadence error"
            else:
                values.add((0, 0, 0, 0))
        elif current[-1]["stop"] <= edge:
            epoch = current[-1]
            if epoch["cause"] != "cadence" or earliest - TAKE_MARGIN <= epoch["stop"]:
                reason = "no epoch running"
            else:
                kept, reason = self.counts_after(self.epochs.index(epoch), releases[-1])
                values |= kept
        else:
            epoch = current[-1]
            high = (edge - epoch["a0"] - FLAGS_DONE - TAKE_MARGIN) // 256
            low = (earliest - epoch["a0"] - FLAGS_DONE + TAKE_MARGIN) // 256
            for frame in range(low, high + 1):
                if frame < 0:
                    if epoch["restart"] in self.core_releases:
                        values.add((0, 0, 0, 0))
                    else:
                        kept, before = self.counts_after(self.epochs.index(epoch) - 1, releases[-1])
                        values |= kept
                        reason = reason or before
                    continue
                for result in epoch.get("results", []):
                    if frame >= len(result.flag_counts):
                        reason = "frame %d not computed" % frame
                        continue
                    values.add(tuple(int(value) for value in result.flag_counts[frame]))
            if reason is None and len(values) != 1:
                reason = "frames %d to %d with counts %s" % (low, high, sorted(values))
        if reason is not None:
            reasons.append("flags: " + reason)
        else:
            flags = values.pop()
            for bank in range(4):
                status[4 + 3 * bank] = flags[bank]
        return status, reasons

    # Counts that a cadence error leaves in the core, from the epoch's last
    # complete frame, or from the epoch before if it completed none
    def counts_after(self, index, release):
        if index < 0 or self.epochs[index]["a0"] <= release:
            return {(0, 0, 0, 0)}, None
        epoch = self.epochs[index]
        if epoch["cause"] != "cadence":
            return set(), "frames of the epoch before"
        surely = (epoch["stop"] - TAKE_MARGIN - epoch["a0"] - FLAGS_DONE) // 256
        maybe = (epoch["stop"] + TAKE_MARGIN - epoch["a0"] - FLAGS_DONE) // 256
        if surely != maybe:
            return set(), "a frame that completes near the cadence error of edge %d" % (epoch["stop"] - 1)
        if surely < 0:
            if epoch["restart"] in self.core_releases:
                return {(0, 0, 0, 0)}, None
            return self.counts_after(index - 1, release)
        values = set()
        for result in epoch.get("results", []):
            if surely >= len(result.flag_counts):
                return set(), "frame %d not computed" % surely
            values.add(tuple(int(value) for value in result.flag_counts[surely]))
        if len(values) != 1:
            return set(), "the last frame before the cadence error of edge %d" % (epoch["stop"] - 1)
        return values, None

    # Ring contents and the bytes that each readout must show
    def ring_expectations(self):
        shift = [0] * NODES
        known = [True] * NODES
        for command in self.commands:
            op = command["op"]
            if op == OP_STEP_RESET and command["byte"] is not None:
                shift = [command["byte"]] + shift[:-1]
                known = [True] + known[:-1]
            if op in (OP_WRITE, OP_WRITE_RESET, OP_READ, OP_STEP_RESET):
                if op in (OP_WRITE, OP_WRITE_RESET):
                    shift = list(command["image"])
                    known = [True] * NODES
                status = self.status_at(command["update"], command.get("strict", False))
                for node in STATUS_NODES:
                    shift[node] = 0 if status[node] is None else status[node]
                    known[node] = status[node] is not None
            if op == OP_STEPS:
                command["images"] = []
                for (shift_flag, update_flag, byte), time in zip(command["steps"], command["times"]):
                    if shift_flag:
                        shift = [byte] + shift[:-1]
                        known = [True] + known[:-1]
                    elif update_flag:
                        command["images"].append(list(shift))
                        status = self.status_at(time, command["strict"])
                        for node in STATUS_NODES:
                            shift[node] = 0 if status[node] is None else status[node]
                            known[node] = status[node] is not None
            if op == OP_TEST_RING:
                shift = [0] * NODES
                known = [True] * NODES
            if op in (OP_READ, OP_SHIFT):
                command["expect"] = (list(shift), [0xFF if flag else 0 for flag in known])
                shift = list(command["restore"] if op == OP_READ else command["image"])
                known = [True] * NODES
            if op in (OP_WRITE_RESET, OP_RESET, OP_STEP_RESET) and command["which"] & RING:
                shift = [0] * NODES
                known = [True] * NODES
                if op == OP_RESET and command["first"] is not None:
                    shift[0] = command["first"][1]
                    shift[1] = command["first"][0]

    # Check that a wrong configuration would show at the outputs
    def discriminate(self, index, others):
        epoch = self.epochs[index]
        start = epoch["n0"]
        stop = start + epoch["count"]
        trace = fm.run_epoch(self.adc_i[start:stop], self.adc_q[start:stop], window=WINDOW, trace=True).traces
        last_frame = (fm.FIRST_OUTPUT + epoch["needed"] - 1) // 128

        def masks(config):
            frames = len(trace["logpow"])
            enables, offsets = config_arrays(config, frames)
            flags = []
            for frame in range(frames):
                bank_flags = fm.detect(trace["logpow"][frame], trace["median"][frame], frame, WINDOW, offsets[frame])
                flags.append(fm.to_subbands(bank_flags))
            empty = np.zeros(256, dtype=np.int64)
            result = []
            for frame in range(min(last_frame + 1, len(flags) - 1)):
                before = flags[frame - 1] if frame > 0 else empty
                result.append(fm.mask(before, flags[frame], flags[frame + 1], enables[frame]))
            return np.array(result)

        accepted = [masks(config) for config in epoch["variants"]]
        for other in others:
            wrong = masks(other)
            for variant, right in enumerate(accepted):
                if np.array_equal(wrong, right):
                    raise ValueError("%s: epoch %d cannot tell %s from variant %d" % (self.name, index, describe(other), variant))

    # Command words
    def words(self):
        lines = []
        for epoch in self.epochs:
            lines.append((OP_EPOCH, 0, (epoch["n0"] << 72) | (epoch["needed"] << 48) | (epoch["offset"] << 24)
                          | len(epoch["variants"])))
        for command in self.commands:
            if "expect" in command:
                self.image_index(*command["expect"])
            for key in ("image", "restore"):
                if key in command:
                    self.image_index(command[key])
            if command["op"] == OP_RESET and command["first"] is not None:
                self.image_index(self.first_access_image(command))
            if command["op"] == OP_TEST_RING:
                self.image_index([0] * NODES)
        for image, mask in self.images:
            lines.append((OP_IMAGE, 0, pack_image(image)))
            if mask is not None:
                lines.append((OP_MASK, 0, pack_image(mask)))
        for command in self.commands:
            op = command["op"]
            cycle = command["cycle"]
            if op == OP_PHASE:
                value = int.from_bytes(command["text"].encode("ascii"), "big")
                lines.append((OP_PHASE, value >> 96, value & ((1 << 96) - 1)))
            elif op == OP_WRITE:
                lines.append((op, cycle, self.image_index(command["image"])))
            elif op in (OP_READ, OP_SHIFT):
                source = self.image_index(command["restore"] if op == OP_READ else command["image"])
                check = self.image_index(*command["expect"])
                lines.append((op, cycle, (check << 16) | source))
            elif op == OP_TEST_RING:
                lines.append((op, cycle, (self.image_index([0] * NODES) << 16) | self.image_index(command["image"])))
            elif op == OP_STEPS:
                value = len(command["steps"]) << 92
                for index, (shift_flag, update_flag, byte) in enumerate(command["steps"]):
                    value |= ((shift_flag << 9) | (update_flag << 8) | byte) << (10 * index)
                lines.append((op, cycle, value))
            elif op == OP_STEP_RESET:
                byte = 0 if command["byte"] is None else (0x100 | command["byte"])
                lines.append((op, cycle, (ps(command["length"]) << 64) | ((ps(command["delay"]) & 0xFFFFFFFF) << 32)
                              | (command["which"] << 16) | byte))
            elif op == OP_WRITE_RESET:
                image = self.image_index(command["image"])
                lines.append((op, cycle, (ps(command["length"]) << 64) | ((ps(command["delay"]) & 0xFFFFFFFF) << 32)
                              | (image << 20) | (command["which"] << 16)))
            elif op == OP_RESET:
                first = 0
                image = 0
                if command["first"] is not None:
                    first = 1
                    image = self.image_index(self.first_access_image(command))
                lines.append((op, cycle, (ps(command["length"]) << 64) | ((ps(command["delay"]) & 0xFFFFFFFF) << 32)
                              | (image << 20) | (first << 18) | (command["which"] << 16)))
        lines.append((OP_END, self.end_cycle, 0))
        return lines

    # Bytes for the first access after a ring reset: node 2 holds the byte
    # registered at the first edge, which must be ignored
    def first_access_image(self, command):
        first, second = command["first"]
        return [second, first, 0xA5] + [0] * (NODES - 3)

    def finish(self):
        # Reads added after the expectations must not move any epoch
        saved = self.epochs
        self.plan()
        moved = [(epoch["n0"], epoch["a0"], epoch["count"], epoch["stop"]) for epoch in self.epochs]
        if moved != [(epoch["n0"], epoch["a0"], epoch["count"], epoch["stop"]) for epoch in saved]:
            raise ValueError("%s: commands added after the expectations moved the epochs" % self.name)
        self.epochs = saved
        self.ring_expectations()
        body = self.words()
        if len(self.images) > 256:
            raise ValueError("%s: more than 256 ring images" % self.name)
        header = (OP_HEADER, len(self.sample_edges), (len(self.outputs) << 72) | ((len(body) + 1) << 48)
                  | (self.end_cycle << 24))
        self.lines = [header] + body

    def write_files(self, directory, command_line):
        os.makedirs(directory, exist_ok=True)
        note = "// Generated by %s, do not edit\n" % command_line
        paths = []
        path = os.path.join(directory, "%s_cmd.hex" % self.name)
        with open(path, "w") as handle:
            handle.write(note)
            handle.write("// op, cycle and fields, one command a line\n")
            for op, cycle, fields in self.lines:
                handle.write("%032x\n" % ((op << 120) | (cycle << 96) | fields))
        paths.append((path, len(self.lines)))
        path = os.path.join(directory, "%s_in.hex" % self.name)
        with open(path, "w") as handle:
            handle.write(note)
            handle.write("// marker, edges since the previous sample, adc_i, adc_q\n")
            previous = 0
            for index, edge in enumerate(self.sample_edges):
                word = (1 << 40) | ((edge - previous) << 24) | ((int(self.adc_i[index]) & 0xFFF) << 12) | (int(self.adc_q[index]) & 0xFFF)
                previous = edge
                handle.write("%011x\n" % word)
        paths.append((path, len(self.sample_edges)))
        path = os.path.join(directory, "%s_out.hex" % self.name)
        with open(path, "w") as handle:
            handle.write(note)
            handle.write("// marker, cor_i, cor_q by epoch and variant\n")
            for value_i, value_q in self.outputs:
                handle.write("%07x\n" % ((1 << 24) | (value_i << 12) | value_q))
        paths.append((path, len(self.outputs)))
        return paths


def pack_image(image):
    value = 0
    for node in range(NODES):
        value |= (image[node] & 0xFF) << (8 * node)
    return value


def ps(nanoseconds):
    return int(round(nanoseconds * 1000.0))


# Scenario helpers

def frame_start(case, epoch, frame):
    return case.epochs[epoch]["a0"] + 256 * frame


def output_end(case, epoch, frame):
    return case.epochs[epoch]["a0"] + 256 * frame + fm.FRAME_TO_OUTPUT


def safe_write_reset(case, cycle, config, which, delay_ns, length_ns=MIN_RESET_NS):
    first = ring_negedge_after(command_time(cycle))
    update = first + 15.5 * RING_PERIOD
    for attempt in range(40):
        try:
            clear_of_edges(update + delay_ns, "fall")
            clear_of_edges(update + delay_ns + length_ns, "rise")
            break
        except ValueError:
            delay_ns += 0.3
    case.write_reset(cycle, config, which, delay_ns, length_ns)
    return delay_ns


def safe_reset(case, cycle, which, delay_ns, length_ns=MIN_RESET_NS):
    start = command_time(cycle)
    for attempt in range(40):
        try:
            clear_of_edges(start + delay_ns, "fall")
            clear_of_edges(start + delay_ns + length_ns, "rise")
            break
        except ValueError:
            delay_ns += 0.3
    case.reset(cycle, which, delay_ns, length_ns)
    return delay_ns


def core_release_edge(cycle, delay_ns, length_ns=MIN_RESET_NS):
    return first_edge_after(command_time(cycle) + delay_ns + length_ns)


def aligned_core_reset(case, cycle, delay_ns=2.0):
    # Move the reset by one cycle until a sample falls exactly 264 edges after release
    edges = set(case.sample_edges)
    for shift in range(4):
        release = core_release_edge(cycle + shift, delay_ns)
        if release + SWEEP in edges and release + SWEEP - 2 in edges:
            safe_reset(case, cycle + shift, CORE, delay_ns)
            return cycle + shift
    raise ValueError("%s: no reset cycle near %d puts a sample at edge 264" % (case.name, cycle))


def burst_signal(case, seed, rms, bursts_by_epoch):
    # Noise over the whole stream, bursts placed by epoch sample index
    count = len(case.sample_edges)
    signal = fm.noise(count, rms, seed)
    for epoch, bursts in bursts_by_epoch.items():
        base = case.epochs[epoch]["n0"]
        for subband, amplitude, first_frame, last_frame in bursts:
            start = base + int(round(first_frame * 128))
            stop = base + int(round(last_frame * 128))
            signal = signal + gated(fm.tone(count, subband, amplitude, phase=0.3 * subband), start, stop)
    return signal


def epoch_signal(case, seed, rms, bursts_by_epoch):
    case.signal(burst_signal(case, seed, rms, bursts_by_epoch))


def safe_step_reset(case, cycle, byte, which, delay_ns, length_ns=MIN_RESET_NS):
    first = ring_negedge_after(command_time(cycle))
    update = first + (RING_PERIOD if byte is not None else 0.0) + 1.5 * RING_PERIOD
    for attempt in range(40):
        try:
            clear_of_edges(update + delay_ns, "fall")
            clear_of_edges(update + delay_ns + length_ns, "rise")
            break
        except ValueError:
            delay_ns += 0.3
    case.step_reset(cycle, byte, which, delay_ns, length_ns)
    return first, update + delay_ns + length_ns


def frame_timeline(case, epoch, initial, updates, frames):
    # Configuration of each frame from updates at known times; an update whose
    # transfer may end on either side of a take edge is refused
    a0 = case.epochs[epoch]["a0"]
    masks = []
    offsets = []
    for frame in range(frames):
        for take, field in ((F_EDGE, "offset"), (MASK_TAKE, "mask")):
            edge = a0 + 256 * frame + take
            current = initial
            for update_time, config in updates:
                if update_time + TRANSFER_NS + TAKE_MARGIN * PERIOD < edge_time(edge):
                    current = config
                elif update_time - TAKE_MARGIN * PERIOD < edge_time(edge):
                    raise ValueError("%s: update at %.1f ns may land on either side of edge %d" % (case.name, update_time, edge))
            if field == "offset":
                offsets.append(current.offset)
            else:
                masks.append(current.mask)
    return FrameConfig(masks, offsets)


def update_times(case, op=OP_WRITE):
    case.schedule()
    return {command["cycle"]: command["update"] for command in case.commands if command["op"] == op}


def stable_reads(case, epoch, first_cycle, last_cycle, restore, count, spacing=200, nonzero=False):
    # Place reads where the flag counts of every candidate frame agree
    placed = []
    cycle = first_cycle
    while cycle <= last_cycle and len(placed) < count:
        update = ring_negedge_after(command_time(cycle)) + 1.5 * RING_PERIOD
        try:
            status = case.status_at(update, "flags")
        except ValueError:
            cycle += 16
            continue
        if nonzero and 0 in [status[node] for node in STATUS_NODES[1:]]:
            cycle += 16
            continue
        case.read(cycle, restore)
        placed.append(cycle)
        cycle += spacing
    if len(placed) < count:
        raise ValueError("%s: found %d settled flag reads between cycles %d and %d, %d wanted"
                         % (case.name, len(placed), first_cycle, last_cycle, count))
    return placed


# Interferers as (subband, amplitude, first frame, last frame) of an epoch.
# The warm-up ones would raise flags if the warm-up rule were broken.
WARMUP_BURSTS = [
    (60.0, 1800.0, 5.3, 7.6),
    (0.0, 1500.0, 12.5, 14.5),
    (254.5, 1200.0, 20.2, 21.9),
    (130.0, 1600.0, 31.2, 33.0),
    (250.5, 1300.0, 34.5, 36.5),
]

LATE_BURSTS = [
    (0.0, 1500.0, 38.5, 40.5),
    (255.0, 1200.0, 40.75, 41.4),
    (1.0, 1000.0, 42.25, 44.5),
    (255.5, 1400.0, 44.6, 45.4),
    (120.3, 700.0, 37.0, 200.0),
    (200.7, 900.0, 38.0, 39.0),
    (200.7, 900.0, 41.0, 42.0),
    (200.7, 900.0, 44.0, 45.0),
    (88.0, 1100.0, 38.2, 60.0),
]

# Weaker tones whose excess over the median falls between the tested offsets
LADDER = [(17.0 + 24.3 * index, 120.0 + 32.0 * index, 38.0 + 0.27 * index, 60.0) for index in range(10)]

SHORT_BURSTS = [
    (0.0, 1500.0, 38.5, 39.5),
    (255.0, 1200.0, 39.75, 40.4),
    (1.0, 1000.0, 38.25, 40.5),
    (120.3, 700.0, 38.0, 200.0),
    (200.7, 900.0, 38.0, 39.0),
    (88.0, 1100.0, 39.2, 60.0),
] + LADDER

LAST_FRAME = FIRST_FLAG + 3

CA = Config(1, (0x05FF, 0x0700, 0x06F0, 0x050F))
CB = Config(1, (0x0700, 0x05FF, 0x050F, 0x06F0))


def observe_until(case, epoch):
    return output_end(case, epoch, LAST_FRAME) + 10


def restream(case, breaks=None):
    case.sample_edges = []
    case.stream(1, case.end_cycle // 2, breaks=breaks)
    case.plan()


# Runs

def case_workload():
    case = Case("workload")
    case.end(13800)
    case.stream(1, 13800 // 2)
    case.phase(300, "sustained run")
    case.plan()
    epoch_signal(case, 11, 200.0, {0: WARMUP_BURSTS + LATE_BURSTS + LADDER})
    case.expect()
    case.discriminate(0, [ZERO_CONFIG, Config(0)])
    return case


def case_ring():
    case = Case("ring")
    config = Config(1, (0x1800, 0x0C00, 0x2000, 0x1400), 0x2A)
    unmasked = Config(0, config.offset, 0x15)
    case.end(14000)
    case.stream(1, 14000 // 2)
    case.phase(300, "write config")
    case.write(400, config)
    case.phase(480, "read back")
    case.read(500, config)
    case.plan()
    a0 = case.epochs[0]["a0"]

    # Clear the mask enable for two frames, then set it again
    off_cycle = a0 + 256 * 42 + 85
    on_cycle = a0 + 256 * 44 + 85
    case.phase(off_cycle - 10, "mask cleared")
    case.write(off_cycle, unmasked)
    case.phase(on_cycle - 10, "mask set")
    case.write(on_cycle, config)
    case.end(output_end(case, 0, 47) + 10)
    restream(case)
    times = update_times(case)
    frames = case.end_cycle // 256 + 2
    schedule = frame_timeline(case, 0, RESET_CONFIG, [(times[400], config), (times[off_cycle], unmasked),
                                                     (times[on_cycle], config)], frames)
    case.configs = {0: [schedule]}
    epoch_signal(case, 12, 200.0, {0: WARMUP_BURSTS + LATE_BURSTS + LADDER})
    case.expect()
    constant = FrameConfig([1] * frames, schedule.offsets)
    case.discriminate(0, [RESET_CONFIG, ZERO_CONFIG, constant])
    case.phase(frame_start(case, 0, FIRST_FLAG + 1), "flag counts")
    stable_reads(case, 0, frame_start(case, 0, FIRST_FLAG + 1), off_cycle - 100, config, 1)
    case.read(on_cycle - 150, unmasked, strict=False)
    return case


def case_reset_core():
    case = Case("reset_core")
    config = Config(1, (0x0E00, 0x1400, 0x0D80, 0x1200))
    case.end(20000)
    case.stream(1, 20000 // 2)
    case.phase(300, "write config")
    case.write(400, config)
    case.phase(3800, "core reset")
    aligned_core_reset(case, 3900)
    case.plan()
    case.end(observe_until(case, 1))
    restream(case)
    case.configs = {0: [config], 1: [config]}
    epoch_signal(case, 14, 200.0, {0: WARMUP_BURSTS, 1: WARMUP_BURSTS + SHORT_BURSTS})
    case.expect()
    case.discriminate(1, [RESET_CONFIG, ZERO_CONFIG])
    second = case.epochs[1]["a0"]
    case.phase(second + 300, "counts cleared")
    case.read(second + 320, config, strict="flags")
    case.phase(frame_start(case, 1, FIRST_FLAG), "flag counts")
    stable_reads(case, 1, frame_start(case, 1, FIRST_FLAG), case.end_cycle - 300, config, 1)
    return case


def case_reset_ring():
    case = Case("reset_ring")
    config = Config(1, (0x1100, 0x0F00, 0x1300, 0x0E80), 0x11)
    case.end(20000)
    case.stream(1, 20000 // 2, breaks={200: 3})
    case.phase(300, "write config")
    case.write(400, config)
    case.plan()
    second = case.epochs[1]["a0"]
    case.end(observe_until(case, 1))
    restream(case, breaks={200: 3})
    reset_cycle = second + 3700
    case.phase(reset_cycle - 10, "ring reset")
    case.reset(reset_cycle, RING, first_access=(0x3C, 0xC3))
    case.phase(reset_cycle + 40, "cleared ring")
    case.shift(reset_cycle + 60, [0] * NODES)
    case.plan()
    case.configs = {0: [config], 1: [config]}
    epoch_signal(case, 15, 200.0, {1: WARMUP_BURSTS + SHORT_BURSTS})
    case.expect()
    case.discriminate(1, [RESET_CONFIG, ZERO_CONFIG])
    case.phase(reset_cycle + 340, "status resent")
    case.write(reset_cycle + 360, config, strict="flags")
    case.shift(reset_cycle + 440, config.image())
    return case


def sweep(case, first_cycle, count, kinds, delays):
    # One reset a position, after one update or after two since the last reset
    cycle = first_cycle
    for index in range(count):
        even = (index // len(kinds)) % 2 == 1
        kind = kinds[index % len(kinds)]
        if even:
            case.steps(cycle, [(1, 0, (0x37 * index) & 0xFF), (0, 1, 0)])
            cycle += 40
        first, rise = safe_step_reset(case, cycle, (0x59 * index + 0x21) & 0xFF, kind, delays[index])
        cycle = int(math.ceil((rise + 10 * RING_PERIOD) / PERIOD))
    return cycle


def case_sweep_ring():
    case = Case("sweep_ring")
    count = 40
    delays = [-20.0 + 4.3 * index for index in range(count)]
    case.end(20000)
    case.stream(1, 20000 // 2)
    case.phase(300, "ring resets")
    cycle = sweep(case, 400, count, (RING,), delays)
    case.phase(cycle, "last position")
    case.write(cycle, CA)
    safe_write_reset(case, cycle + 90, CB, RING, 47.0)
    case.plan()
    if cycle + 250 > frame_start(case, 0, FIRST_FLAG - 10):
        raise ValueError("sweep_ring: the sweep runs past the warm-up")
    case.end(observe_until(case, 0))
    restream(case)
    case.configs = {0: [CA, CB]}
    epoch_signal(case, 17, 200.0, {0: WARMUP_BURSTS + SHORT_BURSTS})
    case.expect()
    case.discriminate(0, [RESET_CONFIG, ZERO_CONFIG] + mixtures(CA, CB))
    return case


def case_sweep_reset():
    case = Case("sweep_reset")
    count = 48
    delays = [-20.0 + 3.6 * index for index in range(count)]
    # The late sample falls in the first epoch, so the cadence count is 1
    # until the first core reset of the sweep clears it
    breaks = {200: 3}
    case.end(24000)
    case.stream(1, 24000 // 2, breaks=breaks)
    case.phase(700, "core and both")
    cycle = sweep(case, 700, count, (CORE, BOTH), delays)
    case.phase(cycle, "ring then core")
    case.write(cycle, CB)
    safe_reset(case, cycle + 100, RING, 1.3)
    safe_reset(case, cycle + 160, CORE, 2.1)
    case.plan()
    if not case.cadence_edges or case.cadence_edges[0] >= 700:
        raise ValueError("sweep_reset: no cadence error before the sweep")
    last = len(case.epochs) - 1

    # Read the cleared ring by shifting alone, since an update would load
    # the cleared shift bytes into the core. CA goes into the shift bytes,
    # where it must stay until the status read after the last checked output.
    a0 = case.epochs[last]["a0"]
    case.phase(a0 + 300, "ring cleared")
    case.shift(a0 + 320, CA.image())
    status_cycle = observe_until(case, last)
    case.phase(status_cycle - 10, "count cleared")
    case.read(status_cycle, CA, strict=True)
    case.end(status_cycle + 80)
    restream(case, breaks=breaks)
    last = len(case.epochs) - 1
    frames = case.end_cycle // 256 + 2
    schedule = frame_timeline(case, last, RESET_CONFIG, [(update_times(case, OP_READ)[status_cycle], CA)], frames)
    if set(schedule.offsets[:LAST_FRAME + 2]) != {RESET_CONFIG.offset} or set(schedule.masks[:LAST_FRAME + 2]) != {1}:
        raise ValueError("sweep_reset: the status read changes a checked frame")
    case.configs = {index: [RESET_CONFIG] for index in range(len(case.epochs))}
    case.configs[last] = [schedule]
    epoch_signal(case, 16, 200.0, {last: WARMUP_BURSTS + SHORT_BURSTS})
    case.expect()
    case.discriminate(last, [CA, CB, ZERO_CONFIG])
    return case


def case_sweep_status():
    case = Case("sweep_status")
    count = 20
    case.end(15000)
    case.stream(1, 15000 // 2, breaks={150: 3})
    case.plan()
    start = case.epochs[1]["a0"] + 100
    case.phase(start - 10, "status resets")
    cycle = start
    # A period of 441 cycles moves each reset 71 cycles back in the status period
    for index in range(count):
        safe_reset(case, cycle, RING, (index * 2.37) % PERIOD)
        case.read(cycle + 345, ZERO_CONFIG, strict=True)
        cycle += 441
    case.end(cycle + 200)
    restream(case, breaks={150: 3})
    if case.end_cycle > frame_start(case, 1, FIRST_FLAG - 1):
        raise ValueError("sweep_status: the run goes past the warm-up")
    epoch_signal(case, 19, 200.0, {1: WARMUP_BURSTS})
    case.expect()
    return case


def case_update():
    case = Case("update")
    config = CA
    case.end(20000)
    case.stream(1, 20000 // 2)
    case.phase(300, "write config")
    case.write(400, config)
    # The next update acts inside a core reset, one more acts right after the
    # release, and a third follows two ring cycles later with a shift between
    # them that also raises update
    case.phase(560, "update in reset")
    case.write_reset(600, CB, CORE, -30.0)
    case.plan()
    release = [command for command in case.commands if command["op"] == OP_WRITE_RESET][0]["rise"]
    case.steps(int(math.floor(release / PERIOD)), [(0, 1, 0), (1, 1, 0x5B), (0, 1, 0)], strict=True)
    case.plan()
    case.ring_expectations()
    steps = [command for command in case.commands if command["op"] == OP_STEPS][0]
    pulse = [command for command in case.commands if command["op"] == OP_WRITE_RESET][0]
    if not pulse["fall"] < pulse["update"] < pulse["rise"]:
        raise ValueError("update: the update does not act inside the core reset")
    if steps["times"][0] - pulse["rise"] > 8 * RING_PERIOD:
        raise ValueError("update: the second update comes too late after the release")
    final = config_of(steps["images"][-1])
    case.configs = {0: [config], 1: [final]}
    case.end(observe_until(case, 1))
    restream(case)
    epoch_signal(case, 20, 200.0, {1: WARMUP_BURSTS + SHORT_BURSTS})
    case.expect()
    case.discriminate(1, [config, CB, RESET_CONFIG] + bank_mixtures(CB, final) + bank_mixtures(config, final))
    return case


def case_cadence():
    case = Case("cadence")
    case.end(13400)
    # A sample three cycles late, one a cycle early, and a pause
    breaks = {2100: 3, 4200: 1, 6300: 40}
    case.stream(1, 13400 // 2, breaks=breaks)
    case.phase(300, "write config")
    case.write(400, RESET_CONFIG)
    case.plan()
    for index, edge in enumerate(case.cadence_edges):
        case.phase(edge + 380, "count %d" % (index + 1))
        case.read(edge + 400, RESET_CONFIG, strict=True)

    # Take the count to its limit with short epochs, each of one sample on
    # time and one late. The 255th and the 256th error leave 255.
    edge = case.sample_edges[-1] + 300
    for index in range(252):
        if index == 251:
            case.phase(edge - 20, "count saturated")
            case.read(edge - 600, RESET_CONFIG, strict=True)
        case.sample_edges += [edge, edge + 3]
        edge += 300 if index < 250 else 1000
    case.read(edge, RESET_CONFIG, strict=True)
    case.end(edge + 100)
    case.plan()
    if len(case.cadence_edges) != 256:
        raise ValueError("cadence: %d cadence errors, 256 wanted" % len(case.cadence_edges))
    bursts = {index: WARMUP_BURSTS for index in range(4)}
    epoch_signal(case, 21, 200.0, bursts)
    case.expect()
    return case


# Tones at subband centres that raise one flag each and keep every bank's
# count the same from frame to frame (one in bank 0, up to four in bank 3)
STEADY = [20.0, 61.0, 125.0, 102.0, 170.0, 38.0, 143.0, 31.0, 199.0, 235.0]
STEADY_AMPLITUDE = 220.0

C1 = Config(1, (0x0E00, 0x0D00, 0x0F00, 0x0C00))
C2 = Config(1, (0x1400, 0x1700, 0x1300, 0x1600))


def hovering(offsets, first_frame, last_frame, seed):
    # Tones whose excess over the median lies near each bank's offset. A tone
    # of amplitude 100 at a subband centre stands about 6,560 above the median
    # over this noise, and every doubling adds 2,048.
    generator = np.random.default_rng(seed)
    bursts = []
    for bank in range(4):
        amplitude = 100.0 * 2.0 ** ((offsets[bank] - 6560) / 2048.0)
        for index in range(16):
            subband = 4 * (1 + 4 * index) + bank
            bursts.append((float(subband), amplitude * generator.uniform(0.8, 1.25), first_frame, last_frame))
    return bursts


def check_boundary(case, index, wanted):
    # Count the flags decided within two of their threshold, where a median
    # or an offset one or two off would decide them the other way
    epoch = case.epochs[index]
    start = epoch["n0"]
    stop = start + epoch["count"]
    offsets = config_arrays(epoch["variants"][0], epoch["count"] // 128)[1]
    trace = fm.run_epoch(case.adc_i[start:stop], case.adc_q[start:stop], window=WINDOW, offset=offsets, trace=True).traces
    last_frame = (fm.FIRST_OUTPUT + epoch["needed"] - 1) // 128 + 1
    found = 0
    for frame in range(FIRST_FLAG, min(last_frame + 1, len(trace["logpow"]))):
        excess = trace["logpow"][frame] - trace["median"][frame] - offsets[frame].reshape(4, 1)
        found += int(((excess >= -1) & (excess <= 2)).sum())
    if found < wanted:
        raise ValueError("%s: epoch %d decides %d flags within two of the threshold, %d wanted" % (case.name, index, found, wanted))
    return found


def outputs_with_masks(trace, masks):
    # The model's inverse path from given masks
    overlap = fm.OverlapAdd()
    blocks = []
    for frame, mask in enumerate(masks):
        masked = fm.mask_bins(trace["bins"][frame], fm.to_banks(mask))
        blocks.append(overlap.add(frame, fm.radix4_inverse(fm.ifft64_inverse(masked))))
    return fm.output(np.concatenate(blocks)[fm.FIRST_OUTPUT:])


def check_stale_flags(case, old, new):
    # Flags that u_mask took in before the cadence error must not widen into
    # frame 0 of the next epoch. Take the last 64 of each bank as frame -1 and
    # check that the outputs would show them.
    epoch = case.epochs[old]
    trace = fm.run_epoch(case.adc_i[epoch["n0"]:epoch["n0"] + epoch["count"]],
                         case.adc_q[epoch["n0"]:epoch["n0"] + epoch["count"]], window=WINDOW,
                         offset=config_arrays(epoch["variants"][0], epoch["count"] // 128)[1], trace=True).traces
    taken = []
    for frame in range(len(trace["flag"])):
        for index in range(fm.POINTS):
            if epoch["a0"] + 256 * frame + F_EDGE + D_FLAG + 2 + 4 * index <= epoch["stop"] - 1:
                taken.append(trace["flag"][frame][:, index])
    stale = fm.to_subbands(np.array(taken[-fm.POINTS:]).T)
    epoch = case.epochs[new]
    result = epoch["results"][0]
    run = fm.run_epoch(case.adc_i[epoch["n0"]:epoch["n0"] + epoch["count"]],
                       case.adc_q[epoch["n0"]:epoch["n0"] + epoch["count"]], window=WINDOW,
                       offset=config_arrays(epoch["variants"][0], epoch["count"] // 128)[1], trace=True)
    masks = np.array(run.traces["mask"])
    masks[0] = fm.mask(stale, run.traces["flags"][0], run.traces["flags"][1], 1)
    wrong = outputs_with_masks(run.traces, masks)[:epoch["needed"]]
    differing = int(np.any(wrong != result.outputs[:epoch["needed"]], axis=1).sum())
    if differing < 2:
        raise ValueError("%s: flags kept from epoch %d would change %d outputs of epoch %d" % (case.name, old, differing, new))
    return differing


def case_restart():
    case = Case("restart")
    case.end(30000)
    case.stream(1, 30000 // 2)
    case.plan()
    late = case.epochs[0]["n0"] + int(round(47.3 * 128))
    breaks = {late: 3}
    restream(case, breaks=breaks)

    # Two updates, so that the request toggle is back at 0
    case.phase(40, "two updates")
    case.write(50, C1)
    case.write(120, C2)

    # Reset the core alone after an even number of transfers, so that the
    # held configuration must be sent again from the written flag
    case.plan()
    reset_cycle = frame_start(case, 1, 15)
    case.phase(reset_cycle - 10, "core reset")
    aligned_core_reset(case, reset_cycle)
    case.plan()
    case.end(output_end(case, 2, LAST_FRAME + 3) + 10)
    restream(case, breaks=breaks)
    if len(case.epochs) != 3 or case.epochs[0]["cause"] != "cadence" or case.epochs[1]["cause"] != "reset":
        raise ValueError("restart: the epochs are not the planned three")

    frames = case.end_cycle // 256 + 2
    times = update_times(case)
    schedule = frame_timeline(case, 0, RESET_CONFIG, [(times[50], C1), (times[120], C2)], frames)
    case.configs = {0: [schedule], 1: [C2], 2: [C2]}

    # A comb over every subband of bank 3 before the cadence error flags all
    # of that bank's bins in the last frames
    signal = burst_signal(case, 23, 200.0, {
        0: WARMUP_BURSTS + [(subband, STEADY_AMPLITUDE, 36.0, 60.0) for subband in STEADY],
        2: WARMUP_BURSTS + hovering(C2.offset, 36.0, 60.0, 8),
    })
    base = case.epochs[0]["n0"]
    stop = case.epochs[1]["n0"]
    comb = sum(fm.tone(len(signal), float(subband), 130.0, phase=0.01 * subband * subband) for subband in range(3, 256, 4))
    signal[base:stop] = signal[base:stop] + gated(comb, base + int(39.5 * 128), late + 512)[base:stop]

    # Start the next epoch at full scale, so that the bins of its frame 0,
    # which sees only the window's tail, are as large as they can be
    phases = np.random.default_rng(1030).uniform(0.0, 2.0 * np.pi, 128)
    signal[stop:stop + 128] = 2047.0 * np.exp(1j * phases) * (1 + 1j)
    case.signal(signal)
    case.expect()
    check_stale_flags(case, 0, 1)
    check_boundary(case, 2, 3)
    case.discriminate(0, [RESET_CONFIG, C1])
    case.discriminate(2, [RESET_CONFIG, C1] + bank_mixtures(RESET_CONFIG, C2))

    # Read the steady counts, then the counts that the cadence error leaves
    first = frame_start(case, 0, FIRST_FLAG + 3)
    case.phase(first - 10, "flag counts")
    stable_reads(case, 0, first, frame_start(case, 0, 45), C2, 3, spacing=200, nonzero=True)
    error = case.cadence_edges[0]
    case.phase(error + 330, "counts kept")
    case.read(error + 340, C2, strict="flags")
    updates = len([command for command in case.commands if command["op"] in (OP_WRITE, OP_READ)])
    if updates % 2:
        raise ValueError("restart: %d updates before the core reset, an even number wanted" % updates)
    return case


# Clipped tones in the warm-up as (subbands, amplitude, phase, phase step,
# first frame, frames). Single tones drive the twiddle products past 16 bits.
# The three tones 32 subbands apart meet in one butterfly block of the
# inverse transform, whose partial sums then leave 16 bits.
OVERLOAD = [
    ((39.0,), 5000.0, 0.4, 0.0, 1.0, 4.0),
    ((51.0,), 20000.0, 1.4, 0.0, 5.0, 4.0),
    ((8.0, 40.0, 72.0), 4000.0, 0.0, 2.0, 9.0, 8.0),
    ((99.0,), 20000.0, 3.4, 0.0, 17.0, 4.0),
    ((151.0,), 5000.0, 4.4, 0.0, 21.0, 4.0),
    ((199.0,), 20000.0, 5.4, 0.0, 25.0, 4.0),
    ((37.5,), 3000.0, 6.4, 0.0, 29.0, 8.0),
]

LOUD_BURSTS = [
    (0.0, 2500.0, 38.5, 40.5),
    (255.0, 2000.0, 40.75, 41.4),
    (130.0, 3000.0, 37.0, 60.0),
    (61.0, 1800.0, 38.0, 60.0),
]


# Exact threshold epoch. Noise-free tones at subband centres of bank 0 grow
# by THRESHOLD_RAMP units of log power a frame, so that a window holds
# distinct powers and its median is the power of the frame half a window back.
# Each tone then steps up by about the offset less that lag, settles within
# seven frames and stops eighteen frames after its step. The step is tuned
# until the excess over median plus offset stays within a few units of zero,
# so that a power, a median or a stored power one or two units off decides
# flags the other way.
THRESHOLD_FRAMES = 76
THRESHOLD_RAMP = 16.0
THRESHOLD_BASE = 40.0
THRESHOLD_STEPS = [30 + 2 * index for index in range(14)]
THRESHOLD_SETTLE = 7
THRESHOLD_HOLD = 18
THRESHOLD_TARGET = 0.0
THRESHOLD_SEEDS = 24


def smooth_step(index, at, width):
    position = np.clip((index - at) / width, 0.0, 1.0)
    return 0.5 - 0.5 * np.cos(np.pi * position)


def threshold_signal(count, tones):
    index = np.arange(count, dtype=np.float64)
    growth = 2.0 ** (index * THRESHOLD_RAMP / (2048.0 * fm.HOP))
    signal = np.zeros(count, dtype=complex)
    for subband, step_frame, ratio, phase in tones:
        start = fm.HOP * step_frame
        amplitude = THRESHOLD_BASE * growth * (1.0 + (ratio - 1.0) * smooth_step(index, start, 2.0 * fm.HOP))
        amplitude = amplitude * (1.0 - smooth_step(index, start + THRESHOLD_HOLD * fm.HOP, 2.0 * fm.HOP))
        signal = signal + amplitude * np.exp(1j * (2.0 * np.pi * subband * index / fm.SUBBANDS + phase))
    return signal


def emission_index(point):
    return int(np.nonzero(fm.bitrev6(np.arange(fm.POINTS)) == point)[0][0])


def tune_threshold(count, seed):
    # Move each step until the mean excess in its settled frames is near zero
    lag = WINDOW // 2
    phases = np.random.default_rng(seed).uniform(0.0, 2.0 * np.pi, len(THRESHOLD_STEPS))
    ratio = 2.0 ** ((fm.DEFAULT_OFFSET - lag * THRESHOLD_RAMP) / 2048.0)
    tones = [(4.0 * (5 + 4 * index), step, ratio, phases[index]) for index, step in enumerate(THRESHOLD_STEPS)]
    for attempt in range(4):
        adc_i, adc_q = fm.to_adc(threshold_signal(count, tones))
        trace = fm.run_epoch(adc_i, adc_q, window=WINDOW, trace=True).traces
        excess = trace["logpow"] - trace["median"] - fm.DEFAULT_OFFSET
        tuned = []
        for subband, step, ratio, phase in tones:
            settled = excess[step + THRESHOLD_SETTLE:step + lag, 0, emission_index(int(subband) // 4)]
            tuned.append((subband, step, ratio * 2.0 ** (-(settled.mean() - THRESHOLD_TARGET) / 2048.0), phase))
        tones = tuned
    return tones


def history_windows(logpow):
    # Window of every frame in slot order, as the history holds it
    windows = []
    history = np.zeros(logpow.shape[1:] + (WINDOW,), dtype=np.int64)
    for frame in range(len(logpow)):
        history[..., frame % WINDOW] = logpow[frame]
        windows.append(history.copy())
    return np.array(windows)


def threshold_faults(trace, outputs, needed):
    # Outputs changed by faults of bank 0's decision: a power or a median with
    # one of its low bits inverted, and one bit of the powers that one half of
    # one history macro holds stuck, as a stuck write mask bit would leave it
    logpow = trace["logpow"]
    median = trace["median"]
    frames = len(logpow)
    offsets = np.full((frames, 4), fm.DEFAULT_OFFSET, dtype=np.int64)
    reference = outputs[:needed]
    right = [fm.detect(logpow[frame], median[frame], frame, WINDOW, offsets[frame]) for frame in range(frames)]

    def changed(power, middle):
        flags = []
        for frame in range(frames):
            bank_power = logpow[frame].copy()
            bank_middle = median[frame].copy()
            bank_power[0] = power[frame][0]
            bank_middle[0] = middle[frame][0]
            flags.append(fm.detect(bank_power, bank_middle, frame, WINDOW, offsets[frame]))
        if all(np.array_equal(flags[frame], right[frame]) for frame in range(frames)):
            return 0
        subbands = [fm.to_subbands(flag) for flag in flags]
        empty = np.zeros(fm.SUBBANDS, dtype=np.int64)
        masks = [fm.mask(subbands[frame - 1] if frame > 0 else empty, subbands[frame], subbands[frame + 1], 1)
                 for frame in range(frames - 1)]
        wrong = outputs_with_masks(trace, masks)[:needed]
        return int(np.any(wrong != reference, axis=1).sum())

    found = {}
    for bit in range(3):
        found["power bit %d inverted" % bit] = changed(logpow ^ (1 << bit), median)
        found["median bit %d inverted" % bit] = changed(logpow, median ^ (1 << bit))
    windows = history_windows(logpow)
    rank = fm.NETWORK_INPUTS // 2 - 1
    for macro in range(WINDOW // 8):
        for half in range(2):
            slots = [8 * macro + 2 * word + half for word in range(4)]
            for bit in range(2):
                for stuck in (1, 0):
                    held = windows.copy()
                    for slot in slots:
                        if stuck:
                            held[..., slot] |= 1 << bit
                        else:
                            held[..., slot] &= ~(1 << bit)
                    # The current frame's power reaches the network from the transform
                    for frame in range(frames):
                        held[frame, ..., frame % WINDOW] = windows[frame, ..., frame % WINDOW]
                    middle = fm.sort_network(fm.pad_window(held))[..., rank]
                    name = "macro %d %s slots bit %d stuck at %d" % (macro, ("even", "odd")[half], bit, stuck)
                    found[name] = changed(logpow, middle)
    return found


def threshold_missing(found):
    # Every power and median bit, and bit 1 of every macro half stuck at 1,
    # which is how the SRAM models start, must reach the outputs
    return [name for name, count in found.items() if count == 0
            and (not name.startswith("macro") or name.endswith("bit 1 stuck at 1"))]


def exact_reads(case, epoch, restore, count):
    # Read the counts where bank 0's count changes a few edges after a send,
    # so that a count taken late would show the next frame's
    result = case.epochs[epoch]["results"][0]
    placed = 0
    for frame in range(FIRST_FLAG + 2, len(result.flag_counts)):
        if placed == count:
            break
        if result.flag_counts[frame][0] == result.flag_counts[frame - 1][0]:
            continue
        finish = case.epochs[epoch]["a0"] + STATUS_PERIOD * frame + FLAGS_DONE
        case.read(finish + 50, restore, strict="exact")
        placed += 1
    if placed < count:
        raise ValueError("%s: %d exact status reads placed, %d wanted" % (case.name, placed, count))


def case_overload():
    case = Case("overload")
    first_end = 13800
    case.end(first_end)
    case.stream(1, first_end // 2)
    case.phase(300, "full scale")
    case.plan()
    count = len(case.sample_edges)
    base = case.epochs[0]["n0"]
    signal = burst_signal(case, 25, 100.0, {0: LOUD_BURSTS})
    index = np.arange(count)
    for subbands, amplitude, phase, step, first_frame, frames in OVERLOAD:
        start = base + int(first_frame * 128)
        for number, subband in enumerate(subbands):
            tone = amplitude * np.exp(1j * (2.0 * np.pi * subband * index / fm.SUBBANDS + phase + step * number))
            signal = signal + gated(tone, start, start + int(frames * 128), ramp=64)

    # Pause, then start the threshold epoch where every frame completes four
    # edges after a status send
    if WINDOW != 32:
        raise ValueError("overload: the threshold epoch is laid out for window 32")
    case.write(400, RESET_CONFIG)
    release = case.core_releases[0]
    start_edge = case.sample_edges[-1] + 2 + SWEEP
    start_edge += (release + STATUS_PHASE + 4 - FLAGS_DONE - start_edge) % STATUS_PERIOD
    case.end(start_edge + STATUS_PERIOD * THRESHOLD_FRAMES + fm.FRAME_TO_OUTPUT + 10)
    case.stream(start_edge, (case.end_cycle - start_edge) // 2 + 1)
    case.plan()
    if len(case.epochs) != 2 or case.epochs[1]["a0"] != start_edge:
        raise ValueError("overload: the threshold epoch does not start at edge %d" % start_edge)
    case.phase(start_edge - 20, "exact threshold")
    threshold_count = len(case.sample_edges) - count
    for seed in range(THRESHOLD_SEEDS):
        tones = tune_threshold(threshold_count, seed)
        threshold = threshold_signal(threshold_count, tones)
        case.signal(np.concatenate([signal, threshold]))
        case.expect()
        epoch = case.epochs[1]
        found = threshold_faults(fm.run_epoch(case.adc_i[epoch["n0"]:], case.adc_q[epoch["n0"]:], window=WINDOW,
                                              trace=True).traces, epoch["results"][0].outputs, epoch["needed"])
        missing = threshold_missing(found)
        if not missing:
            break
    if missing:
        raise ValueError("overload: no threshold layout reaches the outputs with %s" % ", ".join(missing))
    print("cases: overload threshold layout %d, %d of %d faults reach the outputs"
          % (seed, len([name for name in found if found[name]]), len(found)))

    # Check that the stream still reaches every rail
    start = case.epochs[0]["n0"]
    stop = start + case.epochs[0]["count"]
    trace = fm.run_epoch(case.adc_i[start:stop], case.adc_q[start:stop], window=WINDOW, trace=True).traces
    for name in ("fwd", "bwd", "y"):
        if trace[name].max() != 32767 and trace[name].min() != -32768:
            raise ValueError("overload: %s stays inside 16 bits (%d to %d)" % (name, trace[name].min(), trace[name].max()))
    outputs = case.epochs[0]["results"][0].outputs[:case.epochs[0]["needed"]]
    if outputs.max() != 2047 or outputs.min() != -2048:
        raise ValueError("overload: the output stays inside 12 bits")

    case.phase(start_edge + STATUS_PERIOD * (FIRST_FLAG + 2), "exact counts")
    exact_reads(case, 1, RESET_CONFIG, 3)
    return case


def case_test_mode():
    case = Case("test_mode")
    image = [(0x3D * node + 0x5A) & 0xFF for node in range(NODES)]
    case.phase(90, "ring in test")
    case.test_ring(100, image)
    case.end(400)
    case.plan()
    case.expect()
    return case


# Median status epoch. With every offset at 0 about half the bins flag, and a
# median one value off moves a bank's flag count. Frames 8k to 8k + 3 fill
# the slots of the first merged half of the window. The noise is 20 dB louder
# in three frames of every eight, first with those frames quiet, then with
# them loud, and in the last part it is steady. Every comparator of the
# merger and the selector then reaches some bank's count. Each part is given
# as its end frame and the shift of its loud frames in samples, which allows
# for the analysis window's centre lying three frames before a frame's last
# sample.
MEDIAN_CONFIG = Config(1, (0, 0, 0, 0))
MEDIAN_FRAMES = 160
MEDIAN_PARTS = [(90, 544), (125, 1056), (MEDIAN_FRAMES + 1, None)]
MEDIAN_QUIET = 60.0
MEDIAN_LOUD = 600.0
MEDIAN_STEADY = 200.0
MEDIAN_SEED = 42
MEDIAN_SEEDS = 12


def stepped_noise(count, seed, shift):
    index = np.arange(count)
    loud = ((index - shift) // fm.HOP) % 8 >= 5
    return fm.noise(count, 1.0, seed) * np.where(loud, MEDIAN_LOUD, MEDIAN_QUIET)


def median_signal(count, seed):
    index = np.arange(count)
    signal = fm.noise(count, MEDIAN_STEADY, seed)
    start = 0
    for part, (stop, shift) in enumerate(MEDIAN_PARTS):
        if shift is not None:
            inside = (index >= start * fm.HOP) & (index < stop * fm.HOP)
            signal = np.where(inside, stepped_noise(count, 100 * seed + part, shift), signal)
        start = stop
    return signal


def merge_layers():
    # Compare-and-swap pairs of the four merger layers, as in fde_median_merge.v
    layers = []
    for layer in range(1, 5):
        distance = 16 >> layer
        pairs = []
        for base in range(distance % 8, 16 - distance, 2 * distance):
            for index in range(distance):
                if base + index + distance < 16:
                    pairs.append((base + index, base + index + distance))
        layers.append(pairs)
    return layers


MERGE_LAYERS = merge_layers()


def median_faults():
    # A comparator whose condition is stuck at 0 or 1, in each lane of the
    # merger, the half-cleaner and the three halvings of the selector
    faults = []
    for layer, pairs in enumerate(MERGE_LAYERS):
        for low, high in pairs:
            faults += [("merge", layer, lane, stuck) for lane in (low, high) for stuck in (0, 1)]
    faults += [("lower", 0, lane, stuck) for lane in range(16) for stuck in (0, 1)]
    for stage, size in enumerate((8, 4, 2)):
        faults += [("select", stage, lane, stuck) for lane in range(size) for stuck in (0, 1)]
    return faults


def compare(own, other, minimum, fault, place):
    if fault is not None and fault[0] == "merge bit" and ("merge",) + fault[1:3] == place:
        return np.where(own < other, own & ~(1 << fault[3]), other) if minimum else np.maximum(own, other)
    if fault is not None and fault[:3] == place:
        if fault[3] == 0:
            return other if minimum else own
        return own if minimum else other
    return np.minimum(own, other) if minimum else np.maximum(own, other)


def fold_merge(low, high, fault):
    values = np.concatenate([low, high], axis=-1)
    for layer, pairs in enumerate(MERGE_LAYERS):
        result = values.copy()
        for first, second in pairs:
            result[..., first] = compare(values[..., first], values[..., second], True, fault, ("merge", layer, first))
            result[..., second] = compare(values[..., second], values[..., first], False, fault, ("merge", layer, second))
        values = result
    return values


def fold_groups(logpow):
    # The four sorted groups of every frame's stored window, with the slot
    # that the new power replaces marked 32767
    frames = len(logpow)
    history = np.zeros(logpow.shape[1:] + (WINDOW,), dtype=np.int64)
    stored = []
    for frame in range(frames):
        window = history.copy()
        window[..., frame % WINDOW] = 32767
        stored.append(window)
        history[..., frame % WINDOW] = logpow[frame]
    stored = np.array(stored)
    groups = []
    for word in range(4):
        lanes = [8 * macro + 2 * word + half for macro in range(WINDOW // 8) for half in range(2)]
        groups.append(np.sort(stored[..., lanes], axis=-1))
    return groups


def fold_median(groups, power, fault=None, halves=None):
    # The folded network of fde_median.v for window 32, one comparator faulty
    if halves is None or (fault is not None and fault[0] in ("merge", "merge bit")):
        halves = (fold_merge(groups[0], groups[1], fault), fold_merge(groups[2], groups[3], fault))
    first, second = halves
    lower = np.minimum(first, second[..., ::-1])
    for lane in range(16):
        if fault == ("lower", 0, lane, 0):
            lower[..., lane] = second[..., 15 - lane]
        elif fault == ("lower", 0, lane, 1):
            lower[..., lane] = first[..., lane]
    for stage in range(3):
        size = lower.shape[-1] // 2
        kept = lower[..., :size].copy()
        for lane in range(size):
            kept[..., lane] = compare(lower[..., lane], lower[..., lane + size], False, fault, ("select", stage, lane))
        lower = kept
    top_first = lower[..., 0]
    top_second = lower[..., 1]
    return np.where(top_second < top_first,
                    np.where(power < top_second, top_second, np.where(power < top_first, power, top_first)),
                    np.where(power < top_first, top_first, np.where(power < top_second, power, top_second)))


def median_reach(trace, offsets, frames):
    # Read frames in which each bank's flag count differs under each fault
    logpow = trace["logpow"]
    decided = (np.arange(len(logpow)) >= FIRST_FLAG).reshape(-1, 1, 1)

    def counts(median):
        return ((logpow > median + offsets.reshape(-1, 4, 1)) & decided).sum(axis=-1)[frames]

    right = counts(trace["median"])
    groups = fold_groups(logpow)
    halves = (fold_merge(groups[0], groups[1], None), fold_merge(groups[2], groups[3], None))
    if not np.array_equal(fold_median(groups, logpow, halves=halves), trace["median"]):
        raise ValueError("median_status: the folded network differs from the model's median")
    reach = {}
    for fault in median_faults():
        reach[fault] = (counts(fold_median(groups, logpow, fault, halves)) != right).sum(axis=0)
    for bit in range(3):
        reach[("median bit", bit, "cleared")] = (counts(trace["median"] & ~(1 << bit)) != right).sum(axis=0)
    return right, reach


def median_missing(reach):
    # Every fault must move some bank's count, and the selector's halvings,
    # the merger's last layer and the median bits must move every bank's
    missing = []
    for fault, frames in reach.items():
        every = fault[0] in ("select", "median bit") or (fault[0] == "merge" and fault[1] == len(MERGE_LAYERS) - 1)
        if frames.max() == 0 or (every and frames.min() == 0):
            missing.append(fault)
    return missing


def frame_reads(case, epoch, restore, first, last):
    # Read each frame's counts exactly, 30 edges after the send that carries them
    a0 = case.epochs[epoch]["a0"]
    release = case.core_releases[-1]
    for frame in range(first, last):
        finish = a0 + STATUS_PERIOD * frame + FLAGS_DONE
        send = release + STATUS_PHASE + STATUS_PERIOD * ((finish + STATUS_JITTER - release - STATUS_PHASE) // STATUS_PERIOD + 1)
        case.read(send + 30, restore, strict="exact")


def case_median_status():
    case = Case("median_status")
    if WINDOW != 32:
        raise ValueError("median_status: the folded network is laid out for window 32")
    case.end(44000)
    case.stream(1, 44000 // 2)
    case.phase(300, "write config")
    case.write(400, MEDIAN_CONFIG)
    case.plan()
    a0 = case.epochs[0]["a0"]
    reads_end = a0 + STATUS_PERIOD * MEDIAN_FRAMES + FLAGS_DONE + 2 * STATUS_PERIOD
    case.end(reads_end + 10)
    restream(case)
    frames = case.end_cycle // 256 + 2
    schedule = frame_timeline(case, 0, RESET_CONFIG, [(update_times(case)[400], MEDIAN_CONFIG)], frames)
    case.configs = {0: [schedule]}

    # Place the pattern by epoch frame, since the slots follow the epoch, and
    # take the first noise seed that reaches every fault
    base = case.epochs[0]["n0"]
    epoch = case.epochs[0]
    read_frames = np.arange(FIRST_FLAG, MEDIAN_FRAMES)
    for seed in range(MEDIAN_SEED, MEDIAN_SEED + MEDIAN_SEEDS):
        signal = fm.noise(len(case.sample_edges), MEDIAN_QUIET, seed)
        signal[base:] = median_signal(len(signal) - base, seed)
        case.signal(signal)
        trace = fm.run_epoch(case.adc_i[base:base + epoch["count"]], case.adc_q[base:base + epoch["count"]],
                             window=WINDOW, trace=True).traces
        offsets = config_arrays(schedule, len(trace["logpow"]))[1]
        counts, reach = median_reach(trace, offsets, read_frames)
        missing = median_missing(reach)
        if not missing:
            break
    if missing:
        raise ValueError("median_status: no read count shows %s" % ", ".join(str(fault) for fault in missing))
    case.expect()
    case.discriminate(0, [RESET_CONFIG, ZERO_CONFIG])

    # Check that the counts follow the model and move from frame to frame
    if not np.array_equal(counts, epoch["results"][0].flag_counts[read_frames]):
        raise ValueError("median_status: the counts differ from the model's")
    moving = (np.diff(counts, axis=0) != 0).sum(axis=0)
    if moving.min() < len(read_frames) // 2:
        raise ValueError("median_status: the counts change in only %s of %d frames" % (moving.tolist(), len(read_frames)))
    print("cases: median_status seed %d, each of %d faults moves a read count, counts change in %s of %d frames"
          % (seed, len(reach), moving.tolist(), len(read_frames)))

    case.phase(frame_start(case, 0, FIRST_FLAG), "flag counts")
    frame_reads(case, 0, MEDIAN_CONFIG, FIRST_FLAG, MEDIAN_FRAMES)
    return case


# Status period epoch. Every frame completes STATUS_LEAD edges after a
# status send, and each read loads the ring about half a period after that
# send, where the ring still holds the counts of the frame before. A core that
# sent its status more often than every 256 cycles would show the new counts.
STATUS_LEAD = 40
STATUS_READS = 4
STATUS_SEED = 77


def midway_reads(case, epoch, restore, frames):
    # Read each frame's counts midway between the send before it completes and the next
    result = case.epochs[epoch]["results"][0]
    a0 = case.epochs[epoch]["a0"]
    release = case.core_releases[-1]
    differ = [0] * 4
    for frame in frames:
        finish = a0 + STATUS_PERIOD * frame + FLAGS_DONE
        send = finish - STATUS_LEAD
        if (send - release - STATUS_PHASE) % STATUS_PERIOD:
            raise ValueError("%s: frame %d does not complete %d edges after a send" % (case.name, frame, STATUS_LEAD))
        midway = send + STATUS_PERIOD // 2
        cycle = midway + CAPTURE_EDGES + 2 * STATUS_JITTER
        edge = edge_before(ring_negedge_after(command_time(cycle)) + 1.5 * RING_PERIOD)
        if edge <= midway + CAPTURE_EDGES + STATUS_JITTER or edge >= send + STATUS_PERIOD - STATUS_JITTER:
            raise ValueError("%s: the read of frame %d loads at edge %d, outside the second half" % (case.name, frame, edge))
        case.read(cycle, restore, strict="exact")
        for bank in range(4):
            if result.flag_counts[frame][bank] != result.flag_counts[frame - 1][bank]:
                differ[bank] += 1
    if min(differ) == 0:
        raise ValueError("%s: a status sent midway would not show in every bank (%s)" % (case.name, differ))
    return differ


def case_status_period():
    case = Case("status_period")
    case.phase(300, "write config")
    case.write(400, MEDIAN_CONFIG)
    case.end(1000)
    case.plan()

    # Start the epoch so that every frame completes STATUS_LEAD edges after a send
    release = case.core_releases[0]
    start_edge = release + SWEEP
    start_edge += (release + STATUS_PHASE + STATUS_LEAD - FLAGS_DONE - start_edge) % STATUS_PERIOD
    frames = range(FIRST_FLAG, FIRST_FLAG + STATUS_READS)
    case.end(start_edge + STATUS_PERIOD * frames[-1] + FLAGS_DONE + STATUS_PERIOD + 10)
    case.stream(start_edge, (case.end_cycle - start_edge) // 2)
    case.plan()
    if len(case.epochs) != 1 or case.epochs[0]["a0"] != start_edge:
        raise ValueError("status_period: the epoch does not start at edge %d" % start_edge)
    schedule = frame_timeline(case, 0, RESET_CONFIG, [(update_times(case)[400], MEDIAN_CONFIG)],
                              case.end_cycle // 256 + 2)
    case.configs = {0: [schedule]}

    # Steady noise with every offset at 0 moves every bank's count from frame to frame
    case.signal(fm.noise(len(case.sample_edges), MEDIAN_STEADY, STATUS_SEED))
    case.expect()
    case.discriminate(0, [RESET_CONFIG, ZERO_CONFIG])

    case.phase(frame_start(case, 0, FIRST_FLAG), "midway counts")
    differ = midway_reads(case, 0, MEDIAN_CONFIG, frames)
    print("cases: status_period, %d reads, a midway send shows in %s of them by bank" % (len(frames), differ))
    return case


# Merge lane epoch. A flag at offset 0 depends only on the larger of the two
# values that the selector keeps, so a merger fault shows only where it moves
# the 16th smallest stored power and the new power lies just below it. Each
# tone of bank 0 follows one pattern of 32 frames. The analysis weights the
# hops 4 and 3 frames before a frame nearly equally and the others little, so
# each hop's level is given at the slot of the frame whose earlier hop it is.
# The slots of the first merged group hold seven quiet frames and one middle
# frame, which is then the 16th smallest, and the near frame comes slightly
# below it. Each tone's middle level and gap are trimmed from the model, so
# that bit 3 of the middle power is set and the near power lies a few units
# below it.
LANE_CONFIG = MEDIAN_CONFIG
LANE_LOUD_SLOTS = (3, 5, 7, 11, 13, 15, 19, 20)
LANE_MIDDLE_SLOT = 16
LANE_NEAR_SLOT = 21
LANE_LOUD = 60.0
LANE_MIDDLE = 30.0
LANE_SPREAD = 0.004
LANE_FRAMES = 4 * WINDOW
LANE_SEED = 5
LANE_TRIMS = 4
LANE_TARGET = 3

# Log power units for a relative change of a tone's amplitude
LANE_SLOPE = 2048.0 / math.log(2.0)

# Bit 3 lost where lane 7 of the merger's first layer keeps its own value
LANE_FAULT = ("merge bit", 0, 7, 3)


def lane_signal(count, middles, gaps, seed):
    index = np.arange(count)
    hop_slot = (index // fm.HOP + 4) % 32
    phases = np.random.default_rng(seed).uniform(0.0, 2.0 * np.pi, 64)
    signal = np.zeros(count, dtype=complex)
    for q in range(64):
        levels = np.zeros(32)
        levels[list(LANE_LOUD_SLOTS)] = LANE_LOUD
        levels[LANE_MIDDLE_SLOT] = middles[q]
        levels[LANE_NEAR_SLOT] = middles[q] * (1.0 - gaps[q])
        signal += levels[hop_slot] * np.exp(1j * (2.0 * np.pi * 4 * q * index / fm.SUBBANDS + phases[q]))
    return signal


def lane_reach(logpow, frames):
    groups = fold_groups(logpow)
    right = fold_median(groups, logpow)
    wrong = fold_median(groups, logpow, LANE_FAULT)
    decided = (np.arange(len(logpow)) >= FIRST_FLAG).reshape(-1, 1, 1)

    def counts(median):
        return ((logpow > median) & decided).sum(axis=-1)[frames]

    return counts(right), counts(wrong)


def case_merge_lane():
    case = Case("merge_lane")
    if WINDOW != 32:
        raise ValueError("merge_lane: the folded network is laid out for window 32")
    case.end(300 + 256 * LANE_FRAMES)
    case.stream(1, case.end_cycle // 2)
    case.phase(300, "write config")
    case.write(400, LANE_CONFIG)
    case.plan()
    a0 = case.epochs[0]["a0"]
    case.end(a0 + STATUS_PERIOD * LANE_FRAMES + FLAGS_DONE + 2 * STATUS_PERIOD + 10)
    restream(case)
    frames = case.end_cycle // 256 + 2
    schedule = frame_timeline(case, 0, RESET_CONFIG, [(update_times(case)[400], LANE_CONFIG)], frames)
    case.configs = {0: [schedule]}

    # Trim each tone's middle level for bit 3 of its middle power and its gap
    # for a near power a few units below, from the model's powers
    base = case.epochs[0]["n0"]
    epoch = case.epochs[0]
    near_frames = np.array([frame for frame in range(FIRST_FLAG, LANE_FRAMES) if frame % 32 == LANE_NEAR_SLOT])
    order = np.argsort([fm.bitrev6(point) for point in range(64)])
    middles = LANE_MIDDLE * (1.0 + LANE_SPREAD * np.arange(64))
    gaps = np.zeros(64)
    for trim in range(LANE_TRIMS + 1):
        signal = np.zeros(len(case.sample_edges), dtype=complex)
        signal[base:] = lane_signal(len(signal) - base, middles, gaps, LANE_SEED)
        case.signal(signal)
        trace = fm.run_epoch(case.adc_i[base:base + epoch["count"]], case.adc_q[base:base + epoch["count"]],
                             window=WINDOW, trace=True).traces
        logpow = np.array(trace["logpow"])
        right, wrong = lane_reach(logpow, near_frames)
        if trim == LANE_TRIMS:
            break
        middle = logpow[near_frames[0] - LANE_NEAR_SLOT + LANE_MIDDLE_SLOT, 0][order]
        near = logpow[near_frames[0], 0][order]
        middles *= np.where(middle & 8, 1.0, 1.0 + 8.0 / LANE_SLOPE)
        gaps -= (middle - near - LANE_TARGET) / LANE_SLOPE
    moved = (right != wrong).sum(axis=0)
    if moved[0] == 0:
        raise ValueError("merge_lane: no read count of bank 0 shows %s" % str(LANE_FAULT))
    case.expect()
    case.discriminate(0, [RESET_CONFIG, ZERO_CONFIG])
    if not np.array_equal(right, epoch["results"][0].flag_counts[near_frames]):
        raise ValueError("merge_lane: the counts differ from the model's")
    print("cases: merge_lane, %s moves bank 0's count in %d of %d reads by %s"
          % (str(LANE_FAULT), moved[0], len(near_frames), (wrong - right)[:, 0].tolist()))

    case.phase(frame_start(case, 0, FIRST_FLAG), "near counts")
    release = case.core_releases[-1]
    for frame in near_frames:
        finish = a0 + STATUS_PERIOD * int(frame) + FLAGS_DONE
        send = release + STATUS_PHASE + STATUS_PERIOD * ((finish + STATUS_JITTER - release - STATUS_PHASE) // STATUS_PERIOD + 1)
        case.read(send + 30, LANE_CONFIG, strict="exact")
    return case


# Restart phase epoch. A cadence error stops the forward stage's read count
# where it stands. This pause leaves the count's low byte at 9, the value at
# which the stage starts to send, and the next epoch is checked from its
# first output.
PHASE_ERROR_EDGE = 204 + 256 * 3
PHASE_SEED = 61


def case_restart_phase():
    case = Case("restart_phase")
    case.end(12000)
    case.stream(1, 12000 // 2)
    case.plan()
    pause = case.epochs[0]["n0"] + PHASE_ERROR_EDGE // 2
    breaks = {pause: 4}
    restream(case, breaks=breaks)
    case.end(output_end(case, 1, 12) + 10)
    restream(case, breaks=breaks)
    if len(case.epochs) != 2 or case.epochs[0]["cause"] != "cadence":
        raise ValueError("restart_phase: the epochs are not the planned two")
    error_edge = case.sample_edges[pause - 1] + 2
    if error_edge - case.epochs[0]["a0"] != PHASE_ERROR_EDGE:
        raise ValueError("restart_phase: the cadence error falls at edge %d of the epoch" % (error_edge - case.epochs[0]["a0"]))
    case.phase(error_edge - 20, "pause")
    signal = burst_signal(case, PHASE_SEED, 300.0, {1: WARMUP_BURSTS})
    case.signal(signal)
    case.expect()
    return case


CASES = [case_workload, case_ring, case_reset_core, case_reset_ring, case_sweep_ring, case_sweep_reset,
         case_sweep_status, case_update, case_cadence, case_restart, case_overload, case_test_mode,
         case_median_status, case_status_period, case_merge_lane, case_restart_phase]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Latchkey-FDE test cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="output folder")
    parser.add_argument("--only", action="append", default=[], help="one case by name")
    parser.add_argument("--window", type=int, default=None,
                        help="median window, by default the one in rtl/bank/fde_bank_config.vh")
    args = parser.parse_args(argv)
    if args.window is not None:
        use_window(args.window)
    unknown = [name for name in args.only if "case_" + name not in [builder.__name__ for builder in CASES]]
    if unknown:
        raise SystemExit("gen_cases: no case named %s" % ", ".join(unknown))

    command_line = "tests/gen_cases.py from model/fde_model.py, window %d" % WINDOW
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        print("cases: building %s" % name)
        case = builder()
        case.finish()
        for path, lines in case.write_files(args.out, command_line):
            print("cases: %s, %d lines" % (os.path.relpath(path, ROOT) if path.startswith(ROOT) else path, lines))
        print("cases: %s has %d epochs, %d expected outputs, ends at cycle %d"
              % (name, len(case.epochs), len(case.outputs), case.end_cycle))
    return 0


if __name__ == "__main__":
    sys.exit(main())
