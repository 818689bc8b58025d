Integration notes
=================

Latchkey-FDE is delivered as the hard macro ``fde_top``, which sits between
the E5/L5 front end on its west edge and the correlator bank on its east
edge. It contains four copies of the partition ``fde_bank``, which is
hardened once and placed in four orientations. This note tells you what the
chip around the macro must provide and how the two levels fit together. The
ports and registers are specified in :doc:`interface` and the pin positions
are listed in :doc:`pin_order`.

The figures below come from the final layouts of run route-8, with the
parasitics of each corner extracted as sign-off extracts them. The
generated tables say which run they were written from. After a
new layout, run ``make flat-timing`` and then
``make integration-tables INTEGRATION_RUN=NAME`` to write them again.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - Clock
     - Source
     - Period
     - Modes
     - Notes
   * - ``clk``
     - port ``clk``, west
     - 6.516 ns
     - func
     - 15 x 10.23 MHz. The ADC and the correlators run on the same clock.
   * - ``ring_clk``
     - port ``ring_clk``, north
     - 25 ns
     - func
     - Asynchronous to ``clk``. It must run while either reset is low and
       for 4 ``ring_clk`` periods after an update, and may stop at any other
       time without affecting the datapath.
   * - ``scan_clk``
     - port ``scan_clk``, north
     - 20 ns
     - shift
     - Used only while ``test_mode`` is high. Two clock muxes then pass it
       into the ``clk`` and ``ring_clk`` trees of both levels. While
       ``test_mode`` is low it may run or stop.

Each level builds its own trees. The top feeds the ``clk`` and ``ring_clk``
pins of every bank from its own trees, earlier than its own registers by
about the bank's clock latency, so that the registers of both levels see an
edge at about the same time. The table gives the insertion delay that the
chip must allow for, as the flat timing measures it. An arrival is taken
midway between the early and late arrival, with the 5% derates, as the port
budgets count it. The bank latency runs from a bank's clock pins to the mean
of its registers.

.. begin generated: clocks
.. Written by make integration-tables from the flat timing summary of run route-11.

.. list-table:: Clock arrival in the flat timing of run route-11, in ns
   :header-rows: 1
   :widths: 12 8 8 22 22 14 14

   * - Clock
     - Mode
     - Corner
     - Top registers, mean (range)
     - Bank registers, mean (range)
     - Bank clock pins
     - Bank latency
   * - ``clk``
     - func
     - slow
     - 3.311 (3.128 to 3.475)
     - 2.872 (2.699 to 3.174)
     - 1.031
     - 1.841
   * - ``clk``
     - func
     - typ
     - 2.110 (2.007 to 2.214)
     - 1.860 (1.727 to 2.061)
     - 0.680
     - 1.180
   * - ``clk``
     - func
     - fast
     - 1.438 (1.374 to 1.526)
     - 1.276 (1.173 to 1.442)
     - 0.479
     - 0.797
   * - ``ring_clk``
     - func
     - slow
     - 3.106 (3.104 to 3.112)
     - 3.053 (3.047 to 3.059)
     - 1.001
     - 2.052
   * - ``ring_clk``
     - func
     - typ
     - 1.938 (1.936 to 1.943)
     - 1.888 (1.884 to 1.894)
     - 0.629
     - 1.259
   * - ``ring_clk``
     - func
     - fast
     - 1.301 (1.299 to 1.306)
     - 1.241 (1.239 to 1.248)
     - 0.420
     - 0.821
   * - ``scan_clk``
     - shift
     - slow
     - 4.148 (3.937 to 4.315)
     - 3.714 (3.539 to 4.013)
     - 1.852
     - 1.862
   * - ``scan_clk``
     - shift
     - typ
     - 2.630 (2.435 to 2.736)
     - 2.382 (2.250 to 2.584)
     - 1.165
     - 1.217
   * - ``scan_clk``
     - shift
     - fast
     - 1.777 (1.617 to 1.869)
     - 1.618 (1.515 to 1.784)
     - 0.779
     - 0.839

.. end generated: clocks

The bank's own timing views of run route-8 give a latency of 1.543 ns at the
slow corner, 0.993 ns at typical and 0.677 ns at fast. They were written
with an ideal edge at the clock pins, where the flat timing has the slew of
the top's tree.


Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Release
   * - ``rst_n``
     - 100 ns
     - Asynchronous assertion, release through a two-flop synchronizer in
       each level. Samples are taken from edge E0 + 264, where E0 is the
       first ``clk`` edge at which ``rst_n`` is high, once the SRAMs are
       cleared.
   * - ``ring_rst_n``
     - 100 ns
     - Asynchronous assertion, release through a two-flop synchronizer in
       each level. The ring acts on its registered controls from the third
       ``ring_clk`` edge after the release.

The minimum length covers four ``ring_clk`` periods, which is enough for
the other domain's synchronizer at either level. The two resets may be
released in any order. What a reset of one domain alone does to the
configuration and status is given in :doc:`interface`, section Resets.

In functional mode each reset port has one core period from the pin to the
reset pins of its synchronizers, in each level (see `Timing exceptions`_).
In shift mode both resets must stay high.


