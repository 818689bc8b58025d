// Forward path unit bench

`timescale 1ps/1ps

module tb;

    localparam longint PERIOD = 6516;
    localparam longint INPUT_DELAY = 2300;
    localparam longint SAMPLE_DELAY = 1000;

    // Schedule offsets from A(128f): F, and the cycle in which the analysis
    // presents u[0] to the reorder write port
    localparam int TAU_F = 210;
    localparam int WRITE_OFFSET = 5;
    localparam int ARM_OFFSET = 264;
    localparam int MASK_OFFSET = 900;

    localparam int MAX_FRAMES = 64;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        adc_valid = 1'b0;
    logic [11:0] adc_i = 12'd0;
    logic [11:0] adc_q = 12'd0;
    logic        mask_valid = 1'b0;
    logic [3:0]  mask = 4'd0;

    always #(PERIOD / 2) clk = ~clk;

    longint edge_index = 0;

    always @(posedge clk) begin
        edge_index <= edge_index + 1;
    end

    // Units of the forward path, wired as in fde_top
    wire        core_rst_n;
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

    wire        bank_fwd_valid;
    wire        bank_fwd_start;
    wire [15:0] bank_fwd_re [0:3];
    wire [15:0] bank_fwd_im [0:3];
    wire [3:0]  bank_flag_valid;
    wire [3:0]  bank_flag;
    wire        bank_mask_valid;
    wire [3:0]  bank_mask;
    wire [3:0]  bank_bwd_valid;
    wire [3:0]  bank_bwd_start;
    wire [15:0] bank_bwd_re [0:3];
    wire [15:0] bank_bwd_im [0:3];
    wire        flag_valid;
    wire [3:0]  flag;
    wire        bwd_valid;
    wire        bwd_start;
    wire [15:0] bwd_re [0:3];
    wire [15:0] bwd_im [0:3];

    fde_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    fde_adc_if u_adc_if (
        .clk            (clk),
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
        .clk             (clk),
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
        .clk             (clk),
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

    fde_crossbar u_crossbar (
        .clk             (clk),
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
        .bank_fwd_re0    (bank_fwd_re[0]),
        .bank_fwd_im0    (bank_fwd_im[0]),
        .bank_fwd_re1    (bank_fwd_re[1]),
        .bank_fwd_im1    (bank_fwd_im[1]),
        .bank_fwd_re2    (bank_fwd_re[2]),
        .bank_fwd_im2    (bank_fwd_im[2]),
        .bank_fwd_re3    (bank_fwd_re[3]),
        .bank_fwd_im3    (bank_fwd_im[3]),
        .bank_flag_valid (bank_flag_valid[0]),
        .bank_flag       (bank_flag),
        .flag_valid      (flag_valid),
        .flag            (flag),
        .mask_valid      (mask_valid),
        .mask            (mask),
        .bank_mask_valid (bank_mask_valid),
        .bank_mask       (bank_mask),
        .bank_bwd_valid  (bank_bwd_valid[0]),
        .bank_bwd_start  (bank_bwd_start[0]),
        .bank_bwd_re0    (bank_bwd_re[0]),
        .bank_bwd_im0    (bank_bwd_im[0]),
        .bank_bwd_re1    (bank_bwd_re[1]),
        .bank_bwd_im1    (bank_bwd_im[1]),
        .bank_bwd_re2    (bank_bwd_re[2]),
        .bank_bwd_im2    (bank_bwd_im[2]),
        .bank_bwd_re3    (bank_bwd_re[3]),
        .bank_bwd_im3    (bank_bwd_im[3]),
        .bwd_valid       (bwd_valid),
        .bwd_start       (bwd_start),
        .bwd_re0         (bwd_re[0]),
        .bwd_im0         (bwd_im[0]),
        .bwd_re1         (bwd_re[1]),
        .bwd_im1         (bwd_im[1]),
        .bwd_re2         (bwd_re[2]),
        .bwd_im2         (bwd_im[2]),
        .bwd_re3         (bwd_re[3]),
        .bwd_im3         (bwd_im[3])
    );

    // Emulated banks
    fde_bank u_bank0 (
        .clk (clk), .rst_n (rst_n), .ring_clk (1'b0), .ring_rst_n (1'b0),
        .fwd_valid (bank_fwd_valid), .fwd_start (bank_fwd_start),
        .fwd_re (bank_fwd_re[0]), .fwd_im (bank_fwd_im[0]),
        .flag_valid (bank_flag_valid[0]), .flag (bank_flag[0]),
        .mask_valid (bank_mask_valid), .mask (bank_mask[0]),
        .bwd_valid (bank_bwd_valid[0]), .bwd_start (bank_bwd_start[0]),
        .bwd_re (bank_bwd_re[0]), .bwd_im (bank_bwd_im[0]),
        .ring_shift (1'b0), .ring_update (1'b0), .ring_in (8'd0), .ring_out (),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'd0), .scan_out ()
    );

    fde_bank u_bank1 (
        .clk (clk), .rst_n (rst_n), .ring_clk (1'b0), .ring_rst_n (1'b0),
        .fwd_valid (bank_fwd_valid), .fwd_start (bank_fwd_start),
        .fwd_re (bank_fwd_re[1]), .fwd_im (bank_fwd_im[1]),
        .flag_valid (bank_flag_valid[1]), .flag (bank_flag[1]),
        .mask_valid (bank_mask_valid), .mask (bank_mask[1]),
        .bwd_valid (bank_bwd_valid[1]), .bwd_start (bank_bwd_start[1]),
        .bwd_re (bank_bwd_re[1]), .bwd_im (bank_bwd_im[1]),
        .ring_shift (1'b0), .ring_update (1'b0), .ring_in (8'd0), .ring_out (),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'd0), .scan_out ()
    );

    fde_bank u_bank2 (
        .clk (clk), .rst_n (rst_n), .ring_clk (1'b0), .ring_rst_n (1'b0),
        .fwd_valid (bank_fwd_valid), .fwd_start (bank_fwd_start),
        .fwd_re (bank_fwd_re[2]), .fwd_im (bank_fwd_im[2]),
        .flag_valid (bank_flag_valid[2]), .flag (bank_flag[2]),
        .mask_valid (bank_mask_valid), .mask (bank_mask[2]),
        .bwd_valid (bank_bwd_valid[2]), .bwd_start (bank_bwd_start[2]),
        .bwd_re (bank_bwd_re[2]), .bwd_im (bank_bwd_im[2]),
        .ring_shift (1'b0), .ring_update (1'b0), .ring_in (8'd0), .ring_out (),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'd0), .scan_out ()
    );

    fde_bank u_bank3 (
        .clk (clk), .rst_n (rst_n), .ring_clk (1'b0), .ring_rst_n (1'b0),
        .fwd_valid (bank_fwd_valid), .fwd_start (bank_fwd_start),
        .fwd_re (bank_fwd_re[3]), .fwd_im (bank_fwd_im[3]),
        .flag_valid (bank_flag_valid[3]), .flag (bank_flag[3]),
        .mask_valid (bank_mask_valid), .mask (bank_mask[3]),
        .bwd_valid (bank_bwd_valid[3]), .bwd_start (bank_bwd_start[3]),
        .bwd_re (bank_bwd_re[3]), .bwd_im (bank_bwd_im[3]),
        .ring_shift (1'b0), .ring_update (1'b0), .ring_in (8'd0), .ring_out (),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'd0), .scan_out ()
    );

    // Traces
    int          frames;
    string       trace_dir;
    logic [31:0] input_trace [0:128 * (MAX_FRAMES + 1) - 1];
    logic [31:0] u_trace [0:256 * MAX_FRAMES - 1];
    logic [3:0]  mask_trace [0:64 * MAX_FRAMES - 1];
    logic        bank_mask_trace [0:3][0:64 * MAX_FRAMES - 1];

    // Expected schedule of the current epoch
    longint a0_edge = -1;
    longint arm_edge = -1;
    longint error_edge = -1;
    longint epoch_end = -1;
    longint reset_edge = -1;
    logic [7:0] errors_expected = 8'd0;
    logic [7:0] errors_after_restart = 8'd0;

    function automatic longint frame_edge(int f);
        return a0_edge + 256 * f;
    endfunction

    // Input stream: a pulse every second edge from pulse_base, with one
    // extra or one missing pulse on request
    bit     stream_on = 1'b0;
    longint pulse_base = 0;
    longint extra_edge = -1;
    longint skip_edge = -1;
    longint shift_edge = -1;

    // Results
    int errors = 0;
    int checks = 0;
    int writes_checked = 0;
    int ticks_seen = 0;

    bit sweep_reorder [0:255];
    bit sweep_delay [0:3][0:255];
    bit sweep_open = 1'b0;
    bit reset_between = 1'b0;

    logic        last_flag_valid = 1'b0;
    logic [3:0]  last_flag = 4'd0;
    logic        last_bwd_valid = 1'b0;
    logic        last_bwd_start = 1'b0;
    logic [31:0] last_bwd [0:3];


    function automatic bit is_pulse(longint at);
        if (at == extra_edge)
            return 1'b1;
        if (!stream_on || at == skip_edge)
            return 1'b0;
        if (shift_edge >= 0 && at > shift_edge)
            return ((at - pulse_base - 1) % 2 + 2) % 2 == 0;
        return ((at - pulse_base) % 2 + 2) % 2 == 0;
    endfunction

    function automatic longint first_pulse_from(longint at);
        longint candidate;
        candidate = at;
        while (!is_pulse(candidate))
            candidate++;
        return candidate;
    endfunction

    function automatic logic [7:0] rotate_right(logic [7:0] value, int amount);
        return (value >> amount) | (value << (8 - amount));
    endfunction

    task automatic fail(string text);
        $display("FAIL edge %0d: %s", edge_index, text);
        errors++;
    endtask

    // Drive the sample for the next edge
    task automatic drive_inputs(longint at);
        longint sample;
        adc_valid = is_pulse(at);
        adc_i = $urandom;
        adc_q = $urandom;
        if (adc_valid && a0_edge >= 0 && at >= a0_edge && at != extra_edge) begin
            sample = (at - a0_edge) / 2;
            if (sample < 128 * (frames + 1)) begin
                adc_i = input_trace[sample][27:16];
                adc_q = input_trace[sample][11:0];
            end
        end
    endtask

    // Drive masks as the mask unit would, frame f at M = F + MASK_OFFSET
    task automatic drive_masks(longint at);
        longint offset;
        int f;
        mask_valid = 1'b0;
        mask = 4'd0;
        if (a0_edge < 0 || at + 2 >= epoch_end && epoch_end >= 0)
            return;
        for (f = 0; f < frames - 1; f++) begin
            offset = at + 2 - (frame_edge(f) + TAU_F + MASK_OFFSET);
            if (offset >= 0 && offset < 256 && offset % 4 == 0) begin
                mask_valid = 1'b1;
                mask = mask_trace[64 * f + offset / 4];
            end
        end
    endtask

    // Check the cycle after edge k
    task automatic check_cycle(longint k);
        bit in_epoch;
        bit tick_expected;
        longint offset;
        int f;
        int p;
        int r;

        in_epoch = a0_edge >= 0 && k >= a0_edge && (epoch_end < 0 || k < epoch_end);

        // Frame ticks
        tick_expected = in_epoch && (k - a0_edge) % 256 == 0;
        if (frame_tick !== tick_expected)
            fail($sformatf("frame_tick %b, expected %b", frame_tick, tick_expected));
        if (frame_tick === 1'b1)
            ticks_seen++;
        if (epoch_active !== in_epoch)
            fail($sformatf("epoch_active %b, expected %b", epoch_active, in_epoch));

        // Restart and the error count
        if (k == error_edge + 1)
            errors_expected = errors_after_restart;
        if (restart !== (k == error_edge))
            fail($sformatf("restart %b", restart));
        if (cadence_errors !== errors_expected)
            fail($sformatf("cadence_errors %0d, expected %0d", cadence_errors, errors_expected));

        // Restart command towards the banks
        if (k == error_edge + 1) begin
            checks++;
            if (bank_fwd_start !== 1'b1 || bank_fwd_valid !== 1'b0)
                fail("no restart command to the banks");
        end

        // Quiet bank ports outside an epoch
        if (!in_epoch && bank_fwd_valid !== 1'b0 && (epoch_end < 0 || k > epoch_end + 1))
            fail("forward word outside an epoch");
        if (rst_n === 1'b0 && (bank_fwd_valid !== 1'b0 || bank_fwd_start !== 1'b0 || bank_mask_valid !== 1'b0 || flag_valid !== 1'b0 || bwd_valid !== 1'b0))
            fail("bank port active in reset");

        // Polyphase outputs at the reorder write port
        if (in_epoch) begin
            offset = k - a0_edge - WRITE_OFFSET;
            if (offset >= 0) begin
                f = offset / 256;
                p = offset % 256;
                if (f < frames) begin
                    if (reorder_wr_en !== 1'b1 || reorder_wr_addr !== rotate_right(p, (2 * f) % 8) || reorder_wr_data !== u_trace[256 * f + p])
                        fail($sformatf("frame %0d u[%0d]: write %b at %h of %h, model %h at %h", f, p, reorder_wr_en, reorder_wr_addr, reorder_wr_data, u_trace[256 * f + p], rotate_right(p, (2 * f) % 8)));
                    writes_checked++;
                end
            end
        end

        // Clearing sweep between a reset or restart and sample 0
        if (sweep_open) begin
            if (reorder_wr_en === 1'b1 && reorder_wr_data === 32'd0)
                sweep_reorder[reorder_wr_addr] = 1'b1;
            for (r = 0; r < 4; r++)
                if (delay_wr_en[r] === 1'b1 && delay_wr_data === 24'd0)
                    sweep_delay[r][delay_wr_addr] = 1'b1;
            if (k == a0_edge) begin
                sweep_open = 1'b0;
                checks++;
                for (p = 0; p < 256; p++) begin
                    if (!sweep_reorder[p])
                        fail($sformatf("sweep missed reorder word %0d", p));
                    for (r = 0; r < 4; r++)
                        if (!sweep_delay[r][p])
                            fail($sformatf("sweep missed delay macro %0d word %0d", r, p));
                end
            end
        end

        // Crossbar stages towards the mask and inverse units, skipped in the
        // cycles that a reset cuts short
        if (core_rst_n === 1'b1 && !reset_between)
            check_crossbar();
        reset_between = core_rst_n !== 1'b1;

        last_flag_valid = bank_flag_valid[0];
        last_flag = bank_flag;
        last_bwd_valid = bank_bwd_valid[0];
        last_bwd_start = bank_bwd_start[0];
        for (r = 0; r < 4; r++)
            last_bwd[r] = {bank_bwd_re[r], bank_bwd_im[r]};
        if (bank_flag_valid !== {4{bank_flag_valid[0]}})
            fail("banks out of lockstep");
    endtask

    always @(negedge rst_n) begin
        reset_between = 1'b1;
    end

    task automatic check_crossbar();
        int r;
        if (flag_valid !== last_flag_valid || (last_flag_valid && flag !== last_flag))
            fail("flag register does not follow the banks");
        if (bank_mask_valid !== mask_valid || (mask_valid && bank_mask !== mask))
            fail("mask register does not follow the mask unit");
        if (bwd_valid !== last_bwd_valid || (last_bwd_valid && bwd_start !== last_bwd_start))
            fail("inverse valid does not follow the banks");
        if (last_bwd_valid)
            for (r = 0; r < 4; r++)
                if ({bwd_re[r], bwd_im[r]} !== last_bwd[r])
                    fail($sformatf("inverse word of bank %0d does not follow the bank", r));
        checks++;
    endtask

    task automatic open_sweep();
        int p;
        int r;
        for (p = 0; p < 256; p++) begin
            sweep_reorder[p] = 1'b0;
            for (r = 0; r < 4; r++)
                sweep_delay[r][p] = 1'b0;
        end
        sweep_open = 1'b1;
    endtask

    // Main loop: observe each cycle, then drive the next edge
    task automatic run_cycles(int count);
        repeat (count) begin
            @(posedge clk);
            #(SAMPLE_DELAY);
            check_cycle(edge_index);
            #(INPUT_DELAY - SAMPLE_DELAY);
            drive_inputs(edge_index + 1);
            drive_masks(edge_index + 1);
        end
    endtask

    // Start an epoch at the first pulse at or after the arming edge
    task automatic expect_epoch(longint armed_from);
        arm_edge = armed_from;
        a0_edge = first_pulse_from(arm_edge);
        epoch_end = -1;
        open_sweep();
        $display("edge %0d: sample 0 expected at edge %0d", edge_index, a0_edge);
    endtask

    // Hold rst_n low for length_ps from a point inside the cycle
    task automatic pulse_reset(longint inside_ps, longint length_ps);
        #(inside_ps);
        rst_n = 1'b0;
        epoch_end = edge_index + 1;
        error_edge = -1;
        errors_expected = 8'd0;
        errors_after_restart = 8'd0;
        #(length_ps);
        rst_n = 1'b1;
        reset_edge = edge_index + 1;
        $display("edge %0d: rst_n released, first high edge %0d", edge_index, reset_edge);
    endtask

    // Epoch with every frame of the trace checked
    task automatic run_epoch_frames(string name);
        int errors_before;
        errors_before = errors;
        run_cycles(int'(a0_edge - edge_index) + 256 * frames + TAU_F + 260 + 40);
        $display("%s: %0d frames checked, %0d errors", name, frames, errors - errors_before);
    endtask

    int u_errors;
    int bank_errors;
    int words;

    initial begin
        if (!$value$plusargs("trace=%s", trace_dir))
            trace_dir = "trace";
        if (!$value$plusargs("frames=%d", frames))
            frames = 8;
        $readmemh({trace_dir, "/input.hex"}, input_trace);
        $readmemh({trace_dir, "/u.hex"}, u_trace);
        for (int r = 0; r < 4; r++)
            $readmemh($sformatf("%s/bank%0d_mask.hex", trace_dir, r), bank_mask_trace[r]);
        for (int i = 0; i < 64 * frames; i++)
            for (int r = 0; r < 4; r++)
                mask_trace[i][r] = bank_mask_trace[r][i];
        $display("bench: %0d frames from %s", frames, trace_dir);

        // Power-up reset, samples on odd edges after R, so that the pulse
        // at R + 263 is ignored and R + 265 is sample 0. The reset falls
        // after time 0 so that a random start state sees its edge.
        #1;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #(PERIOD / 3);
        rst_n = 1'b1;
        reset_edge = edge_index + 1;
        stream_on = 1'b1;
        pulse_base = reset_edge + 1;
        expect_epoch(reset_edge + ARM_OFFSET);
        run_epoch_frames("power-up reset");

        // Extra sample one cycle after a sample, in mid-traffic
        error_edge = first_pulse_from(edge_index + 37) + 1;
        extra_edge = error_edge;
        epoch_end = error_edge;
        errors_after_restart = 8'd1;
        $display("edge %0d: extra sample at edge %0d", edge_index, error_edge);
        run_cycles(int'(error_edge - edge_index) + 1);
        expect_epoch(error_edge + ARM_OFFSET);
        run_epoch_frames("extra sample");

        // Missing sample, then the stream goes on one edge later
        skip_edge = first_pulse_from(edge_index + 101);
        shift_edge = skip_edge;
        error_edge = skip_edge;
        epoch_end = error_edge;
        errors_after_restart = 8'd2;
        $display("edge %0d: missing sample at edge %0d", edge_index, error_edge);
        run_cycles(int'(error_edge - edge_index) + 1);
        expect_epoch(error_edge + ARM_OFFSET);
        run_epoch_frames("missing sample");

        // Reset of the minimum length in mid-traffic, samples on even edges
        // after R, so that R + 264 is sample 0
        run_cycles(173);
        fork
            pulse_reset(3000, 100000);
            run_cycles(17);
        join
        pulse_base = reset_edge;
        shift_edge = -1;
        skip_edge = -1;
        extra_edge = -1;
        expect_epoch(reset_edge + ARM_OFFSET);
        run_epoch_frames("reset in traffic");

        // Summaries
        bank_errors = u_bank0.errors + u_bank1.errors + u_bank2.errors + u_bank3.errors;
        words = u_bank0.words_checked + u_bank1.words_checked + u_bank2.words_checked + u_bank3.words_checked;
        $display("bench: %0d u writes checked, %0d forward words checked, %0d masks checked", writes_checked, words, u_bank0.masks_checked);
        $display("bench: %0d frame ticks, %0d restart commands seen by bank 0", ticks_seen, u_bank0.restarts_seen);
        if (words != 4 * 64 * frames * 4)
            fail($sformatf("%0d forward words checked, expected %0d", words, 4 * 64 * frames * 4));
        if (errors + bank_errors == 0) begin
            $display("PASS tb_top_front");
            $finish;
        end
        $fatal(1, "FAIL tb_top_front: %0d bench errors, %0d bank errors", errors, bank_errors);
    end

endmodule
