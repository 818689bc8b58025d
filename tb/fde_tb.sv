`timescale 1ns/1ps
// Latchkey-FDE top-level testbench

module fde_tb;

    localparam integer LATENCY = 3456;
    localparam integer SWEEP_EDGES = 264;
    localparam integer NODES = 14;
    localparam integer MAX_IN = 32768;
    localparam integer MAX_OUT = 131072;
    localparam integer MAX_CMD = 2048;
    localparam integer MAX_EPOCHS = 512;
    localparam integer MAX_IMAGES = 256;
    localparam integer QUEUE = 4096;
    localparam integer PRINT_LIMIT = 12;
    localparam integer ERROR_LIMIT = 200;
    localparam integer MAX_CASES = 4;
    localparam real RING_PERIOD = 25.0;
    localparam real RING_PHASE = 7.0;
    localparam real SCAN_PERIOD = 20.0;
    localparam real MIN_RESET = 100.0;

    // Command codes
    localparam [7:0] OP_HEADER = 8'h01;
    localparam [7:0] OP_EPOCH = 8'h02;
    localparam [7:0] OP_IMAGE = 8'h03;
    localparam [7:0] OP_MASK = 8'h04;
    localparam [7:0] OP_PHASE = 8'h05;
    localparam [7:0] OP_WRITE = 8'h10;
    localparam [7:0] OP_READ = 8'h11;
    localparam [7:0] OP_SHIFT = 8'h12;
    localparam [7:0] OP_WRITE_RESET = 8'h13;
    localparam [7:0] OP_STEPS = 8'h14;
    localparam [7:0] OP_STEP_RESET = 8'h15;
    localparam [7:0] OP_TEST_RING = 8'h16;
    localparam [7:0] OP_RESET = 8'h20;
    localparam [7:0] OP_END = 8'h7f;

    // Ports
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg adc_valid = 1'b0;
    reg [11:0] adc_i = 12'd0;
    reg [11:0] adc_q = 12'd0;
    wire cor_valid;
    wire [11:0] cor_i;
    wire [11:0] cor_q;
    reg ring_clk = 1'b0;
    reg ring_rst_n = 1'b1;
    reg ring_shift = 1'b0;
    reg ring_update = 1'b0;
    reg [7:0] ring_in = 8'd0;
    wire [7:0] ring_out;
    reg scan_clk = 1'b0;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    fde_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .adc_valid   (adc_valid),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .cor_valid   (cor_valid),
        .cor_i       (cor_i),
        .cor_q       (cor_q),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .scan_clk    (scan_clk),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Case data
    reg [40:0] in_mem [0:MAX_IN-1];
    reg [24:0] out_mem [0:MAX_OUT-1];
    reg [127:0] cmd_mem [0:MAX_CMD-1];

    string test_list;
    string test_name;
    string case_folder;
    string case_names [0:MAX_CASES-1];
    integer case_total;
    integer case_index;
    integer case_serial = 0;
    real period_ns;
    integer in_count;
    integer out_count;
    integer cmd_count;
    integer end_cycle;

    integer epoch_total;
    integer epoch_n0 [0:MAX_EPOCHS-1];
    integer epoch_outputs [0:MAX_EPOCHS-1];
    integer epoch_offset [0:MAX_EPOCHS-1];
    integer epoch_variants [0:MAX_EPOCHS-1];
    reg [3:0] epoch_alive [0:MAX_EPOCHS-1];
    integer epoch_a0 [0:MAX_EPOCHS-1];
    integer epoch_seen [0:MAX_EPOCHS-1];
    integer epoch_checked [0:MAX_EPOCHS-1];

    integer image_total;
    reg [111:0] image_data [0:MAX_IMAGES-1];
    reg [111:0] image_mask [0:MAX_IMAGES-1];

    // Run state
    integer errors = 0;
    integer printed = 0;
    integer cycle = -1;
    reg rst_at_edge = 1'b0;
    reg drive_valid = 1'b0;
    integer drive_index = -1;
    integer next_index = 0;
    integer next_edge = 0;
    reg stream_done = 1'b0;
    reg loaded = 1'b0;

    reg in_reset = 1'b1;
    reg in_epoch = 1'b0;
    integer ready_edge = -1;
    integer release_edge = -1;
    integer last_accept = 0;
    integer epochs_started = 0;
    integer current_epoch = -1;
    integer samples_in_epoch = 0;
    integer cadence_breaks = 0;

    integer queue_edge [0:QUEUE-1];
    integer queue_epoch [0:QUEUE-1];
    integer queue_sample [0:QUEUE-1];
    integer queue_head = 0;
    integer queue_fill = 0;

    integer valid_total = 0;
    integer valid_first = -1;
    integer valid_last = -1;
    integer latency_min = 0;
    integer latency_max = 0;
    reg latency_seen = 1'b0;

    real update_act_time = 0.0;
    reg clocks_on = 1'b0;
    reg functional_clocks = 1'b1;
    reg scan_running = 1'b0;

    integer checked_edge = -1;
    reg stopped = 1'b0;

    // Report one fault
    task automatic fault(input string text);
        errors = errors + 1;
        if (printed < PRINT_LIMIT) begin
            $display("MISMATCH %s: %s (cycle %0d)", test_name, text, cycle);
            printed = printed + 1;
            if (printed == PRINT_LIMIT)
                $display("MISMATCH %s: further faults are counted, not printed", test_name);
        end
        if (errors >= ERROR_LIMIT)
            finish_run("too many faults");
    endtask

    // Close the case, and the run after its last case or a fault
    task automatic finish_run(input string reason);
        if (stopped)
            return;
        stopped = 1'b1;
        $display("bench: %s at cycle %0d, %0d epochs, %0d cadence errors, %0d outputs, %0d faults",
                 reason, cycle, epochs_started, cadence_breaks, valid_total, errors);
        if (errors == 0 && case_index + 1 < case_total) begin
            $display("bench: case %s passed, case %0d of %0d", test_name, case_index + 1, case_total);
            return;
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Stop on a case file that does not hold what its header says
    task automatic case_error(input string text);
        if (stopped)
            return;
        stopped = 1'b1;
        $display("bench: case error: %s", text);
        $display("BENCH FAIL");
        $finish;
    endtask

    // Read and check the case files
    task automatic load_cases();
        integer index;
        integer filled;
        reg [7:0] op;
        string path;

        for (index = 0; index < MAX_IN; index = index + 1)
            in_mem[index] = 41'd0;
        for (index = 0; index < MAX_OUT; index = index + 1)
            out_mem[index] = 25'd0;
        for (index = 0; index < MAX_CMD; index = index + 1)
            cmd_mem[index] = 128'd0;

        path = {case_folder, "/", test_name, "_cmd.hex"};
        $readmemh(path, cmd_mem);
        path = {case_folder, "/", test_name, "_in.hex"};
        $readmemh(path, in_mem);
        path = {case_folder, "/", test_name, "_out.hex"};
        $readmemh(path, out_mem);

        if (cmd_mem[0][127:120] != OP_HEADER) begin
            case_error({"no header in ", case_folder, "/", test_name, "_cmd.hex"});
            return;
        end
        in_count = cmd_mem[0][119:96];
        out_count = cmd_mem[0][95:72];
        cmd_count = cmd_mem[0][71:48];
        end_cycle = cmd_mem[0][47:24];

        // Count filled entries
        filled = 0;
        for (index = 0; index < MAX_IN; index = index + 1)
            if (in_mem[index][40])
                filled = filled + 1;
        if (filled != in_count || (in_count > 0 && !in_mem[in_count-1][40]))
            case_error($sformatf("%0d input samples, header says %0d", filled, in_count));
        filled = 0;
        for (index = 0; index < MAX_OUT; index = index + 1)
            if (out_mem[index][24])
                filled = filled + 1;
        if (filled != out_count || (out_count > 0 && !out_mem[out_count-1][24]))
            case_error($sformatf("%0d expected outputs, header says %0d", filled, out_count));
        filled = 0;
        for (index = 0; index < MAX_CMD; index = index + 1)
            if (cmd_mem[index][127:120] != 8'd0)
                filled = filled + 1;
        if (filled != cmd_count || cmd_mem[cmd_count-1][127:120] != OP_END)
            case_error($sformatf("%0d commands, header says %0d, or no end command", filled, cmd_count));

        // Collect epochs and ring images
        epoch_total = 0;
        image_total = 0;
        for (index = 1; index < cmd_count; index = index + 1) begin
            op = cmd_mem[index][127:120];
            if (op == OP_EPOCH) begin
                epoch_n0[epoch_total] = cmd_mem[index][95:72];
                epoch_outputs[epoch_total] = cmd_mem[index][71:48];
                epoch_offset[epoch_total] = cmd_mem[index][47:24];
                epoch_variants[epoch_total] = cmd_mem[index][3:0];
                epoch_alive[epoch_total] = (4'b0001 << cmd_mem[index][3:0]) - 4'b0001;
                epoch_seen[epoch_total] = 0;
                epoch_checked[epoch_total] = 0;
                epoch_total = epoch_total + 1;
            end else if (op == OP_IMAGE) begin
                image_data[image_total] = cmd_mem[index][111:0];
                image_mask[image_total] = {112{1'b1}};
                image_total = image_total + 1;
            end else if (op == OP_MASK) begin
                image_mask[image_total-1] = cmd_mem[index][111:0];
            end
        end
        $display("bench: test %s, %0d samples, %0d expected outputs, %0d epochs, %0d ring images, %0d cycles",
                 test_name, in_count, out_count, epoch_total, image_total, end_cycle);
    endtask

    // Clocks, started from the same phase for every case
    always begin
        wait (clocks_on);
        while (clocks_on) begin
            #(period_ns / 2.0) clk = functional_clocks;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    always begin
        wait (clocks_on);
        #(RING_PHASE);
        while (clocks_on) begin
            ring_clk = functional_clocks;
            #(RING_PERIOD / 2.0) ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // Scan clock, only while a test-mode command runs
    initial begin
        forever begin
            wait (scan_running);
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
        end
    end

    // Watchdog of one case
    task automatic watchdog(input integer serial, input real limit_ns);
        #(limit_ns);
        if (serial == case_serial && !stopped) begin
            fault("watchdog expired before the end command");
            finish_run("watchdog");
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rst_at_edge <= rst_n;
    end

    // Drop expected outputs that a reset or a cadence error cancels
    task automatic flush_from(input integer edge_index);
        integer kept;
        integer slot;
        kept = 0;
        for (slot = 0; slot < queue_fill; slot = slot + 1)
            if (queue_edge[(queue_head + slot) % QUEUE] < edge_index)
                kept = kept + 1;
        queue_fill = kept;
    endtask

    task automatic accept_sample(input integer edge_index);
        integer slot;
        if (queue_fill >= QUEUE)
            case_error("output queue overflow");
        slot = (queue_head + queue_fill) % QUEUE;
        queue_edge[slot] = edge_index + LATENCY;
        queue_epoch[slot] = current_epoch;
        queue_sample[slot] = samples_in_epoch;
        queue_fill = queue_fill + 1;
        samples_in_epoch = samples_in_epoch + 1;
        last_accept = edge_index;
    endtask

    task automatic start_epoch(input integer edge_index);
        if (epochs_started >= epoch_total) begin
            fault($sformatf("an epoch starts at edge %0d with input sample %0d, the cases hold %0d epochs",
                            edge_index, drive_index, epoch_total));
            case_error("unplanned epoch");
        end
        current_epoch = epochs_started;
        epochs_started = epochs_started + 1;
        if (drive_index != epoch_n0[current_epoch])
            case_error($sformatf("epoch %0d starts with input sample %0d, the cases expect %0d",
                                 current_epoch, drive_index, epoch_n0[current_epoch]));
        epoch_a0[current_epoch] = edge_index;
        samples_in_epoch = 0;
        in_epoch = 1'b1;
        $display("bench: epoch %0d starts at edge %0d with input sample %0d, %0d edges after its restart edge",
                 current_epoch, edge_index, drive_index, edge_index - release_edge);
    endtask

    // Follow the epoch and cadence rules of the specification at each edge
    task automatic track_edge(input integer edge_index);
        if (!rst_at_edge) begin
            in_reset = 1'b1;
            in_epoch = 1'b0;
            ready_edge = -1;
        end else begin
            if (in_reset) begin
                in_reset = 1'b0;
                release_edge = edge_index;
                ready_edge = edge_index + SWEEP_EDGES;
            end
            if (in_epoch) begin
                if (drive_valid && edge_index == last_accept + 2) begin
                    accept_sample(edge_index);
                end else if (drive_valid || edge_index == last_accept + 2) begin
                    in_epoch = 1'b0;
                    cadence_breaks = cadence_breaks + 1;
                    release_edge = edge_index;
                    ready_edge = edge_index + SWEEP_EDGES;
                    flush_from(edge_index + 1);
                    $display("bench: cadence error at edge %0d, %0d cycles after the last sample", edge_index, edge_index - last_accept);
                end
            end else if (ready_edge >= 0 && edge_index >= ready_edge && drive_valid) begin
                start_epoch(edge_index);
                accept_sample(edge_index);
            end
        end
    endtask

    // Compare the output loaded at this edge
    task automatic check_output(input integer edge_index);
        integer slot;
        integer epoch;
        integer sample;
        integer variant;
        integer latency;
        reg [3:0] matching;
        reg [23:0] seen;
        reg [23:0] expected;
        string text;

        seen = {cor_i, cor_q};
        if (cor_valid) begin
            valid_total = valid_total + 1;
            if (valid_first < 0)
                valid_first = edge_index;
            valid_last = edge_index;
            if (current_epoch >= 0) begin
                latency = edge_index - (epoch_a0[current_epoch] + 2 * epoch_seen[current_epoch]);
                epoch_seen[current_epoch] = epoch_seen[current_epoch] + 1;
                if (!latency_seen || latency < latency_min)
                    latency_min = latency;
                if (!latency_seen || latency > latency_max)
                    latency_max = latency;
                latency_seen = 1'b1;
            end
        end

        if (queue_fill > 0 && queue_edge[queue_head] < edge_index)
            case_error("expected output left behind in the queue");

        if (queue_fill > 0 && queue_edge[queue_head] == edge_index) begin
            slot = queue_head;
            queue_head = (queue_head + 1) % QUEUE;
            queue_fill = queue_fill - 1;
            epoch = queue_epoch[slot];
            sample = queue_sample[slot];
            if (sample >= epoch_outputs[epoch])
                case_error($sformatf("epoch %0d needs output %0d, the cases hold %0d", epoch, sample + 896, epoch_outputs[epoch]));
            epoch_checked[epoch] = epoch_checked[epoch] + 1;
            if (!cor_valid) begin
                fault($sformatf("epoch %0d output %0d (sample %0d) missing at edge %0d, cor_valid low",
                                epoch, sample + 896, sample, edge_index));
            end else begin
                matching = 4'd0;
                for (variant = 0; variant < epoch_variants[epoch]; variant = variant + 1) begin
                    expected = out_mem[epoch_offset[epoch] + variant * epoch_outputs[epoch] + sample][23:0];
                    if (epoch_alive[epoch][variant] && expected == seen)
                        matching[variant] = 1'b1;
                end
                if (matching == 4'd0) begin
                    text = "";
                    for (variant = 0; variant < epoch_variants[epoch]; variant = variant + 1) begin
                        expected = out_mem[epoch_offset[epoch] + variant * epoch_outputs[epoch] + sample][23:0];
                        if (epoch_alive[epoch][variant])
                            text = {text, $sformatf(" expected(variant %0d) i=%0d q=%0d", variant,
                                                    $signed(expected[23:12]), $signed(expected[11:0]))};
                    end
                    fault($sformatf("epoch %0d output %0d (sample %0d) at edge %0d:%s seen i=%0d q=%0d",
                                    epoch, sample + 896, sample, edge_index, text, $signed(cor_i), $signed(cor_q)));
                end else begin
                    epoch_alive[epoch] = matching;
                end
            end
        end else if (cor_valid) begin
            if (queue_fill > 0)
                fault($sformatf("output at edge %0d with none expected, the next is due at edge %0d", edge_index, queue_edge[queue_head]));
            else
                fault($sformatf("output at edge %0d with none expected", edge_index));
        end else if (seen != 24'd0) begin
            fault($sformatf("cor_i=%0d cor_q=%0d while cor_valid is low at edge %0d", $signed(cor_i), $signed(cor_q), edge_index));
        end
    endtask

    // Drive the sample for the next edge
    task automatic drive_input(input integer edge_index);
        drive_valid = 1'b0;
        drive_index = -1;
        if (!stream_done && next_index < in_count && edge_index == next_edge) begin
            drive_valid = 1'b1;
            drive_index = next_index;
            adc_i = in_mem[next_index][23:12];
            adc_q = in_mem[next_index][11:0];
            next_index = next_index + 1;
            if (next_index < in_count)
                next_edge = next_edge + in_mem[next_index][39:24];
            else
                stream_done = 1'b1;
        end else begin
            adc_i = 12'd0;
            adc_q = 12'd0;
        end
        adc_valid = drive_valid;
    endtask

    always @(negedge clk) begin
        if (loaded && !stopped && cycle >= 0) begin
            track_edge(cycle);
            check_output(cycle);
            checked_edge = cycle;
        end
        if (loaded)
            drive_input(cycle + 1);
    end

    // Asynchronous reset assertion clears the outputs at once
    always @(negedge rst_n) begin
        if (loaded) begin
            flush_from(cycle);
            in_epoch = 1'b0;
        end
    end

    // Ring access, one ring cycle a step
    task automatic ring_step(input reg shift, input reg update, input reg [7:0] data, output reg [7:0] seen);
        if (test_mode)
            @(negedge scan_clk);
        else
            @(negedge ring_clk);
        seen = ring_out;
        ring_shift = shift;
        ring_update = update;
        ring_in = data;
    endtask

    function automatic string node_name(input integer node);
        if (node == 0)
            return "CTRL";
        if (node == 1)
            return "CADENCE";
        if ((node - 2) % 3 == 0)
            return $sformatf("B%0d_OFFSET_HI", (node - 2) / 3);
        if ((node - 2) % 3 == 1)
            return $sformatf("B%0d_OFFSET_LO", (node - 2) / 3);
        return $sformatf("B%0d_FLAGS", (node - 2) / 3);
    endfunction

    // Shift out all nodes while shifting in an image, and compare
    task automatic ring_shift_image(input integer write_image, input integer expect_image, input string label);
        integer step;
        integer node;
        reg [7:0] seen;
        reg [7:0] data;
        reg [7:0] want;
        reg [7:0] care;
        for (step = 0; step <= NODES; step = step + 1) begin
            data = (step < NODES) ? image_data[write_image][8*(NODES-1-step) +: 8] : 8'd0;
            ring_step(step < NODES, 1'b0, data, seen);
            if (step >= 1 && expect_image >= 0) begin
                node = NODES - step;
                want = image_data[expect_image][8*node +: 8];
                care = image_mask[expect_image][8*node +: 8];
                if (((seen ^ want) & care) != 8'd0)
                    fault($sformatf("ring %s: node %0d %s is 0x%02x, expected 0x%02x (mask 0x%02x)",
                                    label, node, node_name(node), seen, want, care));
            end
        end
    endtask

    // Shift in an image and raise the update, leaving it up for one cycle
    task automatic ring_load(input integer image);
        integer step;
        reg [7:0] seen;
        for (step = 0; step < NODES; step = step + 1)
            ring_step(1'b1, 1'b0, image_data[image][8*(NODES-1-step) +: 8], seen);
        ring_step(1'b0, 1'b1, 8'd0, seen);
        update_act_time = $realtime + 1.5 * RING_PERIOD;
    endtask

    task automatic ring_write(input integer image);
        reg [7:0] seen;
        ring_load(image);
        ring_step(1'b0, 1'b0, 8'd0, seen);
    endtask

    task automatic ring_read(input integer restore_image, input integer expect_image);
        reg [7:0] seen;
        ring_step(1'b0, 1'b1, 8'd0, seen);
        update_act_time = $realtime + 1.5 * RING_PERIOD;
        ring_shift_image(restore_image, expect_image, "read");
    endtask

    // Reset pulses
    task automatic pulse(input integer which, input real delay_ns, input real length_ns);
        #(delay_ns);
        if (which[0])
            rst_n = 1'b0;
        if (which[1])
            ring_rst_n = 1'b0;
        #(length_ns);
        if (which[0])
            rst_n = 1'b1;
        if (which[1])
            ring_rst_n = 1'b1;
    endtask

    // First ring access after a ring reset: a shift registered at the first
    // edge must be ignored, and the one registered at the second edge acts.
    task automatic ring_first_access(input integer image);
        reg [7:0] seen;
        ring_shift = 1'b1;
        ring_update = 1'b0;
        ring_in = image_data[image][23:16];
        ring_step(1'b1, 1'b0, image_data[image][15:8], seen);
        ring_step(1'b1, 1'b0, image_data[image][7:0], seen);
        ring_step(1'b0, 1'b0, 8'd0, seen);
    endtask

    // Shift the ring on scan_clk in test mode. The functional clocks are
    // held low, as in shift mode. A ring reset clears every node, an image
    // goes in while the cleared bytes come out, then it comes out again.
    task automatic test_mode_ring(input integer image, input integer cleared);
        reg [7:0] seen;
        integer edge_count;
        functional_clocks = 1'b0;
        #(RING_PERIOD);
        test_mode = 1'b1;
        scan_running = 1'b1;
        for (edge_count = 0; edge_count < 4; edge_count = edge_count + 1)
            @(negedge scan_clk);
        pulse(2, 1.0, MIN_RESET);
        for (edge_count = 0; edge_count < 3; edge_count = edge_count + 1)
            ring_step(1'b0, 1'b0, 8'd0, seen);
        ring_shift_image(image, cleared, "test mode in");
        ring_shift_image(cleared, image, "test mode out");
        $display("bench: ring shifted in and out on scan_clk in test mode, %0d faults so far", errors);
        @(negedge scan_clk);
        scan_running = 1'b0;
        @(negedge scan_clk);
        test_mode = 1'b0;
        #(RING_PERIOD);
        functional_clocks = 1'b1;
    endtask

    // Commands start at the falling clock edge of their cycle
    task automatic wait_cycle(input integer target, input integer index);
        if (cycle > target || (cycle == target && !clk))
            case_error($sformatf("command %0d is due at cycle %0d and starts at cycle %0d", index, target, cycle));
        while (cycle < target || clk)
            @(negedge clk);
    endtask

    function automatic string phase_text(input reg [119:0] bits);
        string text;
        integer position;
        text = "";
        for (position = 14; position >= 0; position = position - 1)
            if (bits[8*position +: 8] != 8'd0)
                text = {text, $sformatf("%c", bits[8*position +: 8])};
        return text;
    endfunction

    // Split the test plusarg into its cases, played in turn
    task automatic read_case_list();
        integer position;
        integer start;
        case_total = 0;
        start = 0;
        for (position = 0; position <= test_list.len(); position = position + 1) begin
            if (position == test_list.len() || test_list.getc(position) == ",") begin
                if (position == start || case_total == MAX_CASES)
                    case_error({"cannot read the case list ", test_list});
                case_names[case_total] = test_list.substr(start, position - 1);
                case_total = case_total + 1;
                start = position + 1;
            end
        end
    endtask

    // Put the ports and the run state back to their start values
    task automatic clear_run_state();
        rst_n = 1'b1;
        adc_valid = 1'b0;
        adc_i = 12'd0;
        adc_q = 12'd0;
        ring_rst_n = 1'b1;
        ring_shift = 1'b0;
        ring_update = 1'b0;
        ring_in = 8'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;

        errors = 0;
        printed = 0;
        cycle = -1;
        rst_at_edge = 1'b0;
        drive_valid = 1'b0;
        drive_index = -1;
        next_index = 0;
        next_edge = 0;
        stream_done = 1'b0;
        in_reset = 1'b1;
        in_epoch = 1'b0;
        ready_edge = -1;
        release_edge = -1;
        last_accept = 0;
        epochs_started = 0;
        current_epoch = -1;
        samples_in_epoch = 0;
        cadence_breaks = 0;
        queue_head = 0;
        queue_fill = 0;
        valid_total = 0;
        valid_first = -1;
        valid_last = -1;
        latency_min = 0;
        latency_max = 0;
        latency_seen = 1'b0;
        update_act_time = 0.0;
        functional_clocks = 1'b1;
        scan_running = 1'b0;
        checked_edge = -1;
        stopped = 1'b0;
    endtask

    // Run the cases of this run, each from time zero of its own clocks
    initial begin : script
        if (!$value$plusargs("test=%s", test_list))
            test_list = "workload";
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.516;
        read_case_list();

        for (case_index = 0; case_index < case_total; case_index = case_index + 1) begin
            // Stop the clocks and let each generator finish its period
            if (case_index > 0) begin
                loaded = 1'b0;
                clocks_on = 1'b0;
                #(2.0 * (RING_PHASE + RING_PERIOD + period_ns));
            end

            // Load the case and start its clocks and watchdog
            test_name = case_names[case_index];
            clear_run_state();
            load_cases();
            if (in_count > 0)
                next_edge = in_mem[0][39:24];
            case_serial = case_serial + 1;
            fork
                watchdog(case_serial, (end_cycle + 2000) * period_ns);
            join_none
            loaded = 1'b1;
            clocks_on = 1'b1;
            play_case();
        end
    end

    // Run the command list of one case
    task automatic play_case();
        integer index;
        integer which;
        integer target;
        reg [7:0] op;
        reg [127:0] command;
        real delay_ns;
        real length_ns;
        real start_time;
        reg [7:0] seen;
        integer step;
        reg ended;

        // Drop both resets 1 ns into the case, so that a falling edge reaches
        // every asynchronous reset from any start state, and hold them to 200 ns
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;
        #1.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #199.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        ended = 1'b0;
        for (index = 1; index < cmd_count && !ended; index = index + 1) begin
            command = cmd_mem[index];
            op = command[127:120];
            target = command[119:96];
            case (op)
                OP_EPOCH, OP_IMAGE, OP_MASK: ;
                OP_PHASE:
                    $display("phase: %s (cycle %0d)", phase_text(command[119:0]), cycle);
                OP_WRITE: begin
                    wait_cycle(target, index);
                    ring_write(command[15:0]);
                end
                OP_READ: begin
                    wait_cycle(target, index);
                    ring_read(command[15:0], command[31:16]);
                end
                OP_SHIFT: begin
                    wait_cycle(target, index);
                    ring_shift_image(command[15:0], command[31:16], "shift");
                end
                OP_STEPS: begin
                    wait_cycle(target, index);
                    for (step = 0; step < command[95:92]; step = step + 1)
                        ring_step(command[10*step+9], command[10*step+8], command[10*step +: 8], seen);
                    ring_step(1'b0, 1'b0, 8'd0, seen);
                end
                OP_STEP_RESET: begin
                    // Shift one byte, update, and reset a signed delay after the update acts
                    wait_cycle(target, index);
                    which = command[17:16];
                    delay_ns = $itor($signed(command[63:32])) / 1000.0;
                    length_ns = $itor(command[95:64]) / 1000.0;
                    if (command[8])
                        ring_step(1'b1, 1'b0, command[7:0], seen);
                    ring_step(1'b0, 1'b1, 8'd0, seen);
                    start_time = 1.5 * RING_PERIOD + delay_ns;
                    if (start_time < 0.0)
                        case_error("reset placed before the update edge was registered");
                    fork
                        pulse(which, start_time, length_ns);
                        ring_step(1'b0, 1'b0, 8'd0, seen);
                    join
                end
                OP_WRITE_RESET: begin
                    // The pulse starts a signed delay after the update acts
                    wait_cycle(target, index);
                    which = command[17:16];
                    delay_ns = $itor($signed(command[63:32])) / 1000.0;
                    length_ns = $itor(command[95:64]) / 1000.0;
                    ring_load(command[31:20]);
                    start_time = update_act_time + delay_ns - $realtime;
                    if (start_time < 0.0)
                        case_error("reset placed before the update edge was registered");
                    fork
                        pulse(which, start_time, length_ns);
                        ring_step(1'b0, 1'b0, 8'd0, seen);
                    join
                end
                OP_RESET: begin
                    wait_cycle(target, index);
                    which = command[17:16];
                    delay_ns = $itor($signed(command[63:32])) / 1000.0;
                    length_ns = $itor(command[95:64]) / 1000.0;
                    if (command[18]) begin
                        // Align to the ring clock for the first-access check
                        @(negedge ring_clk);
                        pulse(which, 1.0, length_ns);
                        ring_first_access(command[31:20]);
                    end else begin
                        pulse(which, delay_ns, length_ns);
                    end
                end
                OP_TEST_RING: begin
                    wait_cycle(target, index);
                    test_mode_ring(command[15:0], command[31:16]);
                end
                OP_END: begin
                    // Let the output at the last edge be compared first
                    wait_cycle(target, index);
                    wait (checked_edge >= target);
                    final_checks();
                    ended = 1'b1;
                end
                default:
                    case_error($sformatf("unknown command 0x%02x at line %0d", op, index));
            endcase
        end
        if (!ended)
            case_error("command list ended without an end command");
    endtask

    task automatic final_checks();
        integer epoch;
        real per_sample;
        if (epochs_started != epoch_total)
            fault($sformatf("%0d epochs started, the cases plan %0d", epochs_started, epoch_total));
        for (epoch = 0; epoch < epochs_started; epoch = epoch + 1) begin
            if (epoch_checked[epoch] != epoch_outputs[epoch])
                fault($sformatf("epoch %0d: %0d outputs compared, the cases hold %0d",
                                epoch, epoch_checked[epoch], epoch_outputs[epoch]));
            if (epoch_variants[epoch] > 1) begin
                if ($countones(epoch_alive[epoch]) != 1)
                    case_error($sformatf("epoch %0d: the outputs did not tell its %0d variants apart", epoch, epoch_variants[epoch]));
                $display("bench: epoch %0d follows variant %0d", epoch, $clog2(epoch_alive[epoch]));
            end
        end
        if (latency_seen && latency_min != latency_max)
            fault($sformatf("output latency varies from %0d to %0d cycles", latency_min, latency_max));
        if (test_name == "workload") begin
            if (valid_total < 2)
                fault("the workload gave fewer than two outputs");
            per_sample = $itor(valid_last - valid_first) / $itor(valid_total - 1);
            $display("FIGURE cycles_per_sample %0.3f", per_sample);
            $display("FIGURE latency_cycles %0d", latency_min);
        end
        finish_run("end of run");
    endtask

endmodule
