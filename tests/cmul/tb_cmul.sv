// Twiddle multiplier unit bench

`timescale 1ps/1ps

module tb;

    localparam longint PERIOD = 6516;
    localparam int LATENCY = 3;

    // Operand pairs of the random runs, with every-cycle use and with gaps
    parameter int STEADY_PAIRS = 1048576;
    parameter int GAPPED_PAIRS = 262144;

    logic clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // Operands, either driven here or taken from the twiddle ROM
    logic               enable = 1'b0;
    logic               from_rom = 1'b0;
    logic [7:0]         rom_index = 8'd0;
    logic signed [15:0] x_re = 16'sd0;
    logic signed [15:0] x_im = 16'sd0;
    logic signed [15:0] drive_re = 16'sd0;
    logic signed [15:0] drive_im = 16'sd0;

    wire signed [15:0] rom_cos;
    wire signed [15:0] rom_sin;
    wire signed [15:0] w_re;
    wire signed [15:0] w_im;
    wire signed [15:0] out_re;
    wire signed [15:0] out_im;

    assign w_re = from_rom ? rom_cos : drive_re;
    assign w_im = from_rom ? rom_sin : drive_im;

    fde_twiddle_rom u_rom (
        .clk       (clk),
        .index     (rom_index),
        .cos_value (rom_cos),
        .sin_value (rom_sin)
    );

    fde_cmul u_cmul (
        .clk    (clk),
        .enable (enable),
        .x_re   (x_re),
        .x_im   (x_im),
        .w_re   (w_re),
        .w_im   (w_im),
        .out_re (out_re),
        .out_im (out_im)
    );

    // Arithmetic of the four-product multiplier
    function automatic logic signed [15:0] saturate(longint value);
        if (value > 32767)
            return 16'sh7fff;
        if (value < -32768)
            return 16'sh8000;
        return value[15:0];
    endfunction

    function automatic logic [31:0] expected_product(logic signed [15:0] a_re, logic signed [15:0] a_im,
                                                     logic signed [15:0] b_re, logic signed [15:0] b_im);
        longint real_sum;
        longint imaginary_sum;
        real_sum = longint'(a_re) * longint'(b_re) - longint'(a_im) * longint'(b_im);
        imaginary_sum = longint'(a_re) * longint'(b_im) + longint'(a_im) * longint'(b_re);
        return {saturate((real_sum + 8192) >>> 14), saturate((imaginary_sum + 8192) >>> 14)};
    endfunction

    // Follow the three pipeline stages, which advance only on an enabled edge
    logic [31:0] pipe [0:LATENCY - 1];
    int          filled = 0;
    longint      uses = 0;

    always @(posedge clk) begin
        if (enable) begin
            pipe[0] <= expected_product(x_re, x_im, w_re, w_im);
            for (int stage = 1; stage < LATENCY; stage++)
                pipe[stage] <= pipe[stage - 1];
            if (filled < LATENCY)
                filled <= filled + 1;
            uses <= uses + 1;
        end
    end

    // Compare the output in every cycle once the pipeline is full, gaps included
    longint compared = 0;
    longint held = 0;
    int     errors = 0;
    logic   edge_enabled = 1'b0;

    always @(posedge clk) begin
        edge_enabled <= enable;
    end

    always @(negedge clk) begin
        if (filled == LATENCY) begin
            compared++;
            if (!edge_enabled)
                held++;
            if ($isunknown({out_re, out_im}) || {out_re, out_im} !== pipe[LATENCY - 1]) begin
                errors++;
                if (errors <= 10)
                    $display("FAIL use %0d: out %h %h, expected %h %h", uses, out_re, out_im,
                             pipe[LATENCY - 1][31:16], pipe[LATENCY - 1][15:0]);
            end
        end
    end

    // Edge operands and random operands of several kinds
    logic signed [15:0] edges [0:4] = '{16'sh8000, 16'sh7fff, 16'sh0000, 16'sh4000, 16'shc000};

    logic signed [15:0] ties [0:11] = '{16'sh9fff, 16'sha000, 16'sha001, 16'shdfff, 16'she000, 16'she001,
                                         16'sh1fff, 16'sh2000, 16'sh2001, 16'sh5fff, 16'sh6000, 16'sh6001};
    logic [31:0]        unit_twiddles [0:5] = '{32'h0001_0000, 32'h0000_0001, 32'hffff_0000, 32'h0000_ffff,
                                                32'h0001_0001, 32'hffff_ffff};

    function automatic logic signed [15:0] random_twiddle_part(int kind);
        int value;
        case (kind)
            0: return $urandom();
            1: begin
                value = $urandom_range(32768) - 16384;
                return value;
            end
            2: return edges[$urandom_range(4)];
            default: begin
                value = $urandom_range(64) - 32;
                return value;
            end
        endcase
    endfunction

    function automatic logic signed [15:0] random_datum(int kind);
        int value;
        case (kind)
            0: return $urandom();
            1: return edges[$urandom_range(4)];
            2: begin
                value = $urandom_range(4095) - 2048;
                return value;
            end
            default: return $urandom_range(1) ? 16'sh7fff - 16'($urandom_range(7)) : 16'sh8000 + 16'($urandom_range(7));
        endcase
    endfunction

    // Present one use at the falling edge and take it at the next rising edge
    task automatic present(logic signed [15:0] a_re, logic signed [15:0] a_im,
                           logic signed [15:0] b_re, logic signed [15:0] b_im, logic rom);
        @(negedge clk);
        x_re = a_re;
        x_im = a_im;
        drive_re = b_re;
        drive_im = b_im;
        from_rom = rom;
        enable = 1'b1;
    endtask

    // Leave the multiplier idle for a number of cycles, with operands moving
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            enable = 1'b0;
            x_re = $urandom();
            x_im = $urandom();
            drive_re = $urandom();
            drive_im = $urandom();
        end
    endtask

    task automatic random_pairs(int count, bit gaps);
        int data_kind;
        int twiddle_kind;
        for (int pair = 0; pair < count; pair++) begin
            data_kind = $urandom_range(3);
            twiddle_kind = $urandom_range(3);
            present(random_datum(data_kind), random_datum(data_kind),
                    random_twiddle_part(twiddle_kind), random_twiddle_part(twiddle_kind), 1'b0);
            if (gaps) begin
                case ($urandom_range(3))
                    0: idle(1);
                    1: idle(3);
                    2: idle($urandom_range(8));
                    default: ;
                endcase
            end
        end
    endtask

    task automatic report_step(string name, longint uses_before, int errors_before);
        @(negedge clk);
        enable = 1'b0;
        $display("cmul: %s, %0d uses, %0d mismatches", name, uses - uses_before, errors - errors_before);
    endtask

    longint uses_before;
    int     errors_before;

    initial begin
        $display("cmul: latency %0d, %0d steady and %0d gapped random pairs", LATENCY, STEADY_PAIRS, GAPPED_PAIRS);
        repeat (2) @(negedge clk);

        // Run every edge value against every other
        uses_before = uses;
        errors_before = errors;
        foreach (edges[a])
            foreach (edges[b])
                foreach (edges[c])
                    foreach (edges[d])
                        present(edges[a], edges[b], edges[c], edges[d], 1'b0);
        idle(LATENCY);
        report_step("edge values", uses_before, errors_before);

        // Run data at and beside half an LSB of the result against unit
        // twiddles, where a wrong rounding constant first shows
        uses_before = uses;
        errors_before = errors;
        foreach (unit_twiddles[t])
            foreach (ties[a])
                foreach (ties[b])
                    present(ties[a], ties[b], unit_twiddles[t][31:16], unit_twiddles[t][15:0], 1'b0);
        idle(LATENCY);
        report_step("rounding ties", uses_before, errors_before);

        // Run each ROM twiddle against each pair of edge data. The ROM's
        // output register follows the index by one edge, as in every user.
        uses_before = uses;
        errors_before = errors;
        @(negedge clk);
        rom_index = 8'd0;
        for (int entry = 0; entry < 256; entry++) begin
            @(negedge clk);
            enable = 1'b0;
            rom_index = entry[7:0];
            foreach (edges[a])
                foreach (edges[b])
                    present(edges[a], edges[b], 16'sd0, 16'sd0, 1'b1);
        end
        idle(LATENCY);
        report_step("ROM twiddles on edge data", uses_before, errors_before);

        // Run random pairs with one use in every cycle
        uses_before = uses;
        errors_before = errors;
        random_pairs(STEADY_PAIRS, 1'b0);
        report_step("random pairs, one use a cycle", uses_before, errors_before);

        // Run random pairs with gaps of up to eight cycles
        uses_before = uses;
        errors_before = errors;
        random_pairs(GAPPED_PAIRS, 1'b1);
        idle(LATENCY + 2);
        report_step("random pairs with gaps", uses_before, errors_before);

        $display("cmul: %0d outputs compared, %0d of them in idle cycles", compared, held);
        if (uses != 625 + 6 * 144 + 256 * 25 + STEADY_PAIRS + GAPPED_PAIRS) begin
            errors++;
            $display("FAIL %0d uses, expected %0d", uses, 625 + 6 * 144 + 256 * 25 + STEADY_PAIRS + GAPPED_PAIRS);
        end
        if (errors == 0) begin
            $display("PASS tb_cmul");
            $finish;
        end
        $fatal(1, "FAIL tb_cmul: %0d mismatches", errors);
    end

endmodule