Sample stream and latency
-------------------------

The ADC must deliver a sample exactly every second cycle. A sample one or
three cycles after the previous one, or a missing sample, is a cadence
error. The output then stops, the error is counted in the ``CADENCE`` ring
node, and the stream restarts as after a reset with the configuration kept.

Every output sample leaves exactly 3,456 ``clk`` cycles after its input
sample was taken, for every ``WINDOW`` value. The latency is the same until
the next reset or cadence error, so the receiver can calibrate it out of the
pseudorange once. The first output of an epoch leaves 3,456 cycles after
its first sample.


Configuration
-------------

The ring is 14 bytes long. To configure the macro, shift 14 bytes into
``ring_in`` with ``ring_shift`` high (the byte for node 13 first), then pulse
``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low. The same
shift brings out the status that the previous update captured. The new
configuration applies from the next frame after the transfer, which takes at
most 4 ``ring_clk`` periods and 4 ``clk`` periods.

A threshold offset of 0x1000 (the reset value) blanks a subband whose power
exceeds its running median by more than 12 dB. Clearing the mask enable
passes the stream through the filter bank unexcised, at the same latency.


Test
----

With ``test_mode`` high, ``scan_clk`` clocks every register of both levels
through the two clock muxes, and the reset synchronizers are bypassed. To
shift the chains:

1. Hold ``clk``, ``ring_clk`` and ``scan_clk`` low and both resets high.
2. Raise ``test_mode``, then ``scan_en``. The clock muxes switch while every
   clock is low, so no clock glitches.
3. Clock ``scan_clk`` at 50 MHz or less. Drive ``scan_in[7:0]`` within 5 ns
   after each rising edge at the pin, and sample ``scan_out[7:0]`` no
   earlier than 5 ns before the next one.
4. Shift as many cycles as the longest chain holds flops.
5. Lower ``scan_en``, then ``test_mode``, with every clock low.

The ADC and ring inputs may take any value while the chains shift, since no
register samples them while ``scan_en`` is high. The shift constraints hold
them by case analysis, and the scan flush (``make scan``) drives them with
noise.

Chain k runs from ``scan_in[k]`` through the top's core registers of its
share, then through chain k mod 2 of bank k / 2, then through the top's ring
registers of its share, to ``scan_out[k]``. In each bank chain the core
registers come first, then a lockup latch (``sg13g2_dllrq_1``), then the
ring registers. A chain therefore passes between the two trees once, at the
bank's latch, and enters and leaves the bank on the tree that it left at the
top. The lengths and latch positions are read from the final DEFs by the
scan flush's chain tracer.

.. begin generated: chains
.. Written by make integration-tables from the final layouts of run route-11.

.. list-table:: Scan chains of fde_top in the final layout of run route-11
   :header-rows: 1
   :widths: 24 12 22 12 10 20

   * - Ports
     - Top flops first
     - Then the bank chain, flops
     - Then top flops
     - Length
     - Lockup latches
   * - ``scan_in[0]``, ``scan_out[0]``
     - 411
     - ``u_bank0`` chain 0, 2,990
     - 8
     - 3,409
     - 0 at the top, 1 in the bank
   * - ``scan_in[1]``, ``scan_out[1]``
     - 411
     - ``u_bank0`` chain 1, 2,986
     - 5
     - 3,402
     - 0 at the top, 1 in the bank
   * - ``scan_in[2]``, ``scan_out[2]``
     - 411
     - ``u_bank1`` chain 0, 2,990
     - 7
     - 3,408
     - 0 at the top, 1 in the bank
   * - ``scan_in[3]``, ``scan_out[3]``
     - 411
     - ``u_bank1`` chain 1, 2,986
     - 5
     - 3,402
     - 0 at the top, 1 in the bank
   * - ``scan_in[4]``, ``scan_out[4]``
     - 411
     - ``u_bank2`` chain 0, 2,990
     - 6
     - 3,407
     - 0 at the top, 1 in the bank
   * - ``scan_in[5]``, ``scan_out[5]``
     - 411
     - ``u_bank2`` chain 1, 2,986
     - 6
     - 3,403
     - 0 at the top, 1 in the bank
   * - ``scan_in[6]``, ``scan_out[6]``
     - 411
     - ``u_bank3`` chain 0, 2,990
     - 6
     - 3,407
     - 0 at the top, 1 in the bank
   * - ``scan_in[7]``, ``scan_out[7]``
     - 410
     - ``u_bank3`` chain 1, 2,986
     - 6
     - 3,402
     - 0 at the top, 1 in the bank

.. list-table:: Scan chains of fde_bank in the final layout of run route-11
   :header-rows: 1
   :widths: 10 36 14 16 24

   * - Chain
     - Bank ports
     - Flops
     - Lockup latches
     - Latch position
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 2,990
     - 1
     - after flop 2,950
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 2,986
     - 1
     - after flop 2,949

The longest chain holds 3,409 flops, so a full load or unload takes 3,409
shift cycles, 68.18 us at 50 MHz.

.. end generated: chains

The links into and out of a bank join registers of two levels on the same
tree, and the flat timing checks them in shift mode (groups ``scan_in`` and
``scan_out`` in `Port budgets`_).

