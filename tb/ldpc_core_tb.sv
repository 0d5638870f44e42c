`timescale 1ns/1ps

module ldpc_core_tb;

  localparam int SYMBOLS = 256;
  localparam int WORDS = 32;
  localparam int MAX_FRAMES = 24;
  localparam int SETS = 5;
  localparam int LOW_SNR = 0;
  localparam int ITERS = 1;
  localparam int SNR = 2;
  localparam int LIMIT = 3;
  localparam int EDGE = 4;
  localparam int MAX_ERRORS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic load_valid = 1'b0;
  logic [95:0] load_data = '0;
  logic load_last = 1'b0;
  logic unload_valid;
  logic [15:0] unload_data;
  logic unload_last;
  logic [3:0] unload_status;
  logic [2:0] cfg_max_iter = 3'd7;
  logic stat_idle;
  logic stat_frame_done;
  logic bist_run = 1'b0;
  logic [3:0] bist_select = '0;
  logic [3:0] bist_done;
  logic [3:0] bist_fail;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  ldpc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_last(load_last),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_last(unload_last),
    .unload_status(unload_status),
    .cfg_max_iter(cfg_max_iter),
    .stat_idle(stat_idle),
    .stat_frame_done(stat_frame_done),
    .bist_run(bist_run),
    .bist_select(bist_select),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  real period_ns = 8.695;
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // vectors
  string set_name [SETS] = '{"low_snr", "iters", "snr", "limit", "edge"};
  int set_frames [SETS] = '{16, 14, 24, 8, 2};
  logic [127:0] exp_mem [SETS][MAX_FRAMES * SYMBOLS];
  logic [31:0] out_mem [SETS][MAX_FRAMES * WORDS];
  logic [15:0] status_mem [SETS][MAX_FRAMES];
  bit set_loaded [SETS] = '{default: 1'b0};

  logic [127:0] exp_file [MAX_FRAMES * SYMBOLS];
  logic [31:0] out_file [MAX_FRAMES * WORDS];
  logic [15:0] status_file [MAX_FRAMES];

  task automatic load_set(int set);
    string base;
    int last;
    if (set_loaded[set])
      return;
    base = {"tests/cases/", set_name[set]};
    last = set_frames[set] - 1;
    foreach (exp_file[i])
      exp_file[i] = '1;
    foreach (out_file[i])
      out_file[i] = '1;
    foreach (status_file[i])
      status_file[i] = '1;
    $readmemh({base, ".exp.hex"}, exp_file, 0, last * SYMBOLS + SYMBOLS - 1);
    $readmemh({base, ".out.hex"}, out_file, 0, last * WORDS + WORDS - 1);
    $readmemh({base, ".status.hex"}, status_file, 0, last);

    // a short or missing file leaves the fill pattern in its last entry
    if (exp_file[last * SYMBOLS + SYMBOLS - 1][127:96] != 0)
      fail({base, ".exp.hex is missing or short"});
    if (out_file[last * WORDS + WORDS - 1][31:16] != 0)
      fail({base, ".out.hex is missing or short"});
    if (status_file[last][15:12] != 0)
      fail({base, ".status.hex is missing or short"});
    exp_mem[set] = exp_file;
    out_mem[set] = out_file;
    status_mem[set] = status_file;
    set_loaded[set] = 1'b1;
  endtask

  function automatic int vector_iterations(int set, int frame);
    return int'(status_mem[set][frame][3:0]);
  endfunction

  function automatic bit vector_converged(int set, int frame);
    return status_mem[set][frame][4];
  endfunction

  function automatic int vector_limit(int set, int frame);
    return int'(status_mem[set][frame][11:8]);
  endfunction

  function automatic logic [3:0] vector_status(int set, int frame);
    return {vector_converged(set, frame), status_mem[set][frame][2:0]};
  endfunction

  // frames in flight
  typedef struct {
    int set;
    int frame;
    logic [3:0] status;
    bit check_data;
    longint first_cycle;
  } frame_t;

  frame_t active [$];
  int word_index = 0;
  longint last_word_cycle = -100;
  longint idle_deadline = -1;
  int frames_done = 0;
  longint frame_cycles [$];
  int frame_iterations [$];

  // unload and status checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (unload_valid || stat_frame_done)
        fail("unload_valid or stat_frame_done high in reset");
    end else begin
      if (unload_valid) begin
        if (active.size() == 0 || active[0].first_cycle > cycle) begin
          fail("unload word with no frame in flight");
        end else begin
          if (cycle - last_word_cycle < 4)
            fail($sformatf("unload words %0d cycles apart", cycle - last_word_cycle));
          if (active[0].check_data && unload_data !== out_mem[active[0].set][active[0].frame * WORDS + word_index][15:0])
            fail($sformatf("%s frame %0d word %0d: got %h, expected %h", set_name[active[0].set], active[0].frame,
                           word_index, unload_data, out_mem[active[0].set][active[0].frame * WORDS + word_index][15:0]));
          if (unload_status !== active[0].status)
            fail($sformatf("%s frame %0d word %0d: status %h, expected %h", set_name[active[0].set], active[0].frame,
                           word_index, unload_status, active[0].status));
          if (unload_last !== (word_index == WORDS - 1))
            fail($sformatf("unload_last is %b on word %0d", unload_last, word_index));
          if (stat_frame_done !== (word_index == WORDS - 1))
            fail($sformatf("stat_frame_done is %b on word %0d", stat_frame_done, word_index));
          last_word_cycle = cycle;
          if (word_index == WORDS - 1) begin
            frame_cycles.push_back(cycle - active[0].first_cycle);
            frame_iterations.push_back(int'(active[0].status[2:0]));
            void'(active.pop_front());
            frames_done++;
            word_index = 0;
            idle_deadline = cycle + 8;
          end else begin
            word_index++;
          end
        end
      end else if (stat_frame_done) begin
        fail("stat_frame_done without the last unload word");
      end

      // idle status
      if (active.size() > 0 && cycle >= active[0].first_cycle + 4 && word_index == 0 && stat_idle)
        fail("stat_idle high while a frame is decoded");
      if (cycle == idle_deadline && active.size() == 0 && !stat_idle)
        fail("stat_idle still low 8 cycles after the frame or reset");
    end
  end

  // load driver, called just after a falling edge
  task automatic drive_frame(int set, int frame, logic [2:0] limit_first, logic [2:0] limit_after,
                             logic [3:0] status, bit check_data, bit wait_idle);
    frame_t entry;
    if (wait_idle) begin
      do
        @(negedge clk);
      while (!stat_idle);
    end
    entry.set = set;
    entry.frame = frame;
    entry.status = status;
    entry.check_data = check_data;
    entry.first_cycle = cycle;
    active.push_back(entry);
    for (int beat = 0; beat < SYMBOLS; beat++) begin
      load_valid = 1'b1;
      load_data = exp_mem[set][frame * SYMBOLS + beat][95:0];
      load_last = (beat == SYMBOLS - 1);
      cfg_max_iter = (beat == 0) ? limit_first : limit_after;
      @(negedge clk);
    end
    load_valid = 1'b0;
    load_data = '0;
    load_last = 1'b0;
  endtask

  task automatic decode(int set, int frame, bit wait_idle = 1'b1);
    logic [2:0] limit = 3'(vector_limit(set, frame));
    drive_frame(set, frame, limit, limit, vector_status(set, frame), 1'b1, wait_idle);
  endtask

  task automatic wait_frames(int count, int limit_cycles);
    longint deadline = cycle + limit_cycles;
    while (frames_done < count && cycle < deadline)
      @(negedge clk);
    if (frames_done < count)
      fail($sformatf("%0d of %0d frames done after %0d cycles", frames_done, count, limit_cycles));
  endtask

  // asynchronous assertion, release between rising edges
  task automatic reset_core(int cycles);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    load_valid = 1'b0;
    load_last = 1'b0;
    active.delete();
    word_index = 0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    idle_deadline = cycle + 8;
  endtask

  // memory self-test
  longint done_cycle [4];

  task automatic bist(logic [3:0] select, int stop_after, output longint run_cycles,
                      input logic [3:0] expected_fail = '0);
    longint start;
    longint deadline;
    logic [3:0] done_before;
    logic [3:0] fail_before;
    do
      @(negedge clk);
    while (!stat_idle);
    done_before = bist_done;
    fail_before = bist_fail;
    bist_select = select;
    bist_run = 1'b1;
    start = cycle;
    for (int m = 0; m < 4; m++)
      done_cycle[m] = -1;
    @(negedge clk);

    // the mask is sampled at the rise, so later changes must not matter
    bist_select = ~select;
    deadline = start + (stop_after > 0 ? stop_after : 12000);
    while ((cycle <= start + 8 || (bist_done & select) != select) && cycle < deadline) begin
      @(negedge clk);
      // done and fail bits are held until the start and then cleared, so none rises in the first cycles
      if (cycle <= start + 6 && ((bist_done & ~done_before) != 0 || (bist_fail & ~fail_before) != 0))
        fail($sformatf("bist_done %b, bist_fail %b rose at the start of a run (%b, %b before it)", bist_done,
                       bist_fail, done_before, fail_before));
      if (cycle == start + 6 && bist_done != 0)
        fail($sformatf("bist_done %b not cleared at the start", bist_done));
      if (cycle > start + 6 && (bist_done & ~select) != 0)
        fail($sformatf("bist_done %b outside the selection %b", bist_done, select));
      for (int m = 0; m < 4; m++)
        if (bist_done[m] && done_cycle[m] < 0 && cycle > start + 6)
          done_cycle[m] = cycle - 1;
    end
    run_cycles = cycle - 1 - start;
    if (stop_after > 0) begin
      bist_run = 1'b0;
      return;
    end
    if ((bist_done & select) != select)
      fail($sformatf("bist_done %b after %0d cycles, selection %b", bist_done, run_cycles, select));
    if (bist_fail !== expected_fail)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));

    // each engine stops at its own depth, 256 words for the posteriors and 512 for the check messages
    for (int m = 0; m < 4; m++) begin
      int depth = (m < 2) ? 256 : 512;
      longint took = done_cycle[m] - start;
      if (select[m] && (took < 10 * depth || took > 10 * depth + 256))
        fail($sformatf("memory %0d done after %0d cycles, expected %0d to %0d", m, took, 10 * depth,
                       10 * depth + 256));
    end
    bist_run = 1'b0;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (bist_done != select || bist_fail !== expected_fail) begin
        fail($sformatf("bist_done %b, bist_fail %b not held after bist_run fell", bist_done, bist_fail));
        break;
      end
    end
  endtask

  // memory faults, by bist_select bit
  string memory_macro [4] = '{"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                              "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"};
  int stuck_address [4] = '{90, 195, 496, 257};
  int stuck_bit [4] = '{37, 9, 61, 30};
  bit stuck_value [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
  int aggressor_address [4] = '{16, 240, 255, 510};
  int victim_address [4] = '{128, 32, 256, 3};
  int victim_bit [4] = '{3, 17, 40, 31};

  task automatic check_faults_injected();
    foreach (sram_fault_pkg::faults[i])
      if (sram_fault_pkg::placed[i] != 1 || sram_fault_pkg::changes[i] == 0)
        fail($sformatf("fault not injected: %s, in %0d memories, %0d changes", sram_fault_pkg::describe(i),
                       sram_fault_pkg::placed[i], sram_fault_pkg::changes[i]));
    sram_fault_pkg::clear();
  endtask

  // tests
  task automatic test_workload();
    int frames = set_frames[LOW_SNR];
    longint worst = 0;
    load_set(LOW_SNR);
    watchdog_cycles = 2000 + frames * 9000;
    for (int f = 0; f < frames; f++)
      decode(LOW_SNR, f);
    wait_frames(frames, 9000);
    foreach (frame_cycles[i])
      if (frame_cycles[i] > worst)
        worst = frame_cycles[i];
    $display("FIGURE frame_cycles %0d", worst);
  endtask

  task automatic test_iters();
    longint total [8];
    int count [8];
    longint worst = 0;
    load_set(ITERS);
    watchdog_cycles = 80000;
    for (int f = 0; f < set_frames[ITERS]; f++)
      decode(ITERS, f);
    wait_frames(set_frames[ITERS], 9000);
    foreach (total[k]) begin
      total[k] = 0;
      count[k] = 0;
    end
    foreach (frame_cycles[i]) begin
      total[frame_iterations[i]] += frame_cycles[i];
      count[frame_iterations[i]]++;
    end

    // one more iteration adds exactly one iteration's cycles
    for (int k = 1; k < 7; k++) begin
      if (count[k] == 0 || count[k + 1] == 0) begin
        fail($sformatf("no frames at %0d or %0d iterations", k, k + 1));
      end else begin
        longint step = total[k + 1] / count[k + 1] - total[k] / count[k];
        if (step > worst)
          worst = step;
      end
    end
    $display("FIGURE iteration_cycles %0d", worst);
  endtask

  task automatic test_set(int set);
    load_set(set);
    watchdog_cycles = 2000 + set_frames[set] * 9000;
    for (int f = 0; f < set_frames[set]; f++) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 40) : 0)
        @(negedge clk);
      decode(set, f);
    end
    wait_frames(set_frames[set], 9000);
  endtask

  task automatic test_limit();
    int expected = 0;
    int slow;
    load_set(LIMIT);
    load_set(ITERS);
    watchdog_cycles = 90000;

    // the limit is held only at the first beat, then changed twice
    for (int f = 0; f < set_frames[LIMIT]; f++) begin
      logic [2:0] limit = 3'(vector_limit(LIMIT, f));
      logic [2:0] other = (limit == 3'd7) ? 3'd3 : 3'd7;
      do
        @(negedge clk);
      while (!stat_idle);
      cfg_max_iter = other;
      @(negedge clk);
      drive_frame(LIMIT, f, limit, other, vector_status(LIMIT, f), 1'b1, 1'b0);
      repeat (1500)
        @(negedge clk);
      cfg_max_iter = 3'd1;
      expected++;
    end
    wait_frames(expected, 9000);

    // a limit of 0 acts as 1
    drive_frame(ITERS, 0, 3'd0, 3'd7, vector_status(ITERS, 0), 1'b1, 1'b1);
    expected++;
    slow = 0;
    for (int f = 0; f < set_frames[ITERS]; f++)
      if (slow == 0 && vector_iterations(ITERS, f) > 1)
        slow = f;
    drive_frame(ITERS, slow, 3'd0, 3'd7, 4'b0001, 1'b0, 1'b1);
    expected++;
    wait_frames(expected, 9000);
  endtask

  task automatic test_reset();
    int short_frame = 0;
    load_set(LOW_SNR);
    load_set(ITERS);
    watchdog_cycles = 40000;
    for (int f = 0; f < set_frames[ITERS]; f++)
      if (short_frame == 0 && vector_iterations(ITERS, f) == 3)
        short_frame = f;

    // reset during the load
    do
      @(negedge clk);
    while (!stat_idle);
    active.push_back('{LOW_SNR, 0, vector_status(LOW_SNR, 0), 1'b1, cycle});
    for (int beat = 0; beat < 100; beat++) begin
      load_valid = 1'b1;
      load_data = exp_mem[LOW_SNR][beat][95:0];
      load_last = 1'b0;
      @(negedge clk);
    end
    reset_core(3);
    drive_frame(ITERS, short_frame, 3'd7, 3'd7, vector_status(ITERS, short_frame), 1'b1, 1'b0);
    wait_frames(1, 9000);

    // reset while iterating
    fork
      decode(LOW_SNR, 1);
    join_none
    while (active.size() == 0)
      @(negedge clk);
    while (cycle < active[0].first_cycle + 2500)
      @(negedge clk);
    reset_core(5);
    drive_frame(ITERS, set_frames[ITERS] - 1, 3'd7, 3'd7, vector_status(ITERS, set_frames[ITERS] - 1), 1'b1, 1'b0);
    wait_frames(2, 9000);

    // reset during the unload
    decode(ITERS, 0);
    while (word_index < 10)
      @(negedge clk);
    reset_core(2);
    drive_frame(ITERS, 1, 3'd7, 3'd7, vector_status(ITERS, 1), 1'b1, 1'b0);
    wait_frames(3, 9000);
    repeat (200)
      @(negedge clk);
  endtask

  task automatic test_bist();
    longint run_cycles;
    load_set(LOW_SNR);
    watchdog_cycles = 40000;

    // all four memories
    bist(4'b1111, 0, run_cycles);
    if (done_cycle[0] >= done_cycle[2] || done_cycle[1] >= done_cycle[3])
      fail("a 256-word memory did not finish before the 512-word ones");
    $display("FIGURE bist_cycles %0d", run_cycles);

    // one memory alone
    bist(4'b0010, 0, run_cycles);

    // stop in mid-run
    bist(4'b1111, 1000, run_cycles);
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (bist_done != 0) begin
        fail($sformatf("bist_done %b after a stop", bist_done));
        break;
      end
    end
    if (bist_fail != 0)
      fail($sformatf("bist_fail %b after a stop", bist_fail));

    // decoding after BIST
    decode(LOW_SNR, 0);
    wait_frames(1, 9000);

    // Stop within the first cycles of a run, while the memories still hold the frame. The run is
    // unfinished and its first operations are writes, so neither done nor fail may rise.
    for (int width = 1; width <= 4; width++) begin
      do
        @(negedge clk);
      while (!stat_idle);
      bist_select = 4'b1111;
      bist_run = 1'b1;
      repeat (width)
        @(negedge clk);
      bist_run = 1'b0;
      for (int i = 0; i < 40; i++) begin
        @(negedge clk);
        if (bist_done != 0 || bist_fail != 0) begin
          fail($sformatf("bist_done %b, bist_fail %b after a stop %0d cycles after the start", bist_done,
                         bist_fail, width));
          break;
        end
      end
    end
  endtask

  task automatic test_bist_faults();
    longint run_cycles;
    watchdog_cycles = 50000;

    // one fault at a time, with all four memories under test
    for (int m = 0; m < 4; m++) begin
      sram_fault_pkg::stuck_at(memory_macro[m], "", stuck_address[m], stuck_bit[m], stuck_value[m]);
      bist(4'b1111, 0, run_cycles, 4'(1 << m));
      check_faults_injected();

      sram_fault_pkg::coupling(memory_macro[m], "", aggressor_address[m], victim_address[m], victim_bit[m]);
      bist(4'b1111, 0, run_cycles, 4'(1 << m));
      check_faults_injected();
    end

    // memory 3 failed last: left out of one run and selected again, it shows no old done or fail bit
    bist(4'b0001, 0, run_cycles);
    bist(4'b1000, 100, run_cycles);
  endtask

  // reset falls once at the start, so that it acts at once
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;
    idle_deadline = cycle + 8;
    repeat (10)
      @(negedge clk);
    if (!stat_idle)
      fail("stat_idle low after reset");

    case (test_name)
      "workload": test_workload();
      "iters": test_iters();
      "snr": test_set(SNR);
      "edge": test_set(EDGE);
      "limit": test_limit();
      "reset": test_reset();
      "bist": test_bist();
      "bist_faults": test_bist_faults();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20)
      @(negedge clk);
    if (active.size() != 0)
      fail($sformatf("%0d frames still in flight at the end", active.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
