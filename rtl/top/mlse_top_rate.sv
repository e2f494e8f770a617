// Rate controller

module mlse_top_rate #(
    parameter int DRAIN_CYCLES
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       input_reset,
    input  logic       ring_reset,
    input  logic       scan_en,
    input  logic       rate_half,
    input  logic       top_loaded,
    input  logic [7:0] tile_loaded,
    output logic       half_rate_now,
    output logic       ready,
    output logic       gearbox_clear,
    output logic       upper_clock_run
);

    localparam logic [1:0] PHASE_RUN = 2'd0;
    localparam logic [1:0] PHASE_DRAIN = 2'd1;
    localparam logic [1:0] PHASE_SETTLE = 2'd2;

    localparam int SETTLE_CYCLES = 4;
    localparam int WAKE_CYCLES = 16;

    logic [1:0] phase;
    logic [5:0] count;
    logic [4:0] wake;
    logic [1:0] phase_next;
    logic [5:0] count_next;
    logic [4:0] wake_next;
    logic       half_next;
    logic       ready_next;
    logic       clear_next;
    logic       run_next;
    logic       loaded;
    logic       update;
    logic       control_clk;

    // every running node loaded
    assign loaded = top_loaded & (&tile_loaded[3:0]) & (half_rate_now | (&tile_loaded[7:4]));

    // rate change sequence
    always_comb begin
        phase_next = phase;
        count_next = count;
        half_next = half_rate_now;
        clear_next = 1'b0;
        case (phase)
            PHASE_RUN: begin
                if (rate_half != half_rate_now) begin
                    phase_next = PHASE_DRAIN;
                    count_next = 6'(DRAIN_CYCLES);
                end
            end
            PHASE_DRAIN: begin
                if (count == 6'd0) begin
                    phase_next = PHASE_SETTLE;
                    count_next = 6'(SETTLE_CYCLES);
                    half_next = rate_half;
                    clear_next = 1'b1;
                end else begin
                    count_next = count - 6'd1;
                end
            end
            default: begin
                if (count == 6'd0) begin
                    phase_next = PHASE_RUN;
                end else begin
                    count_next = count - 6'd1;
                end
            end
        endcase
        if (reset) begin
            phase_next = PHASE_RUN;
            count_next = 6'd0;
            half_next = 1'b0;
            clear_next = 1'b0;
        end
    end

    // Stopped tiles get their clock back during either reset and for a while after
    // it, so that their core sides see the reset and its release.
    always_comb begin
        if (reset | ring_reset) begin
            wake_next = 5'(WAKE_CYCLES);
        end else if (wake != 5'd0) begin
            wake_next = wake - 5'd1;
        end else begin
            wake_next = 5'd0;
        end
    end

    assign run_next = ~half_next | (wake_next != 5'd0);

    // ready only between changes, with every running node loaded
    assign ready_next = ~reset & ~input_reset & (phase == PHASE_RUN) & (rate_half == half_rate_now) & loaded;

    // The state is clocked only in the cycles where some part of it changes.
    assign update = reset
                  | (phase_next != phase)
                  | (count_next != count)
                  | (wake_next != wake)
                  | (half_next != half_rate_now)
                  | (ready_next != ready)
                  | (clear_next != gearbox_clear)
                  | (run_next != upper_clock_run);

    mlse_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        phase <= phase_next;
        count <= count_next;
        wake <= wake_next;
        half_rate_now <= half_next;
        ready <= ready_next;
        gearbox_clear <= clear_next;
        upper_clock_run <= run_next;
    end

endmodule
