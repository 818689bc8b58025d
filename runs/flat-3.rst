flat-3: both levels timed together at three corners
====================================================

``make flat-timing FLAT_THREADS=4`` timed the final layouts of run route-6
with the four banks expanded, at slow, typical and fast in func and shift,
each corner in a session of its own on both levels' parasitics of that
corner (the SPEF with the capacitance scaled by 1.12, 1 and 0.88). Each
corner and mode runs the top alone with the bank's timing view first
(abstract) and then flat.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner, mode
     - setup
     - hold
     - into a bank, setup
     - into a bank, hold
     - out of a bank, setup
     - out of a bank, hold
   * - slow, func
     - 0.039
     - 0.199
     - 1.471
     - 1.155
     - 3.986
     - 0.779
   * - slow, shift
     - 8.172
     - 0.213
     - 14.955
     - 1.155
     - 9.085
     - 0.779
   * - typical, func
     - 2.156
     - 0.100
     - 3.402
     - 0.663
     - 4.956
     - 0.422
   * - typical, shift
     - 8.671
     - 0.121
     - 16.886
     - 0.663
     - 11.343
     - 0.422
   * - fast, func
     - 2.715
     - 0.038
     - 4.501
     - 0.396
     - 5.464
     - 0.226
   * - fast, shift
     - 8.973
     - 0.001
     - 17.985
     - 0.396
     - 12.603
     - 0.226

Slack in ns of the flat view. Shift mode has no recovery or removal check,
since the resets are held high. Worst paths across a bank boundary at the
slow corner in func::

    into, setup  1.471  u_synthesis.cor_i[1]/Q -> u_bank1/fwd_im_q[4]/SCD
    into, hold   1.155  u_crossbar.bank_fwd_im2[8]/Q -> u_bank2/fwd_im_q[8]/D
    out, setup   3.986  u_bank2/u_ifft64.u_stage5.out_im[11]/Q -> u_crossbar.bwd_im2[11]/D
    out, hold    0.779  u_bank0/u_ifft64.u_stage5.out_im[8]/Q -> u_crossbar.bwd_im0[8]/D

Two failures came first, and each was fixed at its cause:

* The first layout of route-6 missed hold by 0.035 ns in shift mode at fast
  on ring-to-core paths inside bank 0 (``u_ring.config_request`` to its
  synchronizer's first stage, whose D check the scan flop keeps in shift
  mode). The top had left the banks' ``ring_clk`` pins 0.113 ns ahead of
  their ``clk`` pins, within the 0.13 ns steps of the delay cells that trim
  the ring mux. The last steps now use plain buffers, and the pins stand
  0.014 ns apart.
* The flat view then missed hold by 0.110 ns from the ADC inputs in func
  mode, where the top alone met it. The top's SDC counts its port budgets
  from the mean clock arrival of the registers, and the expanded banks'
  registers moved that mean 0.33 ns earlier. The flat session now takes the
  mean over the top's own registers, as the top's sign-off does with the
  banks as macros (``flow/lib/flat_reference.tcl``).

The worst hold of the flat view, +0.001 ns in shift mode at fast, is such a
ring-to-core path inside a bank, where no register takes D while shifting.
Not timed: crosstalk, and the paths of banks 1 to 3 that the top does not
read (their ``flag_valid``, ``bwd_valid`` and ``bwd_start``).
