// Weakest bit of an RS symbol

module mlse_top_weakest (
    input  logic [39:0] reliability,
    output logic [3:0]  minimum,
    output logic [3:0]  index
);

    logic [3:0] pair_value [5];
    logic [3:0] pair_index [5];
    logic [3:0] quad_value [2];
    logic [3:0] quad_index [2];
    logic [3:0] octet_value;
    logic [3:0] octet_index;

    // Every comparison keeps the left entry unless the right one is strictly
    // smaller; the left entry always holds the lower bit indices, so a tie
    // resolves to the lowest index.

    // bits in pairs
    for (genvar pair = 0; pair < 5; pair++) begin : gen_pair
        logic [3:0] left;
        logic [3:0] right;

        assign left = reliability[8*pair +: 4];
        assign right = reliability[8*pair+4 +: 4];
        assign pair_value[pair] = right < left ? right : left;
        assign pair_index[pair] = right < left ? 4'(2*pair + 1) : 4'(2*pair);
    end

    // pairs in quads
    for (genvar quad = 0; quad < 2; quad++) begin : gen_quad
        logic take_right;

        assign take_right = pair_value[2*quad+1] < pair_value[2*quad];
        assign quad_value[quad] = take_right ? pair_value[2*quad+1] : pair_value[2*quad];
        assign quad_index[quad] = take_right ? pair_index[2*quad+1] : pair_index[2*quad];
    end

    // bits 0 to 7
    assign octet_value = quad_value[1] < quad_value[0] ? quad_value[1] : quad_value[0];
    assign octet_index = quad_value[1] < quad_value[0] ? quad_index[1] : quad_index[0];

    // bits 8 and 9 last
    assign minimum = pair_value[4] < octet_value ? pair_value[4] : octet_value;
    assign index = pair_value[4] < octet_value ? pair_index[4] : octet_index;

endmodule
