// Integrated clock gate, behavioural model

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg latched;

    // transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            latched = ENA | SE;
        end
    end

    assign GCLK = CLK & latched;

endmodule
