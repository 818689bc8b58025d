// Twiddle multiplier

module fde_cmul (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [15:0] x_re,
    input  wire signed [15:0] x_im,
    input  wire signed [15:0] w_re,
    input  wire signed [15:0] w_im,
    output reg  signed [15:0] out_re,
    output reg  signed [15:0] out_im
);

    localparam LATENCY = 3;

    // Three multiplications in place of four:
    //   k1 = w_re (x_re + x_im), k2 = x_re (w_im - w_re), k3 = x_im (w_re + w_im)
    //   re = k1 - k3, im = k1 + k2
    // Each pre-sum is 17 bits wide because two inputs of -32768 overflow 16.
    wire signed [16:0] data_sum;
    wire signed [16:0] twiddle_difference;
    wire signed [16:0] twiddle_sum;

    reg signed [32:0] product_k1;
    reg signed [32:0] product_k2;
    reg signed [32:0] product_k3;
    reg signed [32:0] sum_re;
    reg signed [32:0] sum_im;

    wire signed [18:0] shifted_re;
    wire signed [18:0] shifted_im;

    // Pre-add in the product cycle
    // The twiddle sums are formed here rather than at the ROM's output
    // register, where a third table column and 16 more flops cost more area
    // than the two adders.
    assign data_sum = x_re + x_im;
    assign twiddle_difference = w_im - w_re;
    assign twiddle_sum = w_re + w_im;

    // Form partial products
    always @(posedge clk) begin
        if (enable) begin
            product_k1 <= w_re * data_sum;
            product_k2 <= x_re * twiddle_difference;
            product_k3 <= x_im * twiddle_sum;
        end
    end

    // Combine and add rounding constant
    // k1 - k3 and k1 + k2 equal the four-product sums, which fit in 33 bits.
    always @(posedge clk) begin
        if (enable) begin
            sum_re <= product_k1 - product_k3 + 33'sd8192;
            sum_im <= product_k1 + product_k2 + 33'sd8192;
        end
    end

    assign shifted_re = sum_re[32:14];
    assign shifted_im = sum_im[32:14];

    // Saturate to 16 bits
    always @(posedge clk) begin
        if (enable) begin
            out_re <= saturate(shifted_re);
            out_im <= saturate(shifted_im);
        end
    end

    function [15:0] saturate;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767)
                saturate = 16'h7fff;
            else if (value < -19'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
