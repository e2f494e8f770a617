// Scan shift bench of the tile netlist

module mlse_tile_scan_tb;

    logic         scan_clk;
    logic         scan_en;
    logic         reset_n;
    logic         win_valid;
    logic [191:0] win_sample;
    logic         ring_in_valid;
    logic         ring_in_sof;
    logic [15:0]  ring_in_data;
    logic [1:0]   scan_in;
    logic [1:0]   scan_out;
    logic         done;

    // The tile has no clock mux: in shift mode both clock pins carry the scan clock.
    mlse_tile dut (
        .core_clk       (scan_clk),
        .ring_clk       (scan_clk),
        .core_rst_n     (reset_n),
        .ring_rst_n     (reset_n),
        .win_valid      (win_valid),
        .win_sample     (win_sample),
        .dec_valid      (),
        .dec_bit        (),
        .dec_rel        (),
        .cfg_loaded     (),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (),
        .ring_out_sof   (),
        .ring_out_data  (),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shift_check #(.CHAINS(2)) u_check (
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

    // shift mode, with both resets held by the tester
    initial begin
        scan_en = 1'b1;
        reset_n = 1'b0;
        $display("scan_shift: mlse_tile, scan_en 1, both resets asserted");
    end

    // Functional inputs change at random, because no flop may take its D input while shifting.
    always @(negedge scan_clk) begin
        win_valid <= 1'($urandom);
        for (int word = 0; word < 6; word++) begin
            win_sample[32*word +: 32] <= $urandom;
        end
        ring_in_valid <= 1'($urandom);
        ring_in_sof <= 1'($urandom);
        ring_in_data <= 16'($urandom);
    end

endmodule
