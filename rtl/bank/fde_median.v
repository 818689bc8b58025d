// Median network

module fde_median #(
    parameter WINDOW = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   frame_cycle,
    input  wire [479:0] window_values,
    input  wire [14:0]  power,
    input  wire [4:0]   slot,
    output wire [14:0]  median,
    output reg  [14:0]  median_power
);

    // Batcher odd-even merge sort of 32 inputs, pruned to the lower median
    localparam INPUTS = 32;
    localparam LAYERS = 15;
    localparam RANK = INPUTS / 2 - 1;
    localparam FIRST_CUT = 2;
    localparam SECOND_CUT = 14;

    wire        network_clk;
    wire        network_enable;

    wire [INPUTS*15-1:0] network_inputs;

    reg  [14:0] stage_one [0:INPUTS-1];
    reg  [14:0] stage_two [0:INPUTS-1];
    reg  [14:0] stage_one_power;
    reg  [1:0]  network_wait;

    wire [INPUTS*15-1:0] stage_one_bits;
    wire [INPUTS*15-1:0] stage_two_bits;

    genvar layer;
    genvar lane;

    // Layer l belongs to merge size p and distance k
    function integer merge_size;
        input integer layer_number;
        integer p;
        integer k;
        integer count;
        begin
            merge_size = 0;
            count = 0;
            for (p = 1; p < INPUTS; p = p * 2) begin
                for (k = p; k >= 1; k = k / 2) begin
                    count = count + 1;
                    if (count == layer_number)
                        merge_size = p;
                end
            end
        end
    endfunction

    function integer distance;
        input integer layer_number;
        integer p;
        integer k;
        integer count;
        begin
            distance = 0;
            count = 0;
            for (p = 1; p < INPUTS; p = p * 2) begin
                for (k = p; k >= 1; k = k / 2) begin
                    count = count + 1;
                    if (count == layer_number)
                        distance = k;
                end
            end
        end
    endfunction

    // Return the wire compared with this one in a layer, or -1
    function integer partner;
        input integer layer_number;
        input integer wire_number;
        integer p;
        integer k;
        integer i;
        integer j;
        begin
            partner = -1;
            p = merge_size(layer_number);
            k = distance(layer_number);
            for (j = k % p; j < INPUTS - k; j = j + 2 * k) begin
                for (i = 0; i < k && i + j + k < INPUTS; i = i + 1) begin
                    if ((i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
                        if (i + j == wire_number)
                            partner = i + j + k;
                        if (i + j + k == wire_number)
                            partner = i + j;
                    end
                end
            end
        end
    endfunction

    // Return 1 where a wire's value after a layer still reaches the median
    function needed;
        input integer layer_number;
        input integer wire_number;
        integer later;
        integer index;
        integer other;
        reg [INPUTS-1:0] live;
        reg [INPUTS-1:0] earlier;
        begin
            live = 0;
            live[RANK] = 1'b1;
            for (later = LAYERS; later > layer_number; later = later - 1) begin
                earlier = live;
                for (index = 0; index < INPUTS; index = index + 1) begin
                    other = partner(later, index);
                    if (other >= 0 && live[other])
                        earlier[index] = 1'b1;
                end
                live = earlier;
            end
            needed = live[wire_number];
        end
    endfunction

    // Advance the network once every four cycles. The counter also holds
    // the enable off for three cycles after each use, because the frame
    // counter can jump when an epoch starts and the paths between the two
    // register stages are timed as four-cycle multicycle paths.
    assign network_enable = (frame_cycle[1:0] == 2'd0) && (network_wait == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            network_wait <= 2'd3;
        else if (network_enable)
            network_wait <= 2'd3;
        else if (network_wait != 2'd0)
            network_wait <= network_wait - 2'd1;
    end

    fde_clock_gate u_gate (
        .clk       (clk),
        .enable    (network_enable),
        .scan_en   (scan_en),
        .gated_clk (network_clk)
    );

    // Put the new power into the oldest slot and pad short windows. Values
    // are 15 bits wide because no log power exceeds 32767, so 32767 serves as
    // the high pad in place of 65535 and leaves the lower median unchanged.
    generate
        for (lane = 0; lane < INPUTS; lane = lane + 1) begin : g_input
            if (lane < WINDOW) begin : g_window
                assign network_inputs[lane*15 +: 15] = (slot == lane) ? power : window_values[lane*15 +: 15];
            end else if ((lane - WINDOW) % 2 == 0) begin : g_low
                assign network_inputs[lane*15 +: 15] = 15'h0000;
            end else begin : g_high
                assign network_inputs[lane*15 +: 15] = 15'h7fff;
            end
        end
    endgenerate

    // Build the layers that feed the median
    // Give each layer its own vectors, read only by the next layer. A single
    // array for all layers forms a loop between variables, which the
    // simulator settles by iterating every cycle.
    generate
        for (layer = 0; layer <= LAYERS; layer = layer + 1) begin : g_layer
            wire [INPUTS*15-1:0] sorted;
            wire [INPUTS*15-1:0] values;

            if (layer == 0) begin : g_source
                assign sorted = network_inputs;
            end

            for (lane = 0; lane < INPUTS; lane = lane + 1) begin : g_lane
                if (!needed(layer, lane) && layer == FIRST_CUT) begin : g_first_unused
                    assign stage_one_bits[lane*15 +: 15] = 15'd0;
                end

                if (!needed(layer, lane) && layer == SECOND_CUT) begin : g_second_unused
                    assign stage_two_bits[lane*15 +: 15] = 15'd0;
                end

                if (needed(layer, lane)) begin : g_live
                    if (layer == FIRST_CUT) begin : g_first
                        always @(posedge network_clk)
                            stage_one[lane] <= sorted[lane*15 +: 15];

                        assign values[lane*15 +: 15] = stage_one[lane];
                        assign stage_one_bits[lane*15 +: 15] = stage_one[lane];
                    end else if (layer == SECOND_CUT) begin : g_second
                        always @(posedge network_clk)
                            stage_two[lane] <= sorted[lane*15 +: 15];

                        assign values[lane*15 +: 15] = stage_two[lane];
                        assign stage_two_bits[lane*15 +: 15] = stage_two[lane];
                    end else begin : g_wire
                        assign values[lane*15 +: 15] = sorted[lane*15 +: 15];
                    end

                    if (layer > 0) begin : g_node
                        localparam OTHER = partner(layer, lane);

                        wire [14:0] own_value;

                        assign own_value = g_layer[layer-1].values[lane*15 +: 15];

                        if (OTHER < 0) begin : g_pass
                            assign sorted[lane*15 +: 15] = own_value;
                        end else begin : g_compare
                            wire [14:0] other_value;

                            assign other_value = g_layer[layer-1].values[OTHER*15 +: 15];

                            if (OTHER > lane) begin : g_min
                                assign sorted[lane*15 +: 15] = (own_value < other_value) ? own_value : other_value;
                            end else begin : g_max
                                assign sorted[lane*15 +: 15] = (own_value < other_value) ? other_value : own_value;
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    assign median = g_layer[LAYERS].sorted[RANK*15 +: 15];

    // Carry the new power beside the network
    always @(posedge network_clk) begin
        stage_one_power <= power;
        median_power <= stage_one_power;
    end

    // Check the conditions of the four-cycle multicycle paths from stage_one
    // to stage_two: enables at least four cycles apart, and both stages
    // change only at an edge that their enable opened.
    assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        network_enable |-> !$past(network_enable, 1) && !$past(network_enable, 2) && !$past(network_enable, 3));

    assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        !network_enable |=> $stable(stage_one_bits) && $stable(stage_one_power));

    assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        !network_enable |=> $stable(stage_two_bits) && $stable(median_power));

endmodule
