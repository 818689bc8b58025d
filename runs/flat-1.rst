flat-1: flat timing of both levels
==================================

This run timed ``fde_top`` with its four banks expanded from the bank's final
netlist, with the top's parasitics and the bank's parasitics read once for
each of ``u_bank0`` to ``u_bank3``, at the slow and fast corners in both
modes. It ran as ``make flat-timing`` on 3 threads and took 44 s for the
eight sessions. The flow's own final timing of each level was read with the
same constraints. Every session that times the top with the bank's timing
view reproduces the flow's final figures of the top exactly (functional setup
+0.153 ns, hold +0.151 ns at slow and +0.096 ns at fast, shift setup
+8.207 ns).

The layouts are the final ones of run route-4, the first with the routed
ECO stage and shift-mode hold repair in the flow. Run flat-2 repeats this
run on the layouts of run route-5, which mend what it found. The flat run checks that
the top's final layout was built against the bank's timing view of this bank
SPEF before it starts. The files were:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - sha256 (first 12)
   * - ``build/flow/fde_top/6_final.v``
     - cc18d3feb9d2
   * - ``build/flow/fde_top/6_final.spef``
     - 11e625d92f87
   * - ``build/flow/fde_bank/6_final.v``
     - a1c224376314
   * - ``build/flow/fde_bank/6_final.spef``
     - 4b33d8be3c4b
   * - ``build/flow/fde_bank/fde_bank_slow.lib``
     - 2b5204962f22
   * - ``constraints/fde_top.shift.sdc``
     - 9c339ab0256d

Results
-------

Slack in ns. "Top view" is the top timed with the bank's timing model, as
its flow and sign-off see it. "Scan links" are the paths from a register into
a scan input (``SCD``), which are the chain links between the two clock trees
that Latchkey-FDE design review, DR-5, asks about.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner, mode
     - Top view setup
     - Top view hold
     - Flat setup
     - Flat hold
     - Flat register hold
     - Flat scan links hold
   * - slow, func
     - 0.153
     - 0.151
     - 0.153
     - 0.151
     - 0.151
     - 0.300
   * - slow, shift
     - 8.207
     - 0.151
     - 7.860
     - -1.264
     - -0.052
     - 0.300
   * - fast, func
     - 2.759
     - 0.096
     - 2.692
     - 0.069
     - 0.092
     - 0.105
   * - fast, shift
     - 12.178
     - 0.096
     - 8.911
     - -0.635
     - -0.136
     - 0.105

Functional mode closes flat at both corners, and no crossing path is near
the limit. The reset paths into the banks keep +2.184 ns of their one-period
budget at slow. The worst data paths across a bank edge at the slow corner
are the mask and the inverse words::

    u_crossbar.bank_mask_valid/Q -> u_bank3/mask_valid_q/D                setup  2.552
    u_bank1/u_ifft64.u_stage5.out_im[11]/Q -> u_crossbar.bwd_im1[11]/D    hold   0.638

and at the fast corner the same inverse words hold by 0.267 ns. The worst
setup path of the flat run is the top's own
``u_radix4_inv.u_cmul.sum_im[32]`` at +0.153 ns, so the banks add no worse
path. The scan links hold by 0.300 ns at slow and 0.105 ns at fast, so every
chain link between the two trees holds.

Shift-mode misses
-----------------

Shift mode fails flat, while the flow's own shift timing of each level
passes. The failing endpoints are all in the banks::

    check  start     level  end pin          endpoints     worst
    hold   port      bank   RESET_B                182    -1.264
    hold   port      bank   D                        4    -1.211
    hold   register  bank   D                       16    -0.052

The first two rows come from ``rst_n`` and ``ring_rst_n``, which the top's
shift constraints time at the pin with no delay, into the bank's reset pins
(``ring_rst_n -> u_bank0/u_ring_reset.stage2/RESET_B``) and into the first
stage of ``u_ring.u_ring_running``. The bank's timing view has no removal or
hold arc at its reset pins, so the top cannot see these paths, and the bank
times the same pins from its own mean clock arrival. The resets are held high
while the chains shift, so the misses do not disturb a shift, but the
constraints must say so before sign-off accepts them.

