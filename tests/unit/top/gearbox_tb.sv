// Gearbox unit testbench

module gearbox_tb;

    localparam int LATENCY = 4;

    logic          clk = 1'b0;
    logic          reset = 1'b1;
    logic          clear = 1'b0;
    logic          side_valid = 1'b0;
    logic          side_lock = 1'b0;
    logic [3:0]    side_phase = 4'd0;
    logic          side_rate = 1'b0;
    logic [7:0]    dec_valid = 8'd0;
    logic [255:0]  dec_bit = '0;
    logic [1023:0] dec_rel = '0;
    logic [25:0]   fec_valid;
    logic [259:0]  fec_data;
    logic [103:0]  fec_min_rel;
    logic [103:0]  fec_weak_idx;

    int            cycle = 0;
    int            errors = 0;
    int            passed = 0;
    int            failed = 0;

    // reference state of the Gearbox rules
    bit            model_aligned = 1'b0;
    logic [4:0]    model_residue [$];
    int            model_realigns = 0;
    logic [17:0]   expected_symbol [$];
    int            expected_cycle [$];
    int            expected_count [$];

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    mlse_top_gearbox dut (
        .clk          (clk),
        .reset        (reset),
        .clear        (clear),
        .scan_en      (1'b0),
        .side_valid   (side_valid),
        .side_lock    (side_lock),
        .side_phase   (side_phase),
        .side_rate    (side_rate),
        .dec_valid    (dec_valid),
        .dec_bit      (dec_bit),
        .dec_rel      (dec_rel),
        .fec_valid    (fec_valid),
        .fec_data     (fec_data),
        .fec_min_rel  (fec_min_rel),
        .fec_weak_idx (fec_weak_idx)
    );

    // cut the available bits of one word into expected symbols
    function automatic void model_word(input bit rate, input bit lock, input logic [3:0] phase,
                                       input logic [255:0] bits, input logic [1023:0] rels);
        int         length;
        int         predicted;
        bit         locked;
        logic [4:0] available [$];
        int         symbols;

        length = rate ? 128 : 256;
        predicted = (10 - model_residue.size()) % 10;
        locked = lock && phase <= 4'd9;
        if (locked && (!model_aligned || int'(phase) != predicted)) begin
            for (int index = int'(phase); index < length; index++) begin
                available.push_back({rels[4*index +: 4], bits[index]});
            end
            model_aligned = 1'b1;
            model_realigns++;
        end else if (model_aligned) begin
            available = model_residue;
            for (int index = 0; index < length; index++) begin
                available.push_back({rels[4*index +: 4], bits[index]});
            end
        end
        symbols = available.size() / 10;
        for (int symbol = 0; symbol < symbols; symbol++) begin
            logic [9:0] data;
            logic [3:0] weakest;
            logic [3:0] weakest_index;

            weakest = 4'd15;
            weakest_index = 4'd0;
            for (int index = 0; index < 10; index++) begin
                logic [4:0] element;

                element = available[10*symbol + index];
                data[index] = element[0];
                if (index == 0 || element[4:1] < weakest) begin
                    weakest = element[4:1];
                    weakest_index = 4'(index);
                end
            end
            expected_symbol.push_back({data, weakest, weakest_index});
        end
        model_residue.delete();
        for (int index = 10 * symbols; index < available.size(); index++) begin
            model_residue.push_back(available[index]);
        end
        if (symbols > 0) begin
            expected_cycle.push_back(cycle + LATENCY);
            expected_count.push_back(symbols);
        end
    endfunction

    // drive one word for one cycle
    task automatic send_word(input bit rate, input bit lock, input logic [3:0] phase, input bit narrow);
        logic [255:0]  bits;
        logic [1023:0] rels;

        for (int index = 0; index < 256; index++) begin
            bits[index] = 1'($urandom);
            rels[4*index +: 4] = narrow ? 4'(5 + $urandom % 3) : 4'($urandom);
        end
        @(negedge clk);
        side_valid = 1'b1;
        side_lock = lock;
        side_phase = phase;
        side_rate = rate;
        dec_valid = rate ? 8'h0F : 8'hFF;
        dec_bit = bits;
        dec_rel = rels;
        model_word(rate, lock, phase, bits, rels);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            side_valid = 1'b0;
            side_lock = 1'($urandom);
            side_phase = 4'($urandom);
            dec_valid = 8'h00;
            dec_bit = {8{$urandom}};
        end
    endtask

    task automatic clear_gearbox();
        @(negedge clk);
        side_valid = 1'b0;
        dec_valid = 8'h00;
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        model_aligned = 1'b0;
        model_residue.delete();
    endtask

    // compare every output cycle against the expected symbols
    always @(negedge clk) begin
        if (!reset) begin
            int lanes;

            lanes = 0;
            while (lanes < 26 && fec_valid[lanes]) begin
                lanes++;
            end
            if (lanes < 26 && (fec_valid >> lanes) != 26'd0) begin
                $display("  cycle %0d: fec_valid %h is not a thermometer code", cycle, fec_valid);
                errors++;
            end
            if (lanes > 0) begin
                if (expected_cycle.size() == 0) begin
                    $display("  cycle %0d: %0d symbols where none were expected", cycle, lanes);
                    errors++;
                end else begin
                    int want_cycle;
                    int want_count;

                    want_cycle = expected_cycle.pop_front();
                    want_count = expected_count.pop_front();
                    if (want_cycle != cycle || want_count != lanes) begin
                        $display("  cycle %0d: %0d symbols, expected %0d at cycle %0d", cycle, lanes, want_count,
                                 want_cycle);
                        errors++;
                    end
                    for (int lane = 0; lane < want_count && lane < lanes; lane++) begin
                        logic [17:0] want;
                        logic [17:0] got;

                        want = expected_symbol.pop_front();
                        got = {fec_data[10*lane +: 10], fec_min_rel[4*lane +: 4], fec_weak_idx[4*lane +: 4]};
                        if (got !== want) begin
                            $display("  cycle %0d lane %0d: data %h min %0d index %0d, expected data %h min %0d index %0d",
                                     cycle, lane, got[17:8], got[7:4], got[3:0], want[17:8], want[7:4], want[3:0]);
                            errors++;
                        end
                    end
                    for (int lane = lanes; lane < want_count; lane++) begin
                        void'(expected_symbol.pop_front());
                    end
                end
            end else if (expected_cycle.size() > 0 && expected_cycle[0] <= cycle) begin
                $display("  cycle %0d: no symbols, %0d expected", cycle, expected_count[0]);
                void'(expected_cycle.pop_front());
                for (int lane = expected_count.pop_front(); lane > 0; lane--) begin
                    void'(expected_symbol.pop_front());
                end
                errors++;
            end
            for (int lane = lanes; lane < 26; lane++) begin
                if (fec_data[10*lane +: 10] !== 10'd0 || fec_min_rel[4*lane +: 4] !== 4'd0
                    || fec_weak_idx[4*lane +: 4] !== 4'd0) begin
                    $display("  cycle %0d lane %0d: lane not valid but not zero", cycle, lane);
                    errors++;
                end
            end
        end
    end

    task automatic begin_case(input string name);
        $display("case: %s", name);
        errors = 0;
        model_realigns = 0;
    endtask

    task automatic end_case(input string name, input bit condition);
        idle(LATENCY + 3);
        if (expected_cycle.size() != 0) begin
            $display("  %0d expected symbol groups never left", expected_cycle.size());
            errors++;
        end
        if (!condition) begin
            $display("  the reference took an unexpected path");
            errors++;
        end
        if (errors == 0) begin
            passed++;
            $display("  PASS %s", name);
        end else begin
            failed++;
            $display("  FAIL %s (%0d errors)", name, errors);
        end
    endtask

    initial begin
        int phase;

        repeat (4) @(negedge clk);
        reset = 1'b0;

        begin_case("lock low before alignment drops every word");
        for (int word = 0; word < 6; word++) begin
            send_word(1'b0, 1'b0, 4'($urandom % 10), 1'b0);
        end
        end_case("lock low before alignment drops every word", model_realigns == 0);

        begin_case("phase 10 to 15 with lock high counts as no lock");
        for (int word = 0; word < 6; word++) begin
            send_word(1'b0, 1'b1, 4'(10 + $urandom % 6), 1'b0);
        end
        end_case("phase 10 to 15 with lock high counts as no lock", model_realigns == 0);

        begin_case("full rate phase moves by 4 per word");
        phase = 3;
        for (int word = 0; word < 30; word++) begin
            send_word(1'b0, 1'b1, 4'(phase), word % 3 == 0);
            phase = (phase + 4) % 10;
        end
        end_case("full rate phase moves by 4 per word", model_realigns == 1);

        begin_case("a phase slip while locked realigns");
        for (int word = 0; word < 12; word++) begin
            if (word == 5 || word == 9) begin
                phase = (phase + 3) % 10;
            end
            send_word(1'b0, 1'b1, 4'(phase), 1'b0);
            phase = (phase + 4) % 10;
        end
        end_case("a phase slip while locked realigns", model_realigns == 2);

        begin_case("lock low while aligned keeps the alignment");
        for (int word = 0; word < 12; word++) begin
            send_word(1'b0, word < 4 || word > 8, 4'(word >= 4 && word <= 8 ? $urandom % 10 : phase), 1'b1);
            phase = (phase + 4) % 10;
        end
        end_case("lock low while aligned keeps the alignment", model_realigns == 0);

        begin_case("gaps in traffic move nothing");
        for (int word = 0; word < 20; word++) begin
            idle($urandom % 4);
            send_word(1'b0, 1'($urandom % 4 != 0), 4'(phase), 1'b0);
            phase = (phase + 4) % 10;
        end
        end_case("gaps in traffic move nothing", model_realigns == 0);

        begin_case("a clear drops the alignment");
        clear_gearbox();
        for (int word = 0; word < 4; word++) begin
            send_word(1'b0, 1'b0, 4'(phase), 1'b0);
        end
        end_case("a clear drops the alignment", model_realigns == 0);

        begin_case("half rate phase moves by 2 per word");
        clear_gearbox();
        phase = 7;
        for (int word = 0; word < 30; word++) begin
            idle(word % 5 == 4 ? 2 : 0);
            send_word(1'b1, 1'b1, 4'(phase), word % 4 == 0);
            phase = (phase + 2) % 10;
        end
        end_case("half rate phase moves by 2 per word", model_realigns == 1);

        begin_case("half rate slip and lock low");
        for (int word = 0; word < 16; word++) begin
            if (word == 6) begin
                phase = (phase + 5) % 10;
            end
            send_word(1'b1, word % 3 != 1, 4'(phase), 1'b0);
            phase = (phase + 2) % 10;
        end
        end_case("half rate slip and lock low", model_realigns == 1);

        begin_case("reset in traffic empties the pipeline and the alignment");
        clear_gearbox();
        phase = 0;
        for (int word = 0; word < 5; word++) begin
            send_word(1'b0, 1'b1, 4'(phase), 1'b0);
            phase = (phase + 4) % 10;
        end
        @(negedge clk);
        side_valid = 1'b0;
        dec_valid = 8'h00;
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        expected_symbol.delete();
        expected_cycle.delete();
        expected_count.delete();
        model_aligned = 1'b0;
        model_residue.delete();
        model_realigns = 0;
        for (int word = 0; word < 3; word++) begin
            send_word(1'b0, 1'b0, 4'(phase), 1'b0);
        end
        send_word(1'b0, 1'b1, 4'(phase), 1'b0);
        end_case("reset in traffic empties the pipeline and the alignment", model_realigns == 1);

        begin_case("random lock, phase and gaps at both rates");
        for (int burst = 0; burst < 6; burst++) begin
            bit rate;

            rate = 1'(burst % 2);
            clear_gearbox();
            phase = $urandom % 10;
            for (int word = 0; word < 25; word++) begin
                int draw;

                draw = $urandom % 10;
                idle(draw == 0 ? 1 : 0);
                send_word(rate, draw != 1, 4'(draw == 2 ? $urandom % 16 : phase), draw == 3);
                phase = (phase + (rate ? 2 : 4)) % 10;
            end
        end
        end_case("random lock, phase and gaps at both rates", model_realigns >= 6);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
