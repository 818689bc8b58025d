route-8: both levels with the folded median network
====================================================

This run rebuilt both levels from synthesis to GDS and to the bank's views
(``make gds views THREADS=8``) with the folded median network of run
attempt-4, the outline derived from it (``make outline-write``), the routed
ECO that holds the bank's paths between its two clock trees to the top's
skew, and the GDS merge that snaps the kit SRAM's off-grid pin box. Its
placement and routing equal those of run route-7 up to the routed ECO.

.. image:: route-8-fde_top.png
   :width: 600

*fde_top after routing, run route-8.*

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-6
     - route-8
   * - Bank outline (um)
     - 1,666.08 x 910.98
     - 1,618.56 x 869.40
   * - Die (um), area
     - 3,381.60 x 2,415.42, 8.17 mm2
     - 3,286.56 x 2,347.38, 7.71 mm2
   * - Cells without fill, bank
     - 48,841
     - 37,829
   * - Flops, bank / top
     - 5,437 / 3,330
     - 5,935 / 3,330
   * - Utilization at the floorplan, bank / top
     - 62.6% / 61.8%
     - 62.5% / 62.2%
   * - Routed utilization, bank / top
     - 68.9% / 69.3%
     - 69.9% / 70.6%
   * - Final setup, bank / top, the flow's slow corner at sign-off's
       extraction (ns)
     - +0.050 / +0.039
     - +0.078 / +0.055
   * - Final hold at fast, bank / top (ns)
     - 0.064 / 0.065
     - 0.065 / 0.064

The utilization grows by stage as below, measured by the floorplan check on
each stage's DEF. Placement and the clock tree add most of it, the routed
ECO little.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``fde_bank``
     - ``fde_top``
   * - floorplan
     - 62.5%
     - 62.2%
   * - placement (ties and timing repair)
     - 66.0%
     - 67.1%
   * - clock tree (tree and hold repair)
     - 68.1%
     - 69.5%
   * - detailed route with hold repair
     - 69.1%
     - 70.3%
   * - routed ECO
     - 69.9%
     - 70.6%

In the routed ECO 63 registers of the bank take paths between its ``clk``
and ``ring_clk`` trees and are repaired with 0.2 ns more hold uncertainty.
Flat timing then read 0.064 ns of hold at fast in shift mode (run flat-4),
against 0.001 ns in run flat-3. Both levels route without DRC violations,
and the GDS stage's grid check passes on both streams. The routed
utilization stays over the project's 68.0% allowance, listed in
``signoff/pending``.
