flat-4: both levels timed together on route-8
=============================================

``make flat-timing`` timed the final netlists of both levels of run route-8
together, with each level's parasitics of the corner, at slow, typical and
fast in both modes. Every run passes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner, mode
     - Setup (ns)
     - Hold (ns)
     - flat-3 (setup / hold)
   * - slow, func
     - +0.055
     - +0.107
     - +0.039 / +0.199
   * - slow, shift
     - +7.635
     - +0.186
     - +8.172 / +0.213
   * - typical, func
     - +2.209
     - +0.057
     - +2.156 / +0.100
   * - typical, shift
     - +8.445
     - +0.111
     - +8.671 / +0.121
   * - fast, func
     - +2.700
     - +0.022
     - +2.715 / +0.038
   * - fast, shift
     - +8.925
     - +0.064
     - +8.973 / +0.001

The ring-to-core hold inside a bank in shift mode at fast, which flat-3
read at 0.001 ns, now keeps its margin (worst hold in that run 0.064 ns),
since the bank's routed ECO allows 0.2 ns of skew between its two clock
pins. The thinnest hold is now the input ``adc_valid`` into
``u_adc_if.epoch_active`` at fast in functional mode, 0.022 ns against its
port budget (0.029 ns in sign-off), a path of the top alone.