A capture cycle, with ``test_mode`` high and ``scan_en`` low, is not timed in
any mode, and neither are the edges of ``scan_en`` and ``test_mode``. Both
are held by case analysis in every mode at both levels. Leave at least one
``scan_clk`` period between a change of ``scan_en`` and the next rising
edge.


Port budgets
------------

Both levels are built to budgets at the bank's pins. The bank's constraints
(``constraints/fde_bank.func.sdc`` and ``fde_bank.shift.sdc``) set them as
input and output delays that count from the mean clock arrival at the bank's
own registers. The top's share of a path is the input or output delay, and
the bank's share is the rest of the period. Each level's check also takes
off the 0.2 ns setup uncertainty, so a path that meets both budgets keeps
one of the two in the flat design.

The budgets hold in the assembled design only if the top's registers and the
bank's registers see the edge together. The top's tree therefore drives each
bank's clock pins earlier than its own registers by the bank's clock
latency. In run route-8 at the slow corner, in functional mode, a bank's
``clk`` pins get the edge at 1.061 ns and its registers at 2.650 ns (latency
1.589 ns), while the top's registers get it at 3.296 ns. The top's registers
are therefore 0.65 ns late. The ring trees differ by 0.08 ns, and in shift
mode the top's registers are again 0.64 ns late. The bank's timing views
give its latency: in release 1.5 the mean arrival at its registers is
1.585 ns at the slow corner, 1.035 ns at the typical and 0.716 ns at the
fast one (run route-12), against 1.810, 1.164 and 0.790 ns in release
1.4.

For a core input (``fwd_*``, ``mask*``), the 3.0 ns input delay is the time
from the bank's edge to the data at the pin. The top's register spends 0.41
ns of it on its clock-to-output (0.39 ns and the 5% derate) and 0.38 ns on
its late clock, which leaves 2.21 ns for the wire across the channel and its
repeaters. The bank keeps 6.516 - 3.0 = 3.516 ns for the path from the pin
to its input register, its setup and the uncertainty.

For a core output (``flag*``, ``bwd_*``), the bank has 3.516 ns from its
edge to the pin, clock-to-output included. The top's share of 3.0 ns pays
the setup of its register (0.34 ns) and the uncertainty (0.2 ns), and gains
its 0.38 ns late clock, which leaves 2.84 ns for the wire. The same sums
give the ring and shift figures in the table. The 0.39 ns clock-to-output and
0.34 ns setup of ``sg13g2_sdfrbpq_1`` at the slow corner are those of
Latchkey-FDE architecture, section Timing plan.

