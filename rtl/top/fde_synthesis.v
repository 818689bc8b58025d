// Synthesis and overlap-add

module fde_synthesis (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        frame_tick,
    output reg         reorder_read,
    output reg  [7:0]  reorder_address,
    input  wire [31:0] reorder_data,
    output reg         cor_valid,
    output reg  [11:0] cor_i,
    output reg  [11:0] cor_q
);

    // Cycle count after A(128(f + 6)) at which read k = 0 of frame f is
    // addressed: 1,664 - 6 x 256 - 5 pipeline stages - 1.
    localparam [7:0] READ_START = 8'd122;

    // Read position while the schedule is held in reset
    localparam [10:0] POSITION_RESET = {3'd0, 8'd0 - READ_START};

    reg  [7:0]  count;
    reg         sweeping;
    reg  [2:0]  ticks;
    reg         running;
    reg  [2:0]  frame;
    reg  [3:0]  running_delay;
    reg         outputs_on;
    reg  [7:0]  window_phase;
    reg  [1:0]  output_macro;

    reg  [31:0] sample;

    reg  [3:0]  overlap_read;
    reg  [7:0]  overlap_read_address;
    reg  [3:0]  overlap_write;
    reg  [7:0]  overlap_write_address;

    wire [7:0]  count_next;
    wire        running_next;
    wire [2:0]  frame_next;
    wire [10:0] position_next;
    wire [7:0]  read_index;
    wire [10:0] stage1;
    wire [10:0] stage4;
    wire [10:0] stage5;
    wire [3:0]  read_skip;
    wire [3:0]  write_skip;
    wire [15:0] tap [0:3];
    wire [31:0] result [0:3];
    wire [31:0] overlap_data [0:3];
    wire [7:0]  read_word;
    wire [7:0]  read_overlap_word;
    wire [7:0]  write_overlap_word;
    wire [31:0] finished;
    wire [11:0] rounded_i;
    wire [11:0] rounded_q;

    // Follow the frame schedule. The count also addresses the sweep, which
    // ends before the first frame tick of the epoch can come.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 8'd0;
        else if (restart)
            count <= 8'd0;
        else if (frame_tick)
            count <= 8'd1;
        else
            count <= count + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            ticks <= 3'd0;
            running <= 1'b0;
            frame <= 3'd0;
            running_delay <= 4'd0;
            outputs_on <= 1'b0;
        end else if (restart) begin
            sweeping <= 1'b1;
            ticks <= 3'd0;
            running <= 1'b0;
            frame <= 3'd0;
            running_delay <= 4'd0;
            outputs_on <= 1'b0;
        end else begin
            if (count == 8'd255)
                sweeping <= 1'b0;
            if (frame_tick && ticks != 3'd7)
                ticks <= ticks + 3'd1;
            if (ticks == 3'd7 && count == READ_START - 8'd1)
                running <= 1'b1;
            if (running && read_index == 8'd255)
                frame <= frame + 3'd1;
            running_delay <= {running_delay[2:0], running};
            if (running && frame == 3'd7 && read_index == 8'd4)
                outputs_on <= 1'b1;
        end
    end

    // Index k of the read addressed in this cycle, and of the reads that
    // are one to five stages further on, with their frame numbers
    assign read_index = count - READ_START;
    assign stage1 = {frame, read_index} - 11'd1;
    assign stage4 = {frame, read_index} - 11'd4;
    assign stage5 = {frame, read_index} - 11'd5;

    // Read y[p] in the order p = 0, 128, 1, 129, ... from the word that the
    // inverse stage rotated by f + 1
    assign read_word = rotate(read_index, frame + 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reorder_read <= 1'b0;
            reorder_address <= 8'd0;
        end else begin
            reorder_read <= running && !restart;
            reorder_address <= read_word;
        end
    end

    always @(posedge clk) begin
        sample <= reorder_data;
    end

    // Schedule of the next cycle, from which the window controls are
    // registered one cycle ahead of their use
    assign count_next = restart ? 8'd0 : frame_tick ? 8'd1 : count + 8'd1;
    assign running_next = !restart && (running || (ticks == 3'd7 && count == READ_START - 8'd1));
    assign frame_next = restart ? 3'd0 : (running && read_index == 8'd255) ? frame + 3'd1 : frame;
    assign position_next = {frame_next, count_next - READ_START};

    // Window taps h[p + 256t] for p = k / 2 + 128 (k mod 2), looked up while
    // read k is one stage on. Hold the address while no frame is read, so
    // that the taps and the products behind them stay still.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_phase <= 8'd0;
        else
            window_phase <= running_next ? window_address(position_next) : 8'd0;
    end

    fde_window_rom u_window (
        .clk   (clk),
        .phase (window_phase),
        .tap0  (tap[0]),
        .tap1  (tap[1]),
        .tap2  (tap[2]),
        .tap3  (tap[3])
    );

    // Multiply for each macro. Output o = 128f + p + 256t lives in macro
    // (o >> 8) mod 4 at word o mod 256, so macro j takes tap (j - c) mod 4,
    // where c = ((128f + p) >> 8) mod 4.
    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            reg  [1:0]  tap_select;
            reg  [15:0] window_tap;
            reg  [15:0] term_re;
            reg  [15:0] term_im;
            reg         first_term;
            reg  [31:0] accumulator;
            reg  [31:0] sum;

            // Turn the taps of read k two stages on, with a select of each
            // macro's own
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    tap_select <= macro[1:0] - macro_base(POSITION_RESET - 11'd2);
                else
                    tap_select <= macro[1:0] - macro_base(position_next - 11'd2);
            end

            always @(posedge clk) begin
                window_tap <= tap[tap_select];
            end

            always @(posedge clk) begin
                term_re <= scale(window_tap, sample[31:16]);
                term_im <= scale(window_tap, sample[15:0]);
            end

            // Mark the first term of an output (t = 3 for p = 128 to 255) a
            // cycle ahead of its sum
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    first_term <= first_of_output(POSITION_RESET - 11'd4, macro[1:0]);
                else
                    first_term <= first_of_output(position_next - 11'd4, macro[1:0]);
            end

            // Accumulate, starting afresh at the first term of an output
            always @(posedge clk) begin
                accumulator <= overlap_data[macro];
            end

            always @(posedge clk) begin
                if (sweeping)
                    sum <= 32'd0;
                else if (first_term)
                    sum <= {term_re, term_im};
                else
                    sum <= {sat_add(accumulator[31:16], term_re), sat_add(accumulator[15:0], term_im)};
            end

            assign result[macro] = sum;

            // Check that every word added to was read
            assert property (@(posedge clk) disable iff (!rst_n)
                (running_delay[3] && !first_term) |-> $past(overlap_read[macro], 2));
        end
    endgenerate

    // Overlap-add SRAMs
    fde_sram_2p u_overlap0 (
        .clk     (clk),
        .rd_en   (overlap_read[0]),
        .rd_addr (overlap_read_address),
        .rd_data (overlap_data[0]),
        .wr_en   (overlap_write[0]),
        .wr_addr (overlap_write_address),
        .wr_data (result[0]),
        .wr_mask (32'hffffffff)
    );

    fde_sram_2p u_overlap1 (
        .clk     (clk),
        .rd_en   (overlap_read[1]),
        .rd_addr (overlap_read_address),
        .rd_data (overlap_data[1]),
        .wr_en   (overlap_write[1]),
        .wr_addr (overlap_write_address),
        .wr_data (result[1]),
        .wr_mask (32'hffffffff)
    );

    fde_sram_2p u_overlap2 (
        .clk     (clk),
        .rd_en   (overlap_read[2]),
        .rd_addr (overlap_read_address),
        .rd_data (overlap_data[2]),
        .wr_en   (overlap_write[2]),
        .wr_addr (overlap_write_address),
        .wr_data (result[2]),
        .wr_mask (32'hffffffff)
    );

    fde_sram_2p u_overlap3 (
        .clk     (clk),
        .rd_en   (overlap_read[3]),
        .rd_addr (overlap_read_address),
        .rd_data (overlap_data[3]),
        .wr_en   (overlap_write[3]),
        .wr_addr (overlap_write_address),
        .wr_data (result[3]),
        .wr_mask (32'hffffffff)
    );

    // Address the overlap macros, all at the same word
    assign read_overlap_word = overlap_word(stage1);
    assign write_overlap_word = overlap_word(stage4);

    // Skip the read for the first term of an output (t = 3), which ignores
    // the stored word, and the write of the last (t = 0). The last sum leaves
    // through the output register, and its word is next used by a first term.
    assign read_skip = stage1[0] ? macro_bit(macro_base(stage1) - 2'd1) : 4'd0;
    assign write_skip = stage4[0] ? 4'd0 : macro_bit(macro_base(stage4));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overlap_read <= 4'd0;
            overlap_read_address <= 8'd0;
            overlap_write <= 4'd0;
            overlap_write_address <= 8'd0;
        end else begin
            if (running_delay[0] && !restart)
                overlap_read <= ~read_skip;
            else
                overlap_read <= 4'd0;
            overlap_read_address <= read_overlap_word;
            if (restart)
                overlap_write <= 4'd0;
            else if (sweeping)
                overlap_write <= 4'hf;
            else if (running_delay[3])
                overlap_write <= ~write_skip;
            else
                overlap_write <= 4'd0;
            overlap_write_address <= sweeping ? count : write_overlap_word;
        end
    end

    // Round the finished accumulator of output 128f + p into the output
    // register, in the cycle after each read of p = 0 to 127. The macro that
    // holds it is selected a cycle ahead.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            output_macro <= macro_base(POSITION_RESET - 11'd5);
        else
            output_macro <= macro_base(position_next - 11'd5);
    end

    assign finished = result[output_macro];
    assign rounded_i = round12(finished[31:16]);
    assign rounded_q = round12(finished[15:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cor_valid <= 1'b0;
            cor_i <= 12'd0;
            cor_q <= 12'd0;
        end else if (outputs_on && !stage5[0] && !restart) begin
            cor_valid <= 1'b1;
            cor_i <= rounded_i;
            cor_q <= rounded_q;
        end else begin
            cor_valid <= 1'b0;
            cor_i <= 12'd0;
            cor_q <= 12'd0;
        end
    end

    function [7:0] overlap_word;
        input [10:0] position;
        begin
            overlap_word = {position[0] ^ position[8], position[7:1]};
        end
    endfunction

    function [7:0] window_address;
        input [10:0] position;
        reg   [7:0]  index;
        begin
            index = position[7:0] - 8'd1;
            window_address = {index[0], index[7:1]};
        end
    endfunction

    function first_of_output;
        input [10:0] position;
        input [1:0]  macro_index;
        begin
            first_of_output = position[0] && macro_base(position) == macro_index + 2'd1;
        end
    endfunction

    function [1:0] macro_base;
        input [10:0] position;
        reg   [2:0]  half;
        begin
            half = position[10:8] + {2'b00, position[0]};
            macro_base = half[2:1];
        end
    endfunction

    function [3:0] macro_bit;
        input [1:0] index;
        begin
            macro_bit = 4'd1 << index;
        end
    endfunction

    function [15:0] scale;
        input [15:0] window_tap;
        input [15:0] value;
        reg   [31:0] product;
        reg   [16:0] rounded;
        begin
            product = $signed(window_tap) * $signed(value) + 32'sd16384;
            rounded = product[31:15];
            if (rounded[16] != rounded[15])
                scale = rounded[16] ? 16'h8000 : 16'h7fff;
            else
                scale = rounded[15:0];
        end
    endfunction

    function [15:0] sat_add;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] sum;
        begin
            sum = {a[15], a} + {b[15], b};
            if (sum[16] != sum[15])
                sat_add = sum[16] ? 16'h8000 : 16'h7fff;
            else
                sat_add = sum[15:0];
        end
    endfunction

    function [11:0] round12;
        input [15:0] value;
        reg   [16:0] sum;
        reg   [12:0] rounded;
        begin
            sum = {value[15], value} + 17'd8;
            rounded = sum[16:4];
            if (rounded[12] != rounded[11])
                round12 = rounded[12] ? 12'h800 : 12'h7ff;
            else
                round12 = rounded[11:0];
        end
    endfunction

    function [7:0] rotate;
        input [7:0] value;
        input [2:0] amount;
        reg   [15:0] doubled;
        begin
            doubled = {value, value} << amount;
            rotate = doubled[15:8];
        end
    endfunction

endmodule
