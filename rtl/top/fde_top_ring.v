// Top ring nodes

module fde_top_ring (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_shift,
    input  wire       ring_update,
    input  wire [7:0] ring_in,
    output reg        bank_ring_shift,
    output reg        bank_ring_update,
    output wire [7:0] bank_ring_in,
    input  wire [7:0] cadence_errors,
    output reg        mask_enable
);

    reg  [7:0] ring_in_q;
    reg  [7:0] ctrl_shift;
    reg  [7:0] cadence_shift;
    reg        ctrl_staging;
    reg        ctrl_held;
    reg        pending;
    reg        written;
    reg        config_request;
    reg        status_seen;
    reg        status_ack;
    reg  [7:0] ring_status;

    reg        config_seen;
    reg        config_ack;
    reg        status_request;
    reg  [7:0] status_held;
    reg  [7:0] status_timer;

    wire       core_alive;
    wire       config_ack_sync;
    wire       status_request_sync;
    wire       ring_alive;
    wire       config_request_sync;
    wire       status_ack_sync;
    wire       update;
    wire       config_idle;
    wire       send_status;

    // Register the ring port. These flops take no reset, so that a shift
    // registered at the second edge after ring_rst_n rises acts at the third.
    always @(posedge ring_clk) begin
        bank_ring_shift <= ring_shift;
        bank_ring_update <= ring_update;
        ring_in_q <= ring_in;
    end

    assign update = bank_ring_update && !bank_ring_shift;
    assign bank_ring_in = cadence_shift;

    // Synchronize across the domains
    fde_sync u_core_alive (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (rst_n),
        .q     (core_alive)
    );

    fde_sync u_config_ack (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (config_ack),
        .q     (config_ack_sync)
    );

    fde_sync u_status_request (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_request_sync)
    );

    fde_sync u_ring_alive (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_alive)
    );

    fde_sync u_config_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_sync)
    );

    fde_sync u_status_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // Shift and update the CTRL and CADENCE nodes
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ctrl_shift <= 8'd0;
            cadence_shift <= 8'd0;
        end else if (bank_ring_shift) begin
            ctrl_shift <= ring_in_q;
            cadence_shift <= ctrl_shift;
        end else if (bank_ring_update) begin
            cadence_shift <= ring_status;
        end
    end

    // Keep staging and held data through both resets
    assign config_idle = config_request == config_ack_sync;

    always @(posedge ring_clk) begin
        if (update)
            ctrl_staging <= ctrl_shift[0];
        if (core_alive && pending && config_idle)
            ctrl_held <= ctrl_staging;
    end

    // Send the configuration and take the status on the ring side. While the
    // core is in reset the handshake is held clear and pending is set again
    // from written, so the core gets the held configuration once it is back.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending <= 1'b0;
            written <= 1'b0;
            config_request <= 1'b0;
            status_seen <= 1'b0;
            status_ack <= 1'b0;
            ring_status <= 8'd0;
        end else begin
            if (!core_alive) begin
                config_request <= 1'b0;
                status_seen <= 1'b0;
                status_ack <= 1'b0;
                pending <= pending || written;
            end else begin
                if (pending && config_idle) begin
                    config_request <= !config_request;
                    pending <= 1'b0;
                end
                status_seen <= status_request_sync;
                status_ack <= status_seen;
                if (status_seen != status_ack)
                    ring_status <= status_held;
            end
            if (update) begin
                pending <= 1'b1;
                written <= 1'b1;
            end
        end
    end

    // Take the configuration and send the status on the core side. The
    // request passes one more flop (config_seen) than the other domain's
    // reset does, so a toggle that falls with a ring reset is always seen
    // together with that reset and never loads the configuration.
    assign send_status = status_timer == 8'd255 && status_request == status_ack_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_seen <= 1'b0;
            config_ack <= 1'b0;
            mask_enable <= 1'b1;
            status_request <= 1'b0;
            status_timer <= 8'd0;
        end else begin
            status_timer <= status_timer + 8'd1;
            if (!ring_alive) begin
                config_seen <= 1'b0;
                config_ack <= 1'b0;
                status_request <= 1'b0;
            end else begin
                config_seen <= config_request_sync;
                config_ack <= config_seen;
                if (config_seen != config_ack)
                    mask_enable <= ctrl_held;
                if (send_status)
                    status_request <= !status_request;
            end
        end
    end

    always @(posedge clk) begin
        if (ring_alive && send_status)
            status_held <= cadence_errors;
    end

endmodule