.. list-table:: Port budgets of fde_bank (delays in ns against the bank's mean register clock arrival)
   :header-rows: 1
   :widths: 22 7 7 10 14 10 10 20

   * - Group
     - Dir
     - Mode
     - Clock
     - Delay at the pin, max / min
     - Top's share
     - Bank's share
     - Wire across the channel, slow
   * - ``fwd_*``, ``mask*``
     - in
     - func
     - ``clk``
     - 3.0 / 0.0
     - 3.0
     - 3.516
     - 2.21
   * - ``flag*``, ``bwd_*``
     - out
     - func
     - ``clk``
     - 3.0 / 0.0
     - 3.0
     - 3.516
     - 2.84
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - in
     - func
     - ``ring_clk``
     - 10.0 / 0.0
     - 10.0
     - 15.0
     - 9.51
   * - ``ring_out``
     - out
     - func
     - ``ring_clk``
     - 10.0 / 0.0
     - 10.0
     - 15.0
     - 9.54
   * - ``scan_in``
     - in
     - func
     - ``clk``
     - 3.0 / 0.0
     - 3.0
     - 3.516
     - 2.21
   * - ``scan_out``
     - out
     - func
     - ``ring_clk``
     - 10.0 / 0.0
     - 10.0
     - 15.0
     - 9.54
   * - every input but the resets, ``scan_en`` and ``test_mode``
     - in
     - shift
     - ``scan_clk``
     - 5.0 / 0.0
     - 5.0
     - 15.0
     - 4.21
   * - every output
     - out
     - shift
     - ``scan_clk``
     - 5.0 / 0.0
     - 5.0
     - 15.0
     - 4.84
   * - ``rst_n``, ``ring_rst_n``
     - in
     - func
     - none
     - 6.516 from the pin, no hold
     - whole period
     - whole period
     - see below
   * - ``rst_n``, ``ring_rst_n``
     - in
     - shift
     - ``scan_clk``
     - 5.0 / 0.0 in the bank, held high by the top
     - none
     - 15.0
     - none
   * - ``scan_en``, ``test_mode``
     - in
     - both
     - none
     - held by case analysis
     - none
     - none
     - none

The scan ports carry no data in functional use. They take the budgets of
the first link of each bank chain (a core register) and of the last (a ring
register), so that no pin is left untimed. The reset budget is not split
between the levels. Each level's constraints give its own part of the path
one core period, so only the flat timing checks that the top's wire to the
bank pin and the bank's path to its synchronizers fit in one period
together.

The table below gives the worst slack of every group over the four banks in
the flat timing, which times both netlists together with each level's
parasitics of the corner. A positive figure means that the budget holds in
the assembled design. Hold is checked at every corner.

.. begin generated: port slack
.. Written by make integration-tables from the flat timing summary of run route-11.

.. list-table:: Worst slack of each bank port group in the flat timing of run route-11, in ns
   :header-rows: 1
   :widths: 22 8 7 9 9 9 9 9 9

   * - Group
     - Dir
     - Mode
     - Slow setup
     - Slow hold
     - Typ setup
     - Typ hold
     - Fast setup
     - Fast hold
   * - ``fwd_*``
     - input
     - func
     - 1.94
     - 1.825
     - 3.68
     - 1.054
     - 4.63
     - 0.64
   * - ``fwd_*``
     - input
     - shift
     - 15.424
     - 1.825
     - 17.164
     - 1.054
     - 18.114
     - 0.64
   * - ``mask*``
     - input
     - func
     - 2.39
     - 2.18
     - 3.953
     - 1.257
     - 4.809
     - 0.772
   * - ``mask*``
     - input
     - shift
     - 15.874
     - 2.18
     - 17.437
     - 1.257
     - 18.293
     - 0.772
   * - ``flag*``
     - output
     - func
     - 3.915 (5 of 8)
     - 1.138 (5 of 8)
     - 4.866 (5 of 8)
     - 0.708 (5 of 8)
     - 5.394 (5 of 8)
     - 0.452 (5 of 8)
   * - ``flag*``
     - output
     - shift
     - 17.399 (5 of 8)
     - 1.138 (5 of 8)
     - 18.35 (5 of 8)
     - 0.708 (5 of 8)
     - 18.878 (5 of 8)
     - 0.452 (5 of 8)
   * - ``bwd_*``
     - output
     - func
     - 3.823 (130 of 136)
     - 0.736 (130 of 136)
     - 4.782 (130 of 136)
     - 0.414 (130 of 136)
     - 5.303 (130 of 136)
     - 0.228 (130 of 136)
   * - ``bwd_*``
     - output
     - shift
     - 17.307 (130 of 136)
     - 0.736 (130 of 136)
     - 18.266 (130 of 136)
     - 0.414 (130 of 136)
     - 18.787 (130 of 136)
     - 0.228 (130 of 136)
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - input
     - func
     - 19.269
     - 2.135
     - 21.424
     - 1.307
     - 22.62
     - 0.852
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - input
     - shift
     - 14.269
     - 2.135
     - 16.424
     - 1.307
     - 17.62
     - 0.852
   * - ``ring_out``
     - output
     - func
     - 9.304
     - 2.594
     - 11.329
     - 1.564
     - 12.466
     - 0.987
   * - ``ring_out``
     - output
     - shift
     - 8.429
     - 2.594
     - 10.805
     - 1.564
     - 12.132
     - 0.987
   * - ``scan_in``
     - input
     - func
     - 2.25
     - 2.421
     - 3.806
     - 1.44
     - 4.667
     - 0.893
   * - ``scan_in``
     - input
     - shift
     - 15.734
     - 2.421
     - 17.29
     - 1.44
     - 18.151
     - 0.893
   * - ``scan_out``
     - output
     - func
     - 22.412
     - 1.192
     - 23.379
     - 0.677
     - 23.933
     - 0.378
   * - ``scan_out``
     - output
     - shift
     - 17.412
     - 1.192
     - 18.379
     - 0.677
     - 18.933
     - 0.378
   * - ``scan_en``
     - input
     - func
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``scan_en``
     - input
     - shift
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``test_mode``
     - input
     - func
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``test_mode``
     - input
     - shift
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``rst_n``
     - input
     - func
     - 2.414
     - none
     - 4.007
     - none
     - 4.88
     - none
   * - ``rst_n``
     - input
     - shift
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``ring_rst_n``
     - input
     - func
     - 2.9
     - none
     - 4.324
     - none
     - 5.116
     - none
   * - ``ring_rst_n``
     - input
     - shift
     - none
     - none
     - none
     - none
     - none
     - none

A figure in brackets counts the pins of the group that have a path in that
check, where some have none. "none" means that no pin of the group has one.
The flat runs of this table ended with PASS.

.. end generated: port slack

``flag_valid``, ``bwd_valid`` and ``bwd_start`` of banks 1 to 3 have no
path, because the crossbar reads these three outputs of bank 0 alone. All
four banks run in lockstep, so they carry the same values. Leave the pins as
they are, since the bank's own sign-off times them.


Timing exceptions
-----------------

Every exception in ``constraints/`` is listed here. Each rests on a proof, a
test or a rule of the interface.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Level, mode
     - Exception
     - Why it holds
   * - both, func
     - ``test_mode`` and ``scan_en`` held at 0
     - Functional use. The clock muxes then pass ``clk`` and ``ring_clk``.
   * - both, shift
     - ``test_mode`` and ``scan_en`` held at 1
     - Every register shifts on ``scan_clk``.
   * - top, shift
     - ``rst_n`` and ``ring_rst_n`` held at 1
     - The interface holds both resets high while the chains shift.
   * - top, shift
     - ``adc_valid`` held at 1, ``adc_i``, ``adc_q``, ``ring_in``,
       ``ring_shift`` and ``ring_update`` held at 0
     - No register samples them while ``scan_en`` is high. ``adc_valid`` is
       held high so that the sample clock gates stay enabled and their
       registers are timed. The scan flush drives these inputs with noise.
   * - top, func
     - no setup check from ``scan_in`` to the scan data pins (``SCD``)
     - ``scan_en`` is held low, so no register samples ``SCD``. ``make
       equiv`` proves both levels equal to the RTL with ``scan_en`` at 0.
   * - both, func
     - ``set_max_delay 6.516`` from ``rst_n`` and ``ring_rst_n``, ignoring
       clock latency, and no hold check
     - Both resets are released through synchronizers, so only the wire to
       the asynchronous pins is bounded.
   * - both, func
     - ``set_max_delay 6.516`` between ``clk`` and ``ring_clk`` both ways,
       ignoring clock latency, and no hold check
     - The toggle handshake holds each word until the far side acknowledges
       it, and the request needs two core edges, so one core period bounds
       every crossing. The clocks are asynchronous, so hold has no meaning.

The flat timing applies the bank's exceptions between its own cells to each
of the four instances. Exceptions on bank ports and clocks are left out,
because the top's constraints cover the same paths from outside.


Physical integration
--------------------

``fde_top`` is 3,286.56 um wide and 2,347.38 um high. Signal pins are on
Metal2 to Metal4 along the west, east and north edges, flush with the
outline (see :doc:`pin_order`). The macro routes its signals on Metal2 to
TopMetal1 and its banks on Metal2 to Metal5, and its abstract blocks every
layer from Metal1 to TopMetal2 over the whole outline. Route nothing of the
chip over the macro.

The supply is one pair, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays. Its pins are the TopMetal2 straps of the macro's grid, which run
from the west edge to the east edge. The chip's grid joins them where they
end, at the west and east edges. Each bank's grid ends on TopMetal1 straps,
which the top's TopMetal2 straps reach by vias. Over the spine between the bank
rows, TopMetal1 straps of the two nets alternate every 25.08 um and reach the
Metal1 rails by via stacks. In the channel between the bank columns one
TopMetal1 strap of each net runs from the south edge to the north edge and
joins every TopMetal2 strap of its net that it crosses. No TopMetal2 line is wider
than 5 um, so the wide-line spacing rule (TM2.bR) does not apply inside the
macro. The static drop allowed for the macro is 3% of the supply, 1.5% for
the top's grid and 1.5% for a bank's, and the drop of the chip's own grid
comes on top of it.

.. begin generated: supply
.. Written by make integration-tables from the final layouts of run route-11.

.. list-table:: Supply straps of fde_top in the final layout of run route-11
   :header-rows: 1
   :widths: 10 14 10 12 12 42

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres above the south edge (um)
   * - ``VDD``
     - TopMetal2
     - 58
     - 4.00
     - 40.00
     - 33.78 to 2313.78
   * - ``VSS``
     - TopMetal2
     - 59
     - 4.00
     - 40.00
     - 13.78 to 2333.78

.. end generated: supply

Supply feed
~~~~~~~~~~~

Join every ``VDD`` and ``VSS`` strap of the macro at both of its ends, on the
west edge and on the east edge. The straps are the TopMetal2 lines of the
table above, 58 of ``VDD`` and 59 of ``VSS``, 4 um wide and alternating between the nets
every 20 um, so each edge holds a strap end of each net every 40 um. Because
the abstract blocks every layer over the whole outline, the strap ends are
the only places where your grid can reach the macro. The north and south
edges each meet one strap along its side and no strap end, so a ring there
feeds nothing.

One way to join them is a TopMetal1 ring line for each net outside the west
and east edges. Carry every strap on over both lines on TopMetal2 and drop
it by TopVia2 onto the line of its own net. A TopMetal2 line of the chip that
is wider than 5 um must keep 5 um from any strap that it runs beside for more
than 50 um (TM2.bR).

Each joint carries its strap's current from that edge. With the workload's
power of 357.8 mW at the typical corner (1.2 V, release 1.4, run signoff-7),
the chip feeds each net with 298.2 mA, about 148 mA from the west edge and
150 mA from the east edge. With the banks' own grids in the analysis (``make
ir-flat`` on the layouts of run route-11), a ``VDD`` joint carries 0.63 to
4.36 mA and a ``VSS`` joint 1.73 to 4.00 mA, the most at the east ends of
the straps beside the spine's outer SRAM rows, for example the ``VDD`` strap
at y = 913.78 um. Release 1.2 drew 407.0 mW, 339.2 mA a net, with up to
4.89 mA on a joint with the banks' grids and 5.28 mA in the sign-off
solver, so a joint sized for 6 mA covers both releases.

