Integration notes
=================

Latchkey-FDE is delivered as the hard macro ``fde_top``, which sits between
the E5/L5 front end on its west edge and the correlator bank on its east
edge. It contains four copies of the partition ``fde_bank``, which is
hardened once and placed in four orientations. This note tells you what the
chip around the macro must provide and how the two levels fit together. The
ports and registers are specified in :doc:`interface` and the pin positions
are listed in :doc:`pin_order`.

The figures below come from the final layouts of run route-6, with the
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
     - Asynchronous to ``clk``.
   * - ``scan_clk``
     - port ``scan_clk``, north
     - 20 ns
     - shift
     - Used only while ``test_mode`` is high. Two clock muxes then pass it
       into the ``clk`` and ``ring_clk`` trees of both levels.

Each level builds its own trees. The top feeds the ``clk`` and ``ring_clk``
pins of every bank from its own trees, earlier than its own registers by
about the bank's clock latency, so that the registers of both levels see an
edge at about the same time. The table gives the insertion delay that the
chip must allow for, as the flat timing measures it. An arrival is taken
midway between the early and late arrival, with the 5% derates, as the port
budgets count it. The bank latency runs from a bank's clock pins to the mean
of its registers.

.. begin generated: clocks
.. Written by make integration-tables from the flat timing summary of run route-6.

.. list-table:: Clock arrival in the flat timing of run route-6, in ns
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
     - 3.101 (2.965 to 3.322)
     - 2.721 (2.638 to 2.930)
     - 1.038
     - 1.683
   * - ``clk``
     - func
     - typ
     - 1.987 (1.885 to 2.150)
     - 1.751 (1.686 to 1.894)
     - 0.673
     - 1.078
   * - ``clk``
     - func
     - fast
     - 1.361 (1.275 to 1.486)
     - 1.201 (1.152 to 1.319)
     - 0.466
     - 0.735
   * - ``ring_clk``
     - func
     - slow
     - 3.197 (3.196 to 3.200)
     - 3.118 (3.104 to 3.132)
     - 1.301
     - 1.817
   * - ``ring_clk``
     - func
     - typ
     - 1.971 (1.969 to 1.973)
     - 1.910 (1.901 to 1.917)
     - 0.792
     - 1.118
   * - ``ring_clk``
     - func
     - fast
     - 1.293 (1.291 to 1.295)
     - 1.231 (1.225 to 1.235)
     - 0.501
     - 0.730
   * - ``scan_clk``
     - shift
     - slow
     - 3.783 (3.596 to 4.007)
     - 3.407 (3.323 to 3.615)
     - 1.712
     - 1.695
   * - ``scan_clk``
     - shift
     - typ
     - 2.408 (2.204 to 2.574)
     - 2.175 (2.110 to 2.318)
     - 1.062
     - 1.113
   * - ``scan_clk``
     - shift
     - fast
     - 1.634 (1.441 to 1.763)
     - 1.476 (1.375 to 1.595)
     - 0.696
     - 0.780

.. end generated: clocks

The bank's own timing views of run route-6 give a latency of 1.652 ns at the
slow corner, 1.062 ns at typical and 0.727 ns at fast. They were written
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
       each level. Samples are taken from the 264th ``clk`` edge after
       ``rst_n`` is high, once the SRAMs are cleared.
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
.. Written by make integration-tables from the final layouts of run route-6.

