run,level,stage,rtl,cells,flops,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth-1,fde_bank,synthesis,first full size,45418,6489,673206,,-5.242,,,,,WINDOW 32; median network timed in one cycle
synth-1,fde_top,synthesis,first full size,41005,3206,520607,,-1.016,,,,,bank as black box
synth-1,total,synthesis,first full size,222677,29162,3213431,,,,,,,four banks and the top
place-1,fde_bank,place,earlier,,,,,-2.339,-163.017,-0.544,,0,superseded by place-2
place-1,fde_top,floorplan,earlier,,,,,,,,,,failed: overlap SRAM names
place-2,fde_bank,place,21e42b6f637b,51443,6419,808580,65.6,-1.951,-100.852,-0.590,0.0997,0,ideal clocks
place-2,fde_top,place,21e42b6f637b,47105,3206,614664,67.2,0.145,0.000,-0.669,0.0985,0,ideal clocks
place-2,total,place,21e42b6f637b,252877,28882,3848984,,,,,,,four banks and the top
mcp-1,fde_bank,place,21e42b6f637b,46857,6419,764155,62.0,0.007,0.000,-0.504,0.0996,0,experiment: median multicycle in a copy of the SDC
cts-1,fde_bank,clock tree,21e42b6f637b,,6419,,,-1.965,-111.070,0.103,,0,propagated clocks; median multicycle not constrained
cts-1,fde_top,clock tree,21e42b6f637b,,3206,,,0.242,0.000,0.100,,0,propagated clocks
place-3,fde_bank,place,b0b1a4f,45941,5437,702010,65.2,0.122,0.000,-0.580,,0,ideal clocks; first-stage delay line in the bin store; outline derived again
place-3,fde_top,place,b0b1a4f,47378,3330,624434,66.5,0.132,0.000,-0.664,,0,ideal clocks; channels hard-blocked
place-3,total,place,b0b1a4f,231142,25078,3432474,,,,,,,four banks and the top; die 8.58 mm2
cts-2,fde_bank,clock tree,b0b1a4f,,5437,,,0.383,0.000,0.102,,0,slow and fast corners; SRAM clocks 0.41 to 0.51 ns early
cts-2,fde_top,clock tree,b0b1a4f,,3330,,,0.002,0.000,0.100,,0,slow and fast corners
route-1,fde_bank,final,b0b1a4f,,5437,,,0.079,0.000,0.092,0,0,extracted; port budgets still ideal in the first try
route-1,fde_top,global route,b0b1a4f,,3330,,,-0.711,-12.169,0.065,0,,failed: stopped at the global-route gate of -0.6 ns
route-2,fde_bank,final,b0b1a4f,47185,5437,723227,73.6,0.421,0.000,0.091,0,0,tie nets kept whole; ports buffered; setup repair at global route
route-2,fde_top,final,b0b1a4f,,3330,,,0.147,0.000,0.087,0,0,ring tree delayed to the core tree
route-3,fde_bank,final,b0b1a4f,,5437,,,-0.027,-0.080,0.100,0,0,scan_en repaired; SRAM clocks kept off full nets
route-3,fde_top,final,b0b1a4f,,3330,654330,,-0.003,-0.003,0.102,0,0,scan_en repaired; SRAM clocks kept off full nets
signoff-1,fde_bank,sign-off,b0b1a4f,47185,5437,723227,73.6,0.272,0.000,0.079,0,0,on route-2; SIGNOFF FAIL; shift mode -4.167 setup and -1.697 removal
signoff-1,fde_top,sign-off,b0b1a4f,,3330,654330,,-0.119,-0.119,-5.724,0,,on route-3; timing and layout only; SIGNOFF FAIL
route-5,fde_bank,final,511c35b,48082,5437,,67.8,0.301,0.000,0.098,0,0,both modes in the flow; SRAM clock buffers; routed ECO at 0.25 ns; tie trees removed and ties shared
route-5,fde_top,final,511c35b,49632,3330,,68.5,0.278,0.000,0.096,0,0,both modes in the flow; SRAM clock buffers; clock port lines; ring mux delay trimmed on routed wires
route-5,total,final,511c35b,241960,25078,,,,,,,,four banks and the top; 30 SRAMs
flat-2,fde_top,flat timing,511c35b,,,,,0.278,0.000,0.082,,,both levels expanded; both modes; slow and fast
signoff-2,fde_bank,sign-off,511c35b,48082,5437,730006,67.8,0.244,0.000,0.096,0,0,on route-5; SIGNOFF PASS
signoff-2,fde_top,sign-off,511c35b,49632,3330,642970,68.5,0.204,0.000,0.086,0,0,on route-5; SIGNOFF OPEN on the die area alone
checks-2,both,layout checks,511c35b,,,,,,,,,,all checks pass but the top utilization 68.5% against 68.0%
area-1,fde_bank,synthesis by unit,511c35b,44737,5437,705682,,,,,,,modules kept; scan-twin area; delay lines 27% and median network 31% of the bank
area-1,fde_top,synthesis by unit,511c35b,39679,3330,558316,,,,,,,modules kept; scan-twin area; twiddle multipliers 22% of the top
attempt-1,fde_bank,place,511c35b,,5437,682996,63.4,0.156,0.000,-0.591,,0,2584 copy flops plain on the chains; die derived 8.505 to 8.246 mm2
attempt-1,fde_top,place,511c35b,,3330,618531,65.9,0.189,0.000,-0.669,,0,950 copy flops plain on the chains
attempt-2,fde_bank,place,2ba91d8,41816,5379,,,0.080,0.000,-0.449,,0,three-multiplication twiddle product; die derived 8.582 to 8.529 mm2; not taken
attempt-2,fde_top,place,2ba91d8,39647,3272,,,0.162,0.000,-0.673,,0,three-multiplication twiddle product; not taken
attempt-3,fde_bank,place,511c35b,42000,5437,673353,62.3,0.164,0.000,-0.541,,0,full halo only on pin edges; die derived 8.582 to 8.452 mm2
attempt-3,fde_top,place,511c35b,41308,3330,576531,61.9,0.186,0.000,-0.663,,0,full halo only on pin edges; bank gap 2 um
route-6,fde_bank,final,511c35b,48841,5437,,68.9,0.050,0.000,0.064,0,0,attempts 1 and 3; outline 1666.08 x 910.98 um; extraction as sign-off's; slow clock sinks split
route-6,fde_top,final,511c35b,49755,3330,,69.3,0.039,0.000,0.065,0,0,attempts 1 and 3; die 3381.60 x 2415.42 um (8.17 mm2); ring clock trimmed with buffers
route-6,total,final,511c35b,245119,25078,,,,,,,,four banks and the top; 30 SRAMs
flat-3,fde_top,flat timing,511c35b,,,,,0.039,0.000,0.001,,,both levels expanded; slow, typical and fast; func and shift
signoff-3,fde_bank,sign-off,511c35b,48841,5437,699243,68.9,0.120,0.000,0.064,0,0,on route-6; SIGNOFF PASS
signoff-3,fde_top,sign-off,511c35b,49755,3330,630790,69.3,0.124,0.000,0.040,0,0,on route-6; SIGNOFF OPEN on the die area alone
release-1,fde_bank,release,255a244,48841,5437,699243,68.9,0.120,0.000,0.064,0,0,clean checkout; signoff --release SIGNOFF PASS
release-1,fde_top,release,255a244,49755,3330,630790,69.3,0.124,0.000,0.040,0,0,clean checkout; signoff --release SIGNOFF FAIL on the die area goal
attempt-4,fde_bank,synthesis,d133548,30687,5935,622543,,,,,,,area table by unit; folded median network; u_median 156500 um2 u_history 11430 um2
route-7,fde_bank,final,d133548,,5935,,69.6,0.082,0.000,0.065,0,0,first layout of the folded network on the derived outline 1618.56 x 869.40 um
route-7,fde_top,final,d133548,,3330,,69.6,0.028,0.000,0.063,0,0,die 3286.56 x 2347.38 um (7.715 mm2)
route-8,fde_bank,final,187761c,37829,5935,,69.9,0.078,0.000,0.065,0,0,route-7 with the crossing hold of the routed ECO and the snapped SRAM pin
route-8,fde_top,final,187761c,50226,3330,,70.6,0.055,0.000,0.064,0,0,die 3286.56 x 2347.38 um (7.715 mm2)
flat-4,fde_top,flat timing,45c0383,,,,,0.055,0.000,0.022,,,both levels expanded; slow, typical and fast; func and shift
signoff-4,fde_bank,sign-off,45c0383,37829,5935,632774,69.9,0.156,0.000,0.064,0,0,on route-8; SIGNOFF PASS
signoff-4,fde_top,sign-off,45c0383,50226,3330,638809,70.6,0.135,0.000,0.029,0,0,on route-8; SIGNOFF OPEN on the die area alone
ir-1,fde_top,ir drop,45c0383,,,,,,,,,,0.44% VDD and 0.49% VSS fed at both strap ends; two VSS via stacks at 174% of the DC limit
release-2,fde_bank,release,c7dfb14,37829,5935,632774,69.9,0.156,0.000,0.064,0,0,clean checkout; signoff --release SIGNOFF PASS
release-2,fde_top,release,c7dfb14,50226,3330,638809,70.6,0.135,0.000,0.029,0,0,clean checkout; signoff --release SIGNOFF FAIL on the die area goal and the all-module mutant draw
drc-extra-2,fde_top,drc extra rules,264e055,,,,,,,,,0,release GDS; every deck passed; banks and kit SRAMs as black boxes
route-9,fde_top,final,80c26f0,50226,3330,,70.6,0.055,0.000,0.055,0,0,route-8 with the metal-only ECO of the grid (channel VSS strap across the spine); bank unchanged
ir-2,fde_top,ir drop,80c26f0,,,,,,,,,,route-9 at the chip feed: 0.443% VDD and 0.440% VSS in sign-off (0.537% and 0.532% with the banks' grids); no segment over its DC limit, highest 82.6%
signoff-5,fde_bank,sign-off,78d3a2d,37829,5935,632774,69.9,0.156,0.000,0.064,0,0,on route-9; SIGNOFF PASS
signoff-5,fde_top,sign-off,78d3a2d,50226,3330,638809,70.6,0.135,0.000,0.032,0,0,on route-9 fed at the chip feed points; SIGNOFF OPEN on the die area alone
flat-5,fde_top,flat timing,78d3a2d,,,,,0.055,,0.022,,,route-9; slow typ fast in func and shift all pass
release-3,fde_bank,release,84f8136,37829,5935,632774,69.9,0.156,0.000,0.064,0,0,clean checkout; signoff --release SIGNOFF PASS
release-3,fde_top,release,84f8136,50226,3330,638809,70.6,0.135,0.000,0.032,0,0,clean checkout; signoff --release SIGNOFF FAIL on the die area goal alone; layouts equal route-9
drc-extra-3,fde_top,drc extra rules,84f8136,,,,,,,,,0,release 1.2 GDS with the metal-only ECO; every deck passed; banks and kit SRAMs as black boxes
power-1,fde_bank,power,8daca50,,,,,,,,,,release 1.2 layouts (route-9): 71.856 mW on the workload at typ; registers and clock tree 35.9 mW; SRAMs 19.4 mW; idle clocking at most 7.8 mW
power-1,fde_top,power,8daca50,,,,,,,,,,release 1.2 layouts (route-9): 407.044 mW; top own part 119.6 mW of which SRAMs 60.8 mW at their functional rate; idle clocking at most 5.4 mW
power-2,fde_bank,power,1dab174,30797,,644896,63.4,0.130,0.000,0.063,,0,61.177 mW (71.856 at release 1.2); every line of 8 words or more interleaved gave 57.915 mW at 64.5% floorplan utilization and was not taken
power-2,fde_top,power,1dab174,40145,,626002,60.4,0.339,0.000,0.065,,0,357.059 mW in all (407.044); top own part 112.35 mW (119.62); target 346 mW missed by 11.1 mW
route-10,fde_bank,final,1dab174,30797,,,71.2,0.053,0.000,0.063,0,0,release 1.3 layout; frame equal to release 1.2 (make frame-compare)
route-10,fde_top,final,1dab174,40145,,,69.2,0.255,0.000,0.064,0,0,release 1.3 layout with the metal-only grid ECO; frame equal to release 1.2
signoff-6,fde_bank,sign-off,de470a6,30797,,644896,71.2,0.130,0.000,0.063,0,0,on route-10; SIGNOFF PASS
signoff-6,fde_top,sign-off,1dab174,40145,,626002,69.2,0.339,0.000,0.065,0,0,on route-10; SIGNOFF OPEN on the die area alone
flat-6,fde_top,flat timing,1dab174,,,,,0.053,,0.064,,,route-10; slow typ fast in func and shift all pass
release-4,fde_bank,release,491ff9a,30797,,644896,71.2,0.130,0.000,0.063,0,0,clean checkout; signoff --release SIGNOFF PASS; layouts equal route-10
release-4,fde_top,release,491ff9a,40145,,626002,69.2,0.339,0.000,0.065,0,0,clean checkout; signoff --release SIGNOFF FAIL on the die area goal alone; layouts equal route-10
drc-extra-4,fde_top,drc extra rules,491ff9a,,,,,,,,,0,release 1.3 GDS; every deck passed; banks and kit SRAMs as black boxes
crosstalk-1,total,crosstalk timing,491ff9a,,,,,-1.308,,-0.251,,,release 1.3 layouts (route-10); couplings doubled late and removed early where windows overlap; 15 of 18 sessions negative
route-11,fde_bank,route,3110c6f,30889,,672594,74.3,0.007,0.000,0.219,0,0,release 1.4 candidate; flow's final setup at slow; crosstalk and three-pass glitch repair; filled stream
route-11,fde_top,route,3110c6f,40145,,627314,69.3,0.100,0.000,0.223,0,0,release 1.4 candidate; flow's final setup at slow; frame equal to route-10
signoff-7,fde_bank,sign-off,3110c6f,30889,,672594,74.3,0.080,0.000,0.063,0,0,on route-11 with density; SIGNOFF PASS
signoff-7,fde_top,sign-off,3110c6f,40145,,627314,69.3,0.193,0.000,0.065,0,0,on route-11 with density; SIGNOFF OPEN on the die area alone (second run after the top-metal fill fix)
flat-7,fde_top,flat timing,3110c6f,,,,,0.007,,0.064,,,route-11; slow typ fast in func and shift all pass
crosstalk-2,total,crosstalk timing,3110c6f,,,,,-0.907,,0.009,,,route-11; hold met in all 18 sessions; setup missed at slow func (bank -0.903 top -0.758 flat -0.907)
noise-1,total,crosstalk glitch,3110c6f,,,,,,,,,,route-11; 4 data nets over 420.7 mV (bank 1 top 3); release 1.3 had 241 and 165 at fast
density-1,total,metal density,3110c6f,,,,,,,,,0,route-11 filled streams; every density rule met at both levels; fill bound costs the bank 77 ps of flow setup
drc-extra-5,fde_top,drc extra rules,740423b,,,,,,,,,0,release 1.4 filled GDS with density; every deck passed; banks and kit SRAMs as black boxes
release-5,fde_bank,release,740423b,30889,,672594,74.3,0.080,0.000,0.063,0,0,clean checkout; signoff --release SIGNOFF PASS with density; layouts equal route-11
release-5,fde_top,release,740423b,40145,,627314,69.3,0.193,0.000,0.065,0,0,clean checkout; signoff --release SIGNOFF FAIL on the die area goal alone; layouts equal route-11
place-4,fde_bank,global route,8f2caa1,,,,,-1.143,-74.917,,,,median sort and merge held under the lower SRAM row; 141% in the channel; stopped at the -0.6 ns limit; not taken
place-4,fde_bank,place,8f2caa1,,,,,-0.371,-1.993,-0.545,,,median held between the SRAM rows; global route failed with 1712 nets for 922 tracks; not taken
place-4,fde_bank,place,8f2caa1,,,,,-0.028,-0.035,-0.524,,,median held under the lower SRAM row beside the channel; global route failed with 881 nets for 461 tracks; not taken
place-4,fde_bank,place,8f2caa1,,,,,-8.909,-877.716,-0.440,,,median in three boxes astride the channel; detailed placement stopped; not taken
place-4,fde_bank,route,8f2caa1,,,,,0.353,0.000,0.219,,,routed to TopMetal1 for comparison (0.119 ns on Metal5); outside the requirements' layers; not taken
place-4,fde_bank,crosstalk glitch,8f2caa1,,,,,-0.339,-6.241,0.219,,,buffer beside weak drivers that no size clears; flow setup after three passes; not taken
place-4,fde_top,crosstalk glitch,8f2caa1,,,,,0.132,0.000,0.223,,,buffer beside weak drivers that no size clears; 1 net over at fast; not taken
place-5,fde_bank,global route,740423b,,,,,0.475,0.000,0.019,665 edges over adjusted capacity,,candidate C: median band held in a region through global placement; 95 nets over 300 um beyond half perimeter; wire 1.120 x half perimeter
place-5,fde_bank,global route,740423b,,,,,0.380,0.000,0.016,,,candidate E: schedule log power and detector held in the lower channel; band filled to 60%; 99 nets over 300 um (90 scan_en branches)
place-5,fde_bank,global route,740423b,,,,,0.442,0.000,0.011,36 edges over adjusted capacity,,candidate G taken: region branches of wide nets held through timing-driven placement; 6 nets over 300 um; wire 1.060 x half perimeter
place-5,fde_bank,route,740423b,,,,,0.312,0.000,0.064,,0,candidate G routed: wire 1540.0 mm 1.081 x half perimeter; 6 nets over 300 um (4.1 mm)
route-12,fde_bank,route,573d953,32262,7140,727890,80.4,0.381,0.000,0.218,0,0,release 1.5 candidate; data-flow floorplan with the median band at 68%; median pipelined (BP-4); frame count registered (BP-1); 25 nets over 300 um; wire 1.094 x half perimeter
route-12,fde_top,route,573d953,38544,3526,,73.6,-0.004,-0.004,0.222,0,0,release 1.5 candidate; flow's final setup at slow; TP-1 to TP-4; frame equal to route-11
flat-8,fde_top,flat timing,573d953,,,,,-0.004,,0.063,,,route-12; slow func misses setup by 0.004 ns on the synthesis window multiply; every other corner and mode passes
crosstalk-3,total,crosstalk timing,573d953,,,,,-0.777,,-0.090,,,route-12; setup missed at slow func (bank -0.019 with one end; top -0.777; flat -0.777); hold missed flat slow shift (-0.090)
noise-2,total,crosstalk glitch,573d953,,,,,,,,,,route-12; data nets over 420.7 mV at fast: bank 3 and top 9 (shift) or 5 (func)
signoff-8,fde_bank,sign-off,3d101f0,32262,,727888,,0.457,,0.063,,0,SIGNOFF PASS with the density rules; --record
signoff-8,fde_top,sign-off,3d101f0,38530,,665838,,0.069,,0.063,,0,SIGNOFF OPEN on the die area alone; --record; make drc-extra pass
release-6,fde_bank,release,3d101f0,32262,,727888,,0.457,,0.063,,0,clean checkout; SIGNOFF PASS; layouts equal to route-12
release-6,fde_top,release,3d101f0,38530,,665838,,0.069,,0.063,,0,clean checkout; SIGNOFF FAIL on the die area alone; layouts equal to route-12
coverage-1,fde_top,coverage,c110aa5,,,,,,,,,,signoff --only coverage; lines 99.814% branches 99.219%; missed points as in doc/verification.rst
coverage-1,fde_bank,coverage,c110aa5,,,,,,,,,,signoff --only coverage; lines 100% branches 99.614%; missed points as in doc/verification.rst
gates-1,fde_bank,ci,bbffcf5,32262,,645847,71.3,,,,,,make ci; make utilization 71.3% floorplan; flow-check 74.9% placed; flow-check-final 80.4% routed; gates pass within pending
gates-1,fde_top,ci,bbffcf5,38530,,538957,59.6,-0.004,,0.218,,,make ci; make utilization 59.6% floorplan (first measured by it); flow-check 64.7% placed; flow-check-final 73.6% routed; flat slow func setup -0.004 ns; filled stream equal to release-6
excision-1,fde_top,model,9f19a39,,,,,,,,,,make excision-draws; seeds 1000 to 1299; bursts 54.2 to 101.6 dB, median 64.3 dB; floor 54 dB
antenna-1,fde_bank,antenna,e986e8f,,,,,,,,,,make antenna; strict kit deck on the filled stream; 0 gates over 200; highest 152.1 (release 1.5: 195.1); 2786 diodes (release 1.5: 54)
antenna-1,fde_top,antenna,e986e8f,,,,,,,,,,make antenna; strict kit deck with the banks' and SRAMs' layouts; 0 gates over 200; highest 186.1 (release 1.5: 199.6); 3710 diodes (release 1.5: 393)
signoff-9,fde_bank,sign-off,e986e8f,32262,,746591,,0.484,,0.063,,0,SIGNOFF PASS with the density rules; --record from a clean clone; 66.9 mW; routed 82.4%; crosstalk slow func -0.231 ns; 1 net over the glitch threshold
signoff-9,fde_top,sign-off,e986e8f,38530,,688695,,0.305,,0.063,,0,SIGNOFF OPEN on the die area alone; --record from a clean clone; 384.4 mW; routed 76.1%; flat slow func setup +0.237 ns; crosstalk slow func -0.455 ns; make handoff PASS
crosstalk-4,fde_bank,crosstalk,124efbf,,,,,0.005,,,,,bank trials from e986e8f's clock tree; sizing alone in the crosstalk rounds and a setup repair in each glitch pass; windows setup at slow func -0.231 (e986e8f) to +0.005 ns; grounded +0.377 ns
crosstalk-4,fde_top,crosstalk,7386a6a,,,,,-0.479,,,,,top trials on trial C's bank; slow-pin buffers in every glitch pass made the top worse and were taken out; windows setup at slow func -0.479 ns (e986e8f -0.455)
signoff-10,fde_bank,sign-off,7386a6a,32262,,726932,80.3,0.467,,0.063,,0,SIGNOFF PASS with the density rules; --record from a clean clone; 66.4 mW; crosstalk slow func +0.005 ns; no net over the glitch threshold; 561 diodes
signoff-10,fde_top,sign-off,7386a6a,38530,,629199,69.6,0.310,,0.062,,0,SIGNOFF OPEN on the die area alone; --record from a clean clone; 378.8 mW; flat slow func setup +0.236 ns; crosstalk slow func -0.479 ns; 1 net over the glitch threshold at typ and fast; 1317 diodes
