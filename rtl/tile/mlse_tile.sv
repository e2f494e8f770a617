// Detector tile

module mlse_tile #(
    parameter int WINDOW = 24
) (
    input  logic                core_clk,
    input  logic                ring_clk,
    input  logic                core_rst_n,
    input  logic                ring_rst_n,
    input  logic                win_valid,
    input  logic [WINDOW*8-1:0] win_sample,
    output logic                dec_valid,
    output logic [31:0]         dec_bit,
    output logic [127:0]        dec_rel,
    output logic                cfg_loaded,
    input  logic                ring_in_valid,
    input  logic                ring_in_sof,
    input  logic [15:0]         ring_in_data,
    output logic                ring_out_valid,
    output logic                ring_out_sof,
    output logic [15:0]         ring_out_data,
    input  logic                scan_en,
    input  logic [1:0]          scan_in,
    output logic [1:0]          scan_out
);

    localparam int LAST = WINDOW + 4;

    logic                core_rst_n_pin;
    logic                ring_rst_n_pin;
    logic                core_rst;
    logic                ring_rst;

    logic [LAST:0]       valid;
    logic [LAST:0]       stage_enable;
    logic [LAST:0]       stage_clk;
    logic                busy;
    logic                pointer_clk;
    logic [WINDOW*8-1:0] sample;

    logic                reg_write;
    logic                reg_read;
    logic [7:0]          reg_addr;
    logic [15:0]         reg_wdata;
    logic [15:0]         reg_rdata;

    logic [7:0]          h0;
    logic [7:0]          h1;
    logic [7:0]          h2;
    logic [7:0]          noise_scale;
    logic [3:0]          offset;
    logic [175:0]        table_t;
    logic [119:0]        tap_products;

    // Scan chains are stitched after synthesis, so the ports stay open here.
    logic unused_scan;

    assign unused_scan = ^scan_in;
    assign scan_out = 2'b00;

    // register the resets at the pins
    always_ff @(posedge core_clk) begin
        core_rst_n_pin <= core_rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_rst_n_pin <= ring_rst_n;
    end

    assign core_rst = ~core_rst_n_pin;
    assign ring_rst = ~ring_rst_n_pin;

    // valid chain, one bit per pipeline stage
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[LAST-1:0], win_valid};
        end
    end

    assign dec_valid = valid[LAST];

    // Each stage loads when a valid window enters it. The output stage also
    // loads once after the last window and during reset, to clear the outputs.
    assign stage_enable[0] = win_valid;
    assign stage_enable[LAST-1:1] = valid[LAST-2:0];
    assign stage_enable[LAST] = valid[LAST-1] | valid[LAST] | core_rst;

    for (genvar stage = 0; stage <= LAST; stage++) begin : g_gate
        mlse_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    // Run the delay banks while any window waits in them, and their pointers also during reset to clear them.
    assign busy = |valid[LAST-2:0];

    mlse_clock_gate u_pointer_gate (
        .clk         (core_clk),
        .enable      (busy | core_rst),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    // sample register at the pins
    always_ff @(posedge stage_clk[0]) begin
        sample <= win_sample;
    end

    mlse_tap_products u_tap_products (
        .clk      (stage_clk[0]),
        .h0       (h0),
        .h1       (h1),
        .h2       (h2),
        .products (tap_products)
    );

    mlse_trellis #(
        .WINDOW (WINDOW)
    ) u_trellis (
        .stage_clk    (stage_clk[LAST:1]),
        .core_clk     (core_clk),
        .pointer_clk  (pointer_clk),
        .bank_rst     (core_rst),
        .bank_enable  (busy),
        .scan_en      (scan_en),
        .sample       (sample),
        .tap_products (tap_products),
        .noise_scale  (noise_scale),
        .offset       (offset),
        .table_t      (table_t),
        .load         (valid[LAST-1] & ~core_rst),
        .dec_bit      (dec_bit),
        .dec_rel      (dec_rel)
    );

    // register ring
    mlse_ring_node #(
        .ACCEPT_BROADCAST (1'b1)
    ) u_ring_node (
        .clk       (ring_clk),
        .rst       (ring_rst),
        .in_valid  (ring_in_valid),
        .in_sof    (ring_in_sof),
        .in_data   (ring_in_data),
        .out_valid (ring_out_valid),
        .out_sof   (ring_out_sof),
        .out_data  (ring_out_data),
        .reg_write (reg_write),
        .reg_read  (reg_read),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata)
    );

    mlse_tile_config u_config (
        .ring_clk    (ring_clk),
        .ring_rst    (ring_rst),
        .reg_write   (reg_write),
        .reg_read    (reg_read),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .cfg_loaded  (cfg_loaded),
        .h0          (h0),
        .h1          (h1),
        .h2          (h2),
        .noise_scale (noise_scale),
        .offset      (offset),
        .table_t     (table_t)
    );

endmodule
