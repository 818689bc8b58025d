checks-1: the floorplan checks on bad inputs
============================================

Each of the project's two checks was run once on an input that it must
refuse.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - the placed bank of place-2 with ``u_binstore.u_ram`` turned from MX
       to R0 in a copy of its DEF
     - exit 1, orientation fails
   * - ``scripts/check_floorplan.tcl``
     - the placed top of place-2 with one TopMetal2 strap widened to 8 um
       and moved to 1 um from its neighbour, in a copy of its DEF
     - exit 1, TopMetal2 spacing fails
   * - ``scripts/utilization.tcl``
     - the placed bank of place-2 where a floorplan is expected
     - exit 1, 66.0% against 62.0%

The lines that failed::

    check: orientation: FAIL, 5 of 5 macros named, 1 turned wrong u_binstore.u_ram.u_macro R0
    check: fde_bank: 1 failed
    check: tm2_spacing: FAIL, 128 TopMetal2 lines, widest 8.00 um, 1 pairs closer than 5 um
    check: fde_top: 1 failed
    utilization: 51234 cells, 813156 um2 over 1232932 um2 placeable, 66.0% against 62.0%
    utilization: FAIL, more than 1.5 points from the target

The other items passed on those inputs as they should. The items on pins,
keep-outs, chains and layers have not yet been given a bad input of their
own.
