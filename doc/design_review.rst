Design review
=============

The plan was reviewed twice before the RTL was written, each time by
reviewers who had only the requirements and the plan and worked concrete
cases through it. The tables below keep every fault that they showed, with the
fix that was taken and the test or run that covers it. Runs of the top-level
testbench are named by their plusargs (``make bench`` runs them all).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The mask of subband 0 in frame f needs the flag of subband 255 in
       frame f + 1, which comes after a two-frame bin store has overwritten
       bin (0, f).
     - high
     - The bin store keeps three frames (frame f at word (f mod 3) x 64 + q)
       and the mask unit four frames of flags. Masks return in the order the
       bins were stored, within the window of the specification's latency
       plan.
     - ``+test=workload`` (interferers in subbands 0, 1 and 255 across frame boundaries), ``tests/top_back/run.sh``
   * - DR-2
     - A reset of one domain alone cleared one side of the toggle handshake,
       so the other side saw a false request, acknowledged data it never
       took, or lost a status report.
     - high
     - Both sides clear their handshake flops with either reset, their own
       asynchronously and the other one synchronously through a two-flop
       synchronizer. Held configuration survives ``ring_rst_n``, the core
       receives it again after ``rst_n``, and status is resent every 256
       cycles.
     - ``+test=sweep_ring``, ``+test=sweep_reset``, ``+test=sweep_status,status_period``, ``+test=reset_core``, ``+test=reset_ring``, the ring bench of ``tests/top_back/run.sh``
   * - DR-3
     - A 1,480 x 780 um bank cannot hold its flops at 62%, and the 30 macros
       alone take 2.70 mm2, so the die comes to 7.1 to 8 mm2.
     - high
     - The outline is derived from the first synthesis and the area plan is
       worked in order. ``WINDOW`` stays at 32, because a smaller window
       would drop history macros below the 30 that the requirements place.
     - runs synth-1 and place-3, ``make outline``, goal ``die_area_um2`` (open, 8.58 mm2)
   * - DR-4
     - Three compare-and-swap layers per stage need 6.62 ns against
       6.516 ns at the slow corner before any wire.
     - medium
     - The network is folded onto the window's arrival and registered every
       two layers, with every path single-cycle (see `Review of the folded
       median network`_). Release 1.0 registered it after layers 2 and 14 and
       timed the 12 layers between as a four-cycle multicycle path.
     - run attempt-4 (stage slacks at the slow corner), sign-off slack
   * - DR-5
     - Scan chains that pass between the ``clk`` and ``ring_clk`` trees have
       about 0.2 ns of unbalanced skew in shift mode, against 0.22 ns of hold
       margin.
     - medium
     - A lockup latch (``sg13g2_dllrq_1``) wherever a chain passes between
       the trees, at both levels, and flat timing in shift mode.
     - not built yet: the chains are stitched after placement, with the first
       full layout
   * - DR-6
     - Utilization taken over the whole core counted channels and edge strips,
       which put the spine at 73.5%, or 89% with halos.
     - medium
     - Utilization is taken over the placeable core, and unused strips are
       left out of the outline.
     - ``make utilization`` (``scripts/utilization.tcl``), run checks-1
   * - DR-7
     - The forward reorder SRAM is read before it is written, so stale data
       entered every history and turned the whole output unknown in
       four-state simulation.
     - medium
     - Every SRAM is cleared in one 256-cycle sweep after each reset and
       restart, and no sample is taken during the sweep.
     - random-start runs of ``tests/top_front/run.sh`` and ``tests/top_back/run.sh`` (a run without the sweep fails), ``+test=reset_core``
   * - DR-8
     - The latency estimate left out the reorder frames and the look-ahead.
     - medium
     - The frame schedule was settled in the reference model. The latency is
       exactly 3,456 cycles for every ``WINDOW``.
     - ``+test=workload`` (every sample at 3,456 cycles), ``make model-test`` (the same latency for every ``WINDOW``)
   * - DR-9
     - Bank dimensions that are not multiples of the site and row pitch put
       the pins of the mirrored copies off the top's tracks.
     - medium
     - The bank is a multiple of 0.48 um wide and 3.78 um high, with its pins
       on tracks that stay on track in all four orientations.
     - ``make flow-check`` (bank pins on the top's tracks), run place-3
   * - DR-10
     - After the sweep the history holds zeros, so every bin with signal is
       flagged for the first 32 frames and the band is blanked.
     - medium
     - No flag is raised before frame ``WINDOW`` + 6 of an epoch, the first whose
       window holds only frames of complete input.
     - ``make model-test`` (no flag before frame ``WINDOW`` + 6), ``+test=workload`` and ``+test=reset_core`` checked against the model from the first output

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A ring reset in the cycle where the core loads a new offset drops the
       load enable inside the register's setup window, so some bits load and
       others do not (0x0FFF to 0x1000 can give 0x0000).
     - high
     - The other domain's reset reaches each side through a two-flop
       synchronizer and clears the handshake flops synchronously, so a
       configuration register loads in one cycle or not at all.
     - ``+test=sweep_ring`` (40 ring resets across a transfer, old or new and never a mixture), ``+test=sweep_reset``, the ring bench of ``tests/top_back/run.sh``
   * - SR-2
     - A bypass around the filter bank cannot keep the fixed latency, since
       no memory is left for a matching delay.
     - medium
     - The bypass is removed. Clearing the mask enable passes the unexcised
       stream through the whole filter bank at the normal latency.
     - ``+test=ring`` (mask enable cleared for two frames)
   * - SR-3
     - The area plan reaches 7 mm2 only above 62% utilization, and two
       1,480 um banks with a 40 um channel leave at most 6.47 mm2 at the
       minimum aspect.
     - medium
     - The forward transform's first delay line was moved into the bin store, which took 987 flops off each bank, and the outline is derived from the measured area. The die is 8.58 mm2, so the case still holds.
     - run place-3, ``make outline``; open, listed in ``signoff/pending``
   * - SR-4
     - A ``ring_update`` during a transfer is either lost or tears the held
       data.
     - medium
     - Every update is written to a staging register with a pending flag, and
       the latest value is sent once the previous acknowledgement returns.
     - ``+test=update``
   * - SR-5
     - After a broken cadence the stream is undefined, and one reading never
       recovers.
     - medium
     - A cadence error is counted, ``cor_valid`` goes low, and the datapath
       restarts as after a core reset, keeping its configuration.
     - ``+test=cadence``
   * - SR-6
     - Nothing said which reset clears the record that a configuration has
       been written.
     - low
     - ``ring_rst_n`` clears the written flag, so a later core reset gives
       the reset values until the next update.
     - ``+test=sweep_reset`` (its last sequence)

Review of the area changes
--------------------------

The three area attempts were reviewed before they ran, by a reviewer who had
only the requirements, the plan and the specification, and who worked the
cases below through them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - An outline derived on the plain flops' full saving (37,507 um2 a
       bank) keeps only a part of it once placed, and the placed level
       reads over the floorplan check's 68%.
     - high
     - The ties and hold buffers that took the rest are fixed (AR-2,
       AR-3) and the outline counts plain flops at their own area. The
       routed levels still read 68.9% and 69.1%, which stays listed.
     - runs attempt-1 and route-6, ``make flow-check-final`` (open, listed
       in ``signoff/pending``)
   * - AR-2
     - Reset ties were shared only between scan flops, so each of the 2,575
       tied plain flops kept its own tie, about 12,400 um2 a bank.
     - medium
     - Placement shares ties between plain and scan flops alike.
     - run route-6 (tie count in ``logs/3_place.log``)
   * - AR-3
     - A plain flop needs about 60 ps more hold at D than a scan flop, and
       the clock tree stage's 0.1 ns hold margin padded 2,464 of the 2,560
       plain delay-line flops.
     - medium
     - The clock tree stage repairs hold with 0.05 ns, and the routed stages
       repair again on extracted wires.
     - run route-6 (hold in both modes at both corners), sign-off hold at
       fast, flat timing in shift mode
   * - AR-4
     - A later repair can put a buffer between a synchronizer's first and
       second stage, so the single-load rule no longer holds after the
       floorplan.
     - low
     - The decision is taken once at the floorplan and recorded; the
       stitcher, the chain check and the scan flush walk buffers, delay
       cells and inverter pairs between a flop and its plain follower.
     - ``make flow-check-final``, ``make scan`` and
       ``make flow-check-chain-fault`` on the final layouts
   * - AR-5
     - The three-multiplication form saves about a tenth of what the
       multipliers' 17% share suggests.
     - low
     - Measured at 0.053 mm2 of die, and not taken.
     - run attempt-2
   * - AR-6
     - The pre-adders lengthen the product cycle by about 0.22 ns.
     - low
     - Measured (0.039 ns less routed slack in the bank), and not taken.
     - run attempt-2
   * - AR-7
     - The outline derivation counted side halos while the floorplans still
       cut 8 um on every edge.
     - low
     - The floorplans cut the side halo and block the pin edges in the same
       change.
     - run attempt-3, ``make utilization``
   * - AR-8
     - A channel under about 20 um leaves fewer vertical tracks than the 80
       nets that cross the north channel.
     - low
     - The channel stays at 39.84 um.
     - run attempt-3

