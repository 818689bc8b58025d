// Mask unit

module fde_mask #(
    // Forward start F - A(128f) and the bank latencies
    parameter TAU_F = 210,
    parameter D_FLAG = 266,
    parameter D_BWD = 276
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       restart,
    input  wire       epoch_active,
    input  wire       flag_valid,
    input  wire [3:0] flag,
    input  wire       mask_enable,
    output reg        mask_valid,
    output reg  [3:0] mask
);

    // M - A(128f). Four frames of flags set the least value. The first
    // inverse write comes at M + D_BWD + 9 and must be at most 255 edges
    // before the synthesis reads it at A(128f) + 1,660, so M is raised in
    // whole flag slots where needed.
    localparam FOUR_FRAMES = TAU_F + D_FLAG + 520;
    localparam REORDER_LIMIT = 1660 - 255 - 9 - D_BWD;
    localparam TAU_M = (REORDER_LIMIT > FOUR_FRAMES) ? FOUR_FRAMES + 4 * ((REORDER_LIMIT - FOUR_FRAMES + 3) / 4) : FOUR_FRAMES;

    // Flag slots stored beyond the four frames
    localparam EXTRA_SLOTS = (TAU_M - FOUR_FRAMES) / 4;

    // Depths of frames f + 1, f and f - 1 for the mask of frame f, counted
    // at the edge that shifts in flag 64f + 129 + EXTRA_SLOTS + i
    localparam NEXT = 64 + EXTRA_SLOTS;
    localparam THIS = 128 + EXTRA_SLOTS;
    localparam PREVIOUS = 192 + EXTRA_SLOTS;

    // Keep each bank's flags to its deepest tap. Bank 0 is also read at bin
    // q + 1 and bank 3 at bin q - 1, up to 63 and 32 slots further back.
    localparam LENGTH0 = PREVIOUS + 64;
    localparam LENGTH1 = PREVIOUS + 1;
    localparam LENGTH3 = PREVIOUS + 33;

    localparam FIRST_MASK = 129 + EXTRA_SLOTS;
    localparam SECOND_FRAME = 193 + EXTRA_SLOTS;

    reg  [LENGTH0-1:0] history0;
    reg  [LENGTH1-1:0] history1;
    reg  [LENGTH1-1:0] history2;
    reg  [LENGTH3-1:0] history3;

    reg  [8:0] flag_count;
    reg  [5:0] mask_index;
    reg        frame_enable;

    reg  [2:0] below;
    reg  [2:0] above;

    wire       shift;
    wire       store_clk;
    wire       send;
    wire       previous_valid;
    wire       enable;
    wire [3:0] centre;
    wire       below_any;
    wire       above_any;
    wire [3:0] widened;

    // Shift in one flag of each bank every four cycles
    assign shift = flag_valid && epoch_active && !restart;

    fde_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (shift),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    always @(posedge store_clk) begin
        history0 <= {history0[LENGTH0-2:0], flag[0]};
        history1 <= {history1[LENGTH1-2:0], flag[1]};
        history2 <= {history2[LENGTH1-2:0], flag[2]};
        history3 <= {history3[LENGTH3-2:0], flag[3]};
    end

    // Count flags and masks in the epoch
    assign send = shift && (flag_count >= FIRST_MASK);
    assign previous_valid = (flag_count >= SECOND_FRAME);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_count <= 9'd0;
            mask_index <= 6'd0;
        end else if (restart || !epoch_active) begin
            flag_count <= 9'd0;
            mask_index <= 6'd0;
        end else begin
            if (shift && flag_count != SECOND_FRAME)
                flag_count <= flag_count + 9'd1;
            if (send)
                mask_index <= mask_index + 6'd1;
        end
    end

    // Take the mask enable with the first mask of a frame
    assign enable = (mask_index == 6'd0) ? mask_enable : frame_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_enable <= 1'b1;
        else if (send && mask_index == 6'd0)
            frame_enable <= mask_enable;
    end

    // Pick bank 3 at bin q - 1. Its emission index is i with the highest set
    // bit cleared and all bits above it set.
    always @(*) begin
        if (mask_index[5])
            below = {history3[NEXT + 32], history3[THIS + 32], history3[PREVIOUS + 32]};
        else if (mask_index[4])
            below = {history3[NEXT - 16], history3[THIS - 16], history3[PREVIOUS - 16]};
        else if (mask_index[3])
            below = {history3[NEXT - 40], history3[THIS - 40], history3[PREVIOUS - 40]};
        else if (mask_index[2])
            below = {history3[NEXT - 52], history3[THIS - 52], history3[PREVIOUS - 52]};
        else if (mask_index[1])
            below = {history3[NEXT - 58], history3[THIS - 58], history3[PREVIOUS - 58]};
        else if (mask_index[0])
            below = {history3[NEXT - 61], history3[THIS - 61], history3[PREVIOUS - 61]};
        else
            below = {history3[NEXT - 63], history3[THIS - 63], history3[PREVIOUS - 63]};
    end

    // Pick bank 0 at bin q + 1. Its emission index is i with the highest
    // clear bit set and all bits above it cleared.
    always @(*) begin
        if (!mask_index[5])
            above = {history0[NEXT - 32], history0[THIS - 32], history0[PREVIOUS - 32]};
        else if (!mask_index[4])
            above = {history0[NEXT + 16], history0[THIS + 16], history0[PREVIOUS + 16]};
        else if (!mask_index[3])
            above = {history0[NEXT + 40], history0[THIS + 40], history0[PREVIOUS + 40]};
        else if (!mask_index[2])
            above = {history0[NEXT + 52], history0[THIS + 52], history0[PREVIOUS + 52]};
        else if (!mask_index[1])
            above = {history0[NEXT + 58], history0[THIS + 58], history0[PREVIOUS + 58]};
        else if (!mask_index[0])
            above = {history0[NEXT + 61], history0[THIS + 61], history0[PREVIOUS + 61]};
        else
            above = {history0[NEXT + 63], history0[THIS + 63], history0[PREVIOUS + 63]};
    end

    // Widen over three frames, then over neighbouring subbands
    assign centre = {history3[NEXT], history2[NEXT], history1[NEXT], history0[NEXT]}
                  | {history3[THIS], history2[THIS], history1[THIS], history0[THIS]}
                  | ({history3[PREVIOUS], history2[PREVIOUS], history1[PREVIOUS], history0[PREVIOUS]} & {4{previous_valid}});
    assign below_any = below[2] || below[1] || (below[0] && previous_valid);
    assign above_any = above[2] || above[1] || (above[0] && previous_valid);

    assign widened[0] = below_any || centre[0] || centre[1];
    assign widened[1] = centre[0] || centre[1] || centre[2];
    assign widened[2] = centre[1] || centre[2] || centre[3];
    assign widened[3] = centre[2] || centre[3] || above_any;

    // Register the mask for the crossbar
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_valid <= 1'b0;
            mask <= 4'd0;
        end else begin
            mask_valid <= send;
            mask <= widened & {4{send && enable}};
        end
    end

endmodule
