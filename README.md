# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top final, run signoff-10](runs/signoff-10-fde_top.png)

*`fde_top` of commit 7386a6a, final, run signoff-10: four banks around the
spine that holds the filter bank, the crossbar and the mask unit. The bank
of the same run is in `runs/signoff-10-fde_bank.png`.*

**Status.** Release 1.5 draws the bank's floorplan from its data flow and
shortens in RTL the paths that crosstalk left negative in release 1.4. The
history and median stages are held between the SRAM rows, the schedule, the
log power and the detector in the channel between the lower SRAMs, and each
SRAM's read registers at their pins (runs place-5 and route-12), so the
bank's routed wire falls from 1.280 to 1.094 times its half perimeter and
its detours from 209 to 25 nets. The frame count is a register, every
median stage is one comparator layer deep and the top's window and
butterfly controls are registered a cycle ahead, at the same latency and
with every output unchanged for every stream that keeps the interface.
Since release 1.5 the flow places an antenna diode beside every gate that a
wire hidden from the level's own antenna check reaches (inside a bank or an
SRAM, or routed by the parent to a port), and bridges the routed wire of
every gate that its own wires bring to half the limit; `make antenna` runs
the kit's antenna rules on both filled streams with the banks' and SRAMs'
own layouts, and no gate is over the limit (run signoff-10). The crosstalk
repair sizes the bank's cells without buffers, and each pass of the glitch
repair repairs setup with crosstalk again and gives a spread net that is
still over a stronger driver (run crosstalk-4). The table below gives the
layouts of commit 7386a6a, which `make` builds (run signoff-10). With
crosstalk counted, setup at the slow corner in the functional mode is met
in the bank and misses by 0.479 ns at the top and flat, and hold is met
everywhere; one top net carries a glitch over the cells' noise margin at
the typical and fast corners. The bank is signed off (SIGNOFF PASS, setup
+0.467 ns). The top is **not signed off**, since it ends in SIGNOFF
OPEN with the die area of 7.71 mm2 against 7 mm2 as its one open sign-off
item; its setup margin is +0.310 ns, and the flat design meets every corner and mode. Every
open item stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL was frozen at commit 511c35b for release 1.0. For
release 1.1 the freeze was lifted for the median network and its history
reads alone (commit d133548), for the open die area; every other unit is
unchanged. Release 1.2 changes no RTL. For release 1.3 the freeze is lifted
for power alone, with the power record of run power-1 as its reason: units
gain clock gates, enables and held operands, and no unit gains a function.
Release 1.4 changes one line, the clearing sweep's gate enable, with the
failing cross-check of `make power-table` as its reason (review row XR-1
in [doc/design_review.rst](doc/design_review.rst)). Release 1.5 lifts the
freeze for setup paths alone, with the crosstalk misses of run crosstalk-2
as its reason, and keeps every port, the latency of 3,456 cycles and every
output bit. In the bank the frame count is a register loaded a cycle ahead
from the input ports, with copies for the median and the forward
transform (BP-1), and every layer of the median's sorter, merger and
selector ends in a register, with the history reading each window seven
cycles earlier (BP-4). In the top the synthesis window's ROM address, each
overlap macro's tap select, the output macro select and each macro's
first-term flag are registered a cycle ahead (TP-1, TP-4), the analysis
window ROM has a phase register of its own (TP-2), and the forward radix-4
butterfly adds once a stage, its reorder SRAM read one count ahead (TP-3).

## Targets and results

