// Scan bench of fde_top

module scan_tb_top;

    wire       scan_clk;
    wire [7:0] scan_in;
    wire [7:0] scan_out;
    wire [63:0] noise;

    scan_flush #(.CHAINS(8)) u_flush (
        .scan_clk(scan_clk),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .noise(noise)
    );

    // Hold clk and ring_clk low, because the clock muxes take scan_clk for every register
    fde_top u_dut (
        .clk(1'b0),
        .rst_n(1'b1),
        .adc_valid(noise[0]),
        .adc_i(noise[12:1]),
        .adc_q(noise[24:13]),
        .cor_valid(),
        .cor_i(),
        .cor_q(),
        .ring_clk(1'b0),
        .ring_rst_n(1'b1),
        .ring_shift(noise[25]),
        .ring_update(noise[26]),
        .ring_in(noise[34:27]),
        .ring_out(),
        .scan_clk(scan_clk),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
