flat-5: both levels timed together on route-9
=============================================

``make flat-timing`` timed the final netlists of both levels of run route-9
together, with each level's parasitics of the corner after the top's
metal-only ECO, at slow, typical and fast in both modes. Every run passes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner, mode
     - Setup (ns)
     - Hold (ns)
     - flat-4 (setup / hold)
   * - slow, func
     - +0.055
     - +0.106
     - +0.055 / +0.107
   * - slow, shift
     - +7.634
     - +0.173
     - +7.635 / +0.186
   * - typical, func
     - +2.207
     - +0.058
     - +2.209 / +0.057
   * - typical, shift
     - +8.444
     - +0.099
     - +8.445 / +0.111
   * - fast, func
     - +2.701
     - +0.022
     - +2.700 / +0.022
   * - fast, shift
     - +8.925
     - +0.055
     - +8.925 / +0.064

The wires that the ECO moved off the new TopMetal1 strap change no worst
path by more than 13 ps. The thinnest hold is still the input ``adc_valid``
into ``u_adc_if.epoch_active`` at fast in functional mode, 0.022 ns against
its port budget (0.032 ns in sign-off), a path of the top alone.
