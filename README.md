# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top routed, run route-10](runs/route-10-fde_top.png)

*`fde_top` of release 1.3 after routing and its metal-only grid ECO, run
route-10: four banks around the spine that holds the filter bank, the
crossbar and the mask unit.*

**Status.** Release 1.3 lowers the workload power from 407.0 to 357.1 mW
(12.3% less) with clock gates, enables and held operands, and every output
of `fde_top` unchanged cycle for cycle, on the outlines, macros, pins and
grid of release 1.2 (run power-2). It misses the power target of 346 mW by
11 mW, and a bank draws 61.2 mW against the 60.7 mW asked. Both levels are
routed to GDS in both modes (run route-10) and have a full sign-off run on
their GDS (runs signoff-6 and release-4): the bank is signed off (SIGNOFF
PASS). The top is **not signed off**: it ends in SIGNOFF OPEN with the die
area of 7.71 mm2 against 7 mm2 as its one open item, after four attempts
at the area (runs attempt-1 to attempt-4). Every open item stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL was frozen at commit 511c35b for release 1.0. For
release 1.1 the freeze was lifted for the median network and its history
reads alone (commit d133548), for the open die area; every other unit is
unchanged. Release 1.2 changes no RTL. For release 1.3 the freeze is lifted
for power alone, with the power record of run power-1 as its reason: units
gain clock gates, enables and held operands, and no unit gains a function.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | setup +0.130 ns (bank), +0.339 ns (top), both modes, every corner; release 1.2: +0.156 and +0.135 ns | release-4 |
| Hold | met at every corner and mode | +0.063 ns (bank), +0.065 ns (top); release 1.2: +0.064 and +0.032 ns | release-4 |
| Flat timing | both levels together, every corner and mode | setup +0.053 ns, hold +0.064 ns, at slow, typical and fast; release 1.2: +0.055 and +0.022 ns | flat-6 |
| Power | 346 mW in all, 60.7 mW a bank, 15% under release 1.2 | 357.1 mW in all (12.3% under 407.0 mW), 61.2 mW a bank (71.9), 112.4 mW at the top's own part (119.6), workload at the typical corner; **missed** by 11.1 mW | power-2, release-4 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample at every `WINDOW` | bench, `make sustained` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and at `WINDOW` 8, 16, 24 and 32 | bench, `make sustained` |
| Die area | at most 7 mm2 | 7.71 mm2 (3,286.56 x 2,347.38 um), **missed** | route-10, release-4 |
| Bank outline | at most 1.595 mm2 | 1.407 mm2 (1,618.56 x 869.40 um) | release-4 |
| Aspect | 1.4:1 | 1.400 | release-4 |
| Frame | the outlines, macros, pins and grid of release 1.2 | equal at both levels (`make frame-compare`) | route-10 |
| Utilization | 62% at the floorplan | 63.4% (bank), 60.4% (top), the top **outside** the 1.5-point tolerance; 71.2% and 69.2% routed, over the project's 68.0% allowance | route-10 |
| Size | about 128,000 cells, 30 SRAMs | 163,333 cells after synthesis, 30 SRAMs | route-10, release-4 |
| Bank latency | at most 4 cycles each way, equal for all banks | 1 cycle in (`fwd`, `mask`), 2 out (`bwd`, `flag`), equal | release-4 checks |
| Excision | | a pulsed 1,500 LSB tone suppressed by 63 to 71 dB | `make model-test` |
| Pass-through | | 45 dB SNR at 200 LSB rms | `make model-test` |
| Static IR drop | 1.5% at each level, 3% in all | 0.413% at the top fed at both strap ends as the chip must join them, 0.059% in the bank; 0.557% at the top and 0.530% at a bank's cells with the banks' own grids | release-4, signoff-6 |
| Grid current | within the LEF's DC limits | every segment of both nets under the chip's feed, highest 78.3% of its limit (80.3% with the banks' grids) | signoff-6 |
| Coverage | 90% of lines and branches | lines 100% and branches 99.6% (bank), 99.8% and 99.2% (top) | release-4 |
| Mutants | the sign-off bars | 100% and 85% (bank), 93.3% and 75% (top), all modules and control | release-4 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF OPEN on the die area alone (run signoff-6), which a release counts as SIGNOFF FAIL | signoff-6, release-4 |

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
checks and the flat timing at three corners. The top's floorplan
utilization misses its tolerance (see Open items), and CI goes on past that
miss only while its row stands in `signoff/pending`. The full sign-off
(`make signoff`) takes about 45 minutes and runs outside CI, as do the unit
benches (`make unit-tests`) and `make sustained`.

| Target | What it does |
| --- | --- |
| `make model-test` | the reference model's own checks |
| `make cases` | regenerates the test vectors and compares them with `tests/cases/` |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth`, `place`, `cts`, `route`, `eco`, `metal`, `final`, `gds` | the flow's stages for both levels, into `build/flow/`; `metal` is the top's metal-only grid ECO |
| `make views` | the bank's LEF and its Liberty at three corners, each corner in a session of its own |
| `make handoff`, `make handoff-view-fault` | GDS, LEF, Liberty (both modes at the top), netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/`, and a broken shift view seen to fail |
| `make signoff` | `signoff run` on both levels (`SIGNOFF_FLAGS=--record` or `--release`), then the four-state check, scan flush, equivalence, layout checks, utilization, flat timing and the drop with the banks' grids |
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
| `make flow-check`, `make utilization` | floorplan and scan targets, utilization over the placeable area |
| `make flow-early` | `signoff run --early` on both placed levels |
| `make equiv`, `make equiv-fault` | placed netlists proved equal to the RTL, and a broken gate seen to fail |
| `make scan`, `make scan-fault` | gate-level flush of all ten chains, and a cut chain seen to fail |
| `make checks`, `make checks-faults` | the project's layout checks ([doc/checks.rst](doc/checks.rst)) and their bad inputs |
| `make flat-timing` | both levels timed together with their parasitics, at three corners in both modes |
| `make power-table`, `make power-table-fault`, `make power-gates` | power by unit, kind, register group and SRAM access from sign-off's power check, its bad inputs, and each clock gate's place against its registers |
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
TopMetal2 check, Verilator for the testbench and the scan flush, ngspice
for the drop with the banks' grids, and Python 3 with NumPy for the
reference model.

## Open items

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
- The workload power is 357.1 mW against the 346 mW asked, and a bank
  draws 61.2 mW against 60.7 mW (run power-2). The 30 SRAMs draw 128.1 mW
  at their functional rate, and the transforms' delay lines and the median
  network's sort stages take new data in almost every cycle in which they
  are clocked. Interleaving the transforms' shorter delay lines too gave
  57.9 mW a bank, about 343 mW in all, but put the bank at 64.5% of its placeable area at the
  floorplan, which its fixed outline does not allow.
- The top's cells fill 60.4% of its placeable area at the floorplan, 1.6
  points under the 62% target and outside the project's 1.5-point
  tolerance, since the power changes took 1,163 cells out of its logic in
  the fixed outline. The routed levels reach 71.2% (bank) and 69.2% (top),
  over the 68.0% that the project's floorplan check allows. Placement (reset
  ties and timing repair) and the clock tree stage add most of it.
