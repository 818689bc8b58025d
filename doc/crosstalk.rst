Crosstalk timing
================

Sign-off times each level on its extracted parasitics with every coupling
capacitance counted as capacitance to ground. The crosstalk analysis keeps
the same extraction and times ``fde_bank``, ``fde_top`` (with the bank's
timing view) and the flat design (both levels, every bank expanded) with the
couplings counted as switching neighbours, at the slow, typical and fast
corners in both modes. A neighbour counts as switching where its timing
window overlaps the victim's. The 5% derates and the 200 ps setup and 50 ps hold
uncertainty of the constraints stay as they are.


Method
------

Each session reads one corner's Liberty views, the netlists and the
extraction of that corner with its couplings kept, and the mode's SDC, as
flat timing does: the SPEF headers are checked for design and capacitance
unit, every loaded driver must be annotated, the flat view counts the top's
own registers for its port budgets, and the bank's exceptions are applied to
each instance. The session then times the same design in several states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - What is timed
   * - grounded
     - every coupling as capacitance to ground, as sign-off counts it
   * - identity
     - the rewritten extraction with both factors 1
   * - windows
     - the rewritten extraction with the window factors, the result that is
       judged
   * - aim
     - ``set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0
       -pins 0 -cover 1``, reported as a forecast only
   * - miller
     - every coupling doubled on late timing and removed on early timing
       (``read_spef -max -coupling_reduction_factor 2`` and ``-min ... 0``),
       reported as a bound

Switching windows are taken from the grounded timing.
``flow/lib/crosstalk_windows.tcl`` defines ``crosstalk_write_windows``, which
writes one line per driven net with its kind and its window in ns. The
window runs from the least early arrival to the greatest late arrival plus
the late slew at the driver's output, over both edges and every scene of the
session. A loaded net without a leaf driver (a port net inside a partition
in the flat view) takes its loads' arrivals instead.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Net
   * - clock
     - a net of the fastest clocks' trees, which counts as switching at
       every time against other nets and in step with the nets of its own
       tree
   * - window
     - launched by the fastest clocks alone (``clk`` in the functional mode,
       ``scan_clk`` in shift), with a window shorter than their period
   * - quiet
     - no arrival at all, such as ``scan_en`` and ``test_mode`` under case
       analysis and tie nets
   * - always
     - any other clock in its clock domains (``ring_clk``), no clock at all,
       only some edges timed, or a window of a period or more

``scripts/crosstalk_spef.py`` then rewrites every extraction of the view, one
pair of files for each bank instance in the flat view, with its windows
looked up under the instance's prefix. Each coupling becomes a capacitance
to ground at its own node on each of its two nets. On the late file it is
doubled where the aggressor's window overlaps the victim's, compared modulo
the period, and on the early file it is removed there. Elsewhere, and
wherever the aggressor or the victim is quiet, it keeps its value. Two nets
of one clock tree switch in the same direction together, so their coupling
also keeps its value. A net
with kind always overlaps every net that is not quiet. A coupling that only
one net lists is added to the other net's ground capacitances, so every
coupling counts once for each victim. The header and the resistances are
kept, and each net's total is changed by what its own side gained or lost.
The late file is read with ``read_spef -max`` and the early file with
``-min``, with ``-path`` for a bank instance, and the design is timed again.

The script fails on an unparsed line, a driven net without a window, a
coupling node on no net and a file without nets. Beside each rewritten pair
it writes a table of every coupled net with its coupling, the share of it
that overlaps, and its late and early change in fF.

The identity state must give the grounded setup and hold slack and their
totals within 1 ps, or the session fails. The rewrite prints six digits as
the extraction does, so rounding alone can move them. On the release 1.3
and 1.4 layouts they were equal to the printed 0.1 ps.

A factor of 2 is the physical bound of a Miller capacitance for an
aggressor that switches opposite to the victim with an equal slew, and 0 for
one that switches the same way. The windows state therefore stays within the
miller state, which counts every coupling that way. The aim is kept as a
forecast of what the router's own optimization sees, because it does not
read the extracted couplings at all: its figures are the same with and
without ``read_spef -keep_capacitive_coupling``, and it pushes a net that has
no extracted coupling.


What it leaves out
------------------

* No delta delay is computed from waveforms. A coupling is a grounded
  capacitance times 2, 1 or 0, which bounds the effect for equal slews but
  not for a fast aggressor on a slow victim.
* The windows are taken once, from the grounded timing, and are not widened
  by the crosstalk they cause and timed again.
