flat-6: both levels timed together on route-10
==============================================

``make flat-timing`` timed the final netlists of both levels of release 1.3
(run route-10) together, with each level's parasitics of the corner, at
slow, typical and fast in both modes. Every run passes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner, mode
     - Setup (ns)
     - Hold (ns)
     - flat-5 (setup / hold)
   * - slow, func
     - +0.053
     - +0.222
     - +0.055 / +0.106
   * - slow, shift
     - +8.195
     - +0.222
     - +7.634 / +0.173
   * - typical, func
     - +1.837
     - +0.123
     - +2.207 / +0.058
   * - typical, shift
     - +8.987
     - +0.123
     - +8.444 / +0.099
   * - fast, func
     - +2.599
     - +0.064
     - +2.701 / +0.022
   * - fast, shift
     - +9.206
     - +0.064
     - +8.925 / +0.055

The flat setup slack at slow is 2 ps below release 1.2's and 0.202 ns below
the abstract session's (+0.255 ns), a path inside a bank that its view
does not hold. The thinnest hold is now 0.064 ns at fast, up from the
0.022 ns of the ``adc_valid`` input, since the top's clock tree follows the
banks' longer insertion delay and the hold repair of release 1.3's layout
met the port budgets with more margin. The paths into and out of a bank
keep at least 0.484 and 0.182 ns of hold at fast.
