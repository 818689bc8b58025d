// Bank forward transform

module fde_fft64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start_ahead,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    input  wire [31:0] line_word,
    output wire [31:0] line_entry,
    output wire [15:0] out_re,
    output wire [15:0] out_im
);

    wire [3:0]  phase_clk;
    wire [1:0]  phase;
    wire [5:0]  point;
    wire [5:0]  late_point;
    wire [5:0]  butterfly;
    wire [15:0] stage_re [0:6];
    wire [15:0] stage_im [0:6];
    wire [15:0] diff_re [0:5];
    wire [15:0] diff_im [0:5];
    wire [15:0] product_re;
    wire [15:0] product_im;
    wire [15:0] twiddle_cos;
    wire [15:0] twiddle_sin;
    wire        multiply_due;
    wire        multiply_clk;
    wire        product_clk;

    reg  [7:0]  frame_cycle;
    reg  [15:0] multiplicand_re;
    reg  [15:0] multiplicand_im;
    reg  [7:0]  rotation;
    reg  [2:0]  in_flight;

    genvar stage;
    genvar gate;

    // Keep a copy of the frame count next to the stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_cycle <= 8'd0;
        else if (start_ahead)
            frame_cycle <= 8'd0;
        else
            frame_cycle <= frame_cycle + 8'd1;
    end

    // Stage k advances at the edge that ends a cycle with phase k mod 4
    assign phase = frame_cycle[1:0];
    assign point = frame_cycle[7:2];
    assign late_point = point - 6'd1;

    assign butterfly[0] = point[5];
    assign butterfly[1] = point[4];
    assign butterfly[2] = point[3];
    assign butterfly[3] = point[2];
    assign butterfly[4] = late_point[1];
    assign butterfly[5] = late_point[0];

    generate
        for (gate = 0; gate < 4; gate = gate + 1) begin : g_gate
            fde_clock_gate u_gate (
                .clk       (clk),
                .enable    (phase == gate),
                .scan_en   (scan_en),
                .gated_clk (phase_clk[gate])
            );
        end
    endgenerate

    assign stage_re[0] = in_re;
    assign stage_im[0] = in_im;

    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : g_stage
            fde_fft64_stage #(
                .HALF (32 >> stage)
            ) u_stage (
                .stage_clk  (phase_clk[stage % 4]),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .butterfly  (butterfly[stage]),
                .rotate     (late_point[0]),
                .in_re      (stage_re[stage]),
                .in_im      (stage_im[stage]),
                .product_re (product_re),
                .product_im (product_im),
                .line_word  (line_word),
                .diff_re    (diff_re[stage]),
                .diff_im    (diff_im[stage]),
                .out_re     (stage_re[stage+1]),
                .out_im     (stage_im[stage+1])
            );
        end
    endgenerate

    assign out_re = stage_re[6];
    assign out_im = stage_im[6];

    // Offer the first stage's line entries to the bin store, the new point
    // in phase 3 and the product of the previous difference in phase 0
    assign line_entry = (phase == 2'd3) ? {in_re, in_im} : {product_re, product_im};

    // Share one multiplier between the stages of half size 32 to 4, one
    // phase each. W(k) is read as V(256 - k), which the table holds exactly.
    // Only a difference of a butterfly takes its product, so the operands
    // are held in the other phases and the multiplier stays still.
    assign multiply_due = butterfly[{1'b0, phase}];

    fde_clock_gate u_multiply_gate (
        .clk       (clk),
        .enable    (multiply_due),
        .scan_en   (scan_en),
        .gated_clk (multiply_clk)
    );

    always @(posedge multiply_clk) begin
        multiplicand_re <= diff_re[{1'b0, phase}];
        multiplicand_im <= diff_im[{1'b0, phase}];
    end

    always @(*) begin
        case (phase)
            2'd0: rotation = 8'd0 - {1'b0, point[4:0], 2'b00};
            2'd1: rotation = 8'd0 - {1'b0, point[3:0], 3'b000};
            2'd2: rotation = 8'd0 - {1'b0, point[2:0], 4'b0000};
            default: rotation = 8'd0 - {1'b0, point[1:0], 5'b00000};
        endcase
    end

    fde_twiddle_rom u_rom (
        .clk       (multiply_clk),
        .index     (rotation),
        .cos_value (twiddle_cos),
        .sin_value (twiddle_sin)
    );

    // Advance the multiplier while a due product is in its three stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_flight <= 3'd0;
        else
            in_flight <= {in_flight[1:0], multiply_due};
    end

    fde_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (in_flight != 3'd0),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    fde_cmul u_cmul (
        .clk    (product_clk),
        .enable (1'b1),
        .x_re   (multiplicand_re),
        .x_im   (multiplicand_im),
        .w_re   (twiddle_cos),
        .w_im   (twiddle_sin),
        .out_re (product_re),
        .out_im (product_im)
    );

endmodule
