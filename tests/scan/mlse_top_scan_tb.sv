// Scan shift bench of the top netlist

module mlse_top_scan_tb;

    logic          core_clk;
    logic          ring_clk;
    logic          scan_clk;
    logic          test_mode;
    logic          scan_en;
    logic          reset_n;
    logic          eq_valid;
    logic [1023:0] eq_sample;
    logic          eq_align_lock;
    logic [3:0]    eq_align_phase;
    logic          ring_in_valid;
    logic          ring_in_sof;
    logic [15:0]   ring_in_data;
    logic [10:0]   scan_in;
    logic [10:0]   scan_out;
    logic          done;

    mlse_top dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (reset_n),
        .ring_rst_n     (reset_n),
        .eq_valid       (eq_valid),
        .eq_sample      (eq_sample),
        .eq_align_lock  (eq_align_lock),
        .eq_align_phase (eq_align_phase),
        .fec_valid      (),
        .fec_data       (),
        .fec_min_rel    (),
        .fec_weak_idx   (),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (),
        .ring_out_sof   (),
        .ring_out_data  (),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shift_check #(.CHAINS(11)) u_check (
        .clk      (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done)
    );

    // scan clock, 100 MHz
    initial begin
        scan_clk = 1'b0;
        forever begin
            #5ns scan_clk = 1'b1;
            #5ns scan_clk = 1'b0;
        end
    end

    // The functional clocks keep running at their own rates: the clock muxes must block them.
    initial begin
        core_clk = 1'b0;
        forever #0.6025ns core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #1.3ns;
        forever #5ns ring_clk = ~ring_clk;
    end

    // shift mode, with both resets held by the tester
    initial begin
        test_mode = 1'b1;
        scan_en = 1'b1;
        reset_n = 1'b0;
        $display("scan_shift: mlse_top, test_mode 1, scan_en 1, both resets asserted");
    end

    // Functional inputs change at random, because no flop may take its D input while shifting.
    always @(negedge scan_clk) begin
        eq_valid <= 1'($urandom);
        for (int word = 0; word < 32; word++) begin
            eq_sample[32*word +: 32] <= $urandom;
        end
        eq_align_lock <= 1'($urandom);
        eq_align_phase <= 4'($urandom);
        ring_in_valid <= 1'($urandom);
        ring_in_sof <= 1'($urandom);
        ring_in_data <= 16'($urandom);
    end

endmodule
