// Crossbar between the top and the banks

module fde_crossbar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,

    input  wire [15:0] fwd_word_re,
    input  wire [15:0] fwd_word_im,
    input  wire [3:0]  fwd_load,
    input  wire        fwd_valid,
    input  wire        fwd_start,
    output reg         bank_fwd_valid,
    output reg         bank_fwd_start,
    output reg  [15:0] bank_fwd_re0,
    output reg  [15:0] bank_fwd_im0,
    output reg  [15:0] bank_fwd_re1,
    output reg  [15:0] bank_fwd_im1,
    output reg  [15:0] bank_fwd_re2,
    output reg  [15:0] bank_fwd_im2,
    output reg  [15:0] bank_fwd_re3,
    output reg  [15:0] bank_fwd_im3,

    input  wire        bank_flag_valid,
    input  wire [3:0]  bank_flag,
    output reg         flag_valid,
    output reg  [3:0]  flag,

    input  wire        mask_valid,
    input  wire [3:0]  mask,
    output reg         bank_mask_valid,
    output reg  [3:0]  bank_mask,

    input  wire        bank_bwd_valid,
    input  wire        bank_bwd_start,
    input  wire [15:0] bank_bwd_re0,
    input  wire [15:0] bank_bwd_im0,
    input  wire [15:0] bank_bwd_re1,
    input  wire [15:0] bank_bwd_im1,
    input  wire [15:0] bank_bwd_re2,
    input  wire [15:0] bank_bwd_im2,
    input  wire [15:0] bank_bwd_re3,
    input  wire [15:0] bank_bwd_im3,
    output reg         bwd_valid,
    output reg         bwd_start,
    output reg  [15:0] bwd_re0,
    output reg  [15:0] bwd_im0,
    output reg  [15:0] bwd_re1,
    output reg  [15:0] bwd_im1,
    output reg  [15:0] bwd_re2,
    output reg  [15:0] bwd_im2,
    output reg  [15:0] bwd_re3,
    output reg  [15:0] bwd_im3
);

    wire [3:0] fwd_clk;
    wire       bwd_clk;

    // Send forward words, or the restart command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_fwd_valid <= 1'b0;
            bank_fwd_start <= 1'b0;
        end else begin
            bank_fwd_valid <= fwd_valid && !restart;
            bank_fwd_start <= fwd_start || restart;
        end
    end

    // Take each bank's word in the cycle the multiplier gives it
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_fwd_gate
            fde_clock_gate u_gate (
                .clk       (clk),
                .enable    (fwd_load[r]),
                .scan_en   (scan_en),
                .gated_clk (fwd_clk[r])
            );
        end
    endgenerate

    always @(posedge fwd_clk[0]) begin
        bank_fwd_re0 <= fwd_word_re;
        bank_fwd_im0 <= fwd_word_im;
    end

    always @(posedge fwd_clk[1]) begin
        bank_fwd_re1 <= fwd_word_re;
        bank_fwd_im1 <= fwd_word_im;
    end

    always @(posedge fwd_clk[2]) begin
        bank_fwd_re2 <= fwd_word_re;
        bank_fwd_im2 <= fwd_word_im;
    end

    always @(posedge fwd_clk[3]) begin
        bank_fwd_re3 <= fwd_word_re;
        bank_fwd_im3 <= fwd_word_im;
    end

    // Collect flags and send masks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= 1'b0;
            flag <= 4'd0;
            bank_mask_valid <= 1'b0;
            bank_mask <= 4'd0;
        end else begin
            flag_valid <= bank_flag_valid;
            flag <= bank_flag;
            bank_mask_valid <= mask_valid;
            bank_mask <= mask;
        end
    end

    // Collect inverse words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bwd_valid <= 1'b0;
            bwd_start <= 1'b0;
        end else begin
            bwd_valid <= bank_bwd_valid;
            bwd_start <= bank_bwd_start;
        end
    end

    fde_clock_gate u_bwd_gate (
        .clk       (clk),
        .enable    (bank_bwd_valid),
        .scan_en   (scan_en),
        .gated_clk (bwd_clk)
    );

    always @(posedge bwd_clk) begin
        bwd_re0 <= bank_bwd_re0;
        bwd_im0 <= bank_bwd_im0;
        bwd_re1 <= bank_bwd_re1;
        bwd_im1 <= bank_bwd_im1;
        bwd_re2 <= bank_bwd_re2;
        bwd_im2 <= bank_bwd_im2;
        bwd_re3 <= bank_bwd_re3;
        bwd_im3 <= bank_bwd_im3;
    end

endmodule