Review of the folded median network
-----------------------------------

The folded network (run attempt-4) was reviewed by one reviewer who had the
requirements, the plan, the specification and the change. The reviewer
checked the comparators of all three networks on every zero-one input at
every window, compared 160,000 random windows with a plain sort, and ran the
bank bench with a probe of the median at every decision. No case gave a
wrong median. The findings below are about tests, margins and documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - The bank bench compares only flags and inverse words. A slot taken
       one cycle early or late, a wrong branch of the median of three, or
       the halves of a history word swapped gave hundreds of wrong medians
       and no wrong flag at ``WINDOW`` 32, and the median unit bench leaves
       the history out.
     - medium
     - The bank bench checks the median and its power against the model at
       every decision, and has cases at ``WINDOW`` 16 and 24.
     - ``make bank-unit``
   * - MR-2
     - The frame's slot is kept twice, by the history from frame cycle 2
       and by the median unit from cycle 252, and only cycle 252 works.
     - medium
     - The bank bench checks that both copies agree from frame cycle 3 to
       252 while the history writes. Since release 1.5 (BP-4) the median
       decodes the marks of cycles 245 to 252 from the schedule's slot and
       still takes the slot at 252.
     - ``make bank-unit``
   * - MR-3
     - Every median stage is now a single-cycle path near the bank's worst.
     - medium
     - Two layers a stage, from placed timing.
     - run attempt-4, sign-off slack of run signoff-4
   * - MR-4
     - The design review, the interface document and ``signoff/pending``
       still described the old network.
     - low
     - The documents describe the folded network.
     - this document, the interface document (history row)
   * - MR-5
     - A stored 32767 ties the marker.
     - low
     - The tie leaves the median unchanged, and the specification says so.
     - ``make median-unit`` (windows of 32767)
   * - MR-6
     - The new pipeline registers take back part of the comparators' saving
       (about 1,520 flops in the unit and its capture register against
       about 1,070).
     - low
     - Measured: 0.45 mm2 of die over the four banks.
     - run attempt-4
   * - MR-7
     - About 1,100 flops of the unit are clocked every cycle, against about
       270 before, which raises the power and the static drop.
     - low
     - Measured by sign-off at the new layout: 71.9 mW a bank against
       60.7 mW.
     - run signoff-4 (power and IR)
   * - MR-8
     - A comment of the merger was garbled.
     - low
     - Corrected.
     - none

