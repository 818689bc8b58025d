attempt-3: the floorplan's own losses
=====================================

This attempt left the RTL and the cells as they were (commit 511c35b) and
took area out of the floorplan alone. It was judged on the outline that
``make outline`` derives for it, through placement of both levels, with
four threads.

.. image:: attempt-3-fde_top.png
   :width: 600

*fde_top after placement, run attempt-3.*

Argument
--------

At the frozen floorplan every SRAM kept an 8 um halo on all four edges and
each bank a 10 um gap to the spine's SRAM rows. The macro rows took
485,513 um2 of each bank's core for 434,555 um2 of SRAM, and 1,065,850 um2
of the spine for 962,670 um2. Only the long edge that holds the pins needs
the router's room. The edges without pins face plain rows, and the SRAM
rows of the spine meet the banks' outer edges, whose pins lie near the
inner corner only.

Change
------

* Rows are cut with a 2 um side halo (``macro_side_halo``) around every
  macro. A hard blockage keeps the full 8 um clear beside each edge that
  holds signal pins, over the pins' span. The floorplan finds those edges
  from the pins' shapes (``flow_block_pin_edges``), and each strip ends on
  a row or site boundary, so that no row sliver is counted as placeable.
* The gap between the banks and the spine's SRAM rows falls from 10 um to
  2 um. The 8 um halo stays on the banks' inner edges where their pins are.
* The outline derivation counts the same halos.

The channel between the two banks of a row stays at 39.84 um. The control
pins of both banks face each other across it near the spine, and the ring
and scan lines from the north edge run down it, so a narrower channel would
crowd the vertical tracks there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - frozen floorplan
     - attempt-3
   * - Cell area with scan flops, bank / top (um2)
     - 673,595 / 577,456
     - unchanged
   * - Bank outline (um)
     - 1,708.32 x 933.66
     - 1,695.36 x 933.66
   * - Die (um)
     - 3,466.08 x 2,475.90
     - 3,440.16 x 2,457.00
   * - Die area (mm2)
     - 8.582
     - 8.452
   * - Utilization after floorplan, bank / top
     - 61.9% / 61.3%
     - 62.3% / 61.9%
   * - Placed setup, bank / top, func (ns)
     - +0.135 / +0.051
     - +0.164 / +0.186
   * - Placed hold before repair, bank / top, func (ns)
     - -0.568 / -0.653
     - -0.541 / -0.663
   * - Placed setup, bank / top, shift (ns)
     - +7.900 / +11.822
     - +7.903 / +12.011
   * - Placed hold before repair, bank / top, shift (ns)
     - -0.569 / -0.654
     - -0.541 / -0.663

The "before" column is the flow of run route-5 on the frozen RTL. Hold
is not repaired at placement, so the hold figures only show what the clock
tree stage must mend. Placed timing is at the slow corner with ideal
clocks.

The die shrinks by 0.130 mm2 (1.5%). The first try of the pin strips left
row slivers under the strips' far edges that the utilization script
counted as placeable, and the top read 60.5% against 62%. Ending each
strip on a row boundary fixed that.

Not checked in this run: routing and the SRAM pin access with the narrower
halos, which the closure run covers.