| Target | Required | Measured, commit 7386a6a | Release 1.5 | Run |
| --- | --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | setup +0.467 ns (bank), +0.310 ns (top), both modes, every corner | +0.457, +0.069 ns | signoff-10 |
| Hold | met at every corner and mode | +0.063 ns (bank), +0.062 ns (top) | +0.063, +0.063 ns | signoff-10 |
| Flat timing | both levels together, every corner and mode | setup +0.236 ns at slow func, every corner and mode met; hold +0.062 ns | setup **-0.004 ns**, hold +0.063 ns | signoff-10 |
| Crosstalk delay | setup and hold not negative with crosstalk, every corner and mode, both levels and flat | setup met in the bank at slow func (+0.005 ns), **missed** at the top and flat (-0.479 ns, 429 ends; commit e986e8f -0.455 ns), met in the other 15 sessions; hold met in all 18, least +0.008 ns | setup -0.019 (bank), -0.777, -0.777 ns; flat hold at slow shift -0.090 ns | signoff-10 |
| Crosstalk noise | no net's glitch over the cells' least noise margin (420.7 mV) | no bank net at any corner; 1 top net at the typical and fast corners (432.5 and 437.6 mV), none at the slow corner, **missed**; no clock, reset, scan enable, gate enable, SRAM control or synchronizer net over | bank 3 nets at fast (455.0 mV); top 1 at slow, 2 and 3 at typical, 5 and 9 at fast (490.0 mV) | signoff-10 |
| Antenna | the kit's antenna rules (SG13G2 layout rules 7.1) | no gate over the limit at either level, on the filled streams with the banks' and SRAMs' own metal and each layer counted until a diffusion joins the gate; highest cumulative ratio under half the limit in the bank and 168.8 of 200 at the top (commit e986e8f: 152.1 and 186.1) | none over, highest 195.1 and 199.6 | signoff-10 |
| Metal density | the kit's density rules on the delivered GDS | every rule met over the die and in every window at both levels, with fill | the same | signoff-10 |
| Power | 346 mW in all, 60.7 mW a bank | 378.8 mW in all, 66.4 mW a bank, workload at the typical corner; **missed** | 382.8 mW, 66.5 mW a bank | signoff-10 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample at every `WINDOW` | the same | bench, `make sustained` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and at `WINDOW` 8, 16, 24 and 32 | the same | bench, `make sustained` |
| Die area | at most 7 mm2 | 7.71 mm2 (3,286.56 x 2,347.38 um), **missed** | the same | route-12 |
| Bank outline | at most 1.595 mm2 | 1.407 mm2 (1,618.56 x 869.40 um) | the same | route-12 |
| Aspect | 1.4:1 | 1.400 | the same | route-12 |
| Frame | the bank's macros redrawn inside its outline, the top's frame kept | both levels' die, rows, macros, pins and supply wiring equal to release 1.5 (`make frame-compare`) | top equal to release 1.4; bank's `u_history.u_ram2` and `u_ram3` 45.36 um lower | signoff-10 |
| Bank detours | routed wire at most 1.15 times the half perimeter, at most 30 nets over 300 um beyond it | 1.094 and 18 nets (top 1.107 and 36) | 1.094 and 25 nets (top 1.104 and 27) | signoff-10 |
| Utilization | 62% at the floorplan | 71.3% (bank), 59.6% (top), both **outside** the 1.5-point tolerance; 80.3% and 69.6% routed, over the project's 68.0% allowance | the same at the floorplan; 80.4% and 73.6% routed | gates-1, signoff-10 |
| Size | about 128,000 cells, 30 SRAMs | 167,578 cells after synthesis, 30 SRAMs | the same | route-12 |
| Bank latency | at most 4 cycles each way, equal for all banks | 1 cycle in (`fwd`, `mask`), 2 out (`bwd`, `flag`), equal | the same | signoff-10 |
| Excision | | a tone of 1,500 LSB at subband 37.25, on for 4 frames in 16 from frame 40, in 200 LSB rms of noise, with `WINDOW` 32, measured mid-burst (each burst less its first and last 64 samples, output with the mask against output without it): 54 dB or more in every burst, median 64 dB, over 300 noise draws of the reference model (5% of bursts under 57.5 dB, and 226 draws with a burst under 63 dB) | the same | `make excision-draws`, excision-1 |
| Pass-through | | 45 dB SNR at 200 LSB rms | the same | `make model-test` |
| Static IR drop | 1.5% at each level, 3% in all | 0.437% at the top fed at both strap ends as the chip must join them, 0.060% in the bank; 0.948% at the top's cells and 0.507% at a bank's cells with the banks' own grids | 0.456% top, 0.059% bank; 0.842% and 0.519% with the banks' grids | signoff-10 |
| Grid current | within the LEF's DC limits | every segment of both nets under the chip's feed, highest 75.4% of its limit (80.5% with the banks' grids) | highest 77.9% of its limit (83.2% with the banks' grids) | signoff-10 |
| Coverage | 90% of lines and branches | lines 100% and branches 99.6% (bank), 99.8% and 99.2% (top) | the same | signoff-10 |
| Mutants | the sign-off bars | 100% and 85% (bank), 90.0% and 75% (top), all modules and control | the same | signoff-10 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF OPEN on the die area alone, which a release counts as SIGNOFF FAIL | the same | signoff-10 |

