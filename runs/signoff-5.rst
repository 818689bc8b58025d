signoff-5: both levels on route-9
=================================

``make signoff THREADS=8`` ran sign-off on the layouts of run route-9, the
bank first and then the top, from commit 78d3a2d, and then the project's
scripts. The top's
sign-off now feeds its grid at the chip's feed points
(``signoff/fde_top.sources.toml``), and the median status case plays inside
the bench's twelve runs, so neither configuration has an extra bench. The
top's DRC runs on the main rules (the IHP extra rules run in ``make
drc-extra``). The whole target took 58 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fde_bank``
     - ``fde_top``
     - signoff-4 (bank / top)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (die area alone)
     - PASS / OPEN
   * - Setup slack (ns)
     - +0.156
     - +0.135
     - +0.156 / +0.135
   * - Hold slack (ns)
     - +0.064
     - +0.032
     - +0.064 / +0.029
   * - Static IR drop
     - 0.075%, fed at its pins
     - 0.443%, fed at the chip's feed points
     - 0.075% / 0.059% fed at every strap
   * - Power (typical, workload)
     - 71.9 mW
     - 407.0 mW in all
     - same
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 99.8% / 99.3%
     - same
   * - Mutants, all / control
     - 96.7% / 90%
     - 90% / 85%
     - 96.7% / 85%, 90% / 85% with the extra bench

The top's one open item::

    OPEN  goals        4 of 5 items passed
          fail die_area_um2: 7.7148e+06 (at most 7e+06)

Every other check passed at both levels, among them slack in both modes at
every corner, equivalence, gate-level simulation with the combined bench
runs, routing, antennas, DRC and LVS of the ECO's new strap and vias, and the
IR drop at the chip's feed::

    ir drop/VDD pass 0.443 % (at most 1.5), 5.32 mV at _72882_ (1787.76, 1217.49)
    ir drop/VSS pass 0.44042 % (at most 1.5), 5.29 mV at _74087_ (1771.12, 1213.05)

The top's worst hold path runs from the port ``adc_valid`` to
``u_adc_if.epoch_active`` at the fast corner, against its port budget.

The project's scripts on the same layouts: current density on sign-off's
currents passes at both levels, with the top's highest segment a TopVia1
array of the SRAM grid at 82.6% of its limit (the two ``VSS`` stacks of
release 1.1 at 63.7% and 67.9%); the drop with the banks' grids passes
(``make ir-flat``, 0.537% at the top's cells, 0.591% at a bank's); flat
timing passes at three corners in both modes (run flat-5); clock skew
(least SRAM clock lead 0.272 ns), clock slew (worst 19% of the limit), bank
latency (fwd 1, mask 1, flag 2, bwd 2 cycles), TopMetal2 spacing, the pin
grid, the scan flush of all ten chains, the equivalence proofs, the
four-state check and the feed point check pass. The floorplan check of the
final layouts fails on utilization alone (69.9% bank, 70.6% top, allowance
68.0%), as listed. ``make sustained`` gave 2.000 cycles a sample and 3,456
cycles of latency at every ``WINDOW``.
