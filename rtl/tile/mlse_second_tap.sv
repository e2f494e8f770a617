// Second post-cursor tap, one step ahead

module mlse_second_tap #(
    parameter int CHAINS = 1
) (
    input  logic                 clk,
    input  logic [7:0]           sample_next,
    input  logic [2*CHAINS-1:0]  level_prev,
    input  logic [39:0]          second_products,
    output logic [10*CHAINS-1:0] partial_out
);

    // The level two steps before the next sample is this step's previous
    // level, so its tap leaves the slicer loop.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        logic [1:0] negated;

        // minus L(q) is L(3-q)
        assign negated = ~level_prev[2*chain +: 2];

        always_ff @(posedge clk) begin
            partial_out[10*chain +: 10] <= 10'(signed'(sample_next)) + second_products[10*negated +: 10];
        end
    end

endmodule
