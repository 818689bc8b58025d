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

    reg signed [31:0] product_rr;
    reg signed [31:0] product_ii;
    reg signed [31:0] product_ri;
    reg signed [31:0] product_ir;
    reg signed [32:0] sum_re;
    reg signed [32:0] sum_im;

    wire signed [18:0] shifted_re;
    wire signed [18:0] shifted_im;

    // Form partial products
    always @(posedge clk) begin
        if (enable) begin
            product_rr <= x_re * w_re;
            product_ii <= x_im * w_im;
            product_ri <= x_re * w_im;
            product_ir <= x_im * w_re;
        end
    end

    // Combine and add rounding constant
    always @(posedge clk) begin
        if (enable) begin
            sum_re <= product_rr - product_ii + 33'sd8192;
            sum_im <= product_ri + product_ir + 33'sd8192;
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