The area miss, the four attempts and what limits the die are recorded in
[doc/floorplan.rst](doc/floorplan.rst), section Area, and in runs area-1
and attempt-4.

## Using the repository

The test command, which CI runs:

    make ci

It checks the tools, runs the model's tests, compares the test vectors with
their generator, runs the four-state reset check and its faults, runs the
top-level testbench with coverage and mutants through `signoff run --only` at both levels,
builds both levels to GDS with their views, and runs the floorplan and
utilization checks, the early sign-off, the GDS grid, layout and frame comparison
fault cases, the feed point check with its fault case, the equivalence proofs with their fault case, the scan flush with its broken-chain case, the project's layout
checks, the antenna rules, the flat timing, and crosstalk timing and glitch
noise at three corners. Four of these miss and are listed (see Open items):
both levels' floorplan utilization, the bank's placed utilization in the
floorplan check, setup with crosstalk at the slow corner in the functional
mode at the top and flat, and one top net's glitch. Each row in
`signoff/pending` (utilization, flow-check-placed, crosstalk, noise) ends
with the figures at which CI goes on past its miss, and
`scripts/ci_gate.py` holds the check's log to them: the failure must be
that miss alone, at the listed figure or better (for the glitches no more
nets over the margin at each level, corner and mode, and none higher). The
flat timing has a gate of the same kind, whose row is gone while the flat
design meets timing. `make ci-gate-fault`, which CI runs, shows each gate
failing on a worse figure, a negative hold, another failure, a missing
summary or row, the crosstalk and glitch logs of commit e986e8f's layouts,
and a floorplan folder without the bank's DEF. The full
sign-off (`make signoff`) takes about 75 minutes and runs outside CI, as do
the unit benches (`make unit-tests`) and `make sustained`.

