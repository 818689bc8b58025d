// Inverse radix-4 stage

module fde_radix4_inv (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        epoch_active,
    input  wire        bwd_valid,
    input  wire        bwd_start,
    input  wire [15:0] bwd_re0,
    input  wire [15:0] bwd_im0,
    input  wire [15:0] bwd_re1,
    input  wire [15:0] bwd_im1,
    input  wire [15:0] bwd_re2,
    input  wire [15:0] bwd_im2,
    input  wire [15:0] bwd_re3,
    input  wire [15:0] bwd_im3,
    input  wire        reorder_read,
    input  wire [7:0]  reorder_address,
    output wire [31:0] reorder_data
);

    reg        sweeping;
    reg        stream_on;
    reg  [1:0] arrivals;
    reg        writing;
    reg  [1:0] phase;
    reg  [5:0] butterfly;
    reg  [7:0] write_index;
    reg  [2:0] rotation;

    reg  [7:0]  twiddle_index;
    reg  [15:0] product_in_re;
    reg  [15:0] product_in_im;

    reg  [15:0] hold_p_re;
    reg  [15:0] hold_p_im;
    reg  [15:0] hold_q_re;
    reg  [15:0] hold_q_im;
    reg  [15:0] hold_r_re;
    reg  [15:0] hold_r_im;

    reg         write_enable;
    reg  [7:0]  write_address;
    reg  [31:0] write_data;

    wire        arrival;
    wire        first_write;
    wire        write_now;
    wire [15:0] cos_value;
    wire [15:0] sin_value;
    wire [15:0] product_re;
    wire [15:0] product_im;
    wire [7:0]  butterfly_triple;
    wire [15:0] pair_re;
    wire [15:0] pair_im;
    wire [7:0]  rotated_index;

    // Accept words from the first frame start of the epoch on. Words still
    // in the bank paths when a restart comes are dropped.
    assign arrival = bwd_valid && epoch_active && !restart && (bwd_start || stream_on);

    // Step through the four products of each butterfly. The phase rests at 3
    // between streams, so that the twiddle ROM holds V(0) for the first word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_on <= 1'b0;
            arrivals <= 2'd0;
            phase <= 2'd3;
            butterfly <= 6'd0;
        end else if (restart || !epoch_active) begin
            stream_on <= 1'b0;
            arrivals <= 2'd0;
            phase <= 2'd3;
            butterfly <= 6'd0;
        end else begin
            if (arrival) begin
                stream_on <= 1'b1;
                phase <= 2'd0;
            end else if (phase != 2'd3) begin
                phase <= phase + 2'd1;
            end
            if (arrival && arrivals != 2'd2)
                arrivals <= arrivals + 2'd1;
            if (phase == 2'd2)
                butterfly <= butterfly + 6'd1;
        end
    end

    // Feed b0, b2, b1 and b3 to the multiplier. The crossbar holds the words
    // from one bwd_valid to the next, so they are read straight from it.
    assign butterfly_triple = {2'b00, butterfly} + {1'b0, butterfly, 1'b0};

    always @(*) begin
        if (bwd_valid) begin
            product_in_re = bwd_re0;
            product_in_im = bwd_im0;
            twiddle_index = {1'b0, butterfly, 1'b0};
        end else begin
            case (phase)
                2'd0: begin
                    product_in_re = bwd_re2;
                    product_in_im = bwd_im2;
                    twiddle_index = {2'b00, butterfly};
                end
                2'd1: begin
                    product_in_re = bwd_re1;
                    product_in_im = bwd_im1;
                    twiddle_index = butterfly_triple;
                end
                default: begin
                    product_in_re = bwd_re3;
                    product_in_im = bwd_im3;
                    twiddle_index = 8'd0;
                end
            endcase
        end
    end

    fde_twiddle_rom u_twiddle (
        .clk       (clk),
        .index     (twiddle_index),
        .cos_value (cos_value),
        .sin_value (sin_value)
    );

    fde_cmul u_cmul (
        .clk    (clk),
        .enable (1'b1),
        .x_re   (product_in_re),
        .x_im   (product_in_im),
        .w_re   (cos_value),
        .w_im   (sin_value),
        .out_re (product_re),
        .out_im (product_im)
    );

    // Run the 4-point stage on three holding registers. The products leave
    // the multiplier as c0, c2, c1, c3, and each phase frees the register
    // that the next product needs:
    //   phase 1, c3:  write y0 = t0 + t2,  P = y2 = t0 - t2,  R = t3
    //   phase 2, c0:  write y1 = t1 + j t3,  Q = y3 = t1 - j t3,  R = c0
    //   phase 3, c2:  write y2,  P = t0 = c0 + c2,  R = t1 = c0 - c2
    //   phase 0, c1:  write y3,  Q = t1,  R = c1
    assign pair_re = sat_add(hold_r_re, product_re, 1'b0);
    assign pair_im = sat_add(hold_r_im, product_im, 1'b0);

    always @(posedge clk) begin
        case (phase)
            2'd1: begin
                write_data <= {sat_add(hold_p_re, pair_re, 1'b0), sat_add(hold_p_im, pair_im, 1'b0)};
                hold_p_re <= sat_add(hold_p_re, pair_re, 1'b1);
                hold_p_im <= sat_add(hold_p_im, pair_im, 1'b1);
                hold_r_re <= sat_add(hold_r_re, product_re, 1'b1);
                hold_r_im <= sat_add(hold_r_im, product_im, 1'b1);
            end
            2'd2: begin
                write_data <= {sat_add(hold_q_re, hold_r_im, 1'b1), sat_add(hold_q_im, hold_r_re, 1'b0)};
                hold_q_re <= sat_add(hold_q_re, hold_r_im, 1'b0);
                hold_q_im <= sat_add(hold_q_im, hold_r_re, 1'b1);
                hold_r_re <= product_re;
                hold_r_im <= product_im;
            end
            2'd3: begin
                write_data <= sweeping ? 32'd0 : {hold_p_re, hold_p_im};
                hold_p_re <= pair_re;
                hold_p_im <= pair_im;
                hold_r_re <= sat_add(hold_r_re, product_re, 1'b1);
                hold_r_im <= sat_add(hold_r_im, product_im, 1'b1);
            end
            default: begin
                write_data <= {hold_q_re, hold_q_im};
                hold_q_re <= hold_r_re;
                hold_q_im <= hold_r_im;
                hold_r_re <= product_re;
                hold_r_im <= product_im;
            end
        endcase
    end

    // Write y[n + 64m] as k = 4n + m, rotated by the frame count. The sweep
    // after a reset or restart uses the same counter and writes zeros.
    assign first_write = phase == 2'd1 && arrivals == 2'd2;
    assign write_now = writing || first_write;
    assign rotated_index = rotate(write_index, rotation);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            writing <= 1'b0;
            write_index <= 8'd0;
            rotation <= 3'd0;
            write_enable <= 1'b0;
            write_address <= 8'd0;
        end else if (restart) begin
            sweeping <= 1'b1;
            writing <= 1'b0;
            write_index <= 8'd0;
            rotation <= 3'd0;
            write_enable <= 1'b0;
            write_address <= 8'd0;
        end else begin
            write_enable <= sweeping || write_now;
            write_address <= sweeping ? write_index : rotated_index;
            if (sweeping || write_now)
                write_index <= write_index + 8'd1;
            if (sweeping && write_index == 8'd255)
                sweeping <= 1'b0;
            if (first_write)
                writing <= 1'b1;
            if (write_now && write_index == 8'd255)
                rotation <= rotation + 3'd1;
        end
    end

    fde_sram_2p u_reorder (
        .clk     (clk),
        .rd_en   (reorder_read),
        .rd_addr (reorder_address),
        .rd_data (reorder_data),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask (32'hffffffff)
    );

    function [15:0] sat_add;
        input [15:0] a;
        input [15:0] b;
        input        subtract;
        reg   [16:0] sum;
        begin
            if (subtract)
                sum = {a[15], a} - {b[15], b};
            else
                sum = {a[15], a} + {b[15], b};
            if (sum[16] != sum[15])
                sat_add = sum[16] ? 16'h8000 : 16'h7fff;
            else
                sat_add = sum[15:0];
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
