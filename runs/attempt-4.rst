attempt-4: the median network folded onto the window's arrival
===============================================================

This attempt changed the bank's median unit and its history reads (commit
d133548) and was judged at synthesis, outline derivation, placement, global
route and the final layout of both levels, with eight threads. The baseline
is release 1.0 (commit 255a244, run route-6).

.. image:: route-7-fde_bank.png
   :width: 600

*fde_bank after the routed ECO, run route-7.*

Argument
--------

Run area-1 shows ``u_median`` as the largest unit of the bank, 216,784 um2
or 31%. It was a pruned 32-input odd-even merge network of 157 comparators,
evaluated once in four cycles as a multicycle path from a 480-bit register
in ``u_history`` that gathered the window's four reads. The window arrives
over four cycles, eight values a cycle, so one sorter of eight values can
take each group as it arrives, one merger can join the groups in pairs, and
the window's lower half follows from a bitonic half-cleaner of the two
sorted halves.

The new power arrives after the window's last group, so it cannot enter the
sorter. The stored value that it replaces enters the sorter as 32767 and
sorts to the top. The lower half of the window then holds the ranks 0 to 15
of the 31 values that stay, and the median is the median of the new power
and the ranks 14 and 15. To have the window sorted by the time the power
arrives, the history reads run one subband (four cycles) earlier, and the
unit takes the next frame's slot from the schedule at frame cycle 252.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Comparators (layers)
     - Register stages
   * - sorter of one group, ``fde_median_sort``
     - 19 (6)
     - 3
   * - merger of two groups, ``fde_median_merge``
     - 25 (4)
     - 2
   * - half-cleaner and three halvings, ``fde_median_select``
     - 16 + 14 (4)
     - 2
   * - median of three, ``fde_median``
     - 3 (1)
     - 1

The unit has 77 comparators in place of 157, and 30 of them give only a
minimum or a maximum. Smaller windows leave out the comparators of lanes
that hold no value, so the size follows ``WINDOW`` and the depth does not.
The four-cycle exception and the assertions that backed it are removed, and
the 480-bit gather register becomes one 120-bit capture register.

How many layers a stage holds was read from the routed bank at the slow
corner with sign-off's extraction. Every stage of two compare-and-swap
layers met with 0.08 to 0.49 ns to spare, and one layer of a 15-bit compare
and its select took 1.9 to 2.2 ns on the paths of the report, so a third
layer cannot fit:

.. code-block:: text

    stage u_median.u_sort.g_layer[2]*      worst setup slack 0.492 ns
    stage u_median.u_sort.g_layer[4]*      worst setup slack 0.355 ns
    stage u_median.u_sort.g_layer[6]*      worst setup slack 0.326 ns
    stage u_median.u_merge.g_layer[2]*     worst setup slack 0.082 ns
    stage u_median.u_merge.g_layer[4]*     worst setup slack 0.150 ns
    stage u_median.u_select.eight*         worst setup slack 0.269 ns
    stage u_median.median[*                worst setup slack 1.186 ns

Floorplan
---------

The first placement on the old outline missed by 0.84 ns at global route. A
sorter output at (99.8, 631.3) um, just above ``u_ram2``, drove a gate at
(99.8, 476.3) um below it through about 700 um of wire around the macro.
The median band had been sized by register area, which the old network's
comparators did not count, and had lost the bin store's rows to the port
band as well. The band is now sized by the cell area of its registers'
fan-in (see the floorplan document, section Median band), and on the
derived outline the bank then met at every stage (run route-7).

Two further placements were tried and not taken. With ties shared over
40 um squares in place of 20 um, which returns about 0.47 points of the
bank's utilization, the placer put the whole merger, the selector and the
median registers south of ``u_ram2``, and an inverter at (101.3, 567.0) um
drove loads at (98.4, 396.9) um, so the bank missed by 0.98 ns at global
route. Fencing the band's registers and their fan-in (9,682 cells) into
the band by an inclusive region then laid the pipeline out west to east,
but global routing overflowed: 22% of the bank asked for more tracks than
detailed routing can fill, worst at the east end of ``u_ram3``, and a band
30% taller left the same overflow. The placement of run route-7 is kept,
with ties shared over 20 um squares and no fence.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - release 1.0 (route-6)
     - attempt 4 (route-7)
   * - Bank cell area by unit, with scan twins (um2)
     - 705,682
     - 622,543
   * - ``u_median`` / ``u_history`` (um2)
     - 216,784 / 34,513
     - 156,500 / 11,430
   * - ``u_median`` cells / flops
     - 21,117 / 542
     - 9,192 / 1,400
   * - Bank synthesis: area with SRAMs / cells / registers
     - 1,028,759 / 42,005 / 5,437
     - 952,448 / 30,687 / 5,935
   * - Bank outline (um)
     - 1,666.08 x 910.98
     - 1,618.56 x 869.40
   * - Die (um, mm2)
     - 3,381.60 x 2,415.42, 8.168
     - 3,286.56 x 2,347.38, 7.715
   * - Bank setup at placement / tree / global route (ns)
     - see route-6
     - +0.213 / +0.245 / +0.077
   * - Final setup, bank / top, the flow's slow corner at sign-off's
       extraction (ns)
     - +0.050 / +0.039
     - +0.082 / +0.028
   * - Final hold at the fast corner, bank / top (ns)
     - +0.064 / +0.065
     - +0.065 / +0.063
   * - Routed utilization, bank / top (%)
     - 68.9 / 69.3
     - 69.6 / 69.6

The bench passes bit for bit, ``make sustained`` gives 2.000 cycles a
sample and 3,456 cycles of latency at ``WINDOW`` 8, 16, 24 and 32, and the
unit bench ``make median-unit`` compares the unit with a plain sort at every
window and fails on a copy with one maximum turned into a minimum.

Decision
--------

Taken. The die falls by 0.45 mm2, and the saving is close to the estimate
by comparator count because the new pipeline registers (858 more flops in
``u_median``, 360 fewer in ``u_history``) take back about a third of what
the comparators return. The die still misses 7 mm2 (see the floorplan
document, section Area).
