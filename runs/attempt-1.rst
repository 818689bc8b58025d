attempt-1: copy registers as plain flops on the scan chains
===========================================================

This attempt changed the scan structure alone, on the frozen RTL (commit
511c35b) and the outline of that time, and was judged at the floorplan,
outline derivation and placement of both levels, with four threads. The
routed flow and the scan flush were run on it too.

Argument
--------

Run area-1 shows the transforms' delay lines at 3,008 flops a bank, 27% of
its cell area. Each bit of a delay line is a shift register on one gated
clock, and every clock gate passes ``scan_clk`` while ``scan_en`` is high,
so the line shifts in shift mode as a chain does. Only its head needs a
scan multiplexer. A scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2) costs
14.5 um2 more than the plain one (``sg13g2_dfrbpq_1``, 49.0 um2).

Change
------

* After the floorplan, ``scan_swap`` leaves a flop plain when its D pin is
  driven only by the Q of another flop that has a scan twin, that Q net has
  this one load and no port, and both share one clock net. It writes the
  count to ``reports/scan_plain.rpt``.
* The stitcher keeps each such group whole, in shift order, entered at its
  head's SCD. No chain or chain part starts on a plain flop, and the lockup
  latch between the ``clk`` and ``ring_clk`` parts stays.
* The floorplan check traces chains through plain D pins, across buffers,
  delay cells and inverter pairs, and fails where a plain flop's D is not
  its predecessor's Q or its clock differs. ``make flow-check-chain-fault``
  shows both failures on a copy of the bank's final layout.
* The scan flush traces the same links, and ``make scan-fault`` now also
  cuts a link inside a plain delay line.
* ``make outline`` counts plain flops at their own area (``--plain-flops``).

Plain flops
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Level
     - Scan
     - Plain
     - Plain registers
   * - ``fde_bank``
     - 2,853
     - 2,584
     - 1,824 of the 2,016 delay-line flops of ``u_ifft64``, 736 of the 992
       of ``u_fft64``, ``u_median.median_power`` (15), one bin store
       register and the second stages of the eight synchronizers
   * - ``fde_top``
     - 2,380
     - 950
     - 937 flag-history flops of ``u_mask``, five crossbar copies and the
       second stages of the eight synchronizers

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - every flop a scan flop
     - plain followers
   * - Bank cell area at floorplan / placed (um2)
     - 673,353 / 709,244
     - 635,846 / 682,996
   * - Top cell area at floorplan / placed (um2)
     - 576,531 / 624,544
     - 562,742 / 618,531
   * - Placed utilization, bank / top
     - 65.9% / 66.5%
     - 63.4% / 65.9%
   * - Placed setup, bank / top, func (ns)
     - +0.135 / +0.051
     - +0.156 / +0.189
   * - Placed hold before repair, bank / top, func (ns)
     - -0.568 / -0.653
     - -0.591 / -0.669
   * - Final setup, bank / top (ns)
     - +0.301 / +0.278
     - +0.327 / +0.269
   * - Final hold at fast, bank / top (ns)
     - 0.098 / 0.096
     - 0.085 / 0.096
   * - Bank cell area after routing (um2)
     - 730,006
     - 721,057
   * - Die area derived, with the side halos of attempt-3 (mm2)
     - 8.505
     - 8.246

Shift mode was not reported at placement by this run's flow. After routing
both levels met hold in shift mode at both corners (bank 0.219 ns slow,
0.085 ns fast; top 0.227 ns and 0.096 ns). The chain check, the scan flush
(10 runs at 3_place and at 6_final, two-state and four-state) and the
equivalence proofs of both levels passed.

Diagnosis
---------

The placed bank kept only 26,248 um2 of the 37,507 um2 on paper, and the
routed bank 8,949 um2. Two flow settings took the rest:

* Reset ties were shared only between scan flops, so each plain flop kept
  a tie cell of its own, 1,986 more in the bank (about 14,400 um2). The
  placement now shares ties between plain and scan flops alike.
* A plain flop needs about 60 ps more hold at D than a scan flop, and the
  clock tree stage repaired hold with a 0.1 ns margin, so it put a buffer
  between Q and D on 2,464 of the 2,560 plain delay-line flops (about
  17,000 um2). With the margin at 0 it placed fewer hold buffers than the
  baseline. The margin is now 0.05 ns, since the routed stages repair hold
  again on extracted wires.

1,114 bank followers end up on another clock leaf than their predecessor
once the tree is built. Their hold is timed like any other path and met in
both modes at both corners.
