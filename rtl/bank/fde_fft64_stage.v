// Forward transform stage

module fde_fft64_stage #(
    parameter HALF = 32
) (
    input  wire        stage_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        butterfly,
    input  wire        rotate,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    input  wire [15:0] product_re,
    input  wire [15:0] product_im,
    input  wire [31:0] line_word,
    output wire [15:0] diff_re,
    output wire [15:0] diff_im,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    // Sub-lines of the tail behind the first two entries and their length
    localparam WAYS = (HALF >= 8 && HALF < 32) ? 2 : 1;
    localparam HEAD = (WAYS > 1) ? 2 : HALF;
    localparam DEPTH = (HALF - HEAD) / WAYS;

    wire [31:0] oldest;
    wire signed [15:0] a_re;
    wire signed [15:0] a_im;
    wire signed [16:0] sum_re;
    wire signed [16:0] sum_im;
    wire signed [16:0] difference_re;
    wire signed [16:0] difference_im;
    wire [31:0] difference;
    wire [31:0] turned;

    genvar way;

    // Butterfly on the oldest entry and the new point
    assign a_re = oldest[31:16];
    assign a_im = oldest[15:0];
    assign sum_re = a_re + $signed(in_re);
    assign sum_im = a_im + $signed(in_im);
    assign difference_re = a_re - $signed(in_re);
    assign difference_im = a_im - $signed(in_im);
    assign diff_re = difference_re[16:1];
    assign diff_im = difference_im[16:1];
    assign difference = {diff_re, diff_im};

    // Multiply by -j, saturating the negated real part
    assign turned = {diff_im, (diff_re == 16'h8000) ? 16'h7fff : (16'h0000 - diff_re)};

    always @(posedge stage_clk) begin
        out_re <= butterfly ? sum_re[16:1] : a_re;
        out_im <= butterfly ? sum_im[16:1] : a_im;
    end

    // The stage of half size 32 keeps its line in the bin store SRAM, which
    // writes the new point and the product and returns the oldest entry.
    generate
        if (HALF == 32) begin : g_sram_line
            assign oldest = line_word;
        end else begin : g_flop_line
            reg  [31:0] delay [0:HEAD-1];
            wire [31:0] first_entry;
            wire [31:0] second_entry;

            integer index;

            // Stages of half size 1 and 2 twiddle in place, larger ones take
            // the shared product one tick later into the second entry.
            if (HALF == 1) begin : g_identity
                assign first_entry = butterfly ? difference : {in_re, in_im};
            end else if (HALF == 2) begin : g_quarter
                assign first_entry = butterfly ? (rotate ? turned : difference) : {in_re, in_im};
            end else begin : g_shared
                assign first_entry = {in_re, in_im};
            end

            if (HALF > 2) begin : g_due
                reg product_due;

                always @(posedge stage_clk)
                    product_due <= butterfly;

                assign second_entry = product_due ? {product_re, product_im} : delay[0];
            end else begin : g_plain
                assign second_entry = delay[0];
            end

            always @(posedge stage_clk) begin
                delay[0] <= first_entry;
                for (index = 1; index < HEAD; index = index + 1) begin
                    if (index == 1)
                        delay[index] <= second_entry;
                    else
                        delay[index] <= delay[index-1];
                end
            end

            if (WAYS == 1) begin : g_single
                assign oldest = delay[HALF-1];
            end else begin : g_interleaved
                // Sub-line turn alone shifts at each step and returns its
                // last word, so the tail delays every word by exactly
                // HALF - 2 steps from any count. The count is reset only so
                // that it is never unknown.
                reg  turn;
                wire [31:0] last [0:WAYS-1];

                always @(posedge stage_clk or negedge rst_n) begin
                    if (!rst_n)
                        turn <= 1'b0;
                    else
                        turn <= turn + 1'b1;
                end

                assign oldest = last[turn];

                for (way = 0; way < WAYS; way = way + 1) begin : g_way
                    reg  [31:0] line [0:DEPTH-1];
                    wire        line_clk;

                    integer position;

                    fde_clock_gate u_gate (
                        .clk       (stage_clk),
                        .enable    (turn == way),
                        .scan_en   (scan_en),
                        .gated_clk (line_clk)
                    );

                    always @(posedge line_clk) begin
                        line[0] <= delay[1];
                        for (position = 1; position < DEPTH; position = position + 1)
                            line[position] <= line[position-1];
                    end

                    assign last[way] = line[DEPTH-1];
                end
            end
        end
    endgenerate

endmodule
