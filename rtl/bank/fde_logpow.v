// Log power

module fde_logpow (
    input  wire        clk,
    input  wire [15:0] bin_re,
    input  wire [15:0] bin_im,
    output reg  [14:0] power
);

    reg  [31:0] square_re;
    reg  [31:0] square_im;
    reg  [4:0]  exponent;
    reg  [31:0] normalized;

    wire [31:0] total;

    integer bit_index;

    // Square each part
    always @(posedge clk) begin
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

    always @(posedge clk)
        power <= {exponent, normalized[30:21]};

endmodule
