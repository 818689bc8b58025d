Run antenna-1: antenna rules with the blocks' own metal
=======================================================

``make antenna`` (doc/checks.rst, section Antenna ratios) runs the kit's
antenna deck in its strict form on each level's filled stream, with the
banks' and SRAMs' own layouts in place of their abstracts: a layer's metal,
summed from Metal1 up, counts until a diffusion is joined to the gate by
that layer or a lower one, and every gate is held to 200 (metal) and 20
(vias). It ran on four layouts:

- release 1.5, rebuilt from commit 869b7a8 into an empty build folder (top
  filled stream sha256 9a949dcad9fa6f04..., that of run release-6);
- two trial builds of the diode guard of ``flow/lib/antenna.tcl`` in
  scratch clones: A with diodes at every bank and SRAM input and at every
  gate that a bank output or an input port drives, B with the gates that an
  SRAM output drives too;
- commit e986e8f, which adds the gates more than 150 um from their driver,
  built in a clean clone with an empty build folder by its CI run and by
  run signoff-9, whose filled streams are byte for byte alike (top sha256
  8d31f6e70b2179b9..., bank 226eb041d14fe2da...).

A gate here is one transistor gate, so a cell input of two fingers counts
twice. No gate breaks a rule on any of the four; the columns give how close
they come.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 12 28

   * - Layout, level
     - over the limit
     - 100 or more
     - 150 or more
     - 170 or more
     - highest (cumulative metal ratio)
   * - release 1.5, bank
     - 0
     - 138
     - 52
     - 30
     - 195.1, inside ``u_history.u_ram3.u_macro``
   * - release 1.5, top
     - 0
     - 538
     - 188
     - 113
     - 199.6, inside ``u_synthesis.u_overlap3.u_macro``
   * - trial A, bank
     - 0
     - 81
     - 16
     - 10
     - 195.8, read register ``u_history.g_macro[2].g_used.captured[15]``
       behind ``u_ram2``'s ``A_DOUT[16]``
   * - trial A, top
     - 0
     - 280
     - 58
     - 32
     - 197.3, ``rebuffer3916``, 386 um from its driver
   * - trial B, bank
     - 0
     - 111
     - 20
     - 8
     - 180.3, clock gate ``u_median.u_odd_gate``
   * - trial B, top
     - 0
     - 304
     - 62
     - 32
     - 198.7, ``u_analysis.sample_i[3][4]``
   * - e986e8f, bank
     - 0
     - 20
     - 2
     - 0
     - 152.1, ``rebuffer774``
   * - e986e8f, top
     - 0
     - 48
     - 6
     - 2
     - 186.1, ``hold19480`` on the west port buffer ``input11691``, 106 um away

The top's counts hold the gates inside the bank once, in the bank's own
cell. On release 1.5 the highest gates are the SRAMs' own input gates, with
the SRAM's internal wire and the wire routed to its pin, and the read
registers at the SRAMs' outputs, whose driver joins the pin inside the
macro. With those guarded (trial B) every gate at 170 or more on a net that
a cell drives lay 195 to 437 um from its driver, where the router joined the
driver to the gate only on a high layer. ``hold14209``, the hold buffer that
the routed repair put on the top's ``ring_in[3]`` port net of release 1.5,
has no diode and a route of 960 um from the port; this deck gives its input
189.1 at Metal5 (8.6 up to Metal4 and 180.5 on Metal5, since the lower wires
join it through Metal5 only). In e986e8f it has a diode of its own.

On e986e8f the top's highest gate, ``hold19480``, is a hold buffer 106 um
from the port buffer that drives it, under the 150 um at which the guard
starts, and its Metal4 wire of 96 um joins the driver only through Metal5;
it stands at 186.1 of the 200. Four more gates of the top and two of the
bank are at 150 or more.

Commit e986e8f places 2,786 diodes in the bank and 3,710 at the
top (``sg13g2_antennanp``, 5.4 um2 each), against 54 and 393 at release 1.5.
The deck took 9 minutes on one core for the bank and 26 for the top.

``make antenna-case`` passes: the three test layouts that break the rule
are caught at the expected layer (Metal1, Metal2 with a diode that only
Metal3 joins, and Metal1 inside a placed cell), the two others pass, and a
report cut short is refused with exit 2. The kit's own ``antenna.drc``
passes the Metal3-joined case, which is why the strict form is used.

.. code-block:: text

   antenna: fde_bank: PASS, 0 gates over the limit (Ant.a 200, Ant.b 200, Ant.c 20, Ant.d 20), by first rule: none
   antenna: fde_bank: 20 gates at half a limit or more; highest cumulative metal ratio 152.1, via ratio 0.00
   antenna: fde_top: PASS, 0 gates over the limit (Ant.a 200, Ant.b 200, Ant.c 20, Ant.d 20), by first rule: none
   antenna: fde_top: 48 gates at half a limit or more; highest cumulative metal ratio 186.1, via ratio 0.00
     highest: fde_top (5.485, 1269.065) hold19480 (sg13g2_dlygate4sd3_1, A=net11691): metal 186.1, via 0.00

The clean clone's ``.ci/run`` of e986e8f, with an empty build folder and an
empty HOME, ran both levels' decks beside its layout checks and passed
(``ci: all steps passed``, 69 minutes at 8 threads while run signoff-9 shared
the machine).