Review of the power changes
---------------------------

The power changes of release 1.3 (runs power-1 and power-2) add clock gates,
enables and held operands, so they were reviewed as the clock structure is.
Each reviewer had only the specification and the change, worked the cases
of the table through it cycle by cycle, read the layouts' clock-gating
checks, and ran release 1.2's RTL and the new RTL side by side on the same
inputs: 400,000 cycles a run with resets and restarts at random frame
phases, at every ``WINDOW``, comparing every bank output while it is valid
and every output sample. No run differed. The first review found no fault
of high or medium severity. The second, of the interleaved delay lines, ran
30 million cycles with 884 restarts, 473 core resets and 198 scan pulses
against both release 1.2 and the first change, and found two costs of
medium severity (PR-7 and PR-8).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - From each reset or restart until the epoch's first mask, the held
       inverse transform gives the bank's ``bwd_re`` and ``bwd_im`` other
       values than release 1.2 did, always with ``bwd_valid`` low. The
       top's crossbar loads the words only with ``bwd_valid``, so no port of
       ``fde_top`` changes.
     - low
     - The interface document states that the words carry no defined value
       while ``bwd_valid`` is low, and the release's claim of unchanged
       outcomes is that of ``fde_top``'s ports and the bank's valid words.
     - every run of ``make bench``, the interface document (Inverse words)
   * - PR-2
     - The history's read enable in frame cycles 250 to 255 follows the next
       frame's valid bit, which matters only in an epoch's frame 0, and a
       frame 0 can never flag. A boundary moved from 250 to 252 changed no
       output in 400,000 cycles.
     - low
     - None: the enable is exact, and a mutant of it is listed as one that
       no port can see.
     - the mutant draw, ``doc/verification.rst``
   * - PR-3
     - The top's worst setup path is now the overlap-add read-skip decode,
       from ``u_synthesis.count`` to ``overlap_read``, with 0.120 ns at the
       slow corner (release 1.2: 0.135 ns elsewhere).
     - low
     - None: it closes. Registering the skip mask a stage earlier is the
       fix if a later change tightens it.
     - sign-off slack of run signoff-6
   * - PR-4
     - The forward multiplier's product gate counts three stages in flight
       by hand, which ties it to ``fde_cmul``'s three-stage latency. A
       deeper multiplier would starve its last stage.
     - low
     - None in this release: ``fde_cmul`` is unchanged. The dependency is
       named beside the counter.
     - ``make bench`` (a starved product changes every output)
   * - PR-5
     - The clearing sweep's registers keep their hold branch although their
       gate is closed in exactly that case, so the enable is decoded twice.
     - low
     - None: the branch is exact, and the layout without it drew no less.
     - run power-2
   * - PR-6
     - The schedule's handover gate has the thinnest gating check, 13 cells
       from ``fwd_valid_q`` through ``frame_cycle`` to ``== 255``, with
       0.761 ns at the slow corner.
     - low
     - None: it closes with margin.
     - sign-off gating checks of run signoff-6
   * - PR-7
     - Interleaving every line of 8 words and more added about 19,000 um2 to
       a bank, with the sub-lines' heads turned into scan flops and a
       register that fetches the next oldest word, which put the bank at
       64.5% of its placeable area at the floorplan, over the 62.0% and
       1.5 points that the outline allows.
     - medium
     - Only the inverse transform's 32-word line takes four sub-lines, and
       the forward transform's tails of 14 and 6 words two. The bank is at
       63.4%.
     - ``make utilization``, run power-2
   * - PR-8
     - Each sub-line's gate hangs below the phase gate, so the line's flops
       sit one gate deeper in the tree than the stage registers that feed
       them, a hold hazard on the direct paths into each sub-line's head
       and on the scan links.
     - medium
     - None in the RTL: the tree builder balances the branches and the flow
       repairs hold. On a layout with the same forward lines the forward
       heads kept 0.118 ns of hold at the fast corner. The bank's worst
       hold at sign-off is 0.063 ns, between two words of a delay line,
       where the flow's hold repair stops at its margin.
     - sign-off hold and clock checks of run signoff-6, flat timing of run
       flat-6 in both modes
   * - PR-9
     - Dropping the reset of a line's turn counter leaves every sub-line's
       gate enable unknown, which no two-state bench sees.
     - low
     - The four-state check counts every unknown gate enable, and a fault
       case drops the inverse transform's turn reset.
     - ``make xcheck-fault``
   * - PR-10
     - The interface document did not say how the scan chains enter a line
       split into sub-lines.
     - low
     - Each sub-line starts with a scan flop, as the interface document
       now states.
     - ``make scan``


