// Delay line as a circular bank

module mlse_delay_line #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2
) (
    input  logic             clk,
    input  logic             pointer_clk,
    input  logic             rst,
    input  logic             enable,
    input  logic             test_enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS-1:0] pointer;
    logic [DEPTH-1:0]        select;
    logic [DEPTH-1:0]        row_clk;
    logic [WIDTH-1:0]        picked [DEPTH];

    // advance the pointer on every edge of its clock
    always_ff @(posedge pointer_clk) begin
        if (rst) begin
            pointer <= '0;
        end else if (pointer == POINTER_BITS'(DEPTH - 1)) begin
            pointer <= '0;
        end else begin
            pointer <= pointer + 1'b1;
        end
    end

    // write the selected row, read it before it is written again
    for (genvar index = 0; index < DEPTH; index++) begin : g_row
        logic [WIDTH-1:0] value;

        assign select[index] = pointer == POINTER_BITS'(index);

        mlse_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable & select[index]),
            .test_enable (test_enable),
            .gated_clk   (row_clk[index])
        );

        always_ff @(posedge row_clk[index]) begin
            value <= d;
        end

        if (index == 0) begin : g_first
            assign picked[index] = {WIDTH{select[index]}} & value;
        end else begin : g_next
            assign picked[index] = picked[index-1] | ({WIDTH{select[index]}} & value);
        end
    end

    assign q = picked[DEPTH-1];

endmodule
