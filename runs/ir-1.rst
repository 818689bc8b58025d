ir-1: the top's static drop at the chip's feed points
======================================================

Sign-off feeds the top's grid at every TopMetal2 pin, along the whole length
of every strap, which shows little (0.059% in run signoff-4). The chip can
reach the macro only at the ends of its TopMetal2 straps, because the
abstract blocks every layer over the outline. ``make ir-feed`` writes a feed
point at both ends of every strap from the final layout
(``scripts/power_sources.py``) and runs sign-off's power and IR checks on
them (``signoff/fde_top-ir.toml``), then the project's current density check
on those currents. ``make ir-feed-west`` feeds the west ends alone, which
must miss the limit.

.. list-table:: Static drop of the top's grid, workload power at the typical corner (limit 1.5%)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Feed
     - route-6, ``VDD``
     - route-6, ``VSS``
     - route-8, ``VDD``
     - route-8, ``VSS``
   * - both ends of every strap
     - 0.43%
     - 0.48%
     - 0.44%
     - 0.49%
   * - west ends alone
     - 1.59%
     - 1.83%
     - 1.63%
     - 1.84%

On route-8 the worst drop with both ends fed lies in the spine about 145 um
east of the die centre, at (1787.8, 1217.5) um. The TopMetal2 straps carry
at most 1.2 mA/um, 7.5% of their limit.

The current density check fails on two ``VSS`` via stacks (Via1 to Via4, 10
cuts each) in the channel between the banks, at (1634.1, 880.7) and
(1634.1, 1470.4) um, next to the spine's first rows beside the banks' port
corners. They carry 0.245 and 0.251 mA, about 174% of the Via1 limit of
0.4 mA/um2, against 0.019 mA or less with the grid fed at every strap.

The solver's currents show the path at (1634.1, 880.7): 0.245 mA comes up
the channel on the TopMetal1 strap at x = 1,634.12 um from the south banks'
edge at y = 873.18 um, drops through the stack, and leaves along the Metal1
rails of the spine's first rows (0.20 and 0.11 mA on the two sides), where
the crossbar's port registers and their antenna cells stand packed at the
channel's mouth. With the grid fed at every strap those rails draw from
other stacks as well. Whether more stacks there, or a second TopMetal1 strap
at the channel's mouth, bring the stack under its limit was not tried, and
on route-6 the solver's currents did not balance at the Metal1 node of the
worse stack, so the figure may also come from the solver's abstract banks.
The item stays open in ``signoff/pending``.

The hand estimate of the integration notes gives a drop of 0.88% with both
ends fed, so the measured figure may be optimistic.
