Integration notes
=================

Latchkey-FDE is delivered as the hard macro ``fde_top``, which sits between
the E5/L5 front end on its west edge and the correlator bank on its east
edge. It contains four copies of the partition ``fde_bank``, which is
hardened once and placed in four orientations. This note tells you what the
chip around it must provide. The ports and registers are specified in
:doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 153.45 MHz
     - 15 x 10.23 MHz. The ADC and the correlators run on the same clock.
       Inputs arrive 2.3 ns after the edge and outputs are needed 2.9 ns
       before the next one, at the mean clock arrival of the top level's
       own registers.
   * - ``ring_clk``
     - 40 MHz
     - Asynchronous to ``clk``. Ring ports are timed 10 ns each way at the
       pin.
   * - ``scan_clk``
     - 50 MHz
     - Used only while ``test_mode`` is high. Scan ports are timed 5 ns each
       way at the pin.

Reset and start-up
------------------

Hold ``rst_n`` and ``ring_rst_n`` low for at least 100 ns. Both may be
released in any order and at any time. After ``rst_n`` rises the macro
clears its SRAMs and takes the first sample at least 264 cycles later, and
the first output sample leaves 3,456 cycles after that. The latency is the
same for every sample until the next reset or cadence error, so the receiver
can calibrate it out once.

The ADC must deliver a sample exactly every second cycle. A sample one or
three cycles after the previous one, or a missing sample, is a cadence
error: the output stops, the error is counted in the ``CADENCE`` ring node,
and the stream restarts as after a reset with the configuration kept.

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

With ``test_mode`` high, ``scan_clk`` clocks every register through the two
clock muxes and the reset synchronizers are bypassed. Eight chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``. Chain k passes through chain k mod 2 of
bank k / 2 and through one eighth of the top's registers.

In shift mode ``clk`` and ``ring_clk`` stay low and both resets stay high.
The top's shift constraints hold the resets high by case analysis, so their
release is not timed in that mode. They also hold the ADC and ring inputs by
case analysis. No register samples them while ``scan_en`` is high, so any
value serves, and the scan flush (``make scan``) drives them with noise while
it shifts.

Timing exceptions
-----------------

The constraints in ``constraints/`` hold these exceptions inside one clock.
Each rests on a proof or a test of the project.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Exception
     - Why it holds
   * - func, shift
     - four-cycle setup and three-cycle hold from ``u_median.stage_one`` to
       ``u_median.stage_two`` in each bank
     - The second stage loads once in four cycles, at the cycle its inputs
       were last loaded plus four. Assertions in ``fde_median`` check both
       conditions in every bench run.
   * - func
     - no setup check from ``scan_in`` to the scan data pins (``SCD``) at
       the top
     - ``scan_en`` is held low, so no register samples ``SCD``. ``make
       equiv`` proves both levels equal to the RTL with ``scan_en`` at 0.

Physical views
--------------

The outline, pin sides and power connection of the macro are described in
:doc:`floorplan`. ADC pins are on the west edge, correlator pins on the east
edge, and ring and scan pins on the north edge. The macro routes signals up
to TopMetal1 and uses TopMetal2 for its power grid, which the chip's grid
joins from above.
