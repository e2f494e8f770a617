// Tile unit testbench

`timescale 1ps / 1ps

module tb_mlse_tile;

    parameter int WINDOW = 24;

    localparam int CORE_PERIOD = 1205;
    localparam int RING_PERIOD = 10000;
    localparam int LATENCY = WINDOW + 4;
    localparam int MAX_SEGMENTS = 64;
    localparam int MAX_WINDOWS = 4096;

    logic                core_clk = 1'b0;
    logic                ring_clk = 1'b0;
    logic                core_rst_n = 1'b0;
    logic                ring_rst_n = 1'b0;
    logic                win_valid = 1'b0;
    logic [WINDOW*8-1:0] win_sample = '0;
    logic                dec_valid;
    logic [31:0]         dec_bit;
    logic [127:0]        dec_rel;
    logic                cfg_loaded;
    logic                ring_in_valid = 1'b0;
    logic                ring_in_sof = 1'b0;
    logic [15:0]         ring_in_data = '0;
    logic                ring_out_valid;
    logic                ring_out_sof;
    logic [15:0]         ring_out_data;
    logic [1:0]          scan_out;

    logic [167:0]        config_mem [MAX_SEGMENTS];
    logic [19:0]         plan_mem [MAX_SEGMENTS];
    logic [WINDOW*8-1:0] window_mem [MAX_WINDOWS];
    logic [159:0]        expected_mem [MAX_WINDOWS];

    int                  passed = 0;
    int                  failed = 0;
    int                  core_cycle = 0;
    int                  issued = 0;
    int                  checked = 0;
    int                  issue_cycle [MAX_WINDOWS];
    int                  dirty_cycles = 0;
    logic [15:0]         ring_read_data;
    logic                ring_read_seen;
    string               vectors;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    mlse_tile #(
        .WINDOW (WINDOW)
    ) dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .win_valid      (win_valid),
        .win_sample     (win_sample),
        .dec_valid      (dec_valid),
        .dec_bit        (dec_bit),
        .dec_rel        (dec_rel),
        .cfg_loaded     (cfg_loaded),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (2'b00),
        .scan_out       (scan_out)
    );

    // count core cycles and check every output
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(negedge core_clk) begin
        if (core_rst_n && dec_valid) begin
            check_window();
        end else if (core_rst_n && (dec_valid !== 1'b0 || dec_bit !== '0 || dec_rel !== '0)) begin
            dirty_cycles++;
            if (dirty_cycles <= 5) begin
                $display("FAIL cycle %0d: outputs not zero while dec_valid is low", core_cycle);
            end
        end
    end

    task automatic check_window();
        logic [159:0] expected;
        int           latency;
        int           wrong_bits;
        int           wrong_rels;

        if (checked >= issued) begin
            failed++;
            $display("FAIL cycle %0d: dec_valid without a window in flight", core_cycle);
            return;
        end
        expected = expected_mem[checked];
        latency = core_cycle - issue_cycle[checked];
        wrong_bits = 0;
        wrong_rels = 0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (dec_bit[bit_index] !== expected[bit_index]) begin
                wrong_bits++;
            end
            if (dec_rel[4*bit_index +: 4] !== expected[32+4*bit_index +: 4]) begin
                wrong_rels++;
            end
        end
        if (wrong_bits == 0 && wrong_rels == 0 && latency == LATENCY) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL window %0d: latency %0d (expected %0d), %0d wrong bits, %0d wrong reliabilities",
                     checked, latency, LATENCY, wrong_bits, wrong_rels);
            $display("  dec_bit  %h expected %h", dec_bit, expected[31:0]);
            $display("  dec_rel  %h", dec_rel);
            $display("  expected %h", expected[159:32]);
        end
        checked++;
    endtask

    // ring access, one word per ring cycle
    always @(posedge ring_clk) begin
        if (ring_out_valid && !ring_out_sof) begin
            ring_read_data <= ring_out_data;
            ring_read_seen <= 1'b1;
        end
    end

    task automatic ring_word(input logic sof, input logic [15:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sof = sof;
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
        ring_word(1'b1, {2'd1, 1'b0, 4'd0, 1'b0, address});
        ring_word(1'b0, data);
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
        ring_word(1'b1, {2'd2, 1'b0, 4'd0, 1'b0, address});
        ring_read_seen = 1'b0;
        ring_word(1'b0, 16'h0000);
        repeat (2) @(posedge ring_clk);
        data = ring_read_data;
    endtask

    // load a configuration and commit it
    task automatic load_config(input logic [167:0] values);
        logic [15:0] status;

        ring_write(8'h04, {8'h00, values[7:0]});
        ring_write(8'h05, {8'h00, values[15:8]});
        ring_write(8'h06, {8'h00, values[23:16]});
        ring_write(8'h07, {8'h00, values[31:24]});
        ring_write(8'h08, {8'h00, values[39:32]});
        for (int entry = 0; entry < 16; entry++) begin
            ring_write(8'h10 + 8'(entry), {8'h00, values[40+8*entry +: 8]});
        end
        ring_write(8'h01, 16'h0001);
        for (int poll = 0; poll < 50; poll++) begin
            ring_read(8'h02, status);
            if (!status[0] && status[1]) begin
                return;
            end
        end
        failed++;
        $display("FAIL commit did not complete, STATUS %h", status);
    endtask

    // stream the windows of one segment
    task automatic stream(input int first, input int count, input logic gaps);
        for (int index = first; index < first + count; index++) begin
            issue(index, gaps);
        end
        @(negedge core_clk);
        win_valid = 1'b0;
        win_sample = '0;
    endtask

    task automatic issue(input int index, input logic gaps);
        while (gaps && $urandom_range(0, 2) == 0) begin
            @(negedge core_clk);
            win_valid = 1'b0;
            win_sample = '0;
        end
        @(negedge core_clk);
        win_valid = 1'b1;
        win_sample = window_mem[index];
        issue_cycle[index] = core_cycle + 1;
        issued = index + 1;
    endtask

    // Core reset in traffic: the window leaving at the first edge is still
    // decided, every later one is lost, and the settings must be loaded again.
    task automatic core_reset(input logic [167:0] values);
        @(negedge core_clk);
        win_valid = 1'b0;
        win_sample = '0;
        core_rst_n = 1'b0;
        @(negedge core_clk);
        #1;
        checked = issued;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        if (cfg_loaded === 1'b0 && dec_valid === 1'b0) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL after core reset: cfg_loaded %b dec_valid %b", cfg_loaded, dec_valid);
        end
        load_config(values);
    endtask

    // Ring reset in traffic: decisions go on with the active settings.
    task automatic ring_reset();
        repeat (20) @(negedge core_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    task automatic drain();
        for (int wait_cycle = 0; wait_cycle < LATENCY + 10 && checked < issued; wait_cycle++) begin
            @(negedge core_clk);
        end
        repeat (4) @(negedge core_clk);
        if (checked != issued) begin
            failed++;
            $display("FAIL %0d windows issued, %0d decided", issued, checked);
            checked = issued;
        end
    endtask

    initial begin
        int segments;
        int first;
        int count;
        string notes;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/rtl_tile/vectors_w24";
        end
        for (int index = 0; index < MAX_SEGMENTS; index++) begin
            plan_mem[index] = '0;
        end
        $readmemh({vectors, "/config.hex"}, config_mem);
        $readmemh({vectors, "/plan.hex"}, plan_mem);
        $readmemh({vectors, "/window.hex"}, window_mem);
        $readmemh({vectors, "/expected.hex"}, expected_mem);
        segments = 0;
        while (segments < MAX_SEGMENTS && plan_mem[segments] != '0) begin
            segments++;
        end
        $display("tile bench: WINDOW %0d, %0d segments from %s", WINDOW, segments, vectors);

        // reset both domains
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);

        // every output known and idle after reset
        if (dec_valid === 1'b0 && dec_bit === '0 && dec_rel === '0 && cfg_loaded === 1'b0
                && ring_out_valid === 1'b0 && ring_out_sof === 1'b0 && ring_out_data === '0
                && scan_out === 2'b00) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL outputs after reset: dec_valid %b cfg_loaded %b ring_out_valid %b dec_bit %h",
                     dec_valid, cfg_loaded, ring_out_valid, dec_bit);
        end

        first = 0;
        for (int segment = 0; segment < segments; segment++) begin
            notes = "";
            if (plan_mem[segment][16]) begin
                notes = {notes, ", gaps"};
            end
            if (plan_mem[segment][17]) begin
                notes = {notes, ", core reset halfway"};
            end
            if (plan_mem[segment][18]) begin
                notes = {notes, ", ring reset in traffic"};
            end
            $display("segment %0d: %0d windows%s", segment, plan_mem[segment][15:0], notes);
            load_config(config_mem[segment]);
            if (plan_mem[segment][17]) begin
                count = int'(plan_mem[segment][15:0]) / 2;
                stream(first, count, plan_mem[segment][16]);
                core_reset(config_mem[segment]);
                stream(first + count, int'(plan_mem[segment][15:0]) - count, plan_mem[segment][16]);
            end else if (plan_mem[segment][18]) begin
                fork
                    stream(first, int'(plan_mem[segment][15:0]), plan_mem[segment][16]);
                    ring_reset();
                join
            end else begin
                stream(first, int'(plan_mem[segment][15:0]), plan_mem[segment][16]);
            end
            drain();
            first += int'(plan_mem[segment][15:0]);
        end

        if (dirty_cycles == 0) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL outputs were not zero in %0d cycles without dec_valid", dirty_cycles);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("tile bench failed");
        end
        $finish;
    end

endmodule
