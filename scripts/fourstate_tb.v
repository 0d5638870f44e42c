`timescale 1ns/1ps

module fourstate_tb;

  parameter real CLK_PERIOD = 8.695;
  parameter real RING_PERIOD = 50.0;
  parameter real TCK_PERIOD = 100.0;
  parameter integer RESET_CYCLES = 20;
  parameter integer CHECK_CYCLES = 600;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg trst_n = 1'b0;

  // idle inputs
  reg [23:0] s_axis_tdata = 24'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg m_axis_tready = 1'b1;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_mark = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [9:0] scan_in = 10'd0;

  wire s_axis_tready;
  wire [7:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] ring_out_data;
  wire ring_out_mark;
  wire tdo;
  wire tdo_en;
  wire [9:0] scan_out;

  ldpc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_mark(ring_in_mark),
    .ring_out_data(ring_out_data),
    .ring_out_mark(ring_out_mark),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unrelated clocks, as in the top testbench
  initial begin
    #7.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    #31.1;
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  always #(CLK_PERIOD / 2) clk = !clk;

  integer errors = 0;
  integer cycle = 0;
  reg checking = 1'b0;

  task check_known(input [255:0] name, input [15:0] value, input integer width);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          if (errors < 20) begin
            $display("FOURSTATE FAIL %0s[%0d] is %b at %0.1f ns, clk cycle %0d after reset",
                     name, bit_index, value[bit_index], $realtime, cycle);
          end
          errors = errors + 1;
        end
      end
    end
  endtask

  // each output is sampled half a period after the edge that launches it
  always @(negedge clk) begin
    if (checking) begin
      check_known("s_axis_tready", s_axis_tready, 1);
      check_known("m_axis_tvalid", m_axis_tvalid, 1);
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdata", m_axis_tdata, 8);
        check_known("m_axis_tuser", m_axis_tuser, 8);
        check_known("m_axis_tlast", m_axis_tlast, 1);
      end
      check_known("m_axis_tlast", m_axis_tlast, 1);
      check_known("m_axis_tuser", m_axis_tuser, 8);
      check_known("scan_out", scan_out, 10);
      cycle = cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_known("ring_out_data", ring_out_data, 8);
      check_known("ring_out_mark", ring_out_mark, 1);
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      check_known("tdo_en", tdo_en, 1);
    end
  end

  // every reset applied together and released one after another
  initial begin
    repeat (RESET_CYCLES) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (errors == 0) begin
      $display("checked %0d clk cycles after reset", CHECK_CYCLES);
      $display("FOURSTATE PASS");
    end else begin
      $display("%0d unknown output bits", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule

module fourstate_core_tb;

  parameter real CLK_PERIOD = 8.695;
  parameter integer RESET_CYCLES = 20;
  parameter integer CHECK_CYCLES = 600;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire unload_valid;
  wire [15:0] unload_data;
  wire unload_last;
  wire [3:0] unload_status;
  wire stat_idle;
  wire stat_frame_done;
  wire [3:0] bist_done;
  wire [3:0] bist_fail;
  wire [9:0] scan_out;

  ldpc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(1'b0),
    .load_data(96'd0),
    .load_last(1'b0),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_last(unload_last),
    .unload_status(unload_status),
    .cfg_max_iter(3'd7),
    .stat_idle(stat_idle),
    .stat_frame_done(stat_frame_done),
    .bist_run(1'b0),
    .bist_select(4'd0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  integer errors = 0;
  integer cycle = 0;
  reg checking = 1'b0;

  task check_known(input [255:0] name, input [15:0] value, input integer width);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          if (errors < 20) begin
            $display("FOURSTATE FAIL %0s[%0d] is %b at %0.1f ns, clk cycle %0d after reset",
                     name, bit_index, value[bit_index], $realtime, cycle);
          end
          errors = errors + 1;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("stat_idle", stat_idle, 1);
      check_known("stat_frame_done", stat_frame_done, 1);
      check_known("unload_valid", unload_valid, 1);
      check_known("unload_last", unload_last, 1);
      if (unload_valid === 1'b1) begin
        check_known("unload_data", unload_data, 16);
        check_known("unload_status", unload_status, 4);
      end
      check_known("bist_done", bist_done, 4);
      check_known("bist_fail", bist_fail, 4);
      check_known("scan_out", scan_out, 10);
      cycle = cycle + 1;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (errors == 0) begin
      $display("checked %0d clk cycles after reset", CHECK_CYCLES);
      $display("FOURSTATE PASS");
    end else begin
      $display("%0d unknown output bits", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
