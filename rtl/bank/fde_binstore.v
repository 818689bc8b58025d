// Bin store

module fde_binstore (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  frame_cycle,
    input  wire        sweep,
    input  wire [7:0]  sweep_address,
    input  wire        frame_valid,
    input  wire [1:0]  frame_third,
    input  wire [15:0] bin_re,
    input  wire [15:0] bin_im,
    input  wire [31:0] line_entry,
    output wire [31:0] line_word,
    input  wire        mask_accept,
    input  wire        mask,
    input  wire [5:0]  mask_index,
    input  wire [1:0]  mask_third,
    output wire [15:0] masked_re,
    output wire [15:0] masked_im
);

    // Keep the first delay line of the forward transform in words 192 to 223
    localparam [2:0] LINE_BASE = 3'b110;

    reg         access;
    reg         write;
    reg         line_read;
    reg  [7:0]  address;
    reg  [31:0] write_data;
    reg         line_capture;
    reg  [31:0] line_data;
    reg         read_waiting;
    reg         write_waiting;
    reg         bin_waiting;
    reg  [1:0]  waiting_third;
    reg         bin_capture;
    reg  [31:0] stored_bin;
    reg         blank;

    wire [1:0]  phase;
    wire [5:0]  point;
    wire [5:0]  late_point;
    wire [5:0]  read_point;
    wire [5:0]  bin_point;
    wire [1:0]  bin_third;
    wire        line_write_due;
    wire        line_read_due;
    wire        bin_write_due;
    wire        entry_due;
    wire        bin_due;
    wire        data_enable;
    wire        data_clk;
    wire        line_clk;
    wire        bin_clk;
    wire [31:0] read_data;

    // Every four-cycle slot holds a mask read, a line read, a line write and
    // a bin write. Without a mask the SRAM edges at the end of phases 0, 1
    // and 3 take the line read, the line write and the bin write. A mask read
    // keeps its own edge, and the access that it displaces moves to the edge
    // at the end of phase 2, which is free in every case.
    assign phase = frame_cycle[1:0];
    assign point = frame_cycle[7:2];
    assign late_point = point - 6'd1;
    assign read_point = phase[1] ? point + 6'd2 : point + 6'd1;

    assign line_read_due = (phase == 2'd3) || ((phase == 2'd1) && read_waiting);
    assign line_write_due = (phase == 2'd0) || ((phase == 2'd1) && write_waiting);
    assign bin_write_due = ((phase == 2'd2) && frame_valid) || ((phase == 2'd1) && bin_waiting);

    // A bin displaced by a mask read is written in the next slot, after the
    // frame tag may have moved on, so it keeps its own third.
    assign bin_point = (phase == 2'd1) ? late_point : point;
    assign bin_third = (phase == 2'd1) ? waiting_third : frame_third;

    // Remember the access that a mask read displaced
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_waiting <= 1'b0;
            write_waiting <= 1'b0;
            bin_waiting <= 1'b0;
        end else if (sweep) begin
            read_waiting <= 1'b0;
            write_waiting <= 1'b0;
            bin_waiting <= 1'b0;
        end else begin
            read_waiting <= (mask_accept && (phase == 2'd3)) || (read_waiting && (phase != 2'd1));
            write_waiting <= mask_accept && (phase == 2'd0);
            bin_waiting <= (mask_accept && (phase == 2'd2) && frame_valid) || (bin_waiting && (phase != 2'd1));
        end
    end

    always @(posedge clk) begin
        if (mask_accept && (phase == 2'd2))
            waiting_third <= frame_third;
    end

    // Register every SRAM input
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= 1'b0;
            write <= 1'b0;
            line_read <= 1'b0;
        end else if (sweep) begin
            access <= 1'b1;
            write <= 1'b1;
            line_read <= 1'b0;
        end else if (mask_accept) begin
            access <= 1'b1;
            write <= 1'b0;
            line_read <= 1'b0;
        end else if (line_write_due) begin
            access <= 1'b1;
            write <= 1'b1;
            line_read <= 1'b0;
        end else if (line_read_due) begin
            access <= 1'b1;
            write <= 1'b0;
            line_read <= 1'b1;
        end else if (bin_write_due) begin
            access <= 1'b1;
            write <= 1'b1;
            line_read <= 1'b0;
        end else begin
            access <= 1'b0;
            write <= 1'b0;
            line_read <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (sweep)
            address <= sweep_address;
        else if (mask_accept)
            address <= {mask_third, mask_index[0], mask_index[1], mask_index[2], mask_index[3], mask_index[4], mask_index[5]};
        else if (line_write_due)
            address <= {LINE_BASE, late_point[4:0]};
        else if (line_read_due)
            address <= {LINE_BASE, read_point[4:0]};
        else
            address <= {bin_third, bin_point[0], bin_point[1], bin_point[2], bin_point[3], bin_point[4], bin_point[5]};
    end

    // Load write data only for the access it belongs to. A point of the
    // first half arrives in phase 3 and a product of the second half in
    // phase 0, and both are held until their write.
    assign entry_due = ((phase == 2'd3) && !point[5]) || ((phase == 2'd0) && late_point[5]);
    assign bin_due = (phase == 2'd2) || ((phase == 2'd1) && bin_waiting);
    assign data_enable = sweep || entry_due || bin_due;

    fde_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        if (sweep)
            write_data <= 32'd0;
        else if (entry_due)
            write_data <= line_entry;
        else
            write_data <= {bin_re, bin_im};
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
    // Only a mask read loads the bin, which stays still through the line
    // reads until the inverse transform takes it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bin_capture <= 1'b0;
        else
            bin_capture <= access && !write && !line_read;
    end

    fde_clock_gate u_bin_gate (
        .clk       (clk),
        .enable    (bin_capture),
        .scan_en   (scan_en),
        .gated_clk (bin_clk)
    );

    always @(posedge bin_clk)
        stored_bin <= read_data;

    always @(posedge clk) begin
        if (mask_accept)
            blank <= mask;
    end

    assign masked_re = blank ? 16'd0 : stored_bin[31:16];
    assign masked_im = blank ? 16'd0 : stored_bin[15:0];

    // Hold each line word until the first stage takes it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            line_capture <= 1'b0;
        else
            line_capture <= line_read;
    end

    fde_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (line_capture),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk)
        line_data <= read_data;

    assign line_word = line_data;

    // Check that at most one access waits, and that no mask read meets it
    assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        !(read_waiting && write_waiting) && !(read_waiting && bin_waiting) && !(write_waiting && bin_waiting));

    assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        (read_waiting || write_waiting || bin_waiting) |-> !(mask_accept && (phase == 2'd1)));

endmodule
