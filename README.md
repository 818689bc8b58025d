# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top routed, run route-5](runs/route-5-fde_top.png)

*`fde_top` after routing, run route-5: four banks around the spine that
holds the filter bank, the crossbar and the mask unit.*

**Status.** Both levels are routed to GDS in both modes (run route-5) and
have a full sign-off run on their GDS (run signoff-2): the bank is signed off
(SIGNOFF PASS), and the top ends in SIGNOFF OPEN, with the die area of
8.58 mm2 against 7 mm2 as its one open item.
Every open item stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 511c35b. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | setup +0.244 ns (bank), +0.204 ns (top), both modes | signoff-2 |
| Hold | met at every corner and mode | +0.096 ns (bank), +0.086 ns (top) | signoff-2 |
| Flat timing | both levels together, slow and fast, both modes | setup +0.278 ns, hold +0.082 ns (slow, shift) | flat-2 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample | bench, `+test=workload` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and every `WINDOW` | bench, `+test=workload`; `make model-test` |
| Die area | at most 7 mm2 | 8.58 mm2 (3,466.08 x 2,475.90 um), **missed** | place-3, route-5 |
| Aspect | 1.4:1 | 1.400 | place-3 |
| Utilization | 62% at the floorplan | 62.5% (bank), 61.4% (top); 67.8% and 68.5% routed (the top over its 68.0% allowance) | place-3, route-5 |
| Size | about 128,000 cells, 30 SRAMs | 209,342 cells after synthesis, 241,960 routed without fill, 30 SRAMs | place-3, route-5 |
| Bank latency | at most 4 cycles each way, equal for all banks | 1 cycle in (`fwd`, `mask`), 2 out (`bwd`, `flag`), equal | checks-2 |
| Excision | | a pulsed 1,500 LSB tone suppressed by 63 to 71 dB | `make model-test` |
| Pass-through | | 45 dB SNR at 200 LSB rms | `make model-test` |
| Static IR drop | 1.5% in all | 0.048% (bank) and 0.068% (top), 0.116% together | signoff-2 |
| Power | | 60.0 mW a bank, 359 mW in all (workload, typical corner) | signoff-2 |
| Coverage | 90% of lines and branches | lines 100% and branches 99.8% (bank), 99.8% and 99.3% (top) | signoff-2 |
| Mutants | the sign-off bars | 90% and 80% (bank), 86.7% and 85% (top), all draw and control draw | signoff-2 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, top SIGNOFF OPEN (die area) | signoff-2 |

The area miss is recorded in [doc/floorplan.rst](doc/floorplan.rst) with
the area plan that was worked through.

## Using the repository

The test command, which CI runs:

    make ci

It checks the tools, runs the model's tests, compares the test vectors with
their generator, runs the top-level testbench
with coverage and mutants through `signoff run --only` at both levels,
builds both levels to GDS with their views, and runs the floorplan and
utilization checks, the early sign-off, the equivalence proofs with their
fault case, the scan flush with its broken-chain case, the project's layout
checks and the flat timing. The full sign-off (`make signoff`) takes about an
hour and runs outside CI, as do the unit benches (`make unit-tests`).

| Target | What it does |
| --- | --- |
| `make model-test` | the reference model's own checks |
| `make cases` | regenerates the test vectors and compares them with `tests/cases/` |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow's stages for both levels, into `build/flow/` |
| `make views` | the bank's LEF and its Liberty at three corners, each corner in a session of its own |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/` |
| `make signoff` | `signoff run` on both levels, then the layout checks, utilization and flat timing |
| `make flow-check`, `make utilization` | floorplan and scan targets, utilization over the placeable area |
| `make flow-early` | `signoff run --early` on both placed levels |
| `make equiv`, `make equiv-fault` | placed netlists proved equal to the RTL, and a broken gate seen to fail |
| `make scan`, `make scan-fault` | gate-level flush of all ten chains, and a cut chain seen to fail |
| `make checks`, `make checks-faults` | the project's layout checks ([doc/checks.rst](doc/checks.rst)) and their bad inputs |
| `make flat-timing` | both levels timed together with their parasitics |
| `make pin-order` | writes [doc/pin_order.rst](doc/pin_order.rst) from the top's final layout |
| `make outline` | the outline derived from the synthesized area |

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

- The die is 8.58 mm2 against the 7 mm2 limit. The area plan of the
  architecture was worked through, and the cells would have to shrink to
  63% of their area to fit.
- In shift mode the top's constraints hold the 35 ADC and ring inputs by
  case analysis, so their paths to the scan flops' `D` pins and the clock
  gates' `GATE` pins are not timed in that mode. No register samples them
  while `scan_en` is high, but the kit's cells put no condition on those
  checks, and padding the inputs at the pin for 3.7 ns of test clock
  insertion would break their functional budget. The scan flush drives these
  inputs with noise while it shifts.
- The top reaches 68.5% of its placeable area after routing, over the
  68.0% that the project's floorplan check allows (run checks-2).
- The top's DRC runs without the IHP extra rules, as at a release, because
  they run on one core over the whole 8.6 mm2 die. The bank runs with them.
- Not checked: the typical corner in the flow and in flat timing, crosstalk,
  and the top's Liberty views in shift mode.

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
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the tests that cover them
- [doc/model.rst](doc/model.rst): the reference model
- [runs/](runs/): run records, `runs/runs.csv` and `runs/signoff.csv`
