// Power history

module fde_history #(
    parameter WINDOW = 32
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [7:0]    frame_cycle,
    input  wire          epoch_clear,
    input  wire          sweep,
    input  wire [7:0]    sweep_address,
    input  wire          next_valid,
    input  wire          frame_valid,
    input  wire [4:0]    frame_slot,
    input  wire [14:0]   power,
    output wire [119:0]  window_group
);

    localparam MACROS = WINDOW / 8;

    reg  [4:0]   slot;
    reg          slot_valid;
    reg          read_enable;
    reg  [7:0]   read_address;
    reg  [3:0]   write_enable;
    reg  [7:0]   write_address;
    reg  [1:0]   write_half;
    reg  [14:0]  write_value;

    wire [7:0]   read_step;
    wire         window_valid;
    wire [5:0]   write_point;
    wire [31:0]  read_data [0:3];
    wire [31:0]  write_data;
    wire [31:0]  write_mask;
    wire         write_clk;

    genvar macro;

    // Take the frame's slot before its first power arrives
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (epoch_clear) begin
            slot_valid <= 1'b0;
        end else if (frame_cycle == 8'd2) begin
            slot_valid <= frame_valid;
        end
    end

    always @(posedge clk) begin
        if (frame_cycle == 8'd2)
            slot <= frame_slot;
    end

    // Read word w of subband q from every macro at cycle 4i + w - 13, q = bitrev6(i)
    // The reads run ahead of the new power by the depth of the median
    // network, so that it has sorted and merged the stored window by the
    // time the power arrives.
    assign read_step = frame_cycle + 8'd13;

    // Read only the windows of valid frames. The reads from cycle 243 on
    // belong to the first subbands of the frame that the next tag carries.
    assign window_valid = (frame_cycle >= 8'd243) ? next_valid : frame_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else
            read_enable <= !sweep && window_valid;
    end

    always @(posedge clk) begin
        read_address <= {read_step[2], read_step[3], read_step[4], read_step[5], read_step[6], read_step[7], read_step[1:0]};
    end

    // Write the new power over the oldest slot, or zero the whole macro in a sweep
    assign write_point = frame_cycle[7:2] - 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'd0;
        end else if (sweep) begin
            write_enable <= 4'b1111;
        end else if (frame_cycle[1:0] == 2'd0 && slot_valid) begin
            write_enable <= 4'b0001 << slot[4:3];
        end else begin
            write_enable <= 4'd0;
        end
    end

    // Load the write port only at the edges that can raise a write enable
    fde_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (sweep || frame_cycle[1:0] == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        if (sweep) begin
            write_address <= sweep_address;
            write_half <= 2'b11;
            write_value <= 15'd0;
        end else begin
            write_address <= {write_point[0], write_point[1], write_point[2], write_point[3], write_point[4], write_point[5], slot[2:1]};
            write_half <= slot[0] ? 2'b10 : 2'b01;
            write_value <= power;
        end
    end

    assign write_data = {1'b0, write_value, 1'b0, write_value};
    assign write_mask = {{16{write_half[1]}}, {16{write_half[0]}}};

    // Keep all four macro positions so that instance names do not depend on
    // the window. Macros above the window are never enabled.
    fde_sram_2p u_ram0 (
        .clk     (clk),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[0]),
        .wr_en   (write_enable[0]),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask (write_mask)
    );

    fde_sram_2p u_ram1 (
        .clk     (clk),
        .rd_en   (read_enable && MACROS > 1),
        .rd_addr (read_address),
        .rd_data (read_data[1]),
        .wr_en   (write_enable[1] && MACROS > 1),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask (write_mask)
    );

    fde_sram_2p u_ram2 (
        .clk     (clk),
        .rd_en   (read_enable && MACROS > 2),
        .rd_addr (read_address),
        .rd_data (read_data[2]),
        .wr_en   (write_enable[2] && MACROS > 2),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask (write_mask)
    );

    fde_sram_2p u_ram3 (
        .clk     (clk),
        .rd_en   (read_enable && MACROS > 3),
        .rd_addr (read_address),
        .rd_data (read_data[3]),
        .wr_en   (write_enable[3] && MACROS > 3),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask (write_mask)
    );

    // Capture each macro's word in the cycle after its read
    // Bits 31 and 15 of a word are always written 0, because a log power
    // fits 15 bits.
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            if (macro < MACROS) begin : g_used
                reg [29:0] captured;

                always @(posedge clk)
                    captured <= {read_data[macro][30:16], read_data[macro][14:0]};

                assign window_group[macro*30 +: 30] = captured;
            end else begin : g_spare
                assign window_group[macro*30 +: 30] = 30'd0;
            end
        end
    endgenerate

endmodule
