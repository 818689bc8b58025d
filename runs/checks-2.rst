checks-2: the project's layout checks on run route-5
====================================================

``make -k -j2 checks`` ran on the final layouts of run route-5 and the
currents of run signoff-2, in 2 minutes 46 seconds. Every check passed except
the floorplan check's utilization of the top.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Check
     - Figures
     - Result
   * - clock skew and insertion
     - bank ``clk`` 1.464 to 1.747 ns at slow (spread 0.283 ns), ``ring_clk``
       1.759 to 1.769 ns; top ``clk`` 2.665 to 2.880 ns (0.215 ns), bank clock
       pins at 0.997 ns; least SRAM clock lead over its read registers
       0.238 ns (fast), widest spread 0.305 ns (bank, shift, slow)
     - pass, figures only for skew
   * - clock-pin slew
     - worst 0.524 ns against 2.507 ns (bank ``clkbuf_0_ring_clk/A``, slow),
       SRAM clock pins 0.058 ns at most
     - pass
   * - bank latency
     - 1 cycle in (``fwd``, ``mask``), 2 out (``bwd``, ``flag``), equal for
       the four banks, limit 4
     - pass
   * - TopMetal2 spacing (TM2.bR)
     - 123 lines at the top, none wider than 5 um; none in the bank
     - pass
   * - DC current density
     - worst 44.4% of the LEF limit (Metal1 off the grid), 43.0% (Via1)
     - pass
   * - bank pin grid
     - 100 pins on the top's tracks in R0, MX, MY and R180
     - pass
   * - floorplan, final layouts
     - bank all items; top utilization 68.5% against 68.0%
     - top fails, listed

The top's utilization grew with the routed ECO's 0.25 ns setup target, which
sign-off's extraction needs. It is listed in ``signoff/pending`` as
``flow-check-final``. No document gives a skew limit, so skew and insertion
are reported as figures.
