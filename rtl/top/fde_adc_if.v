// ADC input and cadence check

module fde_adc_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_valid,
    input  wire [11:0] adc_i,
    input  wire [11:0] adc_q,
    output reg         restart,
    output reg         frame_tick,
    output reg         epoch_active,
    output reg  [7:0]  cadence_errors,
    output wire        clearing,
    output reg  [3:0]  delay_wr_en,
    output reg  [7:0]  delay_wr_addr,
    output reg  [23:0] delay_wr_data
);

    // The wait counter is 0 in the cycle after edge R, the first edge with
    // rst_n high, or after a cadence error at edge e. It stops at this value
    // in the cycle before edge R + 264 or e + 264, the first edge that may
    // take sample 0. The reset synchronizer delays the first count after R by
    // one edge, and the restart cycle holds the count for one edge after e.
    localparam [8:0] WAIT_DONE = 9'd262;

    reg        expect_sample;
    reg        accepted;
    reg [8:0]  wait_count;
    reg [9:0]  sample_index;
    reg [11:0] sample_i;
    reg [11:0] sample_q;

    wire armed;
    wire start;
    wire cadence_error;
    wire accept;
    wire write_enable;
    wire sample_clk;
    wire write_clk;

    // Decide at the port edge
    assign armed = !epoch_active && wait_count == WAIT_DONE;
    assign start = armed && adc_valid;
    assign cadence_error = epoch_active && (adc_valid != expect_sample);
    assign accept = start || (epoch_active && adc_valid && expect_sample);

    // Clear the SRAMs in the first 256 cycles of the wait
    assign clearing = !wait_count[8] && !restart;

    // Track the epoch and the cadence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_active <= 1'b0;
            expect_sample <= 1'b0;
            accepted <= 1'b0;
            frame_tick <= 1'b0;
            restart <= 1'b0;
        end else begin
            if (start)
                epoch_active <= 1'b1;
            else if (cadence_error)
                epoch_active <= 1'b0;
            expect_sample <= !accept;
            accepted <= accept;
            frame_tick <= accept && (start || sample_index[6:0] == 7'd127);
            restart <= cadence_error;
        end
    end

    // Count the wait before sample 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wait_count <= 9'd0;
        else if (cadence_error)
            wait_count <= 9'd0;
        else if (!restart && wait_count != WAIT_DONE)
            wait_count <= wait_count + 9'd1;
    end

    // Count cadence errors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cadence_errors <= 8'd0;
        else if (restart && cadence_errors != 8'hff)
            cadence_errors <= cadence_errors + 8'd1;
    end

    // Register accepted samples
    fde_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_i <= adc_i;
        sample_q <= adc_q;
        if (start)
            sample_index <= 10'd0;
        else
            sample_index <= sample_index + 10'd1;
    end

    // Write the delay line, or clear it during the sweep
    assign write_enable = accepted || clearing;

    fde_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            delay_wr_addr <= 8'd0;
        else if (clearing)
            delay_wr_addr <= delay_wr_addr + 8'd1;
        else
            delay_wr_addr <= sample_index[7:0];
    end

    always @(posedge write_clk) begin
        if (clearing)
            delay_wr_data <= 24'd0;
        else
            delay_wr_data <= {sample_i, sample_q};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delay_wr_en <= 4'd0;
        else if (clearing)
            delay_wr_en <= 4'b1111;
        else if (accepted)
            delay_wr_en <= 4'b0001 << sample_index[9:8];
        else
            delay_wr_en <= 4'd0;
    end

endmodule
