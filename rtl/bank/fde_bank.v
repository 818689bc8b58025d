// Subband bank partition

`include "fde_bank_config.vh"

module fde_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        fwd_valid,
    input  wire        fwd_start,
    input  wire [15:0] fwd_re,
    input  wire [15:0] fwd_im,
    output wire        flag_valid,
    output wire        flag,
    input  wire        mask_valid,
    input  wire        mask,
    output wire        bwd_valid,
    output wire        bwd_start,
    output wire [15:0] bwd_re,
    output wire [15:0] bwd_im,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire [7:0]  ring_in,
    output wire [7:0]  ring_out,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    parameter WINDOW = `FDE_WINDOW;

    wire        core_rst_n;
    wire        ring_domain_rst_n;

    reg         fwd_valid_q;
    reg         fwd_start_q;
    reg  [15:0] fwd_re_q;
    reg  [15:0] fwd_im_q;
    wire        word_clk;
    reg         mask_valid_q;
    reg         mask_q;

    wire [7:0]  frame_cycle;
    wire [7:0]  median_cycle;
    wire        start_ahead;
    wire [7:0]  mask_cycle;
    wire        epoch_clear;
    wire        sweep;
    wire [7:0]  sweep_address;
    wire        next_valid;
    wire        frame_valid;
    wire [4:0]  frame_slot;
    wire [1:0]  frame_third;
    wire        frame_warm;
    wire [15:0] frame_offset;
    wire        mask_accept;
    wire [5:0]  mask_index;
    wire [1:0]  mask_third;
    wire [15:0] offset;

    wire [15:0] bin_re;
    wire [15:0] bin_im;
    wire [31:0] line_entry;
    wire [31:0] line_word;
    wire [14:0] power;
    wire [119:0] window_group;
    wire [4:0]  next_slot;
    wire [14:0] median;
    wire [14:0] median_power;
    wire [6:0]  flag_count;
    wire [15:0] masked_re;
    wire [15:0] masked_im;

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // Synchronize resets
    fde_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    fde_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_domain_rst_n)
    );

    // Register forward words
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fwd_valid_q <= 1'b0;
            fwd_start_q <= 1'b0;
        end else begin
            fwd_valid_q <= fwd_valid;
            fwd_start_q <= fwd_start;
        end
    end

    // Hold each word until the next one arrives, because the bin store takes
    // the points of the first half from here in the last cycle of their slot.
    fde_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (fwd_valid),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk) begin
        fwd_re_q <= fwd_re;
        fwd_im_q <= fwd_im;
    end

    // Register masks
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mask_valid_q <= 1'b0;
            mask_q <= 1'b0;
        end else begin
            mask_valid_q <= mask_valid;
            mask_q <= mask;
        end
    end

    fde_bank_schedule #(
        .WINDOW (WINDOW)
    ) u_schedule (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .port_valid    (fwd_valid),
        .port_start    (fwd_start),
        .word_valid    (fwd_valid_q),
        .word_start    (fwd_start_q),
        .mask_valid    (mask_valid_q),
        .offset        (offset),
        .frame_cycle   (frame_cycle),
        .median_cycle  (median_cycle),
        .start_ahead   (start_ahead),
        .epoch_clear   (epoch_clear),
        .sweep         (sweep),
        .sweep_address (sweep_address),
        .next_valid    (next_valid),
        .next_slot     (next_slot),
        .frame_valid   (frame_valid),
        .frame_slot    (frame_slot),
        .frame_third   (frame_third),
        .frame_warm    (frame_warm),
        .frame_offset  (frame_offset),
        .mask_cycle    (mask_cycle),
        .mask_accept   (mask_accept),
        .mask_index    (mask_index),
        .mask_third    (mask_third)
    );

    fde_fft64 u_fft64 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start_ahead (start_ahead),
        .in_re       (fwd_re_q),
        .in_im       (fwd_im_q),
        .line_word   (line_word),
        .line_entry  (line_entry),
        .out_re      (bin_re),
        .out_im      (bin_im)
    );

    fde_logpow u_logpow (
        .clk         (clk),
        .scan_en     (scan_en),
        .frame_cycle (frame_cycle),
        .bin_re      (bin_re),
        .bin_im      (bin_im),
        .power       (power)
    );

    fde_history #(
        .WINDOW (WINDOW)
    ) u_history (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .frame_cycle   (frame_cycle),
        .epoch_clear   (epoch_clear),
        .sweep         (sweep),
        .sweep_address (sweep_address),
        .next_valid    (next_valid),
        .frame_valid   (frame_valid),
        .frame_slot    (frame_slot),
        .power         (power),
        .window_group  (window_group)
    );

    fde_median #(
        .WINDOW (WINDOW)
    ) u_median (
        .clk           (clk),
        .scan_en       (scan_en),
        .frame_cycle   (median_cycle),
        .window_group  (window_group),
        .next_slot     (next_slot),
        .power         (power),
        .median        (median),
        .median_power  (median_power)
    );

    fde_detect u_detect (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .frame_cycle  (frame_cycle),
        .epoch_clear  (epoch_clear),
        .frame_valid  (frame_valid),
        .frame_warm   (frame_warm),
        .frame_offset (frame_offset),
        .median       (median),
        .power        (median_power),
        .flag_valid   (flag_valid),
        .flag         (flag),
        .flag_count   (flag_count)
    );

    fde_binstore u_binstore (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .frame_cycle   (frame_cycle),
        .sweep         (sweep),
        .sweep_address (sweep_address),
        .frame_valid   (frame_valid),
        .frame_third   (frame_third),
        .bin_re        (bin_re),
        .bin_im        (bin_im),
        .line_entry    (line_entry),
        .line_word     (line_word),
        .mask_accept   (mask_accept),
        .mask          (mask_q),
        .mask_index    (mask_index),
        .mask_third    (mask_third),
        .masked_re     (masked_re),
        .masked_im     (masked_im)
    );

    fde_ifft64 u_ifft64 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .mask_cycle  (mask_cycle),
        .epoch_clear (epoch_clear),
        .mask_accept (mask_accept),
        .mask_index  (mask_index),
        .in_re       (masked_re),
        .in_im       (masked_im),
        .out_valid   (bwd_valid),
        .out_start   (bwd_start),
        .out_re      (bwd_re),
        .out_im      (bwd_im)
    );

    fde_bank_ring u_ring (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_domain_rst_n),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .flag_count  (flag_count),
        .offset      (offset)
    );

endmodule
