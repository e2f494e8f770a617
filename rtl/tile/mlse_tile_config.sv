// Tile configuration registers

module mlse_tile_config (
    input  logic         ring_clk,
    input  logic         ring_rst,
    input  logic         reg_write,
    input  logic         reg_read,
    input  logic [7:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic [15:0]  reg_rdata,
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         scan_en,
    output logic         cfg_loaded,
    output logic [7:0]   h0,
    output logic [7:0]   h1,
    output logic [7:0]   h2,
    output logic [7:0]   noise_scale,
    output logic [3:0]   offset,
    output logic [175:0] table_t
);

    localparam logic [7:0] ADDR_NODE_ID = 8'h00;
    localparam logic [7:0] ADDR_COMMIT = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_H0 = 8'h04;
    localparam logic [7:0] ADDR_H1 = 8'h05;
    localparam logic [7:0] ADDR_H2 = 8'h06;
    localparam logic [7:0] ADDR_NOISE_SCALE = 8'h07;
    localparam logic [7:0] ADDR_OFFSET = 8'h08;
    localparam logic [3:0] ADDR_NL_PAGE = 4'h1;

    localparam logic [15:0] NODE_ID = 16'hA501;
    localparam logic [7:0] RESET_H0 = 8'h20;
    localparam logic [7:0] RESET_H1 = 8'h00;
    localparam logic [7:0] RESET_H2 = 8'h00;
    localparam logic [7:0] RESET_NOISE_SCALE = 8'h10;
    localparam logic [3:0] RESET_OFFSET = 4'h0;
    localparam logic [7:0] RESET_NL = 8'h00;

    localparam int REGISTERS = 21;
    localparam int SLOT_H0 = 0;
    localparam int SLOT_H1 = 1;
    localparam int SLOT_H2 = 2;
    localparam int SLOT_NOISE_SCALE = 3;
    localparam int SLOT_OFFSET = 4;
    localparam int SLOT_NL = 5;

    // ring side
    logic [REGISTERS-1:0] shadow_select;
    logic                 shadow_access;
    logic                 commit_request;
    logic                 error_clear;
    logic                 commit_pending;
    logic                 commit_toggle;
    logic                 write_error;
    logic                 commit_taken;
    logic                 request_refused;
    logic                 ack_ring;
    logic                 ack_seen;
    logic                 ack_event;
    logic                 loaded_ring;
    logic                 core_in_reset;
    logic                 control_enable;
    logic                 control_clk;
    logic [REGISTERS-1:0] shadow_enable;
    logic [REGISTERS-1:0] shadow_clk;
    logic [7:0]           shadow_h0;
    logic [7:0]           shadow_h1;
    logic [7:0]           shadow_h2;
    logic [7:0]           shadow_noise_scale;
    logic [3:0]           shadow_offset;
    logic [15:0][7:0]     shadow_nl;
    logic [15:0]          read_value;
    logic [7:0]           unused_wdata;

    // core side
    logic                 toggle_core;
    logic                 ring_rst_core;
    logic [1:0]           ring_rst_tail;
    logic                 commit_ack;
    logic                 copy;
    logic                 copy_done;
    logic                 active_load;
    logic                 active_enable;
    logic                 active_clk;
    logic                 table_enable;
    logic                 table_clk;
    logic [15:0][7:0]     nl;
    logic [3:0][10:0]     h0_term;
    logic [3:0][10:0]     h1_term;
    logic [15:0][10:0]    table_next;

    // decode the access
    always_comb begin
        shadow_select = '0;
        shadow_select[SLOT_H0] = reg_addr == ADDR_H0;
        shadow_select[SLOT_H1] = reg_addr == ADDR_H1;
        shadow_select[SLOT_H2] = reg_addr == ADDR_H2;
        shadow_select[SLOT_NOISE_SCALE] = reg_addr == ADDR_NOISE_SCALE;
        shadow_select[SLOT_OFFSET] = reg_addr == ADDR_OFFSET;
        for (int entry = 0; entry < 16; entry++) begin
            shadow_select[SLOT_NL + entry] = reg_addr == {ADDR_NL_PAGE, 4'(entry)};
        end
    end

    assign unused_wdata = reg_wdata[15:8];
    assign shadow_access = reg_write & (|shadow_select);
    assign commit_request = reg_write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
    assign error_clear = reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2];

    // refuse shadow writes and commits that would race the copy
    assign commit_taken = commit_request & ~commit_pending & ~core_in_reset;
    assign request_refused = (shadow_access & commit_pending)
                           | (commit_request & (commit_pending | core_in_reset));

    // acknowledge and status from the core side
    mlse_sync #(.WIDTH(1)) u_ack_sync (
        .clk (ring_clk),
        .d   (commit_ack),
        .q   (ack_ring)
    );

    mlse_sync #(.WIDTH(2)) u_status_sync (
        .clk (ring_clk),
        .d   ({core_rst, cfg_loaded}),
        .q   ({core_in_reset, loaded_ring})
    );

    always_ff @(posedge ring_clk) begin
        ack_seen <= ack_ring;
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

    // shadow registers, one clock gate each
    assign shadow_enable = (shadow_select & {REGISTERS{reg_write & ~commit_pending}})
                         | {REGISTERS{ring_rst}};

    for (genvar slot = 0; slot < REGISTERS; slot++) begin : g_shadow_gate
        mlse_clock_gate u_shadow_gate (
            .clk         (ring_clk),
            .enable      (shadow_enable[slot]),
            .test_enable (scan_en),
            .gated_clk   (shadow_clk[slot])
        );
    end

    always_ff @(posedge shadow_clk[SLOT_H0]) begin
        shadow_h0 <= ring_rst ? RESET_H0 : reg_wdata[7:0];
    end

    always_ff @(posedge shadow_clk[SLOT_H1]) begin
        shadow_h1 <= ring_rst ? RESET_H1 : reg_wdata[7:0];
    end

    always_ff @(posedge shadow_clk[SLOT_H2]) begin
        shadow_h2 <= ring_rst ? RESET_H2 : reg_wdata[7:0];
    end

    always_ff @(posedge shadow_clk[SLOT_NOISE_SCALE]) begin
        shadow_noise_scale <= ring_rst ? RESET_NOISE_SCALE : reg_wdata[7:0];
    end

    always_ff @(posedge shadow_clk[SLOT_OFFSET]) begin
        shadow_offset <= ring_rst ? RESET_OFFSET : reg_wdata[3:0];
    end

    for (genvar entry = 0; entry < 16; entry++) begin : g_shadow_nl
        logic [7:0] value;

        always_ff @(posedge shadow_clk[SLOT_NL + entry]) begin
            value <= ring_rst ? RESET_NL : reg_wdata[7:0];
        end

        assign shadow_nl[entry] = value;
    end

    // read back
    always_comb begin
        read_value = 16'h0000;
        case (reg_addr)
            ADDR_NODE_ID: read_value = NODE_ID;
            ADDR_STATUS: read_value = {12'h000, core_in_reset, write_error, loaded_ring, commit_pending};
            ADDR_H0: read_value = {8'h00, shadow_h0};
            ADDR_H1: read_value = {8'h00, shadow_h1};
            ADDR_H2: read_value = {8'h00, shadow_h2};
            ADDR_NOISE_SCALE: read_value = {8'h00, shadow_noise_scale};
            ADDR_OFFSET: read_value = {12'h000, shadow_offset};
            default: begin
                if (reg_addr[7:4] == ADDR_NL_PAGE) begin
                    read_value = {8'h00, shadow_nl[reg_addr[3:0]]};
                end
            end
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
    // cycles after the ring reset is released to avoid copying the cleared shadows.
    always_ff @(posedge core_clk) begin
        ring_rst_tail <= {ring_rst_tail[0], ring_rst_core};
    end

    // follow the toggle, copying only outside both resets
    always_ff @(posedge core_clk) begin
        commit_ack <= toggle_core;
    end

    assign copy = (toggle_core ^ commit_ack) & ~core_rst & ~ring_rst_core & ~(|ring_rst_tail);

    // active registers
    assign active_enable = copy | core_rst;

    mlse_clock_gate u_active_gate (
        .clk         (core_clk),
        .enable      (active_enable),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (core_rst) begin
            h0 <= RESET_H0;
            h1 <= RESET_H1;
            h2 <= RESET_H2;
            noise_scale <= RESET_NOISE_SCALE;
            offset <= RESET_OFFSET;
            nl <= {16{RESET_NL}};
        end else begin
            h0 <= shadow_h0;
            h1 <= shadow_h1;
            h2 <= shadow_h2;
            noise_scale <= shadow_noise_scale;
            offset <= shadow_offset;
            nl <= shadow_nl;
        end
    end

    // table one cycle after every load of the active registers
    always_ff @(posedge core_clk) begin
        active_load <= active_enable;
        copy_done <= copy;
    end

    // level multiples of the taps, L = -3, -1, 1, 3
    always_comb begin
        h0_term[1] = -11'(signed'(h0));
        h0_term[2] = 11'(signed'(h0));
        h0_term[3] = h0_term[2] + (h0_term[2] <<< 1);
        h0_term[0] = -h0_term[3];
        h1_term[1] = -11'(signed'(h1));
        h1_term[2] = 11'(signed'(h1));
        h1_term[3] = h1_term[2] + (h1_term[2] <<< 1);
        h1_term[0] = -h1_term[3];
    end

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
                table_next[4*a+b] = h0_term[a] + h1_term[b] + 11'(signed'(nl[4*a+b]));
            end
        end
    end

    assign table_enable = active_load | core_rst;

    mlse_clock_gate u_table_gate (
        .clk         (core_clk),
        .enable      (table_enable),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_t <= table_next;
        cfg_loaded <= copy_done & ~core_rst;
    end

endmodule
