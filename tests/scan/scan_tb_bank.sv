// Scan bench of fde_bank

module scan_tb_bank;

    wire       scan_clk;
    wire [1:0] scan_in;
    wire [1:0] scan_out;
    wire [63:0] noise;

    scan_flush #(.CHAINS(2)) u_flush (
        .scan_clk(scan_clk),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .noise(noise)
    );

    // Both bank clocks carry scan_clk in shift, and the functional inputs toggle at random
    fde_bank u_dut (
        .clk(scan_clk),
        .rst_n(1'b1),
        .ring_clk(scan_clk),
        .ring_rst_n(1'b1),
        .fwd_valid(noise[0]),
        .fwd_start(noise[1]),
        .fwd_re(noise[17:2]),
        .fwd_im(noise[33:18]),
        .flag_valid(),
        .flag(),
        .mask_valid(noise[34]),
        .mask(noise[35]),
        .bwd_valid(),
        .bwd_start(),
        .bwd_re(),
        .bwd_im(),
        .ring_shift(noise[36]),
        .ring_update(noise[37]),
        .ring_in(noise[45:38]),
        .ring_out(),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
