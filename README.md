# Latchkey-FDE

Latchkey-FDE is the interference excisor of a space-grade E5/L5 GNSS
receiver. It splits the 12-bit I/Q stream of the ADC into 256 subbands with a
2x-oversampled polyphase filter bank, blanks every subband whose power stands
above its running median, and rebuilds the stream for the correlators at the
same rate and a fixed latency. It is built in IHP SG13G2 at 153.45 MHz as one
top level, `fde_top`, with four copies of the hardened partition `fde_bank`
and 30 SRAMs.

![fde_top routed, run route-11](runs/route-11-fde_top.png)

*`fde_top` of release 1.4 after routing, its crosstalk and noise repairs
and its metal-only grid ECO, run route-11: four banks around the spine that
holds the filter bank, the crossbar and the mask unit.*

**Status.** Release 1.4 measures crosstalk and metal density at both
levels and flat, and takes them at their causes on the outlines, macros,
pins and grid of release 1.3. Clock trunks are routed at three times the
least spacing, weak drivers of long nets are sized, the top's port and bank
pin nets are spread, and the routed flow repairs timing with crosstalk
counted and repairs glitches in up to three passes (runs crosstalk-1,
crosstalk-2 and noise-1). Both levels' streams carry metal fill and pass the
kit's density rules at sign-off (run density-1). With crosstalk counted,
hold is met everywhere, but setup at the slow corner in the functional mode
is still missed, by 0.903 ns in the bank, 0.758 ns at the top and 0.907 ns
flat (run crosstalk-2). After the glitch repair four data nets still carry a
glitch over the cells' noise margin, by at most 39 mV, and no clock, reset
or control net does (run noise-1). Both levels are routed to GDS (run
route-11) and have a full sign-off run (runs signoff-7 and release-5). The
bank is signed off (SIGNOFF PASS), with the density rules. The top is **not
signed off**, since it ends in SIGNOFF OPEN with the die area of 7.71 mm2
against 7 mm2 as its one open item. Every open item stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL was frozen at commit 511c35b for release 1.0. For
release 1.1 the freeze was lifted for the median network and its history
reads alone (commit d133548), for the open die area; every other unit is
unchanged. Release 1.2 changes no RTL. For release 1.3 the freeze is lifted
for power alone, with the power record of run power-1 as its reason: units
gain clock gates, enables and held operands, and no unit gains a function.
Release 1.4 changes one line, the clearing sweep's gate enable, with the
failing cross-check of `make power-table` as its reason (review row XR-1
in [doc/design_review.rst](doc/design_review.rst)).

## Targets and results

