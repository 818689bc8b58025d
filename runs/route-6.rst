route-6: both levels on the outline of the area attempts
=========================================================

This run rebuilt both levels from synthesis to GDS and to the bank's views
(``make gds views THREADS=8``) on the frozen RTL, with the plain flops of
run attempt-1, the edge halos of run attempt-3 and the outline derived from
both (``make outline-write``, with ``--plain-flops``).

.. image:: route-6-fde_top.png
   :width: 600

*fde_top after routing, run route-6.*

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-5
     - route-6
   * - Bank outline (um)
     - 1,708.32 x 933.66
     - 1,666.08 x 910.98
   * - Die (um), area
     - 3,466.08 x 2,475.90, 8.58 mm2
     - 3,381.60 x 2,415.42, 8.17 mm2
   * - Cells without fill, bank / top
     - 48,082 / 49,632
     - 48,841 / 49,755
   * - Flops, bank / top (plain)
     - 5,437 / 3,330 (none)
     - 5,437 / 3,330 (2,584 / 950)
   * - Routed utilization, bank / top
     - 67.8% / 68.5%
     - 68.9% / 69.3%
   * - Final setup, bank / top, at sign-off's extraction (ns)
     - not measured
     - +0.050 / +0.039
   * - Final hold at fast, bank / top (ns)
     - 0.098 / 0.096
     - 0.064 / 0.065

The flow now extracts as sign-off does (the kit's rules and via
resistances, capacitance scaled by 1.12 at slow and 0.88 at fast), so the
final figures compare with sign-off's. The routed ECO still repairs on
nominal capacitance: the final log times both, and the worst slack read
0.193 ns (bank) and 0.179 ns (top) better at nominal than scaled, on other
paths. The ECO aims at that gap plus 0.04 ns.

Two faults of the first pass were mended in the flow, and the layouts
rebuilt: two delay-line flops of the bank at 326 ps of clock slew at
typical (a detour of their leaf net in the ECO's routing; the ECO now gives
such sinks a buffer of their own and repairs once more), and the banks'
``ring_clk`` pins 0.113 ns ahead of ``clk`` (see run flat-3).

Both levels route without DRC violations. The routed utilization stays over
the project's 68.0% allowance, listed in ``signoff/pending``.