| Target | What it does |
| --- | --- |
| `make model-test` | the reference model's own checks |
| `make excision-draws` | the model's excision check over 300 noise draws, failing under 54 dB |
| `make cases` | regenerates the test vectors and compares them with `tests/cases/` |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth`, `place`, `cts`, `route`, `eco`, `metal`, `final`, `gds` | the flow's stages for both levels, into `build/flow/`; `eco` holds the crosstalk repair, the glitch repair follows it, `metal` is the top's metal-only grid ECO, and `gds` writes each level's stream and its filled stream `6_fill.gds` |
| `make views` | the bank's LEF and its Liberty at three corners, each corner in a session of its own |
| `make handoff`, `make handoff-view-fault` | GDS, LEF, Liberty (both modes at the top), netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/`, and a broken shift view seen to fail |
| `make signoff` | `signoff run` on both levels (`SIGNOFF_FLAGS=--record` or `--release`), with the density rules on the filled streams, then the four-state check, scan flush, equivalence, layout checks, antenna rules, utilization, flat timing, crosstalk timing and glitches, the drop with the banks' grids and the power tables |
| `make antenna`, `make antenna-case` | the kit's antenna rules on both levels' filled streams, with the banks' and SRAMs' own metal and gates, each layer counted until a diffusion joins the gate ([doc/checks.rst](doc/checks.rst)); and the deck and its reader on small layouts, three of which must break the rule |
| `make drc-extra` | the top's DRC with the IHP extra rules, about 20 minutes alone on the machine with every core |
| `make ir-sources`, `make ir-sources-write`, `make ir-sources-fault` | holds `signoff/fde_top.sources.toml`, the chip's feed points that the top's sign-off uses, to the final layout, writes it again, or sees the check fail on a moved point |
| `make ir-flat`, `make ir-flat-fault` | the top's drop and grid currents at the chip's feed with the banks' own grids, and a cut bank strap seen to fail |
| `make ir-feed-west` | the top fed at the west ends of its straps alone, which must miss the drop limit |
| `make layout-compare LAYOUT_BEFORE=folder`, `make layout-compare-fault` | holds a metal-only ECO to placements, rows, every layer below the routing stack and the bank's GDS, and a moved cell seen to fail |
| `make frame-compare LAYOUT_BEFORE=folder`, `make frame-compare-fault` | holds both levels' die, rows, macros, pins and supply wiring to an earlier build across a logic change, and an SRAM moved by one row seen to fail |
| `make gds-grid-fault` | the GDS grid check seen to fail on a layout with one pin box off the 5 nm grid |
| `make median-unit` | the median unit against a plain sort at every `WINDOW`, with a broken comparator seen to fail |
| `make xcheck`, `make xcheck-fault` | four-state simulation from an unknown start, and three dropped resets seen to fail |
| `make sustained` | the sustained workload at every accepted `WINDOW` |
| `make area-table` | cells, flops and area of every unit, from a synthesis that keeps the modules |
| `make flow-check`, `make utilization` | floorplan and scan targets, utilization over the placeable area (both levels measured before a miss fails) |
| `make ci-gate-fault` | the CI gates on listed misses (`scripts/ci_gate.py`) on their cases in `tests/cases/ci_gate/`, each bad case seen to fail |
| `make flow-early` | `signoff run --early` on both placed levels |
| `make equiv`, `make equiv-fault` | placed netlists proved equal to the RTL, and a broken gate seen to fail |
| `make scan`, `make scan-fault` | gate-level flush of all ten chains, and a cut chain seen to fail |
| `make checks`, `make checks-faults` | the project's layout checks ([doc/checks.rst](doc/checks.rst)) and their bad inputs |
| `make flat-timing` | both levels timed together with their parasitics, at three corners in both modes |
| `make power-table`, `make power-table-fault`, `make power-gates` | power by unit, kind, register group and SRAM access from sign-off's power check, its bad inputs, and each clock gate's place against its registers (`GATES_BEFORE=folder` beside another layout's) |
| `make crosstalk`, `make crosstalk-case`, `make crosstalk-case-fault`, `make crosstalk-spef-fault` | both levels and flat timed with crosstalk from switching windows at three corners in both modes ([doc/crosstalk.rst](doc/crosstalk.rst)), a two-net test layout, and its bad variants and inputs |
| `make detours` | every routed net's length against the half perimeter of its pins, at both levels (`DETOURS_STAGE`, default `6_final`; a globally routed stage is measured on its guides), with the nets over 300 um beyond it (runs place-4 and place-5) |
| `make dataflow`, `make unit-map` | the bank's data-flow table (each unit's area, registers, nets with the other units and SRAM nets) from its floorplan, and a map of its units at a stage (`DATAFLOW_STAGE`, `RUN`) |
| `make spacing-rules`, `make spacing-rules-fault` | the nets that keep the clock trunk rule and the top's port and bank pin rule after global and after detailed routing, and a rule that no net carries seen to fail |
| `make noise-margin`, `make noise`, `make noise-fault` | the cells' least noise margin from ngspice, every net's crosstalk glitch at three corners in both modes ([doc/noise.rst](doc/noise.rst)), and planted faults seen to fail |
| `make pin-order` | writes [doc/pin_order.rst](doc/pin_order.rst) from the top's final layout |
| `make outline` | the outline derived from the synthesized area, and what a 7 mm2 die would hold |

`build/` is a link to a folder outside the repository, which you make once
(for example `ln -s /var/cache/latchkey-build build`). Each stage reruns
when the content of its inputs changes, and results repeat exactly at a
fixed thread count (`THREADS=8`).

## Tools

The project needs the installed sign-off command `signoff`, which judges
both levels, and the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst) with their versions. Open
tools do the rest: OpenROAD for pictures and checks, KLayout for the
streams, the metal fill, the TopMetal2 check and the kit's antenna rules, Verilator for the
testbench and the scan flush, ngspice for the drop with the banks' grids
and the cells' noise margins, and Python 3 with NumPy for the reference
model and the crosstalk and glitch analyses.

## Open items

- With crosstalk counted, setup at the slow corner in the functional mode
  misses by 0.479 ns at the top and flat (429 ends, worst
  `u_radix4_fwd.diff_ac_re[1]` to `u_radix4_fwd.mult_re[14]`; run
  signoff-10), against 0.455 ns at commit e986e8f and 0.777 ns at release
  1.5; the bank meets it (+0.005 ns). The top's ends are the synthesis
  window multiply (156), the inverse radix-4 stage (124), the forward one
  (82) and the analysis window (67): ripple additions and products of
  `a22oi_1` and `o21ai_1` cells, which have no larger size, so sizing
  reaches no further, the repair keeps no buffer there, and the routing
  alone moves the worst ends by about 0.05 ns between builds (run
  crosstalk-4). A cut in `fde_cmul` or in the radix-4 stages needs a cycle
  that the specification's latency table does not leave, and a two-stage
  window multiply routed worse (review section of release 1.5 in
  [doc/design_review.rst](doc/design_review.rst)). Hold with crosstalk is
  met in all 18 sessions, least +0.008 ns. The method counts every
  overlapping aggressor as switching against the victim with an equal slew
  and clock nets as always switching, which bounds the delay but overstates
  it.
