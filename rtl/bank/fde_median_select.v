// Median rank selector

module fde_median_select #(
    parameter HALF = 16
) (
    input  wire               lower_clk,
    input  wire               eight_clk,
    input  wire               four_clk,
    input  wire               two_clk,
    input  wire [HALF*15-1:0] low_half,
    input  wire [HALF*15-1:0] high_half,
    output reg  [14:0]        first,
    output reg  [14:0]        second
);

    // The two sorted halves of the window give its lower half as a bitonic
    // sequence. Halving that sequence three times leaves its two largest
    // values, the ranks HALF - 2 and HALF - 1 of the window in either order.
    // A lower half of fewer than 16 values is padded with 0, which keeps it
    // bitonic and never wins a maximum.
    localparam FIRST = (HALF < 8) ? HALF : 8;
    localparam SECOND = (FIRST < 4) ? FIRST : 4;

    genvar lane;

    wire [HALF*15-1:0]   lower_result;
    reg  [HALF*15-1:0]   lower;
    wire [FIRST*15-1:0]  eight_result;
    reg  [FIRST*15-1:0]  eight;
    wire [SECOND*15-1:0] four_result;
    reg  [SECOND*15-1:0] four;
    wire [14:0]          two [0:1];

    // Take the lower half of the window
    generate
        for (lane = 0; lane < HALF; lane = lane + 1) begin : g_lower
            wire [14:0] own_value;
            wire [14:0] other_value;

            assign own_value = low_half[lane*15 +: 15];
            assign other_value = high_half[(HALF-1-lane)*15 +: 15];
            assign lower_result[lane*15 +: 15] = (own_value < other_value) ? own_value : other_value;
        end
    endgenerate

    always @(posedge lower_clk)
        lower <= lower_result;

    // Keep the larger eight
    generate
        for (lane = 0; lane < FIRST; lane = lane + 1) begin : g_eight
            if (lane + 8 < HALF) begin : g_node
                wire [14:0] own_value;
                wire [14:0] other_value;

                assign own_value = lower[lane*15 +: 15];
                assign other_value = lower[(lane+8)*15 +: 15];
                assign eight_result[lane*15 +: 15] = (own_value < other_value) ? other_value : own_value;
            end else begin : g_pass
                assign eight_result[lane*15 +: 15] = lower[lane*15 +: 15];
            end
        end
    endgenerate

    always @(posedge eight_clk)
        eight <= eight_result;

    // Keep the larger four
    generate
        for (lane = 0; lane < SECOND; lane = lane + 1) begin : g_four
            if (lane + 4 < FIRST) begin : g_node
                wire [14:0] own_value;
                wire [14:0] other_value;

                assign own_value = eight[lane*15 +: 15];
                assign other_value = eight[(lane+4)*15 +: 15];
                assign four_result[lane*15 +: 15] = (own_value < other_value) ? other_value : own_value;
            end else begin : g_pass
                assign four_result[lane*15 +: 15] = eight[lane*15 +: 15];
            end
        end
    endgenerate

    always @(posedge four_clk)
        four <= four_result;

    // Keep the larger two
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_two
            if (lane + 2 < SECOND) begin : g_node
                wire [14:0] own_value;
                wire [14:0] other_value;

                assign own_value = four[lane*15 +: 15];
                assign other_value = four[(lane+2)*15 +: 15];
                assign two[lane] = (own_value < other_value) ? other_value : own_value;
            end else begin : g_pass
                assign two[lane] = four[lane*15 +: 15];
            end
        end
    endgenerate

    always @(posedge two_clk) begin
        first <= two[0];
        second <= two[1];
    end

endmodule
