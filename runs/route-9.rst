route-9: the top with its metal-only grid ECO
=============================================

This run is run route-8 with one stage more in the top's flow: the
metal-only ECO of ``flow/lib/metal.tcl`` and ``flow/fde_top/eco_metal.tcl``
between the routed ECO and the final stage (``make gds views THREADS=8``).
The stage joins the channel's ``VSS`` TopMetal1 strap across the spine and
drops it onto the spine's 15 ``VSS`` TopMetal2 straps, for the current that
run ir-2 traced. Every stage up to the routed ECO, and the whole bank, is
that of route-8. The bank's final stage ran again, because the final stage's
script now names its input, and gave the same DEF and the same GDS byte for
byte.

.. image:: route-9-fde_top.png
   :width: 600

*fde_top after the metal-only ECO, run route-9.*

The stage took a few seconds. The router found 5 spacing faults of TopMetal1
signal wires against the new strap, moved those wires in 5 passes to no
fault, and mended one antenna with a metal jumper::

    flow: fde_top: VSS strap at x = 1634.12 um joined across the spine from 877.37 to 1473.79 um, 15 vias to TopMetal2
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    [INFO DRT-9905] check_wiring: 0 faults.

.. list-table:: The top's final stage at nominal capacitance
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-8
     - route-9
   * - setup, func, slow
     - 0.253 ns
     - 0.253 ns
   * - hold, func, slow / fast
     - 0.201 / 0.056 ns
     - 0.201 / 0.044 ns
   * - setup, shift, slow
     - 8.023 ns
     - 8.023 ns
   * - wire length
     - 2,073,581 um
     - 2,073,800 um

``make layout-compare`` against the release 1.1 build (run release-2) found
the same 85,563 components with the same masters, places, orientations and
status, the same rows and die, every GDS layer outside the routing stack
equal, and the bank's GDS equal byte for byte.
