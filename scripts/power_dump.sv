// Activity dump of the gate netlists, compiled as a second root beside the testbench
`timescale 1ns/1ps

module power_dump;

  string vcd_file;
  real from_ns;
  real to_ns;

  // Only the nets of the two flat netlists are dumped, without the nets inside the kit's cell models
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER DUMP FAIL: +power_from_ns and +power_to_ns are needed with +power_vcd");
        $finish;
      end
      $dumpfile(vcd_file);
      #(from_ns);
      $display("POWER DUMP from %0.1f ns", $realtime);
      $dumpvars(1, xpmc_top_tb.dut);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier0);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier1);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier2);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier3);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier4);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier5);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier6);
      $dumpvars(1, xpmc_top_tb.dut.u_subcarrier7);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("POWER DUMP to %0.1f ns", $realtime);

      // A gate-level workload is slow, so the run may stop at the end of the window
      if ($test$plusargs("power_stop")) begin
        $display("POWER DUMP stop");
        $finish;
      end
    end
  end

endmodule
