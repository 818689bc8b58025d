// Latchkey-FDE top level

module fde_top (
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

    wire core_clk;
    wire core_ring_clk;
    wire core_rst_n;
    wire ring_core_rst_n;

    wire        restart;
    wire        frame_tick;
    wire        epoch_active;
    wire [7:0]  cadence_errors;
    wire        clearing;
    wire [3:0]  delay_wr_en;
    wire [7:0]  delay_wr_addr;
    wire [23:0] delay_wr_data;
    wire        reorder_wr_en;
    wire [7:0]  reorder_wr_addr;
    wire [31:0] reorder_wr_data;
    wire [15:0] fwd_word_re;
    wire [15:0] fwd_word_im;
    wire [3:0]  fwd_load;
    wire        fwd_valid;
    wire        fwd_start;

    wire        flag_valid;
    wire [3:0]  flag;
    wire        mask_valid;
    wire [3:0]  mask;
    wire        mask_enable;
    wire        bwd_valid;
    wire        bwd_start;
    wire [15:0] bwd_re0;
    wire [15:0] bwd_im0;
    wire [15:0] bwd_re1;
    wire [15:0] bwd_im1;
    wire [15:0] bwd_re2;
    wire [15:0] bwd_im2;
    wire [15:0] bwd_re3;
    wire [15:0] bwd_im3;
    wire        synthesis_read;
    wire [7:0]  synthesis_address;
    wire [31:0] synthesis_data;

    // Bank port nets
    wire        bank_fwd_valid;
    wire        bank_fwd_start;
    wire [15:0] bank_fwd_re0;
    wire [15:0] bank_fwd_im0;
    wire [15:0] bank_fwd_re1;
    wire [15:0] bank_fwd_im1;
    wire [15:0] bank_fwd_re2;
    wire [15:0] bank_fwd_im2;
    wire [15:0] bank_fwd_re3;
    wire [15:0] bank_fwd_im3;
    wire        bank_flag_valid;
    wire [3:0]  bank_flag;
    wire        bank_mask_valid;
    wire [3:0]  bank_mask;
    wire        bank_bwd_valid;
    wire        bank_bwd_start;
    wire [15:0] bank_bwd_re0;
    wire [15:0] bank_bwd_im0;
    wire [15:0] bank_bwd_re1;
    wire [15:0] bank_bwd_im1;
    wire [15:0] bank_bwd_re2;
    wire [15:0] bank_bwd_im2;
    wire [15:0] bank_bwd_re3;
    wire [15:0] bank_bwd_im3;
    wire        bank_ring_shift;
    wire        bank_ring_update;
    wire [7:0]  ring_byte0;
    wire [7:0]  ring_byte1;
    wire [7:0]  ring_byte2;
    wire [7:0]  ring_byte3;

    // Select the scan clock in test mode
    fde_clock_mux u_clk_mux (
        .func_clk  (clk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    fde_clock_mux u_ring_clk_mux (
        .func_clk  (ring_clk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_ring_clk)
    );

    // Synchronize the resets of the top
    fde_reset_sync u_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    fde_reset_sync u_ring_rst_sync (
        .clk       (core_ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_core_rst_n)
    );

    // Forward path
    fde_adc_if u_adc_if (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .adc_valid      (adc_valid),
        .adc_i          (adc_i),
        .adc_q          (adc_q),
        .restart        (restart),
        .frame_tick     (frame_tick),
        .epoch_active   (epoch_active),
        .cadence_errors (cadence_errors),
        .clearing       (clearing),
        .delay_wr_en    (delay_wr_en),
        .delay_wr_addr  (delay_wr_addr),
        .delay_wr_data  (delay_wr_data)
    );

    fde_analysis u_analysis (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .frame_tick      (frame_tick),
        .clearing        (clearing),
        .delay_wr_en     (delay_wr_en),
        .delay_wr_addr   (delay_wr_addr),
        .delay_wr_data   (delay_wr_data),
        .reorder_wr_en   (reorder_wr_en),
        .reorder_wr_addr (reorder_wr_addr),
        .reorder_wr_data (reorder_wr_data)
    );

    fde_radix4_fwd u_radix4_fwd (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .restart         (restart),
        .frame_tick      (frame_tick),
        .reorder_wr_en   (reorder_wr_en),
        .reorder_wr_addr (reorder_wr_addr),
        .reorder_wr_data (reorder_wr_data),
        .fwd_word_re     (fwd_word_re),
        .fwd_word_im     (fwd_word_im),
        .fwd_load        (fwd_load),
        .fwd_valid       (fwd_valid),
        .fwd_start       (fwd_start)
    );

    // Register stages to and from the banks
    fde_crossbar u_crossbar (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .restart         (restart),
        .fwd_word_re     (fwd_word_re),
        .fwd_word_im     (fwd_word_im),
        .fwd_load        (fwd_load),
        .fwd_valid       (fwd_valid),
        .fwd_start       (fwd_start),
        .bank_fwd_valid  (bank_fwd_valid),
        .bank_fwd_start  (bank_fwd_start),
        .bank_fwd_re0    (bank_fwd_re0),
        .bank_fwd_im0    (bank_fwd_im0),
        .bank_fwd_re1    (bank_fwd_re1),
        .bank_fwd_im1    (bank_fwd_im1),
        .bank_fwd_re2    (bank_fwd_re2),
        .bank_fwd_im2    (bank_fwd_im2),
        .bank_fwd_re3    (bank_fwd_re3),
        .bank_fwd_im3    (bank_fwd_im3),
        .bank_flag_valid (bank_flag_valid),
        .bank_flag       (bank_flag),
        .flag_valid      (flag_valid),
        .flag            (flag),
        .mask_valid      (mask_valid),
        .mask            (mask),
        .bank_mask_valid (bank_mask_valid),
        .bank_mask       (bank_mask),
        .bank_bwd_valid  (bank_bwd_valid),
        .bank_bwd_start  (bank_bwd_start),
        .bank_bwd_re0    (bank_bwd_re0),
        .bank_bwd_im0    (bank_bwd_im0),
        .bank_bwd_re1    (bank_bwd_re1),
        .bank_bwd_im1    (bank_bwd_im1),
        .bank_bwd_re2    (bank_bwd_re2),
        .bank_bwd_im2    (bank_bwd_im2),
        .bank_bwd_re3    (bank_bwd_re3),
        .bank_bwd_im3    (bank_bwd_im3),
        .bwd_valid       (bwd_valid),
        .bwd_start       (bwd_start),
        .bwd_re0         (bwd_re0),
        .bwd_im0         (bwd_im0),
        .bwd_re1         (bwd_re1),
        .bwd_im1         (bwd_im1),
        .bwd_re2         (bwd_re2),
        .bwd_im2         (bwd_im2),
        .bwd_re3         (bwd_re3),
        .bwd_im3         (bwd_im3)
    );

    // Mask and backward path
    fde_mask u_mask (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .restart      (restart),
        .epoch_active (epoch_active),
        .flag_valid   (flag_valid),
        .flag         (flag),
        .mask_enable  (mask_enable),
        .mask_valid   (mask_valid),
        .mask         (mask)
    );

    fde_radix4_inv u_radix4_inv (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .epoch_active    (epoch_active),
        .bwd_valid       (bwd_valid),
        .bwd_start       (bwd_start),
        .bwd_re0         (bwd_re0),
        .bwd_im0         (bwd_im0),
        .bwd_re1         (bwd_re1),
        .bwd_im1         (bwd_im1),
        .bwd_re2         (bwd_re2),
        .bwd_im2         (bwd_im2),
        .bwd_re3         (bwd_re3),
        .bwd_im3         (bwd_im3),
        .reorder_read    (synthesis_read),
        .reorder_address (synthesis_address),
        .reorder_data    (synthesis_data)
    );

    fde_synthesis u_synthesis (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .frame_tick      (frame_tick),
        .reorder_read    (synthesis_read),
        .reorder_address (synthesis_address),
        .reorder_data    (synthesis_data),
        .cor_valid       (cor_valid),
        .cor_i           (cor_i),
        .cor_q           (cor_q)
    );

    // Ring nodes of the top
    fde_top_ring u_ring (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .ring_clk         (core_ring_clk),
        .ring_rst_n       (ring_core_rst_n),
        .ring_shift       (ring_shift),
        .ring_update      (ring_update),
        .ring_in          (ring_in),
        .bank_ring_shift  (bank_ring_shift),
        .bank_ring_update (bank_ring_update),
        .bank_ring_in     (ring_byte0),
        .cadence_errors   (cadence_errors),
        .mask_enable      (mask_enable)
    );

    // Banks, chained on the ring from bank 0 to bank 3. The banks run in
    // lockstep, so the valid and start outputs of bank 0 stand for all four.
    // Chain k of the top passes through chain k mod 2 of bank k/2.
    fde_bank u_bank0 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .ring_clk    (core_ring_clk),
        .ring_rst_n  (ring_rst_n),
        .fwd_valid   (bank_fwd_valid),
        .fwd_start   (bank_fwd_start),
        .fwd_re      (bank_fwd_re0),
        .fwd_im      (bank_fwd_im0),
        .flag_valid  (bank_flag_valid),
        .flag        (bank_flag[0]),
        .mask_valid  (bank_mask_valid),
        .mask        (bank_mask[0]),
        .bwd_valid   (bank_bwd_valid),
        .bwd_start   (bank_bwd_start),
        .bwd_re      (bank_bwd_re0),
        .bwd_im      (bank_bwd_im0),
        .ring_shift  (bank_ring_shift),
        .ring_update (bank_ring_update),
        .ring_in     (ring_byte0),
        .ring_out    (ring_byte1),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    ()
    );

    fde_bank u_bank1 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .ring_clk    (core_ring_clk),
        .ring_rst_n  (ring_rst_n),
        .fwd_valid   (bank_fwd_valid),
        .fwd_start   (bank_fwd_start),
        .fwd_re      (bank_fwd_re1),
        .fwd_im      (bank_fwd_im1),
        .flag_valid  (),
        .flag        (bank_flag[1]),
        .mask_valid  (bank_mask_valid),
        .mask        (bank_mask[1]),
        .bwd_valid   (),
        .bwd_start   (),
        .bwd_re      (bank_bwd_re1),
        .bwd_im      (bank_bwd_im1),
        .ring_shift  (bank_ring_shift),
        .ring_update (bank_ring_update),
        .ring_in     (ring_byte1),
        .ring_out    (ring_byte2),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:2]),
        .scan_out    ()
    );

    fde_bank u_bank2 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .ring_clk    (core_ring_clk),
        .ring_rst_n  (ring_rst_n),
        .fwd_valid   (bank_fwd_valid),
        .fwd_start   (bank_fwd_start),
        .fwd_re      (bank_fwd_re2),
        .fwd_im      (bank_fwd_im2),
        .flag_valid  (),
        .flag        (bank_flag[2]),
        .mask_valid  (bank_mask_valid),
        .mask        (bank_mask[2]),
        .bwd_valid   (),
        .bwd_start   (),
        .bwd_re      (bank_bwd_re2),
        .bwd_im      (bank_bwd_im2),
        .ring_shift  (bank_ring_shift),
        .ring_update (bank_ring_update),
        .ring_in     (ring_byte2),
        .ring_out    (ring_byte3),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:4]),
        .scan_out    ()
    );

    fde_bank u_bank3 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .ring_clk    (core_ring_clk),
        .ring_rst_n  (ring_rst_n),
        .fwd_valid   (bank_fwd_valid),
        .fwd_start   (bank_fwd_start),
        .fwd_re      (bank_fwd_re3),
        .fwd_im      (bank_fwd_im3),
        .flag_valid  (),
        .flag        (bank_flag[3]),
        .mask_valid  (bank_mask_valid),
        .mask        (bank_mask[3]),
        .bwd_valid   (),
        .bwd_start   (),
        .bwd_re      (bank_bwd_re3),
        .bwd_im      (bank_bwd_im3),
        .ring_shift  (bank_ring_shift),
        .ring_update (bank_ring_update),
        .ring_in     (ring_byte3),
        .ring_out    (ring_out),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:6]),
        .scan_out    ()
    );

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
