// Log power

module fde_logpow (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [7:0]  frame_cycle,
    input  wire [15:0] bin_re,
    input  wire [15:0] bin_im,
    output reg  [14:0] power
);

    reg  [31:0] square_re;
    reg  [31:0] square_im;
    reg  [4:0]  exponent;
    reg  [31:0] normalized;

    wire [31:0] total;
    wire        square_clk;
    wire        power_clk;

    integer bit_index;

    // Follow the bin, which the transform's last stage loads at the end of
    // cycle 1 of the four
    fde_clock_gate u_square_gate (
        .clk       (clk),
        .enable    (frame_cycle[1:0] == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (square_clk)
    );

    fde_clock_gate u_power_gate (
        .clk       (clk),
        .enable    (frame_cycle[1:0] == 2'd3),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    // Square each part
    always @(posedge square_clk) begin
        square_re <= $signed(bin_re) * $signed(bin_re);
        square_im <= $signed(bin_im) * $signed(bin_im);
    end

    // Find the leading one and the ten bits below it
    assign total = square_re + square_im;

    always @(*) begin
        exponent = 5'd0;
        for (bit_index = 1; bit_index < 32; bit_index = bit_index + 1) begin
            if (total[bit_index])
                exponent = bit_index[4:0];
        end
        normalized = total << (5'd31 - exponent);
    end

    always @(posedge power_clk)
        power <= {exponent, normalized[30:21]};

endmodule
