`timescale 1ns/1ps

module bist_top_tb;

  parameter real CLK_PERIOD = 8.695;
  parameter real RING_PERIOD = 50.0;
  parameter real TCK_PERIOD = 100.0;
  parameter [17:0] MASK = 18'h3_FFFF;
  parameter integer LIMIT_CYCLES = 12000;
  parameter integer TIMEOUT_CYCLES = 24000;

  // the revision's IDCODE, given as +idcode=HEX for another netlist
  reg [31:0] idcode = 32'h4005_11D3;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;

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
    .s_axis_tdata(24'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_mark(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_mark(ring_out_mark),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    #31.1;
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  always #(CLK_PERIOD / 2) clk = !clk;

  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk) cycle = cycle + 1;

  // tap driver, tms and tdi change on the falling edge
  reg [63:0] captured;

  task tap_step(input mode, input data);
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
    end
  endtask

  task tap_scan(input instruction, input integer length, input [63:0] data);
    integer bit_index;
    begin
      captured = 64'd0;
      tap_step(1'b1, 1'b0);
      if (instruction)
        tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
        tap_step(bit_index == length - 1, data[bit_index]);
        captured[bit_index] = tdo;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  task finish;
    begin
      if (errors == 0)
        $display("BIST PASS");
      else
        $display("BIST FAIL %0d errors", errors);
      $finish;
    end
  endtask

  task instruction(input [3:0] code);
    begin
      tap_scan(1'b1, 4, {60'd0, code});
      if (captured[3:0] !== 4'b0101) begin
        $display("BIST FAIL instruction register captured %b", captured[3:0]);
        errors = errors + 1;
      end
    end
  endtask

  reg [17:0] done;
  reg [17:0] failed;
  reg busy;
  reg [15:0] bist_cycles;
  integer request_cycle;
  integer index;

  task run_bist(input [17:0] expected_fail);
    begin
      instruction(4'b0100);
      tap_scan(1'b0, 19, {45'd0, 1'b1, MASK});
      request_cycle = cycle;
      $display("requested BIST of %h at clk cycle %0d", MASK, request_cycle);

      // poll until bit 36 falls
      instruction(4'b0101);
      busy = 1'b1;
      while (busy === 1'b1) begin
        tap_scan(1'b0, 53, 64'd0);
        if (^captured[52:0] === 1'bx) begin
          $display("BIST FAIL BIST_STATUS holds unknown bits: %b", captured[52:0]);
          errors = errors + 1;
          finish;
        end
        busy = captured[36];
        if (busy && cycle - request_cycle > TIMEOUT_CYCLES) begin
          $display("BIST FAIL still running %0d clk cycles after the request", cycle - request_cycle);
          errors = errors + 1;
          finish;
        end
      end
      done = captured[17:0];
      failed = captured[35:18];
      bist_cycles = captured[52:37];
      $display("BIST_STATUS not busy at clk cycle %0d, %0d cycles after the request", cycle,
               cycle - request_cycle);

      // result of each memory
      for (index = 0; index < 18; index = index + 1) begin
        if (MASK[index]) begin
          $display("memory %0d done %b fail %b", index, done[index], failed[index]);
          if (done[index] !== 1'b1 || failed[index] !== expected_fail[index]) begin
            if (expected_fail[index])
              $display("BIST FAIL memory %0d did not fail with its fault", index);
            else
              $display("BIST FAIL memory %0d did not pass", index);
            errors = errors + 1;
          end
        end else if (done[index] !== 1'b0 || failed[index] !== 1'b0) begin
          $display("BIST FAIL memory %0d not selected, done %b fail %b", index, done[index], failed[index]);
          errors = errors + 1;
        end
      end

      $display("BIST_CYCLES %0d", bist_cycles);
      if (bist_cycles == 0 || bist_cycles >= LIMIT_CYCLES) begin
        $display("BIST FAIL BIST_CYCLES %0d is outside 1 to %0d", bist_cycles, LIMIT_CYCLES - 1);
        errors = errors + 1;
      end
    end
  endtask

`ifdef BIST_FAULTS
  `include "bist_faults.vh"

  // one fault for each macro, each in another memory, so that every fail bit is
  // set by its own fault; the coupling faults take the cores in the opposite order
  task run_faults(input coupling);
    integer macro;
    integer memory;
    reg [17:0] expected_fail;
    begin
      expected_fail = 18'd0;
      for (macro = 0; macro < 6; macro = macro + 1) begin
        if (macro < 4)
          memory = coupling ? 4 * (3 - macro) + macro : 5 * macro;
        else
          memory = 12 + macro;
        place_fault(memory, macro, coupling);
        expected_fail[memory] = 1'b1;
      end
      run_bist(expected_fail);
      check_faults;
    end
  endtask
`endif

  initial begin
    void'($value$plusargs("idcode=%h", idcode));
    repeat (20) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(posedge tck);

    tap_step(1'b0, 1'b0);
    tap_scan(1'b0, 32, 64'd0);
    if (captured[31:0] !== idcode) begin
      $display("BIST FAIL IDCODE reads %h", captured[31:0]);
      errors = errors + 1;
      finish;
    end

