Run place-5: the bank's floorplan drawn from its data flow
=========================================================

This record gives the candidates for the bank's new floorplan, each judged
at placement and global route before any detailed routing, and the routed
result of the one that was taken. Every candidate ran from the netlist of
release 1.4 (commit 740423b) in one build folder at 4 threads, from the
floorplan through the tree to global route (``flow/lib/route.tcl`` up to
``5_1_grt``), and the taken one also through detailed routing at 6 threads.


Cause
-----

In release 1.4 the floorplan sized the median band from a constant of
release 1.2 and held no unit in it. The unit map of its placement (below)
shows the forward transform filling the upper channel and half of the band,
the inverse transform the band's east end, and the median's merge and select
stages under the lower SRAM row, so that the nets between the sort and merge
stages ran round ``u_history.u_ram2`` through the channel (run place-4).
``make dataflow`` now lists each unit's area, registers and the nets that it
exchanges with the others (doc/floorplan.rst, section Bank data flow). The
history, sort, merge and select stages exchange 119 to 510 nets a pair, and
the band's units exchange 120 nets with the rest of the bank, which the
channel between the lower SRAMs (199.3 um, 830 tracks on Metal2 and Metal4)
carries.

.. figure:: place-5-release14-units.png

   Unit map of the release 1.4 placement (run place-5, ``make unit-map``):
   sort red, merge orange, the median's own registers yellow, select khaki,
   history cyan, detector pink, schedule purple, forward transform green,
   inverse transform blue, log power light green, bin store brown, ring
   white, macros grey.


Candidates
----------

Setup and hold are the flow's own figures at the slow and fast corners.
Detours are ``make detours`` on the global route guides, and a net counts as
a detour 300 um beyond its half perimeter. Release 1.4 read 213 such nets
and a ratio of 1.231 on its own global route guides. The global router
reported every gcell edge over its adjusted capacity with free tracks left
(``GRT-9010``), so no candidate had overflow at the full capacity, and the
table gives the edges over the adjusted capacity.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 10 20

   * - Candidate
     - Placed setup (ns)
     - Global route setup, hold (ns)
     - Wire / half perimeter
     - Nets over 300 um
     - Edges over adjusted capacity
   * - Release 1.4
     - +0.272
     - +0.325, -0.143
     - 1.231
     - 213
     - 1,227 (2,332 tracks)
   * - A: history, median and detector held in the band, filled to 65.6%,
       legalization joining new cells to the region
     - -0.744
     - not routed
     - 
     - 
     - 
   * - B: A, with the SRAM read registers placed at their pins
     - +0.265
     - -1.565, -3.225
     - 1.120
     - 95
     - 
   * - C: B, with the region released after global placement
     - +0.353
     - +0.475, +0.019
     - 1.120
     - 95
     - 665 (861 tracks)
   * - D: C, with the schedule, log power and detector held in the lower
       channel
     - +0.388
     - +0.470, -0.143
     - 1.115
     - 116
     - 
   * - E: D, with the band filled to 60%
     - +0.443
     - +0.380, +0.016
     - 1.109
     - 99
     - 
   * - F: E, with the regions released before timing-driven placement
     - +0.445
     - +0.464, +0.050
     - 1.090
     - 51
     - 
   * - G: E, with buffers brought back into the regions, and each region's
       own branch of the wide static nets held through timing-driven
       placement
     - +0.365
     - +0.442, +0.011
     - 1.060
     - 6
     - 36 (38 tracks)

A left the SRAM read registers up to 370 um from their pins, where the read
path has about 0.65 ns for wire and skew, so the worst paths ran from
``u_history.u_ram3`` to its read registers. B placed each of the 120 read
registers on the first free row outside the pin halo (mean distance 21 um
against 20 to 65 um in release 1.4), but the tree builder then legalized the
root buffer behind ``u_median.u_median_gate`` under the lower SRAM row, 230 um
from its gate, and hold fell to -3.2 ns. The region serves global placement
alone from C on. In D the detector's nets to the schedule and the ring, which
had crossed ``u_history.u_ram3`` at the band's east end, go straight down the
channel. Of E's 99 detours, 90 were branches of the ``scan_en`` buffer tree:
timing-driven placement buffers the wide nets, and its new buffers, which
join no region, stood under the lower SRAM row while their loads stood in
the band. F let the ring's and history's cells drift across the rows. G
gives each region's loads of a net with over 200 loads a buffer of its own
(``scan_en`` and the core reset, four branches), holds these nets through
timing-driven placement and buffers them by design repair after it, and
moves the 33 buffers that the placer left outside a region back to the
centre of their pins. Its six detours are read data of ``u_history.u_ram1``
and ``u_ram3``, which reach the sort stage across the band (up to 700 um of
half perimeter), and one control net.

The setup with crosstalk windows needs the couplings that only the
extraction of detailed routes gives, so at placement and global route the
candidates were judged on the grounded figures alone. The taken floorplan's
crosstalk figures are in run crosstalk-3.

.. figure:: place-5-b-units.png

   Unit map of candidate B after placement (run place-5).

.. figure:: place-5-c-units.png

   Unit map of candidate D after placement (run place-5), with the schedule,
   log power and detector in the lower channel.

.. figure:: place-5-g-units.png

   Unit map of candidate G after placement (run place-5), the floorplan that
   was taken.


Routed
------

Candidate G, routed by the flow's route stage at 6 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run route-11)
     - Candidate G
   * - Setup after routing (``5_route``)
     - +0.119 ns
     - +0.312 ns
   * - Hold after routing, fast corner
     - +0.065 ns
     - +0.064 ns
   * - Routed wire, signal nets
     - 1,849.0 mm
     - 1,540.0 mm
   * - Wire / half perimeter
     - 1.280
     - 1.081
   * - Nets over 300 um beyond their half perimeter
     - 209 (261.9 mm)
     - 6 (4.1 mm)
   * - Routing violations
     - 0
     - 0

The macros stand where they stood in release 1.4. The band's rows for its
units at a 60% fill put the lower SRAM row at y 419.58 um, the row that the
constant of release 1.2 gave, since the median's share of the bank's cell
area has hardly changed since then. What the data flow asked for was to
hold the units in their bands, not to move the rows: every SRAM faces the
registers that read and write it, the history and median stages have the
band to themselves, and the units that talk to both bands stand in the
channel between them.
