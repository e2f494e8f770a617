// Rate controller unit testbench

module rate_tb;

    localparam int DRAIN_CYCLES = 33;
    localparam int SETTLE_CYCLES = 4;

    logic       clk = 1'b0;
    logic       reset = 1'b1;
    logic       input_reset = 1'b1;
    logic       ring_reset = 1'b0;
    logic       rate_half = 1'b0;
    logic       top_loaded = 1'b0;
    logic [7:0] tile_loaded = 8'h00;
    logic       half_rate_now;
    logic       ready;
    logic       gearbox_clear;
    logic       upper_clock_run;

    int         errors = 0;
    int         clear_cycles = 0;
    int         passed = 0;
    int         failed = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        if (gearbox_clear === 1'b1) begin
            clear_cycles++;
        end
    end

    mlse_top_rate #(.DRAIN_CYCLES(DRAIN_CYCLES)) dut (
        .clk             (clk),
        .reset           (reset),
        .input_reset     (input_reset),
        .ring_reset      (ring_reset),
        .scan_en         (1'b0),
        .rate_half       (rate_half),
        .top_loaded      (top_loaded),
        .tile_loaded     (tile_loaded),
        .half_rate_now   (half_rate_now),
        .ready           (ready),
        .gearbox_clear   (gearbox_clear),
        .upper_clock_run (upper_clock_run)
    );

    task automatic expect_state(input string what, input bit want_half, input bit want_ready, input bit want_run);
        if (half_rate_now !== want_half || ready !== want_ready || upper_clock_run !== want_run) begin
            $display("  %s: half %b ready %b run %b, expected %b %b %b", what, half_rate_now, ready, upper_clock_run,
                     want_half, want_ready, want_run);
            errors++;
        end
    endtask

    task automatic begin_case(input string name);
        $display("case: %s", name);
        errors = 0;
    endtask

    task automatic end_case(input string name);
        if (errors == 0) begin
            passed++;
            $display("  PASS %s", name);
        end else begin
            failed++;
            $display("  FAIL %s (%0d errors)", name, errors);
        end
    endtask

    // count cycles until a signal reaches a value
    task automatic wait_for(input string what, ref logic signal, input logic value, input int limit, output int cycles);
        cycles = 0;
        while (signal !== value && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        if (signal !== value) begin
            $display("  %s never reached %b in %0d cycles", what, value, limit);
            errors++;
        end
    endtask

    initial begin
        int cycles;
        repeat (3) @(negedge clk);

        begin_case("ready waits for every running node after reset");
        reset = 1'b0;
        @(negedge clk);
        input_reset = 1'b0;
        repeat (4) @(negedge clk);
        expect_state("before any commit", 1'b0, 1'b0, 1'b1);
        top_loaded = 1'b1;
        tile_loaded = 8'h7F;
        repeat (3) @(negedge clk);
        expect_state("tile 7 not loaded", 1'b0, 1'b0, 1'b1);
        tile_loaded = 8'hFF;
        @(negedge clk);
        expect_state("all loaded", 1'b0, 1'b1, 1'b1);
        end_case("ready waits for every running node after reset");

        begin_case("going to half rate drains, clears and stops tiles 4 to 7");
        rate_half = 1'b1;
        @(negedge clk);
        expect_state("cycle after the commit", 1'b0, 1'b0, 1'b1);
        clear_cycles = 0;
        cycles = 0;
        while (!half_rate_now && cycles < 100) begin
            if (upper_clock_run !== 1'b1 || ready !== 1'b0) begin
                $display("  cycle %0d of the drain: run %b ready %b", cycles, upper_clock_run, ready);
                errors++;
            end
            @(negedge clk);
            cycles++;
        end
        if (cycles < DRAIN_CYCLES) begin
            $display("  rate changed after %0d cycles, drain is %0d", cycles, DRAIN_CYCLES);
            errors++;
        end
        wait_for("clock enable", upper_clock_run, 1'b0, 4, cycles);
        tile_loaded = 8'h0F;
        wait_for("ready", ready, 1'b1, SETTLE_CYCLES + 4, cycles);
        if (clear_cycles != 1) begin
            $display("  gearbox clear seen in %0d cycles, expected 1", clear_cycles);
            errors++;
        end
        expect_state("half rate running", 1'b1, 1'b1, 1'b0);
        end_case("going to half rate drains, clears and stops tiles 4 to 7");

        begin_case("a ring reset at half rate runs tiles 4 to 7 for 16 cycles after it");
        ring_reset = 1'b1;
        repeat (2) @(negedge clk);
        expect_state("during the ring reset", 1'b1, 1'b1, 1'b1);
        ring_reset = 1'b0;
        wait_for("clock enable", upper_clock_run, 1'b0, 40, cycles);
        if (cycles < 16 || cycles > 18) begin
            $display("  clocks stopped %0d cycles after the release, expected 16 to 18", cycles);
            errors++;
        end
        end_case("a ring reset at half rate runs tiles 4 to 7 for 16 cycles after it");

        begin_case("going to full rate waits for the cfg_loaded of tiles 4 to 7");
        rate_half = 1'b0;
        wait_for("rate in effect", half_rate_now, 1'b0, DRAIN_CYCLES + 4, cycles);
        wait_for("clock enable", upper_clock_run, 1'b1, 2, cycles);
        repeat (SETTLE_CYCLES + 6) @(negedge clk);
        expect_state("tiles 4 to 7 not loaded", 1'b0, 1'b0, 1'b1);
        tile_loaded = 8'hFF;
        repeat (2) @(negedge clk);
        expect_state("full rate running", 1'b0, 1'b1, 1'b1);
        end_case("going to full rate waits for the cfg_loaded of tiles 4 to 7");

        begin_case("a core reset at half rate returns to full rate and drops ready");
        rate_half = 1'b1;
        wait_for("rate in effect", half_rate_now, 1'b1, DRAIN_CYCLES + 4, cycles);
        wait_for("ready", ready, 1'b1, SETTLE_CYCLES + 4, cycles);
        @(negedge clk);
        reset = 1'b1;
        input_reset = 1'b1;
        rate_half = 1'b0;
        top_loaded = 1'b0;
        tile_loaded = 8'h00;
        repeat (2) @(negedge clk);
        expect_state("during the core reset", 1'b0, 1'b0, 1'b1);
        reset = 1'b0;
        @(negedge clk);
        input_reset = 1'b0;
        repeat (20) @(negedge clk);
        expect_state("after the core reset", 1'b0, 1'b0, 1'b1);
        end_case("a core reset at half rate returns to full rate and drops ready");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
