// Pair stage and third tap

module mlse_pair #(
    parameter int KIND = 2
) (
    input  logic                                 clk,
    input  logic [7:0]                           sample_in,
    input  logic [1:0]                           pair_in,
    input  logic [1:0]                           pair_last_in,
    input  logic [1:0]                           tap_in,
    input  logic [39:0]                          second_products,
    output logic [1:0]                           pair_out,
    output logic [1:0]                           pair_last_out,
    output logic [10*(KIND == 2 ? 2 : 1)-1:0]    partial_out
);

    localparam int OPTIONS = KIND == 2 ? 2 : 1;

    // Remove the third tap for each level that a predecessor's survivor can
    // hold two steps back; the branch metric stage then only subtracts T.
    for (genvar option = 0; option < OPTIONS; option++) begin : g_option
        logic [1:0] negated;

        assign negated = ~(tap_in + 2'(option));

        always_ff @(posedge clk) begin
            partial_out[10*option +: 10] <= 10'(signed'(sample_in)) + second_products[10*negated +: 10];
        end
    end

    always_ff @(posedge clk) begin
        pair_out <= pair_in;
        pair_last_out <= pair_last_in;
    end

endmodule
