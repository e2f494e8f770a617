// Slip counter checks, bound

// The sign-off bench may not reach inside the design, so the bind stands apart from the checker and is compiled
// only by the project's own runs of the counter and of the top-level bench.
bind mlse_top_slip_counter mlse_top_slip_checks u_slip_checks (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .slip    (slip),
    .gray    (gray),
    .count   (count)
);