- `make power-table` adds up to sign-off's power at both levels but fails
  its cross-check at the bank: in the testbench's two-state RTL run,
  `rst_n` is low from the first instant, so the clearing sweep's registers,
  which sit behind a gate that their own flag opens, see neither a falling
  reset nor a clock edge, and the first sweep after power-up does not run.
  The hardware's reset is a level, the four-state check starts its resets
  with a falling edge, no output differs, and a reset in mid-traffic runs
  the sweep. Start a simulation of the macro with a falling `rst_n`.
- Sign-off's power model counts an SRAM port whose select and enable are
  one net at its duty squared, so partly enabled ports read low at both
  releases (run power-2).
- Two clock gates stand about 380 um from their registers' centre (the
  inverse transform's phase-3 gate and the mask unit's store gate), and no
  placement step for the gates was tried.
- The sign-off solver joins every cell to each rail node under its pin,
  which shorts the rails, and takes each bank as one node. On release 1.1
  that put 174% of the DC limit through two via stacks that carry 11% with
  the banks' grids (run ir-2). `make ir-flat` measures the grid without both
  and stands beside sign-off's figures; both pass on release 1.3.
- In shift mode the top's constraints hold the 35 ADC and ring inputs by
  case analysis, so their paths to the scan flops' `D` pins and the clock
  gates' `GATE` pins are not timed in that mode. No register samples them
  while `scan_en` is high. The scan flush drives these inputs with noise
  while it shifts.
- Mutants that no port can see survive at both levels (bank 95, 100 and
  106, top 7, 15, 91, 93, 98, 102 and 110), for the reasons in
  [doc/verification.rst](doc/verification.rst). The new gate enables add
  survivors of this kind, such as a power-only enable forced open.
- Not checked: crosstalk, metal density, the grid's current at temperature
  or at peak load, and power in continuous use beyond the workload.

## Release

Release 1.0 is commit 255a244 (run release-1), release 1.1 is commit
c7dfb14 (run release-2), release 1.2 is commit 84f8136 (run release-3) and
release 1.3 is commit 491ff9a (run release-4). Each stays buildable from its
commit. For 1.3, from a clean checkout with an empty `build/`, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` rebuilt both levels, ran `signoff run
--release` on both and the project's scripts in 36 minutes, and the
layouts equal those of run route-10 byte for byte (run release-4). `make
drc-extra` then ran the IHP extra rules on the same GDS, alone on the
machine (run drc-extra-4). The bank passes its release bars, and the top
fails them on the die area alone, as `signoff/pending` lists. `make handoff`
wrote the hand-off views, with the top's GDS equal to the file that sign-off
checked, and both levels' Liberty views now carry the 5% OCV derate on their
clock-to-output arcs.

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
- [doc/verification.rst](doc/verification.rst): benches, scripts, mutants
  that no input can reach, unreachable lines
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the tests that cover them
- [doc/model.rst](doc/model.rst): the reference model
- [runs/](runs/): run records, `runs/runs.csv` and `runs/signoff.csv`
