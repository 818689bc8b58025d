flat-7: both levels timed together on route-11
==============================================

``make flat-timing`` timed the final netlists of both levels of release 1.4
(run route-11) together, with each level's parasitics of the corner, at
slow, typical and fast in both modes, within run signoff-7. Every run
passes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner, mode
     - Setup (ns)
     - Hold (ns)
     - flat-6 (setup / hold)
   * - slow, func
     - +0.007
     - +0.219
     - +0.053 / +0.222
   * - slow, shift
     - +8.242
     - +0.219
     - +8.195 / +0.222
   * - typical, func
     - +2.151
     - +0.121
     - +1.837 / +0.123
   * - typical, shift
     - +8.815
     - +0.121
     - +8.987 / +0.123
   * - fast, func
     - +2.487
     - +0.064
     - +2.599 / +0.064
   * - fast, shift
     - +9.076
     - +0.064
     - +9.206 / +0.064

The flat setup slack at slow equals the bank's own flow figure, a path from
the median's sort layer 6 into its merge network, and stands 93 ps below
the abstract session's (+0.100 ns). The paths into and out of a bank keep
at least 0.640 and 0.228 ns of hold at fast. The same layouts with crosstalk
counted are in run crosstalk-2.
