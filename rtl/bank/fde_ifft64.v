// Bank inverse transform

module fde_ifft64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  mask_cycle,
    input  wire        epoch_clear,
    input  wire        mask_accept,
    input  wire [5:0]  mask_index,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg         out_valid,
    output reg         out_start,
    output wire [15:0] out_re,
    output wire [15:0] out_im
);

    wire [3:0]  phase_clk;
    wire [1:0]  phase;
    wire [5:0]  point;
    wire [5:0]  index [0:5];
    wire [5:0]  twiddle_index [2:5];
    wire [15:0] stage_re [0:6];
    wire [15:0] stage_im [0:6];
    wire [15:0] product_re;
    wire [15:0] product_im;
    wire [15:0] twiddle_cos;
    wire [15:0] twiddle_sin;
    wire        first_word;
    wire        emitting;

    reg  [15:0] multiplicand_re;
    reg  [15:0] multiplicand_im;
    reg  [7:0]  rotation;
    reg         armed;
    reg         queued;
    reg         sending;
    reg         running;

    wire        multiply_clk;

    genvar gate;

    // Point index of the item that each stage takes at its next edge
    assign phase = mask_cycle[1:0];
    assign point = mask_cycle[7:2];

    assign index[0] = point;
    assign index[1] = point - 6'd2;
    assign index[2] = point - 6'd5;
    assign index[3] = point - 6'd10;
    assign index[4] = point - 6'd19;
    assign index[5] = point - 6'd36;

    // Point index of the item that enters the multiplier one cycle later
    assign twiddle_index[2] = point - 6'd4;
    assign twiddle_index[3] = point - 6'd9;
    assign twiddle_index[4] = point - 6'd18;
    assign twiddle_index[5] = point - 6'd35;

    // Hold the transform still from the start of an epoch until its first
    // mask, because nothing that it holds before then is ever sent.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running <= 1'b0;
        else if (epoch_clear)
            running <= 1'b0;
        else if (mask_accept && mask_index == 6'd0)
            running <= 1'b1;
    end

    generate
        for (gate = 0; gate < 4; gate = gate + 1) begin : g_gate
            fde_clock_gate u_gate (
                .clk       (clk),
                .enable    (running && phase == gate),
                .scan_en   (scan_en),
                .gated_clk (phase_clk[gate])
            );
        end
    endgenerate

    // Stages of half size 1 and 2 take their input directly, the others
    // through the shared multiplier, which passes the first half of each
    // block by V(0) so that every item has the same delay.
    fde_ifft64_stage #(
        .HALF (1)
    ) u_stage0 (
        .stage_clk (phase_clk[3]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .butterfly (index[0][0]),
        .rotate    (1'b0),
        .in_re     (in_re),
        .in_im     (in_im),
        .out_re    (stage_re[1]),
        .out_im    (stage_im[1])
    );

    fde_ifft64_stage #(
        .HALF (2)
    ) u_stage1 (
        .stage_clk (phase_clk[0]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .butterfly (index[1][1]),
        .rotate    (index[1][0]),
        .in_re     (stage_re[1]),
        .in_im     (stage_im[1]),
        .out_re    (stage_re[2]),
        .out_im    (stage_im[2])
    );

    fde_ifft64_stage #(
        .HALF (4)
    ) u_stage2 (
        .stage_clk (phase_clk[0]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .butterfly (index[2][2]),
        .rotate    (1'b0),
        .in_re     (product_re),
        .in_im     (product_im),
        .out_re    (stage_re[3]),
        .out_im    (stage_im[3])
    );

    fde_ifft64_stage #(
        .HALF (8)
    ) u_stage3 (
        .stage_clk (phase_clk[1]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .butterfly (index[3][3]),
        .rotate    (1'b0),
        .in_re     (product_re),
        .in_im     (product_im),
        .out_re    (stage_re[4]),
        .out_im    (stage_im[4])
    );

    fde_ifft64_stage #(
        .HALF (16)
    ) u_stage4 (
        .stage_clk (phase_clk[2]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .butterfly (index[4][4]),
        .rotate    (1'b0),
        .in_re     (product_re),
        .in_im     (product_im),
        .out_re    (stage_re[5]),
        .out_im    (stage_im[5])
    );

    fde_ifft64_stage #(
        .HALF (32)
    ) u_stage5 (
        .stage_clk (phase_clk[3]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .butterfly (index[5][5]),
        .rotate    (1'b0),
        .in_re     (product_re),
        .in_im     (product_im),
        .out_re    (stage_re[6]),
        .out_im    (stage_im[6])
    );

    assign out_re = stage_re[6];
    assign out_im = stage_im[6];

    // Feed the multiplier from stage 1 to 4 in phases 1, 2, 3 and 0
    always @(*) begin
        case (phase)
            2'd1: multiplicand_re = stage_re[2];
            2'd2: multiplicand_re = stage_re[3];
            2'd3: multiplicand_re = stage_re[4];
            default: multiplicand_re = stage_re[5];
        endcase
        case (phase)
            2'd1: multiplicand_im = stage_im[2];
            2'd2: multiplicand_im = stage_im[3];
            2'd3: multiplicand_im = stage_im[4];
            default: multiplicand_im = stage_im[5];
        endcase
    end

    // Look up V(i * 128 / h) for the second half of each block, V(0) otherwise
    always @(*) begin
        case (phase)
            2'd0: rotation = twiddle_index[2][2] ? {1'b0, twiddle_index[2][1:0], 5'b00000} : 8'd0;
            2'd1: rotation = twiddle_index[3][3] ? {1'b0, twiddle_index[3][2:0], 4'b0000} : 8'd0;
            2'd2: rotation = twiddle_index[4][4] ? {1'b0, twiddle_index[4][3:0], 3'b000} : 8'd0;
            default: rotation = twiddle_index[5][5] ? {1'b0, twiddle_index[5][4:0], 2'b00} : 8'd0;
        endcase
    end

    fde_clock_gate u_multiply_gate (
        .clk       (clk),
        .enable    (running),
        .scan_en   (scan_en),
        .gated_clk (multiply_clk)
    );

    fde_twiddle_rom u_rom (
        .clk       (multiply_clk),
        .index     (rotation),
        .cos_value (twiddle_cos),
        .sin_value (twiddle_sin)
    );

    fde_cmul u_cmul (
        .clk    (multiply_clk),
        .enable (1'b1),
        .x_re   (multiplicand_re),
        .x_im   (multiplicand_im),
        .w_re   (twiddle_cos),
        .w_im   (twiddle_sin),
        .out_re (product_re),
        .out_im (product_im)
    );

    // Word 0 of a frame leaves 276 cycles after its first mask, which is
    // cycle 19 of the mask count one frame later.
    assign first_word = (mask_cycle == 8'd19);
    assign emitting = first_word ? queued : sending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            queued <= 1'b0;
            sending <= 1'b0;
        end else if (epoch_clear) begin
            armed <= 1'b0;
            queued <= 1'b0;
            sending <= 1'b0;
        end else begin
            armed <= (armed && !first_word) || (mask_accept && mask_index == 6'd0);
            if (first_word) begin
                queued <= armed;
                sending <= queued;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
        end else begin
            out_valid <= (phase == 2'd3) && emitting && !epoch_clear;
            out_start <= first_word && queued && !epoch_clear;
        end
    end

endmodule