The top's sign-off configuration feeds the grid at these points alone
(``signoff/fde_top.sources.toml``, written from the final layout by ``make
ir-sources-write`` and held to it by ``make ir-sources``), so the drop and the
currents that sign-off reports are those of this feed. ``make ir-flat``
measures the same feed a second way, with each bank's own grid in place of
its abstract (run ir-2). ``make ir-feed-west`` feeds the west ends alone,
which must miss the limit.

.. list-table:: Static drop of the top's grid at the chip's feed (limit 1.5%)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Feed and analysis
     - Points per net
     - ``VDD``
     - ``VSS``
     - Run
   * - both ends of every strap, sign-off, release 1.4
     - 116 and 118
     - 0.410% (4.92 mV)
     - 0.428% (5.14 mV)
     - signoff-7, route-11
   * - both ends of every strap, with the banks' grids, release 1.4
     - 116 and 118
     - 0.517% (6.20 mV)
     - 0.583% (7.00 mV)
     - signoff-7, route-11
   * - both ends of every strap, sign-off, release 1.3
     - 116 and 118
     - 0.413% (4.95 mV)
     - 0.406% (4.87 mV)
     - signoff-6, route-10
   * - both ends of every strap, sign-off, release 1.2
     - 116 and 118
     - 0.443% (5.32 mV)
     - 0.440% (5.29 mV)
     - ir-2, route-9
   * - both ends of every strap, with the banks' grids, release 1.2
     - 116 and 118
     - 0.537% (6.44 mV)
     - 0.532% (6.38 mV)
     - ir-2, route-9
   * - west ends alone, sign-off
     - 58 and 59
     - 1.63% (19.6 mV)
     - 1.59% (19.0 mV)
     - ir-2, route-9

