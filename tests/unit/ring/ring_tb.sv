// Register ring testbench

module ring_tb;

    localparam int TILES = 8;
    localparam int NODES = TILES + 1;
    localparam int TOP = 0;

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ = 2'd2;

    localparam logic [7:0] ADDR_NODE_ID = 8'h00;
    localparam logic [7:0] ADDR_COMMIT = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_LOADED = 8'h03;
    localparam logic [7:0] ADDR_RATE = 8'h04;
    localparam logic [7:0] ADDR_H0 = 8'h04;
    localparam logic [7:0] ADDR_H1 = 8'h05;
    localparam logic [7:0] ADDR_H2 = 8'h06;
    localparam logic [7:0] ADDR_NOISE_SCALE = 8'h07;
    localparam logic [7:0] ADDR_OFFSET = 8'h08;
    localparam logic [7:0] ADDR_NL = 8'h10;

    localparam int STATUS_PENDING = 0;
    localparam int STATUS_ERROR = 2;
    localparam int STATUS_CORE_RESET = 3;

    // Periods share no small common multiple, so the edges drift through every phase.
    localparam realtime RING_HALF = 5.0ns;
    localparam realtime CORE_HALF = 0.6637ns;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_rst = 1'b1;
    logic core_rst = 1'b1;
    logic scan_en = 1'b0;

    always #(RING_HALF) ring_clk = ~ring_clk;
    always #(CORE_HALF) core_clk = ~core_clk;

    // ring chain, node 0 is the top
    logic [NODES:0]       chain_valid;
    logic [NODES:0]       chain_sof;
    logic [NODES:0][15:0] chain_data;
    logic [NODES-1:0]       reg_write;
    logic [NODES-1:0]       reg_read;
    logic [NODES-1:0][7:0]  reg_addr;
    logic [NODES-1:0][15:0] reg_wdata;
    logic [NODES-1:0][15:0] reg_rdata;

    logic host_valid = 1'b0;
    logic host_sof = 1'b0;
    logic [15:0] host_data = 16'h0000;

    assign chain_valid[0] = host_valid;
    assign chain_sof[0] = host_sof;
    assign chain_data[0] = host_data;

    logic                    half_rate_now = 1'b0;
    logic                    ready = 1'b0;
    logic                    rate_half;
    logic                    top_loaded;
    logic [TILES-1:0]        cfg_loaded;
    logic [TILES-1:0][7:0]   h0;
    logic [TILES-1:0][7:0]   h1;
    logic [TILES-1:0][7:0]   h2;
    logic [TILES-1:0][7:0]   noise_scale;
    logic [TILES-1:0][3:0]   offset;
    logic [TILES-1:0][175:0] table_t;
    logic [NODES-1:0]        pending;
    logic [TILES-1:0][15:0][7:0] active_nl;

    for (genvar node = 0; node < NODES; node++) begin : g_node
        mlse_ring_node #(
            .ACCEPT_BROADCAST (node != TOP)
        ) u_node (
            .clk       (ring_clk),
            .rst       (ring_rst),
            .in_valid  (chain_valid[node]),
            .in_sof    (chain_sof[node]),
            .in_data   (chain_data[node]),
            .out_valid (chain_valid[node+1]),
            .out_sof   (chain_sof[node+1]),
            .out_data  (chain_data[node+1]),
            .reg_write (reg_write[node]),
            .reg_read  (reg_read[node]),
            .reg_addr  (reg_addr[node]),
            .reg_wdata (reg_wdata[node]),
            .reg_rdata (reg_rdata[node])
        );
    end

    mlse_top_config u_top_config (
        .ring_clk      (ring_clk),
        .ring_rst      (ring_rst),
        .reg_write     (reg_write[TOP]),
        .reg_read      (reg_read[TOP]),
        .reg_addr      (reg_addr[TOP]),
        .reg_wdata     (reg_wdata[TOP]),
        .reg_rdata     (reg_rdata[TOP]),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .tile_loaded   (cfg_loaded),
        .half_rate_now (half_rate_now),
        .ready         (ready),
        .rate_half     (rate_half),
        .top_loaded    (top_loaded),
        .slip_gray     (16'h0000)
    );

    assign pending[TOP] = u_top_config.commit_pending;

    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
        mlse_tile_config u_config (
            .ring_clk    (ring_clk),
            .ring_rst    (ring_rst),
            .reg_write   (reg_write[tile+1]),
            .reg_read    (reg_read[tile+1]),
            .reg_addr    (reg_addr[tile+1]),
            .reg_wdata   (reg_wdata[tile+1]),
            .reg_rdata   (reg_rdata[tile+1]),
            .core_clk    (core_clk),
            .core_rst    (core_rst),
            .scan_en     (scan_en),
            .cfg_loaded  (cfg_loaded[tile]),
            .h0          (h0[tile]),
            .h1          (h1[tile]),
            .h2          (h2[tile]),
            .noise_scale (noise_scale[tile]),
            .offset      (offset[tile]),
            .table_t     (table_t[tile])
        );

        assign pending[tile+1] = u_config.commit_pending;
        assign active_nl[tile] = u_config.nl;
    end

    // bookkeeping
    int passed = 0;
    int failed = 0;
    longint ring_cycle = 0;

    task automatic check(input string what, input bit ok);
        if (ok) begin
            passed++;
            $display("[%0t] pass  %s", $realtime, what);
        end else begin
            failed++;
            $display("[%0t] FAIL  %s", $realtime, what);
        end
    endtask

    // expected shadows of each tile
    typedef struct packed {
        logic [7:0]       h0;
        logic [7:0]       h1;
        logic [7:0]       h2;
        logic [7:0]       noise_scale;
        logic [3:0]       offset;
        logic [15:0][7:0] nl;
    } settings_t;

    localparam settings_t RESET_SETTINGS = '{h0: 8'h20, h1: 8'h00, h2: 8'h00, noise_scale: 8'h10,
                                             offset: 4'h0, nl: '0};

    settings_t shadow [TILES];

    function automatic logic [175:0] expected_table(input settings_t value);
        int level [4] = '{-3, -1, 1, 3};
        logic [175:0] result;
        for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
                int entry;
                entry = $signed(value.h0) * level[a] + $signed(value.h1) * level[b]
                      + int'($signed(value.nl[4*a+b]));
                result[11*(4*a+b) +: 11] = 11'(entry);
            end
        end
        return result;
    endfunction

    function automatic bit active_matches(input int tile, input settings_t value);
        return h0[tile] == value.h0
            && h1[tile] == value.h1
            && h2[tile] == value.h2
            && noise_scale[tile] == value.noise_scale
            && offset[tile] == value.offset
            && table_t[tile] == expected_table(value);
    endfunction

    function automatic logic [15:0] header_word(input logic [1:0] op, input bit broadcast,
                                                input logic [3:0] hops, input logic [7:0] addr);
        return {op, broadcast, hops, 1'b0, addr};
    endfunction

    // output monitor
    logic [15:0] returned [$];
    bit          returned_sof [$];
    longint      returned_cycle [$];
    int idle_faults = 0;
    int reset_faults = 0;
    logic ring_rst_sampled = 1'b1;

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
        ring_rst_sampled <= ring_rst;
        if (chain_valid[NODES] === 1'b1) begin
            returned.push_back(chain_data[NODES]);
            returned_sof.push_back(chain_sof[NODES]);
            returned_cycle.push_back(ring_cycle);
        end else if (ring_cycle > 4 && (chain_valid[NODES] !== 1'b0 || chain_sof[NODES] !== 1'b0
                                        || chain_data[NODES] !== 16'h0000)) begin
            idle_faults++;
        end
        if (ring_rst_sampled && ring_cycle > 4 && chain_valid[NODES] !== 1'b0) begin
            reset_faults++;
        end
    end

    // cfg_loaded must rise together with a table that matches the active registers
    int table_faults = 0;
    logic [TILES-1:0] loaded_before = '0;

    always @(posedge core_clk) begin
        loaded_before <= cfg_loaded;
        for (int tile = 0; tile < TILES; tile++) begin
            if (cfg_loaded[tile] && !loaded_before[tile]) begin
                settings_t active;
                active.h0 = h0[tile];
                active.h1 = h1[tile];
                active.h2 = h2[tile];
                active.noise_scale = noise_scale[tile];
                active.offset = offset[tile];
                active.nl = active_nl[tile];
                if (table_t[tile] !== expected_table(active)) begin
                    table_faults++;
                end
            end
        end
    end

    // host side, driven on the falling edge to stay clear of the sampling edge
    task automatic cycle(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    task automatic put_word(input bit sof, input logic [15:0] data);
        host_valid = 1'b1;
        host_sof = sof;
        host_data = data;
        @(negedge ring_clk);
        host_valid = 1'b0;
        host_sof = 1'b0;
        host_data = 16'h0000;
    endtask

    task automatic send_frame(input logic [15:0] header, input logic [15:0] data);
        put_word(1'b1, header);
        put_word(1'b0, data);
    endtask

    task automatic drop_returned();
        returned.delete();
        returned_sof.delete();
        returned_cycle.delete();
    endtask

    int header_faults = 0;

    task automatic take_frame(input logic [15:0] header, output logic [15:0] data);
        logic [15:0] expected;
        int waited;
        waited = 0;
        while (returned.size() < 2 && waited < 40) begin
            cycle(1);
            waited++;
        end
        if (returned.size() < 2) begin
            header_faults++;
            data = 16'hxxxx;
            return;
        end
        expected = {header[15:13], header[12:9] - 4'(NODES), header[8:0]};
        void'(returned_cycle.pop_front());
        void'(returned_cycle.pop_front());
        if (!returned_sof.pop_front() || returned.pop_front() !== expected) begin
            header_faults++;
        end
        if (returned_sof.pop_front()) begin
            header_faults++;
        end
        data = returned.pop_front();
    endtask

    task automatic access(input logic [1:0] op, input bit broadcast, input logic [3:0] hops,
                          input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata);
        logic [15:0] header;
        header = header_word(op, broadcast, hops, addr);
        send_frame(header, wdata);
        take_frame(header, rdata);
    endtask

    task automatic write_node(input int node, input logic [7:0] addr, input logic [15:0] value);
        logic [15:0] echo;
        access(OP_WRITE, 1'b0, 4'(node), addr, value, echo);
    endtask

    function automatic int tile_node(input int tile);
        return tile + 1;
    endfunction

    task automatic read_node(input int node, input logic [7:0] addr, output logic [15:0] value);
        access(OP_READ, 1'b0, 4'(node), addr, 16'hdead, value);
    endtask

    task automatic write_tile(input int tile, input logic [7:0] addr, input logic [7:0] value);
        write_node(tile_node(tile), addr, {8'h00, value});
        case (addr)
            ADDR_H0: shadow[tile].h0 = value;
            ADDR_H1: shadow[tile].h1 = value;
            ADDR_H2: shadow[tile].h2 = value;
            ADDR_NOISE_SCALE: shadow[tile].noise_scale = value;
            ADDR_OFFSET: shadow[tile].offset = value[3:0];
            default: shadow[tile].nl[addr[3:0]] = value;
        endcase
    endtask

    task automatic load_tile(input int tile, input int seed);
        write_tile(tile, ADDR_H0, 8'(16 + (seed * 7) % 25));
        write_tile(tile, ADDR_H1, 8'((seed * 5) % 12));
        write_tile(tile, ADDR_H2, 8'((seed * 3) % 6));
        write_tile(tile, ADDR_NOISE_SCALE, 8'(seed * 29 + 1));
        write_tile(tile, ADDR_OFFSET, 8'(seed % 16));
        for (int entry = 0; entry < 16; entry++) begin
            write_tile(tile, ADDR_NL + 8'(entry), 8'((seed + entry) * 37 - 128));
        end
    endtask

    function automatic bit shadow_matches(input int tile, input logic [7:0] addr, input logic [15:0] value);
        case (addr)
            ADDR_H0: return value == {8'h00, shadow[tile].h0};
            ADDR_H1: return value == {8'h00, shadow[tile].h1};
            ADDR_H2: return value == {8'h00, shadow[tile].h2};
            ADDR_NOISE_SCALE: return value == {8'h00, shadow[tile].noise_scale};
            ADDR_OFFSET: return value == {12'h000, shadow[tile].offset};
            default: return value == {8'h00, shadow[tile].nl[addr[3:0]]};
        endcase
    endfunction

    task automatic shadows_match(input int tile, output bit ok);
        logic [15:0] value;
        logic [7:0] addr;
        ok = 1'b1;
        for (int slot = 0; slot < 21; slot++) begin
            addr = slot < 5 ? ADDR_H0 + 8'(slot) : ADDR_NL + 8'(slot - 5);
            read_node(tile_node(tile), addr, value);
            if (!shadow_matches(tile, addr, value)) begin
                ok = 1'b0;
            end
        end
    endtask

    task automatic status(input int node, output logic [15:0] value);
        read_node(node, ADDR_STATUS, value);
    endtask

    // wait for the pending flag of one node to clear, in ring cycles
    task automatic wait_commit(input int node, output int cycles);
        logic [15:0] value;
        cycles = 0;
        do begin
            status(node, value);
            cycles++;
        end while (value[STATUS_PENDING] && cycles < 20);
    endtask

    // ring cycles from the commit's data word at the node to its pending flag falling
    int commit_cycles [$];

    int  commit_timer [NODES];
    bit  commit_timing [NODES];

    always @(posedge ring_clk) begin
        for (int node = 0; node < NODES; node++) begin
            if (commit_timing[node]) begin
                if (!pending[node]) begin
                    if (commit_timer[node] > 0) begin
                        commit_cycles.push_back(commit_timer[node]);
                    end
                    commit_timing[node] = 1'b0;
                end else begin
                    commit_timer[node]++;
                end
            end
            if (reg_write[node] && reg_addr[node] == ADDR_COMMIT && reg_wdata[node][0] && !pending[node]) begin
                commit_timing[node] = 1'b1;
                commit_timer[node] = 0;
            end
        end
    end

    task automatic commit_tile(input int tile, output bit ok);
        int cycles;
        logic [15:0] value;
        write_node(tile_node(tile), ADDR_COMMIT, 16'h0001);
        wait_commit(tile_node(tile), cycles);
        cycle(2);
        status(tile_node(tile), value);
        ok = value[STATUS_PENDING] == 1'b0 && value[STATUS_ERROR] == 1'b0;
    endtask

    task automatic clear_shadows();
        for (int tile = 0; tile < TILES; tile++) begin
            shadow[tile] = RESET_SETTINGS;
        end
    endtask

    task automatic core_reset(input bit level);
        @(negedge core_clk);
        core_rst = level;
        @(negedge ring_clk);
    endtask

    task automatic all_shadows_match(output bit ok);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            bit tile_ok;
            shadows_match(tile, tile_ok);
            ok &= tile_ok;
        end
    endtask

    task automatic check_status(input int node, input logic [15:0] expected, input string what);
        logic [15:0] value;
        status(node, value);
        check($sformatf("%s (STATUS 0x%04h)", what, value), value == expected);
    endtask

    initial begin
        logic [15:0] value;
        logic [15:0] header;
        logic [7:0]  unlisted [5];
        bit ok;
        int polls;
        longint sent_at;
        settings_t kept;

        $display("ring testbench: %0d nodes, ring half period %0t, core half period %0t",
                 NODES, RING_HALF, CORE_HALF);
        unlisted = '{8'h03, 8'h09, 8'h0f, 8'h20, 8'hff};
        clear_shadows();

        // release both resets
        cycle(4);
        core_reset(1'b0);
        cycle(2);
        ring_rst = 1'b0;
        cycle(6);

        // latency through the ring
        header = header_word(OP_READ, 1'b0, 4'd15, 8'h00);
        sent_at = ring_cycle;
        send_frame(header, 16'h1234);
        cycle(12);
        check($sformatf("a header leaves ring_out %0d ring cycles after it enters ring_in (9 specified)",
                        returned_cycle[0] - sent_at), returned_cycle[0] - sent_at == 9);
        take_frame(header, value);
        check("an untaken read passes its data word unchanged", value == 16'h1234);

        // identities and reset values
        read_node(TOP, ADDR_NODE_ID, value);
        check("top NODE_ID reads 0xA500", value == 16'hA500);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            read_node(tile_node(tile), ADDR_NODE_ID, value);
            ok &= value == 16'hA501;
        end
        check("every tile NODE_ID reads 0xA501 at hops 1 to 8", ok);
        all_shadows_match(ok);
        check("every tile shadow reads its reset value", ok);
        ok = 1'b1;
        for (int node = 0; node < NODES; node++) begin
            status(node, value);
            ok &= value == 16'h0000;
        end
        check("every STATUS reads 0 after both resets", ok);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            ok &= active_matches(tile, RESET_SETTINGS) && !cfg_loaded[tile];
        end
        check("active registers and tables hold reset values, cfg_loaded is low", ok);
        read_node(TOP, ADDR_RATE, value);
        check("top RATE reads 0 after reset", value == 16'h0000);
        check("rate_half and top_loaded are low after reset", rate_half == 1'b0 && top_loaded == 1'b0);

        // writes and reads in every tile
        for (int tile = 0; tile < TILES; tile++) begin
            load_tile(tile, tile + 3);
        end
        all_shadows_match(ok);
        check("every shadow of every tile reads back its own written value", ok);
        write_node(tile_node(2), ADDR_OFFSET, 16'hfffa);
        shadow[2].offset = 4'ha;
        read_node(tile_node(2), ADDR_OFFSET, value);
        check("unused bits read 0 (OFFSET written 0xFFFA reads 0x000A)", value == 16'h000a);
        ok = 1'b1;
        foreach (unlisted[index]) begin
            write_node(tile_node(5), unlisted[index], 16'hffff);
            read_node(tile_node(5), unlisted[index], value);
            ok &= value == 16'h0000;
        end
        check("unlisted tile addresses read 0 after a write", ok);
        write_node(tile_node(5), ADDR_NODE_ID, 16'h1111);
        read_node(tile_node(5), ADDR_NODE_ID, value);
        check("a write to NODE_ID is ignored", value == 16'hA501);
        read_node(tile_node(5), ADDR_COMMIT, value);
        check("COMMIT reads 0", value == 16'h0000);
        shadows_match(5, ok);
        check("writes to unlisted addresses leave the shadows alone", ok);

        // broadcast
        header = header_word(OP_WRITE, 1'b1, 4'd7, ADDR_H2);
        send_frame(header, 16'h005a);
        take_frame(header, value);
        check("a broadcast write's data word passes unchanged", value == 16'h005a);
        for (int tile = 0; tile < TILES; tile++) begin
            shadow[tile].h2 = 8'h5a;
        end
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            read_node(tile_node(tile), ADDR_H2, value);
            ok &= value == 16'h005a;
        end
        check("a broadcast write reaches every tile", ok);
        access(OP_WRITE, 1'b1, 4'd0, ADDR_RATE, 16'h0001, value);
        for (int tile = 0; tile < TILES; tile++) begin
            shadow[tile].h0 = 8'h01;
        end
        read_node(TOP, ADDR_RATE, value);
        check("the top node ignores a broadcast write with hops 0 (RATE stays 0)", value == 16'h0000);
        read_node(tile_node(0), ADDR_H0, value);
        check("the same broadcast write reaches tile 0 at address 0x04", value == 16'h0001);
        access(OP_READ, 1'b1, 4'd1, ADDR_NODE_ID, 16'hbeef, value);
        check("a broadcast read is taken by no node", value == 16'hbeef);

        // hops
        ok = 1'b1;
        for (int hops = NODES; hops < 16; hops++) begin
            access(OP_READ, 1'b0, 4'(hops), ADDR_NODE_ID, 16'h0c0c, value);
            ok &= value == 16'h0c0c;
        end
        check("reads with hops 9 to 15 wrap past every node untaken", ok);
        access(OP_WRITE, 1'b0, 4'd12, ADDR_H1, 16'h0077, value);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            read_node(tile_node(tile), ADDR_H1, value);
            ok &= shadow_matches(tile, ADDR_H1, value);
        end
        check("a write with hops 12 changes no tile", ok);
        write_tile(7, ADDR_H1, 8'h3c);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            read_node(tile_node(tile), ADDR_H1, value);
            ok &= shadow_matches(tile, ADDR_H1, value);
        end
        check("a write with hops 8 changes tile 7 alone", ok);
        access(OP_READ, 1'b0, 4'd0, ADDR_NODE_ID, 16'h0000, value);
        check("hops 0 reads the top node", value == 16'hA500);

        // frame edge cases
        put_word(1'b0, 16'h4321);
        cycle(12);
        check("a data word with no header passes unchanged",
              returned.size() == 1 && returned[0] == 16'h4321 && returned_sof[0] == 1'b0);
        drop_returned();
        put_word(1'b1, header_word(OP_WRITE, 1'b0, 4'(tile_node(1)), ADDR_H0));
        cycle(2);
        header = header_word(OP_READ, 1'b0, 4'(tile_node(1)), ADDR_H0);
        send_frame(header, 16'h00ee);
        cycle(12);
        check("a header cut by a header comes back with the next frame", returned.size() == 3);
        void'(returned.pop_front());
        void'(returned_sof.pop_front());
        void'(returned_cycle.pop_front());
        take_frame(header, value);
        check("the cut frame's write is dropped and the next frame is served",
              shadow_matches(1, ADDR_H0, value));
        header = header_word(OP_READ, 1'b0, 4'(tile_node(6)), ADDR_H2);
        put_word(1'b1, header);
        cycle(3);
        put_word(1'b0, 16'h0000);
        take_frame(header, value);
        check("idle words between a header and its data word are allowed", value == 16'h005a);

        // commit
        write_tile(3, ADDR_H0, 8'd40);
        write_tile(3, ADDR_H1, 8'd24);
        write_tile(3, ADDR_H2, 8'd12);
        write_tile(3, ADDR_NL + 8'd15, 8'hf6);
        commit_cycles.delete();
        commit_tile(3, ok);
        check("a commit to tile 3 completes without an error", ok);
        check("tile 3 active registers and table match its shadows", active_matches(3, shadow[3]));
        check("cfg_loaded of tile 3 alone is high", cfg_loaded == 8'b0000_1000);
        check($sformatf("commit_pending fell %0d ring cycles after the data word (3 or 4 specified)",
                        commit_cycles.size() > 0 ? commit_cycles[0] : -1),
              commit_cycles.size() == 1 && commit_cycles[0] >= 3 && commit_cycles[0] <= 4);
        cycle(4);
        check_status(tile_node(3), 16'h0002, "tile 3 STATUS shows cfg_loaded");
        read_node(TOP, ADDR_LOADED, value);
        check("top LOADED shows tile 3", value == 16'h0008);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            if (tile != 3) begin
                ok &= active_matches(tile, RESET_SETTINGS);
            end
        end
        check("the other tiles keep their reset active values", ok);

        // commit every tile by broadcast
        access(OP_WRITE, 1'b1, 4'd0, ADDR_COMMIT, 16'h0001, value);
        cycle(12);
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            ok &= active_matches(tile, shadow[tile]);
        end
        check("a broadcast commit loads every tile", ok && cfg_loaded == 8'hff);
        check("the broadcast commit does not reach the top node", top_loaded == 1'b0);

        // shadow write while pending
        send_frame(header_word(OP_WRITE, 1'b0, 4'(tile_node(4)), ADDR_COMMIT), 16'h0001);
        send_frame(header_word(OP_WRITE, 1'b0, 4'(tile_node(4)), ADDR_H1), 16'h0011);
        cycle(14);
        drop_returned();
        read_node(tile_node(4), ADDR_H1, value);
        check("a shadow write right behind a commit is dropped", shadow_matches(4, ADDR_H1, value));
        check_status(tile_node(4), 16'h0006, "the dropped shadow write sets write_error");
        write_node(tile_node(4), ADDR_STATUS, 16'h000b);
        check_status(tile_node(4), 16'h0006, "writing STATUS bits other than 2 leaves write_error set");
        write_node(tile_node(4), ADDR_STATUS, 16'h0004);
        check_status(tile_node(4), 16'h0002, "writing 1 to STATUS bit 2 clears write_error");

        // commit while pending
        write_tile(6, ADDR_H0, 8'd22);
        send_frame(header_word(OP_WRITE, 1'b0, 4'(tile_node(6)), ADDR_COMMIT), 16'h0001);
        send_frame(header_word(OP_WRITE, 1'b0, 4'(tile_node(6)), ADDR_COMMIT), 16'h0001);
        cycle(14);
        drop_returned();
        check_status(tile_node(6), 16'h0006, "a commit while a commit is pending sets write_error");
        check("tile 6 holds the first commit's values", active_matches(6, shadow[6]));
        write_node(tile_node(6), ADDR_STATUS, 16'h0004);
        write_node(tile_node(6), ADDR_COMMIT, 16'h0000);
        cycle(2);
        check_status(tile_node(6), 16'h0002, "writing COMMIT bit 0 as 0 requests nothing");

        // top commit and status inputs
        write_node(TOP, ADDR_RATE, 16'hffff);
        read_node(TOP, ADDR_RATE, value);
        check("top RATE keeps bit 0 alone", value == 16'h0001);
        write_node(TOP, ADDR_COMMIT, 16'h0001);
        wait_commit(TOP, polls);
        check("a top commit sets rate_half and top_loaded", rate_half == 1'b1 && top_loaded == 1'b1);
        half_rate_now = 1'b1;
        ready = 1'b1;
        cycle(4);
        check_status(TOP, 16'h0032, "top STATUS shows cfg_loaded, half_rate and ready");
        read_node(TOP, ADDR_LOADED, value);
        check("top LOADED shows every tile", value == 16'h00ff);
        half_rate_now = 1'b0;
        send_frame(header_word(OP_WRITE, 1'b0, 4'd0, ADDR_COMMIT), 16'h0001);
        send_frame(header_word(OP_WRITE, 1'b0, 4'd0, ADDR_RATE), 16'h0000);
        cycle(14);
        drop_returned();
        check_status(TOP, 16'h0026, "a RATE write while the top commit is pending sets write_error");
        read_node(TOP, ADDR_RATE, value);
        check("the dropped RATE write leaves RATE at 1", value == 16'h0001);
        write_node(TOP, ADDR_STATUS, 16'h0004);

        // commit during core reset
        core_reset(1'b1);
        cycle(5);
        check_status(tile_node(0), 16'h0008, "STATUS shows core_in_reset and cfg_loaded low during a core reset");
        ok = 1'b1;
        for (int tile = 0; tile < TILES; tile++) begin
            ok &= active_matches(tile, RESET_SETTINGS);
        end
        check("a core reset sets every active register and table to reset values", ok && cfg_loaded == 8'h00);
        check("a core reset clears rate_half and top_loaded", rate_half == 1'b0 && top_loaded == 1'b0);
        write_tile(0, ADDR_H2, 8'h07);
        read_node(tile_node(0), ADDR_H2, value);
        check("shadow writes are served during a core reset", value == 16'h0007);
        write_node(tile_node(0), ADDR_COMMIT, 16'h0001);
        cycle(4);
        check_status(tile_node(0), 16'h000c, "a commit during a core reset is dropped with write_error");
        check("the dropped commit copies nothing", active_matches(0, RESET_SETTINGS));
        write_node(tile_node(0), ADDR_STATUS, 16'h0004);
        core_reset(1'b0);
        header = header_word(OP_READ, 1'b0, 4'(tile_node(0)), ADDR_STATUS);
        send_frame(header, 16'hdead);
        take_frame(header, value);
        check($sformatf("a read in the first ring cycle after a core reset is served (STATUS 0x%04h)", value),
              value == 16'h0008 || value == 16'h0000);
        cycle(4);
        check_status(tile_node(0), 16'h0000, "core_in_reset clears once the release has crossed");
        commit_tile(0, ok);
        check("the first commit after a core reset copies", ok && active_matches(0, shadow[0]) && cfg_loaded[0]);

        // core reset meets a pending commit
        write_tile(1, ADDR_H0, 8'd33);
        send_frame(header_word(OP_WRITE, 1'b0, 4'(tile_node(1)), ADDR_COMMIT), 16'h0001);
        core_reset(1'b1);
        cycle(20);
        drop_returned();
        check_status(tile_node(1), 16'h0008, "a commit met by a core reset clears pending without a copy or error");
        check("tile 1 active registers stay at reset values", active_matches(1, RESET_SETTINGS));
        core_reset(1'b0);
        cycle(5);
        write_tile(1, ADDR_H1, 8'd9);
        commit_tile(1, ok);
        check("after the core reset the toggle is realigned and the next commit copies",
              ok && active_matches(1, shadow[1]) && cfg_loaded == 8'b0000_0010);

        // one-cycle ring reset in mid-frame, after an odd number of commits
        commit_tile(5, ok);
        write_tile(5, ADDR_NOISE_SCALE, 8'd77);
        commit_tile(5, ok);
        check("tile 5 is loaded before the ring reset", ok && active_matches(5, shadow[5]));
        check("the tile 5 commit toggle is 1 before the ring reset", g_tile[5].u_config.commit_toggle == 1'b1);
        write_node(TOP, ADDR_COMMIT, 16'h0001);
        wait_commit(TOP, polls);
        check("the top commit toggle is 1 before the ring reset", u_top_config.commit_toggle == 1'b1);
        kept = shadow[5];
        put_word(1'b1, header_word(OP_WRITE, 1'b0, 4'(tile_node(5)), ADDR_H0));
        cycle(3);
        ring_rst = 1'b1;
        put_word(1'b0, 16'h0099);
        ring_rst = 1'b0;
        clear_shadows();
        send_frame(header_word(OP_WRITE, 1'b0, 4'(tile_node(5)), ADDR_H2), 16'h0044);
        shadow[5].h2 = 8'h44;
        cycle(14);
        drop_returned();
        check("a ring reset leaves rate_half and top_loaded alone", rate_half == 1'b1 && top_loaded == 1'b1);
        read_node(tile_node(5), ADDR_H2, value);
        check("a write in the first ring cycle after a one-cycle ring reset is taken", value == 16'h0044);
        read_node(tile_node(5), ADDR_H0, value);
        check("the frame cut by the ring reset is dropped and H0 is back at 0x20", value == 16'h0020);
        all_shadows_match(ok);
        check("a ring reset sets every shadow to its reset value", ok);
        check("a ring reset leaves the active registers alone", active_matches(5, kept) && cfg_loaded[5]);
        ok = 1'b1;
        for (int node = 0; node < NODES; node++) begin
            status(node, value);
            ok &= value[STATUS_PENDING] == 1'b0 && value[STATUS_ERROR] == 1'b0;
        end
        check("no node shows pending or write_error after the ring reset", ok);
        commit_tile(5, ok);
        check("the first commit after a ring reset copies", ok && active_matches(5, shadow[5]));

        // commit in the first ring cycle after a one-cycle ring reset
        ring_rst = 1'b1;
        cycle(1);
        ring_rst = 1'b0;
        clear_shadows();
        send_frame(header_word(OP_WRITE, 1'b0, 4'd0, ADDR_COMMIT), 16'h0001);
        cycle(14);
        drop_returned();
        check_status(TOP, 16'h0022, "a top commit in the first cycle after a ring reset completes");
        check("that commit copies the cleared RATE", rate_half == 1'b0 && top_loaded == 1'b1);

        // long ring reset with words at ring_in
        write_tile(2, ADDR_H0, 8'd17);
        commit_tile(2, ok);
        kept = shadow[2];
        check("the tile 2 commit toggle is 1 before the ring reset", g_tile[2].u_config.commit_toggle == 1'b1);
        ring_rst = 1'b1;
        for (int word = 0; word < 6; word++) begin
            put_word(word[0], header_word(OP_WRITE, 1'b1, 4'd0, ADDR_H0));
        end
        ring_rst = 1'b0;
        clear_shadows();
        cycle(14);
        drop_returned();
        check("ring_out stays idle while the ring reset is asserted", reset_faults == 0);
        read_node(tile_node(2), ADDR_H0, value);
        check("ring_in is ignored during a ring reset", value == 16'h0020);
        check("tile 2 active registers survive the ring reset", active_matches(2, kept));

        // monitors
        check($sformatf("every idle word leaves with sof and data zero (%0d faults)", idle_faults),
              idle_faults == 0);
        check($sformatf("every returned header has hops decremented by 9 (%0d faults)", header_faults),
              header_faults == 0);
        check($sformatf("cfg_loaded always rises with a matching table (%0d faults)", table_faults),
              table_faults == 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ring testbench failed");
        end
        $finish;
    end

endmodule
