attempt-2: twiddle multipliers with three multiplications
==========================================================

This attempt changed the RTL of ``fde_cmul`` alone (commit 2ba91d8) and was
judged at synthesis, outline derivation and placement of both levels on the
frozen outline, with four threads. The baseline is the same tree with the
four-product multiplier, run the same way.

Argument
--------

Run area-1 shows the ten twiddle multipliers at about 60,000 um2 each, 17%
of all cell area, and each forms four 16 x 16 products per use. The
three-multiplication form k1 = w_re (x_re + x_im), k2 = x_re (w_im - w_re),
k3 = x_im (w_re + w_im), with real part k1 - k3 and imaginary part k1 + k2,
gives the same integers, so the rounding, the saturation, the three-cycle
latency and the ports stay as they are. The pre-sums are 17 bits wide,
because two inputs of -32768 overflow 16 bits, and the products 33 bits.
All three pre-sums sit in the product cycle. Forming the twiddle sums at
the ROM's output register instead was measured too: the multiplier fell to
49,079 um2 but the ROM grew from 7,323 to 12,213 um2, about 2,000 um2
worse a pair.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - four products
     - three products
   * - Bank synthesis: area / cells / registers
     - 1,028,759 / 42,005 / 5,437
     - 1,026,369 / 41,816 / 5,379
   * - Top synthesis: area / cells / registers
     - 1,490,735 / 41,322 / 3,330
     - 1,468,603 / 39,647 / 3,272
   * - Twiddle multiplier, area table (um2): ``u_fft64`` / ``u_ifft64``
     - 60,413 / 60,037
     - 51,924 / 52,120
   * - Twiddle multiplier, area table (um2): ``u_radix4_fwd`` / ``u_radix4_inv``
     - 60,358 / 61,532
     - 58,527 / 61,473
   * - Die area derived (mm2)
     - 8.582
     - 8.529
   * - Placed setup, bank / top (ns)
     - +0.156 / +0.195
     - +0.080 / +0.162
   * - Placed hold before repair, bank / top (ns)
     - -0.591 / -0.653
     - -0.449 / -0.673
   * - Bank after the routed ECO, setup at sign-off's extraction (ns)
     - +0.045
     - +0.006

Synthesis areas are of the flat netlists, with plain flops. The placed
figures are at the slow corner on ideal clocks, func mode. Shift mode was
not reported by this run's placement.

The form is bit-exact: the unit bench ``tests/cmul`` (``make cmul-unit``)
compares the multiplier with the four-product arithmetic over every edge
value against every other, the rounding ties, each of the 256 ROM twiddles
against the edge data and 1.3 million random pairs, with and without gaps
between uses, and fails on a copy with the rounding constant changed. The
top-level bench (12 runs), the unit benches and the equivalence proofs of
both placed netlists passed.

Decision
--------

The saving is about a tenth of what the share suggested. Synthesis
upsizes the new pre-adder paths for timing, so the instances saved between
59 and 8,489 um2 and the die 0.053 mm2 (0.6%). The data pre-adder lengthens the product cycle: the
bank's product stage kept about 0.10 ns after placement repair against 0.32
to 0.37 ns before, and after the routed ECO the bank kept 0.006 ns against
0.045 ns. The system bench also cannot see three of the new structure's
mutants (a 16-bit twiddle sum or difference and a 32-bit k1 change no
output, because no ROM twiddle exceeds 23,170 in magnitude), which only the
unit bench kills. The gain does not pay for the lost margin, so the
four-product multiplier is kept, and the unit bench stays as a test of it.
