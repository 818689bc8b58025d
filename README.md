# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top routed, run route-8](runs/route-8-fde_top.png)

*`fde_top` after routing, run route-8: four banks around the spine that
holds the filter bank, the crossbar and the mask unit.*

**Status.** Release 1.1 folds the bank's median network onto the window's
arrival, which takes the die from 8.17 to 7.71 mm2. Both levels are routed
to GDS in both modes (run route-8) and have a full sign-off run on their GDS
(runs signoff-4 and release-2): the bank is signed off (SIGNOFF PASS). The
top is **not signed off**: it ends in SIGNOFF OPEN with the die area of
7.71 mm2 against 7 mm2 as its one open item, after four attempts at the
area (runs attempt-1 to attempt-4), and at a release it also misses the
mutant bar, because the run that kills three median mutants can stand only
as an extra bench. Every open item stands in `signoff/pending` with its
figure.

**RTL freeze.** The RTL was frozen at commit 511c35b for release 1.0. For
release 1.1 the freeze was lifted for the median network and its history
reads alone (commit d133548), for the open die area; every other unit is
unchanged.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | setup +0.156 ns (bank), +0.135 ns (top), both modes, every corner | signoff-4 |
| Hold | met at every corner and mode | +0.064 ns (bank), +0.029 ns (top) | signoff-4 |
| Flat timing | both levels together, every corner and mode | setup +0.055 ns, hold +0.022 ns (fast, func, the `adc_valid` input), at slow, typical and fast | flat-4 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample at every `WINDOW` | bench, `make sustained` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and at `WINDOW` 8, 16, 24 and 32 | bench, `make sustained` |
| Die area | at most 7 mm2 | 7.71 mm2 (3,286.56 x 2,347.38 um), **missed** | route-8, signoff-4 |
| Bank outline | at most 1.595 mm2 | 1.407 mm2 (1,618.56 x 869.40 um) | signoff-4 |
| Aspect | 1.4:1 | 1.400 | signoff-4 |
| Utilization | 62% at the floorplan | 62.5% (bank), 62.2% (top); 69.9% and 70.6% routed, over the project's 68.0% allowance | route-8 |
| Size | about 128,000 cells, 30 SRAMs | 164,036 cells after synthesis, 201,542 placed without fill, 30 SRAMs | route-8, signoff-4 |
| Bank latency | at most 4 cycles each way, equal for all banks | 1 cycle in (`fwd`, `mask`), 2 out (`bwd`, `flag`), equal | signoff-4 checks |
| Excision | | a pulsed 1,500 LSB tone suppressed by 63 to 71 dB | `make model-test` |
| Pass-through | | 45 dB SNR at 200 LSB rms | `make model-test` |
| Static IR drop | 1.5% at each level | 0.075% (bank), 0.059% (top) fed at every strap; 0.49% at the top fed at the strap ends as the chip must join them | signoff-4, ir-1 |
| Power | | 71.9 mW a bank, 407 mW in all (workload, typical corner) | signoff-4 |
| Coverage | 90% of lines and branches | lines 100% and branches 99.8% (bank), 99.8% and 99.3% (top) | signoff-4 |
| Mutants | the sign-off bars | 96.7% and 85% (bank), 90% and 85% (top) with the extra bench; the top's all draw 80% without it, as a release counts | signoff-4 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, top SIGNOFF OPEN (die area) | signoff-4, release-2 |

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
utilization checks, the early sign-off, the equivalence proofs with their
fault case, the scan flush with its broken-chain case, the project's layout
checks and the flat timing at three corners. The full sign-off
(`make signoff`) takes over an hour and runs outside CI, as do the unit
benches (`make unit-tests`) and `make sustained`.

| Target | What it does |
| --- | --- |
| `make model-test` | the reference model's own checks |
| `make cases` | regenerates the test vectors and compares them with `tests/cases/` |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow's stages for both levels, into `build/flow/` |
| `make views` | the bank's LEF and its Liberty at three corners, each corner in a session of its own |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/` |
| `make signoff` | `signoff run` on both levels (`SIGNOFF_FLAGS=--record` or `--release`), then the four-state check, scan flush, equivalence, layout checks, utilization and flat timing |
| `make drc-extra` | the top's DRC with the IHP extra rules, about 20 minutes alone on the machine with every core |
| `make ir-feed`, `make ir-feed-west` | the top's static drop fed at both ends of every TopMetal2 strap, with the current density check, and fed at the west ends alone, which must miss |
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
TopMetal2 check, Verilator for the testbench and the scan flush, and
Python 3 with NumPy for the reference model.

## Open items

- The die is 7.71 mm2 against the 7 mm2 limit, so the top is not signed
  off. Four attempts took it from 8.58 mm2: copy registers as plain flops on
  the scan chains, the full halo only on macro edges with pins and the
  folded median network were taken, and the three-multiplication twiddle
  product was measured and not taken. A 7 mm2 die holds about 2.39 mm2 of
  cells against 2.83 mm2; the transforms' delay lines, the twiddle
  multipliers, the median network's pipeline flops and the SRAMs' macro
  rows limit it.
- At a release the top's all-module mutant draw reads 80% against its 85%
  bar. The median status run that kills mutants 0, 17 and 22 is an extra
  bench, because the bench's twelve runs, whose vectors are fixed, are
  sign-off's limit, and a release counts no extra bench.
- The routed levels reach 69.9% (bank) and 70.6% (top) of their placeable
  area, over the 68.0% that the project's floorplan check allows.
  Placement (reset ties and timing repair) and the clock tree stage add
  most of it, not the routed ECO (run route-8).
- With the chip's feed at both ends of every strap, two `VSS` via stacks in
  the channel between the banks carry about 174% of their DC limit (run
  ir-1); the cause is not traced.
- In shift mode the top's constraints hold the 35 ADC and ring inputs by
  case analysis, so their paths to the scan flops' `D` pins and the clock
  gates' `GATE` pins are not timed in that mode. No register samples them
  while `scan_en` is high. The scan flush drives these inputs with noise
  while it shifts.
- Bank mutants 95 and 109 survive; the other survivors cannot change the
  top's ports, for the reasons in [doc/verification.rst](doc/verification.rst).
- The thinnest hold is the `adc_valid` input at fast, 0.029 ns in sign-off
  and 0.022 ns in flat timing, against its port budget.
- Not checked: crosstalk, metal density, and the top's Liberty views in
  shift mode (they cover functional mode).

## Release

Release 1.0 is commit 255a244 (run release-1), and it stays buildable from
that commit. Release 1.1 is commit c7dfb14. From a clean checkout
with an empty `build/`, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
rebuilt both levels, ran `signoff run --release` on both and the project's
scripts (run release-2), and `make drc-extra` found no marker of the IHP
extra rules on the same GDS (run drc-extra-2). The bank passes its release
bars, and the top fails them on the die area and on the all-module mutant
draw, as `signoff/pending` lists. The release run took 33 minutes, and the layouts equal those of
run route-8 byte for byte. `make handoff` wrote the hand-off views, with the
top's GDS equal to the file that sign-off checked. The later commits change
documents and run records only.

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
