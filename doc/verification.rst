Verification
============

The design is verified against the bit-exact reference model
(:doc:`model`). The model writes the vectors of every run into
``tests/cases`` (``make cases`` checks that they match the generator), and
the top-level testbench ``tb/fde_tb.sv`` checks every output sample, every
ring read and the latency against them. Sign-off runs the same bench on the
RTL, on the synthesized and the final netlists, for coverage and for
mutants, at both levels (``signoff/fde_top.toml``, ``signoff/fde_bank.toml``).

Benches and scripts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it runs
   * - ``make bench``
     - the twelve runs of the top-level testbench, as sign-off runs them
   * - ``make sustained``
     - the sustained workload at every accepted ``WINDOW`` (8, 16, 24, 32),
       each with vectors from the model at that window; it fails unless
       every run gives 2.0 cycles a sample and one latency for all four
   * - ``make unit-tests``
     - the unit benches of the bank, of the top's front and back halves, of
       the twiddle multiplier (``make cmul-unit``) and of the median unit
       (``make median-unit``)
   * - ``make median-unit``
     - the median unit against a plain sort at every ``WINDOW``, four-state
       and from a random start, over random windows, ties, all-equal
       windows, 0 and 32767, the new power at every rank and the slot at
       every lane; two runs on a copy with one maximum of the selector
       turned into a minimum must fail
   * - ``make -f tests/bank/bank.mk bank-unit``
     - the bank against the model's traces at windows 8 to 32, comparing
       flags, inverse words, and the median and its power at every
       decision, and checking that the median unit and the history hold the
       same slot from frame cycle 3 to 252
   * - ``make xcheck``
     - a four-state simulation of the top with its four banks from an
       unknown start, in which no control output, SRAM enable, clock-gate
       enable or valid data word may be unknown after the resets; ``make
       xcheck-fault`` drops one reset in five copies of the RTL (the last
       two the bank's frame counter, whose decode drives the gate
       enables, and the turn counter of the interleaved delay lines),
       each of which must fail
   * - ``make scan``
     - the scan flush of every chain of both final netlists, two-state and
       four-state; ``make scan-fault`` cuts a link and a plain-flop link
   * - ``make equiv``
     - the equivalence proofs of both final netlists against the RTL

The sustained figures of the current RTL are 2.000 cycles a sample and a
latency of 3,456 cycles at each of the four windows.

The bank bench's median check was seen to fail on a copy that takes the
slot at frame cycle 253 (8 wrong medians, no wrong flag), and its slot check
on a copy that feeds the median unit the current frame's slot (the slots
disagree from frame cycle 3). The top-level bench was not run on either
copy.

Bench runs
----------

A run of the bench plays one case or several in turn. You name them in the
plusarg ``+test``, separated by commas (``+test=test_mode,median_status``),
and ``+cases`` gives another folder for their files. Before each case after the
first the bench stops both functional clocks, lets their generators finish
their periods and starts them again at the phase of a new run. It then drops
both resets 1 ns later, as at the start of a run, and gives the case its own
watchdog. Each case is checked exactly as in a run of its own. Played after
the cadence case (cadence itself after overload), every case gives the same
log from its first line as alone. A run passes when every case passes, and
it stops with ``BENCH FAIL`` at the first case that fails. A case list that
cannot be read, a missing case file, a wrong expected output and a watchdog
that expires in the second case were each seen to fail a run.

Sign-off takes at most twelve runs and 40 seconds of simulation at each
level. The times below were measured with ``make bench`` on the RTL of
release 1.3 while a release run shared the machine, so they are about twice
those of an idle machine. Sign-off's own runs gave 4.5 s of RTL simulation
at the top and 3.8 s at the bank for the same twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15

   * - Run
     - Seconds
   * - ``+test=workload``
     - 0.3
   * - ``+test=ring,merge_lane``
     - 1.0
   * - ``+test=reset_core``
     - 0.4
   * - ``+test=reset_ring``
     - 0.3
   * - ``+test=sweep_ring``
     - 0.3
   * - ``+test=sweep_reset``
     - 0.4
   * - ``+test=sweep_status,status_period``
     - 0.5
   * - ``+test=update``
     - 0.3
   * - ``+test=cadence``
     - 1.9
   * - ``+test=restart,restart_phase``
     - 0.9
   * - ``+test=overload``
     - 0.8
   * - ``+test=test_mode,median_status``
     - 1.2
   * - all twelve
     - 8.1

Cases
-----