Review of the release 1.4 changes
---------------------------------

Release 1.4 changes one line of RTL and adds flow steps for crosstalk, clock
gate placement and fill. The RTL change was checked as the power changes
were, against the specification and the failing case, and the flow steps
against the layouts' sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - XR-1
     - A two-state RTL run that starts with ``rst_n`` low and never raises it
       into a falling edge gives the clearing sweep's registers no clock,
       since their gate opens only on their own flag. They keep 0 in place
       of their reset value of 1, the first sweep after power-up does not
       run, and ``make power-table`` failed its cross-check of the bank's
       register activity on it (run release-4). The hardware resets them
       asynchronously and was never affected, nor was any port.
     - low
     - The sweep's gate is also open while ``rst_n`` is low, so the
       registers take their reset value on the first clock edge in any
       simulator. The cross-check passes, and the locked bench passes
       unchanged.
     - ``make power-table``, every run of ``make bench``, ``make xcheck``
   * - XR-2
     - Two clock gates stood about 380 um from the centre of their
       registers (the inverse transform's phase-3 gate and the mask unit's
       store gate), so the trees behind them ran long.
     - low
     - A placement step moves every gate to the centre of the pins that it
       clocks, and the bank holds its gates there through the tree, which
       otherwise moved them back. The mask unit's store gate stands at the
       forward reorder SRAM's upper edge, the nearest legal place to its
       registers' centre, which lies inside the SRAM.
     - ``make power-gates GATES_BEFORE=...``
   * - XR-3
     - The top's TopMetal1 fill kept 0.45 um from the banks' outlines, where
       the banks' TopMetal1 supply straps end, and broke the 3 um fill
       spacing (TM1Fil.c) at 187 places in the top's first DRC with density.
     - medium
     - The fill keeps the top metals 3 um from every block outline. The
       top's second run passed its DRC.
     - sign-off DRC with density of run signoff-7, ``make drc-extra``
   * - XR-4
     - With couplings counted as switching neighbours, release 1.3 missed
       setup by up to 1.308 ns and hold by up to 0.251 ns (run
       crosstalk-1), and 241 bank and 165 top nets carried glitches over
       the cells' noise margin.
     - high
     - Clock trunk rule, weak drivers sized, the top's port nets spread,
       routed repair with crosstalk counted and three passes of glitch
       repair. Hold is met with crosstalk; setup at slow func and four data
       nets' glitches stay open in ``signoff/pending``.
     - ``make crosstalk`` (run crosstalk-2), ``make noise`` (run noise-1)

