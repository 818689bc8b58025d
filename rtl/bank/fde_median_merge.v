// Median group merger

module fde_median_merge #(
    parameter LANES = 8
) (
    input  wire                  odd_clk,
    input  wire                  even_clk,
    input  wire [LANES*15-1:0]   low_values,
    input  wire [LANES*15-1:0]   high_values,
    output wire [2*LANES*15-1:0] merged
);

    // Batcher odd-even merge of two sorted eight-lane halves in four layers.
    // Groups of fewer lanes enter as sorted halves padded with 0 below the
    // first group and 32767 above the second. Lanes known to hold a pad are
    // tracked through the layers, so their comparators become wires or
    // constants.
    localparam LAYERS = 4;
    localparam PAD = 8 - LANES;
    localparam [1:0] DATA = 2'd0;
    localparam [1:0] LOW = 2'd1;
    localparam [1:0] HIGH = 2'd2;

    genvar layer;
    genvar lane;

    // Return the lane compared with this one in a layer, or -1
    function integer partner;
        input integer layer_number;
        input integer lane_number;
        integer distance;
        integer i;
        integer j;
        begin
            distance = 16 >> layer_number;
            partner = -1;
            for (j = distance % 8; j < 16 - distance; j = j + 2 * distance) begin
                for (i = 0; i < distance && i + j + distance < 16; i = i + 1) begin
                    if (i + j == lane_number)
                        partner = i + j + distance;
                    if (i + j + distance == lane_number)
                        partner = i + j;
                end
            end
        end
    endfunction

    // Return 1 where a comparator of two lane states exchanges them
    function exchanges;
        input [1:0] low_state;
        input [1:0] high_state;
        begin
            exchanges = !(low_state == DATA && high_state == DATA) && low_state != LOW && high_state != HIGH;
        end
    endfunction

    // Return the states of all lanes after a layer
    function [31:0] states;
        input integer layer_number;
        integer number;
        integer index;
        integer other;
        reg [31:0] current;
        reg [31:0] updated;
        begin
            for (index = 0; index < 16; index = index + 1) begin
                if (index < PAD)
                    current[2*index +: 2] = LOW;
                else if (index >= 8 + LANES)
                    current[2*index +: 2] = HIGH;
                else
                    current[2*index +: 2] = DATA;
            end
            for (number = 1; number <= layer_number; number = number + 1) begin
                updated = current;
                for (index = 0; index < 16; index = index + 1) begin
                    other = partner(number, index);
                    if (other > index && exchanges(current[2*index +: 2], current[2*other +: 2])) begin
                        updated[2*index +: 2] = current[2*other +: 2];
                        updated[2*other +: 2] = current[2*index +: 2];
                    end
                end
                current = updated;
            end
            states = current;
        end
    endfunction

    // Register every layer
    // A pair is complete only in odd cycles, so the odd layers load then and
    // the even layers in the cycle after.
    generate
        for (layer = 0; layer <= LAYERS; layer = layer + 1) begin : g_layer
            localparam [31:0] STATE = states(layer);

            wire [16*15-1:0] result;
            wire [16*15-1:0] values_out;

            for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
                localparam [1:0] OWN_STATE = STATE[2*lane +: 2];

                if (OWN_STATE == LOW) begin : g_low
                    assign result[lane*15 +: 15] = 15'd0;
                    assign values_out[lane*15 +: 15] = 15'd0;
                end else if (OWN_STATE == HIGH) begin : g_high
                    assign result[lane*15 +: 15] = 15'h7fff;
                    assign values_out[lane*15 +: 15] = 15'h7fff;
                end else begin : g_data
                    if (layer == 0) begin : g_source
                        if (lane < 8) begin : g_first
                            assign result[lane*15 +: 15] = low_values[(lane-PAD)*15 +: 15];
                        end else begin : g_second
                            assign result[lane*15 +: 15] = high_values[(lane-8)*15 +: 15];
                        end
                    end else begin : g_compare
                        localparam OTHER = partner(layer, lane);
                        localparam [31:0] BEFORE = states(layer - 1);

                        wire [14:0] own_value;

                        assign own_value = g_layer[layer-1].values_out[lane*15 +: 15];

                        if (OTHER < 0) begin : g_pass
                            assign result[lane*15 +: 15] = own_value;
                        end else begin : g_node
                            localparam LOWER = (OTHER < lane) ? OTHER : lane;
                            localparam UPPER = (OTHER < lane) ? lane : OTHER;
                            localparam [1:0] LOWER_STATE = BEFORE[2*LOWER +: 2];
                            localparam [1:0] UPPER_STATE = BEFORE[2*UPPER +: 2];

                            wire [14:0] other_value;

                            assign other_value = g_layer[layer-1].values_out[OTHER*15 +: 15];

                            if (LOWER_STATE == DATA && UPPER_STATE == DATA) begin : g_sort
                                if (OTHER > lane) begin : g_min
                                    assign result[lane*15 +: 15] = (own_value < other_value) ? own_value : other_value;
                                end else begin : g_max
                                    assign result[lane*15 +: 15] = (own_value < other_value) ? other_value : own_value;
                                end
                            end else if (exchanges(LOWER_STATE, UPPER_STATE)) begin : g_swap
                                assign result[lane*15 +: 15] = other_value;
                            end else begin : g_keep
                                assign result[lane*15 +: 15] = own_value;
                            end
                        end
                    end

                    if (layer % 2 == 1) begin : g_odd
                        reg [14:0] stage;

                        always @(posedge odd_clk)
                            stage <= result[lane*15 +: 15];

                        assign values_out[lane*15 +: 15] = stage;
                    end else if (layer > 0) begin : g_even
                        reg [14:0] stage;

                        always @(posedge even_clk)
                            stage <= result[lane*15 +: 15];

                        assign values_out[lane*15 +: 15] = stage;
                    end else begin : g_wire
                        assign values_out[lane*15 +: 15] = result[lane*15 +: 15];
                    end
                end
            end
        end
    endgenerate

    assign merged = g_layer[LAYERS].values_out[PAD*15 +: 2*LANES*15];

endmodule
