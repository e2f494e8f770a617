// Clock multiplexer wrapper

module mlse_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    // kit cells keep each clock leg behind its own AND term
    // With the select held by case analysis, the timer then blocks the unused clock; a
    // synthesized mux had folded both legs into one complex gate that let both through.
    INVx2_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
