// Bank frame schedule

module fde_bank_schedule #(
    parameter WINDOW = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        port_valid,
    input  wire        port_start,
    input  wire        word_valid,
    input  wire        word_start,
    input  wire        mask_valid,
    input  wire [15:0] offset,
    output wire [7:0]  frame_cycle,
    output reg  [7:0]  median_cycle,
    output wire        start_ahead,
    output wire        epoch_clear,
    output reg         sweep,
    output reg  [7:0]  sweep_address,
    output reg         next_valid,
    output reg  [4:0]  next_slot,
    output reg         frame_valid,
    output reg  [4:0]  frame_slot,
    output reg  [1:0]  frame_third,
    output reg         frame_warm,
    output reg  [15:0] frame_offset,
    output reg  [7:0]  mask_cycle,
    output wire        mask_accept,
    output reg  [5:0]  mask_index,
    output reg  [1:0]  mask_third
);

    localparam [4:0] LAST_SLOT = WINDOW - 1;

    // Frames 0 to 6 analyse samples from before sample 0, so flags wait
    // until the window holds only frames 7 and later.
    localparam [5:0] FIRST_FLAG_FRAME = WINDOW + 6;

    reg  [7:0]  frame_count;
    reg  [4:0]  slot_count;
    reg  [1:0]  third_count;
    reg  [5:0]  warm_count;
    reg  [1:0]  next_third;
    reg         next_warm;
    reg  [15:0] next_offset;

    wire        frame_start;
    wire        sweep_ahead;
    wire        last_slot;
    wire        first_mask;
    wire        sweep_clk;
    wire        tag_clk;
    wire        handover;
    wire        handover_clk;

    // Decode start and restart words
    assign frame_start = word_valid && word_start && !sweep;
    assign epoch_clear = !word_valid && word_start;

    // Count cycles from the first word of each frame
    // The count is decoded a cycle ahead from the word at the input port and
    // the next sweep state, so that every unit reads it straight from a
    // register. The median takes its own copy because it spans the bank.
    assign sweep_ahead = epoch_clear || (sweep && sweep_address != 8'd255);
    assign start_ahead = port_valid && port_start && !sweep_ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 8'd0;
            median_cycle <= 8'd0;
        end else if (start_ahead) begin
            frame_count <= 8'd0;
            median_cycle <= 8'd0;
        end else begin
            frame_count <= frame_count + 8'd1;
            median_cycle <= median_cycle + 8'd1;
        end
    end

    assign frame_cycle = frame_count;

    // Check the count against the frame start of the registered word
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) |-> (frame_cycle == (frame_start ? 8'd0 : $past(frame_cycle) + 8'd1)));

    assert property (@(posedge clk) disable iff (!rst_n)
        median_cycle == frame_cycle);

    // Clear all SRAMs after reset and restart
    // The gate stays open in reset, so that the sweep's reset value of 1 is
    // also taken where reset is low from the first instant and never falls.
    fde_clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (sweep || epoch_clear || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep <= 1'b1;
            sweep_address <= 8'd0;
        end else if (epoch_clear) begin
            sweep <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep) begin
            sweep <= (sweep_address != 8'd255);
            sweep_address <= sweep_address + 8'd1;
        end
    end

    // Number frames within the epoch
    assign last_slot = (slot_count == LAST_SLOT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 5'd0;
            third_count <= 2'd0;
            warm_count <= 6'd0;
        end else if (epoch_clear) begin
            slot_count <= 5'd0;
            third_count <= 2'd0;
            warm_count <= 6'd0;
        end else if (frame_start) begin
            slot_count <= last_slot ? 5'd0 : slot_count + 5'd1;
            third_count <= (third_count == 2'd2) ? 2'd0 : third_count + 2'd1;
            if (warm_count != FIRST_FLAG_FRAME)
                warm_count <= warm_count + 6'd1;
        end
    end

    // Tag the frame at its first word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (epoch_clear) begin
            next_valid <= 1'b0;
        end else if (frame_start) begin
            next_valid <= 1'b1;
        end else if (frame_cycle == 8'd255) begin
            next_valid <= 1'b0;
        end
    end

    fde_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (frame_start),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always @(posedge tag_clk) begin
        next_slot <= slot_count;
        next_third <= third_count;
        next_warm <= (warm_count == FIRST_FLAG_FRAME);
        next_offset <= offset;
    end

    // Hand the tag on when the frame's bins start to leave the transform
    assign handover = (frame_cycle == 8'd255);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
        end else if (epoch_clear) begin
            frame_valid <= 1'b0;
        end else if (handover) begin
            frame_valid <= next_valid;
        end
    end

    fde_clock_gate u_handover_gate (
        .clk       (clk),
        .enable    (handover),
        .scan_en   (scan_en),
        .gated_clk (handover_clk)
    );

    always @(posedge handover_clk) begin
        frame_slot <= next_slot;
        frame_third <= next_third;
        frame_warm <= next_warm;
        frame_offset <= next_offset;
    end

    // Count masks from the start of the epoch. The inverse transform runs on
    // the registered count, which keeps the mask port out of its multiplier
    // paths. The count is late only in the cycle of an epoch's first mask,
    // when the transform holds nothing of the new epoch yet.
    assign mask_accept = mask_valid && !sweep;
    assign first_mask = mask_accept && (mask_index == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mask_cycle <= 8'd0;
        else if (first_mask)
            mask_cycle <= 8'd1;
        else
            mask_cycle <= mask_cycle + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_index <= 6'd0;
            mask_third <= 2'd0;
        end else if (epoch_clear) begin
            mask_index <= 6'd0;
            mask_third <= 2'd0;
        end else if (mask_accept) begin
            mask_index <= mask_index + 6'd1;
            if (mask_index == 6'd63)
                mask_third <= (mask_third == 2'd2) ? 2'd0 : mask_third + 2'd1;
        end
    end

endmodule
