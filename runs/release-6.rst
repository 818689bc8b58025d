release-6: release 1.5 from a clean checkout
============================================

This run cloned commit 3d101f0 into an empty folder beside the project,
linked an empty ``build/`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, which builds both levels from synthesis to the
filled GDS with the crosstalk and glitch repairs, the top's metal-only ECO
stage and the bank's views, checks the feed points, runs ``signoff run
--release`` on the bank and then on the top, with the density rules, and
then the project's scripts. The flow took about 17 minutes, the two
sign-off runs about 36 minutes and the scripts 42 minutes, 95 minutes in
all. The final layouts of both levels are byte for byte those
of runs route-12 and signoff-8 (DEFs, netlists, SPEFs and filled streams;
top filled stream sha256 9a949dcad9fa6f04...).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``fde_bank``
     - ``fde_top``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, 30 passed, goals failed
   * - DRC with the density rules, LVS
     - pass, pass
     - pass, pass
   * - record (figures within 2% of ``runs/signoff.csv``)
     - pass, 17 figures
     - pass, 18 figures
   * - Setup / hold slack (ns)
     - +0.457 / +0.063
     - +0.069 / +0.063
   * - Release 1.4 (run release-5)
     - +0.080 / +0.063
     - +0.193 / +0.065
   * - Power (typical, workload)
     - 66.52 mW
     - 382.81 mW in all

.. code-block:: text

   SIGNOFF PASS fde_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fde_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.7148e+06 (at most 7e+06)

The top fails its release bars on the die area alone, which
``signoff/pending`` lists. The project's scripts after the sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Result
   * - four-state reset check, scan flush, equivalence
     - pass, 10 chains pass, both levels' final netlists equal the RTL
   * - layout checks (clock skew and slew, bank latency, TopMetal2 spacing,
       current density, pin grid)
     - pass; the floorplan check of the final layouts fails on utilization
       (80.4% and 73.6%, row flow-check-final)
   * - utilization at the floorplan (``make utilization``)
     - fails at 71.3% on the bank, after which it stopped without
       measuring the top; the top's 59.6% was measured on the same
       floorplan in run gates-1; row utilization
   * - flat timing
     - fails setup at slow func by 0.004 ns, row flat-timing; every other
       corner and mode passes
   * - crosstalk timing
     - fails setup at slow func (bank -0.019, top and flat -0.777 ns) and
       flat hold at slow shift (-0.090 ns), row crosstalk
   * - crosstalk noise
     - fails on 3 bank and up to 9 top data nets at the fast corner, row
       noise
   * - drop and currents with the banks' grids, power tables and their
       faults
     - pass

Every figure equals that of runs route-12, signoff-8, crosstalk-3, noise-2
and flat-8, and every failure is a row of ``signoff/pending``. The script
ended with ``signoff: some steps failed`` on those rows alone.
