// Polyphase analysis

module fde_analysis (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        frame_tick,
    input  wire        clearing,
    input  wire [3:0]  delay_wr_en,
    input  wire [7:0]  delay_wr_addr,
    input  wire [23:0] delay_wr_data,
    output reg         reorder_wr_en,
    output reg  [7:0]  reorder_wr_addr,
    output reg  [31:0] reorder_wr_data
);

    // Delay line read position of phase 0 for frame 0. The position c of
    // frame f and phase p is 128 (f + 1) + p modulo 1024, which gives the
    // word (c mod 256) of all four taps and, in c[9:8], the macro of tap 0.
    // A frame tick steps back by 127 from the last phase of a frame.
    localparam [9:0] FIRST_POSITION = 10'd255;

    reg        active;
    reg [9:0]  position;
    reg        start_msb;
    reg [7:0]  phase;
    reg        read_valid;
    reg        sample_valid;
    reg        product_valid;
    reg [1:0]  tap_base;
    reg [9:0]  write_count;

    reg signed [11:0] sample_i [0:3];
    reg signed [11:0] sample_q [0:3];
    reg signed [15:0] coefficient [0:3];
    reg signed [27:0] product_i [0:3];
    reg signed [27:0] product_q [0:3];

    wire [31:0] read_data [0:3];
    wire [15:0] tap [0:3];
    wire        last_phase;
    wire [2:0]  rotation;
    wire [9:0]  next_position;
    wire [9:0]  position_following;
    wire        start_following;
    wire [31:0] delay_word;

    wire signed [29:0] sum_i;
    wire signed [29:0] sum_q;
    wire signed [18:0] scaled_i;
    wire signed [18:0] scaled_q;

    integer m;

    // Run the pass
    assign next_position = position - 10'd127;
    assign last_phase = position[6:0] == 7'd127 && (position[7] != start_msb);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            position <= FIRST_POSITION;
            start_msb <= 1'b1;
        end else if (restart) begin
            active <= 1'b0;
            position <= FIRST_POSITION;
            start_msb <= 1'b1;
        end else if (frame_tick) begin
            active <= 1'b1;
            position <= next_position;
            start_msb <= next_position[7];
        end else if (active) begin
            position <= position + 10'd1;
        end
    end

    // Check the pass against the frame ticks and the newest sample. Phase
    // 255 is read one edge after the delay line wrote sample 128f + 127, so
    // the write address still holds its word.
    always @(posedge clk) begin
        if (rst_n && frame_tick && active)
            assert (last_phase);
        if (rst_n && active && last_phase && !restart)
            assert (delay_wr_addr == position[7:0] && delay_wr_en == 4'd0);
    end

    // Read all four taps of one phase at one address
    assign delay_word = {4'd0, delay_wr_data[23:12], 4'd0, delay_wr_data[11:0]};

    fde_sram_2p u_delay0 (
        .clk     (clk),
        .rd_en   (active),
        .rd_addr (position[7:0]),
        .rd_data (read_data[0]),
        .wr_en   (delay_wr_en[0]),
        .wr_addr (delay_wr_addr),
        .wr_data (delay_word),
        .wr_mask (32'hffffffff)
    );

    fde_sram_2p u_delay1 (
        .clk     (clk),
        .rd_en   (active),
        .rd_addr (position[7:0]),
        .rd_data (read_data[1]),
        .wr_en   (delay_wr_en[1]),
        .wr_addr (delay_wr_addr),
        .wr_data (delay_word),
        .wr_mask (32'hffffffff)
    );

    fde_sram_2p u_delay2 (
        .clk     (clk),
        .rd_en   (active),
        .rd_addr (position[7:0]),
        .rd_data (read_data[2]),
        .wr_en   (delay_wr_en[2]),
        .wr_addr (delay_wr_addr),
        .wr_data (delay_word),
        .wr_mask (32'hffffffff)
    );

    fde_sram_2p u_delay3 (
        .clk     (clk),
        .rd_en   (active),
        .rd_addr (position[7:0]),
        .rd_data (read_data[3]),
        .wr_en   (delay_wr_en[3]),
        .wr_addr (delay_wr_addr),
        .wr_data (delay_word),
        .wr_mask (32'hffffffff)
    );

    // Track valid data through the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            sample_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            read_valid <= active && !restart;
            sample_valid <= read_valid && !restart;
            product_valid <= sample_valid && !restart;
        end
    end

    // Look up the window beside the read, then turn the taps to the macros.
    // Macro m holds tap (m - base) mod 4, where base is position[9:8]. The
    // phase has a register of its own, loaded from the next position, so
    // that the ROM is not behind the read address.
    assign position_following = restart ? FIRST_POSITION : frame_tick ? next_position : active ? position + 10'd1 : position;
    assign start_following = restart ? 1'b1 : frame_tick ? next_position[7] : start_msb;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= {FIRST_POSITION[7] ^ 1'b1, FIRST_POSITION[6:0]};
        else
            phase <= {position_following[7] ^ start_following, position_following[6:0]};
    end

    always @(posedge clk) begin
        tap_base <= position[9:8];
    end

    fde_window_rom u_window_rom (
        .clk   (clk),
        .phase (phase),
        .tap0  (tap[0]),
        .tap1  (tap[1]),
        .tap2  (tap[2]),
        .tap3  (tap[3])
    );

    // Capture the samples and their taps
    always @(posedge clk) begin
        for (m = 0; m < 4; m = m + 1) begin
            sample_i[m] <= read_data[m][27:16];
            sample_q[m] <= read_data[m][11:0];
            coefficient[m] <= tap[(m - tap_base) & 2'd3];
        end
    end

    // Multiply
    always @(posedge clk) begin
        for (m = 0; m < 4; m = m + 1) begin
            product_i[m] <= sample_i[m] * coefficient[m];
            product_q[m] <= sample_q[m] * coefficient[m];
        end
    end

    // Add, round and saturate
    assign sum_i = product_i[0] + product_i[1] + product_i[2] + product_i[3] + 30'sd1024;
    assign sum_q = product_q[0] + product_q[1] + product_q[2] + product_q[3] + 30'sd1024;
    assign scaled_i = sum_i[29:11];
    assign scaled_q = sum_q[29:11];

    always @(posedge clk) begin
        if (clearing)
            reorder_wr_data <= 32'd0;
        else
            reorder_wr_data <= {saturate(scaled_i), saturate(scaled_q)};
    end

    // Write u[k] of frame f to word rotr(k, 2f)
    assign rotation = {write_count[9:8], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reorder_wr_en <= 1'b0;
            reorder_wr_addr <= 8'd0;
            write_count <= 10'd0;
        end else if (restart) begin
            reorder_wr_en <= 1'b0;
            write_count <= 10'd0;
        end else if (clearing) begin
            reorder_wr_en <= 1'b1;
            reorder_wr_addr <= write_count[7:0];
            write_count[7:0] <= write_count[7:0] + 8'd1;
        end else begin
            reorder_wr_en <= product_valid;
            if (product_valid) begin
                reorder_wr_addr <= rotate_right(write_count[7:0], rotation);
                write_count <= write_count + 10'd1;
            end
        end
    end

    function [15:0] saturate;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767)
                saturate = 16'h7fff;
            else if (value < -19'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    function [7:0] rotate_right;
        input [7:0] value;
        input [2:0] amount;
        begin
            rotate_right = (value >> amount) | (value << (4'd8 - amount));
        end
    endfunction

endmodule
