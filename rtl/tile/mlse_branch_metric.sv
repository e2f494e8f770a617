// Branch metric stage

module mlse_branch_metric #(
    parameter int KIND = 2
) (
    input  logic                                             clk,
    input  logic [10*(KIND == 2 ? 2 : 1)-1:0]                partial,
    input  logic [1:0]                                       pair,
    input  logic [1:0]                                       pair_last,
    input  logic [175:0]                                     table_t,
    output logic [8*(KIND == 0 ? 2 : KIND == 1 ? 4 : 8)-1:0] branch_metric
);

    localparam int COUNT = KIND == 0 ? 2 : KIND == 1 ? 4 : 8;
    localparam int FROM_COUNT = KIND == 0 ? 1 : 2;

    logic [10:0] entry [4][4];
    logic [10:0] column [2][4];
    logic [10:0] expected [2][2];

    for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar col = 0; col < 4; col++) begin : g_col
            assign entry[row][col] = table_t[11*(4*row+col) +: 11];
        end
    end

    // Pairs never exceed 2, so each choice of T is from three entries.
    for (genvar from = 0; from < FROM_COUNT; from++) begin : g_from
        for (genvar row = 0; row < 4; row++) begin : g_row
            if (KIND == 0) begin : g_start
                assign column[from][row] = entry[row][pair_last];
            end else begin : g_pair
                always_comb begin
                    case (pair_last)
                        2'd0: column[from][row] = entry[row][from];
                        2'd1: column[from][row] = entry[row][from+1];
                        default: column[from][row] = entry[row][from+2];
                    endcase
                end
            end
        end

        for (genvar state = 0; state < 2; state++) begin : g_state
            always_comb begin
                case (pair)
                    2'd0: expected[state][from] = column[from][state];
                    2'd1: expected[state][from] = column[from][state+1];
                    default: expected[state][from] = column[from][state+2];
                endcase
            end
        end
    end

    // index = 4 * state + 2 * predecessor + tap option, as far as the kind has them
    for (genvar index = 0; index < COUNT; index++) begin : g_branch
        localparam int STATE = KIND == 0 ? index : KIND == 1 ? index / 2 : index / 4;
        localparam int FROM = KIND == 0 ? 0 : KIND == 1 ? index % 2 : (index / 2) % 2;
        localparam int OPTION = KIND == 2 ? index % 2 : 0;

        logic signed [11:0] error;
        logic               in_range;
        logic signed [11:0] low_error;
        logic signed [11:0] square;

        assign error = 12'(signed'(partial[10*OPTION +: 10])) - 12'(signed'(expected[STATE][FROM]));

        // min(|e|, 31) squared over 4, which is 240 once clipped; the low bits
        // are squared while the carry of the upper bits settles
        assign in_range = error[11:5] == 7'b0000000
            || (error[11:5] == 7'b1111111 && error[4:0] != 5'd0);
        assign low_error = 12'(signed'(error[5:0]));
        assign square = low_error * low_error;

        always_ff @(posedge clk) begin
            branch_metric[8*index +: 8] <= in_range ? 8'(square >> 2) : 8'd240;
        end
    end

endmodule
