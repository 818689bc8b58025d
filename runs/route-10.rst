route-10: the layouts of release 1.3
====================================

``make gds views THREADS=8`` built both levels of release 1.3 from commit
1dab174: the bank's power changes (clock gates, held operands, history
reads for valid frames, the inverse transform's 32-word line as four gated
sub-lines and the forward tails as two), the top's overlap-add selects and
held window address, the bank's median band at release 1.2's share, and the
top's ring delay for shift mode. Both levels took about 4 minutes.

.. image:: route-10-fde_top.png
   :width: 100%

*``fde_top`` of run route-10 after routing and its metal-only grid ECO.*

.. image:: route-10-fde_bank.png
   :width: 100%

*``fde_bank`` of run route-10 after routing.*

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - route-9 (bank / top)
   * - Cells after synthesis
     - 30,797
     - 40,145
     - 30,682 / 41,308
   * - Utilization at the floorplan
     - 63.4%
     - 60.4%
     - 62.5% / 62.2%
   * - Utilization routed
     - 71.2%
     - 69.2%
     - 69.9% / 70.6%
   * - Clock gates
     - 36
     - 11
     - 14 / 11
   * - Flow's final setup at slow (ns)
     - +0.053
     - +0.255
     - +0.078 / +0.055

``make frame-compare LAYOUT_BEFORE=`` the release 1.2 build passes at both
levels: the die, 262 and 695 rows, 5 and 14 macros, 102 and 93 pins and
both supply nets' wiring are equal. A first build of the gated median logic
had moved the south history SRAMs down by one row, since the band between
the SRAM rows followed the synthesized share of the median logic (28.45%
against 28.64%); the floorplan now keeps release 1.2's share.

A first build with every delay line of 8 words or more interleaved reached
64.5% at the bank's floorplan, outside the 1.5-point tolerance, and is
recorded in run power-2.