The worst drop lies in the spine about 150 um east of the die centre. Never
feed the macro from one edge alone. A strap fed at one end carries its whole
load along the full 3,287 um width, which gives about four times the drop of
a strap fed at both ends, and the second row misses the limit. Leave no
strap unjoined either, since no sparser feed was measured.

In the sign-off solver each bank is one node joined to its TopMetal1 pins,
and each cell is joined to every rail node under its pin, which shorts the
rails. Run ir-2 showed that this put 0.25 mA, 174% of the limit, through a
``VSS`` via stack at each end of the channel's ``VSS`` strap on release 1.1,
where the strap stopped at the spine's first rail. Release 1.2 joins that
strap across the spine on TopMetal1 and drops it onto every ``VSS``
TopMetal2 strap there, a metal-only change. With the chip's feed every
segment of both nets is then within its DC limit in both analyses, the
highest at 82.6% in sign-off (a TopVia1 array of the SRAM grid at the east
edge) and 89.0% with the banks' grids. On release 1.4 the highest is 76.5%
in sign-off (a ``VDD`` Via1 array of the spine) and 79.6% with the banks'
grids at the top (a TopVia1 array at the east edge), with 133 places above
half of their limit in sign-off; release 1.3 read 78.3% and 80.3%. The TopMetal2 straps carry at most
1.32 mA/um in sign-off, 8.2% of their limit. A hand estimate that spreads the spine's
load evenly along its straps gives 0.88%, but the spine draws much of its
current near the strap ends, so that estimate is pessimistic.

.. list-table:: Static drop budget of each rail
   :header-rows: 1
   :widths: 46 16 38

   * - Share
     - Limit
     - Measured
   * - top's grid, fed at both ends of every strap
     - 1.5%
     - 0.428% in sign-off, 0.583% with the banks' grids (run signoff-7)
   * - bank's grid, fed at its TopMetal1 pins
     - 1.5%
     - 0.085% in run signoff-7
   * - macro
     - 3%
     - 0.446% at a bank's cells with the banks' grids (run signoff-7)

The drop of your own grid, from the pads to the strap ends, is not in these
figures and comes on top of them.


Crosstalk at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SPEF of each level keeps the couplings between its nets as the
extraction found them, one file for each corner. Time the macro with them
read as couplings, so that your crosstalk analysis sees the macro's nets as
victims and aggressors of each other. The macro's own analysis (``make
crosstalk``) counts each coupling twice on late edges and not at all on
early ones where the two nets' switching windows overlap, and the
crosstalk document gives the method. On release 1.5 (run crosstalk-3) setup
is met with crosstalk at every corner and mode but slow in the functional
mode, and hold everywhere but flat at the slow corner in shift mode.

.. list-table:: Worst slack with crosstalk, release 1.5 (ns)
   :header-rows: 1

   * - View
     - Setup, slow func
     - Setup, other corners and modes
     - Hold, least
   * - ``fde_bank``
     - -0.019
     - 1.737 or more
     - 0.037
   * - ``fde_top`` with the banks' views
     - -0.777
     - 1.478 or more
     - 0.023
   * - flat
     - -0.777
     - 1.478 or more
     - -0.090 (slow, shift mode)

The flat hold miss is the bank's clk-domain register
``u_ring.config_acknowledge`` into its ring_clk synchronizer in shift mode,
where both pins come from ``scan_clk``: with the clock nets counted as
switching the windows put ``u_bank2``'s ring_clk pin 0.77 ns after its clk
pin, against the 0.2 ns between them that the bank's hold repair allows.
Grounded, the path holds with 0.218 ns. It stands as an open item in
``signoff/pending`` (row crosstalk).

