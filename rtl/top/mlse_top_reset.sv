// Reset synchronizers and pipelines

module mlse_top_reset (
    input  logic       core_clk,
    input  logic       ring_clk,
    input  logic       core_rst_n,
    input  logic       ring_rst_n,
    output logic [7:0] tile_core_rst_n,
    output logic [7:0] tile_ring_rst_n,
    output logic       core_reset,
    output logic       input_reset,
    output logic       ring_reset,
    output logic       ring_reset_core
);

    logic       core_sync_n;
    logic       core_stage0_n;
    logic       core_stage2_n;
    logic       core_stage3_n;
    logic       ring_sync_n;
    logic       ring_stage0_n;
    logic       ring_stage2_n;
    logic       ring_core_n;

    // core reset
    mlse_sync #(.WIDTH(1)) u_core_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_sync_n)
    );

    // One register per tile pin, so that each can sit next to its tile. The tile
    // registers the pin once more, which matches core_stage3_n here.
    always_ff @(posedge core_clk) begin
        core_stage0_n <= core_sync_n;
        tile_core_rst_n <= {8{core_stage0_n}};
        core_stage2_n <= core_stage0_n;
        core_stage3_n <= core_stage2_n;
    end

    // The input stage and the tiles leave reset one cycle after the rest of the top.
    assign core_reset = ~core_stage2_n;
    assign input_reset = ~core_stage3_n;

    // ring reset
    mlse_sync #(.WIDTH(1)) u_ring_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_sync_n)
    );

    // The tiles register their pin once more, so their nodes leave reset one edge after
    // the top's node, on the edge at which the top's node takes its first word.
    always_ff @(posedge ring_clk) begin
        ring_stage0_n <= ring_sync_n;
        tile_ring_rst_n <= {8{ring_stage0_n}};
        ring_stage2_n <= ring_stage0_n;
    end

    assign ring_reset = ~ring_stage2_n;

    // ring reset seen by the core side
    mlse_sync #(.WIDTH(1)) u_ring_core_sync (
        .clk (core_clk),
        .d   (ring_stage2_n),
        .q   (ring_core_n)
    );

    assign ring_reset_core = ~ring_core_n;

endmodule