- After up to five passes of the flow's glitch repair, one top net
  (`_33347_`, behind an `o21ai_1` of 4.5 kOhm) stays over the cells' least
  noise margin of 420.7 mV, at 432.5 mV at the typical corner and 437.6 mV
  at the fast corner in both modes (run signoff-10); no bank net is over at
  any corner and no top net at the slow corner, against 3 bank and 9 top
  nets at release 1.5 and 1 bank and 16 top nets at commit e986e8f. No
  clock, reset, scan enable, clock-gate enable, SRAM control or
  synchronizer net is over at any corner.
- The global router sets the top's port and bank pin rule aside on 371 of
  the 449 nets in the channel between the banks, so the rule is not claimed
  there; the detailed router keeps it on every path of 763 of the 840 nets
  that carry it at the end (`make spacing-rules`, run route-12, on release
  1.5; not run on the layouts since).
- The die is 7.71 mm2 against the 7 mm2 limit, so the top is not signed
  off. Four attempts took it from 8.58 mm2: copy registers as plain flops on
  the scan chains, the full halo only on macro edges with pins and the
  folded median network were taken, and the three-multiplication twiddle
  product was measured and not taken. A 7 mm2 die holds about 2.39 mm2 of
  cells against 2.83 mm2; the transforms' delay lines, the twiddle
  multipliers, the median network's pipeline flops and the SRAMs' macro
  rows limit it. The requirements plan a two-port 256x32 SRAM at about
  0.07 mm2 and a single-port at 0.05 mm2, 2.02 mm2 for the 30 macros, but
  the kit's are 0.0963 and 0.0495 mm2, 2.70 mm2, so the macros take
  0.68 mm2 (9.7% of the 7 mm2) more than the requirements planned.
- The workload power is 378.8 mW against the 346 mW asked, and a bank
  draws 66.4 mW against 60.7 mW (run signoff-10; 382.8 mW and 66.5 mW at
  release 1.5, 357.8 mW and 61.5 mW at release 1.4). The median's pipeline registers of release 1.5, which
  setup with crosstalk needed, add 6.6 mW a bank. The 30 SRAMs draw about
  128 mW at their functional rate, and the transforms' delay lines and the
  median network's stages take new data in almost every cycle in which
  they are clocked. Interleaving the transforms' shorter delay lines too
  gave 57.9 mW a bank at release 1.3, but put the bank over what its fixed
  outline allowed (run power-2).
- The bank's cells fill 71.3% of its placeable area at the floorplan and
  the top's 59.6%, against the 62% target and the project's 1.5-point
  tolerance, and the routed levels reach 80.3% and 69.6% (80.4% and 73.6%
  at release 1.5), over the 68.0%
  that the project's floorplan check allows (the bank's placed level too,
  at 74.9%). The median's 1,148 pipeline registers (review row BP-4), which
  setup with crosstalk needed, take the bank's fixed outline, and the
  top's RTL changes took 1,615 cells out of its logic (run route-12). The
  floorplan figures are from `make utilization`, the placed from `make
  flow-check` (run gates-1) and the routed from `make flow-check-final`
  (run signoff-10).
- Sign-off's power model counts an SRAM port whose select and enable are
  one net at its duty squared, so partly enabled ports read low at both
  releases (run power-2).
- The sign-off solver joins every cell to each rail node under its pin,
  which shorts the rails, and takes each bank as one node. On release 1.1
  that put 174% of the DC limit through two via stacks that carry 11% with
  the banks' grids (run ir-2). `make ir-flat` measures the grid without both
  and stands beside sign-off's figures; both pass on the layouts of
  7386a6a (run signoff-10).
- In shift mode the top's constraints hold the 35 ADC and ring inputs by
  case analysis, so their paths to the scan flops' `D` pins and the clock
  gates' `GATE` pins are not timed in that mode. No register samples them
  while `scan_en` is high. The scan flush drives these inputs with noise
  while it shifts.
