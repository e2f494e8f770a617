// Power measurement window

module power_window;

  string dump_path;
  string kind;
  bit open;
  bit done;
  int cycles;

  initial begin
    if (!$value$plusargs("dump=%s", dump_path)) dump_path = "";
    if (!$value$plusargs("window=%s", kind)) kind = "traffic";
    $display("power_window: %s window, dump %s", kind, dump_path);
  end

  // start the dump
  // Only the top's cells and the two tiles that run as netlists are dumped.
  task automatic start_dump(input realtime from_ns);
    open = 1'b1;
    $display("power_window: opens at %0.3f ns", from_ns);
    $dumpfile(dump_path);
    $dumpvars(2, mlse_top_tb.dut);
    $dumpvars(0, mlse_top_tb.dut.u_tile0);
    $dumpvars(0, mlse_top_tb.dut.u_tile7);
  endtask

  // traffic window
  // It is the bench's own steady traffic window, which opens once words go in and symbols come out in the same
  // cycle and closes when either stops. In the workload run its edges are the figures full_load_from_ns and
  // full_load_to_ns. The run ends at the close, so that the dump holds the window alone.
  always @(mlse_top_tb.traffic_window_opens) begin
    if (kind == "traffic" && dump_path != "" && !open) begin
      start_dump(mlse_top_tb.traffic_from_ns);
    end
  end

  always @(mlse_top_tb.traffic_window_closes) begin
    if (kind == "traffic" && open && !done) begin
      done = 1'b1;
      $display("power_window: closes at %0.3f ns after %0d core cycles", mlse_top_tb.traffic_to_ns,
               mlse_top_tb.traffic_cycles);
      $finish;
    end
  end

  // ring window
  // It opens with the first ring frame after both resets are released and lasts to the end of the run.
  always @(posedge mlse_top_tb.core_clk) begin
    if (kind == "ring" && !open && dump_path != "" && mlse_top_tb.core_rst_n && mlse_top_tb.ring_rst_n
        && mlse_top_tb.ring_in_valid) begin
      start_dump($realtime);
    end else if (kind == "ring" && open) begin
      cycles = cycles + 1;
    end
  end

  final begin
    if (kind == "ring" && open) begin
      $display("power_window: closes at %0.3f ns after %0d core cycles", $realtime, cycles);
    end
    if (!open) begin
      $display("power_window: never opened");
    end
  end

endmodule

bind mlse_top_tb power_window u_power_window ();
