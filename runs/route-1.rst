route-1 to route-3: clock trees and first routing of both levels
================================================================

These runs took both levels from the placements of run place-3 through the
clock trees, routing, fill and the GDS merge, bank first. Timing in the flow
is at the slow and fast corners in one session, on estimated wires up to
global routing and on extracted wires after detailed routing.

Early SRAM clock
----------------

The tree builder ignores ``set_clock_latency`` on pins, so run cts-1 clocked
the history SRAMs only 0.16 ns ahead of their capture registers. The clock
stage now builds a plain tree and then moves each macro's ``A_CLK`` and
``B_CLK`` pins up its branch, one buffer at a time, until the timer sees the
read clock lead the capture register by 0.4 ns. In the bank the leads came to
0.41 to 0.51 ns::

    u_history.u_ram2.u_macro read clock 0.418 ns early, slack 0.547 ns
    u_history.u_ram3.u_macro read clock 0.506 ns early, slack 0.489 ns

Global-route gate
-----------------

The first routing of the top stopped at global route, as the flow's gate
asks, with setup at -0.711 ns (TNS -12.169 ns). The worst path runs from
``u_radix4_inv.u_cmul.out_re[0]`` into ``u_radix4_inv.write_data[21]``
through eight hold buffers that the clock stage had added at the fast corner
while the path still met by 2 ps. Setup is now repaired on the global routes
before the gate, and the top then reached detailed routing at +0.328 ns.

Broken constants
----------------

The first sign-off of the bank (run signoff-1) found 8 registers whose next
state differed from the synthesized netlist, among them
``u_logpow.square_re[1]`` and ``u_ring.shift_high[3]``. Placement had
buffered the one shared tie-low net with chains of inverters
(``rebuffer1877`` to ``rebuffer1882``). The placement stage now gives each
tie load its own tie cell before repair and keeps tie nets out of later
repairs, and equivalence then passed. It also buffers every port.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - bank route-1
     - top route-1
     - bank route-3
     - top route-3
   * - Stage reached
     - final
     - global route
     - final
     - final
   * - Setup WNS (ns)
     - +0.079
     - -0.711
     - -0.027
     - -0.003
   * - Hold WNS at fast (ns)
     - +0.092
     - +0.065
     - +0.100
     - +0.102
   * - Router violations
     - 0
     - not routed
     - 0
     - 0

Route-2 (tie nets, port buffers, setup repair at global route) gave the bank
+0.421 ns and the top +0.147 ns, and the bank's sign-off ran on it.
Route-3 adds the repair of ``scan_en`` with its case analysis lifted and
keeps SRAM clock pins off tree nets that already drive eight pins. Both moved
setup to a few picoseconds below zero, and route-3 has not been signed off
at the bank. Global routing left no overflow at either level. The top
reported 10 gcell edges over the adjusted capacity, all with free tracks.

Weaknesses
----------

The SRAM clock pins hang directly on an upper tree net. At the top that
puts long wires on the clock pins of ``u_synthesis.u_overlap3`` (1.43 ns
slew at the slow corner), and in the route-3 bank ``u_history.u_ram3`` is
clocked 1.5 ns early from the tree's root net. A buffer of its own beside
each macro, driven from the chosen net, should replace the direct
connection. Hold is repaired in functional mode only, so shift-mode hold is
left to the constraints and to a later stage. The GDS merge has not been run
through the standalone antenna deck that the machine notes give for the top.

.. figure:: route-1-fde_top.png

   ``fde_top`` routed, run route-3.

.. figure:: route-1-fde_bank.png

   ``fde_bank`` routed, run route-3.
