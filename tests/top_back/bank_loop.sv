// Bank loop emulator for the backward path bench

`timescale 1ps/1ps

// Plays the flag and bwd ports of all four banks from the model's traces, as
// the bank output registers would hold them. Flags of frame f leave at
// A(128f) + TAU_F + D_FLAG + 4i, and the inverse words of frame f leave
// D_BWD edges after the first mask of frame f reached the bank input
// register. Every mask at the bank input register is checked against the
// trace and against its expected edge.
module bank_loop #(
    parameter int TAU_F = 210,
    parameter int D_FLAG = 352,
    parameter int D_BWD = 320,
    parameter int TAU_M = 1082
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_tick,
    input  logic        restart_command,
    input  logic        mask_valid,
    input  logic [3:0]  mask,
    input  logic        mask_enable,
    output logic        flag_valid,
    output logic [3:0]  flag,
    output logic        bwd_valid,
    output logic        bwd_start,
    output logic [15:0] bwd_re [0:3],
    output logic [15:0] bwd_im [0:3]
);

    localparam int MAX_FRAMES = 64;
    localparam int MAX_WORDS = 64 * MAX_FRAMES;

    logic        flag_trace [0:3][0:MAX_WORDS-1];
    logic        mask_trace [0:3][0:MAX_WORDS-1];
    logic [31:0] bwd_trace [0:3][0:MAX_WORDS-1];

    string  trace_dir;
    int     frames_in_trace;
    bit     poke_after_reset;

    longint now;
    longint frame_edge [0:MAX_FRAMES-1];
    longint mask_edge [0:MAX_FRAMES-1];
    int     frame_count;
    int     mask_count;
    longint last_mask_edge;
    logic [1:0] enable_history;
    logic   frame_enable;
    logic   reset_seen;
    int     poke_cycles;

    int     errors;
    int     masks_checked;
    int     words_sent;

    // Load the traces
    initial begin
        if (!$value$plusargs("trace=%s", trace_dir))
            trace_dir = "trace";
        if (!$value$plusargs("frames=%d", frames_in_trace))
            frames_in_trace = 8;
        poke_after_reset = $test$plusargs("poke_after_reset");
        for (int r = 0; r < 4; r++) begin
            $readmemh($sformatf("%s/bank%0d_flag.hex", trace_dir, r), flag_trace[r]);
            $readmemh($sformatf("%s/bank%0d_mask.hex", trace_dir, r), mask_trace[r]);
            $readmemh($sformatf("%s/bank%0d_bwd.hex", trace_dir, r), bwd_trace[r]);
        end
        frame_count = 0;
        mask_count = 0;
        errors = 0;
        masks_checked = 0;
        words_sent = 0;
        reset_seen = 1'b0;
        poke_cycles = 0;
    end

    // Check one mask as the bank input register takes it
    task automatic take_mask();
        int frame;
        int i;
        logic [3:0] expected;
        frame = mask_count / 64;
        i = mask_count % 64;
        if (i == 0) begin
            frame_enable = enable_history[1];
            if (frame < MAX_FRAMES)
                mask_edge[frame] = now;
            if (frame >= frame_count || now != frame_edge[frame] + TAU_M) begin
                $display("bank_loop: first mask of frame %0d at edge %0d, expected A(128f) + %0d", frame, now, TAU_M);
                errors++;
            end
            if (now - frame_edge[frame] - TAU_F < D_FLAG + 520 || now - frame_edge[frame] - TAU_F > 1020) begin
                $display("bank_loop: M - F = %0d for frame %0d is outside %0d to 1020", now - frame_edge[frame] - TAU_F, frame, D_FLAG + 520);
                errors++;
            end
        end else if (now != last_mask_edge + 4) begin
            $display("bank_loop: mask %0d of frame %0d comes %0d edges after the previous", i, frame, now - last_mask_edge);
            errors++;
        end
        if (frame + 1 < frames_in_trace) begin
            for (int r = 0; r < 4; r++)
                expected[r] = mask_trace[r][64 * frame + i] && frame_enable;
            if (mask !== expected) begin
                $display("bank_loop: mask %0d of frame %0d is %b, model %b", i, frame, mask, expected);
                errors++;
            end
            masks_checked++;
        end
        last_mask_edge = now;
        mask_count++;
    endtask

    // Load the output registers for this edge
    task automatic play_outputs();
        longint offset;
        flag_valid <= 1'b0;
        flag <= $urandom;
        bwd_valid <= 1'b0;
        bwd_start <= 1'b0;
        for (int r = 0; r < 4; r++) begin
            bwd_re[r] <= $urandom;
            bwd_im[r] <= $urandom;
        end
        for (int f = 0; f < frame_count && f < MAX_FRAMES; f++) begin
            offset = now - frame_edge[f] - TAU_F - D_FLAG;
            if (offset >= 0 && offset < 256 && offset % 4 == 0) begin
                flag_valid <= 1'b1;
                for (int r = 0; r < 4; r++)
                    flag[r] <= (f < frames_in_trace) ? flag_trace[r][64 * f + offset / 4] : 1'b0;
            end
        end
        for (int f = 0; f < MAX_FRAMES && 64 * f < mask_count; f++) begin
            offset = now - mask_edge[f] - D_BWD;
            if (offset >= 0 && offset < 256 && offset % 4 == 0) begin
                bwd_valid <= 1'b1;
                bwd_start <= offset == 0;
                for (int r = 0; r < 4; r++) begin
                    bwd_re[r] <= (f < frames_in_trace) ? bwd_trace[r][64 * f + offset / 4][31:16] : 16'd0;
                    bwd_im[r] <= (f < frames_in_trace) ? bwd_trace[r][64 * f + offset / 4][15:0] : 16'd0;
                end
                words_sent++;
            end
        end
    endtask

    // Drop every frame in flight
    task automatic drop_frames();
        frame_count = 0;
        mask_count = 0;
    endtask

    // The bench advances edge_index with a nonblocking assignment, so every
    // process at an edge still reads the number of the edge before.
    always @(posedge clk or negedge rst_n) begin
        now = tb.edge_index + 1;
        if (!rst_n) begin
            drop_frames();
            reset_seen = 1'b1;
            poke_cycles = 0;
            flag_valid <= 1'b0;
            bwd_valid <= 1'b0;
            bwd_start <= 1'b0;
        end else begin
            enable_history <= {enable_history[0], mask_enable};

            // A frame tick in this cycle marks the edge before as A(128f)
            if (frame_tick && frame_count < MAX_FRAMES) begin
                frame_edge[frame_count] = now - 1;
                frame_count++;
            end

            // A mask that comes with the restart word belongs to the old
            // epoch, and the bank drops it with the frames in flight
            if (restart_command)
                drop_frames();
            else if (mask_valid)
                take_mask();

            play_outputs();

            // Offer stale flags and words just after a reset, which the top
            // must ignore
            if (poke_after_reset && reset_seen && poke_cycles < 6) begin
                flag_valid <= 1'b1;
                flag <= 4'hf;
                bwd_valid <= 1'b1;
                bwd_start <= 1'b1;
                poke_cycles++;
                if (poke_cycles == 6)
                    reset_seen = 1'b0;
            end
        end
    end

endmodule