- Mutants that no port can see survive at both levels (bank 95, 100 and
  106, top 8, 14, 16, 91, 93, 98, 102 and 110), for the reasons in
  [doc/verification.rst](doc/verification.rst). The reasons of bank 95 and
  top 16 come from reading the RTL; no case was tried for bank 95, and top
  16 acts in every case.
- Not checked: the grid's current at temperature or at peak load, power in
  continuous use beyond the workload, crosstalk from waveforms (the
  delay is bounded by doubled couplings), a glitch's passage through the
  receiving cell, and the fill's own coupling at sign-off, which times the
  databases without fill (its effect is bounded in run density-1).

## Release

Release 1.0 is commit 255a244 (run release-1), release 1.1 is commit
c7dfb14 (run release-2), release 1.2 is commit 84f8136 (run release-3),
release 1.3 is commit 491ff9a (run release-4), release 1.4 is commit
740423b (run release-5) and release 1.5 is commit 3d101f0 (run release-6).
Each stays buildable from its commit. For 1.5, from a clean checkout with an
empty `build/`, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt
both levels, ran `signoff run --release` on both with the density rules,
and then the project's scripts (run release-6). `make drc-extra` ran the
IHP extra rules and the density rules on the top's filled GDS (run
signoff-8). The bank passes its release bars, and the top fails them on the
die area alone, as `signoff/pending` lists.

After 1.5, commit e986e8f placed antenna diodes beside the gates that a
wire hidden from a level's own antenna check reaches and beside the gates
far from their drivers, and added `make antenna` (runs antenna-1 and
signoff-9); its layouts left the bank's setup with crosstalk at -0.231 ns
and one bank and 16 top nets over the glitch margin. Commits 124efbf and
7386a6a take out the far-sink diodes in favour of bridges on the routed
wires, size the bank's cells against crosstalk without buffers, repair
setup with crosstalk in each glitch pass and give a spread net that is
still over a stronger driver (run crosstalk-4), and CI holds crosstalk and
noise to their rows. Their layouts keep release 1.5's frame, and no release
has been cut from them. The results table gives their figures.

Between 1.4 and 1.5 the bank's floorplan is drawn from its data flow and
the paths that crosstalk left negative are cut in RTL. Each change is
measured on the release 1.5 layouts (runs place-5, route-12 and
crosstalk-3), and the RTL changes are reviewed in rows BP-1, BP-4 and TP-1
to TP-4 of [doc/design_review.rst](doc/design_review.rst).

| Change | What it gained |
| --- | --- |
| the median band sized from its units' measured area and held with the history and median stages through global placement | with the next three, the bank's nets over 300 um beyond their half perimeter from 213 to 6 at global route on release 1.4's netlist, wire from 1.231 to 1.060 times the half perimeter (run place-5) |
| the schedule, log power and detector held in the channel between the lower SRAMs | their nets to the median band go down the channel, not round `u_history.u_ram3` |
| each SRAM's read registers on the first free row outside its pin halo | mean distance from pin 20 to 65 um down to 21 um, read paths off the bank's worst |
| each region's own branch of `scan_en` and the core reset, held through timing-driven placement, and the buffers that placement left outside a region brought back | 90 of the 99 remaining detours were branches of the `scan_en` tree under the lower SRAM row |
| the frame count registered a cycle ahead, with copies for the median and the forward transform (BP-1) | no path left behind `fwd_start_q`, which carried the bank's worst crosstalk end (-0.903 ns) |
| every median stage one comparator layer deep, the history reading seven cycles earlier (BP-4) | no median end negative with crosstalk (276 in release 1.4), for 1,148 registers and 5.7% of the bank's cell area |
| the median band filled to 68% | the port band at 78.4% in place of 85.8%, the bank's routed repair with crosstalk from -1.066 to -0.090 ns |
| the top's window ROM, tap selects, output select and first-term flags registered a cycle ahead, the analysis ROM's own phase register, the forward butterfly in two stages (TP-1 to TP-4) | no window ROM, tap, frame arithmetic, analysis ROM or butterfly operand end negative with crosstalk; the top's negative ends from 411 to 250 |