.. list-table:: Scan chains of fde_top in the final layout of run route-6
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
     - ``u_bank0`` chain 0, 2,719
     - 8
     - 3,138
     - 0 at the top, 1 in the bank
   * - ``scan_in[1]``, ``scan_out[1]``
     - 410
     - ``u_bank0`` chain 1, 2,718
     - 5
     - 3,133
     - 0 at the top, 1 in the bank
   * - ``scan_in[2]``, ``scan_out[2]``
     - 410
     - ``u_bank1`` chain 0, 2,719
     - 6
     - 3,135
     - 0 at the top, 1 in the bank
   * - ``scan_in[3]``, ``scan_out[3]``
     - 410
     - ``u_bank1`` chain 1, 2,718
     - 6
     - 3,134
     - 0 at the top, 1 in the bank
   * - ``scan_in[4]``, ``scan_out[4]``
     - 410
     - ``u_bank2`` chain 0, 2,719
     - 6
     - 3,135
     - 0 at the top, 1 in the bank
   * - ``scan_in[5]``, ``scan_out[5]``
     - 417
     - ``u_bank2`` chain 1, 2,718
     - 6
     - 3,141
     - 0 at the top, 1 in the bank
   * - ``scan_in[6]``, ``scan_out[6]``
     - 403
     - ``u_bank3`` chain 0, 2,719
     - 6
     - 3,128
     - 0 at the top, 1 in the bank
   * - ``scan_in[7]``, ``scan_out[7]``
     - 410
     - ``u_bank3`` chain 1, 2,718
     - 6
     - 3,134
     - 0 at the top, 1 in the bank

.. list-table:: Scan chains of fde_bank in the final layout of run route-6
   :header-rows: 1
   :widths: 10 36 14 16 24

   * - Chain
     - Bank ports
     - Flops
     - Lockup latches
     - Latch position
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 2,719
     - 1
     - after flop 2,680
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 2,718
     - 1
     - after flop 2,680

The longest chain holds 3,141 flops, so a full load or unload takes 3,141
shift cycles, 62.82 us at 50 MHz.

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
latency. In run route-6 at the slow corner, in functional mode, a bank's
``clk`` pins get the edge at 1.038 ns and its registers at 2.721 ns (latency
1.683 ns), while the top's registers get it at 3.101 ns. The top's registers
are therefore 0.38 ns late. The ring trees differ by 0.08 ns, and in shift
mode the top's registers are again 0.38 ns late.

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
.. Written by make integration-tables from the flat timing summary of run route-6.

.. list-table:: Worst slack of each bank port group in the flat timing of run route-6, in ns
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
     - 2.083
     - 1.155
     - 3.78
     - 0.663
     - 4.735
     - 0.396
   * - ``fwd_*``
     - input
     - shift
     - 15.567
     - 1.155
     - 17.264
     - 0.663
     - 18.219
     - 0.396
   * - ``mask*``
     - input
     - func
     - 2.979
     - 1.592
     - 4.368
     - 0.878
     - 5.135
     - 0.51
   * - ``mask*``
     - input
     - shift
     - 16.463
     - 1.592
     - 17.852
     - 0.878
     - 18.619
     - 0.51
   * - ``flag*``
     - output
     - func
     - 4.294 (5 of 8)
     - 0.804 (5 of 8)
     - 5.123 (5 of 8)
     - 0.454 (5 of 8)
     - 5.565 (5 of 8)
     - 0.268 (5 of 8)
   * - ``flag*``
     - output
     - shift
     - 17.778 (5 of 8)
     - 0.804 (5 of 8)
     - 18.607 (5 of 8)
     - 0.454 (5 of 8)
     - 19.049 (5 of 8)
     - 0.268 (5 of 8)
   * - ``bwd_*``
     - output
     - func
     - 3.986 (130 of 136)
     - 0.779 (130 of 136)
     - 4.956 (130 of 136)
     - 0.422 (130 of 136)
     - 5.464 (130 of 136)
     - 0.226 (130 of 136)
   * - ``bwd_*``
     - output
     - shift
     - 17.47 (130 of 136)
     - 0.779 (130 of 136)
     - 18.44 (130 of 136)
     - 0.422 (130 of 136)
     - 18.948 (130 of 136)
     - 0.226 (130 of 136)
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - input
     - func
     - 20.558
     - 1.206
     - 22.275
     - 0.706
     - 23.222
     - 0.445
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - input
     - shift
     - 15.558
     - 1.206
     - 17.275
     - 0.706
     - 18.222
     - 0.445
   * - ``ring_out``
     - output
     - func
     - 9.505
     - 1.558
     - 11.589
     - 0.887
     - 12.76
     - 0.529
   * - ``ring_out``
     - output
     - shift
     - 9.085
     - 1.558
     - 11.343
     - 0.887
     - 12.603
     - 0.529
   * - ``scan_in``
     - input
     - func
     - 1.471
     - 1.77
     - 3.402
     - 1.049
     - 4.501
     - 0.659
   * - ``scan_in``
     - input
     - shift
     - 14.955
     - 1.77
     - 16.886
     - 1.049
     - 17.985
     - 0.659
   * - ``scan_out``
     - output
     - func
     - 22.33
     - 1.033
     - 23.37
     - 0.559
     - 23.957
     - 0.297
   * - ``scan_out``
     - output
     - shift
     - 17.33
     - 1.033
     - 18.37
     - 0.559
     - 18.957
     - 0.297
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
     - 2.73
     - none
     - 4.28
     - none
     - 5.139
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
     - 4.351
     - none
     - 5.223
     - none
     - 5.709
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

