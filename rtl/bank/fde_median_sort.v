// Median group sorter

module fde_median_sort #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire [LANES*15-1:0] values,
    output wire [LANES*15-1:0] sorted
);

    // Batcher odd-even merge sort of eight lanes in six layers. A group of
    // fewer lanes uses the same layers, as if the missing lanes held 32767:
    // such lanes never move, so every comparator that touches one is left
    // out and the depth stays the same for every window.
    localparam LAYERS = 6;

    genvar layer;
    genvar lane;

    // Return the lane compared with this one in a layer, or -1
    function integer partner;
        input integer layer_number;
        input integer lane_number;
        integer size;
        integer distance;
        integer i;
        integer j;
        begin
            size = (layer_number == 1) ? 1 : (layer_number <= 3) ? 2 : 4;
            distance = (layer_number == 2 || layer_number == 5) ? 2 : (layer_number == 4) ? 4 : 1;
            partner = -1;
            for (j = distance % size; j < 8 - distance; j = j + 2 * distance) begin
                for (i = 0; i < distance && i + j + distance < 8; i = i + 1) begin
                    if ((i + j) / (2 * size) == (i + j + distance) / (2 * size)) begin
                        if (i + j == lane_number)
                            partner = i + j + distance;
                        if (i + j + distance == lane_number)
                            partner = i + j;
                    end
                end
            end
        end
    endfunction

    // Register every layer
    generate
        for (layer = 0; layer <= LAYERS; layer = layer + 1) begin : g_layer
            wire [LANES*15-1:0] result;
            wire [LANES*15-1:0] values_out;

            if (layer == 0) begin : g_source
                assign result = values;
            end else begin : g_compare
                for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                    localparam OTHER = partner(layer, lane);

                    wire [14:0] own_value;

                    assign own_value = g_layer[layer-1].values_out[lane*15 +: 15];

                    if (OTHER < 0 || OTHER >= LANES) begin : g_pass
                        assign result[lane*15 +: 15] = own_value;
                    end else begin : g_node
                        wire [14:0] other_value;

                        assign other_value = g_layer[layer-1].values_out[OTHER*15 +: 15];

                        if (OTHER > lane) begin : g_min
                            assign result[lane*15 +: 15] = (own_value < other_value) ? own_value : other_value;
                        end else begin : g_max
                            assign result[lane*15 +: 15] = (own_value < other_value) ? other_value : own_value;
                        end
                    end
                end
            end

            if (layer > 0) begin : g_stage
                reg [LANES*15-1:0] stage;

                always @(posedge clk)
                    stage <= result;

                assign values_out = stage;
            end else begin : g_wire
                assign values_out = result;
            end
        end
    endgenerate

    assign sorted = g_layer[LAYERS].values_out;

endmodule
