synth-1: first full-size synthesis
==================================

Both levels were synthesized as soon as their RTL elaborated, with
``WINDOW`` = 32, at the slow corner with the functional constraints. The
top takes the bank as a black box. Cell counts include the SRAMs, and the
cell area leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 24 24

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - With scan flops (um2)
   * - ``fde_bank``, each
     - 45,418
     - 6,489
     - 673,206
     - 768,141
   * - ``fde_top``
     - 41,005
     - 3,206
     - 520,607
     - 568,136
   * - Total, four banks and the top
     - 222,677
     - 29,162
     - 3,213,431
     - 3,640,700

The totals are 1.74 times the 128,000 cells that the requirements plan. The
bank has 1.9 times its 24,000-cell estimate, and the top 1.3 times its
32,000. Of the bank's flops, 2,474 sit in ``u_fft64`` and 2,443 in
``u_ifft64``, against 542 in ``u_median``.

Window size
-----------

The size rule sets ``WINDOW`` to the accepted value whose placed total comes
nearest 128,000 cells. A copy of the bank with ``WINDOW`` = 8 was
synthesized to see how far that would go.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``WINDOW``
     - Bank cells
     - Total cells
     - SRAMs in the design
   * - 32
     - 45,418
     - 222,677
     - 30
   * - 8
     - 41,066
     - 205,269
     - 18

Every window size stays far above 128,000, because the sorting network keeps
its 32 inputs. Of the accepted values, 8 comes nearest, but it leaves one
history macro per bank and 18 SRAMs in all, below the 30 that the
requirements place. ``WINDOW`` therefore stays at 32.

Timing
------

The bank missed the clock by 5.24 ns on paths from ``u_median.stage_one`` to
``u_median.stage_two``, twelve compare-and-swap layers that the RTL times as a
four-cycle multicycle path. That exception is not in the constraints yet.
Synthesis then takes the clock as out of reach and builds every other path
for the period that it can reach, so the whole bank netlist is slower than it
needs to be (``tools/logs/synth-1.txt``). Run mcp-1 measures the cost.

The top missed by 1.02 ns before placement, and met the clock once placed
(run place-2).
