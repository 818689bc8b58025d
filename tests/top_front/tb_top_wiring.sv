// Top-level wiring bench with emulated banks

`timescale 1ps/1ps

module tb;

    localparam longint PERIOD = 6516;
    localparam longint RING_PERIOD = 25000;
    localparam longint SCAN_PERIOD = 20000;
    localparam longint INPUT_DELAY = 2300;
    localparam longint SAMPLE_DELAY = 1000;

    localparam int TAU_F = 210;
    localparam int LATENCY = 3456;
    localparam int FIRST_OUTPUT = 896;
    localparam int MAX_FRAMES = 64;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        adc_valid = 1'b0;
    logic [11:0] adc_i = 12'd0;
    logic [11:0] adc_q = 12'd0;

    wire         cor_valid;
    wire  [11:0] cor_i;
    wire  [11:0] cor_q;
    wire  [7:0]  ring_out;
    wire  [7:0]  scan_out;

    always #(PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    longint edge_index = 0;

    always @(posedge clk) begin
        edge_index <= edge_index + 1;
    end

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
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_in     (8'd0),
        .ring_out    (ring_out),
        .scan_clk    (scan_clk),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    int          frames;
    string       trace_dir;
    logic [31:0] input_trace [0:128 * (MAX_FRAMES + 1) - 1];
    logic [31:0] output_trace [0:128 * MAX_FRAMES - 1];

    longint a0_edge = -1;
    longint reset_edge = -1;
    int errors = 0;
    int outputs_checked = 0;
    int output_count;

    function automatic longint frame_edge(int f);
        return a0_edge + 256 * f;
    endfunction

    task automatic fail(string text);
        $display("FAIL edge %0d: %s", edge_index, text);
        errors++;
    endtask

    // Check the output port in the cycle after edge k
    task automatic check_cycle(longint k);
        longint offset;
        longint o;
        bit expected;
        offset = k - a0_edge - LATENCY;
        expected = a0_edge >= 0 && offset >= 0 && offset % 2 == 0;
        o = FIRST_OUTPUT + offset / 2;
        if (expected && o - FIRST_OUTPUT < output_count) begin
            if (cor_valid !== 1'b1 || {cor_i, cor_q} !== {output_trace[o - FIRST_OUTPUT][27:16], output_trace[o - FIRST_OUTPUT][11:0]}) begin
                if (errors < 20)
                    fail($sformatf("output %0d: valid %b, %h %h, model %h", o, cor_valid, cor_i, cor_q, output_trace[o - FIRST_OUTPUT]));
                else
                    errors++;
            end
            outputs_checked++;
        end else if (!expected && cor_valid !== 1'b0) begin
            fail("cor_valid outside the output schedule");
        end
        if (scan_out !== 8'd0)
            fail("scan_out not low");
    endtask

    task automatic drive_inputs(longint at);
        longint sample;
        adc_valid = at % 2 == 1;
        adc_i = $urandom;
        adc_q = $urandom;
        if (adc_valid && a0_edge >= 0 && at >= a0_edge) begin
            sample = (at - a0_edge) / 2;
            if (sample < 128 * (frames + 1)) begin
                adc_i = input_trace[sample][27:16];
                adc_q = input_trace[sample][11:0];
            end
        end
    endtask

    int bank_errors;
    int words;

    initial begin
        if (!$value$plusargs("trace=%s", trace_dir))
            trace_dir = "trace";
        if (!$value$plusargs("frames=%d", frames))
            frames = 8;
        $readmemh({trace_dir, "/input.hex"}, input_trace);
        $readmemh({trace_dir, "/output.hex"}, output_trace);
        // The trace holds the outputs of frames 7 to frames - 1
        output_count = 128 * (frames - 7);
        $display("wiring: %0d frames from %s, %0d outputs", frames, trace_dir, output_count);

        // Reset both domains
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #(PERIOD / 3);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        reset_edge = edge_index + 1;
        a0_edge = reset_edge + 264;
        if (a0_edge % 2 == 0)
            a0_edge++;
        $display("wiring: sample 0 expected at edge %0d", a0_edge);

        // Run until the last output of the trace has left
        repeat (int'(a0_edge - edge_index) + LATENCY + 256 * frames + 600) begin
            @(posedge clk);
            #(SAMPLE_DELAY);
            check_cycle(edge_index);
            #(INPUT_DELAY - SAMPLE_DELAY);
            drive_inputs(edge_index + 1);
        end

        bank_errors = dut.u_bank0.errors + dut.u_bank1.errors + dut.u_bank2.errors + dut.u_bank3.errors;
        words = dut.u_bank0.words_checked + dut.u_bank1.words_checked + dut.u_bank2.words_checked + dut.u_bank3.words_checked;
        $display("wiring: %0d forward words and %0d masks checked at the banks, %0d outputs checked", words, dut.u_bank0.masks_checked, outputs_checked);
        if (words != 4 * 64 * frames)
            fail($sformatf("%0d forward words checked, expected %0d", words, 4 * 64 * frames));
        if (outputs_checked != output_count)
            fail($sformatf("%0d outputs checked, expected %0d", outputs_checked, output_count));
        if (errors + bank_errors == 0) begin
            $display("PASS tb_top_wiring");
            $finish;
        end
        $fatal(1, "FAIL tb_top_wiring: %0d bench errors, %0d bank errors", errors, bank_errors);
    end

endmodule
