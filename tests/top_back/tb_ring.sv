// Top ring unit bench

`timescale 1ps/1ps

module tb;

    localparam longint PERIOD = 6516;
    localparam longint RING_PERIOD = 25000;
    localparam longint RESET_LENGTH = 100000;
    localparam longint TRANSFER_LIMIT = 4 * RING_PERIOD + 4 * PERIOD;
    localparam longint RESEND_LIMIT = 8 * RING_PERIOD;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic ring_shift = 1'b0;
    logic ring_update = 1'b0;
    logic [7:0] ring_in = 8'd0;
    logic [7:0] cadence_errors = 8'd0;

    wire core_rst_n;
    wire ring_domain_rst_n;
    wire bank_ring_shift;
    wire bank_ring_update;
    wire [7:0] bank_ring_in;
    wire mask_enable;

    // Start the ring clock at a seed-dependent phase
    longint ring_phase;

    initial begin
        ring_phase = $urandom_range(1, RING_PERIOD - 1);
        #(ring_phase);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    always #(PERIOD / 2) clk = ~clk;

    fde_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    fde_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (1'b0),
        .rst_out_n (ring_domain_rst_n)
    );

    fde_top_ring u_ring (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_domain_rst_n),
        .ring_shift       (ring_shift),
        .ring_update      (ring_update),
        .ring_in          (ring_in),
        .bank_ring_shift  (bank_ring_shift),
        .bank_ring_update (bank_ring_update),
        .bank_ring_in     (bank_ring_in),
        .cadence_errors   (cadence_errors),
        .mask_enable      (mask_enable)
    );

    int errors = 0;
    int checks = 0;

    // Count configuration loads in the core
    int loads = 0;

    always @(posedge clk) begin
        if (core_rst_n && u_ring.ring_alive && u_ring.config_seen != u_ring.config_ack)
            loads++;
    end

    task automatic expect_true(bit condition, string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("tb_ring: %t ps FAIL %s", $time, what);
        end
    endtask

    // Drive the ring port for one ring cycle, between edges
    task automatic ring_cycle(logic shift, logic update, logic [7:0] value);
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_shift = shift;
        ring_update = update;
        ring_in = value;
    endtask

    task automatic ring_idle(int cycles);
        ring_cycle(1'b0, 1'b0, 8'd0);
        repeat (cycles - 1)
            @(posedge ring_clk);
    endtask

    // Write CTRL and return the edge at which the update acts, one ring
    // cycle after this task returns
    task automatic write_ctrl(logic [7:0] value, output realtime acted);
        ring_cycle(1'b1, 1'b0, value);
        ring_cycle(1'b0, 1'b1, 8'd0);
        ring_cycle(1'b0, 1'b0, 8'd0);
        acted = $realtime - RING_PERIOD / 4 + RING_PERIOD;
    endtask

    // Read the CADENCE node after an update, then CTRL after one shift. The
    // update also applies the CTRL shift byte again, and the shift clears it.
    task automatic read_nodes(output logic [7:0] cadence, output logic [7:0] ctrl);
        ring_cycle(1'b0, 1'b1, 8'd0);
        ring_cycle(1'b0, 1'b0, 8'd0);
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        cadence = bank_ring_in;
        ring_cycle(1'b1, 1'b0, 8'd0);
        ring_cycle(1'b0, 1'b0, 8'd0);
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ctrl = bank_ring_in;
    endtask

    task automatic wait_mask_enable(logic value, realtime from, realtime limit, string what);
        while (mask_enable !== value && $realtime - from < limit)
            @(posedge clk);
        expect_true(mask_enable === value, $sformatf("%s: mask_enable %b after %0t ps, expected %b", what, mask_enable, $realtime - from, value));
    endtask

    // Hold a reset for its minimum length. By its end the handshake flops
    // and synchronizers of both sides must be 0, whichever reset fell.
    task automatic pulse_reset(bit core, bit ring, longint length);
        if (core)
            rst_n = 1'b0;
        if (ring)
            ring_rst_n = 1'b0;
        #(length - 100);
        expect_true({u_ring.config_request, u_ring.config_ack_sync, u_ring.status_seen, u_ring.status_ack, u_ring.status_request_sync,
                     u_ring.config_seen, u_ring.config_ack, u_ring.status_request, u_ring.config_request_sync, u_ring.status_ack_sync} === 10'd0,
                    "handshake flops of both sides are 0 at the end of the reset");
        #(100);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    endtask

    // Both resets released, in the time base of the slower synchronizer
    task automatic settle();
        repeat (4) @(posedge ring_clk);
        repeat (4) @(posedge clk);
    endtask

    realtime acted;
    realtime released;
    logic [7:0] cadence_read;
    logic [7:0] ctrl_read;
    logic old_value;
    int loads_before;
    int offset;
    int parity;
    int kind;

    initial begin
        $display("tb_ring: ring clock phase %0d ps", ring_phase);
        #(3 * RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        settle();
        expect_true(mask_enable === 1'b1, "mask_enable is 1 after reset");
        expect_true(bank_ring_in === 8'd0, "CADENCE is 0 after reset");

        // Write, apply and read back
        $display("tb_ring: write and read back");
        write_ctrl(8'hA4, acted);
        wait_mask_enable(1'b0, acted, TRANSFER_LIMIT, "first write");
        expect_true(loads == 1, $sformatf("one load for one update, saw %0d", loads));
        read_nodes(cadence_read, ctrl_read);
        expect_true(ctrl_read === 8'hA4, $sformatf("CTRL reads back %h", ctrl_read));
        expect_true(mask_enable === 1'b0, "reading back keeps the configuration");

        // Shift and update at the same edge: the update is ignored
        $display("tb_ring: shift with update");
        loads_before = loads;
        ring_cycle(1'b1, 1'b1, 8'h01);
        ring_idle(8);
        expect_true(mask_enable === 1'b0 && loads == loads_before, "an update with a shift is ignored");
        ring_cycle(1'b1, 1'b0, 8'h00);
        ring_idle(2);

        // Status reaches CADENCE within one status period
        $display("tb_ring: status");
        cadence_errors = 8'h5A;
        repeat (300) @(posedge clk);
        read_nodes(cadence_read, ctrl_read);
        expect_true(cadence_read === 8'h5A, $sformatf("CADENCE reads %h, expected 5a", cadence_read));

        // A shift registered at the second edge after the ring reset acts at
        // the third, and one registered at the first edge is lost
        $display("tb_ring: first access after ring_rst_n");
        loads_before = loads;
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_shift = 1'b1;
        ring_in = 8'hEE;
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_in = 8'h3C;
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_shift = 1'b0;
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        expect_true(bank_ring_in === 8'h00, $sformatf("CADENCE holds %h after one shift out of reset", bank_ring_in));
        ring_cycle(1'b1, 1'b0, 8'h00);
        ring_cycle(1'b0, 1'b0, 8'h00);
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        expect_true(bank_ring_in === 8'h3C, $sformatf("the shift of the second edge reached CADENCE as %h", bank_ring_in));
        expect_true(mask_enable === 1'b0 && loads == loads_before, "ring reset alone keeps the core configuration");

        // Ring reset alone after an odd and an even number of updates
        for (parity = 1; parity <= 2; parity++) begin
            $display("tb_ring: ring reset after %0d updates", parity);
            for (int n = 0; n < parity; n++) begin
                write_ctrl(n % 2 ? 8'h01 : 8'h00, acted);
                ring_idle(12);
            end
            old_value = mask_enable;
            loads_before = loads;
            pulse_reset(1'b0, 1'b1, RESET_LENGTH);
            settle();
            repeat (200) @(posedge clk);
            expect_true(loads == loads_before && mask_enable === old_value, "no load after a ring reset alone");

            // The ring reset cleared written, so a core reset falls back to
            // the reset value
            pulse_reset(1'b1, 1'b0, RESET_LENGTH);
            settle();
            repeat (100) @(posedge clk);
            expect_true(mask_enable === 1'b1 && loads == loads_before, "reset values after ring reset then core reset");
        end

        // Read back after ring reset then core reset. The read raises the
        // update, so it sends the CTRL shift byte that the ring reset cleared.
        $display("tb_ring: read after ring reset then core reset");
        loads_before = loads;
        read_nodes(cadence_read, ctrl_read);
        expect_true(ctrl_read === 8'h00, $sformatf("CTRL reads %h after the ring reset, expected 00", ctrl_read));
        expect_true(mask_enable === 1'b0 && loads == loads_before + 1, $sformatf("the read applies the cleared CTRL, mask_enable %b after %0d loads", mask_enable, loads - loads_before));

        // Core reset alone with a written configuration
        $display("tb_ring: core reset with a written configuration");
        write_ctrl(8'h00, acted);
        wait_mask_enable(1'b0, acted, TRANSFER_LIMIT, "write before core reset");
        rst_n = 1'b0;
        #(1000);
        expect_true(mask_enable === 1'b1, "core reset applies the reset value");
        #(RESET_LENGTH - 1000);
        rst_n = 1'b1;
        released = $realtime;
        wait_mask_enable(1'b0, released, RESEND_LIMIT, "resend after core reset");

        // An update while the core is in reset is sent once it is back
        $display("tb_ring: update against rst_n");
        rst_n = 1'b0;
        write_ctrl(8'h01, acted);
        #(RESET_LENGTH);
        rst_n = 1'b1;
        released = $realtime;
        repeat (2) @(posedge clk);
        wait_mask_enable(1'b1, released, RESEND_LIMIT, "update against core reset");
        write_ctrl(8'h00, acted);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        released = $realtime;
        wait_mask_enable(1'b0, released, RESEND_LIMIT, "resend of the staged update");

        // Two updates close together: the latest wins
        $display("tb_ring: update during a transfer");
        ring_idle(10);
        loads_before = loads;
        ring_cycle(1'b1, 1'b0, 8'h01);
        ring_cycle(1'b0, 1'b1, 8'h00);
        ring_cycle(1'b1, 1'b0, 8'h00);
        ring_cycle(1'b0, 1'b1, 8'h00);
        ring_cycle(1'b0, 1'b0, 8'h00);
        acted = $realtime;
        wait_mask_enable(1'b0, acted, 2 * TRANSFER_LIMIT, "latest update wins");
        ring_idle(12);
        expect_true(mask_enable === 1'b0 && loads - loads_before <= 2, $sformatf("%0d loads for two updates", loads - loads_before));

        // Resets in each cycle of a configuration transfer
        for (kind = 0; kind < 3; kind++) begin
            $display("tb_ring: %s in each cycle of a configuration transfer", kind == 0 ? "ring_rst_n" : kind == 1 ? "rst_n" : "both resets");
            for (offset = 0; offset < 175000; offset += 2500) begin
                // Start from a written 1, then write 0 and reset mid-way
                write_ctrl(8'h01, acted);
                wait_mask_enable(1'b1, acted, TRANSFER_LIMIT, "set up");
                ring_idle(6);
                write_ctrl(8'h00, acted);
                #(offset);
                pulse_reset(kind != 0, kind != 1, RESET_LENGTH);
                released = $realtime;
                if (kind == 0) begin
                    settle();
                    old_value = mask_enable;
                    loads_before = loads;
                    repeat (300) @(posedge clk);
                    expect_true(loads == loads_before && mask_enable === old_value, $sformatf("offset %0d: configuration stays after the ring reset", offset));
                end else if (kind == 1) begin
                    wait_mask_enable(1'b0, released, RESEND_LIMIT, $sformatf("offset %0d: new configuration after core reset", offset));
                end else begin
                    settle();
                    repeat (300) @(posedge clk);
                    expect_true(mask_enable === 1'b1, $sformatf("offset %0d: reset value after both resets", offset));
                end

                // The handshake still works afterwards
                write_ctrl(8'h00, acted);
                wait_mask_enable(1'b0, acted, TRANSFER_LIMIT, $sformatf("offset %0d: update after the reset", offset));
                ring_idle(6);
            end
        end

        // Resets in each cycle of a status transfer
        for (kind = 0; kind < 2; kind++) begin
            $display("tb_ring: %s in each cycle of a status transfer", kind == 0 ? "ring_rst_n" : "rst_n");
            for (offset = 0; offset < 140000; offset += 2500) begin
                cadence_errors = 8'h0F;
                repeat (600) @(posedge clk);
                cadence_errors = 8'hF0;
                @(u_ring.status_request);
                #(offset);
                pulse_reset(kind == 1, kind == 0, RESET_LENGTH);
                settle();
                read_nodes(cadence_read, ctrl_read);
                if (kind == 0)
                    expect_true(cadence_read === 8'h00 || cadence_read === 8'hF0, $sformatf("offset %0d: CADENCE %h after a ring reset", offset, cadence_read));
                else
                    expect_true(cadence_read === 8'h0F || cadence_read === 8'hF0, $sformatf("offset %0d: CADENCE %h after a core reset", offset, cadence_read));
                repeat (300) @(posedge clk);
                read_nodes(cadence_read, ctrl_read);
                expect_true(cadence_read === 8'hF0, $sformatf("offset %0d: CADENCE %h once status is sent again", offset, cadence_read));
            end
        end

        $display("tb_ring: %0d checks, %0d failed, %0d loads", checks, errors, loads);
        if (checks < 100)
            $fatal(1, "FAIL tb_ring: only %0d checks ran", checks);
        if (errors == 0)
            $display("PASS tb_ring");
        else
            $fatal(1, "FAIL tb_ring: %0d errors", errors);
        $finish;
    end

endmodule