| Target | Required | Measured, release 1.4 | Release 1.3 | Run |
| --- | --- | --- | --- | --- |
| Core clock | 6.516 ns (153.45 MHz) | setup +0.080 ns (bank), +0.193 ns (top), both modes, every corner | +0.130, +0.339 ns | signoff-7, release-5 |
| Hold | met at every corner and mode | +0.063 ns (bank), +0.065 ns (top) | +0.063, +0.065 ns | signoff-7, release-5 |
| Flat timing | both levels together, every corner and mode | setup +0.007 ns, hold +0.064 ns, at slow, typical and fast | +0.053, +0.064 ns | flat-7 |
| Crosstalk delay | setup and hold not negative with crosstalk, every corner and mode, both levels and flat | hold met in all 18 sessions (least +0.009 ns); setup met in 15 and **missed** at slow func: -0.903 ns (bank), -0.758 ns (top), -0.907 ns (flat) | setup -1.308 ns, hold -0.251 ns, 15 of 18 sessions negative | crosstalk-1, crosstalk-2 |
| Crosstalk noise | no net's glitch over the cells' least noise margin (420.7 mV) | 4 data nets over, at 421.7 to 459.8 mV (bank 1, top 3, fast corner), **missed**; no clock, reset, scan enable, gate enable, SRAM control or synchronizer net over | bank 241, top 165 nets over at the fast corner | noise-1 |
| Metal density | the kit's density rules on the delivered GDS | every rule met over the die and in every window at both levels, with fill; the least is Metal2 at 36.2% (bank) and 36.9% (top) | not measured, no fill | density-1, signoff-7 |
| Power | 346 mW in all, 60.7 mW a bank | 357.8 mW in all, 61.5 mW a bank, 111.8 mW at the top's own part, workload at the typical corner; **missed** by 11.8 mW | 357.1 mW, 61.2 mW a bank | signoff-7 |
| Throughput | one sample in 2 cycles | 2.000 cycles per output sample at every `WINDOW` | the same | bench, `make sustained` |
| Latency | fixed, at most 4,096 cycles | 3,456 cycles for every sample and at `WINDOW` 8, 16, 24 and 32 | the same | bench, `make sustained` |
| Die area | at most 7 mm2 | 7.71 mm2 (3,286.56 x 2,347.38 um), **missed** | the same | route-11 |
| Bank outline | at most 1.595 mm2 | 1.407 mm2 (1,618.56 x 869.40 um) | the same | route-11 |
| Aspect | 1.4:1 | 1.400 | the same | route-11 |
| Frame | the outlines, macros, pins and grid of release 1.3 | equal at both levels (`make frame-compare`) | equal to 1.2 | route-11 |
| Utilization | 62% at the floorplan | 63.4% (bank), 60.4% (top), the top **outside** the 1.5-point tolerance; 74.3% and 69.3% routed, over the project's 68.0% allowance | 63.4%, 60.4%; routed 71.2%, 69.2% | route-11 |
| Size | about 128,000 cells, 30 SRAMs | 163,701 cells after synthesis, 30 SRAMs | 163,333 cells after synthesis | route-11 |
| Bank latency | at most 4 cycles each way, equal for all banks | 1 cycle in (`fwd`, `mask`), 2 out (`bwd`, `flag`), equal | the same | signoff-7 checks |
| Excision | | a pulsed 1,500 LSB tone suppressed by 63 to 71 dB | the same | `make model-test` |
| Pass-through | | 45 dB SNR at 200 LSB rms | the same | `make model-test` |
| Static IR drop | 1.5% at each level, 3% in all | 0.428% at the top fed at both strap ends as the chip must join them, 0.085% in the bank; 0.583% at the top and 0.446% at a bank's cells with the banks' own grids | 0.413% top, 0.059% bank; 0.557% and 0.530% with the banks' grids | signoff-7 |
| Grid current | within the LEF's DC limits | every segment of both nets under the chip's feed, highest 76.5% of its limit (79.6% with the banks' grids) | highest 78.3% (80.3% with the banks' grids) | signoff-7 |
| Coverage | 90% of lines and branches | lines 100% and branches 99.6% (bank), 99.8% and 99.2% (top) | 100%, 99.6% (bank); 99.8%, 99.2% (top) | signoff-7 |
| Mutants | the sign-off bars | 100% and 85% (bank), 93.3% and 75% (top), all modules and control | 100% and 85% (bank), 93.3% and 75% (top) | signoff-7 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF OPEN on the die area alone, which a release counts as SIGNOFF FAIL | bank PASS, top OPEN on the die area alone | signoff-7, release-5 |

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
| `make synth`, `place`, `cts`, `route`, `eco`, `metal`, `final`, `gds` | the flow's stages for both levels, into `build/flow/`; `eco` holds the crosstalk repair, the glitch repair follows it, `metal` is the top's metal-only grid ECO, and `gds` writes each level's stream and its filled stream `6_fill.gds` |
| `make views` | the bank's LEF and its Liberty at three corners, each corner in a session of its own |
| `make handoff`, `make handoff-view-fault` | GDS, LEF, Liberty (both modes at the top), netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/`, and a broken shift view seen to fail |
| `make signoff` | `signoff run` on both levels (`SIGNOFF_FLAGS=--record` or `--release`), with the density rules on the filled streams, then the four-state check, scan flush, equivalence, layout checks, utilization, flat timing, crosstalk timing and glitches, the drop with the banks' grids and the power tables |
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
| `make power-table`, `make power-table-fault`, `make power-gates` | power by unit, kind, register group and SRAM access from sign-off's power check, its bad inputs, and each clock gate's place against its registers (`GATES_BEFORE=folder` beside another layout's) |
| `make crosstalk`, `make crosstalk-case`, `make crosstalk-case-fault`, `make crosstalk-spef-fault` | both levels and flat timed with crosstalk from switching windows at three corners in both modes ([doc/crosstalk.rst](doc/crosstalk.rst)), a two-net test layout, and its bad variants and inputs |
| `make detours` | every routed net's length against the half perimeter of its pins, at both levels (`DETOURS_STAGE`, default `6_final`), with the nets over 300 um beyond it (run place-4) |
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
streams, the metal fill and the TopMetal2 check, Verilator for the
testbench and the scan flush, ngspice for the drop with the banks' grids
and the cells' noise margins, and Python 3 with NumPy for the reference
model and the crosstalk and glitch analyses.

## Open items

- With crosstalk counted, setup at the slow corner in the functional mode
  misses by 0.903 ns in the bank, 0.758 ns at the top and 0.907 ns flat
  (run crosstalk-2), against 1.304, 1.173 and 1.308 ns at release 1.3 (run
  crosstalk-1). Hold and every other corner and mode pass. About half of every net's capacitance is coupling, and
  80 to 93% of it lies between nets whose windows overlap, so each such
  coupling counts twice on the late edge. The routed repair gains about
  0.7 ns in its first round and stalls in its second, where the remaining
  paths are long chains of small gates in the median's sort network and
  the overlap-add, each stage pushed out a little; a third round with area
  priced lower left the rerouted bank 0.66 ns short of setup even without
  crosstalk, and spreading the most coupled nets left
  6,368 routing violations in the bank. The method counts every
  overlapping aggressor as switching against the victim with an equal
  slew, which bounds the delay but overstates it where neighbours switch
  the same way or at different times within their windows.
  Of the bank's 392 negative ends, 276 are the median's sort and merge
  registers: placement puts the sort layers between the SRAM rows and the
  merge layers under the lower row, so the nets between them go round
  `u_history.u_ram2` through the channel between the lower SRAMs, up to
  2.7 mm of wire for 250 um (`make detours`, run place-4). The SRAM rows
  are the frame that release 1.4 keeps, four boxes for the median failed
  at placement or global route, and the worst end outside the median is at
  -0.512 ns, so closing the bank takes more than its placement.
- After three passes of the flow's glitch repair four data nets stay over
  the cells' least noise margin of 420.7 mV at the fast corner (run
  noise-1): the bank's `net2789` at 443.3 mV and the top's `_11670_`,
  `_11685_` and `_11696_`, each an `o21ai_1` with no larger size, at 421.7
  to 459.8 mV. Routing the last pass's nets again put them beside new
  neighbours. No clock, reset, scan enable, clock-gate enable, SRAM control
  or synchronizer net is over at any corner. A buffer beside each weak
  driver that no size of its own clears took the top to one net over, but
  left the bank 0.339 ns short of setup in the flow, since the bank's nets
  over the threshold are the median's detours and spreading them costs
  setup; a repeater on resistive routes and a fix list from 90% of the
  threshold did not converge (run place-4). None of these is in the flow.
- The global router drops a net's spacing rule where the rule would
  overflow a gcell: at the top it dropped the port and bank pin
  rule on 366 of 449 nets in the channel between the banks, and in the
  bank's first glitch-repair pass on 172 of the 212 nets to be spread,
  which were still routed again beside other neighbours (runs crosstalk-2
  and noise-1).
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
- The workload power is 357.8 mW against the 346 mW asked, and a
  bank draws 61.5 mW against 60.7 mW (run signoff-7; 357.1 mW and
  61.2 mW at release 1.3). The 30 SRAMs draw about 128 mW at their
  functional rate, and the transforms' delay lines and the median
  network's sort stages take new data in almost every cycle in which they
  are clocked. Interleaving the transforms' shorter delay lines too gave
  57.9 mW a bank, about 343 mW in all, but put the bank at 64.5% of its
  placeable area at the floorplan, which its fixed outline does not allow
  (run power-2).
- The top's cells fill 60.4% of its placeable area at the floorplan, 1.6
  points under the 62% target and outside the project's 1.5-point
  tolerance, since the power changes of release 1.3 took 1,163 cells out of
  its logic in the fixed outline. The routed levels reach 74.3% (bank) and
  69.3% (top), over the 68.0% that the project's floorplan check allows.
  Release 1.4's sized drivers, crosstalk repair (1,675 hold buffers in the
  bank) and glitch repair added 3.1 points in the bank.
- Sign-off's power model counts an SRAM port whose select and enable are
  one net at its duty squared, so partly enabled ports read low at both
  releases (run power-2).
- The sign-off solver joins every cell to each rail node under its pin,
  which shorts the rails, and takes each bank as one node. On release 1.1
  that put 174% of the DC limit through two via stacks that carry 11% with
  the banks' grids (run ir-2). `make ir-flat` measures the grid without both
  and stands beside sign-off's figures; both pass on release 1.4.
- In shift mode the top's constraints hold the 35 ADC and ring inputs by
  case analysis, so their paths to the scan flops' `D` pins and the clock
  gates' `GATE` pins are not timed in that mode. No register samples them
  while `scan_en` is high. The scan flush drives these inputs with noise
  while it shifts.
- Mutants that no port can see survive at both levels (bank 95, 100 and
  106, top 7, 15, 91, 93, 98, 102 and 110), for the reasons in
  [doc/verification.rst](doc/verification.rst). The new gate enables add
  survivors of this kind, such as a power-only enable forced open.
- Not checked: the grid's current at temperature or at peak load, power in
  continuous use beyond the workload, crosstalk from waveforms (the
  delay is bounded by doubled couplings), a glitch's passage through the
  receiving cell, and the fill's own coupling at sign-off, which times the
  databases without fill (its effect is bounded in run density-1).

## Release

Release 1.0 is commit 255a244 (run release-1), release 1.1 is commit
c7dfb14 (run release-2), release 1.2 is commit 84f8136 (run release-3),
release 1.3 is commit 491ff9a (run release-4) and release 1.4 is commit
740423b (run release-5). Each stays buildable from its commit. For 1.4,
from a clean checkout with an empty `build/`, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` rebuilt both levels, ran `signoff run --release`
on both with the density rules, and then the project's scripts. The
layouts equal those of run route-11 byte for byte, filled streams included
(run release-5). `make drc-extra` ran the IHP extra rules and the density
rules on the same filled GDS (run drc-extra-5). The bank passes its release
bars, and the top fails them on the die area alone, as `signoff/pending`
lists. `make handoff` wrote the hand-off views, whose GDS of each level is
the filled stream that sign-off checked.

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
