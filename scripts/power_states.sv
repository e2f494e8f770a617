// Power measurement window

module power_window;

  string dump_path;
  string kind;
  bit open;
  bit done;
  int cycles;
  realtime start_ns;

  initial begin
    if (!$value$plusargs("dump=%s", dump_path)) dump_path = "";
    if (!$value$plusargs("window=%s", kind)) kind = "traffic";
    $display("power_window: %s window, dump %s", kind, dump_path);
  end

  // open the window
  // Traffic opens once words go in and symbols come out in the same cycle, so the pipeline is full. The ring
  // window opens with the first ring frame after both resets are released. Only the top's cells and the two
  // tiles that run as netlists are dumped.
  always @(posedge mlse_top_tb.core_clk) begin
    if (!open && !done && dump_path != "" && mlse_top_tb.core_rst_n && mlse_top_tb.ring_rst_n) begin
      if ((kind == "traffic" && mlse_top_tb.eq_valid && mlse_top_tb.fec_valid[0])
          || (kind == "ring" && mlse_top_tb.ring_in_valid)) begin
        open = 1'b1;
        start_ns = $realtime / 1ns;
        $display("power_window: opens at %0.3f ns", start_ns);
        $dumpfile(dump_path);
        $dumpvars(2, mlse_top_tb.dut);
        $dumpvars(0, mlse_top_tb.dut.u_tile0);
        $dumpvars(0, mlse_top_tb.dut.u_tile7);
      end
    end else if (open && !done) begin
      cycles = cycles + 1;
    end
  end

  // close a traffic window
  // The run ends here, so that the dump holds the window alone, and its bench verdict is not reached.
  always @(posedge mlse_top_tb.core_clk) begin
    if (open && !done && kind == "traffic"
        && (!mlse_top_tb.eq_valid || !mlse_top_tb.fec_valid[0])) begin
      done = 1'b1;
      $display("power_window: closes at %0.3f ns after %0d core cycles", $realtime / 1ns, cycles);
      $finish;
    end
  end

  final begin
    if (open && !done) begin
      $display("power_window: closes at %0.3f ns after %0d core cycles", $realtime / 1ns, cycles);
    end
    if (!open) begin
      $display("power_window: never opened");
    end
  end

endmodule

bind mlse_top_tb power_window u_power_window ();
