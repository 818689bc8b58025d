Run crosstalk-3: crosstalk timing of release 1.5
================================================

``make crosstalk`` timed the final layouts of run route-12 with the method
of doc/crosstalk.rst, unchanged from release 1.4: the couplings of the final
extraction count twice on late edges and not at all on early ones where the
two nets' switching windows overlap, and clock nets count as switching over
the whole period. The windows column judges a target. The aim and Miller
columns stand beside it as in run crosstalk-2 and judge nothing.

.. code-block:: text

   == worst slack (ns): S setup, H hold; grounded, windows (judged), aim (forecast, -coupling 2), miller (bound)
   view  corner mode   S ground S window    S aim S miller H ground H window    H aim H miller  verdict
   bank  slow  func      0.381   -0.019   -0.050   -0.105    0.218    0.147    0.186    0.119  FAIL
   bank  slow  shift     8.622    8.362    8.564    8.239    0.218    0.147    0.191    0.119  PASS
   bank  typ   func      2.020    1.737    1.689    1.706    0.120    0.093    0.047    0.081  PASS
   bank  typ   shift     9.047    8.896    8.974    8.826    0.120    0.093    0.055    0.081  PASS
   bank  fast  func      2.480    2.305    2.268    2.287    0.063    0.049   -0.018    0.029  PASS
   bank  fast  shift     9.291    9.200    9.224    9.156    0.063    0.037   -0.011    0.022  PASS
   top   slow  func     -0.004   -0.777   -0.583   -0.919    0.222    0.030   -0.448   -0.003  FAIL
   top   slow  shift     7.995    7.650    7.532    7.409    0.222    0.174    0.196    0.132  PASS
   top   typ   func      2.100    1.478    1.764    1.375    0.123    0.023   -0.334    0.005  PASS
   top   typ   shift    10.641   10.414   10.345   10.303    0.123    0.118    0.111    0.081  PASS
   top   fast  func      2.789    2.427    2.577    2.350    0.064    0.031   -0.200   -0.001  PASS
   top   fast  shift    12.117   11.976   11.901   11.910    0.064    0.055    0.060    0.001  PASS
   flat  slow  func     -0.004   -0.777   -0.504   -0.919    0.218    0.030   -0.448   -0.003  FAIL
   flat  slow  shift     7.994    7.449    7.277    7.065    0.218   -0.090    0.191   -0.294  FAIL
   flat  typ   func      2.100    1.478    1.774    1.375    0.120    0.023   -0.334    0.005  PASS
   flat  typ   shift     8.905    8.486    8.855    8.343    0.120    0.052    0.055   -0.066  PASS
   flat  fast  func      2.789    2.427    2.583    2.350    0.063    0.031   -0.200   -0.001  PASS
   flat  fast  shift     9.154    8.888    9.108    8.800    0.063    0.049   -0.011   -0.017  PASS
   

Against release 1.4 (run crosstalk-2) setup at the slow corner in the
functional mode rises from -0.903 to -0.019 ns in the bank, where one end is
left negative (``u_fft64.frame_cycle[1]`` to ``u_fft64.multiplicand_im[14]``,
against 392), and falls from -0.758 to -0.777 ns at the top and from -0.907
to -0.777 ns flat, with 250 and 262 negative ends against 411 and 2,079.
None of the bank's ends is a median register (276 in release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Group of the top's negative ends, slow func
     - Ends
     - Worst (ns)
   * - ``u_synthesis.sample`` to the window terms of the four macros
     - 128
     - -0.777 (to ``g_macro[2].term_im[8]``)
   * - the inverse radix-4 stage's output additions (``u_cmul.out_re`` to
       ``hold_p_re``, ``hold_r_re`` to ``write_data``)
     - 33
     - -0.522
   * - the twiddle multipliers' products behind ``u_crossbar.bwd_valid``,
       ``phase``, the operand registers and the twiddle ROMs, both radix-4
       stages
     - 75
     - -0.450
   * - the forward butterfly's new stage (``read_word`` to ``diff_ac_re``,
       ``diff_bd_re``)
     - 3
     - -0.254
   * - others (``hold_r_im`` to ``hold_q_re``, ``adc_valid``, one into the
       forward multiplier's operand)
     - 11
     - -0.19 or better

Every path that the RTL changes cut is off the list (review rows BP-1,
BP-4, TP-1, TP-2 and TP-4), and TP-3's butterfly keeps three ends of its new
stage. The top's worst paths are the window multiply from one sample
register into the multipliers of all four overlap macros, and the twiddle
multipliers of ``fde_cmul``, whose products take the whole cycle.

Hold with crosstalk is met in every session but flat at the slow corner in
shift mode, at -0.090 ns, from ``u_bank2/u_ring.config_acknowledge`` into
its ring_clk synchronizer's first stage (grounded +0.218 ns). In shift mode
both of the bank's clock pins come from ``scan_clk``, and with the clock
nets counted as switching the windows put the bank's ring_clk pin 0.77 ns
after its clk pin, against the 0.2 ns that the bank's hold repair allows
between them (``::shift_pin_skew``). Release 1.4's least hold with crosstalk
was +0.009 ns.

Not run: a refined method (waveforms or a timing window per edge), and the
fill's couplings, which sign-off's databases leave out.