| Release 1.4 against 1.5 | 1.4 | 1.5 |
| --- | --- | --- |
| sign-off setup / hold, bank (ns) | +0.080 / +0.063 | +0.457 / +0.063 |
| sign-off setup / hold, top (ns) | +0.193 / +0.065 | +0.069 / +0.063 |
| slow func setup with crosstalk, bank / top / flat (ns) | -0.903 / -0.758 / -0.907 | -0.019 / -0.777 / -0.777 |
| worst hold with crosstalk, any corner and mode (ns) | +0.009 | -0.090 (flat, slow shift) |
| nets over the glitch threshold, bank / top, fast corner | 1 / 3 | 3 / 9 |
| bank routed wire / half perimeter, nets over 300 um beyond it | 1.280, 209 | 1.094, 25 |
| workload power, typical corner (mW) | 357.8 | 382.8 |
| bank cell area (um2) | 672,594 | 727,890 |

The bank's workload power rises from 61.5 to 66.5 mW. The median's rises
from 13.9 to 20.5 mW with its 1,148 pipeline registers, and the two
transforms draw 1.4 mW less on their shorter wires (`make power-table`).
The top's own part rises from 111.8 to 116.7 mW, 4.2 mW of it in the two
radix-4 stages and the synthesis, with the butterfly's new stage, the
window's registers and the routed repair's buffers.

Between 1.3 and 1.4 the flow gained the steps below, each found from the
crosstalk, glitch and density tables of release 1.3. Their gains are
measured on the release 1.4 layouts, together where the table says so. The
frame of 1.3 stays: `make frame-compare` holds both levels' die, rows,
macros, pins and supply wiring to 1.3's, and the top keeps its metal-only
grid ECO as a stage.

| Change | What it gained |
| --- | --- |
| the clearing sweep's gate open in reset (one RTL line) | `make power-table` passes its bank cross-check; no output changes |
| every clock gate placed at the centre of its pins, held there in the bank | farthest gate from its registers' centre 391 to 73 um in the bank (mean 53.0 to 12.5 um), 379 to 194 um at the top (mean 51.9 to 38.7 um), where the store gate's registers' centre lies inside an SRAM; the bank's tree 1,115 to 1,061 buffers |
| clock trunks and long leaves at three times the least spacing | coupled share of ruled clock nets 30.8% (bank) and 28.4% (top) under the rule; long unruled tree nets of 1.3 carried about half (run crosstalk-1) |
| X1 drivers of nets over 200 um sized to X4 or X2 before routing (805 in the bank, 864 at the top) | with the other steps, the largest crosstalk push on one net from 0.839 to 0.560 ns (bank) and 0.601 to 0.410 ns (top) |
| the top's port and bank pin nets at twice the least spacing | the north ports' coupled share from 78 to 87% to 30 to 35% |
| two rounds of routed repair with crosstalk counted | in the flow's own timing, slow-corner setup with crosstalk -1.484 to -0.770 ns (bank) and -1.120 to -0.720 ns (top), hold from -0.156 and -0.257 ns to met |
| up to three passes of glitch repair (sizing or spreading each net over the threshold) | nets over the threshold at the fast corner from 241 to 1 (bank) and 165 to 2 (top), functional mode |
| metal fill in each level's top cell, 0.42 to 1.0 um from wires | every density rule met, from Metal2 at 18.9% (bank, no fill) to 36.2%; at most 77 ps of the bank's setup at the grounded-fill bound (run density-1) |

| Release 1.3 against 1.4 | 1.3 | 1.4 |
| --- | --- | --- |
| sign-off setup / hold, bank (ns) | +0.130 / +0.063 | +0.080 / +0.063 |
| sign-off setup / hold, top (ns) | +0.339 / +0.065 | +0.193 / +0.065 |
| slow func setup with crosstalk, bank / top / flat (ns) | -1.304 / -1.173 / -1.308 | -0.903 / -0.758 / -0.907 |
| worst hold with crosstalk, any corner and mode (ns) | -0.251 | +0.009 |
| nets over the glitch threshold, bank / top, fast corner | 241 / 165 | 1 / 2 |
| workload power, typical corner (mW) | 357.1 | 357.8 |
| bank cell area (um2) | 644,896 | 672,594 |

The workload power rises by 0.8 mW. A bank's clock power falls from 8.41 to
7.39 mW with its gates at their registers and its trunks at wider spacing,
which were not measured apart, and the sized drivers and the repairs'
buffers take more than that back. The fill costs no power at sign-off,
which times the databases without it.

Between 1.2 and 1.3 the RTL gained clock gates, enables and held operands
for power alone (run power-2), each change measured on its layout:

