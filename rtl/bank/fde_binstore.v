// Bin store

module fde_binstore (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  frame_cycle,
    input  wire        sweep,
    input  wire [7:0]  sweep_address,
    input  wire        frame_valid,
    input  wire [1:0]  frame_third,
    input  wire [15:0] bin_re,
    input  wire [15:0] bin_im,
    input  wire        mask_accept,
    input  wire        mask,
    input  wire [5:0]  mask_index,
    input  wire [1:0]  mask_third,
    output wire [15:0] masked_re,
    output wire [15:0] masked_im
);

    reg         access;
    reg         write;
    reg  [7:0]  address;
    reg  [31:0] write_data;
    reg         write_deferred;
    reg  [31:0] stored_bin;
    reg         blank;

    wire        write_due;
    wire [5:0]  write_point;
    wire [31:0] read_data;

    // A bin is ready two cycles into its four-cycle slot. A mask read takes
    // that cycle if both fall together, and the write follows one cycle later.
    assign write_point = frame_cycle[7:2];
    assign write_due = frame_valid && ((frame_cycle[1:0] == 2'd2) || write_deferred);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_deferred <= 1'b0;
        else
            write_deferred <= !sweep && mask_accept && frame_valid && (frame_cycle[1:0] == 2'd2);
    end

    // Register every SRAM input
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= 1'b0;
            write <= 1'b0;
        end else if (sweep) begin
            access <= 1'b1;
            write <= 1'b1;
        end else if (mask_accept) begin
            access <= 1'b1;
            write <= 1'b0;
        end else if (write_due) begin
            access <= 1'b1;
            write <= 1'b1;
        end else begin
            access <= 1'b0;
            write <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (sweep)
            address <= sweep_address;
        else if (mask_accept)
            address <= {mask_third, mask_index[0], mask_index[1], mask_index[2], mask_index[3], mask_index[4], mask_index[5]};
        else
            address <= {frame_third, write_point[0], write_point[1], write_point[2], write_point[3], write_point[4], write_point[5]};
    end

    always @(posedge clk) begin
        write_data <= sweep ? 32'd0 : {bin_re, bin_im};
    end

    fde_sram_1p u_ram (
        .clk     (clk),
        .en      (access),
        .wr      (write),
        .addr    (address),
        .wr_data (write_data),
        .rd_data (read_data)
    );

    // Capture the read straight from the macro and hold its mask beside it
    always @(posedge clk)
        stored_bin <= read_data;

    always @(posedge clk) begin
        if (mask_accept)
            blank <= mask;
    end

    assign masked_re = blank ? 16'd0 : stored_bin[31:16];
    assign masked_im = blank ? 16'd0 : stored_bin[15:0];

endmodule
