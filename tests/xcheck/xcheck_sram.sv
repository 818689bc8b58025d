// SRAM control probe

module xcheck_sram (
    input wire        clk,
    input wire        read_enable,
    input wire [7:0]  read_address,
    input wire        write_enable,
    input wire [7:0]  write_address,
    input wire [31:0] write_mask
);

    // The kit's macro models take an unknown enable as low and skip a write
    // to an unknown address, so an unknown control never reaches the
    // outputs. Check the controls where the macro samples them.
    always @(posedge clk) begin
        if (xcheck_tb.checking) begin
            if ($isunknown(read_enable) || (read_enable === 1'b1 && $isunknown(read_address)))
                xcheck_tb.report_sram($sformatf("%m read_enable %b read_address %h", read_enable, read_address));
            if ($isunknown(write_enable)
                    || (write_enable === 1'b1 && ($isunknown(write_address) || $isunknown(write_mask))))
                xcheck_tb.report_sram($sformatf("%m write_enable %b write_address %h write_mask %h",
                    write_enable, write_address, write_mask));
        end
    end

endmodule
