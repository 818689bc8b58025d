// Bank with one register on each port

module fde_bank (clk,
    fwd_valid,
    mask_valid,
    bwd_valid,
    flag_valid);
 input clk;
 input fwd_valid;
 input mask_valid;
 output bwd_valid;
 output flag_valid;

 wire high;
 wire low;
 wire fwd_held;
 wire mask_held;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 fwd_input (.CLK(clk), .D(fwd_valid), .RESET_B(high), .SCD(low), .SCE(low), .Q(fwd_held));
 sg13g2_sdfrbpq_1 mask_input (.CLK(clk), .D(mask_valid), .RESET_B(high), .SCD(low), .SCE(low), .Q(mask_held));
 sg13g2_sdfrbpq_1 bwd_output (.CLK(clk), .D(fwd_held), .RESET_B(high), .SCD(low), .SCE(low), .Q(bwd_valid));
 sg13g2_sdfrbpq_1 flag_output (.CLK(clk), .D(mask_held), .RESET_B(high), .SCD(low), .SCE(low), .Q(flag_valid));
endmodule