* A window is one span over both edges, and a clock net counts at every
  time, so a net with a wide spread between early and late arrivals
  overlaps most of its neighbours. About 80% of the bank's coupling falls
  between overlapping windows.
* The direction of an aggressor's edge is not known, so every overlapping
  aggressor counts as switching against the victim, except between nets of
  one clock tree.
* Nets on ``ring_clk`` are always switching for the core's nets, because the
  two clocks are asynchronous.
* The fast corner's windows are its own, the slow corner's its own. The
  sessions time one scene each, so a window does not span the corners.
* Glitches (noise on quiet victims) are not analysed.
* Stage delays are not reported through the bank's timing model or through
  an SRAM.


Crosstalk in the flow
---------------------

The flow takes crosstalk at its causes in four steps, each found from the
tables of run crosstalk-1.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Step
     - What it does
     - Where
   * - clock trunk rule
     - every clock net above the registers and SRAMs, and every leaf net
       whose pins spread over 150 um, is routed at three times the least
       spacing on Metal2 to Metal5 and twice on TopMetal1, in place of the
       tree builder's own rule on half of the levels
     - ``flow/lib/cts.tcl``
   * - weak drivers
     - the X1 driver of every net whose pins spread over 200 um takes size 4,
       or 2, before global routing
     - ``flow/lib/route.tcl``
   * - port and bank pin nets
     - the top's port nets and the nets at the banks' pins are routed at
       twice the least spacing
     - ``flow/fde_top/eco.tcl``
   * - routed repair
     - two rounds of the routed ECO time the extracted wires with the
       window factors at both corners, repair setup (the bank by sizing
       alone, the top with buffers where they pay) and buffer against hold,
       and route and extract the touched nets again; each pass of the
       glitch repair times the layout it reads the same way, repairs setup
       again and buffers the ends that miss hold
     - ``flow/lib/crosstalk_repair.tcl``, ``flow/lib/noise_eco.tcl``

The global router sets a net's spacing rule aside where it would overflow
a gcell (``GRT-0273``), so 371 of the top's 449 port and bank pin nets get
global routes at the least spacing in the channel between the banks, and
the rule is not claimed there. ``make spacing-rules`` counts the nets that
keep each rule after global and after detailed routing: in run route-12
every clock trunk net keeps its rule at both levels but one top net, which
tapers 19.3 um, and the detailed router keeps the port rule on every path
of 763 of the 840 nets that carry it at the end. Spreading every net of over
40 fF of coupling after routing was tried at both levels and left out: it
left 6,368 routing violations in the bank and gained less than the repair
at the top.

The setup repair against crosstalk takes no buffers. A buffer's new nets
are timed without wires until they are routed, so the repair counts them
free of the couplings that routing then gives them: on the bank's layout
with the antenna guard of commit e986e8f and without its far-sink diodes,
the first round reached +0.031 ns with 811 buffers and 752 sizings, and the
second began at -0.734 ns. Sizing keeps the extracted couplings, and alone
it reached -0.059 ns in the first round, the second began at -0.023 ns and
the grounded setup after the ECO rose from +0.236 to +0.450 ns (trial
builds of the bank from the same clock tree). What sizing cannot mend are
chains of ``a22oi_1`` and ``o21ai_1``, which have no larger size: the
inverse transform's ends behind them moved between -0.019 and -0.066 ns
over the passes of the glitch repair, each of which sizes again. At the
top the repair kept no buffer either, and its worst ends are the forward
radix-4 stage's ripple additions and products of the same cells, which the
routing alone moves by about 0.05 ns between builds (run crosstalk-4).


What limits the setup
---------------------

Each session writes every setup end that the windows leave negative to
``violators.tsv``, and ``make detours`` compares every routed signal net's
length with the half perimeter of its pins (``flow/lib/detours.tcl``,
``DETOURS_STAGE`` and ``DETOURS_EXCESS`` choose the stage and the excess
that counts, 6_final and 300 um by default). On a globally routed database
it measures the route guides, so that a floorplan can be judged before
detailed routing.

