// Tentative level slicer

module mlse_slicer #(
    parameter int CHAINS = 1
) (
    input  logic                 clk,
    input  logic [10*CHAINS-1:0] partial_in,
    input  logic [2*CHAINS-1:0]  level_prev,
    input  logic [19:0]          cursor_sign,
    input  logic [39:0]          first_products,
    output logic [2*CHAINS-1:0]  level_out,
    output logic [2*CHAINS-1:0]  pair_out
);

    logic signed [10:0] cursor;
    logic signed [10:0] cursor_negative;
    logic signed [10:0] double_cursor;
    logic signed [10:0] double_cursor_negative;

    assign cursor_negative = 11'(signed'(cursor_sign[9:0]));
    assign cursor = 11'(signed'(cursor_sign[19:10]));
    assign double_cursor_negative = cursor_negative <<< 1;
    assign double_cursor = cursor <<< 1;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        logic [1:0]         prev;
        logic [1:0]         negated;
        logic signed [10:0] equalized;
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

        always_ff @(posedge clk) begin
            level_out[2*chain +: 2] <= level;
            pair_out[2*chain +: 2] <= pair;
        end
    end

endmodule
