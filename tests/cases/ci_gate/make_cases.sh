#!/bin/bash
# CI gate cases from the hand-written logs
# Run from this folder. Each written log starts with a line that names its
# source and change.
set -e

# derive(source, name, what changed, sed program)
derive() {
    { echo "# Written by make_cases.sh from $1: $3"; grep -v '^# ' "$1" | sed -e "$4"; } > "$2"
    echo "make_cases: wrote $2"
}

# Flat timing
derive flat_listed.log flat_worse.log "setup, hold and removal worse in both slow func sessions" \
    's/abstract FAIL -0.004 0.222 1.907 0.973/abstract FAIL -0.912 -0.310 1.907 -0.050/; s/flat FAIL -0.004 0.218 1.907 0.728/flat FAIL -0.907 -0.305 1.907 -0.040/'
derive flat_listed.log flat_hold.log "negative hold in the listed run" \
    's/abstract FAIL -0.004 0.222/abstract FAIL -0.004 -0.310/'
derive flat_listed.log flat_recovery.log "negative recovery in the listed run" \
    's/abstract FAIL -0.004 0.222 1.907/abstract FAIL -0.004 0.222 -0.020/'
derive flat_listed.log flat_removal.log "negative removal in the listed run" \
    's/flat FAIL -0.004 0.218 1.907 0.728/flat FAIL -0.004 0.218 1.907 -0.040/'
derive flat_listed.log flat_setup_over.log "setup 0.001 ns beyond the tolerance" \
    's/abstract FAIL -0.004/abstract FAIL -0.008/'
derive flat_listed.log flat_setup_within.log "setup at the end of the tolerance" \
    's/abstract FAIL -0.004/abstract FAIL -0.007/'
derive flat_listed.log flat_other_run.log "a failed session that the row does not list" \
    '/^flat: wrote /i flat: FAIL failed: run typ shift flat FAIL 12.001 -0.002 none none 19.100 0.100 12.001 0.200 896'
derive flat_listed.log flat_section.log "a report without a section" \
    "/^flat: wrote /i flat: FAIL fast_func/flat.rpt has no section 'worst slack'"
derive flat_listed.log flat_no_summary.log "no summary written" \
    '/^flat: wrote /d'

# Floorplan check of the placed levels
derive placed_listed.log placed_worse.log "the bank placed 0.1 points over the row" \
    's/check: utilization: FAIL, 74.9% of 905705/check: utilization: FAIL, 75.0% of 905705/'
derive placed_listed.log placed_top.log "the top over the check's allowance, which the row does not list" \
    's/check: utilization: pass, 64.7% of 904619 um2 placeable, allowed 60.5% to 68.0%/check: utilization: FAIL, 68.4% of 904619 um2 placeable, allowed 60.5% to 68.0%/; s/check: fde_top: all passed/check: fde_top: 1 failed/'
derive placed_listed.log placed_other.log "a second failure in the bank" \
    's/check: orientation: pass, 5 of 5 macros named, 0 turned wrong/check: orientation: FAIL, 5 of 5 macros named, 1 turned wrong/; s/check: fde_bank: 1 failed/check: fde_bank: 2 failed/'
derive placed_listed.log placed_unfinished.log "the top's check stopped before its end" \
    '/check: fde_top: all passed/d'
derive placed_listed.log placed_no_top.log "the top's DEF missing" \
    '/^check: fde_top from /,/^check: fde_top: /d'

# Floorplan utilization
derive floorplan_listed.log floorplan_worse.log "the bank 0.5 points farther over the target" \
    's/71.3% against 62.0%/71.8% against 62.0%/'
derive floorplan_listed.log floorplan_top_lower.log "the top 0.5 points farther under the target" \
    's/59.6% against 62.0%/59.1% against 62.0%/'
derive floorplan_listed.log floorplan_wrong_side.log "the bank under the target, nearer to it than the row but on the other side" \
    's/71.3% against 62.0%/57.0% against 62.0%/'
derive floorplan_listed.log floorplan_top_within.log "the top inside the tolerance" \
    's/59.6% against 62.0%/60.9% against 62.0%/; /^utilization: fde_top: /{n;s/.*/utilization: PASS/}; /utilization: fde_top not measured/d'
derive floorplan_listed.log floorplan_no_def.log "the bank's DEF missing" \
    '/^utilization: fde_bank: /{N;d}; /^utilization: fde_bank from /a [ERROR ORD-0003] build/flow/fde_bank/2_floorplan.def does not exist.\nError: utilization.tcl, 64 ORD-0003'
derive flat_listed.log flat_crash.log "a slow func session that stopped before its verdict" \
    '/^flat: FAIL failed: run slow func abstract /d'
derive flat_listed.log flat_other_exit.log "a session of another corner that stopped" \
    '/^flat: FAIL slow_func\/flat: the session failed/a flat: FAIL fast_shift/flat: the session failed'

# Crosstalk timing, from the log of the layouts of commit e986e8f
derive crosstalk_e986e8f.log crosstalk_worse.log "the bank's setup 1 ps under the row's figure" \
    's/^crosstalk: FAIL bank slow func negative setup slack with crosstalk windows -0.2314/crosstalk: FAIL bank slow func negative setup slack with crosstalk windows -0.2324/'
derive crosstalk_e986e8f.log crosstalk_hold.log "a negative hold with crosstalk windows" \
    '/^crosstalk: wrote /i crosstalk: FAIL top slow func negative hold slack with crosstalk windows -0.0021'
derive crosstalk_e986e8f.log crosstalk_shift.log "a negative setup in shift mode, which the row does not list" \
    '/^crosstalk: wrote /i crosstalk: FAIL bank slow shift negative setup slack with crosstalk windows -0.0150'
derive crosstalk_e986e8f.log crosstalk_session.log "a session that stopped" \
    '/^crosstalk: wrote /i crosstalk: FAIL flat typ func: the session failed'
derive crosstalk_e986e8f.log crosstalk_no_tables.log "no tables written" \
    '/^crosstalk: wrote /d'

# Glitch noise, from the log and summary of the layouts of commit e986e8f;
# each changed summary goes with a log that names it
derive_noise() {
    derive noise_e986e8f.summary "$1.summary" "$2" "$3"
    derive noise_e986e8f.log "$1.log" "$2, in $1.summary" "s|^noise: wrote .*|noise: wrote tests/cases/ci_gate/$1.summary|"
}
derive_noise noise_more "one more net over at the top's fast corner" \
    '/^fde_top fast func /s/ over=13 / over=14 /'
derive_noise noise_higher "the bank's worst glitch 0.1 mV higher" \
    '/^fde_bank fast func /s/ worst_mV=546.7 / worst_mV=546.8 /'
derive_noise noise_unlisted "a net over at the top's slow corner, which the row does not list" \
    '/^fde_top slow func /s/ PASS threshold_mV=420.7 nets=51515 over=0 / FAIL threshold_mV=420.7 nets=51515 over=1 /'
derive_noise noise_missing "the summary line of one level, corner and mode missing" \
    '/^fde_top typ shift /d'
derive noise_e986e8f.log noise_error.log "a check that could not run" \
    '/^noise: wrote /i noise: FAIL fde_top fast: exit 2'
derive noise_e986e8f.log noise_no_summary.log "no summary written" \
    '/^noise: wrote /d'

