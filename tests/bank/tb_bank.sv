// Bank unit testbench

`timescale 1ps/1ps

module tb_bank;

    localparam MAX_FRAMES = 64;
    localparam MAX_WORDS = MAX_FRAMES * 64;
    localparam D_FLAG = 266;
    localparam D_BWD = 276;

    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         fwd_valid = 1'b0;
    reg         fwd_start = 1'b0;
    reg  [15:0] fwd_re = 16'd0;
    reg  [15:0] fwd_im = 16'd0;
    reg         mask_valid = 1'b0;
    reg         mask = 1'b0;
    reg         ring_shift = 1'b0;
    reg         ring_update = 1'b0;
    reg  [7:0]  ring_in = 8'd0;

    wire        flag_valid;
    wire        flag;
    wire        bwd_valid;
    wire        bwd_start;
    wire [15:0] bwd_re;
    wire [15:0] bwd_im;
    wire [7:0]  ring_out;
    wire [1:0]  scan_out;

    reg  [31:0] fwd_words [0:MAX_WORDS-1];
    reg  [31:0] bwd_words [0:MAX_WORDS-1];
    reg  [0:0]  flag_bits [0:MAX_WORDS-1];
    reg  [0:0]  mask_bits [0:MAX_WORDS-1];

    string      trace;
    integer     bank;
    integer     expect_bank;
    integer     frames;
    integer     mask_delay;
    integer     restart_after;
    integer     restart_inside;
    integer     reset_after;
    integer     ring_reset_frame;
    integer     offset;
    integer     expected_count;

    integer     cycle = 0;
    integer     epoch = 0;
    integer     errors = 0;
    integer     flags_seen = 0;
    integer     words_seen = 0;
    integer     flags_checked = 0;
    integer     words_checked = 0;
    integer     raised = 0;
    integer     last_flag_cycle = -1;
    integer     last_word_cycle = -1;
    integer     start_cycle [0:MAX_FRAMES-1];
    integer     first_mask_cycle [0:MAX_FRAMES-1];

    // Run the source engine: word, mask and restart edges per cycle
    integer     send_frame = -1;
    integer     send_point = 0;
    integer     sent_frames = 0;
    integer     epoch_start = 0;
    bit         sending = 1'b0;
    bit         restart_request = 1'b0;

    fde_bank u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .fwd_valid   (fwd_valid),
        .fwd_start   (fwd_start),
        .fwd_re      (fwd_re),
        .fwd_im      (fwd_im),
        .flag_valid  (flag_valid),
        .flag        (flag),
        .mask_valid  (mask_valid),
        .mask        (mask),
        .bwd_valid   (bwd_valid),
        .bwd_start   (bwd_start),
        .bwd_re      (bwd_re),
        .bwd_im      (bwd_im),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out)
    );

    always #3258 clk = !clk;
    always #12500 ring_clk = !ring_clk;

    // Load the model's traces
    task automatic load(input string name, input integer kind);
        string path;
        path = $sformatf("%s/bank%0d_%s.hex", trace, kind == 0 ? bank : expect_bank, name);
        case (kind)
            0: $readmemh(path, fwd_words);
            1: $readmemh(path, bwd_words);
            2: $readmemh(path, flag_bits);
            default: $readmemh(path, mask_bits);
        endcase
    endtask

    function automatic integer frame_flags(input integer frame);
        integer handle;
        integer number;
        integer counts [0:3];
        string line;
        frame_flags = -1;
        handle = $fopen($sformatf("%s/flag_count.txt", trace), "r");
        while (handle != 0 && !$feof(handle)) begin
            if ($fgets(line, handle) && line.substr(0, 1) != "//") begin
                if ($sscanf(line, "%d %d %d %d %d", number, counts[0], counts[1], counts[2], counts[3]) == 5 && number == frame)
                    frame_flags = counts[expect_bank];
            end
        end
        if (handle != 0)
            $fclose(handle);
    endfunction

    // Shift one byte into the ring
    task automatic ring_byte(input [7:0] value);
        @(posedge ring_clk);
        ring_shift <= 1'b1;
        ring_in <= value;
        @(posedge ring_clk);
        ring_shift <= 1'b0;
    endtask

    task automatic ring_pulse_update;
        @(posedge ring_clk);
        ring_update <= 1'b1;
        @(posedge ring_clk);
        ring_update <= 1'b0;
        @(posedge ring_clk);
        @(posedge ring_clk);
    endtask

    // Check the median and its power at every decision against the model
    reg  [15:0] median_words [0:MAX_WORDS-1];
    reg  [15:0] power_words [0:MAX_WORDS-1];
    integer     medians_seen = 0;
    integer     medians_checked = 0;
    integer     median_errors = 0;
    integer     slot_errors = 0;
    integer     flag_errors = 0;
    integer     word_errors = 0;

    // Check that the median unit marks the slot that the history writes
    // The unit takes its copy of the slot at frame cycle 252, the history at
    // cycle 2, and both must agree while the history writes the frame.
    always @(posedge clk) begin
        if (u_dut.core_rst_n && u_dut.u_history.slot_valid && u_dut.frame_cycle >= 8'd3 && u_dut.frame_cycle <= 8'd252
                && u_dut.u_median.window_slot !== u_dut.u_history.slot) begin
            if (slot_errors < 20)
                $display("tb_bank: error: median slot %0d, history slot %0d at frame cycle %0d", u_dut.u_median.window_slot, u_dut.u_history.slot, u_dut.frame_cycle);
            slot_errors = slot_errors + 1;
        end
    end

    // Load the model's medians and powers
    initial begin
        #1;
        wait (trace.len() > 0);
        $readmemh($sformatf("%s/bank%0d_median.hex", trace, bank), median_words);
        $readmemh($sformatf("%s/bank%0d_logpow.hex", trace, bank), power_words);
    end

    always @(posedge clk) begin
        if (u_dut.u_detect.decide && u_dut.u_detect.active && u_dut.core_rst_n) begin
            if (u_dut.u_median.median !== median_words[medians_seen][14:0] || u_dut.u_median.median_power !== power_words[medians_seen][14:0]) begin
                if (median_errors < 20)
                    $display("tb_bank: error: median of epoch %0d index %0d median %h power %h, model %h %h", epoch, medians_seen, u_dut.u_median.median, u_dut.u_median.median_power, median_words[medians_seen], power_words[medians_seen]);
                median_errors = median_errors + 1;
            end
            medians_seen = medians_seen + 1;
            medians_checked = medians_checked + 1;
        end
    end

    // Drive words and masks, and check what comes back
    always @(posedge clk) begin
        integer frame;
        integer point;
        integer offset_cycles;

        cycle <= cycle + 1;

        // forward words of the current epoch, or a restart word
        fwd_valid <= 1'b0;
        fwd_start <= restart_request;
        restart_request = 1'b0;
        if (sending) begin
            offset_cycles = cycle - epoch_start;
            frame = offset_cycles / 256;
            point = (offset_cycles % 256) / 4;
            if (frame < sent_frames && offset_cycles % 4 == 0) begin
                fwd_valid <= 1'b1;
                fwd_start <= (point == 0);
                fwd_re <= fwd_words[frame*64 + point][31:16];
                fwd_im <= fwd_words[frame*64 + point][15:0];
                if (point == 0)
                    start_cycle[frame] = cycle + 1;
            end
        end

        // masks, M - F = mask_delay
        mask_valid <= 1'b0;
        if (sending) begin
            offset_cycles = cycle - epoch_start - mask_delay;
            if (offset_cycles >= 0) begin
                frame = offset_cycles / 256;
                point = (offset_cycles % 256) / 4;
                if (frame < sent_frames && offset_cycles % 4 == 0 && point < 64) begin
                    mask_valid <= 1'b1;
                    mask <= mask_bits[frame*64 + point][0];
                    if (point == 0)
                        first_mask_cycle[frame] = cycle + 1;
                end
            end
        end

        // control outputs are known from the first edge after reset
        if (rst_n && $isunknown({flag_valid, flag, bwd_valid, bwd_start})) begin
            if (errors < 20)
                $display("tb_bank: error: unknown control output at cycle %0d", cycle);
            errors = errors + 1;
        end

        // flags, loaded at edge cycle - 1
        if (flag_valid) begin
            frame = flags_seen / 64;
            point = flags_seen % 64;
            if (point == 0 && (cycle - 1) - start_cycle[frame] != D_FLAG) begin
                $display("tb_bank: error: epoch %0d frame %0d first flag at F + %0d, expected F + %0d", epoch, frame, (cycle - 1) - start_cycle[frame], D_FLAG);
                errors = errors + 1;
            end
            if (point != 0 && cycle - last_flag_cycle != 4) begin
                $display("tb_bank: error: flags %0d cycles apart", cycle - last_flag_cycle);
                errors = errors + 1;
            end
            if (flag !== flag_bits[flags_seen][0]) begin
                flag_errors = flag_errors + 1;
                if (errors < 20)
                    $display("tb_bank: error: epoch %0d frame %0d bin %0d flag %b, model %b", epoch, frame, point, flag, flag_bits[flags_seen][0]);
                errors = errors + 1;
            end
            raised = raised + (flag === 1'b1);
            last_flag_cycle = cycle;
            flags_seen = flags_seen + 1;
            flags_checked = flags_checked + 1;
            if (point == 63)
                $display("tb_bank: epoch %0d frame %0d flags checked, %0d raised so far", epoch, frame, raised);
        end

        // inverse words
        if (bwd_valid) begin
            frame = words_seen / 64;
            point = words_seen % 64;
            if (bwd_start !== (point == 0)) begin
                $display("tb_bank: error: epoch %0d frame %0d word %0d bwd_start %b", epoch, frame, point, bwd_start);
                errors = errors + 1;
            end
            if (point == 0 && (cycle - 1) - first_mask_cycle[frame] != D_BWD) begin
                $display("tb_bank: error: epoch %0d frame %0d first word at M + %0d, expected M + %0d", epoch, frame, (cycle - 1) - first_mask_cycle[frame], D_BWD);
                errors = errors + 1;
            end
            if (point != 0 && cycle - last_word_cycle != 4) begin
                $display("tb_bank: error: words %0d cycles apart", cycle - last_word_cycle);
                errors = errors + 1;
            end
            if ({bwd_re, bwd_im} !== bwd_words[words_seen]) begin
                word_errors = word_errors + 1;
                if (errors < 20)
                    $display("tb_bank: error: epoch %0d frame %0d word %0d %h, model %h", epoch, frame, point, {bwd_re, bwd_im}, bwd_words[words_seen]);
                errors = errors + 1;
            end
            last_word_cycle = cycle;
            words_seen = words_seen + 1;
            words_checked = words_checked + 1;
            if (point == 63)
                $display("tb_bank: epoch %0d frame %0d inverse words checked", epoch, frame);
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n && $isunknown(ring_out)) begin
            if (errors < 20)
                $display("tb_bank: error: unknown ring_out");
            errors = errors + 1;
        end
    end

    // Start an epoch and wait until its last word is back
    // Cut an epoch with a restart word (1) or a core reset (2), or run it to the end (0)
    task automatic run_epoch(input integer count, input integer cut);
        @(posedge clk);
        flags_seen = 0;
        words_seen = 0;
        medians_seen = 0;
        sent_frames = count;
        epoch_start = cycle + 1;
        sending = 1'b1;
        if (cut != 0) begin
            if (cut == 1 && restart_inside > 0) begin
                // cut the next frame while its words arrive
                sent_frames = count + 1;
                repeat (count * 256 + restart_inside) @(posedge clk);
            end else begin
                repeat (count * 256 + 100) @(posedge clk);
            end
            sending = 1'b0;
            if (cut == 1) begin
                restart_request = 1'b1;
                $display("tb_bank: epoch %0d restarted %0d cycles into frame %0d, %0d flags and %0d words back", epoch, (restart_inside > 0) ? restart_inside : 100, count, flags_seen, words_seen);
            end else begin
                rst_n = 1'b0;
                #100000;
                rst_n = 1'b1;
                $display("tb_bank: epoch %0d cut by a 100 ns core reset after %0d frames, %0d flags and %0d words back", epoch, count, flags_seen, words_seen);
                #200000;
                if (u_dut.u_ring.offset !== offset[15:0]) begin
                    $display("tb_bank: error: offset %h 8 ring periods after the core reset, expected %h", u_dut.u_ring.offset, offset[15:0]);
                    errors = errors + 1;
                end else begin
                    $display("tb_bank: offset %h sent again after the core reset", offset[15:0]);
                end
            end
            @(posedge clk);
            repeat (300) @(posedge clk);
            if (flags_seen < (count - 2) * 64) begin
                $display("tb_bank: error: epoch %0d returned only %0d flags before it was cut", epoch, flags_seen);
                errors = errors + 1;
            end
        end else begin
            if (ring_reset_frame > 0) begin
                repeat (ring_reset_frame * 256 + 77) @(posedge clk);
                ring_rst_n = 1'b0;
                #100000;
                ring_rst_n = 1'b1;
                $display("tb_bank: 100 ns ring reset in frame %0d", ring_reset_frame);
                repeat ((count - ring_reset_frame) * 256 + mask_delay + D_BWD + 300 - 77 - 16) @(posedge clk);
                if (u_dut.u_ring.offset !== offset[15:0]) begin
                    $display("tb_bank: error: offset %h after the ring reset, expected %h kept", u_dut.u_ring.offset, offset[15:0]);
                    errors = errors + 1;
                end
            end else begin
                repeat (count * 256 + mask_delay + D_BWD + 300) @(posedge clk);
            end
            sending = 1'b0;
            if (flags_seen != count * 64 || words_seen != count * 64) begin
                $display("tb_bank: error: epoch %0d returned %0d flags and %0d words, expected %0d each", epoch, flags_seen, words_seen, count * 64);
                errors = errors + 1;
            end
        end
        epoch = epoch + 1;
    endtask

    initial begin
        integer status;

        if (!$value$plusargs("trace=%s", trace))
            trace = "build/bank_sim/trace";
        if (!$value$plusargs("bank=%d", bank))
            bank = 0;
        if (!$value$plusargs("expect_bank=%d", expect_bank))
            expect_bank = bank;
        if (!$value$plusargs("frames=%d", frames))
            frames = 48;
        if (!$value$plusargs("mask_delay=%d", mask_delay))
            mask_delay = 800;
        if (!$value$plusargs("restart_after=%d", restart_after))
            restart_after = 0;
        if (!$value$plusargs("restart_inside=%d", restart_inside))
            restart_inside = 0;
        if (!$value$plusargs("reset_after=%d", reset_after))
            reset_after = 0;
        if (!$value$plusargs("ring_reset_frame=%d", ring_reset_frame))
            ring_reset_frame = 0;
        if (!$value$plusargs("offset=%h", offset))
            offset = 32'h1000;
        $display("tb_bank: trace %s, bank %0d, %0d frames, mask delay %0d, offset %h", trace, bank, frames, mask_delay, offset);
        if (expect_bank != bank)
            $display("tb_bank: words of bank %0d checked against bank %0d", bank, expect_bank);

        load("fwd", 0);
        load("bwd", 1);
        load("flag", 2);
        load("mask", 3);
        if (^fwd_words[frames*64-1] === 1'bx || ^bwd_words[frames*64-1] === 1'bx || ^flag_bits[frames*64-1] === 1'bx || ^mask_bits[frames*64-1] === 1'bx) begin
            $display("tb_bank: error: traces in %s hold fewer than %0d frames", trace, frames);
            $display("tb_bank: FAIL");
            $finish;
        end

        // release both resets and wait for the sweep
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (300) @(posedge clk);

        // program the threshold through the ring if it differs from reset
        if (offset != 32'h1000) begin
            ring_byte(8'h00);
            ring_byte(offset[7:0]);
            ring_byte(offset[15:8]);
            ring_pulse_update();
            repeat (20) @(posedge clk);
            if (u_dut.u_ring.offset !== offset[15:0]) begin
                $display("tb_bank: error: offset %h after the ring update, expected %h", u_dut.u_ring.offset, offset[15:0]);
                errors = errors + 1;
            end else begin
                $display("tb_bank: offset %h applied through the ring", offset[15:0]);
            end
        end

        // short epochs cut by a restart or a core reset, then the full one
        if (restart_after > 0)
            run_epoch(restart_after, 1);
        if (reset_after > 0)
            run_epoch(reset_after, 2);
        run_epoch(frames, 0);

        // read the flag count of the last complete frame
        expected_count = frame_flags(frames - 1);
        ring_pulse_update();
        if (expected_count < 0) begin
            $display("tb_bank: error: no flag count for frame %0d in the trace", frames - 1);
            errors = errors + 1;
        end else if (ring_out !== expected_count[7:0]) begin
            $display("tb_bank: error: ring status %0d flags, model %0d", ring_out, expected_count);
            errors = errors + 1;
        end else begin
            $display("tb_bank: ring status %0d flags in the last frame", ring_out);
        end

        $display("tb_bank: %0d medians checked, %0d wrong, %0d slot disagreements; flag mismatches %0d, word mismatches %0d, other errors %0d", medians_checked, median_errors, slot_errors, flag_errors, word_errors, errors);
        errors = errors + median_errors + slot_errors;
        $display("tb_bank: %0d flags (%0d raised) and %0d inverse words checked, D_flag %0d, D_bwd %0d", flags_checked, raised, words_checked, D_FLAG, D_BWD);
        if (raised == 0) begin
            $display("tb_bank: error: the trace raised no flag");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("tb_bank: PASS");
        else
            $display("tb_bank: FAIL with %0d errors", errors);
        $finish;
    end

endmodule
