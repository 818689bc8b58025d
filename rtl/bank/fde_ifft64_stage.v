// Inverse transform stage

module fde_ifft64_stage #(
    parameter HALF = 32
) (
    input  wire        stage_clk,
    input  wire        butterfly,
    input  wire        rotate,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    reg  [31:0] delay [0:HALF-1];

    wire signed [15:0] a_re;
    wire signed [15:0] a_im;
    wire signed [15:0] y_re;
    wire signed [15:0] y_im;
    wire [15:0] sum_re;
    wire [15:0] sum_im;
    wire [15:0] difference_re;
    wire [15:0] difference_im;

    integer index;

    // Multiply by j in the stage of half size 2, saturating the negated part
    generate
        if (HALF == 2) begin : g_quarter
            assign y_re = (butterfly && rotate) ? ((in_im == 16'h8000) ? 16'h7fff : (16'h0000 - in_im)) : in_re;
            assign y_im = (butterfly && rotate) ? in_re : in_im;
        end else begin : g_plain
            assign y_re = in_re;
            assign y_im = in_im;
        end
    endgenerate

    // Saturating butterfly on the oldest entry and the new point
    assign a_re = delay[HALF-1][31:16];
    assign a_im = delay[HALF-1][15:0];
    assign sum_re = saturate(a_re + y_re);
    assign sum_im = saturate(a_im + y_im);
    assign difference_re = saturate(a_re - y_re);
    assign difference_im = saturate(a_im - y_im);

    always @(posedge stage_clk) begin
        out_re <= butterfly ? sum_re : a_re;
        out_im <= butterfly ? sum_im : a_im;
        delay[0] <= butterfly ? {difference_re, difference_im} : {y_re, y_im};
        for (index = 1; index < HALF; index = index + 1)
            delay[index] <= delay[index-1];
    end

    function [15:0] saturate;
        input signed [16:0] value;
        begin
            if (value > 17'sd32767)
                saturate = 16'h7fff;
            else if (value < -17'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
