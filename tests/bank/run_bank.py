#!/usr/bin/env python3
# Bank unit test runner

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

RTL = [
    "rtl/bank/fde_bank.v",
    "rtl/bank/fde_bank_schedule.v",
    "rtl/bank/fde_fft64.v",
    "rtl/bank/fde_fft64_stage.v",
    "rtl/bank/fde_logpow.v",
    "rtl/bank/fde_history.v",
    "rtl/bank/fde_median.v",
    "rtl/bank/fde_median_sort.v",
    "rtl/bank/fde_median_merge.v",
    "rtl/bank/fde_median_select.v",
    "rtl/bank/fde_detect.v",
    "rtl/bank/fde_binstore.v",
    "rtl/bank/fde_ifft64.v",
    "rtl/bank/fde_ifft64_stage.v",
    "rtl/bank/fde_bank_ring.v",
    "rtl/common/fde_cmul.v",
    "rtl/common/fde_twiddle_rom.v",
    "rtl/common/fde_sram_1p.v",
    "rtl/common/fde_sram_2p.v",
    "rtl/common/fde_sync.v",
    "rtl/common/fde_reset_sync.v",
    "rtl/common/fde_clock_gate.v",
]

MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# name, window, bank, frames, mask delay, offset, tones, then plusargs. The
# last case feeds bank 0's words against bank 1's results, and must fail.
CASES = [
    ("w32_bank0", 32, 0, 48, 800, 0x1000, ["37:900:6:6:33", "130:500:4:4:36"], []),
    ("w32_bank3_late", 32, 3, 44, 1020, 0x1000, ["255:900:5:3:33", "0:700:4:4:34"], []),
    ("w32_bank2_early_restart", 32, 2, 42, 786, 0x0c00, ["134:800:5:5:33", "6:800:3:3:35"], ["+restart_after=12"]),
    ("w32_bank1_core_reset", 32, 1, 40, 803, 0x0e80, ["21:900:4:4:33"], ["+reset_after=9"]),
    ("w32_bank0_ring_reset", 32, 0, 40, 1001, 0x0d00, ["100:900:4:4:33"], ["+ring_reset_frame=20"]),
    ("w8_bank0", 8, 0, 40, 801, 0x1000, ["37:900:6:6:9", "200:600:3:5:12"], []),
    # The bin store moves the access that a mask read displaces, which depends
    # on (M - F) mod 4. These cover each residue at both ends of the mask
    # window, and restarts while a frame's words arrive.
    ("w32_bank1_read_waits_first", 32, 1, 40, 787, 0x1000, ["33:900:5:3:33"], []),
    ("w32_bank2_write_waits_first", 32, 2, 40, 788, 0x1000, ["134:900:4:4:33"], []),
    ("w32_bank2_mask_free_first", 32, 2, 40, 789, 0x1000, ["6:900:5:3:33"], []),
    ("w32_bank0_mask_free_last", 32, 0, 40, 1017, 0x1000, ["100:900:5:3:33"], []),
    ("w32_bank3_bin_waits_last", 32, 3, 40, 1018, 0x1000, ["255:900:4:4:33", "3:700:3:5:34"], []),
    ("w32_bank1_read_waits_last", 32, 1, 40, 1019, 0x1000, ["33:900:5:3:33"], []),
    ("w32_bank3_restart_inside", 32, 3, 40, 1018, 0x1000, ["131:900:4:4:33"], ["+restart_after=10", "+restart_inside=131"]),
    ("w8_bank2_restart_inside", 8, 2, 36, 787, 0x1000, ["6:900:4:4:9"], ["+restart_after=6", "+restart_inside=66"]),
    ("w16_bank1", 16, 1, 40, 800, 0x1000, ["37:900:6:6:17", "201:600:3:5:20"], []),
    ("w24_bank2", 24, 2, 44, 900, 0x1000, ["134:900:6:6:25", "6:600:3:5:28"], []),
    ("w24_bank3_restart", 24, 3, 44, 1018, 0x1000, ["255:900:5:3:25"], ["+restart_after=7", "+restart_inside=131"]),
    ("w16_bank0_core_reset", 16, 0, 40, 803, 0x0e80, ["21:900:4:4:17"], ["+reset_after=9"]),
    ("w32_crossed_banks", 32, 0, 36, 800, 0x1000, ["37:900:6:6:33"], []),
]

