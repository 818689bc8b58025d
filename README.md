# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top placed, run place-3](runs/place-3-fde_top.png)

*`fde_top` after placement, run place-3: four banks around the spine that
holds the filter bank, the crossbar and the mask unit.*

**Status.** The design is not signed off. Both levels are routed to GDS with
no router violation (run route-3), and the bank's first full sign-off passes
DRC, LVS, IR drop, equivalence, crossings and the layout checks but fails on
shift-mode timing and two electrical items (run signoff-1). The top-level
testbench checks every output sample against the reference model; eight of
its nine runs pass. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | placed +0.122 ns (bank), +0.132 ns (top); signed off +0.272 ns (bank, functional mode) | place-3, signoff-1 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample | bench, `+test=workload` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and every `WINDOW` | bench, `+test=workload`; `make model-test` |
| Die area | at most 7 mm2 | 8.58 mm2 (3,466.08 x 2,475.90 um), **missed** | place-3 |
| Aspect | 1.4:1 | 1.400 | place-3 |
| Utilization | 62% | 62.5% (bank), 61.4% (top) at the floorplan | place-3 |
| Size | about 128,000 cells, 30 SRAMs | 209,342 cells after synthesis, 231,142 placed, 30 SRAMs | place-3 |
| Bank latency | at most 4 cycles each way | 2 register stages each way, equal for all banks | RTL |
| Excision | | a pulsed 1,500 LSB tone suppressed by 63 to 71 dB | `make model-test` |
| Pass-through | | 45 dB SNR at 200 LSB rms | `make model-test` |
| Static IR drop | 1.5% per level | 0.06% (bank); top not run | signoff-1 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF FAIL (shift-mode slack, electrical, bench), top partial run SIGNOFF FAIL | signoff-1 |

The area miss is recorded in [doc/floorplan.rst](doc/floorplan.rst) with
the area plan that was worked through.

## Using the repository

The test command, which CI runs:

    make ci

It checks the tools, runs the model's tests, runs `signoff run --only
lock,design,bench` on the top, synthesizes and places both levels, and runs
the floorplan checks, the early sign-off and the equivalence proofs. The
routed flow, the unit benches (`make unit-tests`), the scan flush (`make
scan`) and the vector comparison (`make cases`) run outside CI, and `make
signoff` rebuilds both levels to GDS and runs the full sign-off. Other targets:

| Target | What it does |
| --- | --- |
| `make model-test` | the reference model's own checks |
| `make cases` | regenerates the test vectors and compares them with `tests/cases/` |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth`, `make place` | synthesis and placement of both levels into `build/flow/` |
| `make flow-check`, `make utilization` | floorplan and scan targets, utilization over the placeable area |
| `make flow-early` | `signoff run --early` on both placed levels |
| `make equiv` | placed netlists proved equal to the RTL |
| `make outline` | the outline derived from the synthesized area |

## Tools

The project needs the installed sign-off command `signoff`, which judges
both levels, and the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst) with their versions. Open
tools do the rest: OpenROAD for pictures and checks, Verilator for the
testbench, and Python 3 with NumPy for the reference model.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic,
  frame schedule, latency, resets and memories
- [doc/interface.rst](doc/interface.rst): ports, ring registers, reset
  outcomes and requests that meet on one resource
- [doc/floorplan.rst](doc/floorplan.rst): outline derivation and area plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the tests that cover them
- [doc/model.rst](doc/model.rst): the reference model
- [runs/](runs/): run records and `runs/runs.csv`
