// Clock-per-stage delay line

module mlse_delay_line #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic [DEPTH-1:0] clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    for (genvar index = 0; index < DEPTH; index++) begin : g_stage
        logic [WIDTH-1:0] value;

        if (index == 0) begin : g_first
            always_ff @(posedge clk[0]) begin
                value <= d;
            end
        end else begin : g_next
            always_ff @(posedge clk[index]) begin
                value <= g_stage[index-1].value;
            end
        end
    end

    assign q = g_stage[DEPTH-1].value;

endmodule
