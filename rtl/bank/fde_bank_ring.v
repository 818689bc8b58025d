// Bank ring nodes and handshakes

module fde_bank_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire [7:0]  ring_in,
    output wire [7:0]  ring_out,
    input  wire [6:0]  flag_count,
    output reg  [15:0] offset
);

    // Ring side
    reg  [7:0]  shift_high;
    reg  [7:0]  shift_low;
    reg  [7:0]  shift_flags;
    reg  [7:0]  staging_high;
    reg  [7:0]  staging_low;
    reg  [7:0]  held_high;
    reg  [7:0]  held_low;
    reg         pending;
    reg         written;
    reg         config_request;
    reg  [7:0]  ring_status;
    reg         status_seen;
    reg         status_acknowledge;

    wire        core_running;
    wire        config_returned;
    wire        status_arrived;
    wire        config_busy;

    // Core side
    reg         config_seen;
    reg         config_acknowledge;
    reg  [7:0]  core_status;
    reg         status_request;
    reg  [7:0]  status_timer;

    wire        ring_running;
    wire        config_arrived;
    wire        status_returned;
    wire        status_busy;

    assign ring_out = shift_flags;

    // See the other domain's reset
    fde_sync u_core_running (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (rst_n),
        .q     (core_running)
    );

    fde_sync u_ring_running (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_running)
    );

    // Carry the toggles across
    fde_sync u_config_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_arrived)
    );

    fde_sync u_config_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (config_acknowledge),
        .q     (config_returned)
    );

    fde_sync u_status_request (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_arrived)
    );

    fde_sync u_status_acknowledge (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_returned)
    );

    // Shift and update the three nodes
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift_high <= 8'd0;
            shift_low <= 8'd0;
            shift_flags <= 8'd0;
        end else if (ring_shift) begin
            shift_high <= ring_in;
            shift_low <= shift_high;
            shift_flags <= shift_low;
        end else if (ring_update) begin
            shift_flags <= ring_status;
        end
    end

    // Staging and held bytes keep their values through both resets
    always @(posedge ring_clk) begin
        if (ring_update && !ring_shift) begin
            staging_high <= shift_high;
            staging_low <= shift_low;
        end
    end

    assign config_busy = (config_request != config_returned);

    always @(posedge ring_clk) begin
        if (pending && !config_busy && core_running) begin
            held_high <= staging_high;
            held_low <= staging_low;
        end
    end

    // Send the held bytes, and again after a core reset once written
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending <= 1'b0;
            written <= 1'b0;
            config_request <= 1'b0;
        end else if (!core_running) begin
            pending <= pending || written || (ring_update && !ring_shift);
            written <= written || (ring_update && !ring_shift);
            config_request <= 1'b0;
        end else if (ring_update && !ring_shift) begin
            pending <= 1'b1;
            written <= 1'b1;
            config_request <= config_request ^ (pending && !config_busy);
        end else if (pending && !config_busy) begin
            pending <= 1'b0;
            config_request <= !config_request;
        end
    end

    // Take status from the core
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_seen <= 1'b0;
            status_acknowledge <= 1'b0;
            ring_status <= 8'd0;
        end else if (!core_running) begin
            status_seen <= 1'b0;
            status_acknowledge <= 1'b0;
        end else begin
            status_seen <= status_arrived;
            if (status_seen != status_acknowledge) begin
                ring_status <= core_status;
                status_acknowledge <= status_seen;
            end
        end
    end

    // Load the configuration in one cycle. The request is compared one edge
    // after its synchronizer, so the other domain's reset, seen through a
    // synchronizer of the same length, always clears the handshake before a
    // request toggle that the reset cleared can look like a new request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_seen <= 1'b0;
            config_acknowledge <= 1'b0;
            offset <= 16'h1000;
        end else if (!ring_running) begin
            config_seen <= 1'b0;
            config_acknowledge <= 1'b0;
        end else begin
            config_seen <= config_arrived;
            if (config_seen != config_acknowledge) begin
                offset <= {held_high, held_low};
                config_acknowledge <= config_seen;
            end
        end
    end

    // Send the flag count every 256 cycles
    assign status_busy = (status_request != status_returned);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_timer <= 8'd0;
        else
            status_timer <= status_timer + 8'd1;
    end

    always @(posedge clk) begin
        if (status_timer == 8'd255 && !status_busy && ring_running)
            core_status <= {1'b0, flag_count};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_request <= 1'b0;
        else if (!ring_running)
            status_request <= 1'b0;
        else if (status_timer == 8'd255 && !status_busy)
            status_request <= !status_request;
    end

endmodule
