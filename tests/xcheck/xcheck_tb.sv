// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_HALF = 3.258;
    localparam real RING_HALF = 12.5;
    localparam real RING_PHASE = 7.0;
    localparam real RESET_START = 1.0;
    localparam real RESET_LENGTH = 100.0;
    localparam integer PRINT_LIMIT = 12;
    localparam integer PROGRESS = 1000;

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

    // Probe every SRAM wrapper
    bind fde_sram_2p xcheck_sram u_xcheck (
        .clk           (clk),
        .read_enable   (rd_en),
        .read_address  (rd_addr),
        .write_enable  (wr_en),
        .write_address (wr_addr),
        .write_mask    (wr_mask)
    );

    bind fde_sram_1p xcheck_sram u_xcheck (
        .clk           (clk),
        .read_enable   (en && !wr),
        .read_address  (addr),
        .write_enable  (en && wr),
        .write_address (addr),
        .write_mask    ({32{1'b1}})
    );

    // Probe every clock gate
    bind fde_clock_gate xcheck_gate u_xcheck (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en)
    );

    // Run state
    integer cycles = 20000;
    reg random_start = 1'b0;
    integer start_mismatch = 0;
    integer cycle = 0;
    reg checking = 1'b0;
    integer printed = 0;
    integer control_unknown = 0;
    integer data_unknown = 0;
    integer sram_unknown = 0;
    integer gate_unknown = 0;
    integer data_idle_unknown = 0;
    integer cor_outputs = 0;
    integer first_output = -1;
    integer flag_words [0:3];
    integer bwd_words [0:3];

    task automatic report(input string kind, input string text);
        if (printed < PRINT_LIMIT)
            $display("xcheck: cycle %0d: unknown %s: %s", cycle, kind, text);
        if (printed == PRINT_LIMIT)
            $display("xcheck: further unknown values are counted, not printed");
        printed = printed + 1;
    endtask

    function automatic void report_sram(input string text);
        if (printed < PRINT_LIMIT)
            $display("xcheck: cycle %0d: unknown SRAM control: %s", cycle, text);
        if (printed == PRINT_LIMIT)
            $display("xcheck: further unknown values are counted, not printed");
        printed = printed + 1;
        sram_unknown = sram_unknown + 1;
    endfunction

    function automatic void report_gate(input string text);
        if (printed < PRINT_LIMIT)
            $display("xcheck: cycle %0d: unknown gate enable: %s", cycle, text);
        if (printed == PRINT_LIMIT)
            $display("xcheck: further unknown values are counted, not printed");
        printed = printed + 1;
        gate_unknown = gate_unknown + 1;
    endfunction

    // Clocks. The scan clock stays low in functional mode.
    always #(CLK_HALF) clk = !clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_HALF) ring_clk = !ring_clk;
    end

    // Reset both domains for their minimum length. Both resets fall at 1 ns,
    // so that every asynchronous reset sees a falling edge from any start.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 20000;
        random_start = $test$plusargs("random_start");
        for (int r = 0; r < 4; r++) begin
            flag_words[r] = 0;
            bwd_words[r] = 0;
        end
        $display("xcheck: fde_top from %s, %0d cycles after reset",
            random_start ? "a random two-state start" : "an unknown start", cycles);
        #(RESET_START / 2);
        check_start();
        #(RESET_START / 2);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("xcheck: both resets released at %0.3f ns after %0.1f ns low", $realtime, RESET_LENGTH);
    end

    // Drive a known random sample every second cycle after reset
    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            adc_valid <= !adc_valid;
            adc_i <= $urandom;
            adc_q <= $urandom;
        end
    end

    // Check the outputs in the middle of every cycle after reset
    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            checking = 1'b1;
            cycle = cycle + 1;
            check_top();
            check_bank(0, dut.u_bank0.flag_valid, dut.u_bank0.flag, dut.u_bank0.bwd_valid,
                dut.u_bank0.bwd_start, dut.u_bank0.bwd_re, dut.u_bank0.bwd_im,
                dut.u_bank0.ring_out, dut.u_bank0.scan_out);
            check_bank(1, dut.u_bank1.flag_valid, dut.u_bank1.flag, dut.u_bank1.bwd_valid,
                dut.u_bank1.bwd_start, dut.u_bank1.bwd_re, dut.u_bank1.bwd_im,
                dut.u_bank1.ring_out, dut.u_bank1.scan_out);
            check_bank(2, dut.u_bank2.flag_valid, dut.u_bank2.flag, dut.u_bank2.bwd_valid,
                dut.u_bank2.bwd_start, dut.u_bank2.bwd_re, dut.u_bank2.bwd_im,
                dut.u_bank2.ring_out, dut.u_bank2.scan_out);
            check_bank(3, dut.u_bank3.flag_valid, dut.u_bank3.flag, dut.u_bank3.bwd_valid,
                dut.u_bank3.bwd_start, dut.u_bank3.bwd_re, dut.u_bank3.bwd_im,
                dut.u_bank3.ring_out, dut.u_bank3.scan_out);
            if (cycle % PROGRESS == 0)
                $display("xcheck: cycle %0d, %0d unknown control values, %0d unknown SRAM controls, %0d unknown gate enables, %0d output samples",
                    cycle, control_unknown, sram_unknown, gate_unknown, cor_outputs);
            if (cycle == cycles)
                finish_run();
        end
    end

    // Sample registers and SRAM words of both levels before the resets fall.
    // They must all be unknown, or all known when the start is random.
    task automatic check_start();
        logic [5:0] unknown;
        unknown[0] = $isunknown(dut.u_synthesis.cor_valid);
        unknown[1] = $isunknown(dut.u_bank3.u_ring.shift_flags);
        unknown[2] = $isunknown(dut.u_analysis.u_delay0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
        unknown[3] = $isunknown(dut.u_synthesis.u_overlap3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255]);
        unknown[4] = $isunknown(dut.u_bank0.u_history.u_ram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17]);
        unknown[5] = $isunknown(dut.u_bank2.u_binstore.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200]);
        if (random_start ? (unknown == 6'b000000) : (unknown == 6'b111111)) begin
            $display("xcheck: start state %s in all 6 samples", random_start ? "known" : "unknown");
        end else begin
            $display("xcheck: start state unknown in samples %b, expected %s", unknown,
                random_start ? "none" : "all");
            start_mismatch = 1;
        end
    endtask

    task automatic check_top();
        if ($isunknown(cor_valid)) begin
            report("control", $sformatf("cor_valid %b", cor_valid));
            control_unknown = control_unknown + 1;
        end
        if ($isunknown(ring_out)) begin
            report("control", $sformatf("ring_out %b", ring_out));
            control_unknown = control_unknown + 1;
        end
        if ($isunknown(scan_out)) begin
            report("control", $sformatf("scan_out %b", scan_out));
            control_unknown = control_unknown + 1;
        end
        if (cor_valid === 1'b1) begin
            cor_outputs = cor_outputs + 1;
            if (first_output < 0) begin
                first_output = cycle;
                $display("xcheck: cycle %0d: first output sample", cycle);
            end
            if ($isunknown({cor_i, cor_q})) begin
                report("data", $sformatf("cor_i %h cor_q %h with cor_valid high", cor_i, cor_q));
                data_unknown = data_unknown + 1;
            end
        end else if ($isunknown({cor_i, cor_q})) begin
            data_idle_unknown = data_idle_unknown + 1;
        end
    endtask

    task automatic check_bank(
        input integer r,
        input logic flag_valid,
        input logic flag,
        input logic bwd_valid,
        input logic bwd_start,
        input logic [15:0] bwd_re,
        input logic [15:0] bwd_im,
        input logic [7:0] bank_ring_out,
        input logic [1:0] bank_scan_out
    );
        if ($isunknown({flag_valid, bwd_valid, bwd_start, bank_ring_out, bank_scan_out})) begin
            report("control", $sformatf("u_bank%0d flag_valid %b bwd_valid %b bwd_start %b ring_out %b scan_out %b",
                r, flag_valid, bwd_valid, bwd_start, bank_ring_out, bank_scan_out));
            control_unknown = control_unknown + 1;
        end
        if (flag_valid === 1'b1) begin
            flag_words[r] = flag_words[r] + 1;
            if ($isunknown(flag)) begin
                report("data", $sformatf("u_bank%0d flag %b with flag_valid high", r, flag));
                data_unknown = data_unknown + 1;
            end
        end
        if (bwd_valid === 1'b1) begin
            bwd_words[r] = bwd_words[r] + 1;
            if ($isunknown({bwd_re, bwd_im})) begin
                report("data", $sformatf("u_bank%0d bwd_re %h bwd_im %h with bwd_valid high", r, bwd_re, bwd_im));
                data_unknown = data_unknown + 1;
            end
        end
    endtask

    // A valid that never rises leaves its data check empty, so it fails too
    task automatic finish_run();
        integer never_high;
        never_high = 0;
        if (cor_outputs == 0) begin
            $display("xcheck: cor_valid never rose");
            never_high = never_high + 1;
        end
        for (int r = 0; r < 4; r++) begin
            if (flag_words[r] == 0 || bwd_words[r] == 0) begin
                $display("xcheck: u_bank%0d sent %0d flags and %0d inverse words", r, flag_words[r], bwd_words[r]);
                never_high = never_high + 1;
            end
        end
        $display("xcheck: %0d flags and %0d inverse words a bank, %0d output samples from cycle %0d",
            flag_words[0], bwd_words[0], cor_outputs, first_output);
        $display("xcheck: cor_i and cor_q unknown in %0d cycles with cor_valid low (allowed)", data_idle_unknown);
        if (start_mismatch != 0)
            $display("xcheck: the start state does not match the mode");
        if (control_unknown == 0 && data_unknown == 0 && sram_unknown == 0 && gate_unknown == 0
                && never_high == 0 && start_mismatch == 0) begin
            $display("xcheck: PASS, %0d cycles, 0 unknown control values, 0 unknown valid data, 0 unknown SRAM controls, 0 unknown gate enables",
                cycle);
        end else begin
            $display("xcheck: FAIL, %0d cycles, %0d unknown control values, %0d unknown valid data, %0d unknown SRAM controls, %0d unknown gate enables, %0d valid outputs never high",
                cycle, control_unknown, data_unknown, sram_unknown, gate_unknown, never_high);
            $error("xcheck: the check failed");
        end
        $finish;
    endtask

endmodule
