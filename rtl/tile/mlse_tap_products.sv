// Tap times level, for every level

module mlse_tap_products (
    input  logic         clk,
    input  logic [7:0]   h0,
    input  logic [7:0]   h1,
    input  logic [7:0]   h2,
    output logic [119:0] products
);

    logic [7:0] taps [3];

    assign taps[0] = h0;
    assign taps[1] = h1;
    assign taps[2] = h2;

    // Loaded with each window at the pins, so a commit reaches the
    // datapath no later than the first window after it.
    for (genvar tap = 0; tap < 3; tap++) begin : g_tap
        for (genvar level = 0; level < 4; level++) begin : g_level
            always_ff @(posedge clk) begin
                products[40*tap+10*level +: 10] <= 10'(signed'(taps[tap])) * 10'(2 * level - 3);
            end
        end
    end

endmodule
