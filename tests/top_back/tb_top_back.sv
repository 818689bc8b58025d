// Backward path unit bench

`timescale 1ps/1ps

module tb #(
    parameter int TAU_F = 210,
    parameter int D_FLAG = 352,
    parameter int D_BWD = 320,
    parameter int BANK_D_BWD = D_BWD
);

    localparam longint PERIOD = 6516;
    localparam longint RING_PERIOD = 25000;
    localparam longint INPUT_DELAY = 2300;
    localparam int LATENCY = 3456;
    localparam int MAX_OUTPUTS = 128 * 64;

    // M - A(128f) as the mask unit derives it: four frames of flags behind
    // the bank's first flag, or later in whole flag slots where the first
    // inverse write would otherwise come over 255 edges before the synthesis
    // read at A(128f) + 1,660
    localparam int FOUR_FRAMES = TAU_F + D_FLAG + 520;
    localparam int REORDER_LIMIT = 1660 - 255 - 9 - D_BWD;
    localparam int TAU_M = (REORDER_LIMIT > FOUR_FRAMES) ? FOUR_FRAMES + 4 * ((REORDER_LIMIT - FOUR_FRAMES + 3) / 4) : FOUR_FRAMES;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic adc_valid = 1'b0;
    logic ring_shift = 1'b0;
    logic ring_update = 1'b0;
    logic [7:0] ring_in = 8'd0;

    always #(PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    longint edge_index = 0;

    always @(posedge clk) begin
        edge_index <= edge_index + 1;
    end

    // Units wired as in fde_top, with the banks emulated
    wire        core_rst_n;
    wire        ring_domain_rst_n;
    wire        restart;
    wire        frame_tick;
    wire        epoch_active;
    wire [7:0]  cadence_errors;
    wire        bank_fwd_valid;
    wire        bank_fwd_start;
    wire        bank_flag_valid;
    wire [3:0]  bank_flag;
    wire        bank_mask_valid;
    wire [3:0]  bank_mask;
    wire        bank_bwd_valid;
    wire        bank_bwd_start;
    wire [15:0] bank_bwd_re [0:3];
    wire [15:0] bank_bwd_im [0:3];
    wire        flag_valid;
    wire [3:0]  flag;
    wire        mask_valid;
    wire [3:0]  mask;
    wire        bwd_valid;
    wire        bwd_start;
    wire [15:0] bwd_re [0:3];
    wire [15:0] bwd_im [0:3];
    wire        reorder_read;
    wire [7:0]  reorder_address;
    wire [31:0] reorder_data;
    wire        cor_valid;
    wire [11:0] cor_i;
    wire [11:0] cor_q;
    wire        bank_ring_shift;
    wire        bank_ring_update;
    wire [7:0]  bank_ring_in;
    wire        mask_enable;

    fde_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    fde_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (1'b0),
        .rst_out_n (ring_domain_rst_n)
    );

    fde_adc_if u_adc_if (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .adc_valid      (adc_valid),
        .adc_i          (12'd0),
        .adc_q          (12'd0),
        .restart        (restart),
        .frame_tick     (frame_tick),
        .epoch_active   (epoch_active),
        .cadence_errors (cadence_errors),
        .clearing       (),
        .delay_wr_en    (),
        .delay_wr_addr  (),
        .delay_wr_data  ()
    );

    fde_crossbar u_crossbar (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (1'b0),
        .restart         (restart),
        .fwd_word_re     (16'd0),
        .fwd_word_im     (16'd0),
        .fwd_load        (4'd0),
        .fwd_valid       (1'b0),
        .fwd_start       (1'b0),
        .bank_fwd_valid  (bank_fwd_valid),
        .bank_fwd_start  (bank_fwd_start),
        .bank_fwd_re0    (),
        .bank_fwd_im0    (),
        .bank_fwd_re1    (),
        .bank_fwd_im1    (),
        .bank_fwd_re2    (),
        .bank_fwd_im2    (),
        .bank_fwd_re3    (),
        .bank_fwd_im3    (),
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

    bank_loop #(
        .TAU_F  (TAU_F),
        .D_FLAG (D_FLAG),
        .D_BWD  (BANK_D_BWD),
        .TAU_M  (TAU_M)
    ) u_banks (
        .clk             (clk),
        .rst_n           (rst_n),
        .frame_tick      (frame_tick),
        .restart_command (bank_fwd_start && !bank_fwd_valid),
        .mask_valid      (bank_mask_valid),
        .mask            (bank_mask),
        .mask_enable     (mask_enable),
        .flag_valid      (bank_flag_valid),
        .flag            (bank_flag),
        .bwd_valid       (bank_bwd_valid),
        .bwd_start       (bank_bwd_start),
        .bwd_re          (bank_bwd_re),
        .bwd_im          (bank_bwd_im)
    );

    fde_mask #(
        .TAU_F  (TAU_F),
        .D_FLAG (D_FLAG),
        .D_BWD  (D_BWD)
    ) u_mask (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (1'b0),
        .restart      (restart),
        .epoch_active (epoch_active),
        .flag_valid   (flag_valid),
        .flag         (flag),
        .mask_enable  (mask_enable),
        .mask_valid   (mask_valid),
        .mask         (mask)
    );

    fde_radix4_inv u_radix4_inv (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .epoch_active    (epoch_active),
        .bwd_valid       (bwd_valid),
        .bwd_start       (bwd_start),
        .bwd_re0         (bwd_re[0]),
        .bwd_im0         (bwd_im[0]),
        .bwd_re1         (bwd_re[1]),
        .bwd_im1         (bwd_im[1]),
        .bwd_re2         (bwd_re[2]),
        .bwd_im2         (bwd_im[2]),
        .bwd_re3         (bwd_re[3]),
        .bwd_im3         (bwd_im[3]),
        .reorder_read    (reorder_read),
        .reorder_address (reorder_address),
        .reorder_data    (reorder_data)
    );

    fde_synthesis u_synthesis (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .frame_tick      (frame_tick),
        .reorder_read    (reorder_read),
        .reorder_address (reorder_address),
        .reorder_data    (reorder_data),
        .cor_valid       (cor_valid),
        .cor_i           (cor_i),
        .cor_q           (cor_q)
    );

    fde_top_ring u_ring (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_domain_rst_n),
        .ring_shift       (ring_shift),
        .ring_update      (ring_update),
        .ring_in          (ring_in),
        .bank_ring_shift  (bank_ring_shift),
        .bank_ring_update (bank_ring_update),
        .bank_ring_in     (bank_ring_in),
        .cadence_errors   (cadence_errors),
        .mask_enable      (mask_enable)
    );

    // Expected outputs
    logic [31:0] output_trace [0:MAX_OUTPUTS-1];
    string  trace_dir;
    int     frames_in_trace;
    int     outputs_in_trace;

    longint epoch_a0;
    bit     epoch_on;
    int     ticks_seen;
    int     epochs_done;
    int     epochs_started;
    int     epochs_wanted;
    int     last_output;
    int     errors;
    int     outputs_checked;
    int     values_checked;
    int     zeros_checked;

    // Check the output register after every edge
    task automatic check_output(longint at);
        longint offset;
        int     sample;
        bit     expect_valid;
        logic [31:0] expected;
        expect_valid = 1'b0;
        sample = -1;
        if (epoch_on && ticks_seen > 0) begin
            offset = at - epoch_a0 - LATENCY;
            if (offset >= 0 && offset % 2 == 0) begin
                expect_valid = 1'b1;
                sample = offset / 2;
            end
        end
        if (!expect_valid) begin
            if (cor_valid !== 1'b0 || cor_i !== 12'd0 || cor_q !== 12'd0) begin
                if (errors < 20)
                    $display("tb: edge %0d output %b %h %h where none is due", at, cor_valid, cor_i, cor_q);
                errors++;
            end
            zeros_checked++;
            return;
        end
        last_output = sample;
        if (cor_valid !== 1'b1) begin
            if (errors < 20)
                $display("tb: edge %0d no output for sample %0d", at, sample);
            errors++;
        end
        outputs_checked++;
        if (sample < outputs_in_trace) begin
            expected = output_trace[sample];
            if ({cor_i, cor_q} !== {expected[27:16], expected[11:0]}) begin
                if (errors < 20)
                    $display("tb: edge %0d sample %0d is %h %h, model %h %h", at, sample, cor_i, cor_q, expected[27:16], expected[11:0]);
                errors++;
            end
            values_checked++;
            if (sample == outputs_in_trace - 1) begin
                epochs_done++;
                $display("tb: epoch %0d checked to sample %0d at edge %0d", epochs_done, sample, at);
            end
        end
    endtask

    always @(negedge clk) begin
        // A reset clears the output register at once
        if (!core_rst_n) begin
            epoch_on = 1'b0;
            ticks_seen = 0;
        end

        if (edge_index > 0)
            check_output(edge_index);

        // Track epochs after the check, since the register loaded at a
        // frame tick or a restart edge still holds the older state
        if (restart) begin
            epoch_on = 1'b0;
            ticks_seen = 0;
            $display("tb: restart at edge %0d", edge_index);
        end
        if (frame_tick) begin
            if (ticks_seen == 0) begin
                epoch_a0 = edge_index;
                epoch_on = 1'b1;
                epochs_started++;
                $display("tb: epoch starts, A(0) at edge %0d", edge_index);
            end
            ticks_seen++;
        end
    end

    // Sample cadence, one accepted sample every second edge
    bit     cadence_on;
    longint skip_edge;

    always @(posedge clk) begin
        adc_valid <= #(INPUT_DELAY) cadence_on && (edge_index % 2 == 0) && (edge_index + 2 != skip_edge);
    end

    // Write the CTRL node through the ring
    task automatic ring_write_ctrl(logic [7:0] value);
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_shift = 1'b1;
        ring_in = value;
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_update = 1'b0;
        $display("tb: CTRL written with %h", value);
    endtask

    task automatic wait_edges(longint count);
        repeat (count) @(posedge clk);
    endtask

    longint restart_at;
    longint reset_at;
    longint reset_length;
    longint ring_reset_at;
    longint ctrl_at;
    longint ctrl_back_at;
    longint limit;

    initial begin
        if (!$value$plusargs("trace=%s", trace_dir))
            trace_dir = "trace";
        if (!$value$plusargs("frames=%d", frames_in_trace))
            frames_in_trace = 8;
        if (!$value$plusargs("restart_at=%d", restart_at))
            restart_at = -1;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        if (!$value$plusargs("ring_reset_at=%d", ring_reset_at))
            ring_reset_at = -1;
        if (!$value$plusargs("reset_ps=%d", reset_length))
            reset_length = 100000;
        if (!$value$plusargs("ctrl_at=%d", ctrl_at))
            ctrl_at = -1;
        if (!$value$plusargs("ctrl_back_at=%d", ctrl_back_at))
            ctrl_back_at = -1;
        $readmemh($sformatf("%s/output.hex", trace_dir), output_trace);
        outputs_in_trace = 128 * frames_in_trace - 896;
        epochs_wanted = 1 + (restart_at >= 0) + (reset_at >= 0);
        errors = 0;
        outputs_checked = 0;
        values_checked = 0;
        zeros_checked = 0;
        epochs_done = 0;
        epochs_started = 0;
        epoch_on = 1'b0;
        ticks_seen = 0;
        cadence_on = 1'b0;
        skip_edge = -1;
        $display("tb: TAU_F %0d, D_flag %0d, D_bwd %0d, TAU_M %0d, %0d frames from %s", TAU_F, D_FLAG, D_BWD, TAU_M, frames_in_trace, trace_dir);

        // Hold both resets, then start the sample stream
        #(10 * RING_PERIOD);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_edges(280);
        cadence_on = 1'b1;
        wait (epoch_on);

        fork
            begin
                if (restart_at >= 0) begin
                    wait_edges(restart_at);
                    skip_edge = edge_index + 4 - (edge_index % 2);
                    $display("tb: breaking the cadence at edge %0d", skip_edge);
                end
            end
            begin
                if (reset_at >= 0) begin
                    wait_edges(reset_at);
                    #(PERIOD / 3);
                    rst_n = 1'b0;
                    $display("tb: rst_n low at edge %0d for %0d ps", edge_index, reset_length);
                    #(reset_length);
                    rst_n = 1'b1;
                end
            end
            begin
                if (ring_reset_at >= 0) begin
                    wait_edges(ring_reset_at);
                    #(PERIOD / 5);
                    ring_rst_n = 1'b0;
                    $display("tb: ring_rst_n low at edge %0d for %0d ps", edge_index, reset_length);
                    #(reset_length);
                    ring_rst_n = 1'b1;
                end
            end
            begin
                if (ctrl_at >= 0) begin
                    wait_edges(ctrl_at);
                    ring_write_ctrl(8'h00);
                end
                if (ctrl_back_at >= 0) begin
                    wait_edges(ctrl_back_at);
                    ring_write_ctrl(8'h01);
                end
            end
        join_none

        // Run until every epoch has been checked to the end of the trace
        limit = edge_index + (epochs_wanted + 1) * (256 * frames_in_trace + LATENCY + 2000);
        while ((epochs_started < epochs_wanted || epochs_done == 0 || epoch_on && last_output < outputs_in_trace - 1) && edge_index < limit)
            @(posedge clk);
        wait_edges(200);

        $display("tb: %0d outputs due, %0d values checked, %0d idle cycles checked, %0d masks checked, %0d inverse words sent",
                 outputs_checked, values_checked, zeros_checked, u_banks.masks_checked, u_banks.words_sent);
        errors += u_banks.errors;
        if (epochs_started != epochs_wanted || last_output < outputs_in_trace - 1) begin
            $display("tb: %0d of %0d epochs started, and the last reached sample %0d of %0d", epochs_started, epochs_wanted, last_output, outputs_in_trace - 1);
            errors++;
        end
        if (u_banks.masks_checked < 64 * (frames_in_trace - 1)) begin
            $display("tb: only %0d masks checked", u_banks.masks_checked);
            errors++;
        end
        if (errors == 0)
            $display("PASS tb_top_back");
        else
            $fatal(1, "FAIL tb_top_back: %0d errors", errors);
        $finish;
    end

endmodule