MUST_FAIL = ("w32_crossed_banks",)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def build(window, folder, jobs):
    os.makedirs(folder, exist_ok=True)
    include = ["-Irtl/bank"]
    if window != 32:
        # Use a scratch copy of the configuration, found before the committed one
        scratch = os.path.join(folder, "include")
        os.makedirs(scratch, exist_ok=True)
        with open(os.path.join(scratch, "fde_bank_config.vh"), "w") as handle:
            handle.write("// Bank configuration, scratch copy for the unit test\n\n`define FDE_WINDOW %d\n" % window)
        include = ["-I" + scratch] + include
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-Irtl/common", "--top-module", "tb_bank", "-Mdir", os.path.join(folder, "obj"),
               "-o", "tb_bank"] + include + RTL + [os.path.join(SRAM, name) for name in MODELS] + \
              ["tests/bank/cells.v", "tests/bank/tb_bank.sv"]
    print("bank-unit: building window %d" % window, flush=True)
    status = run(command, os.path.join(folder, "build.log"))
    binary = os.path.join(folder, "obj", "tb_bank")
    if status != 0 or not os.path.exists(binary):
        print("bank-unit: build of window %d failed, see %s" % (window, os.path.join(folder, "build.log")), flush=True)
        return None
    return binary


def main():
    parser = argparse.ArgumentParser(description="run the bank unit test")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bank_sim"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--case", action="append", default=[])
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("bank-unit: verilator not found")
        print("bank-unit: 0 passed, 1 failed")
        return 1

    cases = [case for case in CASES if not args.case or case[0] in args.case]
    if not cases:
        print("bank-unit: no case matches %s" % args.case)
        print("bank-unit: 0 passed, 1 failed")
        return 1

    binaries = {}
    passed = 0
    failed = []
    for name, window, bank, frames, delay, offset, tones, extra in cases:
        if window not in binaries:
            binaries[window] = build(window, os.path.join(args.build, "w%d" % window), args.jobs)
        binary = binaries[window]
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)
        if binary is None:
            failed.append(name)
            continue

        # write the model's traces for this case
        trace = os.path.join(folder, "trace")
        command = [sys.executable, "model/fde_model.py", "trace", "--frames", str(frames), "--seed", str(window + bank),
                   "--window", str(window), "--offset", "0x%x" % offset, "--out", trace]
        for tone in tones:
            command += ["--tone", tone]
        print("bank-unit: %s: model traces" % name, flush=True)
        if run(command, os.path.join(folder, "model.log")) != 0:
            print("bank-unit: %s: model failed, see %s" % (name, os.path.join(folder, "model.log")), flush=True)
            failed.append(name)
            continue

        # run the bench
        log = os.path.join(folder, "sim.log")
        command = [binary, "+trace=" + trace, "+bank=%d" % bank, "+frames=%d" % frames, "+mask_delay=%d" % delay,
                   "+offset=%x" % offset] + extra
        if name in MUST_FAIL:
            command.append("+expect_bank=%d" % ((bank + 1) % 4))
        print("bank-unit: %s: simulating %d frames, window %d, bank %d" % (name, frames, window, bank), flush=True)
        try:
            with open(log, "w") as handle:
                subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            print("bank-unit: %s: timed out" % name, flush=True)
            failed.append(name)
            continue
        with open(log) as handle:
            lines = handle.read().splitlines()
        shown = 0
        for line in lines:
            if not line.startswith("tb_bank:"):
                continue
            if "error" in line:
                shown += 1
                if shown > 5:
                    continue
            if line.startswith("tb_bank: trace "):
                continue
            if "error" in line or "words checked, D_flag" in line or "status" in line or "restarted" in line or "reset" in line or "applied" in line or "PASS" in line or "FAIL" in line:
                print("bank-unit: %s: %s" % (name, line[len("tb_bank: "):]), flush=True)
        clean = "tb_bank: PASS" in lines and not any("Assertion failed" in line or "%Error" in line for line in lines)
        caught = any(line.startswith("tb_bank: FAIL with") for line in lines)
        if name in MUST_FAIL:
            if caught:
                print("bank-unit: %s: bad input caught as it must be" % name, flush=True)
                passed += 1
            else:
                print("bank-unit: %s: bad input was not caught" % name, flush=True)
                failed.append(name)
        elif clean:
            passed += 1
        else:
            failed.append(name)

    for name in failed:
        print("bank-unit: FAIL %s" % name)
    print("bank-unit: %d passed, %d failed" % (passed, len(failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
