// Slip counter checks

module mlse_top_slip_checks (
    input logic        clk,
    input logic        reset,
    input logic        scan_en,
    input logic        slip,
    input logic [15:0] gray,
    input logic [15:0] count
);

    logic        armed = 1'b0;
    logic        reset_before = 1'b1;
    logic [15:0] gray_before;
    logic [15:0] slips;

    // Every edge sees the registers as the edge before left them. The edge that samples the reset and the edge
    // after it, which sees the cleared Gray code, are left out of the one-bit check, because a clear may change
    // several bits at once.
    always @(posedge clk) begin
        if (armed && !scan_en) begin
            if (count !== slips) begin
                $error("slip counter: count %0d after %0d slips since the core reset", count, slips);
            end
            if (gray !== (count ^ (count >> 1))) begin
                $error("slip counter: Gray register %04h is not the Gray code of count %0d", gray, count);
            end
            if (!reset && !reset_before && $countones(gray ^ gray_before) > 1) begin
                $error("slip counter: Gray register went from %04h to %04h in one core cycle", gray_before, gray);
            end
        end
        armed <= armed | (reset === 1'b1);
        reset_before <= reset;
        gray_before <= gray;
        slips <= reset ? 16'd0 : slips + {15'd0, slip};
    end

endmodule
