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
       unknown start, in which no control output, SRAM enable or valid
       data word may be unknown after the resets; ``make xcheck-fault``
       drops one reset in three copies of the RTL, each of which must fail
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

Mutants that the testbench cannot reach
---------------------------------------

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level. The survivors below change nothing that the top's ports can show,
for the reason given. They are counted as survivors, and the design is not
changed to remove them. The numbers are those of the draw on the folded
median network (run signoff-4).

The bench's twelve runs are fixed, and sign-off takes no more than twelve,
so the median status run (``+test=median_status``, vectors from
``tests/gen_cases.py``) stands as an extra bench in both sign-off
configurations. It sets every offset to 0, so that about half of the bins
lie on either side of their median, and reads every frame's flag count from
the ring. It kills top mutants 0, 17 and 22 (a maximum of the selector, a
minimum of the merger's last layer and bit 2 of the median) and bank mutant
7, which no workload shows because every workload keeps its bins far from
the threshold. Each failed the run on a copy with the mutant applied, and
the RTL passes. A release run counts no extra bench, so there the three top
mutants count as survivors and the top's all-module draw reads 24 of 30
(80%), under its 85% bar.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level, number
     - Mutant
     - Reason it cannot be seen
   * - top 7
     - ``frame_start`` in ``fde_bank_schedule.v`` ignores ``sweep``
     - The top sends no ``fwd_start`` while a bank sweeps, because the
       first frame starts at least 264 cycles after a reset or restart
       (Resets and restarts in :doc:`specification`).
   * - top 15
     - bit 6 of the analysis delay line's clearing address increment
       inverted
     - x to (x + 1) xor 64 is still one cycle of 256 steps, so every word is
       cleared once, in another order, and nothing reads the delay line
       during the sweep.
   * - top 25, top 102
     - the bin store's read enable held high, or idle edges made reads
     - The SRAM model only adds write-through on writes, and the read data
       is captured only at the edge after a real read, before any later
       access can change it.
   * - top 98
     - bit 1 of the status timer inverted
     - The count still reaches 255 exactly once every 256 cycles, and 255
       is the only value compared.
   * - top 109
     - ``out_running`` of ``u_radix4_fwd`` set without ``reading``
     - It acts only after a restart that stops the read count at low byte
       9, and then raises ``fwd_valid`` outside any frame, which the banks
       ignore.
   * - bank 30
     - a mask read displaces the line write in phase 0
     - With the top's mask delay every mask read falls in phase 2 (Requests
       on one resource in :doc:`interface`), so the path is used only with
       other mask delays. Only the bank's unit bench (``tests/bank``) can
       drive those, and sign-off's mutant runs use the top-level bench.
   * - bank 105
     - bit 2 of the sweep address increment inverted
     - The sweep ends four cycles early and skips four words, each of which
       is written by the first frame before it is read.

Bank mutant 109 (bit 0 of the status timer held at 1, so that a status
snapshot is taken every 128 cycles in place of 256) survives and was not
analysed further. Bank mutant 95 (the held ring registers follow the
staging register while a transfer is pending) is a real survivor. It shows only when an update lands
on the ring edge where a pending transfer starts and the core's capture
then falls after the next ring edge, and no case reaches that window yet.

Unreachable lines
-----------------

Coverage misses a few saturation branches that no input can reach, since
the prototype window bounds every sum below the rail. They are the negation
of -32768 in the inverse transform's quarter stage
(``fde_ifft64_stage.v``, line 31), whose imaginary input is at least
-32767 without a mask and needs a first analysis output at the rail with
one, while that output is at most 26,890; the clamps of
``fde_analysis.v`` (lines 219 and 221, bounded by 32,750); and those of
``fde_synthesis.v`` (lines 291 and 292, bounded by 28,649, and the negative
clamp of line 319). A search over every case and an optimiser on the
inputs reached -32,662 at the quarter stage's input, never -32,768.
