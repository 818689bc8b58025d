Run crosstalk-1: crosstalk timing of release 1.3
================================================

``make crosstalk`` timed the release 1.3 layouts (run route-10, commit
491ff9a) with the couplings of their extraction counted as switching
neighbours, by the method of the crosstalk document, in 18 sessions (bank,
top with the bank's timing view, and flat; slow, typical and fast; func and
shift). Setup and hold with crosstalk were negative in 15 of them, so the
release had no crosstalk margin. The run took 15 minutes on 4 threads.

About half of every routed net's capacitance is coupling, and 80 to 87% of
it lies between nets whose windows overlap, so the windows result comes
close to the bound that doubles every coupling.

.. list-table:: Coupling share of net capacitance, slow extraction
   :header-rows: 1

   * - Level
     - Nets
     - Wire capacitance (pF)
     - Coupled
     - Nets over 30% coupled
   * - fde_bank
     - 38,240
     - 363.1
     - 52.9%
     - 28,113
   * - fde_top
     - 48,515
     - 367.7
     - 49.0%
     - 31,761

.. list-table:: Worst slack (ns), grounded as at sign-off and with crosstalk windows
   :header-rows: 1

   * - View, corner, mode
     - Setup grounded
     - Setup windows
     - Hold grounded
     - Hold windows
   * - bank slow func
     - 0.053
     - -1.304
     - 0.222
     - -0.115
   * - bank fast func
     - 2.415
     - 2.131
     - 0.064
     - -0.098
   * - top slow func
     - 0.255
     - -1.173
     - 0.224
     - -0.127
   * - top fast func
     - 2.669
     - 2.206
     - 0.065
     - -0.044
   * - flat slow func
     - 0.053
     - -1.308
     - 0.222
     - -0.183
   * - flat slow shift
     - 8.194
     - 7.002
     - 0.222
     - -0.251

The worst victims were weak cells on long nets: ``a22oi_1``, ``a21oi_2``,
``buf_1`` and ``sdfrbpq_1`` drivers on 370 to 1,660 um nets with 55 to 85%
of their capacitance coupled, each pushed out by 0.65 to 0.84 ns at the slow
corner (the bank's ``_20257_``, ``_08129_``, ``u_ifft64.u_cmul.product_ii[27]``,
``net13983``). Unruled clock nets were about half coupled, those under the
tree builder's rule 15 to 35%, and crosstalk widened the spread of clock
arrival at the bank's registers from 0.614 to 0.751 ns at the slow corner.
The top's north port nets were 70 to 87% coupled to each other. No routed
segment of a top-level net lies inside a bank outline.

These findings led to release 1.4's clock trunk rule, the sizing of weak
drivers of long nets, the spacing of the top's port and bank pin nets and
the routed crosstalk repair (run crosstalk-2).
