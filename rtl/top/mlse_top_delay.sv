// Word side information delay line

module mlse_top_delay #(
    parameter int DEPTH,
    parameter int WIDTH
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    logic [DEPTH:0]            valid;
    logic [DEPTH:0][WIDTH-1:0] data;

    assign valid[0] = in_valid;
    assign data[0] = in_data;

    // valid chain
    always_ff @(posedge clk) begin
        if (reset) begin
            valid[DEPTH:1] <= '0;
        end else begin
            valid[DEPTH:1] <= valid[DEPTH-1:0];
        end
    end

    // one gated stage per cycle
    for (genvar stage = 0; stage < DEPTH; stage++) begin : gen_stage
        logic stage_clk;

        mlse_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (valid[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            data[stage+1] <= data[stage];
        end
    end

    assign out_valid = valid[DEPTH];
    assign out_data = data[DEPTH];

endmodule
