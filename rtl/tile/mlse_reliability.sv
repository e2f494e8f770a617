// Reliability of one decided step

module mlse_reliability (
    input  logic        clk_first,
    input  logic        clk_second,
    input  logic [19:0] metric,
    input  logic [1:0]  pair,
    input  logic [7:0]  noise_scale,
    output logic [6:0]  reliability
);

    logic [9:0]  difference;
    logic        leader;
    logic [7:0]  distance;

    logic [7:0]  margin_q;
    logic        leader_q;
    logic [1:0]  pair_q;

    logic [15:0] product;
    logic [3:0]  level;

    // The two metrics of a step differ by at most one branch metric (240),
    // so the modulo-1024 difference is exact and the clamp at 511 never acts.
    assign difference = metric[19:10] - metric[9:0];
    assign leader = difference[9];
    assign distance = 8'(leader ? -difference : difference);

    always_ff @(posedge clk_first) begin
        margin_q <= distance;
        leader_q <= leader;
        pair_q <= pair;
    end

    // scale by the noise figure, in units of 1/128, saturated at 15
    assign product = margin_q * noise_scale;
    assign level = product >= 16'd2048 ? 4'd15 : 4'(product >> 7);

    always_ff @(posedge clk_second) begin
        reliability <= {pair_q, leader_q, level};
    end

endmodule