In release 1.4 (run place-4) 276 of the bank's 392 negative ends were the
median's sort and merge registers, whose nets went round the lower SRAM row
(209 bank nets over 300 um beyond their half perimeter). Release 1.5 draws
the bank's floorplan from its data flow (doc/floorplan.rst, section Bank
data flow), which takes the bank to 25 such nets and its wire from 1.280 to
1.094 times the half perimeter, and cuts the paths that were long chains of
logic in RTL (doc/design_review.rst, rows BP-1, BP-4 and TP-1 to TP-4). In
run crosstalk-3 the bank keeps one negative end, at -0.019 ns
(``u_fft64.frame_cycle[1]`` to ``u_fft64.multiplicand_im[14]``). The top's
250 negative ends are the synthesis window multiply from one sample
register into the multipliers of all four overlap macros (128 ends, down to
-0.777 ns), the inverse radix-4 stage's output additions (33) and the
twiddle multipliers of ``fde_cmul`` (75), whose products take the whole
cycle. A cut in ``fde_cmul`` or in the inverse stage needs a cycle that the
specification's latency table does not leave, and a two-stage window
multiply routed worse.

On the layouts of commit 7386a6a (run signoff-10) the bank has no negative
end, and the top's 429 are the synthesis window multiply (156), the
inverse radix-4 stage (124), the forward one (82) and the analysis window
(67), down to -0.479 ns on the forward stage's ripple additions and
products (``u_radix4_fwd.diff_ac_re[1]`` to ``u_radix4_fwd.mult_re[14]``).


Targets
-------

Setup and hold slack in the windows state must not be negative at any
corner and mode, at both levels and flat. ``make crosstalk`` exits with 1 on
a negative slack there, on a failed session or rewrite, on an identity state
that differs, and on a missing report section, table or summary.


Running it
----------

Run the analysis on the final layouts of the build folder, or name another
one:

.. code-block:: shell

   make crosstalk
   make crosstalk CROSSTALK_SOURCE=/path/to/flow

The inputs are copied to ``$(BUILD)/crosstalk/inputs`` and checked against
the bank's views stamp, as for flat timing. Every session writes
``paths.rpt`` (worst paths of each state), ``windows.tsv`` (the window of
every driven net), ``windows.N.nets.tsv`` (the coupling table of the N-th
rewritten extraction), ``nets.tsv`` (late and early stage delay of every
net, grounded and with crosstalk), ``clocks.tsv``
(clock arrival at every register clock pin), ``violators.tsv`` (every
negative setup end in the windows state) and ``summary.txt`` under
``$(BUILD)/crosstalk/VIEW_CORNER_MODE``, and ``times.txt`` holds each
session's run time. ``scripts/crosstalk_summary.py`` then writes
``tables.txt``:

* worst setup and hold slack of every state, view, corner and mode
* worst paths with and without crosstalk
* each level's coupling share of net capacitance in bins, and every net
  above 30% with its driver, routed length and largest aggressor
* the 20 nets whose stage delay moves most, late at the slow corner and
  early at the fast corner, with their largest aggressors
* every clock net with its rule, coupling share and largest aggressors,
  and the spread of clock arrival at register clock pins
* routed segments of top-level nets inside a bank outline

The stage of a net runs from the latest arrival at its driver's inputs (the
clock pin of a register) to the latest arrival at its loads. Only its change
is meaningful, because registers reached by a ``-ignore_clock_latency``
exception mix arrivals with and without clock latency.


Test case
---------

``tests/cases/crosstalk/make_case.py`` writes a small layout of two 800 um
nets in one row, each driven by ``sg13g2_inv_1`` from a toggle flop, and
``tests/cases/crosstalk/case.tcl`` places, routes and extracts it. The
``near`` variant has the aggressor switch with the victim. ``make
crosstalk-case`` times it and fails unless the windows state delays the
victim by at least 0.1 ns and by no more than the miller state.

``make crosstalk-case-fault`` runs the same check on two variants that must
fail it: ``late``, where the aggressor switches half a period away from the
victim, so that the windows are disjoint, and ``far``, where it runs 30 rows
away and no coupling is extracted.

``make crosstalk-spef-fault`` takes the ``near`` case and its windows and
checks that the rewrite fails on an unparsed line, a driven net without a
window, a windows file of another period and an empty SPEF. It also removes
the victim's couplings from its own net, leaving them on the aggressor's
side only, and requires the same coupling table as the case itself.

The victim's late arrival at its capture flop was:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Variant
     - Grounded arrival (ns)
     - Windows
     - Miller
     - Aim
   * - near
     - 0.9857
     - +0.2338
     - +0.2376
     - +0.7217
   * - late
     - 0.9857
     - +0.0007
     - +0.2376
     - +0.1084
   * - far
     - 0.8601
     - +0.0038
     - +0.0038
     - +0.4762
