// Scan shift checker

module scan_shift_check #(
    parameter int CHAINS = 2,
    parameter int EXTRA = 400
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output logic              done
);

    int flops [CHAINS];
    bit traced [CHAINS];
    logic [CHAINS-1:0] taken [$];
    int compared [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int longest;
    int edges;
    int passed;
    int failed;
    logic expected;

    // read the chain lengths traced from the netlist
    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            traced[chain] = $value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain]) != 0;
            if (!traced[chain]) begin
                flops[chain] = 0;
                $display("scan_shift: chain %0d has no traced length and is not shifted", chain);
            end else begin
                $display("scan_shift: chain %0d, %0d flops", chain, flops[chain]);
            end
            longest = flops[chain] > longest ? flops[chain] : longest;
            compared[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
        end
        edges = 0;
        done = 1'b0;
        scan_in = '0;
    end

    // Keep the bit that each chain takes at every rising edge
    always @(posedge clk) begin
        if (!done) begin
            edges <= edges + 1;
            taken.push_back(scan_in);
        end
    end

    // After each rising edge compare what left each chain with the bit it took its own length of edges
    // earlier, then drive the next bits. Every flop drives only QN, so a chain of odd length returns the
    // bit inverted.
    always @(negedge clk) begin
        if (!done) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (traced[chain] && taken.size() >= flops[chain]) begin
                    expected = taken[taken.size() - flops[chain]][chain] ^ flops[chain][0];
                    compared[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain]++;
                    end else if (scan_out[chain] !== expected) begin
                        wrong[chain]++;
                        if (wrong[chain] <= 5) begin
                            $display("scan_shift: chain %0d after %0d edges: expected %b, got %b", chain, edges,
                                     expected, scan_out[chain]);
                        end
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = 1'($urandom);
            end
            if (edges % 2000 == 0) begin
                $display("scan_shift: %0d of %0d edges", edges, longest + EXTRA);
            end
            if (edges >= longest + EXTRA) begin
                report();
            end
        end
    end

    task automatic report();
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!traced[chain]) begin
                $display("scan_shift: chain %0d: FAIL, not traced", chain);
                failed++;
            end else if (compared[chain] < EXTRA || wrong[chain] != 0 || unknown[chain] != 0) begin
                $display("scan_shift: chain %0d: FAIL, %0d bits compared, %0d wrong, %0d unknown", chain,
                         compared[chain], wrong[chain], unknown[chain]);
                failed++;
            end else begin
                $display("scan_shift: chain %0d: pass, %0d bits compared", chain, compared[chain]);
                passed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        done = 1'b1;
        $finish;
    endtask

endmodule
