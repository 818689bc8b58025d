signoff-3: both levels on route-6
=================================

``signoff run --record`` ran on the layouts of run route-6, the bank first
and then the top, with the top's DRC on the main rules (the IHP extra rules
run in ``make drc-extra``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``fde_bank``
     - ``fde_top``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (die area alone)
   * - Setup slack (ns)
     - +0.120
     - +0.124
   * - Hold slack (ns)
     - +0.064
     - +0.040
   * - Die area
     - 1.518 mm2 (limit 1.595)
     - 8.168 mm2 (limit 7)
   * - Cell area (um2)
     - 699,243
     - 630,790
   * - Static IR drop
     - 0.058% (VDD), 0.033% (VSS)
     - 0.052% (VDD), 0.057% (VSS)
   * - Power (typical, workload)
     - 60.7 mW
     - 362.6 mW in all
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 99.8% / 99.3%
   * - Mutants, all / control
     - 96.7% / 90%
     - 86.7% / 85%

The top's one open item::

    OPEN  goals        4 of 5 items passed
          fail die_area_um2: 8.168e+06 (at most 7e+06)

Every other check passed at both levels, among them slack in both modes at
every corner, clocks, electrical, crossings, equivalence, the RTL match,
gate-level simulation, routing, antennas, IR drop, DRC and LVS. The worst
setup paths are ``u_history.slot[1]`` into the median network's first
stage in the bank and ``u_synthesis.count[1]`` to ``u_synthesis.frame[0]``
at the top. The missed branch in both coverage reports is the unreachable
negation of ``fde_ifft64_stage.v`` (see the verification notes), and the
top also misses the synthesis and analysis clamps that no input reaches.

The project's own scripts on the same layouts: flat timing passes at three
corners in both modes (run flat-3); clock skew and SRAM clock lead, clock
slew, bank latency (fwd 1, mask 1, flag 2, bwd 2 cycles), TopMetal2
spacing, current density (46% of the worst via limit), the pin grid, the
scan flush (10 chains) and both equivalence proofs pass. The floorplan
check of the routed levels fails on utilization alone (68.9% and 69.3%
against 68.0%).
