// Scan chain flush

module scan_flush #(
    parameter CHAINS = 2,
    parameter PERIOD_NS = 20,
    parameter MAX_BITS = 16384
) (
    output reg              scan_clk,
    output reg [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out,
    output reg [63:0]       noise
);

    int length [CHAINS];
    bit invert [CHAINS];
    int measured [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_bad [CHAINS];
    reg [CHAINS-1:0] pattern [MAX_BITS];
    int longest;
    int fill;
    int bits;
    int passed;
    int failed;
    string name;
    reg [CHAINS-1:0] sample;

    // Scan clock
    initial begin
        scan_clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            scan_clk = ~scan_clk;
        end
    end

    // Shift one cycle: drive at the falling edge, sample just before the rising edge
    task automatic shift(input reg [CHAINS-1:0] value);
        @(negedge scan_clk);
        scan_in = value;
        noise = {$urandom, $urandom};
        #(PERIOD_NS / 2.0 - 1.0);
        sample = scan_out;
    endtask

    // Fill the pattern from one LFSR a chain
    task automatic make_pattern(input int seed, input int count);
        reg [30:0] state [CHAINS];
        for (int k = 0; k < CHAINS; k++)
            state[k] = 31'h1234567 ^ (seed * 31'h0010_0F01) ^ (k * 31'h0badcafe) | 31'h1;
        for (int t = 0; t < count; t++) begin
            for (int k = 0; k < CHAINS; k++) begin
                pattern[t][k] = state[k][30];
                state[k] = {state[k][29:0], state[k][30] ^ state[k][27]};
            end
        end
    endtask

    initial begin
        scan_in = '0;
        noise = '0;
        passed = 0;
        failed = 0;

        // Read the counted chain lengths
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            name = $sformatf("length%0d=%%d", k);
            if (!$value$plusargs(name, length[k])) begin
                $display("scan: no +length%0d given", k);
                $display("scan: 0 passed, %0d failed", CHAINS);
                $fatal(1, "scan: chain lengths missing");
            end
            name = $sformatf("invert%0d=%%d", k);
            if (!$value$plusargs(name, invert[k]))
                invert[k] = 1'b0;
            if (length[k] > longest)
                longest = length[k];
            measured[k] = -1;
            mismatches[k] = 0;
            unknowns[k] = 0;
            first_bad[k] = -1;
        end
        fill = 2 * longest + 256;
        bits = longest + 256;
        if (fill + longest + 64 > MAX_BITS) begin
            $display("scan: 0 passed, %0d failed", CHAINS);
            $fatal(1, "scan: chains of %0d flops exceed the bench", longest);
        end
        $display("scan: %0d chains, the longest has %0d flops", CHAINS, longest);

        // Flush zeros, then one marker, and time its arrival
        $display("scan: marker flush of %0d cycles", fill + longest + 64);
        for (int t = 0; t < fill + longest + 64; t++) begin
            shift(t == fill ? '1 : '0);
            for (int k = 0; k < CHAINS; k++) begin
                if (t >= fill && measured[k] < 0 && (sample[k] ^ invert[k]) === 1'b1)
                    measured[k] = t - fill;
            end
        end
        for (int k = 0; k < CHAINS; k++)
            $display("scan: chain %0d marker after %0d cycles, %0d flops counted", k, measured[k], length[k]);

        // Shift a pseudo-random pattern and check it bit for bit
        make_pattern(7, bits);
        $display("scan: pattern flush of %0d bits", bits);
        for (int t = 0; t < bits + longest; t++) begin
            shift(t < bits ? pattern[t] : '0);
            for (int k = 0; k < CHAINS; k++) begin
                if (t >= length[k] && t < bits + length[k]) begin
                    if ($isunknown(sample[k])) begin
                        unknowns[k]++;
                        if (first_bad[k] < 0)
                            first_bad[k] = t;
                    end else if ((sample[k] ^ invert[k]) !== pattern[t - length[k]][k]) begin
                        mismatches[k]++;
                        if (first_bad[k] < 0)
                            first_bad[k] = t;
                    end
                end
            end
            if (t % 1024 == 1023)
                $display("scan: %0d of %0d cycles shifted", t + 1, bits + longest);
        end

        // Report each chain
        for (int k = 0; k < CHAINS; k++) begin
            if (measured[k] == length[k] && mismatches[k] == 0 && unknowns[k] == 0) begin
                passed++;
                $display("scan: chain %0d PASS, %0d flops, %0d bits checked", k, length[k], bits);
            end else begin
                failed++;
                $display("scan: chain %0d FAIL, %0d flops counted, marker after %0d, %0d mismatches, %0d unknown, first at cycle %0d",
                         k, length[k], measured[k], mismatches[k], unknowns[k], first_bad[k]);
            end
        end
        $display("scan: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
