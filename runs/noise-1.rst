Run noise-1: crosstalk glitches of releases 1.3 and 1.4
=======================================================

``make noise`` gives every net of both levels the glitch that its
aggressors couple onto it while it is quiet, summed over the aggressors
whose switching windows meet, at three corners and in both modes, against
the least DC noise margin of the kit's cells, 420.7 mV (``make
noise-margin``, ``nand2_1`` at the slow corner). The model and the classes
are in the noise document.

On the release 1.3 layouts (run route-10) 38 to 241 nets of the bank and
44 to 165 of the top were over the threshold, the most at the fast corner,
whose sharp edges bring each peak near its share of coupled capacitance
times the supply. The worst were weak drivers on long nets (the bank's
``_20257_``, an ``a22oi_1``, at 711 mV) and the top's north port nets,
coupled to each other over 900 um (``scan_out[0]`` at 839 mV).

Release 1.4 routes the port nets spread, sizes the weak drivers of long
nets, and repairs the glitches on the routed layout in up to three passes:
each net over the threshold at any corner takes a stronger driver where that
clears it, and is otherwise routed again at twice the least spacing.

.. list-table:: Nets taken by each pass of the flow's glitch repair
   :header-rows: 1

   * - Level
     - Pass 1
     - Pass 2
     - Pass 3
   * - fde_bank
     - 214 (2 sized)
     - 44 (3 sized)
     - 8
   * - fde_top
     - 112 (12 sized)
     - 12
     - 4

.. list-table:: Nets over 420.7 mV, functional mode (worst glitch)
   :header-rows: 1

   * - Level, corner
     - Release 1.3
     - Release 1.4
   * - bank, slow
     - 38
     - 0 (370.8 mV)
   * - bank, typical
     - 142
     - 0 (407.0 mV)
   * - bank, fast
     - 241
     - 1 (443.3 mV)
   * - top, slow
     - 44
     - 0 (392.0 mV)
   * - top, typical
     - 117
     - 1 (433.5 mV)
   * - top, fast
     - 165
     - 2, 3 in shift mode (459.8 mV)

No net of the classes that timing can't absorb is over the threshold at any
corner in either mode. Their worst glitches at the fast corner are 329.6 mV
on the bank's clock trees, 270.5 mV on its resets, 402.5 mV on ``scan_en``,
346.5 mV on clock-gate enables, 168.3 mV on SRAM controls and 127.8 mV on
synchronizer inputs; at the top 310.3, 281.4, 264.2, 246.4, 195.9 and
98.6 mV.

Four data nets stay over after the third pass: the bank's ``net2789``
(a ``buf_8``, 443.3 mV at the fast corner) and the top's ``_11670_``,
``_11685_`` and ``_11696_`` (each an ``o21ai_1`` with 4.5 kOhm of holding
resistance and no larger size, 421.7 to 459.8 mV). Routing the last pass's
nets again put these beside new neighbours. They are listed in
``signoff/pending`` as the miss ``noise``.
