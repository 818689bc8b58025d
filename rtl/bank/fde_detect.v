// Flag detection

module fde_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  frame_cycle,
    input  wire        epoch_clear,
    input  wire        frame_valid,
    input  wire        frame_warm,
    input  wire [15:0] frame_offset,
    input  wire [14:0] median,
    input  wire [14:0] power,
    output reg         flag_valid,
    output reg         flag,
    output reg  [6:0]  flag_count
);

    reg         active;
    reg         warm;
    reg  [15:0] offset;
    reg  [6:0]  running_count;

    wire        frame_clk;
    wire        decide;
    wire        last_bin;
    wire        exceeds;

    // Take the frame's offset and warm-up state before its first bin
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (epoch_clear) begin
            active <= 1'b0;
        end else if (frame_cycle == 8'd8) begin
            active <= frame_valid;
        end
    end

    fde_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_cycle == 8'd8),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always @(posedge frame_clk) begin
        warm <= frame_warm;
        offset <= frame_offset;
    end

    // Compare on 17 bits
    assign exceeds = ({2'b00, power} > {2'b00, median} + {1'b0, offset});

    // Send one flag every four cycles
    assign decide = (frame_cycle[1:0] == 2'd1);
    assign last_bin = (frame_cycle == 8'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= 1'b0;
            flag <= 1'b0;
        end else begin
            flag_valid <= decide && active;
            flag <= decide && active && warm && exceeds;
        end
    end

    // Count the flags of each complete frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_count <= 7'd0;
            flag_count <= 7'd0;
        end else if (epoch_clear) begin
            running_count <= 7'd0;
        end else if (decide && active && last_bin) begin
            running_count <= 7'd0;
            flag_count <= running_count + {6'd0, warm && exceeds};
        end else if (decide && active) begin
            running_count <= running_count + {6'd0, warm && exceeds};
        end
    end

endmodule
