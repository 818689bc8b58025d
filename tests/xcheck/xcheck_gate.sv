// Clock gate enable probe

module xcheck_gate (
    input wire clk,
    input wire enable,
    input wire scan_en
);

    // An unknown enable makes every register behind the gate unknown, and
    // the kit's gate model passes it on only while the clock is high. Check
    // the enable where the gate's latch closes.
    always @(posedge clk) begin
        if (xcheck_tb.checking && ($isunknown(enable) || $isunknown(scan_en)))
            xcheck_tb.report_gate($sformatf("%m enable %b scan_en %b", enable, scan_en));
    end

endmodule