`ifdef BIST_FAULTS
    run_faults(1'b0);
    run_faults(1'b1);
`else
    run_bist(18'd0);
`endif
    finish;
  end

endmodule

module bist_core_tb;

  parameter real CLK_PERIOD = 8.695;
  parameter [3:0] MASK = 4'hF;
  parameter integer TIMEOUT_CYCLES = 12000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg bist_run = 1'b0;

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
    .bist_run(bist_run),
    .bist_select(MASK),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  integer errors = 0;
  integer cycles = 0;
  integer index;
  reg checking = 1'b0;

  always @(negedge clk) begin
    if (checking && (^bist_done === 1'bx || ^bist_fail === 1'bx)) begin
      if (errors < 10)
        $display("BIST FAIL done %b fail %b unknown, %0d cycles after the start", bist_done, bist_fail, cycles);
      errors = errors + 1;
    end
  end

  task run_bist(input [3:0] expected_fail);
    begin
      // start, then wait for every selected done, past the clear of the last run's bits
      bist_run = 1'b1;
      @(negedge clk);
      cycles = 1;
      while ((cycles <= 8 || (bist_done & MASK) !== MASK) && cycles < TIMEOUT_CYCLES) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      $display("bist_done %b bist_fail %b after %0d cycles", bist_done, bist_fail, cycles);
      if ((bist_done & MASK) !== MASK) begin
        $display("BIST FAIL time-out after %0d cycles", cycles);
        errors = errors + 1;
      end

      // result of each memory
      for (index = 0; index < 4; index = index + 1) begin
        if (MASK[index]) begin
          $display("memory %0d done %b fail %b", index, bist_done[index], bist_fail[index]);
          if (bist_done[index] !== 1'b1 || bist_fail[index] !== expected_fail[index]) begin
            if (expected_fail[index])
              $display("BIST FAIL memory %0d did not fail with its fault", index);
            else
              $display("BIST FAIL memory %0d did not pass", index);
            errors = errors + 1;
          end
        end
      end

      bist_run = 1'b0;
      repeat (8) @(negedge clk);
    end
  endtask

`ifdef BIST_FAULTS
  `include "bist_faults.vh"

  // one fault at a time, with all four memories under test
  task run_faults(input coupling);
    integer memory;
    begin
      for (memory = 0; memory < 4; memory = memory + 1) begin
        place_fault(memory, memory, coupling);
        run_bist(4'b0001 << memory);
        check_faults;
      end
    end
  endtask
`endif

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;

`ifdef BIST_FAULTS
    run_faults(1'b0);
    run_faults(1'b1);
`else
    run_bist(4'd0);
`endif
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
