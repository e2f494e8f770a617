// Add-compare-select step

module mlse_acs_step #(
    parameter int PATH_WIDTH = 1,
    parameter bit KEEP_LAST = 0,
    parameter bit APPEND = 1
) (
    input  logic                                                clk,
    input  logic [19:0]                                         metric_in,
    input  logic [2*PATH_WIDTH-1:0]                             path_in,
    input  logic [63:0]                                         branch_metric,
    output logic [19:0]                                         metric_out,
    output logic [2*(PATH_WIDTH-1+KEEP_LAST+APPEND)-1:0]        path_out
);

    localparam int OUT_WIDTH = PATH_WIDTH - 1 + KEEP_LAST + APPEND;

    logic [9:0]            metric [2];
    logic                  last [2];

    // Path metrics are kept modulo 1024. Both metrics of a step lie within
    // one branch metric (240) of each other, so two sums that are compared
    // differ by less than 512 and the sign of their 10-bit difference is exact.
    assign metric[0] = metric_in[9:0];
    assign metric[1] = metric_in[19:10];
    assign last[0] = path_in[0];
    assign last[1] = path_in[PATH_WIDTH];

    for (genvar state = 0; state < 2; state++) begin : g_state
        logic [7:0]           branch [2];
        logic [9:0]           sum [2];
        logic signed [9:0]    difference;
        logic                 choose;
        logic [OUT_WIDTH-1:0] next_path;

        // pick each branch by the predecessor's last decision
        for (genvar from = 0; from < 2; from++) begin : g_from
            assign branch[from] = last[from]
                ? branch_metric[8*(4*state+2*from+1) +: 8]
                : branch_metric[8*(4*state+2*from) +: 8];
            assign sum[from] = metric[from] + 10'(branch[from]);
        end

        // compare, candidate 0 wins a tie
        assign difference = sum[1] - sum[0];
        assign choose = difference < 10'sd0;

        // copy the survivor, keep its last level only where it is decided
        if (KEEP_LAST && APPEND) begin : g_keep
            assign next_path = {choose ? path_in[2*PATH_WIDTH-1:PATH_WIDTH] : path_in[PATH_WIDTH-1:0], choose};
        end else if (APPEND && PATH_WIDTH > 1) begin : g_drop
            assign next_path = {choose ? path_in[2*PATH_WIDTH-1:PATH_WIDTH+1] : path_in[PATH_WIDTH-1:1], choose};
        end else if (APPEND) begin : g_only
            assign next_path = choose;
        end else if (KEEP_LAST) begin : g_final_keep
            assign next_path = choose ? path_in[2*PATH_WIDTH-1:PATH_WIDTH] : path_in[PATH_WIDTH-1:0];
        end else begin : g_final
            assign next_path = choose ? path_in[2*PATH_WIDTH-1:PATH_WIDTH+1] : path_in[PATH_WIDTH-1:1];
        end

        always_ff @(posedge clk) begin
            metric_out[10*state +: 10] <= choose ? sum[1] : sum[0];
            path_out[OUT_WIDTH*state +: OUT_WIDTH] <= next_path;
        end
    end

endmodule
