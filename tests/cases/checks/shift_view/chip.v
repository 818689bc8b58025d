// Chip around fde_top

module fde_chip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_valid,
    input  wire [11:0] adc_i,
    input  wire [11:0] adc_q,
    output wire        cor_valid,
    output wire [11:0] cor_i,
    output wire [11:0] cor_q,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire [7:0]  ring_in,
    output wire [7:0]  ring_out,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

fde_top u_fde (
    .clk(clk),
    .rst_n(rst_n),
    .adc_valid(adc_valid),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .cor_valid(cor_valid),
    .cor_i(cor_i),
    .cor_q(cor_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

endmodule