The third row is the functional ``D`` input of registers that move data from
the ring tree to the core tree inside a bank, such as
``u_bank2/u_ring.held_low[6] -> u_bank2/u_ring.offset[6]/D`` at -0.136 ns at
the fast corner (72 endpoints there). In shift mode both trees carry
``scan_clk`` from the top's two clock muxes, 0.4 ns apart at the fast
corner, while the
bank's own shift timing sees both clock pins switch together. ``D`` is not
sampled while ``scan_en`` is high, so the chains are safe, and the miss is
again one for the shift constraints, for example a hold false path to the
``D`` pins of the bank's ring-to-core registers.

Timing view accuracy
--------------------

Every bank pin was timed in both views. On the data pins the bank's timing
view agrees with the flat netlist within 9 ps at slow and 7 ps at fast, in
both modes. On the reset pins it is optimistic:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin (setup at slow, func)
     - Top view
     - Flat
     - Difference
   * - ``u_bank0/rst_n``
     - 3.566
     - 2.184
     - -1.382
   * - ``u_bank0/ring_rst_n``
     - 6.328
     - 4.623
     - -1.705

The model turns each reset pin into a setup check against the bank's clock
pin, and that check already takes off the bank's own clock insertion (1.447
ns at slow). The top times its resets with ``set_max_delay
-ignore_clock_latency``, so in the flat netlist the credit is gone and the
path runs on to the ``RESET_B`` pins. The flat figure is the one to use. At
the fast corner the gap is 0.7 ns, and in shift mode up to 2.3 ns.

The port budgets of the top count from the mean clock arrival of the
registers that the timer sees. In the flat run the bank registers count too,
which moved the reference from 2.821 ns to 2.562 ns at slow and changed the
port slacks by up to 0.31 ns (``cor_*`` setup 2.303 against 1.992). All
port paths still meet.

Earlier layouts
---------------

A first flat run on the route-3 layouts, before the routed ECO stage, found
the same structure with larger misses. Those figures were taken before the
pairing check existed, so the bank netlist may have been one rebuild newer
than the top's view of it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flat figure
     - route-3 slow
     - now slow
     - route-3 fast
     - now fast
   * - func setup
     - -0.027
     - 0.153
     - 2.533
     - 2.692
   * - func hold
     - -0.781
     - 0.151
     - -0.255
     - 0.069
   * - shift hold
     - -5.432
     - -1.264
     - -2.300
     - -0.635
   * - shift register hold
     - -0.801
     - -0.052
     - -0.219
     - -0.136

The functional hold miss of route-3 was at ``scan_in[7]`` and the ADC
inputs. That top's own registers had a mean clock arrival of 4.147 ns and
all registers together 3.047 ns, so the flat run set the port budgets
1.1 ns earlier than the top's sign-off did. The setup miss was the bank's
own ``u_median.stage_one[24][4]`` at -0.027 ns.

Checks that failed on purpose
-----------------------------

Each check of the target was run once on a bad input and stopped the run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Message
   * - the top's SPEF given as the bank's (``make flat-timing FLAT_BANK_SPEF=...``)
     - ``flow: the bank's timing views in build/flow were not written from this bank SPEF``
   * - the same file given to the script
     - ``build/flat/inputs/top.spef is a SPEF of 'fde_top', not of fde_bank``
   * - the bank SPEF with every fiftieth net removed
     - ``3888 loaded drivers have no parasitics and 0 have them in part``
   * - the top netlist without ``u_bank3``
     - ``bank instances are 'u_bank0 u_bank1 u_bank2', expected 'u_bank0 u_bank1 u_bank2 u_bank3'``
   * - a missing bank netlist
     - ``missing input build/flat/bad/missing.v (FLAT_BANK_NETLIST)``

Not checked
-----------

The typical corner was not timed flat. Both corners use the flow's one
extraction, with coupling counted as ground, so crosstalk is not in the
figures. The flat run measures no slew, capacitance or fanout, and no clock
pin slew. Only the bank's exceptions between its own cells are carried over
(the median network's multicycle paths). Every other bank exception names a
port or a clock, which the top's constraints cover from outside. The top's
timing views written by ``make handoff`` are functional mode only, like the
bank's.

The annotation check found 13 clock leaf buffers at the top and 7 in each
bank that drive no pin. They carry no wire and were counted apart. The cause
was not traced.
