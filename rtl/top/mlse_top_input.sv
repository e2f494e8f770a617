// Input staging and window distribution

module mlse_top_input #(
    parameter int WINDOW
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  half_rate,
    input  logic                  ready,
    input  logic                  eq_valid,
    input  logic [1023:0]         eq_sample,
    input  logic                  eq_align_lock,
    input  logic [3:0]            eq_align_phase,
    output logic                  accept,
    output logic                  align_lock,
    output logic [3:0]            align_phase,
    output logic [7:0]            win_valid,
    output logic [8*WINDOW*8-1:0] win_sample
);

    localparam int LEAD = (WINDOW - 16) / 2;
    localparam int WIDTH = WINDOW * 8;

    logic                pin_valid;
    logic [511:0]        pin_lower;
    logic [511:0]        pin_upper;
    logic                pin_lower_clk;
    logic                pin_upper_clk;
    logic                word_valid;
    logic                word_rate;
    logic [511:0]        word_lower;
    logic [511:0]        word_upper;
    logic [1023:0]       word_sample;
    logic                word_lower_clk;
    logic                word_upper_clk;
    logic                lead_valid;
    logic [8*LEAD-1:0]   lead_sample;
    logic [8*LEAD-1:0]   lead_next;
    logic                lead_clk;
    logic [8*LEAD-1:0]   lead_in;
    logic [8*LEAD-1:0]   tail_in;
    logic [7:0]          window_next;
    logic [8*WIDTH-1:0]  window_cut;

    // pin registers
    always_ff @(posedge clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= eq_valid;
        end
    end

    mlse_clock_gate u_pin_lower_gate (
        .clk         (clk),
        .enable      (eq_valid),
        .test_enable (scan_en),
        .gated_clk   (pin_lower_clk)
    );

    always_ff @(posedge pin_lower_clk) begin
        pin_lower <= eq_sample[511:0];
        align_lock <= eq_align_lock;
        align_phase <= eq_align_phase;
    end

    mlse_clock_gate u_pin_upper_gate (
        .clk         (clk),
        .enable      (eq_valid & ~half_rate),
        .test_enable (scan_en),
        .gated_clk   (pin_upper_clk)
    );

    always_ff @(posedge pin_upper_clk) begin
        pin_upper <= eq_sample[1023:512];
    end

    // accept rule
    assign accept = pin_valid & ready;

    // word delay
    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
            lead_valid <= 1'b0;
        end else begin
            word_valid <= accept;
            lead_valid <= word_valid;
        end
    end

    mlse_clock_gate u_word_lower_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (word_lower_clk)
    );

    always_ff @(posedge word_lower_clk) begin
        word_lower <= pin_lower;
        word_rate <= half_rate;
    end

    mlse_clock_gate u_word_upper_gate (
        .clk         (clk),
        .enable      (accept & ~half_rate),
        .test_enable (scan_en),
        .gated_clk   (word_upper_clk)
    );

    always_ff @(posedge word_upper_clk) begin
        word_upper <= pin_upper;
    end

    assign word_sample = {word_upper, word_lower};

    // lead-in register, the previous word's last samples
    assign lead_next = word_rate ? word_sample[8*(64-LEAD) +: 8*LEAD]
                                 : word_sample[8*(128-LEAD) +: 8*LEAD];

    mlse_clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (lead_clk)
    );

    always_ff @(posedge lead_clk) begin
        lead_sample <= lead_next;
    end

    // zero samples for neighbours that were not accepted
    assign lead_in = lead_valid ? lead_sample : '0;
    assign tail_in = accept ? pin_lower[8*LEAD-1:0] : '0;

    // window cut
    for (genvar tile = 0; tile < 8; tile++) begin : gen_cut
        for (genvar step = 0; step < WINDOW; step++) begin : gen_step
            localparam int SAMPLE = 16 * tile - LEAD + step;

            if (SAMPLE < 0) begin : gen_lead
                assign window_cut[tile*WIDTH + 8*step +: 8] = lead_in[8*step +: 8];
            end else if (SAMPLE >= 128) begin : gen_tail
                assign window_cut[tile*WIDTH + 8*step +: 8] = tail_in[8*(SAMPLE-128) +: 8];
            end else if (tile == 3 && SAMPLE >= 64) begin : gen_wrap
                assign window_cut[tile*WIDTH + 8*step +: 8] = word_rate ? tail_in[8*(SAMPLE-64) +: 8]
                                                                        : word_sample[8*SAMPLE +: 8];
            end else begin : gen_body
                assign window_cut[tile*WIDTH + 8*step +: 8] = word_sample[8*SAMPLE +: 8];
            end
        end
    end

    // distribution registers
    for (genvar tile = 0; tile < 8; tile++) begin : gen_window
        logic             window_clk;
        logic [WIDTH-1:0] window;

        // Reset masks the window too, so that no window loads samples in the cycle
        // where its valid bit is cleared.
        if (tile < 4) begin : gen_lower
            assign window_next[tile] = word_valid & ~reset;
        end else begin : gen_upper
            assign window_next[tile] = word_valid & ~word_rate & ~reset;
        end

        always_ff @(posedge clk) begin
            win_valid[tile] <= window_next[tile];
        end

        // The gate also opens for the cycle after a window and during reset, so that
        // zeros are loaded and held while the window is not valid.
        mlse_clock_gate u_window_gate (
            .clk         (clk),
            .enable      (window_next[tile] | win_valid[tile] | reset),
            .test_enable (scan_en),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge window_clk) begin
            window <= {WIDTH{window_next[tile]}} & window_cut[tile*WIDTH +: WIDTH];
        end

        assign win_sample[tile*WIDTH +: WIDTH] = window;
    end

endmodule
