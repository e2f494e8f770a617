// Phase-slip counter

module mlse_top_slip_counter (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        slip,
    output logic [15:0] gray
);

    logic [15:0] count;
    logic [15:0] count_next;
    logic        count_clk;

    assign count_next = count + 16'd1;

    // The reset opens the gate too, because a gate enabled by the slip alone would keep the count through a reset.
    mlse_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (slip | reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset) begin
            count <= 16'd0;
            gray <= 16'd0;
        end else begin
            count <= count_next;
            gray <= count_next ^ (count_next >> 1);
        end
    end

endmodule
