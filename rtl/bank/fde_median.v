// Median network

module fde_median #(
    parameter WINDOW = 32
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [7:0]   frame_cycle,
    input  wire [119:0] window_group,
    input  wire [4:0]   next_slot,
    input  wire [14:0]  power,
    output reg  [14:0]  median,
    output reg  [14:0]  median_power
);

    localparam MACROS = WINDOW / 8;
    localparam LANES = WINDOW / 4;
    localparam HALF = WINDOW / 2;

    reg  [4:0]          window_slot;
    reg  [LANES-1:0]    oldest;
    reg  [LANES*15-1:0] even_group;
    reg  [HALF*15-1:0]  first_half;
    reg  [14:0]         new_power;

    wire [4:0]          mark_slot;
    wire [1:0]          next_word;
    wire [LANES*15-1:0] group_values;
    wire [LANES*15-1:0] sorted_group;
    wire [HALF*15-1:0]  merged;
    wire [14:0]         top_first;
    wire [14:0]         top_second;
    wire                even_clk;
    wire                odd_clk;
    wire                power_clk;
    wire                half_clk;
    wire                two_clk;
    wire                median_clk;
    wire                power_below_first;
    wire                power_below_second;
    wire                second_below_first;

    genvar macro;
    genvar half;

    // Take the slot of the next frame
    always @(posedge clk) begin
        if (frame_cycle == 8'd252)
            window_slot <= next_slot;
    end

    // Mark the oldest value with 32767 in place of the new power
    // The new power arrives after the window has passed through the sorter,
    // so the marked value sorts to the top and the power is placed by rank
    // at the end. The lane to mark is decoded a cycle ahead of its group.
    // The next frame's first group arrives in cycle 246, before the slot is
    // taken, so its marks come from the schedule's slot in cycles 245 to 252.
    assign mark_slot = (frame_cycle >= 8'd245 && frame_cycle <= 8'd252) ? next_slot : window_slot;
    assign next_word = frame_cycle[1:0] - 2'd1;

    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
            for (half = 0; half < 2; half = half + 1) begin : g_half
                always @(posedge clk)
                    oldest[2*macro+half] <= (mark_slot[4:3] == macro) && (mark_slot[2:1] == next_word) && (mark_slot[0] == half);

                assign group_values[(2*macro+half)*15 +: 15] = oldest[2*macro+half] ? 15'h7fff : window_group[(2*macro+half)*15 +: 15];
            end
        end
    endgenerate

    // Sort each group of the window as it arrives
    fde_median_sort #(
        .LANES (LANES)
    ) u_sort (
        .clk    (clk),
        .values (group_values),
        .sorted (sorted_group)
    );

    // Merge the groups in pairs
    fde_clock_gate u_even_gate (
        .clk       (clk),
        .enable    (!frame_cycle[0]),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
    );

    always @(posedge even_clk)
        even_group <= sorted_group;

    // Load the odd merge layers in odd cycles, when a pair is complete
    fde_clock_gate u_odd_gate (
        .clk       (clk),
        .enable    (frame_cycle[0]),
        .scan_en   (scan_en),
        .gated_clk (odd_clk)
    );

    fde_median_merge #(
        .LANES (LANES)
    ) u_merge (
        .odd_clk     (odd_clk),
        .even_clk    (even_clk),
        .low_values  (even_group),
        .high_values (sorted_group),
        .merged      (merged)
    );

    // Hold the new power and the first half
    fde_clock_gate u_power_gate (
        .clk       (clk),
        .enable    (frame_cycle[1:0] == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    always @(posedge power_clk)
        new_power <= power;

    fde_clock_gate u_half_gate (
        .clk       (clk),
        .enable    (frame_cycle[1:0] == 2'd1),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
    );

    always @(posedge half_clk)
        first_half <= merged;

    // Find the two largest values of the window's lower half
    // The first half leaves the merger in cycle 1 of the four and the second
    // in cycle 3. The selector takes one layer a cycle from there, so the
    // median is placed in cycle 3 of the next four.
    fde_clock_gate u_median_gate (
        .clk       (clk),
        .enable    (frame_cycle[1:0] == 2'd3),
        .scan_en   (scan_en),
        .gated_clk (median_clk)
    );

    fde_clock_gate u_two_gate (
        .clk       (clk),
        .enable    (frame_cycle[1:0] == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (two_clk)
    );

    fde_median_select #(
        .HALF (HALF)
    ) u_select (
        .lower_clk (median_clk),
        .eight_clk (power_clk),
        .four_clk  (half_clk),
        .two_clk   (two_clk),
        .low_half  (first_half),
        .high_half (merged),
        .first     (top_first),
        .second    (top_second)
    );

    // Place the new power between them
    assign power_below_first = (new_power < top_first);
    assign power_below_second = (new_power < top_second);
    assign second_below_first = (top_second < top_first);

    always @(posedge median_clk) begin
        if (second_below_first)
            median <= power_below_second ? top_second : (power_below_first ? new_power : top_first);
        else
            median <= power_below_first ? top_first : (power_below_second ? new_power : top_second);
        median_power <= new_power;
    end

endmodule
