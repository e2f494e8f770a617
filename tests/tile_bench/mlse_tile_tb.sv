// Tile testbench

`timescale 1ns / 1ps

module mlse_tile_tb;

    localparam int WINDOW = 24;
    localparam int LATENCY = WINDOW + 4;
    localparam int MAX_SEGMENTS = 64;
    localparam int MAX_WINDOWS = 1024;
    localparam int MAX_FAILURES = 10;
    localparam int WATCHDOG_NS = 400000;

    localparam logic [7:0] ADDR_COMMIT = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;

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
    logic [23:0]         plan_mem [MAX_SEGMENTS];
    logic [WINDOW*8-1:0] window_mem [MAX_WINDOWS];
    logic [159:0]        expected_mem [MAX_WINDOWS];

    string               run_name;
    int                  passed = 0;
    int                  failed = 0;
    int                  core_cycle = 0;
    int                  issued = 0;
    int                  checked = 0;
    int                  issue_cycle [MAX_WINDOWS];
    int                  dirty_cycles = 0;
    int                  commits = 0;
    logic [15:0]         ring_read_data;

    mlse_tile dut (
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

    // clocks
    real core_period_ns;
    int  core_high_ps;
    int  core_low_ps;

    initial begin
        core_period_ns = 1.205;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_high_ps = $rtoi(core_period_ns * 500.0 + 0.5);
        core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
        // The delays come from the plusarg, so they cannot be checked statically.
        /* verilator lint_off ZERODLY */
        forever begin
            #(core_low_ps * 1ps) core_clk = 1'b1;
            #(core_high_ps * 1ps) core_clk = 1'b0;
        end
        /* verilator lint_on ZERODLY */
    end

    // Start the ring clock at 3 ps modulo 5 ps, so that its edges never meet a core edge.
    initial begin
        #3333ps;
        forever begin
            ring_clk = 1'b1;
            #5ns ring_clk = 1'b0;
            #5ns;
        end
    end

    initial begin
        #(WATCHDOG_NS * 1ns);
        $display("%s: watchdog after %0d ns, %0d of %0d windows checked", run_name, WATCHDOG_NS, checked, issued);
        finish_run(1'b1);
    end

    // verdict
    task automatic fail(input string message);
        failed++;
        if (failed <= MAX_FAILURES) begin
            $display("%s: FAIL at core cycle %0d: %s", run_name, core_cycle, message);
        end
        if (failed >= MAX_FAILURES) begin
            finish_run(1'b0);
        end
    endtask

    task automatic finish_run(input logic timed_out);
        $display("%s: %0d passed, %0d failed, %0d windows checked", run_name, passed, failed, checked);
        if (failed == 0 && dirty_cycles == 0 && !timed_out) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // check every output
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(negedge core_clk) begin
        if (core_rst_n && dec_valid) begin
            check_window();
        end else if (core_rst_n && (dec_valid !== 1'b0 || dec_bit !== '0 || dec_rel !== '0)) begin
            dirty_cycles++;
            fail("outputs not zero while dec_valid is low");
        end
    end

    task automatic check_window();
        logic [159:0] expected;
        int           latency;

        if (checked >= issued) begin
            fail("dec_valid without a window in flight");
            return;
        end
        expected = expected_mem[checked];
        latency = core_cycle - issue_cycle[checked];
        if (dec_bit === expected[31:0] && dec_rel === expected[159:32] && latency == LATENCY) begin
            passed++;
        end else begin
            fail($sformatf("window %0d: latency %0d, dec_bit %h expected %h, dec_rel %h expected %h", checked,
                           latency, dec_bit, expected[31:0], dec_rel, expected[159:32]));
        end
        checked++;
    endtask

    // ring access, one word per ring cycle
    always @(posedge ring_clk) begin
        if (ring_out_valid && !ring_out_sof) begin
            ring_read_data <= ring_out_data;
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
        ring_word(1'b0, 16'h0000);
        repeat (2) @(posedge ring_clk);
        data = ring_read_data;
    endtask

    // commit the shadows and wait for the acknowledge
    task automatic commit();
        logic [15:0] status;

        ring_write(ADDR_COMMIT, 16'h0001);
        commits++;
        for (int poll = 0; poll < 50; poll++) begin
            ring_read(ADDR_STATUS, status);
            if (!status[0] && status[1]) begin
                if (cfg_loaded === 1'b1) begin
                    passed++;
                end else begin
                    fail("cfg_loaded low after a commit");
                end
                return;
            end
        end
        fail($sformatf("commit did not complete, STATUS %h", status));
    endtask

    task automatic load_config(input logic [167:0] values);
        ring_write(8'h04, {8'h00, values[7:0]});
        ring_write(8'h05, {8'h00, values[15:8]});
        ring_write(8'h06, {8'h00, values[23:16]});
        ring_write(8'h07, {8'h00, values[31:24]});
        ring_write(8'h08, {8'h00, values[39:32]});
        for (int entry = 0; entry < 16; entry++) begin
            ring_write(8'h10 + 8'(entry), {8'h00, values[40+8*entry +: 8]});
        end
        commit();
    endtask

    // windows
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

    task automatic stream(input int first, input int count, input logic gaps);
        for (int index = first; index < first + count; index++) begin
            issue(index, gaps);
        end
        @(negedge core_clk);
        win_valid = 1'b0;
        win_sample = '0;
    endtask

    task automatic drain();
        for (int wait_cycle = 0; wait_cycle < LATENCY + 10 && checked < issued; wait_cycle++) begin
            @(negedge core_clk);
        end
        repeat (4) @(negedge core_clk);
        if (checked != issued) begin
            fail($sformatf("%0d windows issued, %0d decided", issued, checked));
            checked = issued;
        end
    endtask

    // Core reset in traffic: the window leaving at the first edge is still decided and every later one is
    // lost. The first window after the reset enters in the first cycle after the reset pin register releases.
    task automatic core_reset();
        @(negedge core_clk);
        win_valid = 1'b0;
        win_sample = '0;
        core_rst_n = 1'b0;
        @(negedge core_clk);
        #1ps;
        checked = issued;
        repeat (8) @(negedge core_clk);
        if (cfg_loaded === 1'b0 && dec_valid === 1'b0) begin
            passed++;
        end else begin
            fail($sformatf("in core reset: cfg_loaded %b dec_valid %b", cfg_loaded, dec_valid));
        end
        core_rst_n = 1'b1;
    endtask

    // ring reset in traffic
    task automatic ring_reset(input int cycles);
        repeat (20) @(negedge core_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        commits = 0;
    endtask

    initial begin
        int          segments;
        int          first;
        int          count;
        logic [23:0] plan;

        if (!$value$plusargs("test=%s", run_name)) begin
            run_name = "datapath";
        end
        for (int index = 0; index < MAX_SEGMENTS; index++) begin
            plan_mem[index] = '0;
        end
        $readmemh({"tests/cases/tile/", run_name, "/config.hex"}, config_mem);
        $readmemh({"tests/cases/tile/", run_name, "/plan.hex"}, plan_mem);
        $readmemh({"tests/cases/tile/", run_name, "/window.hex"}, window_mem);
        $readmemh({"tests/cases/tile/", run_name, "/expected.hex"}, expected_mem);
        segments = 0;
        while (segments < MAX_SEGMENTS && plan_mem[segments] != '0) begin
            segments++;
        end
        $display("%s: %0d segments from tests/cases/tile/%s", run_name, segments, run_name);
        if (segments == 0) begin
            fail("no segments read");
            finish_run(1'b0);
        end

        // reset both domains
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        if (dec_valid === 1'b0 && dec_bit === '0 && dec_rel === '0 && cfg_loaded === 1'b0
                && ring_out_valid === 1'b0 && ring_out_sof === 1'b0 && ring_out_data === '0
                && scan_out === 2'b00) begin
            passed++;
        end else begin
            fail("outputs after reset not idle");
        end

        first = 0;
        for (int segment = 0; segment < segments; segment++) begin
            plan = plan_mem[segment];
            count = int'(plan[15:0]);
            $display("%s: segment %0d, %0d windows, flags %02h", run_name, segment, count, plan[23:16]);
            load_config(config_mem[segment]);
            if (plan[17] || plan[19]) begin
                // the second half is decided with the reset values unless the settings are loaded again
                stream(first, count / 2, plan[16]);
                core_reset();
                if (plan[17]) begin
                    load_config(config_mem[segment]);
                end
                stream(first + count / 2, count - count / 2, plan[16]);
            end else if (plan[18] || plan[20]) begin
                // A reset of one ring cycle needs the commit toggle set, so it clears the toggle while the
                // core side still holds it.
                if (plan[20] && commits % 2 == 0) begin
                    commit();
                end
                fork
                    stream(first, count, plan[16]);
                    ring_reset(plan[20] ? 1 : 3);
                join
            end else begin
                stream(first, count, plan[16]);
            end
            drain();
            first += count;
        end

        finish_run(1'b0);
    end

endmodule