``fde_top`` is 3,466.08 um wide and 2,475.90 um high. Signal pins are on
Metal2 to Metal4 along the west, east and north edges, flush with the
outline (see :doc:`pin_order`). The macro routes its signals on Metal2 to
TopMetal1 and its banks on Metal2 to Metal5, and its abstract blocks every
layer from Metal1 to TopMetal2 over the whole outline. Route nothing of the
chip over the macro.

The supply is one pair, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays. Its pins are the TopMetal2 straps of the macro's grid, which run
from the west edge to the east edge. The chip's grid joins them where they
end, at the west and east edges. Each bank's grid ends on TopMetal1 straps,
which the top's TopMetal2 straps reach by vias. No TopMetal2 line is wider
than 5 um, so the wide-line spacing rule (TM2.bR) does not apply inside the
macro. The static drop allowed for the macro is 3% of the supply, 1.5% for
the top's grid and 1.5% for a bank's, and the drop of the chip's own grid
comes on top of it.

.. begin generated: supply
.. Written by make integration-tables from the final layouts of run route-6.

.. list-table:: Supply straps of fde_top in the final layout of run route-6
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
     - 60
     - 4.00
     - 40.00
     - 33.78 to 2393.78
   * - ``VSS``
     - TopMetal2
     - 60
     - 4.00
     - 40.00
     - 13.78 to 2373.78

.. end generated: supply


Hand-off views
--------------

``make handoff`` copies and writes the views below from the final layouts
into ``build/handoff/``. It checks that the top was built against this
bank's views, labels every timing view with the mode it covers, and writes
``manifest.txt`` with the checksum and size of every file. It then checks
that each level's GDS holds its layout, the top's with its four banks, and
that it is the very file that sign-off judged, and fails if not.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Files
     - Made by
     - Leaves out
   * - ``fde_top.gds``, ``fde_bank.gds``
     - the flow's GDS stage, which streams the final layout and replaces
       every abstract by its layout, so the top holds the four banks, the
       SRAMs and the cells
     - metal fill. Unused cells of the cell library stand beside each
       level's cell as top cells of their own.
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
       ``scan_in`` to ``SCD``).
   * - ``fde_top.v``, ``fde_bank.v``
     - the final netlists. The top's netlist places ``fde_bank`` as a cell.
     - supply connections
   * - ``fde_top_<corner>.spef``, ``fde_bank_<corner>.spef``
     - the final stage's extraction with the rule deck that sign-off uses,
       one file for each corner, which differ in the capacitance unit
       alone (1.12 pF at slow, 1 pF at typical, 0.88 pF at fast)
     - a separate resistance corner. Coupling is listed but timed as
       capacitance to ground.
   * - ``fde_top.func.sdc``, ``fde_top.shift.sdc``, ``fde_bank.func.sdc``,
       ``fde_bank.shift.sdc``
     - the committed constraints
     - They source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
       places the port budgets at the mean register clock arrival. Without
       it, give each port delay ``-clock`` and the reference pin that the
       helper chooses.

The timing views cover functional mode only, as the header of each file
says. Shift mode is timed flat by ``make flat-timing`` and at each level by
sign-off, and its port budgets are given above.