Review of the release 1.5 changes
---------------------------------

Release 1.5 shortens register-to-register paths of both levels that missed
setup at the slow corner in the functional mode once crosstalk was counted
(``make crosstalk``, run crosstalk-2 of release 1.4). A control value is
loaded one cycle ahead from the next state of the registers that feed it,
or a path is cut by a register and the cycle is taken out elsewhere in the
same unit. The latency stays 3,456 cycles, every port is bit-identical in
every cycle, and no unit gains a function. Each change was run on the unit
benches, on the locked testbench through sign-off, and on ``make xcheck``
and ``make sustained``. The bank's changes were also run side by side with
release 1.4's bank on the same inputs: nine runs of 2 million cycles at
``WINDOW`` 32 and 8, with frames, restarts, core and ring resets at random
phases and stretches of random inputs, in which every bank output was
compared in every cycle and none differed. Placed slack is the slow-corner
setup slack after the placement stage, on the ideal clock. Rows BP-2, BP-3
and the two-stage window multiply were placed and not taken.

BP-4 was run with the same checks and side by side with release 1.4's bank
in eight runs of 2 million cycles, two at each ``WINDOW``, in which frames
follow every 256 cycles within an epoch and every stretch of random inputs
ends in a restart. Every bank output was compared in every cycle, and so
were the median and its power inside both banks in every cycle of a valid
frame, and none differed. A copy that marks the next frame's first group
with the old slot gave 1,368 cycles of differing medians, and a copy that
reads the history a cycle late gave 679 differing output cycles. Where a
frame starts at another spacing without a restart, which the interface does
not allow, the two banks can flag differently, because that start cuts the
window reads at another point.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BP-1
     - With couplings counted as switching neighbours (``make crosstalk``,
       run crosstalk-2 of release 1.4), 109 ends behind ``fwd_start_q``
       missed setup at slow func, the worst from ``fwd_start_q`` to
       ``u_median.u_sort.g_layer[2].g_stage.stage[15]`` by 0.903 ns and
       from ``fwd_start_q`` to ``u_fft64.multiplicand_re[15]`` by
       0.471 ns. The frame count was logic behind ``fwd_start_q`` and
       ``fwd_valid_q`` (``frame_start ? 0 : frame_count``), and its net
       reached every unit of the bank ahead of the median's marking and
       two comparator layers. After the change, in run crosstalk-3 on the
       data-flow floorplan, no end behind the frame count is negative in the
       median, and the one negative end of the bank is
       ``u_fft64.frame_cycle[1]`` to ``u_fft64.multiplicand_im[14]`` at
       -0.019 ns.
     - high
     - The count is a register, loaded a cycle ahead from the word at the
       bank's input port and the sweep's next state, so it holds the value
       of the old decode in every cycle. The median and the forward
       transform take their own copies (``u_schedule.median_cycle``,
       ``u_fft64.frame_cycle``). Placed slack into the median's first
       sorter stage rose from 0.567 to 0.615 ns and into
       ``u_fft64.multiplicand`` from 0.456 to 0.495 ns, and no path from
       ``fwd_start_q`` reaches either. The input ports now feed the three
       counts, with 1.169 ns of placed slack under the 3.0 ns input budget
       (1.981 ns before). The median keeps about 1.0 ns of marking logic
       behind its copy, because a marking mask registered a cycle ahead
       needs a port that ``fde_median`` does not have.
     - assertions in ``u_schedule`` (the count against the frame start of
       the registered word, the median's copy against the count), ``make
       -C tests/bank``, ``make bench``, ``make sustained``, ``make xcheck``
       and ``make xcheck-fault``
   * - BP-2
     - In run crosstalk-2, ``u_schedule.mask_cycle[0]`` to
       ``u_ifft64.u_cmul.product_ir[30]`` missed by 0.259 ns and
       ``u_ifft64.u_stage4.out_re[4]`` to
       ``u_ifft64.u_cmul.product_rr[31]`` by 0.181 ns, 35 ends in all on
       the inverse transform's multiplier inputs, whose operand select is
       decoded from the mask count. In run crosstalk-3, without the change,
       no end on the inverse transform's multiplier inputs is negative.
     - medium
     - None in this release. A one-hot operand select registered a cycle
       ahead from the next mask count took the decode off the path, but
       placed slack of the multiplier inputs fell from 0.475 to 0.389 ns
       (from ``u_stage4``, 0.778 to 0.426 ns). Synthesis meets its own
       layout estimate with 0.02 to 0.11 ns to spare (FLOW-040), and its
       latest path (FLOW-046) stayed at the multiplier's input, now behind
       the select register, so the time taken off the select went into a
       smaller multiplier.
     - placement of the bank with and without the select
   * - BP-3
     - In run crosstalk-2,
       ``u_fft64.g_stage[2].u_stage.g_flop_line.g_interleaved.turn`` to
       ``u_fft64.multiplicand_im[13]`` missed by 0.512 ns and to
       ``u_fft64.multiplicand_re[12]`` by 0.260 ns, 9 ends in all, where
       the sub-line select loads 32 multiplexer bits. In run crosstalk-3,
       without the change, no end behind ``turn`` is negative.
     - low
     - None in this release. BP-1 alone raised placed slack from ``turn``
       to the multiplicand from 0.456 to 0.624 ns. A copy of ``turn`` for
       the imaginary half gave 0.599 ns, and was not taken.
     - placement of the bank with and without the copy
   * - BP-4
     - With the data-flow floorplan of run place-5, the crosstalk run on
       release 1.4's RTL (slow, func) left 282 ends of the median
       negative: 122 from the merger's ``g_early`` to its ``g_late``
       registers at -0.627 ns, 41 from the sorter's last stage into
       ``g_early`` at -0.483 ns, 97 from ``u_schedule.frame_count`` into
       the sorter at -0.461 ns, and 22 into and inside the sorter and the
       selector at -0.206 to -0.041 ns. Each stage held two compare-exchange
       layers of 15-bit values, about 5.8 ns at slow, which left no room
       for the push. After the change no end of the median is negative in run
       crosstalk-3.
     - high
     - Every layer of the sorter, the merger and the selector ends in a
       register, and the lane to mark is a register decoded a cycle ahead
       of its group. The seven cycles this adds (three in the sorter, two
       in the merger, two in the selector) are taken out of the history,
       which reads each window seven cycles earlier (word w of bin i at
       frame cycle 4i + w - 13), so the median and every bank output keep
       their cycles. The next frame's first group now arrives at frame
       cycle 246, before the slot is taken at 252, so the marks of cycles
       245 to 252 are decoded from the schedule's slot. The worst placed
       median path rose from 0.434 to 1.006 ns on the place-5 floorplan
       and from 0.461 to 1.165 ns on release 1.4's, and no path leads from
       the frame count into the sorter. The bank has 1,148 more registers
       and 5.7% more cell area.
     - ``make median-unit``, whose groups now arrive seven cycles earlier
       with the slot held from frame cycle 245 to 252, ``make -C
       tests/bank``, ``make bench``, ``make sustained``, ``make xcheck``,
       ``make xcheck-fault``, and placement of the bank on both floorplans
   * - TP-1
     - Run crosstalk-2 missed setup by 0.758 ns from
       ``u_synthesis.count[3]`` to ``u_synthesis.u_window.tap1[0]`` and by
       0.624 ns from ``u_synthesis.running`` to
       ``u_synthesis.u_window.tap2[8]`` (32 ends at the window ROM), and by
       0.521 ns from ``u_synthesis.frame[2]`` to
       ``u_synthesis.g_macro[2].term_re[5]`` (30 ends at the window terms).
       The read count's subtraction stood in front of the 256-entry window
       ROM, and the frame arithmetic and a four-way tap select in front of
       the window multipliers. After the change no end at the window ROM, the
       tap select or the frame arithmetic is negative in run crosstalk-3;
       the window multiply itself (``u_synthesis.sample`` to the terms) is,
       down to -0.777 ns (128 ends).
     - high
     - The ROM address is a register loaded from the next cycle's count,
       frame and run flag, and the ROM is read one stage earlier. Each
       overlap macro has a tap select register of its own, loaded the same
       way, and a tap register between the ROM and its multipliers.
     - unit benches, locked testbench, ``make xcheck``, ``make sustained``,
       ``make crosstalk`` (run crosstalk-3)
   * - TP-2
     - Run crosstalk-2 missed setup by 0.370 ns from
       ``u_analysis.position[2]`` to ``u_analysis.u_window_rom.tap3[2]`` (21
       ends). The ROM address was decoded from the read position, whose
       register also drives the address pins of the four delay-line SRAMs.
       After the change no end of the analysis window ROM is negative in
       run crosstalk-3.
     - medium
     - The analysis window ROM has a phase register of its own, loaded one
       cycle ahead from the next state of the read position.
     - unit benches, locked testbench, ``make xcheck``, ``make sustained``,
       ``make crosstalk`` (run crosstalk-3)
   * - TP-3
     - Run crosstalk-2 missed setup by 0.480 ns from
       ``u_radix4_fwd.hold_b_re[0]`` to ``u_radix4_fwd.mult_re[15]`` and by
       0.414 ns from ``u_radix4_fwd.read_word[0]`` to
       ``u_radix4_fwd.mult_im[12]`` (27 ends at the multiplier operand and
       the hold registers). The fourth word of each butterfly passed
       through two additions in the cycle after the reorder SRAM's output
       register. After the change no end at the multiplier operand or the
       hold registers is negative in run crosstalk-3; the new stage from
       ``u_radix4_fwd.read_word`` to ``diff_ac_re`` and ``diff_bd_re`` is, down
       to -0.254 ns (3 ends).
     - high
     - The butterfly is formed in two stages of one addition each. t0 and
       t1 are registered with word C and t2 and t3 with word D, and y0 to y3
       are formed from them one cycle later. The reorder SRAM is read one
       count ahead, so every word reaches the crossbar at the same edge as
       before. Note that read 3 of a frame now takes u[192] one edge after
       the analysis writes it, so a later cut in the analysis output cannot
       take its cycle from this read.
     - unit benches (``tests/top_front`` checks every forward word at the
       banks), locked testbench, ``make xcheck``, ``make sustained``,
       ``make crosstalk`` (run crosstalk-3)
   * - TP-4
     - Run crosstalk-2 missed setup by 0.398 ns from
       ``u_synthesis.frame[0]`` to ``u_synthesis.cor_i[5]`` (12 ends). The
       output register's four-way select and the accumulation's start
       condition were decoded from the frame and read counts in the cycle
       of use. After the change no end at ``u_synthesis.cor_i`` or
       ``cor_q`` is negative in run crosstalk-3.
     - medium
     - The output macro select and each macro's first-term flag are
       registers loaded from the next schedule position.
     - unit benches, locked testbench, ``make xcheck``, ``make sustained``,
       ``make crosstalk`` (run crosstalk-3)

The worst setup slack of each path group after placement at the slow
corner (ideal clocks, before the clock tree) is given below for release 1.4
and for the four changes together, both placed by the same flow with the
bank views of release 1.4. Synthesis gives 38,544 cells (3,526 registers)
and 1,464,092 um2 against 40,159 cells (3,336 registers) and 1,474,125 um2.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoints
     - Change
     - Release 1.4 (ns)
     - Release 1.5 (ns)
   * - synthesis window ROM taps
     - TP-1
     - 0.568
     - 0.819
   * - synthesis window terms
     - TP-1
     - 0.183
     - 0.383
   * - synthesis output register
     - TP-4
     - 0.539
     - 0.974
   * - synthesis sums
     - TP-4
     - 0.527
     - 0.603
   * - analysis window ROM taps
     - TP-2
     - 0.856
     - 1.036
   * - forward multiplier operand
     - TP-3
     - 0.280
     - 0.519
   * - forward hold registers
     - TP-3
     - 0.190
     - 0.848
   * - forward t0 to t3 registers (new)
     - TP-3
     - none
     - 0.586
   * - products of the inverse twiddle multiplier
     - none
     - 0.168
     - 0.373
   * - products of the forward twiddle multiplier
     - none
     - 0.222
     - 0.438
   * - analysis products
     - none
     - 0.202
     - 0.346

Only the analysis ROM reaches 1.0 ns. The synthesizer builds every path
just fast enough for the clock and spends the time that a cut frees on
smaller adders, so a shorter path shows less slack at placement than the
logic that it lost. The control arithmetic is gone
from the ROM, term, output and sum paths. What remains there is the
window ROM's decode, the window multiply (``u_synthesis.sample`` to the
terms, 98 ends in run crosstalk-2), and one addition a stage in the forward
butterfly. The rows without a change moved with the placement alone.

The products of the twiddle multiplier (``fde_cmul``) are left as they
are, 74 ends in the inverse stage and 42 in the forward stage. Their worst
paths start at the twiddle ROM's registers as well as at the operand
selects, so the multiplier alone takes the cycle. In the inverse stage a
register for the selected operand would also move the first write of the
inverse reorder SRAM one edge later than the specification's latency table
gives (M + D_bwd + 9). For the same reason the write of y0 keeps its two
saturating additions in one cycle (``u_radix4_inv.u_cmul.out_re`` to
``u_radix4_inv.write_data``, 15 ends), since a saturation between them
cannot be regrouped. A window
multiply in two stages (partial products by the upper and lower sample byte,
with the output rounded beside the sum register) was built on top of the
four changes and passed every bench. It placed its new stage at 0.408 ns and
the terms at 0.541 ns, for 321 flops and 1.4% more cell area, so it was not
taken.