Every case is written by ``tests/gen_cases.py`` into three files in
``tests/cases`` (``NAME_cmd.hex``, ``NAME_in.hex``, ``NAME_out.hex``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - What it plays
   * - ``workload``
     - the sustained stream with interferers in subbands 0, 1 and 255 across
       frame boundaries, which prints the rate and the latency
   * - ``ring``
     - a configuration written and read back, the mask enable cleared for two
       frames and set again, and a settled flag count
   * - ``reset_core``
     - a core reset alone in mid-traffic, the configuration sent again and
       the cleared counts
   * - ``reset_ring``
     - a ring reset alone in mid-traffic, the first ring access after it, the
       cleared ring and the status sent again
   * - ``sweep_ring``
     - 40 ring resets at positions across a configuration transfer, and a
       ring reset during a write
   * - ``sweep_reset``
     - 48 core resets and resets of both domains across a transfer, then a
       ring reset followed by a core reset
   * - ``sweep_status``
     - 20 ring resets at positions across the status period, each followed by
       a status read
   * - ``update``
     - updates inside a core reset, right after its release, and two with a
       shift between them
   * - ``cadence``
     - a late sample, an early one and a pause, then the cadence count taken
       to 255
   * - ``restart``
     - a cadence error with flags in flight, then a core reset after an even
       number of updates
   * - ``overload``
     - a full-scale stream that reaches every rail, then an epoch at the exact
       threshold with exact status reads
   * - ``test_mode``
     - a ring reset and the ring shifted in and out on ``scan_clk``
   * - ``median_status``
     - every offset at 0 and every frame's flag count read exactly, so that a
       median one value off moves a count
   * - ``status_period``
     - every offset at 0, every frame completing 40 edges after a status send
       and each count read about 158 edges after that send, where the ring
       must still hold the frame before
   * - ``merge_lane``
     - a tone in every subband of bank 0 whose 32-frame level pattern puts
       the window's 16th smallest power, the value that a flag at offset 0
       compares with, in the first merged group, with a new power just below
       it
   * - ``restart_phase``
     - a cadence error at the edge that stops the forward read count at low
       byte 9, after which every output must still be exact

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level. The figures below come from the full sign-off of run signoff-6 on
release 1.3, whose draws include the new gate enables and the interleaved
delay lines.

.. list-table::
   :header-rows: 1
   :widths: 25 25 30 20

   * - Level
     - Draw
     - Caught
     - Bar
   * - ``fde_bank``
     - all modules
     - 30 of 30 (100%)
     - 85%
   * - ``fde_bank``
     - control
     - 17 of 20 (85%)
     - 70%
   * - ``fde_top``
     - all modules
     - 28 of 30 (93.3%)
     - 85%
   * - ``fde_top``
     - control
     - 15 of 20 (75%)
     - 70%

The same runs cover 100% of the bank's lines and 99.6% of its branches, and
99.8% of the top's lines and 99.2% of its branches.

With every offset at 0, about half of the bins lie on either side of their
median. The median status case kills top mutants 0 and 17 of release 1.2 (a
maximum of the selector and a minimum of the merger's last layer) and bank
mutant 7, and the status period case kills top mutant 22 (bit 2 of the
median). No workload shows these, because every workload keeps its bins far
from the threshold.

Bank mutant 109 of release 1.2 holds bit 0 of the bank's status timer at 1,
so the timer reaches 255 every 128 cycles and the core sends its status
twice a period. The extra send, half a period after the one before it,
carries a frame that completed in between, which the ring must not show
until the next send (Status transfer in :doc:`interface`). The status period
case reads the ring in that half period, and each of its four reads fails on
a copy of the RTL with the mutant in ``u_bank0`` alone (``B0_FLAGS`` shows
the new count). Sign-off's mutant run catches it in
``+test=sweep_status,status_period``.

Bank mutant 15 of the first release 1.3 draw clears bit 3 of a merge lane's
minimum. A flag at offset 0 compares the new power with the window's 16th
smallest value, so the mutant shows only where it moves that value and a
new power lies just below it. The merge lane case builds exactly that
window in every subband of bank 0 (the generator trims each tone so that
bit 3 is set and the new power lies about 3 below), and it fails on the
mutant with ``B0_FLAGS`` at 0x22 against 0x17. Sign-off's mutant run
catches it in ``+test=ring,merge_lane``.

Mutants that the testbench cannot reach
---------------------------------------

The survivors below change nothing that the top's ports can show, for the
reason given. They are counted as survivors, and the design is not changed
to remove them. The numbers are those of run signoff-8, where the top's
draw renumbers release 1.4's 7 and 15 as 8 and 14.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level, number
     - Mutant
     - Reason it cannot be seen
   * - top 8
     - ``frame_start`` in ``fde_bank_schedule.v`` ignores ``sweep``
     - The top sends no ``fwd_start`` while a bank sweeps, because the
       first frame starts at least 264 cycles after a reset or restart
       (Resets and restarts in :doc:`specification`). Since release 1.5
       the frame count loads from the input port a cycle ahead, and
       ``frame_start`` still numbers and tags the frames.
   * - top 14
     - bit 6 of the analysis delay line's clearing address increment
       inverted
     - x to (x + 1) xor 64 is still one cycle of 256 steps, so every word is
       cleared once, in another order, and nothing reads the delay line
       during the sweep.
   * - top 16
     - ``read_count[7:0] == 8'd9`` inverted in the condition that sets
       ``out_running`` of ``u_radix4_fwd``
     - It acts at the start of every epoch: ``out_running`` rises one edge
       after ``reading`` instead of at count 9, so ``fwd_valid`` is high at
       read counts 1, 5 and 9, three words ahead of the frame's first word
       at count 13, with ``fwd_start`` low. A bank takes a frame only at
       ``fwd_start`` (``frame_start`` and ``start_ahead`` both need it), so
       the early words reach only its held word register and, from there,
       the forward transform's pipeline ahead of the frame. No bin of a
       frame depends on a word from before its start, as at every restart,
       where the old epoch's words stand there. Every case makes it act,
       and every output stays exact. This reason comes from reading ``fde_radix4_fwd.v``,
       ``fde_bank.v`` and ``fde_bank_schedule.v``.
   * - top 91
     - the inverse transform's phase gates open before the epoch's first
       mask
     - A power-only enable: nothing that the transform holds before the
       first mask is sent, since ``bwd_valid`` needs that mask. The restart
       cases pass on the mutant, and the reason rests on reading the RTL.
   * - top 93
     - the turn counter of the inverse transform's 32-word line never reset
     - A word leaves its line exactly 32 steps after it entered from any
       count, so the count's start is never seen in two-state simulation.
       The four-state check fails on it (``make xcheck-fault``).
   * - top 98
     - bit 1 of the status timer inverted
     - The timer then runs 2, 1, 0, 3, 6 and on, and reaches 255 at the same
       edges as the RTL, once every 256 cycles. 255 is the only value
       compared.
   * - top 102
     - the bin store's idle edges made reads
     - A mask read loads the held bin two edges after it is decided and the
       inverse transform takes it one edge later, so an extra read at an
       idle edge cannot change what is taken.
   * - top 110
     - ``out_running`` of ``u_radix4_fwd`` set without ``reading``
     - It acts only after a restart that stops the read count at low byte
       9, and then raises ``fwd_valid`` outside any frame, which the banks
       ignore. The restart phase case makes it act, and every output stays
       exact.
   * - bank 95
     - the held ring registers follow the staging registers while a
       transfer is pending
     - It shows only when an update with new bytes lands on the ring edge
       where a pending transfer starts, the core's capture falls after the
       next ring edge, and a frame takes its offset before the second
       transfer lands, about 15 cycles later. The specification bounds a
       transfer's length from above only, so no case can require the first
       configuration in that frame. This reason comes from reading
       ``fde_bank_ring.v``, and no case was tried.
   * - bank 100
     - the clearing sweep's flag never reset
     - The history is rewritten by frame N - 1 and flags wait for frame
       N + 6, every bin is written before its mask is read, and a stale
       line word reaches only frame -1, so stale SRAM words never reach a
       port. A copy with the mutant in all four banks passed
       ``reset_core``, ``sweep_reset`` and ``restart``.
   * - bank 106
     - bit 2 of the sweep address increment inverted
     - The sweep ends four cycles early and skips four words, each of which
       is written by the first frame before it is read.

Unreachable lines
-----------------

Coverage misses a few saturation branches that no input can reach, since
the prototype window bounds every sum below the rail. They are:

- in ``fde_ifft64_stage``, block ``g_quarter``, the negation of -32768 in the
  assignment of ``y_re`` (the ``16'h7fff`` arm of ``in_im == 16'h8000``),
  whose imaginary input is at least -32767 without a mask and needs a first
  analysis output at the rail with one, while that output is at most
  26,890; a search over every case and an optimiser on the inputs reached
  -32,662 at the quarter stage's input, never -32,768;
- in ``fde_analysis``, function ``saturate``, both clamps (``value >
  19'sd32767`` and ``value < -19'sd32768``), bounded by 32,750;
- in ``fde_synthesis``, function ``scale``, the overflow branch
  (``rounded[16] != rounded[15]``) with both of its arms, bounded by
  28,649;
- in ``fde_synthesis``, function ``round12``, the negative clamp (the
  ``12'h800`` arm).

The clearing sweep's hold branch is never taken either: in
``fde_bank_schedule``, the sweep register block (``sweep`` and
``sweep_address`` on ``sweep_clk``) holds both registers when neither
``epoch_clear`` nor ``sweep`` is high, with no statement of its own. The
registers sit behind a clock gate that is open only while the sweep runs or
an epoch clears, so they are never clocked in the case that the branch would
hold. The branch stays, since it is exact and a layout without it drew no
less (run power-2).

The sign-off coverage of both levels (run coverage-1) misses these points
and no others: the top's bench, which runs the banks too, lists all of
them, and the bank's lists the quarter-stage negation and the sweep's hold
branch.
