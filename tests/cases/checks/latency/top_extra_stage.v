// Top whose bank 2 takes its forward words one stage late

module fde_top (clk,
    fwd_in,
    mask_in);
 input clk;
 input fwd_in;
 input mask_in;

 wire high;
 wire low;
 wire fwd_word;
 wire mask_word;
 wire fwd_late;
 wire bwd_0;
 wire flag_0;
 wire inverse_0;
 wire masked_0;
 wire flags_0;
 wire bwd_0_stage0;
 wire bwd_1;
 wire flag_1;
 wire inverse_1;
 wire masked_1;
 wire flags_1;
 wire bwd_1_stage0;
 wire bwd_2;
 wire flag_2;
 wire inverse_2;
 wire masked_2;
 wire flags_2;
 wire bwd_2_stage0;
 wire bwd_3;
 wire flag_3;
 wire inverse_3;
 wire masked_3;
 wire flags_3;
 wire bwd_3_stage0;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 \u_crossbar.bank_fwd_valid  (.CLK(clk), .D(fwd_in), .RESET_B(high), .SCD(low), .SCE(low), .Q(fwd_word));
 sg13g2_sdfrbpq_1 \u_crossbar.bank_mask_valid  (.CLK(clk), .D(mask_in), .RESET_B(high), .SCD(low), .SCE(low), .Q(mask_word));
 sg13g2_sdfrbpq_1 \u_spare.fwd_valid  (.CLK(clk), .D(fwd_word), .RESET_B(high), .SCD(low), .SCE(low), .Q(fwd_late));
 sg13g2_sdfrbpq_1 \u_crossbar.bwd_valid_0  (.CLK(clk), .D(bwd_0), .RESET_B(high), .SCD(low), .SCE(low), .Q(bwd_0_stage0));
 sg13g2_sdfrbpq_1 \u_radix4_inv.first_0  (.CLK(clk), .D(bwd_0_stage0), .RESET_B(high), .SCD(low), .SCE(low), .Q(inverse_0));
 sg13g2_sdfrbpq_1 \u_crossbar.flag_valid_0  (.CLK(clk), .D(flag_0), .RESET_B(high), .SCD(low), .SCE(low), .Q(flags_0));
 sg13g2_sdfrbpq_1 \u_mask.first_0  (.CLK(clk), .D(flags_0), .RESET_B(high), .SCD(low), .SCE(low), .Q(masked_0));
 sg13g2_sdfrbpq_1 \u_crossbar.bwd_valid_1  (.CLK(clk), .D(bwd_1), .RESET_B(high), .SCD(low), .SCE(low), .Q(bwd_1_stage0));
 sg13g2_sdfrbpq_1 \u_radix4_inv.first_1  (.CLK(clk), .D(bwd_1_stage0), .RESET_B(high), .SCD(low), .SCE(low), .Q(inverse_1));
 sg13g2_sdfrbpq_1 \u_crossbar.flag_valid_1  (.CLK(clk), .D(flag_1), .RESET_B(high), .SCD(low), .SCE(low), .Q(flags_1));
 sg13g2_sdfrbpq_1 \u_mask.first_1  (.CLK(clk), .D(flags_1), .RESET_B(high), .SCD(low), .SCE(low), .Q(masked_1));
 sg13g2_sdfrbpq_1 \u_crossbar.bwd_valid_2  (.CLK(clk), .D(bwd_2), .RESET_B(high), .SCD(low), .SCE(low), .Q(bwd_2_stage0));
 sg13g2_sdfrbpq_1 \u_radix4_inv.first_2  (.CLK(clk), .D(bwd_2_stage0), .RESET_B(high), .SCD(low), .SCE(low), .Q(inverse_2));
 sg13g2_sdfrbpq_1 \u_crossbar.flag_valid_2  (.CLK(clk), .D(flag_2), .RESET_B(high), .SCD(low), .SCE(low), .Q(flags_2));
 sg13g2_sdfrbpq_1 \u_mask.first_2  (.CLK(clk), .D(flags_2), .RESET_B(high), .SCD(low), .SCE(low), .Q(masked_2));
 sg13g2_sdfrbpq_1 \u_crossbar.bwd_valid_3  (.CLK(clk), .D(bwd_3), .RESET_B(high), .SCD(low), .SCE(low), .Q(bwd_3_stage0));
 sg13g2_sdfrbpq_1 \u_radix4_inv.first_3  (.CLK(clk), .D(bwd_3_stage0), .RESET_B(high), .SCD(low), .SCE(low), .Q(inverse_3));
 sg13g2_sdfrbpq_1 \u_crossbar.flag_valid_3  (.CLK(clk), .D(flag_3), .RESET_B(high), .SCD(low), .SCE(low), .Q(flags_3));
 sg13g2_sdfrbpq_1 \u_mask.first_3  (.CLK(clk), .D(flags_3), .RESET_B(high), .SCD(low), .SCE(low), .Q(masked_3));
 fde_bank u_bank0 (.clk(clk), .fwd_valid(fwd_word), .mask_valid(mask_word), .bwd_valid(bwd_0), .flag_valid(flag_0));
 fde_bank u_bank1 (.clk(clk), .fwd_valid(fwd_word), .mask_valid(mask_word), .bwd_valid(bwd_1), .flag_valid(flag_1));
 fde_bank u_bank2 (.clk(clk), .fwd_valid(fwd_late), .mask_valid(mask_word), .bwd_valid(bwd_2), .flag_valid(flag_2));
 fde_bank u_bank3 (.clk(clk), .fwd_valid(fwd_word), .mask_valid(mask_word), .bwd_valid(bwd_3), .flag_valid(flag_3));
endmodule
