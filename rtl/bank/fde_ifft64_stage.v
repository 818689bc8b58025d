// Inverse transform stage

module fde_ifft64_stage #(
    parameter HALF = 32
) (
    input  wire        stage_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        butterfly,
    input  wire        rotate,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    // Sub-lines of the delay line and their length
    // Only the longest line pays for its select and heads at the bank's
    // fixed outline.
    localparam WAYS = (HALF == 32) ? 4 : 1;
    localparam DEPTH = HALF / WAYS;

    wire [31:0] oldest;
    wire [31:0] entry;

    wire signed [15:0] a_re;
    wire signed [15:0] a_im;
    wire signed [15:0] y_re;
    wire signed [15:0] y_im;
    wire [15:0] sum_re;
    wire [15:0] sum_im;
    wire [15:0] difference_re;
    wire [15:0] difference_im;

    genvar way;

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
    assign a_re = oldest[31:16];
    assign a_im = oldest[15:0];
    assign sum_re = saturate(a_re + y_re);
    assign sum_im = saturate(a_im + y_im);
    assign difference_re = saturate(a_re - y_re);
    assign difference_im = saturate(a_im - y_im);
    assign entry = butterfly ? {difference_re, difference_im} : {y_re, y_im};

    always @(posedge stage_clk) begin
        out_re <= butterfly ? sum_re : a_re;
        out_im <= butterfly ? sum_im : a_im;
    end

    generate
        if (WAYS == 1) begin : g_single
            reg [31:0] delay [0:HALF-1];

            integer index;

            assign oldest = delay[HALF-1];

            always @(posedge stage_clk) begin
                delay[0] <= entry;
                for (index = 1; index < HALF; index = index + 1)
                    delay[index] <= delay[index-1];
            end
        end else begin : g_interleaved
            // Sub-line turn alone shifts at each step, and its last word
            // leaves, so a word written at step n leaves at step n + HALF
            // from any count. The count is reset only so that it is never
            // unknown.
            reg  [1:0]  turn;
            reg  [31:0] leaving;
            wire [31:0] last [0:WAYS-1];

            always @(posedge stage_clk or negedge rst_n) begin
                if (!rst_n)
                    turn <= 2'd0;
                else
                    turn <= turn + 2'd1;
            end

            // Take the next step's word one step early from the sub-line
            // that does not shift now, to keep the select out of the
            // butterfly's path.
            always @(posedge stage_clk)
                leaving <= last[turn + 2'd1];

            assign oldest = leaving;

            for (way = 0; way < WAYS; way = way + 1) begin : g_way
                reg  [31:0] line [0:DEPTH-1];
                wire        line_clk;

                integer index;

                fde_clock_gate u_gate (
                    .clk       (stage_clk),
                    .enable    (turn == way),
                    .scan_en   (scan_en),
                    .gated_clk (line_clk)
                );

                always @(posedge line_clk) begin
                    line[0] <= entry;
                    for (index = 1; index < DEPTH; index = index + 1)
                        line[index] <= line[index-1];
                end

                assign last[way] = line[DEPTH-1];
            end
        end
    endgenerate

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
