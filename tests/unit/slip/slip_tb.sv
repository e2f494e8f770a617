// Slip counter and crossing unit testbench

module slip_tb;

    localparam logic [7:0] ADDR_SLIP_COUNT = 8'h05;
    localparam int WRAP_SLIPS = 66000;
    localparam int PATTERN_SLIPS = 3000;
    localparam int RESETS = 48;

    // A read's count comes from the synchronizer's first stage two ring edges earlier.
    localparam int SYNC_EDGES = 2;

    // Each path from the core side into a first stage is bounded by one core period. The Gray bits arrive spread
    // over most of it and the reset flag somewhere inside it, so that a read can fall between them.
    localparam realtime FLAG_DELAY = 0.4ns;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_reset = 1'b1;
    logic        reset_request = 1'b1;
    logic        ring_rst = 1'b1;
    logic        slip = 1'b0;
    logic [15:0] gray;
    logic [15:0] gray_late;
    logic        core_reset_late;
    logic [15:0] reg_rdata;
    logic        rate_half;
    logic        top_loaded;

    int          errors = 0;
    int          passed = 0;
    int          failed = 0;

    // the count that the core side holds, and the one before its last change
    logic [15:0] expected = 16'd0;
    logic [15:0] expected_before = 16'd0;
    logic [15:0] sampled [SYNC_EDGES];
    logic [15:0] sampled_before [SYNC_EDGES];

    // what the reads saw
    int          reads = 0;
    int          masked_reads = 0;
    int          flag_leads = 0;
    logic [15:0] seen_ones = 16'h0000;
    logic [15:0] seen_zeros = 16'h0000;
    logic        check_reads = 1'b0;

    // clocks: core 1.205 ns, ring 10 ns, with edges apart
    initial begin
        #0.6ns;
        forever begin
            #0.602ns core_clk = 1'b1;
            #0.603ns core_clk = 1'b0;
        end
    end

    initial begin
        #3.333ns;
        forever #5ns ring_clk = ~ring_clk;
    end

    always @(posedge core_clk) begin
        core_reset <= reset_request;
    end

    mlse_top_slip_counter u_counter (
        .clk     (core_clk),
        .reset   (core_reset),
        .scan_en (1'b0),
        .slip    (slip),
        .gray    (gray)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_skew
        assign #(0.03ns + 0.07ns * bit_index) gray_late[bit_index] = gray[bit_index];
    end

    assign #(FLAG_DELAY) core_reset_late = core_reset;

    mlse_top_config u_config (
        .ring_clk      (ring_clk),
        .ring_rst      (ring_rst),
        .reg_write     (1'b0),
        .reg_read      (1'b1),
        .reg_addr      (ADDR_SLIP_COUNT),
        .reg_wdata     (16'h0000),
        .reg_rdata     (reg_rdata),
        .core_clk      (core_clk),
        .core_rst      (core_reset_late),
        .scan_en       (1'b0),
        .tile_loaded   (8'h00),
        .half_rate_now (1'b0),
        .ready         (1'b0),
        .rate_half     (rate_half),
        .top_loaded    (top_loaded),
        .slip_gray     (gray_late)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            expected_before <= expected;
            expected <= 16'd0;
        end else if (slip) begin
            expected_before <= expected;
            expected <= expected + 16'd1;
        end
    end

    // Check the read on every ring edge. While core_in_reset is 1 it must be 0, otherwise the count before or
    // after the last change that the first stage could have taken.
    always @(posedge ring_clk) begin
        logic [15:0] value;
        logic        in_reset;
        value = reg_rdata;
        in_reset = u_config.core_in_reset;
        if (check_reads) begin
            reads++;
            if (in_reset) begin
                masked_reads++;
                if (u_config.slip_count !== 16'h0000) begin
                    flag_leads++;
                end
                if (value !== 16'h0000) begin
                    $display("  read %04h while core_in_reset is 1", value);
                    errors++;
                end
            end else begin
                if (value !== sampled[SYNC_EDGES-1] && value !== sampled_before[SYNC_EDGES-1]) begin
                    $display("  read %04h, expected %04h or %04h", value, sampled_before[SYNC_EDGES-1],
                             sampled[SYNC_EDGES-1]);
                    errors++;
                end
                seen_ones |= value;
                seen_zeros |= ~value;
            end
        end
        for (int stage = SYNC_EDGES - 1; stage > 0; stage--) begin
            sampled[stage] <= sampled[stage-1];
            sampled_before[stage] <= sampled_before[stage-1];
        end
        sampled[0] <= expected;
        sampled_before[0] <= expected_before;
    end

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

    task automatic expect_value(input string what, input logic [15:0] want);
        if (reg_rdata !== want) begin
            $display("  %s: read %04h, expected %04h", what, reg_rdata, want);
            errors++;
        end
    endtask

    // drive slips on core cycles, gap idle cycles after each
    task automatic drive_slips(input int count, input int gap);
        for (int index = 0; index < count; index++) begin
            @(negedge core_clk);
            slip = 1'b1;
            @(negedge core_clk);
            slip = 1'b0;
            repeat (gap) @(negedge core_clk);
        end
    endtask

    // back-to-back slips, one in every core cycle
    task automatic drive_burst(input int count);
        @(negedge core_clk);
        slip = 1'b1;
        repeat (count) @(negedge core_clk);
        slip = 1'b0;
    endtask

    task automatic settle();
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
    endtask

    initial begin
        int slips;
        int length;
        realtime offset;

        repeat (4) @(posedge ring_clk);
        reset_request = 1'b0;
        ring_rst = 1'b0;
        settle();
        check_reads = 1'b1;

        begin_case("slips at random gaps, each read the count before or after the last slip");
        slips = 0;
        while (slips < PATTERN_SLIPS) begin
            length = $urandom_range(1, 6);
            drive_slips(length, $urandom_range(0, 14));
            slips += length;
        end
        settle();
        expect_value("after the pattern", 16'(slips));
        end_case("slips at random gaps, each read the count before or after the last slip");

        begin_case("back-to-back slips past 0xFFFF, every bit read as 0 and as 1");
        for (int block = 0; block < WRAP_SLIPS / 8192 + 1; block++) begin
            length = block == WRAP_SLIPS / 8192 ? WRAP_SLIPS % 8192 : 8192;
            drive_burst(length);
            slips += length;
            $display("  %0d slips, count %04h", slips, expected);
        end
        settle();
        expect_value("after the wrap", 16'(slips));
        if (slips < 65536 + PATTERN_SLIPS || seen_ones !== 16'hFFFF || seen_zeros !== 16'hFFFF) begin
            $display("  %0d slips; bits read as 1: %04h, as 0: %04h", slips, seen_ones, seen_zeros);
            errors++;
        end
        end_case("back-to-back slips past 0xFFFF, every bit read as 0 and as 1");

        begin_case("core resets of 30 ns and more at swept ring phases, reads 0 or never a mix");
        for (int index = 0; index < RESETS; index++) begin
            drive_slips($urandom_range(2, 40), $urandom_range(0, 3));
            @(posedge ring_clk);
            offset = 0.205ns * index;
            #(offset);
            @(negedge core_clk);
            reset_request = 1'b1;
            repeat (25 + index % 9) @(negedge core_clk);
            reset_request = 1'b0;
            @(posedge ring_clk);
            #(0.185ns * (RESETS - index));
            drive_slips($urandom_range(1, 3), $urandom_range(0, 2));
            settle();
            expect_value($sformatf("reset %0d", index), expected);
        end
        $display("  %0d resets, %0d reads during them", RESETS, masked_reads);
        end_case("core resets of 30 ns and more at swept ring phases, reads 0 or never a mix");

        begin_case("a read in the ring cycle where core_in_reset leads the cleared count returns 0");
        if (flag_leads == 0) begin
            $display("  no read met core_in_reset ahead of the cleared count");
            errors++;
        end else begin
            $display("  %0d reads met core_in_reset ahead of the cleared count", flag_leads);
        end
        end_case("a read in the ring cycle where core_in_reset leads the cleared count returns 0");

        begin_case("a ring reset alone keeps the count, with slips during it");
        drive_slips(7, 1);
        settle();
        @(negedge ring_clk);
        ring_rst = 1'b1;
        drive_slips(5, 9);
        repeat (3) @(negedge ring_clk);
        ring_rst = 1'b0;
        @(posedge ring_clk);
        @(negedge ring_clk);
        expect_value("first ring cycle after the ring reset", expected);
        end_case("a ring reset alone keeps the count, with slips during it");

        $display("%0d reads checked", reads);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
