route-11: the layouts of release 1.4
====================================

``make gds views THREADS=8`` built both levels of release 1.4 from commit
3110c6f: the sweep gate's reset term, clock gates placed at their
registers, the clock trunk rule, weak drivers of long nets sized, the top's
port and bank pin nets spread, two rounds of routed repair with crosstalk
counted, up to three passes of glitch repair, and metal fill in each level's
stream. Both levels took about 28 minutes, most of it in the crosstalk and
glitch repairs. A clean checkout built the same layouts byte for byte (run
release-5).

.. image:: route-11-fde_top.png
   :width: 100%

*``fde_top`` of run route-11 after routing, its repairs and its metal-only
grid ECO.*

.. image:: route-11-fde_bank.png
   :width: 100%

*``fde_bank`` of run route-11 after routing and its repairs.*

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - route-10 (bank / top)
   * - Cells after synthesis
     - 30,889
     - 40,145
     - 30,797 / 40,145
   * - Utilization at the floorplan
     - 63.4%
     - 60.4%
     - 63.4% / 60.4%
   * - Utilization routed
     - 74.3%
     - 69.3%
     - 71.2% / 69.2%
   * - Clock gates, farthest from their registers' centre
     - 36, 73 um
     - 11, 194 um
     - 391 / 379 um
   * - Nets sized or spread by the glitch repair
     - 214, 44 and 8 in three passes
     - 112, 12 and 4
     - none
   * - Flow's final setup at slow (ns)
     - +0.007
     - +0.100
     - +0.053 / +0.255

Synthesis gives the bank 92 cells more with the sweep gate's reset term.
``make frame-compare LAYOUT_BEFORE=`` the release 1.3
build passes at both levels: the die, 262 and 695 rows, 5 and 14 macros,
102 and 93 pins and both supply nets' wiring are equal.

Three variants were built and left out on the way: spreading the 561 bank
nets of over 40 fF of coupling after routing left 6,368 routing violations;
spreading the top's 440 such nets gained less setup with crosstalk than the
repair alone and cost 0.27 ns of grounded setup; and a third crosstalk round
with area priced at a twentieth of the default left the rerouted bank
0.66 ns short of setup without crosstalk.