| Change | Gain (mW) |
| --- | --- |
| bank: register groups behind clock gates (median select, log power, history writes, schedule, detector, bin store) | 6.94 a bank |
| bank: the median's first merge layers in odd cycles, history reads only for valid frames | 2.43 a bank |
| bank: the inverse transform held until the first mask, the forward multiplier clocked only while a product is due | 0.33 a bank |
| bank: the inverse transform's 32-word delay line and the forward tails as gated sub-lines that take turns | 1.51 a bank |
| top: one select for each overlap-add macro, so the first term reads nothing and the last is not written back | 6.33 |
| top: the synthesis window address held while no frame is read | 1.91 |

| Workload power, typical corner (mW) | 1.2 | 1.3 |
| --- | --- | --- |
| `fde_bank` | 71.9 | 61.2 |
| `fde_top`, own part | 119.6 | 112.4 |
| `fde_top` with four banks | 407.0 | 357.1 |

The frame of 1.2 stays: `make frame-compare` holds both levels' die, rows,
macros, pins and supply wiring to 1.2's, and the top keeps its metal-only
grid ECO as a stage. The top's flow lets the banks' ring pins trail their
clk pins by up to 0.1 ns in shift mode, which its port skew needs with the
banks' deeper trees. The bench gains the merge lane and restart phase cases,
the four-state check probes every clock-gate enable, and `make power-table`
and `make power-gates` measure power by unit, kind, register group and gate.

Between 1.0 and 1.1 the bank's median network was folded onto the window's
arrival (sort each group as it arrives, merge in pairs, a half-cleaner and
the two largest values of the lower half, and the new power placed between
them), the history reads one subband earlier without its gather register,
the median band is sized by its logic, the routed ECO holds the bank's
paths between its clock trees to the top's skew, and the GDS merge snaps the
kit SRAM's off-grid pin. The cell area by unit (runs area-1 and attempt-4):

| Bank unit | 1.0 (um2) | 1.1 (um2) |
| --- | --- | --- |
| `u_median` | 216,784 | 156,500 |
| `u_history` | 34,513 | 11,430 |
| bank in all | 705,682 | 622,543 |
| top, without banks | 558,316 | 558,316 |
| die | 8.168 mm2 | 7.715 mm2 |

Between 1.1 and 1.2 the RTL is unchanged. The top's flow gained a
metal-only ECO stage after its routed ECO, which joins the channel's `VSS`
TopMetal1 strap across the spine and drops it onto the spine's 15 `VSS`
TopMetal2 straps (runs ir-2 and route-9). The top's sign-off now feeds its
grid at the chip's feed points, the bench plays the median status vectors
and a new status period case inside its twelve runs, and the hand-off adds
the top's Liberty views for scan shift.

| Under the chip's feed, sign-off solver | 1.1 | 1.2 |
| --- | --- | --- |
| segments over their DC limit | 8 (two `VSS` via stacks, Via1 to Via4) | none |
| highest segment | 174.0% | 82.6% |
| places above 50% of the limit | 92 | 74 |
| static drop, `VDD` / `VSS` | 0.44% / 0.49% | 0.443% / 0.440% |
| top's all-module mutant draw at a release | 24 of 30 | 27 of 30 |

`make layout-compare` held the layouts of 1.2 to those of 1.1: the same
85,563 components with the same masters, places and orientations, the same
rows and die, every GDS layer below Metal1 (and every other layer outside
the routing stack) equal, and the bank's GDS equal byte for byte.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic,
  frame schedule, latency, resets and memories
- [doc/interface.rst](doc/interface.rst): ports, ring registers, reset
  outcomes and requests that meet on one resource
- [doc/pin_order.rst](doc/pin_order.rst): west, east and north pin order
- [doc/floorplan.rst](doc/floorplan.rst): outline derivation and area plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration and
  the timing exceptions
- [doc/checks.rst](doc/checks.rst): the project's own layout checks
- [doc/crosstalk.rst](doc/crosstalk.rst), [doc/noise.rst](doc/noise.rst)
  and [doc/density.rst](doc/density.rst): crosstalk timing, glitches,
  metal fill and density
- [doc/verification.rst](doc/verification.rst): benches, scripts, mutants
  that no input can reach, unreachable lines
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the tests that cover them
- [doc/model.rst](doc/model.rst): the reference model
- [runs/](runs/): run records, `runs/runs.csv` and `runs/signoff.csv`
