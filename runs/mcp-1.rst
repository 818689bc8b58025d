mcp-1: bank with the median multicycle path
===========================================

The RTL times the sorting network from ``u_median.stage_one`` to
``u_median.stage_two`` over four cycles and asserts the conditions for it.
The exception is not in the committed constraints until its register names
are confirmed. This run placed the RTL of place-2 (content stamp
21e42b6f637b) with a copy of the functional SDC and these two lines added::

    set_multicycle_path -setup 4 -from [get_cells {u_median.stage_one*}] -to [get_cells {u_median.stage_two*}]
    set_multicycle_path -hold 3 -from [get_cells {u_median.stage_one*}] -to [get_cells {u_median.stage_two*}]

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``fde_bank``
     - Without (place-2)
     - With (mcp-1)
   * - Cells after synthesis
     - 43,689
     - 42,559
   * - Synthesis estimate of the clock
     - missed by 4.56 ns
     - met with 0.07 ns
   * - Cells placed
     - 51,443
     - 46,857
   * - Placed cell area (um2)
     - 808,580
     - 764,155
   * - Utilization, placed
     - 65.6%
     - 62.0%
   * - Worst setup slack (ns)
     - -1.951
     - +0.007
   * - Total negative slack (ns)
     - -100.852
     - 0.000

With the exception, synthesis builds the bank for the real clock, placement
needs far less repair, and every other path meets. The twelve layers fit the
four cycles with room to spare. Adding the two lines to
``constraints/fde_bank.func.sdc`` is the largest single gain open to the
bank (``tools/logs/mcp-1.txt``).
