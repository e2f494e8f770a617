// Tentative level slicer

module mlse_slicer #(
    parameter int CHAINS = 1
) (
    input  logic                  clk,
    input  logic [7:0]            sample_in,
    input  logic [2*CHAINS-1:0]   level_prev,
    input  logic [2*CHAINS-1:0]   level_prev2,
    input  logic [7:0]            h0,
    input  logic [7:0]            h1,
    input  logic [7:0]            h2,
    output logic [7:0]            sample_out,
    output logic [2*CHAINS-1:0]   level_out,
    output logic [2*CHAINS-1:0]   pair_out
);

    logic signed [7:0]  sample;
    logic signed [7:0]  tap0;
    logic signed [7:0]  tap1;
    logic signed [7:0]  tap2;
    logic signed [10:0] cursor;
    logic signed [10:0] double_cursor;

    assign sample = sample_in;
    assign tap0 = h0;
    assign tap1 = h1;
    assign tap2 = h2;
    assign cursor = 11'(tap0);
    assign double_cursor = 11'(tap0) <<< 1;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        logic [1:0]         index_prev;
        logic [1:0]         index_prev2;
        logic signed [2:0]  value_prev;
        logic signed [2:0]  value_prev2;
        logic signed [10:0] equalized;
        logic [1:0]         level;
        logic [1:0]         pair;

        // remove the post-cursor taps of the chain's own history
        assign index_prev = level_prev[2*chain +: 2];
        assign index_prev2 = level_prev2[2*chain +: 2];
        assign value_prev = {~index_prev[1], index_prev[0], 1'b1};
        assign value_prev2 = {~index_prev2[1], index_prev2[0], 1'b1};
        assign equalized = 11'(sample) - tap1 * value_prev - tap2 * value_prev2;

        // slice at 0 and plus and minus twice the cursor
        always_comb begin
            if (equalized < -double_cursor) begin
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
            if (equalized < -cursor) begin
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

    always_ff @(posedge clk) begin
        sample_out <= sample_in;
    end

endmodule
