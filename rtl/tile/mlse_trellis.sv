// Detector datapath of one tile

module mlse_trellis #(
    parameter int WINDOW = 24
) (
    input  logic [WINDOW+4:1]   stage_clk,
    input  logic                core_clk,
    input  logic                pointer_clk,
    input  logic                bank_rst,
    input  logic                bank_enable,
    input  logic                scan_en,
    input  logic [WINDOW*8-1:0] sample,
    input  logic [119:0]        tap_products,
    input  logic [7:0]          noise_scale,
    input  logic [3:0]          offset,
    input  logic [175:0]        table_t,
    input  logic                load,
    output logic [31:0]         dec_bit,
    output logic [127:0]        dec_rel
);

    localparam int LEAD = (WINDOW - 16) / 2;
    localparam logic [7:0] CHAIN_START = 8'b11_10_01_00;

    logic [39:0]  cursor_products;
    logic [39:0]  first_products;
    logic [39:0]  second_products;

    // survivor entries held after each step, and their place in the flat vector
    function automatic int path_width(int step);
        int decided;
        decided = step - 1 - LEAD;
        if (step == WINDOW - 1) begin
            return 16;
        end
        if (decided < 0) begin
            decided = 0;
        end
        if (decided > 16) begin
            decided = 16;
        end
        return decided + 1;
    endfunction

    function automatic int path_offset(int step);
        int total;
        total = 0;
        for (int earlier = 1; earlier < step; earlier++) begin
            total += 2 * path_width(earlier);
        end
        return total;
    endfunction

    localparam int PATH_BITS = path_offset(WINDOW);

    // samples: y(k) for the slicer of step k-1, and for the pair stage of step k
    logic [7:0]   skewed [1:WINDOW-1];
    logic [7:0]   skewed_second;
    logic [7:0]   pair_sample [WINDOW];
    logic [7:0]   pair_sample_first;

    // lead-in chains
    logic [39:0]  leadin_partial [1:LEAD];
    logic [7:0]   leadin_level [LEAD];
    logic [7:0]   leadin_pair [LEAD];
    logic [31:0]  leadin_residual [LEAD];
    logic [31:0]  leadin_total [LEAD-1];
    logic [1:0]   select_first;
    logic [1:0]   select_last;

    // step LEAD, still four chains
    logic [7:0]   join_level;
    logic [7:0]   join_pair;
    logic [39:0]  join_partial;
    logic [1:0]   join_chosen_level;

    // single chain from step LEAD+1 on
    logic [9:0]   chain_partial [LEAD+1:WINDOW-1];
    logic [1:0]   chain_level [LEAD+1:WINDOW-1];
    logic [1:0]   chain_pair [LEAD+1:WINDOW-1];

    // pair stage
    logic [1:0]   pair_in [WINDOW];
    logic [1:0]   pair_now [WINDOW];
    logic [1:0]   pair_last [WINDOW];
    logic [9:0]   partial_first;
    logic [9:0]   partial_second;
    logic [19:0]  partial [2:WINDOW-1];

    // branch metrics and add-compare-select
    logic [15:0]  branch_first;
    logic [31:0]  branch_second;
    logic [63:0]  branch [2:WINDOW-1];
    logic [15:0]  metric_first;
    logic [19:0]  metric [1:WINDOW-1];
    logic [PATH_BITS-1:0] path;

    // reliabilities of the decided steps, and in time for the decision
    logic [6:0]   reliability [16];
    logic [111:0] reliability_ready;

    assign cursor_products = tap_products[39:0];
    assign first_products = tap_products[79:40];
    assign second_products = tap_products[119:80];

    // skew the window so that each sample meets its steps
    // Sample j waits j-1 edges, in bank j-1 from sample 3 on. Each bank also holds the reliability of the
    // decided symbol whose wait for the decision has the same length.
    assign skewed[1] = sample[15:8];

    always_ff @(posedge stage_clk[1]) begin
        skewed_second <= sample[23:16];
    end

    assign skewed[2] = skewed_second;

    for (genvar depth = 2; depth < WINDOW - 1; depth++) begin : g_bank
        localparam int SYMBOL = WINDOW - 3 - LEAD - depth;

        if (SYMBOL >= 0 && SYMBOL < 16) begin : g_shared
            mlse_delay_line #(
                .WIDTH (15),
                .DEPTH (depth)
            ) u_bank (
                .clk         (core_clk),
                .pointer_clk (pointer_clk),
                .rst         (bank_rst),
                .enable      (bank_enable),
                .test_enable (scan_en),
                .d           ({reliability[SYMBOL], sample[8*(depth+1) +: 8]}),
                .q           ({reliability_ready[7*SYMBOL +: 7], skewed[depth+1]})
            );
        end else begin : g_sample
            mlse_delay_line #(
                .WIDTH (8),
                .DEPTH (depth)
            ) u_bank (
                .clk         (core_clk),
                .pointer_clk (pointer_clk),
                .rst         (bank_rst),
                .enable      (bank_enable),
                .test_enable (scan_en),
                .d           (sample[8*(depth+1) +: 8]),
                .q           (skewed[depth+1])
            );
        end
    end

    always_ff @(posedge stage_clk[1]) begin
        pair_sample_first <= sample[7:0];
    end

    assign pair_sample[0] = pair_sample_first;

    for (genvar step = 1; step < WINDOW; step++) begin : g_pair_sample
        logic [7:0] first;
        logic [7:0] second;

        always_ff @(posedge stage_clk[step]) begin
            first <= skewed[step];
        end

        always_ff @(posedge stage_clk[step+1]) begin
            second <= first;
        end

        assign pair_sample[step] = second;
    end

    // slicers of the lead-in, four chains with their errors
    for (genvar step = 0; step < LEAD; step++) begin : g_leadin
        logic [39:0] partial_in;
        logic [7:0]  prev;

        // Chain p starts from L(p) with nothing before it.
        if (step == 0) begin : g_first
            assign partial_in = {4{10'(signed'(sample[7:0]))}};
            assign prev = CHAIN_START;
        end else begin : g_rest
            assign partial_in = leadin_partial[step];
            assign prev = leadin_level[step-1];
        end

        mlse_leadin_slicer u_slicer (
            .clk             (stage_clk[step+1]),
            .partial_in      (partial_in),
            .level_prev      (prev),
            .cursor_products (cursor_products),
            .first_products  (first_products),
            .level_out       (leadin_level[step]),
            .pair_out        (leadin_pair[step]),
            .residual_out    (leadin_residual[step])
        );

        mlse_second_tap #(
            .CHAINS (4)
        ) u_second_tap (
            .clk             (stage_clk[step+1]),
            .sample_next     (skewed[step+1]),
            .level_prev      (prev),
            .second_products (second_products),
            .partial_out     (leadin_partial[step+1])
        );
    end

    // pick the chain with the least error sum at each lead-in step
    for (genvar step = 0; step < LEAD; step++) begin : g_leadin_select
        logic [31:0] total_prev;
        logic [7:0]  total [4];
        logic [1:0]  select;

        if (step == 0) begin : g_first
            assign total_prev = 32'd0;
        end else begin : g_rest
            assign total_prev = leadin_total[step-1];
        end

        // accumulate each chain's error min(|residual|, 63), saturating at 255
        for (genvar chain = 0; chain < 4; chain++) begin : g_chain
            logic       in_range;
            logic       negative;
            logic [5:0] low;
            logic [5:0] error;
            logic [8:0] sum;

            assign {in_range, negative, low} = leadin_residual[step][8*chain +: 8];
            always_comb begin
                if (!in_range) begin
                    error = 6'd63;
                end else if (negative) begin
                    error = -low;
                end else begin
                    error = low;
                end
            end
            assign sum = 9'(total_prev[8*chain +: 8]) + 9'(error);
            assign total[chain] = sum[8] ? 8'd255 : sum[7:0];
        end

        // least sum, lowest chain on a tie
        always_comb begin
            if (total[0] <= total[1] && total[0] <= total[2] && total[0] <= total[3]) begin
                select = 2'd0;
            end else if (total[1] <= total[2] && total[1] <= total[3]) begin
                select = 2'd1;
            end else if (total[2] <= total[3]) begin
                select = 2'd2;
            end else begin
                select = 2'd3;
            end
        end

        assign pair_in[step] = leadin_pair[step][2*select +: 2];

        if (step == 0) begin : g_start
            assign select_first = select;
        end

        if (step < LEAD - 1) begin : g_total
            logic [31:0] held;

            always_ff @(posedge stage_clk[step+2]) begin
                held <= {total[3], total[2], total[1], total[0]};
            end

            assign leadin_total[step] = held;
        end else begin : g_select
            always_ff @(posedge stage_clk[step+2]) begin
                select_last <= select;
            end
        end
    end

    // step LEAD continues every chain once more, then the chosen one goes on alone
    mlse_slicer #(
        .CHAINS (4)
    ) u_join_slicer (
        .clk            (stage_clk[LEAD+1]),
        .partial_in     (leadin_partial[LEAD]),
        .level_prev     (leadin_level[LEAD-1]),
        .cursor_sign    (cursor_products[29:10]),
        .first_products (first_products),
        .level_out      (join_level),
        .pair_out       (join_pair)
    );

    mlse_second_tap #(
        .CHAINS (4)
    ) u_join_second_tap (
        .clk             (stage_clk[LEAD+1]),
        .sample_next     (skewed[LEAD+1]),
        .level_prev      (leadin_level[LEAD-1]),
        .second_products (second_products),
        .partial_out     (join_partial)
    );

    assign join_chosen_level = join_level[2*select_last +: 2];
    assign pair_in[LEAD] = join_pair[2*select_last +: 2];

    // single slicer chain
    for (genvar step = LEAD + 1; step < WINDOW; step++) begin : g_chain
        logic [9:0] partial_in;
        logic [1:0] prev;

        if (step == LEAD + 1) begin : g_first
            assign partial_in = join_partial[10*select_last +: 10];
            assign prev = join_chosen_level;
        end else begin : g_rest
            assign partial_in = chain_partial[step];
            assign prev = chain_level[step-1];
        end

        mlse_slicer #(
            .CHAINS (1)
        ) u_slicer (
            .clk            (stage_clk[step+1]),
            .partial_in     (partial_in),
            .level_prev     (prev),
            .cursor_sign    (cursor_products[29:10]),
            .first_products (first_products),
            .level_out      (chain_level[step]),
            .pair_out       (chain_pair[step])
        );

        if (step < WINDOW - 1) begin : g_second_tap
            mlse_second_tap #(
                .CHAINS (1)
            ) u_second_tap (
                .clk             (stage_clk[step+1]),
                .sample_next     (skewed[step+1]),
                .level_prev      (prev),
                .second_products (second_products),
                .partial_out     (chain_partial[step+1])
            );
        end

        assign pair_in[step] = chain_pair[step];
    end

    // pair stages; step 0 takes the chosen chain's start level as predecessor
    mlse_pair #(
        .KIND (0)
    ) u_pair_first (
        .clk             (stage_clk[2]),
        .sample_in       (pair_sample[0]),
        .pair_in         (pair_in[0]),
        .pair_last_in    (select_first),
        .tap_in          (2'd0),
        .second_products (40'd0),
        .pair_out        (pair_now[0]),
        .pair_last_out   (pair_last[0]),
        .partial_out     (partial_first)
    );

    mlse_pair #(
        .KIND (1)
    ) u_pair_second (
        .clk             (stage_clk[3]),
        .sample_in       (pair_sample[1]),
        .pair_in         (pair_in[1]),
        .pair_last_in    (pair_now[0]),
        .tap_in          (pair_last[0]),
        .second_products (second_products),
        .pair_out        (pair_now[1]),
        .pair_last_out   (pair_last[1]),
        .partial_out     (partial_second)
    );

    for (genvar step = 2; step < WINDOW; step++) begin : g_pair
        mlse_pair #(
            .KIND (2)
        ) u_pair (
            .clk             (stage_clk[step+2]),
            .sample_in       (pair_sample[step]),
            .pair_in         (pair_in[step]),
            .pair_last_in    (pair_now[step-1]),
            .tap_in          (pair_last[step-1]),
            .second_products (second_products),
            .pair_out        (pair_now[step]),
            .pair_last_out   (pair_last[step]),
            .partial_out     (partial[step])
        );
    end

    // branch metrics
    mlse_branch_metric #(
        .KIND (0)
    ) u_branch_first (
        .clk           (stage_clk[3]),
        .partial       (partial_first),
        .pair          (pair_now[0]),
        .pair_last     (pair_last[0]),
        .table_t       (table_t),
        .branch_metric (branch_first)
    );

    mlse_branch_metric #(
        .KIND (1)
    ) u_branch_second (
        .clk           (stage_clk[4]),
        .partial       (partial_second),
        .pair          (pair_now[1]),
        .pair_last     (pair_last[1]),
        .table_t       (table_t),
        .branch_metric (branch_second)
    );

    for (genvar step = 2; step < WINDOW; step++) begin : g_branch
        mlse_branch_metric #(
            .KIND (2)
        ) u_branch (
            .clk           (stage_clk[step+3]),
            .partial       (partial[step]),
            .pair          (pair_now[step]),
            .pair_last     (pair_last[step]),
            .table_t       (table_t),
            .branch_metric (branch[step])
        );
    end

    // trellis start: step 0 takes its branch metrics as path metrics
    always_ff @(posedge stage_clk[4]) begin
        metric_first <= branch_first;
    end

    // Both survivors of step 0 hold the same level, so step 1 gets each
    // branch metric twice and a zero last decision.
    mlse_acs_step #(
        .PATH_WIDTH (1),
        .KEEP_LAST  (0),
        .APPEND     (1)
    ) u_acs_second (
        .clk           (stage_clk[5]),
        .metric_in     ({2'd0, metric_first[15:8], 2'd0, metric_first[7:0]}),
        .path_in       (2'b00),
        .branch_metric ({{2{branch_second[31:24]}}, {2{branch_second[23:16]}},
                         {2{branch_second[15:8]}}, {2{branch_second[7:0]}}}),
        .metric_out (metric[1]),
        .path_out   (path[path_offset(1) +: 2*path_width(1)])
    );

    for (genvar step = 2; step < WINDOW; step++) begin : g_acs
        localparam bit KEEP = step - 2 >= LEAD && step - 2 <= LEAD + 15;
        localparam bit APPEND = step != WINDOW - 1;

        mlse_acs_step #(
            .PATH_WIDTH (path_width(step-1)),
            .KEEP_LAST  (KEEP),
            .APPEND     (APPEND)
        ) u_acs (
            .clk           (stage_clk[step+4]),
            .metric_in     (metric[step-1]),
            .path_in       (path[path_offset(step-1) +: 2*path_width(step-1)]),
            .branch_metric (branch[step]),
            .metric_out    (metric[step]),
            .path_out      (path[path_offset(step) +: 2*path_width(step)])
        );
    end

    // reliability of each decided step, delayed to the decision
    for (genvar symbol = 0; symbol < 16; symbol++) begin : g_reliability
        localparam int STEP = LEAD + symbol;

        logic [1:0] pair;

        // the next step's pair stage already holds this pair one cycle on
        always_ff @(posedge stage_clk[STEP+4]) begin
            pair <= pair_last[STEP+1];
        end

        mlse_reliability u_reliability (
            .clk_first   (stage_clk[STEP+5]),
            .clk_second  (stage_clk[STEP+6]),
            .metric      (metric[STEP]),
            .pair        (pair),
            .noise_scale (noise_scale),
            .reliability (reliability[symbol])
        );

        // A wait of one edge is a register, the longer ones share the sample banks.
        if (WINDOW - 3 - STEP == 1) begin : g_register
            logic [6:0] held;

            always_ff @(posedge stage_clk[WINDOW+3]) begin
                held <= reliability[symbol];
            end

            assign reliability_ready[7*symbol +: 7] = held;
        end
    end

    mlse_decision u_decision (
        .clk         (stage_clk[WINDOW+4]),
        .load        (load),
        .metric      (metric[WINDOW-1]),
        .path        (path[path_offset(WINDOW-1) +: 32]),
        .reliability (reliability_ready),
        .offset      (offset),
        .dec_bit     (dec_bit),
        .dec_rel     (dec_rel)
    );

endmodule
