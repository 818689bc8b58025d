Run noise-2: crosstalk glitches of release 1.5
==============================================

``make noise`` measured every net's crosstalk glitch on the final layouts of
run route-12 at three corners in both modes, with the method and the
threshold of doc/noise.rst (the cells' least noise margin, 420.7 mV),
unchanged from release 1.4. Each level's flow ran its three passes of glitch
repair before.

.. code-block:: text

   fde_bank slow func PASS threshold_mV=420.7 nets=41016 over=0 over_together=4 over_alone=0
   fde_bank slow shift PASS threshold_mV=420.7 nets=41016 over=0 over_together=5 over_alone=0
   fde_bank typ func PASS threshold_mV=420.7 nets=41016 over=0 over_together=26 over_alone=0
   fde_bank typ shift PASS threshold_mV=420.7 nets=41016 over=0 over_together=27 over_alone=0
   fde_bank fast func FAIL threshold_mV=420.7 nets=41016 over=3 over_together=51 over_alone=0
   fde_bank fast shift FAIL threshold_mV=420.7 nets=41016 over=3 over_together=51 over_alone=0
   fde_top slow func FAIL threshold_mV=420.7 nets=50916 over=1 over_together=41 over_alone=0
   fde_top slow shift FAIL threshold_mV=420.7 nets=50916 over=1 over_together=39 over_alone=0
   fde_top typ func FAIL threshold_mV=420.7 nets=50916 over=2 over_together=127 over_alone=0
   fde_top typ shift FAIL threshold_mV=420.7 nets=50916 over=3 over_together=122 over_alone=0
   fde_top fast func FAIL threshold_mV=420.7 nets=50916 over=5 over_together=204 over_alone=0
   fde_top fast shift FAIL threshold_mV=420.7 nets=50916 over=9 over_together=198 over_alone=0

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Net over at the fast corner
     - Driver
     - Glitch (mV)
     - Kind
   * - ``net10407`` (bank)
     - ``sg13g2_buf_2`` (port input buffer)
     - 455.0
     - spacing
   * - ``_18879_`` (bank)
     - ``sg13g2_a22oi_1``
     - 427.0
     - spacing
   * - ``net866`` (bank)
     - ``sg13g2_inv_1``
     - 424.6
     - spacing
   * - ``net16144`` (top)
     - ``sg13g2_buf_1``
     - 490.0
     - spacing
   * - ``scan_out[1]`` (top, shift mode)
     - ``sg13g2_buf_2`` (port output buffer)
     - 469.2
     - spacing
   * - ``_00986_``, ``_17376_`` (top)
     - ``sg13g2_nor2_1``, ``sg13g2_nand2_1``
     - 453.2, 448.4
     - weak, no larger size
   * - ``_35209_``, ``_04940_``, ``_28566_``, ``net4045``,
       ``u_crossbar.bwd_im3[11]`` (top)
     - 
     - 426.3 to 448.5
     - spacing

Release 1.4 left 1 bank net and 3 top nets over (run noise-1). No clock,
reset, scan enable, clock-gate enable, SRAM control or synchronizer net is
over at any corner in either mode; the bank's median nets, which carried
most of release 1.4's glitches, are not among them. The glitch repair found
184 bank and 194 top nets over in its first pass, 25 and 38 in its second
and 6 and 19 in its third; the nets that its last pass spread were routed
again beside new neighbours, and those above are what it left. Not checked:
a glitch's passage through its receiver, as in release 1.4.
