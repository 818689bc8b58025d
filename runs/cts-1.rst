cts-1: first clock trees
========================

The clock stage was run once on the placements of run place-2 to see hold
and the early SRAM clock before the floorplan is settled. It builds the trees
with leaves of at most eight sinks and a 0.15 ns skew bound, asks for every
SRAM clock pin 0.4 ns ahead of the registers, reads the constraints again on
the built tree, and repairs setup and then hold with a 0.1 ns margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fde_bank``
     - ``fde_top``
   * - Worst setup slack (ns), before repair
     - -2.008
     - +0.103
   * - Worst setup slack (ns)
     - -1.965
     - +0.242
   * - Total negative slack (ns)
     - -111.070
     - 0.000
   * - Worst hold slack (ns)
     - +0.103
     - +0.100

In the bank the ``clk`` tree reaches its registers between 1.76 and 2.18 ns,
and its clock gates up to 0.96 ns before the last register, which the skew
report counts as skew (1.25 ns of setup skew, gates included). The read port
of ``u_history.u_ram0`` is clocked at 1.85 ns against 2.01 ns at the register
that captures its data, so the SRAM is only 0.16 ns early, not 0.4 ns. The
read path still meets by 0.31 ns.

At the top the ``clk`` tree reaches its registers between 1.96 and 2.41 ns,
and the tree builder reports a slew of 1.06 ns at one register clock pin,
far over the 150 ps that sign-off allows at the typical corner. That pin was
not traced in this run, and the tree settings must be revised before the
top is routed.

The setup misses of the bank are those of run place-2 and have the same
cause. Hold was repaired at the slow corner only. Flat timing across the
levels, the fast corner, shift mode and routing were not run.
