// Top configuration registers

module mlse_top_config (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        scan_en,
    input  logic [7:0]  tile_loaded,
    input  logic        half_rate_now,
    input  logic        ready,
    output logic        rate_half,
    output logic        top_loaded,
    input  logic [15:0] slip_gray
);

    localparam logic [7:0] ADDR_NODE_ID = 8'h00;
    localparam logic [7:0] ADDR_COMMIT = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_LOADED = 8'h03;
    localparam logic [7:0] ADDR_RATE = 8'h04;
    localparam logic [7:0] ADDR_SLIP_COUNT = 8'h05;

    localparam logic [15:0] NODE_ID = 16'hA500;

    // ring side
    logic        rate_access;
    logic        commit_request;
    logic        error_clear;
    logic        commit_pending;
    logic        commit_toggle;
    logic        write_error;
    logic        commit_taken;
    logic        request_refused;
    logic        ack_ring;
    logic        ack_seen;
    logic        ack_event;
    logic        loaded_ring;
    logic        core_in_reset;
    logic        half_rate_ring;
    logic        ready_ring;
    logic [7:0]  tile_loaded_ring;
    logic        control_enable;
    logic        control_clk;
    logic        shadow_enable;
    logic        shadow_clk;
    logic        shadow_rate;
    logic [15:0] slip_gray_ring;
    logic [15:0] slip_count;
    logic [15:0] read_value;
    logic [14:0] unused_wdata;

    // core side
    logic        toggle_core;
    logic        ring_rst_core;
    logic [1:0]  ring_rst_tail;
    logic        commit_ack;
    logic        copy;
    logic        active_enable;
    logic        active_clk;

    // decode the access
    assign unused_wdata = reg_wdata[15:1];
    assign rate_access = reg_write & (reg_addr == ADDR_RATE);
    assign commit_request = reg_write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
    assign error_clear = reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2];

    // refuse rate writes and commits that would race the copy
    assign commit_taken = commit_request & ~commit_pending & ~core_in_reset;
    assign request_refused = (rate_access & commit_pending)
                           | (commit_request & (commit_pending | core_in_reset));

    // acknowledge and status from the core side
    mlse_sync #(.WIDTH(1)) u_ack_sync (
        .clk (ring_clk),
        .d   (commit_ack),
        .q   (ack_ring)
    );

    mlse_sync #(.WIDTH(12)) u_status_sync (
        .clk (ring_clk),
        .d   ({tile_loaded, ready, half_rate_now, core_rst, top_loaded}),
        .q   ({tile_loaded_ring, ready_ring, half_rate_ring, core_in_reset, loaded_ring})
    );

    always_ff @(posedge ring_clk) begin
        ack_seen <= ack_ring;
    end

    // slip count from the core side, one Gray bit a slip
    mlse_sync #(.WIDTH(16)) u_slip_sync (
        .clk (ring_clk),
        .d   (slip_gray),
        .q   (slip_gray_ring)
    );

    always_comb begin
        slip_count[15] = slip_gray_ring[15];
        for (int bit_index = 14; bit_index >= 0; bit_index--) begin
            slip_count[bit_index] = slip_count[bit_index + 1] ^ slip_gray_ring[bit_index];
        end
    end

    assign ack_event = ack_ring ^ ack_seen;

    // commit toggle, pending flag and error flag
    // Pending clears only on an acknowledge edge that matches the toggle, because a stale
    // acknowledge from before a ring reset can still be crossing after the release.
    assign control_enable = reg_write | ack_event | ring_rst;

    mlse_clock_gate u_control_gate (
        .clk         (ring_clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (ring_rst) begin
            commit_toggle <= 1'b0;
            commit_pending <= 1'b0;
            write_error <= 1'b0;
        end else begin
            commit_toggle <= commit_toggle ^ commit_taken;
            commit_pending <= commit_taken
                            | (commit_pending & ~(ack_event & (ack_ring == commit_toggle)));
            write_error <= request_refused | (write_error & ~error_clear);
        end
    end

    // rate shadow
    assign shadow_enable = (rate_access & ~commit_pending) | ring_rst;

    mlse_clock_gate u_shadow_gate (
        .clk         (ring_clk),
        .enable      (shadow_enable),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        shadow_rate <= reg_wdata[0] & ~ring_rst;
    end

    // read back
    always_comb begin
        read_value = 16'h0000;
        case (reg_addr)
            ADDR_NODE_ID: read_value = NODE_ID;
            ADDR_STATUS: read_value = {10'h000, ready_ring, half_rate_ring, core_in_reset, write_error,
                                       loaded_ring, commit_pending};
            ADDR_LOADED: read_value = {8'h00, tile_loaded_ring};
            ADDR_RATE: read_value = {15'h0000, shadow_rate};
            ADDR_SLIP_COUNT: read_value = core_in_reset ? 16'h0000 : slip_count;
            default: read_value = 16'h0000;
        endcase
    end

    assign reg_rdata = reg_read ? read_value : 16'h0000;

    // commit toggle and ring reset into the core side
    mlse_sync #(.WIDTH(2)) u_core_sync (
        .clk (core_clk),
        .d   ({ring_rst, commit_toggle}),
        .q   ({ring_rst_core, toggle_core})
    );

    // The two synchronizers can resolve one cycle apart, so the toggle is ignored for two more
    // cycles after the ring reset is released to avoid copying the cleared shadow.
    always_ff @(posedge core_clk) begin
        ring_rst_tail <= {ring_rst_tail[0], ring_rst_core};
    end

    // follow the toggle, copying only outside both resets
    always_ff @(posedge core_clk) begin
        commit_ack <= toggle_core;
    end

    assign copy = (toggle_core ^ commit_ack) & ~core_rst & ~ring_rst_core & ~(|ring_rst_tail);

    // rate in effect and loaded flag
    assign active_enable = copy | core_rst;

    mlse_clock_gate u_active_gate (
        .clk         (core_clk),
        .enable      (active_enable),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        rate_half <= shadow_rate & ~core_rst;
        top_loaded <= ~core_rst;
    end

endmodule
