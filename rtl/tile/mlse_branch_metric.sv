// Branch metric stage

module mlse_branch_metric #(
    parameter int KIND = 2
) (
    input  logic                                         clk,
    input  logic [7:0]                                   sample_in,
    input  logic [1:0]                                   pair,
    input  logic [1:0]                                   pair_prev,
    input  logic [1:0]                                   pair_prev2,
    input  logic [7:0]                                   h2,
    input  logic [175:0]                                 table_t,
    output logic [8*(KIND == 0 ? 2 : KIND == 1 ? 4 : 8)-1:0] branch_metric
);

    localparam int COUNT = KIND == 0 ? 2 : KIND == 1 ? 4 : 8;

    logic signed [7:0] sample;
    logic signed [7:0] tap2;

    assign sample = sample_in;
    assign tap2 = h2;

    // index = 4 * state + 2 * predecessor + tap choice, as far as the kind has them
    for (genvar index = 0; index < COUNT; index++) begin : g_branch
        localparam int STATE = KIND == 0 ? index : KIND == 1 ? index / 2 : index / 4;
        localparam int FROM = KIND == 0 ? 0 : KIND == 1 ? index % 2 : (index / 2) % 2;
        localparam int TAP = KIND == 2 ? index % 2 : 0;

        logic [1:0]         level;
        logic [1:0]         level_prev;
        logic [1:0]         level_prev2;
        logic signed [2:0]  value_prev2;
        logic signed [10:0] expected;
        logic signed [12:0] error;
        logic [12:0]        magnitude;
        logic [4:0]         clipped;
        logic [9:0]         square;

        assign level = pair + 2'(STATE);
        assign level_prev = pair_prev + 2'(FROM);
        assign level_prev2 = pair_prev2 + 2'(TAP);
        assign value_prev2 = {~level_prev2[1], level_prev2[0], 1'b1};
        assign expected = table_t[11*{level, level_prev} +: 11];

        // error after the third tap of the predecessor's survivor
        assign error = 13'(sample) - 13'(expected) - tap2 * value_prev2;
        assign magnitude = error[12] ? -error : error;
        assign clipped = magnitude > 13'd31 ? 5'd31 : magnitude[4:0];
        assign square = clipped * clipped;

        always_ff @(posedge clk) begin
            branch_metric[8*index +: 8] <= 8'(square >> 2);
        end
    end

endmodule
