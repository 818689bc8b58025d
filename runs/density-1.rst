Run density-1: metal density and fill of release 1.4
====================================================

Release 1.3's streams had no fill, and their Metal1 to Metal5 and
TopMetal1 stood under the kit's 35% (25% on the top metals) minimum over
the die: the bank's Metal2 at 18.9%, Metal4 at 19.5% and TopMetal1 at 15.8%,
and the bank had no TopMetal2. Activ (37%) and GatPoly (19%) met their rules
from the cells and SRAMs alone. The fill stage of the density document was
built on those streams and then run on the release 1.4 layouts of run
route-11 (``make gds``). Both levels' filled streams pass the kit's density
deck inside sign-off (``[decks] density = true``, run signoff-7), and
``scripts/density_table.py --check`` gives the figures below. No window of
either level is over its maximum, so no drawn shape had to change.

.. list-table:: Density of the release 1.4 streams with fill (%), whole die and least and most window
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Layer
     - Rule, die (window)
     - Bank die
     - Bank windows
     - Top die
     - Top windows
     - Fill drawn
   * - Activ
     - 35 to 55 (25 to 65)
     - 37.40
     - 37.40 to 37.93
     - 36.94
     - 35.02 to 38.19
     - no
   * - GatPoly
     - min 15
     - 18.92
     - 18.85 to 19.08
     - 18.69
     - 17.75 to 19.63
     - no
   * - Metal1
     - 35 to 60 (25 to 75)
     - 42.10
     - 42.06 to 42.44
     - 42.27
     - 41.52 to 43.07
     - yes
   * - Metal2
     - 35 to 60 (25 to 75)
     - 36.20
     - 34.56 to 36.90
     - 36.85
     - 34.63 to 40.04
     - yes
   * - Metal3
     - 35 to 60 (25 to 75)
     - 37.23
     - 35.06 to 38.39
     - 38.55
     - 35.11 to 42.37
     - yes
   * - Metal4
     - 35 to 60 (25 to 75)
     - 41.78
     - 39.58 to 42.77
     - 42.53
     - 38.83 to 48.04
     - yes
   * - Metal5
     - 35 to 60 (25 to 75)
     - 40.47
     - 36.74 to 42.48
     - 42.37
     - 35.51 to 52.53
     - yes
   * - TopMetal1
     - 25 to 70
     - 40.85
     - 40.36 to 41.21
     - 40.10
     - 35.76 to 41.84
     - yes
   * - TopMetal2
     - 25 to 70
     - 37.21
     - 36.98 to 37.75
     - 57.21
     - 56.31 to 58.25
     - yes

With the common keep-outs of the density document, the release 1.4 bank's
Metal2 and Metal3 came to 35.08% and 35.17% of the die, since its clock
trunks and the nets of the noise repair are routed at wider spacing. On
those two layers fill now keeps the rule's 0.42 um from signal wires and
0.6 um from clock and near-critical wires, which gives 36.20% and 37.23%.

The fill's effect was bounded by ``scripts/density_timing.tcl``, which adds
every fill rectangle to the final database as a wire of one grounded net
(162,587 in the bank, 220,067 at the top), extracts it with the kit's rules
and times both corners in both modes. The slack is the flow's own figure
(nominal extraction scaled to the slow corner), which reads below
sign-off's.

.. list-table:: Timing with and without fill, upper bound from grounded fill (ns)
   :header-rows: 1

   * - Level, figure
     - Without fill
     - With fill
   * - bank, setup slow func
     - 0.007
     - -0.070
   * - bank, total negative slack
     - 0.000
     - -0.212
   * - bank, hold slow / fast
     - 0.219 / 0.064
     - 0.219 / 0.064
   * - bank, shift setup
     - 8.203
     - 8.149
   * - top, setup slow func
     - 0.100
     - 0.096
   * - top, hold slow / fast
     - 0.223 / 0.065
     - 0.223 / 0.065
   * - top, shift setup
     - 8.429
     - 8.147

The bound costs the bank 77 ps of setup, against 28 ps with the wider
keep-outs on release 1.3, and the top 4 ps. Sign-off's setup slack of the
bank is 0.080 ns (run signoff-7), so the bank keeps 3 ps at this bound,
which counts the fill as grounded metal; floating fill couples less. No hold
slack moves. Sign-off times the databases, which hold no fill.
