// Four-state check of the top's control outputs after reset

module unknown_outputs_tb;

    localparam int RING_DEPTH = 9;

    logic          core_clk;
    logic          ring_clk;
    logic          scan_clk;
    logic          core_rst_n;
    logic          ring_rst_n;
    logic          eq_valid;
    logic [1023:0] eq_sample;
    logic          eq_align_lock;
    logic [3:0]    eq_align_phase;
    logic [25:0]   fec_valid;
    logic [259:0]  fec_data;
    logic [103:0]  fec_min_rel;
    logic [103:0]  fec_weak_idx;
    logic          ring_in_valid;
    logic          ring_in_sof;
    logic [15:0]   ring_in_data;
    logic          ring_out_valid;
    logic          ring_out_sof;
    logic [15:0]   ring_out_data;
    logic [10:0]   scan_out;

    mlse_top dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .eq_valid       (eq_valid),
        .eq_sample      (eq_sample),
        .eq_align_lock  (eq_align_lock),
        .eq_align_phase (eq_align_phase),
        .fec_valid      (fec_valid),
        .fec_data       (fec_data),
        .fec_min_rel    (fec_min_rel),
        .fec_weak_idx   (fec_weak_idx),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (11'd0),
        .scan_out       (scan_out)
    );

    // clocks: core 1.205 ns, ring 10 ns, scan clock unused in this mode
    initial begin
        core_clk = 1'b0;
        forever begin
            #603ps core_clk = 1'b1;
            #602ps core_clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #3333ps;
        forever begin
            ring_clk = 1'b1;
            #5ns ring_clk = 1'b0;
            #5ns;
        end
    end

    initial scan_clk = 1'b0;

    // Checks run from the release of both resets; a reset asserted later does not stop them.
    bit checking;
    int core_checks;
    int ring_checks;
    int unknown_core;
    int unknown_ring;
    int symbols;
    int failures;

    always @(negedge core_clk) begin
        if (checking) begin
            core_checks++;
            if ($isunknown(fec_valid) || (|fec_valid && $isunknown({fec_data, fec_min_rel, fec_weak_idx}))) begin
                unknown_core++;
                if (unknown_core <= 5) begin
                    $display("unknown_outputs: at %0t fec_valid %b is unknown, or a valid lane is", $time, fec_valid);
                end
            end else begin
                symbols += $countones(fec_valid);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            ring_checks++;
            if ($isunknown({ring_out_valid, ring_out_sof, ring_out_data})) begin
                unknown_ring++;
                if (unknown_ring <= 5) begin
                    $display("unknown_outputs: at %0t ring_out valid %b sof %b data %h is unknown", $time,
                             ring_out_valid, ring_out_sof, ring_out_data);
                end
            end
        end
    end

    // One frame on the ring; returns the data word that comes back
    task automatic ring_frame(input logic [1:0] op, input logic bcast, input logic [3:0] hops, input logic [7:0] addr,
                              input logic [15:0] data, output logic [15:0] back);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sof = 1'b1;
        ring_in_data = {op, bcast, hops, 1'b0, addr};
        @(negedge ring_clk);
        ring_in_sof = 1'b0;
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
        repeat (RING_DEPTH - 1) @(negedge ring_clk);
        back = ring_out_data;
        if (ring_out_valid !== 1'b1 || ring_out_sof !== 1'b0) begin
            $display("unknown_outputs: frame to node %0d address %02h did not come back", hops, addr);
            failures++;
        end
    endtask

    task automatic read(input logic [3:0] hops, input logic [7:0] addr, output logic [15:0] value);
        ring_frame(2'd2, 1'b0, hops, addr, 16'h0000, value);
        $display("unknown_outputs: node %0d address %02h reads %h", hops, addr, value);
    endtask

    task automatic write(input logic bcast, input logic [3:0] hops, input logic [7:0] addr, input logic [15:0] data);
        logic [15:0] back;
        ring_frame(2'd1, bcast, hops, addr, data, back);
    endtask

    // Read STATUS until the commit is no longer pending
    task automatic settle(input logic [3:0] hops);
        logic [15:0] value;
        for (int attempt = 0; attempt < 20; attempt++) begin
            ring_frame(2'd2, 1'b0, hops, 8'h02, 16'h0000, value);
            if (value[0] === 1'b0) begin
                return;
            end
        end
        $display("unknown_outputs: node %0d still has a commit pending", hops);
        failures++;
    endtask

    task automatic read_status();
        logic [15:0] value;
        read(4'd0, 8'h02, value);
        read(4'd0, 8'h03, value);
        read(4'd1, 8'h02, value);
        read(4'd8, 8'h02, value);
    endtask

    task automatic drive_words(input int count);
        for (int word = 0; word < count; word++) begin
            @(negedge core_clk);
            eq_valid = 1'b1;
            for (int part = 0; part < 32; part++) begin
                eq_sample[32*part +: 32] = $urandom;
            end
            eq_align_lock = 1'b1;
            eq_align_phase = 4'(word % 10);
        end
        @(negedge core_clk);
        eq_valid = 1'b0;
        eq_align_lock = 1'b0;
    endtask

    initial begin
        checking = 1'b0;
        core_checks = 0;
        ring_checks = 0;
        unknown_core = 0;
        unknown_ring = 0;
        symbols = 0;
        failures = 0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        eq_valid = 1'b0;
        eq_sample = '0;
        eq_align_lock = 1'b0;
        eq_align_phase = 4'd0;
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = 16'h0000;

        // both resets from an unknown start
        // The outputs must start unknown, or the simulator did not start from X and the check proves nothing.
        $display("unknown_outputs: both resets asserted from an unknown start");
        @(posedge core_clk);
        #1ps;
        $display("unknown_outputs: at the start fec_valid[0] %b, ring_out_valid %b, ring_out_sof %b", fec_valid[0],
                 ring_out_valid, ring_out_sof);
        if (!$isunknown({fec_valid, ring_out_valid, ring_out_sof})) begin
            $display("unknown_outputs: the outputs did not start unknown");
            failures++;
        end
        repeat (12) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        checking = 1'b1;
        $display("unknown_outputs: both resets released at %0t", $time);
        repeat (6) @(posedge ring_clk);
        read_status();

        // load and commit every node, then traffic
        $display("unknown_outputs: committing the reset values and sending words");
        write(1'b1, 4'd0, 8'h05, 16'h000A);
        write(1'b0, 4'd0, 8'h04, 16'h0000);
        write(1'b1, 4'd0, 8'h01, 16'h0001);
        settle(4'd8);
        write(1'b0, 4'd0, 8'h01, 16'h0001);
        settle(4'd0);
        read_status();
        drive_words(40);
        repeat (80) @(negedge core_clk);

        // core reset alone in traffic, then a reload
        $display("unknown_outputs: core reset in traffic");
        fork
            drive_words(20);
            begin
                repeat (10) @(negedge core_clk);
                core_rst_n = 1'b0;
                repeat (40) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
        join
        repeat (8) @(posedge ring_clk);
        read_status();
        write(1'b1, 4'd0, 8'h01, 16'h0001);
        settle(4'd8);
        write(1'b0, 4'd0, 8'h01, 16'h0001);
        settle(4'd0);

        // ring reset alone in traffic
        $display("unknown_outputs: ring reset in traffic");
        fork
            drive_words(30);
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (2) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        repeat (8) @(posedge ring_clk);
        read_status();
        repeat (80) @(negedge core_clk);

        // verdict
        $display("unknown_outputs: %0d core cycles and %0d ring cycles checked, %0d and %0d with an unknown output, %0d symbols",
                 core_checks, ring_checks, unknown_core, unknown_ring, symbols);
        if (symbols == 0) begin
            $display("unknown_outputs: no RS symbol left the design");
            failures++;
        end
        if (unknown_core == 0 && unknown_ring == 0 && failures == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $error("unknown_outputs: control outputs were unknown after reset");
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
