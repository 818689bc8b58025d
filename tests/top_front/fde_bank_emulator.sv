// Bank emulator for the top-level unit benches

`timescale 1ps/1ps

// Plays the ports of one fde_bank from the model's traces. It checks every
// forward word and mask that reaches its input registers, and answers each
// frame with flags D_flag edges and inverse words D_bwd edges later. The
// bank number is taken from the last character of the instance name.
module fde_bank #(
    parameter WINDOW = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        fwd_valid,
    input  wire        fwd_start,
    input  wire [15:0] fwd_re,
    input  wire [15:0] fwd_im,
    output reg         flag_valid,
    output reg         flag,
    input  wire        mask_valid,
    input  wire        mask,
    output reg         bwd_valid,
    output reg         bwd_start,
    output reg  [15:0] bwd_re,
    output reg  [15:0] bwd_im,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire [7:0]  ring_in,
    output wire [7:0]  ring_out,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    localparam MAX_FRAMES = 64;
    localparam MAX_WORDS = 64 * MAX_FRAMES;

    int bank;
    int flag_delay;
    int bwd_delay;
    int frames_in_trace;

    logic [31:0] fwd_expected [0:MAX_WORDS-1];
    logic        flag_trace [0:MAX_WORDS-1];
    logic        mask_trace [0:MAX_WORDS-1];
    logic [31:0] bwd_trace [0:MAX_WORDS-1];

    // Input registers, as the bank has them
    logic        fwd_valid_in;
    logic        fwd_start_in;
    logic [31:0] fwd_word_in;
    logic        mask_valid_in;
    logic        mask_in;

    longint edge_now;
    longint frame_edge [0:MAX_FRAMES-1];
    longint mask_edge [0:MAX_FRAMES-1];
    int     frame_count;
    int     word_count;
    longint last_word_edge;
    int     mask_count;
    int     errors;
    int     words_checked;
    int     masks_checked;
    int     restarts_seen;

    string  path;
    string  trace_dir;

    assign ring_out = ring_in;
    assign scan_out = scan_in;

    // Load the traces
    initial begin
        path = $sformatf("%m");
        bank = path.getc(path.len() - 1) - "0";
        if (!$value$plusargs("trace=%s", trace_dir))
            trace_dir = "trace";
        if (!$value$plusargs("d_flag=%d", flag_delay))
            flag_delay = 300;
        if (!$value$plusargs("d_bwd=%d", bwd_delay))
            bwd_delay = 280;
        if (!$value$plusargs("frames=%d", frames_in_trace))
            frames_in_trace = 8;
        $readmemh($sformatf("%s/bank%0d_fwd.hex", trace_dir, bank), fwd_expected);
        $readmemh($sformatf("%s/bank%0d_flag.hex", trace_dir, bank), flag_trace);
        $readmemh($sformatf("%s/bank%0d_mask.hex", trace_dir, bank), mask_trace);
        $readmemh($sformatf("%s/bank%0d_bwd.hex", trace_dir, bank), bwd_trace);
        edge_now = 0;
        frame_count = 0;
        word_count = 0;
        mask_count = 0;
        errors = 0;
        words_checked = 0;
        masks_checked = 0;
        restarts_seen = 0;
        flag_valid = 1'b0;
        flag = 1'b0;
        bwd_valid = 1'b0;
        bwd_start = 1'b0;
        bwd_re = 16'd0;
        bwd_im = 16'd0;
    end

    // Check one forward word as it enters the input register
    task automatic take_word();
        int frame;
        int n;
        frame = word_count / 64;
        n = word_count % 64;
        if (fwd_start != (n == 0)) begin
            $display("bank%0d: edge %0d word %0d of frame %0d has fwd_start %b", bank, edge_now, n, frame, fwd_start);
            errors++;
        end
        if (n == 0) begin
            if (frame < MAX_FRAMES)
                frame_edge[frame] = edge_now;
            if (edge_now != tb.frame_edge(frame) + tb.TAU_F) begin
                $display("bank%0d: frame %0d starts at edge %0d, expected A(128f) + %0d = %0d", bank, frame, edge_now, tb.TAU_F, tb.frame_edge(frame) + tb.TAU_F);
                errors++;
            end
        end else if (edge_now != last_word_edge + 4) begin
            $display("bank%0d: word %0d of frame %0d comes %0d edges after the previous", bank, n, frame, edge_now - last_word_edge);
            errors++;
        end
        if (frame < frames_in_trace) begin
            if ({fwd_re, fwd_im} !== fwd_expected[word_count]) begin
                $display("bank%0d: frame %0d z[%0d] = %h, model %h", bank, frame, n, {fwd_re, fwd_im}, fwd_expected[word_count]);
                errors++;
            end
            words_checked++;
        end
        last_word_edge = edge_now;
        word_count++;
    endtask

    // Play flags and inverse words on their schedule
    task automatic play_outputs();
        int frame;
        longint offset;
        flag_valid <= 1'b0;
        flag <= 1'b0;
        bwd_valid <= 1'b0;
        bwd_start <= 1'b0;
        for (frame = 0; frame < frame_count && frame < MAX_FRAMES; frame++) begin
            offset = edge_now - frame_edge[frame] - flag_delay;
            if (offset >= 0 && offset < 256 && offset % 4 == 0) begin
                flag_valid <= 1'b1;
                flag <= frame < frames_in_trace ? flag_trace[64 * frame + offset / 4] : 1'b0;
            end
        end
        for (frame = 0; frame < mask_count / 64 + 1 && frame < MAX_FRAMES; frame++) begin
            if (64 * frame < mask_count) begin
                offset = edge_now - mask_edge[frame] - bwd_delay;
                if (offset >= 0 && offset < 256 && offset % 4 == 0) begin
                    bwd_valid <= 1'b1;
                    bwd_start <= offset == 0;
                    bwd_re <= frame < frames_in_trace ? bwd_trace[64 * frame + offset / 4][31:16] : 16'd0;
                    bwd_im <= frame < frames_in_trace ? bwd_trace[64 * frame + offset / 4][15:0] : 16'd0;
                end
            end
        end
    endtask

    // The bench advances edge_index with a nonblocking assignment, so every
    // process at an edge still reads the number of the edge before.
    always @(posedge clk or negedge rst_n) begin
        edge_now = tb.edge_index + 1;
        if (!rst_n) begin
            fwd_valid_in <= 1'b0;
            fwd_start_in <= 1'b0;
            mask_valid_in <= 1'b0;
            frame_count = 0;
            word_count = 0;
            mask_count = 0;
            flag_valid <= 1'b0;
            bwd_valid <= 1'b0;
            bwd_start <= 1'b0;
        end else begin
            fwd_valid_in <= fwd_valid;
            fwd_start_in <= fwd_start;
            fwd_word_in <= {fwd_re, fwd_im};
            mask_valid_in <= mask_valid;
            mask_in <= mask;

            // Restart command
            if (fwd_start && !fwd_valid) begin
                restarts_seen++;
                frame_count = 0;
                word_count = 0;
                mask_count = 0;
            end

            if (fwd_valid) begin
                take_word();
                if (word_count % 64 == 1)
                    frame_count++;
            end

            // Check each mask against the trace. The last frame of the trace
            // is left out, because its mask needs flags of a frame that the
            // emulator does not have.
            if (mask_valid) begin
                if (mask_count % 64 == 0 && mask_count / 64 < MAX_FRAMES) begin
                    mask_edge[mask_count / 64] = edge_now;
                    if (mask_count / 64 < frame_count && (edge_now - frame_edge[mask_count / 64] < flag_delay + 520 || edge_now - frame_edge[mask_count / 64] > 1020)) begin
                        $display("bank%0d: first mask of frame %0d at F + %0d, outside D_flag + 520 to 1020", bank, mask_count / 64, edge_now - frame_edge[mask_count / 64]);
                        errors++;
                    end
                end
                if (mask_count / 64 < frames_in_trace - 1) begin
                    if (mask !== mask_trace[mask_count]) begin
                        $display("bank%0d: mask %0d of frame %0d is %b, model %b", bank, mask_count % 64, mask_count / 64, mask, mask_trace[mask_count]);
                        errors++;
                    end
                    masks_checked++;
                end
                mask_count++;
            end

            play_outputs();
        end
    end

endmodule
