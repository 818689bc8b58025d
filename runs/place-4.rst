Run place-4: the median network's detours round the lower SRAM row
===================================================================

This record traces what holds the bank's setup with crosstalk, and four
placements of the median network that were tried against it. The trials
started from commit 8f2caa1 (the flow of release 1.4), each in a build folder
of its own, and ran the bank from its floorplan to global or detailed route.
None of the trial changes is committed. The measurements are committed:
``make detours`` (``flow/lib/detours.tcl``) and the ``violators.tsv`` that
each session of ``make crosstalk`` now writes.


Negative setup ends with crosstalk
----------------------------------

``make crosstalk``, run again on the layouts of run route-11 (its figures
equal those of run crosstalk-2), lists every setup end that the windows
leave negative. At the bank's slow corner in the functional mode 392 ends
are negative; 276 of them are registers of the median's sort and merge
layers (``u_median.u_sort`` 163, ``u_median.u_merge`` 113), down to
-0.903 ns. The worst end outside the median is ``u_fft64.multiplicand_im[13]``
at -0.512 ns. At the top the 411 negative ends spread over the synthesis
window (``u_synthesis``, down to -0.758 ns), the two radix-4 multipliers and
the analysis window, with no one unit above the rest. Flat, 1,144 of the
2,079 negative ends are registers of the four banks' medians, 524 other
bank registers and 411 the top's.


Routed length against the half perimeter
----------------------------------------

``make detours`` sums each routed signal net's length and the half
perimeter of its pins on the final layouts of release 1.4 (run route-11).

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 10 24

   * - Level
     - Nets
     - Routed (mm)
     - Half perimeter (mm)
     - Ratio
     - Nets over 300 um beyond, and their excess
   * - ``fde_bank``
     - 39,809
     - 1,849.0
     - 1,445.0
     - 1.280
     - 209, 261.9 mm
   * - ``fde_top``
     - 48,216
     - 1,972.4
     - 1,770.3
     - 1.114
     - 27, 12.7 mm

The bank's longest detours run 2.5 to 2.7 mm for 200 to 370 um of half
perimeter. ``_08821_``, driven by ``_33696_`` (``sg13g2_inv_8``) from the
sort's last layer at (78, 603) um, reaches its six loads at (49 to 61, 388
to 406) um after 2,681.6 um of wire, 0.33 pF, for 243.7 um of half
perimeter. In the placement of release 1.4, 467 of the 475 sort registers
stand between the two SRAM rows (y 556.5 to 725.8 um) and all 610 merge
registers under the lower row (y under 419.6 um). ``u_history.u_ram2``
covers x 4.8 to 707.6 um of that lower row and obstructs Metal1 to Metal4,
and Metal5 runs across it, so every net from the sort's last layer to the
merge goes round the macro through the 203 um channel between
``u_history.u_ram2`` and ``u_history.u_ram3``. Those nets are long, run
beside each other in the channel, hold 2 kOhm of wire, and carry the
median's paths, the largest pushes with crosstalk and most of the bank's
glitches over the threshold: the glitch repair spreads them, and a spread
detour costs up to 0.35 ns of setup (``_08821_`` in the first pass).


Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Result
     - Verdict
   * - Sort and merge registers with the logic that feeds only them (back
       to the registers before it, leaving out nets of over 32 loads) held
       in one box under the lower row, west of the bin store, (0, 0) to
       (600, 419) um: 840 registers and 5,488 cells, 0.100 mm2 in 0.251 mm2
     - setup +0.196 ns placed and +0.157 ns after the tree, -1.143 ns at
       global route (-74.9 ns total), 5,792 gcell edges over capacity, up
       to 141% near (907.2, 518.4) um in the channel; the flow stops at its
       -0.6 ns limit before detailed routing
     - the crossing moves to the nets into the sort, and the channel
       overflows
   * - The same cells held between the rows, (0, 557) to (1200, 725) um
     - setup -0.371 ns placed; global routing fails (``GRT-0116``): 1,712
       nets must cross the band's edges, which hold 922 tracks
       (``GRT-1285``)
     - the band between the rows cannot hold the median's traffic
   * - The same cells held under the lower row beside the channel, (420,
       122) to (1150, 419) um, over the bin store
     - setup -0.028 ns placed and +0.348 ns after the tree; global routing
       fails (``GRT-0116``): 881 nets must cross the lower row's edge at
       y 424.8 um, where the channel holds 461 tracks (``GRT-1285``), up to
       148% near (907.2, 417.6) um
     - the cells that the box pushes out cross the row instead
   * - Three boxes astride the channel: (707, 419) to (910, 557), (420,
       122) to (1200, 419) and (420, 557) to (1200, 725) um
     - setup -8.909 ns placed (-877.7 ns total), -5.916 ns after the tree;
       detailed placement stops (``DPL-0036``)
     - not pursued
   * - For comparison only: the bank routed to TopMetal1, which crosses
       the SRAM rows upright
     - setup +0.353 ns at the routed stage against +0.119 ns, wire
       1,600.5 mm against 1,727.2 mm, 117 nets over 300 um beyond their
       half perimeter (109.5 mm) against 214 (240.9 mm)
     - not allowed: the requirements (Layers) keep partitions on Metal1
       to Metal5

The SRAM rows are part of the frame of release 1.3, which release 1.4 keeps
(``make frame-compare``). With them in place, the median's data crosses the
lower row through the channel at some layer of the network, and no box tried
here narrows that crossing. Even a median without any detour would leave the
bank's setup with crosstalk at about -0.51 ns (the worst end outside it),
and the top's at -0.758 ns.


Glitch repair trials
--------------------

On the same release 1.4 layouts (``5_eco`` of run route-11), three changes
to the glitch repair were run through its three passes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Change
     - ``fde_bank``
     - ``fde_top``
   * - Release 1.4 (size a weak driver, else spread)
     - setup +0.007 ns after pass 3, 1 net over (run noise-1)
     - setup +0.101 ns, 3 nets over
   * - A ``sg13g2_buf_4`` beside each weak driver that no size of its own
       clears
     - setup -0.339 ns after pass 3 (-0.329 ns after pass 1, on a spread
       detour of the median)
     - setup +0.132 ns, 1 net over (``_30869_``, 432.6 mV at fast)
   * - As above, and a repeater halfway along each route that holds more
       resistance than its driver
     - setup -0.537 ns; 129 and 102 nets in passes 2 and 3, since a
       repeated detour is two detours
     - setup +0.159 ns, 2 nets over
   * - As the second row, with every net over 90% of the threshold listed
     - pass 2 left 3,475 routing violations and no extraction
       (``RCX-0577``)
     - setup +0.144 ns after pass 3

None of these is in the flow: each that helps the top costs the bank its
setup, because the bank's nets over the threshold are the median's detours.