Nothing of the chip may be routed over the macro, so your nets couple to
the macro's only beside its edges. The signal pins sit on Metal2 to Metal4
along the west, east and north edges. The macro's port and bank pin nets
take twice the least spacing, which the global router set aside on 371 of
the 449 nets in the crowded channel between the banks, so it is not
claimed there (run route-12). The north port nets
are 30 to 35% coupled. Keep your own wires beside the pins at least two
tracks apart on the pin's layer for the first 20 um, or count their coupling
to the pin nets in your analysis, since the macro's analysis counts no
neighbour outside the outline.

Metal density
~~~~~~~~~~~~~

The delivered streams carry metal fill on Metal1 to Metal5, TopMetal1 and
TopMetal2, drawn on the filler datatype (22) in each level's own top cell,
and both levels pass the kit's density rules over the die and in every
window. No device layer is filled, since the cells and SRAMs meet the Activ
and GatPoly rules. Your chip's fill can only add metal, so keep it outside
the macro's outline, which the macro fills to the edge less 2 um. The
density document gives the rules and keep-outs of the fill.

.. list-table:: Density of the delivered streams (%), whole die and least and most window, run density-1
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Layer
     - Rule, die (window)
     - Bank die
     - Bank windows
     - Top die
     - Top windows
     - Fill drawn
   * - Activ
     - 35 to 55 (25 to 65)
     - 37.40
     - 37.40 to 37.93
     - 36.94
     - 35.02 to 38.19
     - no
   * - GatPoly
     - min 15
     - 18.92
     - 18.85 to 19.08
     - 18.69
     - 17.75 to 19.63
     - no
   * - Metal1
     - 35 to 60 (25 to 75)
     - 42.10
     - 42.06 to 42.44
     - 42.27
     - 41.52 to 43.07
     - yes
   * - Metal2
     - 35 to 60 (25 to 75)
     - 36.20
     - 34.56 to 36.90
     - 36.85
     - 34.63 to 40.04
     - yes
   * - Metal3
     - 35 to 60 (25 to 75)
     - 37.23
     - 35.06 to 38.39
     - 38.55
     - 35.11 to 42.37
     - yes
   * - Metal4
     - 35 to 60 (25 to 75)
     - 41.78
     - 39.58 to 42.77
     - 42.53
     - 38.83 to 48.04
     - yes
   * - Metal5
     - 35 to 60 (25 to 75)
     - 40.47
     - 36.74 to 42.48
     - 42.37
     - 35.51 to 52.53
     - yes
   * - TopMetal1
     - 25 to 70
     - 40.85
     - 40.36 to 41.21
     - 40.10
     - 35.76 to 41.84
     - yes
   * - TopMetal2
     - 25 to 70
     - 37.21
     - 36.98 to 37.75
     - 57.21
     - 56.31 to 58.25
     - yes


Hand-off views
--------------

``make handoff`` copies and writes the views below from the final layouts
into ``build/handoff/``. It checks that the top was built against this
bank's views, labels every timing view with the mode it covers and the
ports that the mode holds, checks every shift view at the chip boundary,
and writes ``manifest.txt`` with the checksum and size of every file. It
then checks that each level's GDS holds its layout, the top's with its four
banks, and that it is the very file that sign-off judged, and fails if not.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Files
     - Made by
     - Leaves out
   * - ``fde_top.gds``, ``fde_bank.gds``
     - the flow's GDS stage, which streams the final layout and replaces
       every abstract by its layout, so the top holds the four banks, the
       SRAMs and the cells. The stage snaps the kit's one off-grid pin box,
       the ``VDD!`` pin of ``RM_IHPSG13_1P_BLDRV``, 1 nm onto the 5 nm grid
       (run drc-extra-2), so do not merge the kit's SRAM GDS over the macro
       again.
     - nothing of the layout. The stream is the filled one that sign-off
       checked, with each level's fill in its own top cell and the bank's
       fill inside the top's banks. Unused cells of the cell library stand
       beside each level's cell as top cells of their own.
   * - ``fde_top.lef``, ``fde_bank.lef``
     - the abstract writer of the router, from each final database, with
       every used layer blocked over the outline
     - the inside of the macro
   * - ``fde_top_<corner>.lib``, ``fde_bank_<corner>.lib``, for slow, typ
       and fast
     - one timing session for each corner, from the functional constraints
       without their driving cells. The top's view is written from both
       netlists with the banks expanded and both levels' parasitics of the
       corner.
     - shift mode and power. Exceptions given with ``-to`` are left out,
       which can only make an arc tighter (the setup false path from
       ``scan_in`` to ``SCD``). The clock-to-output arcs of both levels'
       views are then derated by 0.95 early and 1.05 late, as the
       constraints set.
   * - ``fde_top_<corner>.shift.lib``, for slow, typ and fast
     - one timing session for each corner, as for the functional view, from
       the shift constraints without their driving cells. The
       clock-to-output arcs are then derated by 0.95 early and 1.05 late, as
       the constraints set.
     - functional mode and power
   * - ``fde_top.v``, ``fde_bank.v``
     - the final netlists. The top's netlist places ``fde_bank`` as a cell.
     - supply connections
   * - ``fde_top_<corner>.spef``, ``fde_bank_<corner>.spef``
     - the final stage's extraction with the rule deck that sign-off uses,
       one file for each corner, which differ in the capacitance unit
       alone (1.12 pF at slow, 1 pF at typical, 0.88 pF at fast)
     - a separate resistance corner and the metal fill. Coupling is listed
       between nets, and sign-off times it as capacitance to ground.
   * - ``fde_top.func.sdc``, ``fde_top.shift.sdc``, ``fde_bank.func.sdc``,
       ``fde_bank.shift.sdc``
     - the committed constraints
     - They source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
       places the port budgets at the mean register clock arrival. Without
       it, give each port delay ``-clock`` and the reference pin that
       ``at_mean_arrival`` chooses.

