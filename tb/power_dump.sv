`timescale 1ns/1ps

module power_dump;

  string file_name;
  string window = "workload";
  int first_frame = 4;
  int last_frame = 8;
  bit dumping = 1'b0;
  longint window_cycles = 0;

  initial begin
    if ($value$plusargs("power_vcd=%s", file_name)) begin
      void'($value$plusargs("power_window=%s", window));
      void'($value$plusargs("power_first_frame=%d", first_frame));
      void'($value$plusargs("power_last_frame=%d", last_frame));

      // workload, from the output of one frame to that of a later one
      if (window == "workload") begin
        wait (ldpc_top_tb.frames_out == first_frame);
        start();
        wait (ldpc_top_tb.frames_out == last_frame);
        stop();

      // BIST, until the first memory is done, so that every engine is busy throughout
      end else if (window == "bist") begin
        wait (ldpc_top_tb.dut.u_bist_ctrl.run);
        start();
        wait (ldpc_top_tb.dut.u_bist_ctrl.bist_done != 0 || !ldpc_top_tb.dut.u_bist_ctrl.run);
        stop();
      end else begin
        $display("BENCH FAIL unknown power window %s", window);
      end
    end
  end

  always @(posedge ldpc_top_tb.clk)
    if (dumping)
      window_cycles <= window_cycles + 1;

  task automatic start();
    @(negedge ldpc_top_tb.clk);
    $dumpfile(file_name);
    $dumpvars(0, ldpc_top_tb.dut);
    dumping = 1'b1;
    $display("POWER WINDOW start %0.3f ns", $realtime);
  endtask

  task automatic stop();
    @(negedge ldpc_top_tb.clk);
    $dumpflush;
    $dumpoff;
    dumping = 1'b0;
    $display("POWER WINDOW end %0.3f ns, %0d cycles", $realtime, window_cycles);
  endtask

endmodule
