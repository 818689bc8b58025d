Run crosstalk-2: crosstalk timing of release 1.4
================================================

``make crosstalk`` timed the release 1.4 layouts (run route-11) by the
method of run crosstalk-1, within ``make signoff`` of run signoff-7. Hold
with crosstalk is met in all 18 sessions, and setup in 15; setup at the slow
corner in the functional mode is missed at the bank, the top and flat.

.. list-table:: Worst slack (ns), grounded as at sign-off and with crosstalk windows
   :header-rows: 1

   * - View, corner, mode
     - Setup grounded
     - Setup windows
     - Release 1.3 windows
     - Hold windows
     - Release 1.3 windows
   * - bank slow func
     - 0.007
     - -0.903
     - -1.304
     - 0.160
     - -0.115
   * - bank fast func
     - 2.405
     - 2.104
     - 2.131
     - 0.013
     - -0.098
   * - top slow func
     - 0.100
     - -0.758
     - -1.173
     - 0.072
     - -0.127
   * - top fast func
     - 2.637
     - 2.506
     - 2.206
     - 0.009
     - -0.044
   * - flat slow func
     - 0.007
     - -0.907
     - -1.308
     - 0.072
     - -0.183
   * - flat slow shift
     - 8.242
     - 7.295
     - 7.002
     - 0.072
     - -0.251

The grounded figures are laypnr's timing of the flow's extraction, as in
flat timing; sign-off's own extraction reads the bank at +0.080 ns and the
top at +0.193 ns (run signoff-7). The worst setup paths with crosstalk are
the bank's ``fwd_start_q`` into the median's sort layer 2 (-0.903 ns) and
the top's overlap-add count into the synthesis window taps (-0.758 ns), long
chains of small gates whose stages are each pushed out by 20 to 60 ps.

The coupled share of net capacitance fell from 52.9% to 48.3% in the bank
and from 49.0% to 47.3% at the top. The largest push on one net fell from
0.839 to 0.560 ns in the bank and from 0.601 to 0.410 ns at the top. The
top's north port nets, 78 to 87% coupled in release 1.3, are 30 to 35%
coupled (``ring_in[4]``, ``ring_in[5]``, ``scan_in[0]``), and
``scan_out[0]`` and ``ring_out[3]`` fell under 30%. Clock nets under the
trunk rule carry 30.8% (bank) and 28.4% (top) of their capacitance as
coupling, and crosstalk widens the spread of clock arrival at the bank's
registers from 0.491 to 0.671 ns at the slow corner (release 1.3: 0.614 to
0.751 ns).

The global router kept the spacing rules where it had room. At the top it
dropped the port and bank pin rule on 366 of 449 nets in the channel
(``GRT-0273``), and in the first pass of the bank's glitch repair on 172 of
the 212 nets to be spread, which were still routed again beside new
neighbours.

The setup miss stands in ``signoff/pending`` as ``crosstalk``.
