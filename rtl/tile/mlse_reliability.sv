// Reliability of one decided step

module mlse_reliability (
    input  logic        clk_first,
    input  logic        clk_second,
    input  logic [25:0] metric,
    input  logic [1:0]  pair,
    input  logic [7:0]  noise_scale,
    output logic [6:0]  reliability
);

    logic [13:0] difference;
    logic        leader;
    logic [12:0] distance;

    logic [8:0]  margin_q;
    logic        leader_q;
    logic [1:0]  pair_q;

    logic [16:0] product;
    logic [3:0]  level;

    // metric difference of the two states, saturated at 511
    assign difference = {1'b0, metric[25:13]} - {1'b0, metric[12:0]};
    assign leader = difference[13];
    assign distance = leader ? -difference[12:0] : difference[12:0];

    always_ff @(posedge clk_first) begin
        margin_q <= distance > 13'd511 ? 9'd511 : distance[8:0];
        leader_q <= leader;
        pair_q <= pair;
    end

    // scale by the noise figure, in units of 1/128, saturated at 15
    assign product = margin_q * noise_scale;
    assign level = product >= 17'd2048 ? 4'd15 : 4'(product >> 7);

    always_ff @(posedge clk_second) begin
        reliability <= {pair_q, leader_q, level};
    end

endmodule
