// Final decision and output register

module mlse_decision (
    input  logic         clk,
    input  logic         load,
    input  logic [19:0]  metric,
    input  logic [31:0]  path,
    input  logic [111:0] reliability,
    input  logic [3:0]   offset,
    output logic [31:0]  dec_bit,
    output logic [127:0] dec_rel
);

    logic signed [9:0] difference;
    logic        best;
    logic [15:0] survivor;
    logic [31:0] bits;
    logic [127:0] rels;

    // trace back from the better final state, candidate 0 on a tie; the
    // metrics are modulo 1024 but lie within 240 of each other
    assign difference = metric[19:10] - metric[9:0];
    assign best = difference < 10'sd0;
    assign survivor = best ? path[31:16] : path[15:0];

    for (genvar symbol = 0; symbol < 16; symbol++) begin : g_symbol
        logic       candidate;
        logic [1:0] pair;
        logic       leader;
        logic [3:0] temporary;
        logic [1:0] level;
        logic [4:0] raised;
        logic [4:0] lowered;
        logic [3:0] shifted;

        assign candidate = survivor[15-symbol];
        assign {pair, leader, temporary} = reliability[7*symbol +: 7];
        assign level = pair + 2'(candidate);

        // shift toward the decision by the offset
        assign raised = 5'(temporary) + 5'(offset);
        assign lowered = 5'(offset) - 5'(temporary);
        always_comb begin
            if (candidate == leader) begin
                shifted = raised[4] ? 4'd15 : raised[3:0];
            end else begin
                shifted = lowered[4] ? 4'd0 : lowered[3:0];
            end
        end

        // Gray bits; the pair's two levels differ in the first bit only for pair 1
        assign bits[2*symbol] = level[1];
        assign bits[2*symbol+1] = level[1] ^ level[0];
        assign rels[8*symbol +: 4] = pair == 2'd1 ? shifted : 4'd15;
        assign rels[8*symbol+4 +: 4] = pair == 2'd1 ? 4'd15 : shifted;
    end

    // hold zeros while no window is decided
    always_ff @(posedge clk) begin
        dec_bit <= load ? bits : 32'd0;
        dec_rel <= load ? rels : 128'd0;
    end

endmodule
