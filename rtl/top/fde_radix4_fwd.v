// Forward radix-4 stage

module fde_radix4_fwd (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire        frame_tick,
    input  wire        reorder_wr_en,
    input  wire [7:0]  reorder_wr_addr,
    input  wire [31:0] reorder_wr_data,
    output wire [15:0] fwd_word_re,
    output wire [15:0] fwd_word_im,
    output wire [3:0]  fwd_load,
    output wire        fwd_valid,
    output wire        fwd_start
);

    // Count value loaded at the first frame tick of an epoch. It reaches 256
    // (read 0 of frame 0) 194 edges later. The SRAM is addressed one count
    // ahead, so that read k of frame f lands at A(128f) + 196 + k, 190 edges
    // after the analysis wrote u[k], and the butterfly gets two stages before
    // the multiplier. The tightest pair is read 3, which takes u[192] one
    // edge after its write.
    localparam [9:0] FIRST_COUNT = 10'd62;

    // Low count byte at each later frame tick, for the schedule check
    localparam [7:0] TICK_COUNT = 8'd61;

    reg         counting;
    reg         reading;
    reg         out_running;
    reg  [9:0]  read_count;
    reg  [7:0]  read_addr;
    reg  [31:0] read_word;
    reg  [7:0]  twiddle_index;

    reg  signed [15:0] hold_a_re;
    reg  signed [15:0] hold_a_im;
    reg  signed [15:0] hold_b_re;
    reg  signed [15:0] hold_b_im;
    reg  signed [15:0] sum_ac_re;
    reg  signed [15:0] sum_ac_im;
    reg  signed [15:0] diff_ac_re;
    reg  signed [15:0] diff_ac_im;
    reg  signed [15:0] sum_bd_re;
    reg  signed [15:0] sum_bd_im;
    reg  signed [15:0] diff_bd_re;
    reg  signed [15:0] diff_bd_im;
    reg  signed [15:0] mult_re;
    reg  signed [15:0] mult_im;

    wire [31:0] read_data;
    wire [1:0]  slot;
    wire [9:0]  read_next;
    wire [7:0]  butterfly_count;
    wire [7:0]  twiddle_step;
    wire [15:0] cos_value;
    wire [15:0] sin_value;

    wire signed [15:0] word_re;
    wire signed [15:0] word_im;
    wire signed [15:0] y0_re;
    wire signed [15:0] y0_im;
    wire signed [15:0] y1_re;
    wire signed [15:0] y1_im;
    wire signed [15:0] y2_re;
    wire signed [15:0] y2_im;
    wire signed [15:0] y3_re;
    wire signed [15:0] y3_im;

    wire hold_a_clk;
    wire hold_b_clk;
    wire sum_ac_clk;
    wire sum_bd_clk;

    // Run the read schedule
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 1'b0;
            reading <= 1'b0;
            out_running <= 1'b0;
            read_count <= 10'd0;
        end else if (restart) begin
            counting <= 1'b0;
            reading <= 1'b0;
            out_running <= 1'b0;
        end else begin
            if (frame_tick && !counting) begin
                counting <= 1'b1;
                read_count <= FIRST_COUNT;
            end else if (counting) begin
                read_count <= read_count + 10'd1;
            end
            if (counting && read_count == 10'd255)
                reading <= 1'b1;
            if (reading && read_count[7:0] == 8'd9)
                out_running <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && frame_tick && counting)
            assert (read_count[7:0] == TICK_COUNT);
    end

    // Read u[n + 64m] as step k = 4n + m of frame f from word rotr(k, 2f + 2)
    assign read_next = read_count + 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_addr <= 8'd0;
        else
            read_addr <= rotate_right(read_next[7:0], {read_next[9:8], 1'b0});
    end

    fde_sram_2p u_reorder (
        .clk     (clk),
        .rd_en   (reading),
        .rd_addr (read_addr),
        .rd_data (read_data),
        .wr_en   (reorder_wr_en),
        .wr_addr (reorder_wr_addr),
        .wr_data (reorder_wr_data),
        .wr_mask (32'hffffffff)
    );

    always @(posedge clk) begin
        read_word <= read_data;
    end

    // Slot of the product that the multiplier takes next: y0, y1, y2, y3
    // at 3, 0, 1, 2. Words A, B, C and D of a butterfly are in read_word at
    // slots 3, 0, 1 and 2.
    assign slot = read_count[1:0] + 2'd1;

    // Form the butterfly in two stages of one addition each. The A register
    // keeps y3 of the previous butterfly from slot 1 to 2.
    assign word_re = read_word[31:16];
    assign word_im = read_word[15:0];

    assign y0_re = half_sum(sum_ac_re, sum_bd_re);
    assign y0_im = half_sum(sum_ac_im, sum_bd_im);
    assign y2_re = half_diff(sum_ac_re, sum_bd_re);
    assign y2_im = half_diff(sum_ac_im, sum_bd_im);
    assign y1_re = half_sum(diff_ac_re, diff_bd_im);
    assign y1_im = half_diff(diff_ac_im, diff_bd_re);
    assign y3_re = half_diff(diff_ac_re, diff_bd_im);
    assign y3_im = half_sum(diff_ac_im, diff_bd_re);

    // Hold A, then y3 of the previous butterfly
    fde_clock_gate u_hold_a_gate (
        .clk       (clk),
        .enable    (slot[0]),
        .scan_en   (scan_en),
        .gated_clk (hold_a_clk)
    );

    always @(posedge hold_a_clk) begin
        if (slot == 2'd3) begin
            hold_a_re <= word_re;
            hold_a_im <= word_im;
        end else begin
            hold_a_re <= y3_re;
            hold_a_im <= y3_im;
        end
    end

    // Hold B
    fde_clock_gate u_hold_b_gate (
        .clk       (clk),
        .enable    (slot == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (hold_b_clk)
    );

    always @(posedge hold_b_clk) begin
        hold_b_re <= word_re;
        hold_b_im <= word_im;
    end

    // Take t0 and t1 with C
    fde_clock_gate u_sum_ac_gate (
        .clk       (clk),
        .enable    (slot == 2'd1),
        .scan_en   (scan_en),
        .gated_clk (sum_ac_clk)
    );

    always @(posedge sum_ac_clk) begin
        sum_ac_re <= half_sum(hold_a_re, word_re);
        sum_ac_im <= half_sum(hold_a_im, word_im);
        diff_ac_re <= half_diff(hold_a_re, word_re);
        diff_ac_im <= half_diff(hold_a_im, word_im);
    end

    // Take t2 and t3 with D
    fde_clock_gate u_sum_bd_gate (
        .clk       (clk),
        .enable    (slot == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (sum_bd_clk)
    );

    always @(posedge sum_bd_clk) begin
        sum_bd_re <= half_sum(hold_b_re, word_re);
        sum_bd_im <= half_sum(hold_b_im, word_im);
        diff_bd_re <= half_diff(hold_b_re, word_re);
        diff_bd_im <= half_diff(hold_b_im, word_im);
    end

    // Feed y0, y1, y2, y3 to the multiplier on consecutive cycles
    always @(posedge clk) begin
        case (slot)
            2'd0: begin
                mult_re <= y1_re;
                mult_im <= y1_im;
            end
            2'd1: begin
                mult_re <= y2_re;
                mult_im <= y2_im;
            end
            2'd2: begin
                mult_re <= hold_a_re;
                mult_im <= hold_a_im;
            end
            default: begin
                mult_re <= y0_re;
                mult_im <= y0_im;
            end
        endcase
    end

    // Step the twiddle index through 0, -n, -2n, -3n. V(-k) equals W(k), so
    // the table needs no negation. Butterfly n is (count - 6) / 4 while its
    // three products are indexed.
    assign butterfly_count = read_count[7:0] - 8'd6;
    assign twiddle_step = 8'd0 - {2'b00, butterfly_count[7:2]};

    always @(posedge clk) begin
        if (slot == 2'd2)
            twiddle_index <= 8'd0;
        else
            twiddle_index <= twiddle_index + twiddle_step;
    end

    fde_twiddle_rom u_twiddle_rom (
        .clk       (clk),
        .index     (twiddle_index),
        .cos_value (cos_value),
        .sin_value (sin_value)
    );

    fde_cmul u_cmul (
        .clk    (clk),
        .enable (1'b1),
        .x_re   (mult_re),
        .x_im   (mult_im),
        .w_re   (cos_value),
        .w_im   (sin_value),
        .out_re (fwd_word_re),
        .out_im (fwd_word_im)
    );

    // Hand z0..z3 to the crossbar as the multiplier delivers them
    assign fwd_load[0] = out_running && slot == 2'd3;
    assign fwd_load[1] = out_running && slot == 2'd0;
    assign fwd_load[2] = out_running && slot == 2'd1;
    assign fwd_load[3] = out_running && slot == 2'd2;
    assign fwd_valid = fwd_load[3];
    assign fwd_start = fwd_valid && read_count[7:2] == 6'd3;

    function [15:0] half_sum;
        input signed [15:0] a;
        input signed [15:0] b;
        reg   signed [16:0] total;
        begin
            total = a + b;
            half_sum = total[16:1];
        end
    endfunction

    function [15:0] half_diff;
        input signed [15:0] a;
        input signed [15:0] b;
        reg   signed [16:0] total;
        begin
            total = a - b;
            half_diff = total[16:1];
        end
    endfunction

    function [7:0] rotate_right;
        input [7:0] value;
        input [2:0] amount;
        begin
            rotate_right = (value >> amount) | (value << (4'd8 - amount));
        end
    endfunction

endmodule