Each timing view covers one mode at one corner. Its first lines name the
mode and the ports that the mode holds by case analysis, so read the view of
the mode that you time and hold the same ports. The library of a shift view
carries the mode in its name (``fde_top_slow_shift``), so that one session
can read both views of a corner.

.. list-table:: Timing views
   :header-rows: 1
   :widths: 22 8 14 28 28

   * - View
     - Mode
     - Clocks
     - Arcs
     - Held ports
   * - ``fde_top_<corner>.lib``
     - func
     - ``clk``, ``ring_clk``
     - setup and hold of the ADC, ring and chain inputs, setup of the
       resets, clock-to-output of every output
     - ``test_mode`` and ``scan_en`` at 0
   * - ``fde_top_<corner>.shift.lib``
     - shift
     - ``scan_clk``
     - setup and hold of ``scan_in``, clock-to-output of ``scan_out``,
       ``cor_*`` and ``ring_out``
     - ``test_mode``, ``scan_en``, ``rst_n``, ``ring_rst_n`` and
       ``adc_valid`` at 1, ``adc_i``, ``adc_q``, ``ring_in``,
       ``ring_shift`` and ``ring_update`` at 0
   * - ``fde_bank_<corner>.lib``
     - func
     - ``clk``, ``ring_clk``
     - setup and hold of every input, clock-to-output of every output
     - ``test_mode`` and ``scan_en`` at 0

In a shift view, ``clk``, ``ring_clk`` and the held ports carry no arc. The
arcs count from the macro's ``scan_clk`` pin and contain the clock trees of
both levels and the 5% OCV derates, but no uncertainty, so add your own
uncertainty and do not derate the macro again. Time the macro with a
propagated clock. With an ideal clock, OpenSTA takes the macro's clock tree
arcs (its insertion delay, given without derates) off every check and
clock-to-output arc, which makes hold optimistic by about 4.2 ns at the
slow corner.

The model writer derates the setup and hold arcs but leaves every
clock-to-output arc nominal. At the slow corner this made a shift view 0.25
to 0.31 ns optimistic on its outputs, until the hand-off derated the tables.
Every delay of such a path carries the same derate, so the scaled tables
give the flat session's worst slack to within 8 ps. The top's functional
views are derated the same way, which moves ``cor_*`` by 0.16 ns at the slow
corner, and so are the bank's views (``fde_bank_<corner>.lib``). Every view
of both levels therefore carries the 5% OCV derate on every arc, checks and
clock-to-output alike. Count it once: where your session derates every
cell, set the macro's own instance back to 1.0 (``set_timing_derate
-cell_delay -early 1.0`` and ``-late 1.0`` with the instance as object),
so that the chip-wide derate does not act on it again.

``make handoff`` reads every shift view back in OpenSTA and times it inside
a chip netlist (``tests/cases/checks/shift_view/chip.v``) against a 50 MHz
``scan_clk``, with the chain ports driven and sampled 5 ns from the edge at
the pin as in `Test`_. It fails if a held port or a functional clock has an
arc, if a chain port or an output has no setup or hold path on
``scan_clk``, or if the worst slack of a port group is more than 2 ps better
or 15 ps worse than in the flat session that wrote the view. ``make
handoff-view-fault`` shows the check failing on a view whose ``scan_out[5]``
arcs hang on ``clk`` and on one with nominal clock-to-output arcs.

.. list-table:: Chain ports in the shift views of run route-11 (ns, zero input slew, 0.020 pF load, 50 MHz)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` clock-to-output, late
     - ``scan_out`` clock-to-output, early
     - Worst setup slack, ``scan_in`` / ``scan_out``
     - Worst hold slack, ``scan_in`` / ``scan_out``
   * - slow
     - 3.886 to 5.991
     - -4.508 to -2.375
     - 4.939 to 5.105
     - 4.393 to 4.534
     - 8.809 / 9.695
     - 2.325 / 4.343
   * - typ
     - 2.373 to 3.982
     - -3.064 to -1.460
     - 3.059 to 3.154
     - 2.708 to 2.794
     - 10.818 / 11.646
     - 1.410 / 2.658
   * - fast
     - 1.523 to 2.889
     - -2.168 to -0.979
     - 2.016 to 2.083
     - 1.798 to 1.858
     - 11.911 / 12.717
     - 0.929 / 1.748

A negative hold time means that ``scan_in`` may change that long before the
edge at the pin. Shift mode is also timed flat by ``make flat-timing`` and
at each level by sign-off, and its port budgets are given above.
