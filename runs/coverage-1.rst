Run coverage-1: coverage points missed at release 1.5
=====================================================

``signoff run signoff/fde_top.toml --only coverage`` and ``signoff run
signoff/fde_bank.toml --only coverage`` (signoff 1.6d) on the RTL of commit
c110aa5, which is the RTL of release 1.5. Both pass. The top's bench runs the
banks too, so its list holds the bank's points as well. The reasons are in
``doc/verification.rst``, section Unreachable lines.

.. code-block:: text

   fde_top   lines 99.814 % (3214 of 3220), branches 99.219 % (1016 of 1024)
   fde_bank  lines 100 % (1294 of 1294), branches 99.614 % (516 of 518)

   fde_top coverage/uncovered.txt:
   rtl/bank/fde_bank_schedule.v:107  fde_bank_schedule  else       end else if (sweep) begin
   rtl/bank/fde_ifft64_stage.v:40    fde_ifft64_stage   cond_then  assign y_re = (butterfly && rotate) ? ((in_im == 16'h8000) ? 16'h7fff : (16'h0000 - in_im)) : in_re;
   rtl/top/fde_analysis.v:231        fde_analysis       elsif      if (value > 19'sd32767)
   rtl/top/fde_analysis.v:233        fde_analysis       if         else if (value < -19'sd32768)
   rtl/top/fde_synthesis.v:374       fde_synthesis      if         if (rounded[16] != rounded[15])
   rtl/top/fde_synthesis.v:375       fde_synthesis      cond_then  scale = rounded[16] ? 16'h8000 : 16'h7fff;
   rtl/top/fde_synthesis.v:375       fde_synthesis      cond_else  scale = rounded[16] ? 16'h8000 : 16'h7fff;
   rtl/top/fde_synthesis.v:402       fde_synthesis      cond_then  round12 = rounded[12] ? 12'h800 : 12'h7ff;

   fde_bank coverage/uncovered.txt:
   rtl/bank/fde_bank_schedule.v:107  fde_bank_schedule  else       end else if (sweep) begin
   rtl/bank/fde_ifft64_stage.v:40    fde_ifft64_stage   cond_then  assign y_re = (butterfly && rotate) ? ((in_im == 16'h8000) ? 16'h7fff : (16'h0000 - in_im)) : in_re;

The top's report names four of its six missed lines, lines 231 to 234 of
``fde_analysis.v``, the two clamps of ``saturate``; the other two are not
named in it.
