# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top routed, run route-6](runs/route-6-fde_top.png)

*`fde_top` after routing, run route-6: four banks around the spine that
holds the filter bank, the crossbar and the mask unit.*

**Status.** Both levels are routed to GDS in both modes (run route-6) and
have a full sign-off run on their GDS (runs signoff-3 and release-1): the
bank is signed off (SIGNOFF PASS). The top is **not signed off**: it ends in SIGNOFF OPEN,
with the die area of 8.17 mm2 against 7 mm2 as its one open item, after
three attempts at the outline (runs attempt-1 to attempt-3). Every open item
stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 511c35b, and the design is built
from it unchanged. An RTL change after the freeze needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | setup +0.120 ns (bank), +0.124 ns (top), both modes, every corner | signoff-3 |
| Hold | met at every corner and mode | +0.064 ns (bank), +0.040 ns (top) | signoff-3 |
| Flat timing | both levels together, every corner and mode | setup +0.039 ns, hold +0.001 ns (fast, shift), at slow, typical and fast | flat-3 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample at every `WINDOW` | bench, `make sustained` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and at `WINDOW` 8, 16, 24 and 32 | bench, `make sustained` |
| Die area | at most 7 mm2 | 8.17 mm2 (3,381.60 x 2,415.42 um), **missed** | route-6, signoff-3 |
| Bank outline | at most 1.595 mm2 | 1.518 mm2 (1,666.08 x 910.98 um) | signoff-3 |
| Aspect | 1.4:1 | 1.400 | signoff-3 |
| Utilization | 62% at the floorplan | 62.6% (bank), 61.8% (top); 68.9% and 69.3% routed, over the project's 68.0% allowance | route-6 |
| Size | about 128,000 cells, 30 SRAMs | 209,328 cells after synthesis, 245,119 routed without fill, 30 SRAMs | route-6 |
| Bank latency | at most 4 cycles each way, equal for all banks | 1 cycle in (`fwd`, `mask`), 2 out (`bwd`, `flag`), equal | signoff-3 checks |
| Excision | | a pulsed 1,500 LSB tone suppressed by 63 to 71 dB | `make model-test` |
| Pass-through | | 45 dB SNR at 200 LSB rms | `make model-test` |
| Static IR drop | 1.5% at each level | 0.058% (bank) and 0.057% (top) at worst | signoff-3 |
| Power | | 60.7 mW a bank, 363 mW in all (workload, typical corner) | signoff-3 |
| Coverage | 90% of lines and branches | lines 100% and branches 99.8% (bank), 99.8% and 99.3% (top) | signoff-3 |
| Mutants | the sign-off bars | 96.7% and 90% (bank), 86.7% and 85% (top), all draw and control draw | signoff-3 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, top SIGNOFF OPEN (die area) | signoff-3 |

The area miss, the three attempts and what limits the die are recorded in
[doc/floorplan.rst](doc/floorplan.rst), section Area, and in run area-1.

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
| `make drc-extra` | the top's DRC with the IHP extra rules, over an hour on one core |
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

- The die is 8.17 mm2 against the 7 mm2 limit, so the top is not signed
  off. Three attempts took it from 8.58 mm2: copy registers as plain flops
  on the scan chains and the full halo only on macro edges with pins were
  taken, and the three-multiplication twiddle product was measured and not
  taken. A 7 mm2 die holds about 2.39 mm2 of cells against 3.10 mm2; the
  median network and the SRAMs' macro rows limit it.
- The routed levels reach 68.9% (bank) and 69.3% (top) of their placeable
  area, over the 68.0% that the project's floorplan check allows.
- In shift mode the top's constraints hold the 35 ADC and ring inputs by
  case analysis, so their paths to the scan flops' `D` pins and the clock
  gates' `GATE` pins are not timed in that mode. No register samples them
  while `scan_en` is high. The scan flush drives these inputs with noise
  while it shifts.
- Bank mutant 95 survives; the other survivors cannot change the top's
  ports, for the reasons in [doc/verification.rst](doc/verification.rst).
- The top's DRC in sign-off runs without the IHP extra rules, as at a
  release. `make drc-extra` runs them: in run drc-extra-1 one extra deck
  was killed after about two hours, and the back-end deck reported 2,048
  Metal1 pin off-grid markers inside the mirrored banks, not yet traced.
- Not checked: crosstalk, metal density, and the top's Liberty views in
  shift mode (they cover functional mode).

## Release

Release 1.0 is commit 255a244. From a clean checkout with an empty
`build/`, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt both
levels, ran `signoff run --release` on both and the project's scripts, in
44 minutes (run release-1): the bank passes its release bars, and the top
fails them on the die area alone, as `signoff/pending` lists. `make handoff`
wrote the hand-off views from that build, with the top's GDS equal to the
file that sign-off checked. The later commits change documents and run
records only.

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
