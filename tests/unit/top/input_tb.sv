// Input staging unit testbench

module input_tb;

    localparam int WINDOW = 24;
    localparam int LEAD = (WINDOW - 16) / 2;
    localparam int WIDTH = WINDOW * 8;
    localparam int DELAY = 3;
    localparam int CYCLES = 400;

    logic                 clk = 1'b0;
    logic                 reset = 1'b1;
    logic                 half_rate = 1'b0;
    logic                 ready = 1'b0;
    logic                 eq_valid = 1'b0;
    logic [1023:0]        eq_sample = '0;
    logic                 eq_align_lock = 1'b0;
    logic [3:0]           eq_align_phase = 4'd0;
    logic                 accept;
    logic                 align_lock;
    logic [3:0]           align_phase;
    logic [7:0]           win_valid;
    logic [8*WIDTH-1:0]   win_sample;

    // stimulus by cycle
    logic [1023:0]        word [CYCLES];
    bit                   taken [CYCLES];
    bit                   rate [CYCLES];
    int                   cycle = 0;
    int                   errors = 0;
    int                   passed = 0;
    int                   failed = 0;

    always #1 clk = ~clk;

    mlse_top_input #(.WINDOW(WINDOW)) dut (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .half_rate      (half_rate),
        .ready          (ready),
        .eq_valid       (eq_valid),
        .eq_sample      (eq_sample),
        .eq_align_lock  (eq_align_lock),
        .eq_align_phase (eq_align_phase),
        .accept         (accept),
        .align_lock     (align_lock),
        .align_phase    (align_phase),
        .win_valid      (win_valid),
        .win_sample     (win_sample)
    );

    // expected window sample of a tile, from the words around it
    function automatic logic [7:0] expected_sample(input int source, input int tile, input int step);
        int length;
        int sample;

        length = rate[source] ? 64 : 128;
        sample = 16 * tile - LEAD + step;
        if (sample < 0) begin
            return taken[source-1] ? word[source-1][8*(length+sample) +: 8] : 8'd0;
        end
        if (sample >= length) begin
            return taken[source+1] ? word[source+1][8*(sample-length) +: 8] : 8'd0;
        end
        return word[source][8*sample +: 8];
    endfunction

    // check the windows of the word driven DELAY cycles earlier
    task automatic check_windows();
        if (cycle >= DELAY + 2) begin
            int source;

            source = cycle - DELAY;
            for (int tile = 0; tile < 8; tile++) begin
                bit want_valid;

                want_valid = taken[source] && (tile < 4 || !rate[source]);
                if (win_valid[tile] !== want_valid) begin
                    $display("  cycle %0d tile %0d: win_valid %b, expected %b", cycle, tile, win_valid[tile], want_valid);
                    errors++;
                end
                for (int step = 0; step < WINDOW; step++) begin
                    logic [7:0] want;
                    logic [7:0] got;

                    want = want_valid ? expected_sample(source, tile, step) : 8'd0;
                    got = win_sample[tile*WIDTH + 8*step +: 8];
                    if (got !== want) begin
                        $display("  cycle %0d tile %0d step %0d: %h, expected %h", cycle, tile, step, got, want);
                        errors++;
                    end
                end
            end
        end
    endtask

    task automatic run_case(input string name, input bit half, input int valid_percent, input int ready_percent);
        $display("case: %s", name);
        errors = 0;
        half_rate = half;
        for (int index = 0; index < CYCLES; index++) begin
            taken[index] = 1'b0;
            rate[index] = half;
        end
        @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        cycle = 0;
        reset = 1'b0;
        for (int index = 0; index < CYCLES; index++) begin
            bit valid;

            for (int part = 0; part < 32; part++) begin
                word[index][32*part +: 32] = $urandom;
            end
            valid = index < CYCLES - 8 && $urandom % 100 < valid_percent;
            eq_valid = valid;
            eq_sample = word[index];
            @(negedge clk);
            ready = $urandom % 100 < ready_percent;
            taken[index] = valid && ready;
            cycle = index + 1;
            check_windows();
        end
        if (errors == 0) begin
            passed++;
            $display("  PASS %s", name);
        end else begin
            failed++;
            $display("  FAIL %s (%0d errors)", name, errors);
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        run_case("full rate, continuous", 1'b0, 100, 100);
        run_case("full rate, bursts and refusals", 1'b0, 70, 80);
        run_case("half rate, continuous", 1'b1, 100, 100);
        run_case("half rate, bursts and refusals", 1'b1, 60, 85);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
