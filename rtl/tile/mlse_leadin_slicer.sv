// Lead-in slicer, four chains

module mlse_leadin_slicer (
    input  logic        clk,
    input  logic [39:0] partial_in,
    input  logic [7:0]  level_prev,
    input  logic [39:0] cursor_products,
    input  logic [39:0] first_products,
    output logic [7:0]  level_out,
    output logic [7:0]  pair_out,
    output logic [31:0] residual_out
);

    logic signed [10:0] cursor;
    logic signed [10:0] cursor_negative;
    logic signed [10:0] double_cursor;
    logic signed [10:0] double_cursor_negative;

    // products of level indices 1 and 2 are minus and plus the tap
    assign cursor_negative = 11'(signed'(cursor_products[19:10]));
    assign cursor = 11'(signed'(cursor_products[29:20]));
    assign double_cursor_negative = cursor_negative <<< 1;
    assign double_cursor = cursor <<< 1;

    for (genvar chain = 0; chain < 4; chain++) begin : g_chain
        logic [1:0]         prev;
        logic [1:0]         negated;
        logic signed [10:0] equalized;
        logic [7:0]         residual [4];
        logic [1:0]         level;
        logic [1:0]         pair;

        // remove the first post-cursor tap: minus L(q) is L(3-q)
        assign prev = level_prev[2*chain +: 2];
        assign negated = ~prev;
        assign equalized = 11'(signed'(partial_in[10*chain +: 10]))
            + 11'(signed'(first_products[10*negated +: 10]));

        // slice at 0 and plus and minus twice the cursor
        always_comb begin
            if (equalized < double_cursor_negative) begin
                level = 2'd0;
            end else if (equalized < 11'sd0) begin
                level = 2'd1;
            end else if (equalized < double_cursor) begin
                level = 2'd2;
            end else begin
                level = 2'd3;
            end
        end

        // pick the pair of adjacent levels
        always_comb begin
            if (equalized < cursor_negative) begin
                pair = 2'd0;
            end else if (equalized < cursor) begin
                pair = 2'd1;
            end else begin
                pair = 2'd2;
            end
        end

        // Form the residual against every level while the slicer decides, then
        // pick one. Only its range, sign and low bits go on, because the
        // error magnitude, the chain sum and its compare follow in one cycle.
        for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
            logic [11:0] full;
            logic        in_range;

            assign full = 12'(equalized) + 12'(signed'(cursor_products[10*(3-candidate) +: 10]));
            assign in_range = full[11:6] == 6'b000000
                || (full[11:6] == 6'b111111 && full[5:0] != 6'd0);
            assign residual[candidate] = {in_range, full[11], full[5:0]};
        end

        always_ff @(posedge clk) begin
            level_out[2*chain +: 2] <= level;
            pair_out[2*chain +: 2] <= pair;
            residual_out[8*chain +: 8] <= residual[level];
        end
    end

endmodule
