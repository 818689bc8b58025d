Run crosstalk-4: the crosstalk repair on the layouts with antenna diodes
=====================================================================

Commit e986e8f, whose only change of the flow after release 1.5 is the
antenna guard of ``flow/lib/antenna.tcl``, left the bank's setup with
crosstalk windows at the slow corner in the functional mode at -0.231 ns
over 108 ends, all in the inverse transform ``u_ifft64`` (release 1.5:
-0.019 ns on one end), and one bank and 16 top nets over the glitch margin
(release 1.5: 3 and 9). This run records the trial builds that found why,
and the flow that commit 124efbf takes from them.

Bank trials from one clock tree
-------------------------------

Each trial copied the build folder of run signoff-9 (commit e986e8f) and
rebuilt the bank from its routing stage, on the clock tree of e986e8f, in a
scratch clone at 4 threads; the trial that the flow takes gave the same
final DEF at 8 threads, byte for byte. Each final layout was timed in the
bank view of ``flow/lib/crosstalk.tcl`` at the slow corner in the
functional mode, as ``make crosstalk`` times it. In all but the first row
the antenna guard places no diode beside the gates far from their drivers
and puts metal bridges where the routed wires bring a gate to half the
limit (doc/checks.rst, section Antenna ratios): 500 diodes before routing
in place of 2,786.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - grounded after the routed ECO (ns)
     - crosstalk round 2 begins at (ns)
     - final grounded (ns)
     - final with windows (ns)
   * - e986e8f (run signoff-9)
     - +0.417
     - -0.434
     - +0.417
     - -0.231
   * - A: the guard's diodes for hidden wires alone, bridges
     - +0.236
     - -0.734
     - +0.230
     - -0.583
   * - A, with the first crosstalk round's hold repair left out
     - +0.274
     - -0.687
     - +0.268
     - -0.495
   * - A, with the routed ECO's setup margin 0.5 ns in place of 0.23
     - +0.236
     - -0.734
     - +0.230
     - -0.583
   * - B: A, with the crosstalk rounds sizing against setup and adding no
       buffers
     - +0.450
     - -0.023
     - +0.450
     - -0.061
   * - B, with a third crosstalk round
     - +0.450
     - -0.023
     - +0.450
     - -0.060
   * - C: B, each glitch pass also sizing against setup with crosstalk and
       mending hold at no margin (the flow)
     - +0.450
     - -0.023
     - +0.377
     - **+0.005**
   * - C, with buffers in the glitch passes' setup repair
     - +0.450
     - -0.023
     - +0.449
     - -0.049

In trial A the first crosstalk round reported its setup met with 811
buffers and 752 sizings, and the second round began at -0.734 ns: a
buffer's new nets are timed without wires until they are routed, so the
repair counts them free of the couplings that routing gives them. Sizing
keeps the extracted couplings; in trial B the first round reached
-0.059 ns with 1,036 sizings and 28 buffers, and the grounded setup after
the ECO rose from +0.236 to +0.450 ns. The ends left behind are chains of
``a22oi_1`` and ``o21ai_1`` cells, which have no larger size, into
``u_ifft64.u_stage1`` (worst ``u_schedule.mask_cycle[3]`` to
``u_stage1.out_im[7]``, whose last ``o21ai_1`` drives 30 fF at a 0.50 ns
slew); across the glitch passes of trial C they moved between -0.019 and
-0.066 ns in the flow's own timing, and each pass sized them again.

Repairs tried on one pass of e986e8f's bank layout (its second glitch
pass, at -0.247 ns with windows) and not taken:

- the same pass with setup repair against crosstalk at the default price
  of area: 12 sizings, -0.344 ns after the pass, whose 150 hold buffers at
  the crosstalk repair's 0.02 ns margin cost 0.08 ns on their own (-0.228
  without them); at 10 or 30 times the price of area, or closing the
  reachable ends, 21 sizings and the same slack;
- spreading the nets of every path under the margin whose late coupling
  adds 5 fF or more (83 nets) or 2 fF or more (237 nets) at twice the least
  spacing: -0.383 and -0.585 ns;
- the routed repair under the router's own coupling forecast
  (``set_signoff_aim -coupling 2``), 1 and 3 rounds: the forecast went from
  -0.113 to +0.023 and +0.065 ns, the windows stayed at -0.245 ns;
- rebuilding logic (``-remap``): no cone rebuilt.

Top trials
----------

The top was rebuilt from its floorplan on trial C's bank, the flow of
trial C at both levels, in a scratch clone at 8 threads, and timed in the
top view of ``flow/lib/crosstalk.tcl`` at the slow corner in the functional
mode. Its worst ends are the forward radix-4 stage's additions and
products, ripple chains of ``a22oi_1`` and ``o21ai_1`` (at e986e8f
``u_radix4_fwd.read_word[18]`` to ``diff_bd_re[15]``, -0.455 ns).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - crosstalk round 2 begins at (ns)
     - after each glitch pass (ns)
     - final with windows (ns)
   * - e986e8f (run signoff-9)
     - -0.507
     -
     - -0.455
   * - D: sizing alone, as the bank
     - -0.669
     - stopped after the second pass
     -
   * - E: buffers allowed, where the repair finds they pay
     - -0.643
     - -0.522, -0.511, -0.480, -0.492, -0.479
     - -0.479
   * - E, with the routed ECO's setup margin 0.6 ns in place of 0.36
     - -0.704
     - stopped
     -
   * - E, with area priced at a tenth of the default in the crosstalk
       rounds
     - -0.873
     - stopped
     -
   * - E, with a buffer in each glitch pass beside the driver of every
       data pin under the margin that an edge over 0.3 ns reaches behind a
       cell with no larger size (51 pins in the first pass)
     - -0.643
     - -1.172 and -0.889 before the second and third passes in the
       flow's own timing, 67 nets over the glitch threshold in the third
     - stopped

In trial E the first round tried 3,841 buffers with 5,034 sizings, which
took the repair's own worst from -0.626 to -0.579 ns for 0.6% of area, and
took them back; it kept 71 sizings, and the glitch passes sized some 10
cells each. Trial E meets every other session with crosstalk (hold least
+0.008 ns at the fast corner), has no bank net over the glitch margin and
one top net at the typical and fast corners (437.6 mV).

On trial E's last glitch pass, three edits of one pass were timed the same
way: a buffer beside the driver of each data pin under the margin that an
edge over 0.3 ns reaches behind a cell with no larger size (44 pins, the
worst ``u_radix4_fwd.mult_re[14]`` behind a ``nand4_1`` at 0.50 ns):
-0.456 ns; setup repair with pin swaps and logic rebuilding allowed: no
change made, -0.480 ns after routing; both together, with the pass's hold
repair: -0.501 ns. The spread between the two runs with the same 44
buffers is the routing's own, about 0.05 ns at these ends. Taken into every
glitch pass, the same buffers made the top worse (the last row of the
table), and the flow has none.

The flow that commit 124efbf built at the top carried those buffers; the
commit after it takes them out, and its flow is that of trial E at both
levels (its files differ from the trial's in comments alone).
