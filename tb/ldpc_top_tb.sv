`timescale 1ns/1ps

module ldpc_top_tb;

  localparam int SYMBOLS = 256;
  localparam int WORDS = 32;
  localparam int BEATS = 64;
  localparam int MAX_FRAMES = 16;
  localparam int SETS = 3;
  localparam int LOW_SNR = 0;
  localparam int ITERS = 1;
  localparam int LIMIT = 2;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] IDCODE = 32'h1005_11D3;
  localparam logic [3:0] IDCODE_INSTRUCTION = 4'b0001;
  localparam logic [17:0] ALL_MEMORIES = 18'h3_FFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [7:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_mark = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_mark;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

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

  // run control
  real period_ns = 8.695;
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit judging = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // clocks, with odd offsets so that no edges line up
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #25 ring_clk = ~ring_clk;
  end

  initial begin
    #31.1;
    forever #50 tck = ~tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  task automatic wait_clk(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // vectors
  string set_name [SETS] = '{"low_snr", "iters", "limit"};
  int set_frames [SETS] = '{16, 14, 8};
  logic [31:0] llr_mem [SETS][MAX_FRAMES * SYMBOLS];
  logic [31:0] out_mem [SETS][MAX_FRAMES * WORDS];
  logic [15:0] status_mem [SETS][MAX_FRAMES];
  logic [31:0] llr_file [MAX_FRAMES * SYMBOLS];
  logic [31:0] out_file [MAX_FRAMES * WORDS];
  logic [15:0] status_file [MAX_FRAMES];
  bit set_loaded [SETS] = '{default: 1'b0};

  task automatic load_set(int set);
    string base;
    int last;
    if (set_loaded[set])
      return;
    base = {"tests/cases/", set_name[set]};
    last = set_frames[set] - 1;
    foreach (llr_file[i])
      llr_file[i] = '1;
    foreach (out_file[i])
      out_file[i] = '1;
    foreach (status_file[i])
      status_file[i] = '1;
    $readmemh({base, ".llr.hex"}, llr_file, 0, last * SYMBOLS + SYMBOLS - 1);
    $readmemh({base, ".out.hex"}, out_file, 0, last * WORDS + WORDS - 1);
    $readmemh({base, ".status.hex"}, status_file, 0, last);

    // a short or missing file leaves the fill pattern in its last entry
    if (llr_file[last * SYMBOLS + SYMBOLS - 1][31:24] != 0)
      fail({base, ".llr.hex is missing or short"});
    if (out_file[last * WORDS + WORDS - 1][31:16] != 0)
      fail({base, ".out.hex is missing or short"});
    if (status_file[last][15:12] != 0)
      fail({base, ".status.hex is missing or short"});
    llr_mem[set] = llr_file;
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

  // input source
  int gap_percent = 0;
  int source_set = 0;
  int source_frame = 0;
  int source_beat = 0;
  bit source_abort = 1'b0;
  bit source_done = 1'b0;
  longint beats_taken = 0;

  task automatic send(int set, int frame, int first = 0, int count = SYMBOLS, bit tlast_at_end = 1'b1);
    for (int beat = first; beat < first + count; beat++) begin
      longint taken = beats_taken;
      if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        wait_clk($urandom_range(1, 6));
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = llr_mem[set][frame * SYMBOLS + beat][23:0];
      s_axis_tlast = tlast_at_end && (beat == first + count - 1);
      source_set = set;
      source_frame = frame;
      source_beat = beat;
      do
        @(negedge clk);
      while (beats_taken == taken && !source_abort);
      if (source_abort)
        break;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // framing rule applied to the accepted beats
  typedef struct {
    int set;
    int frame;
  } frame_t;

  frame_t expected [$];
  int in_count = 0;
  bit in_discard = 1'b0;
  bit in_whole = 1'b0;
  int in_set = 0;
  int in_frame = 0;
  int frames_in = 0;
  int frames_dropped = 0;
  real first_beat_time [$];

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beats_taken <= beats_taken + 1;
      if (!rst_n)
        fail("input beat taken in reset");
      if (in_discard) begin
        if (s_axis_tlast)
          in_discard = 1'b0;
      end else begin
        if (in_count == 0) begin
          in_set = source_set;
          in_frame = source_frame;
          in_whole = (source_beat == 0);
          first_beat_time.push_back($realtime);
        end else if (source_set != in_set || source_frame != in_frame || source_beat != in_count) begin
          in_whole = 1'b0;
        end
        in_count++;
        if (in_count == SYMBOLS && s_axis_tlast) begin
          if (!in_whole)
            fail("a complete input frame mixes vector frames");
          expected.push_back('{in_set, in_frame});
          frames_in++;
          in_count = 0;
        end else if (in_count == SYMBOLS) begin
          frames_dropped++;
          in_discard = 1'b1;
          in_count = 0;
        end else if (s_axis_tlast) begin
          frames_dropped++;
          in_count = 0;
        end
      end
    end
  end

  // output sink
  int ready_mode = 0;
  int out_beat = 0;
  int frames_out = 0;
  int frames_failed = 0;
  real done_time [$];
  logic [17:0] held = '0;
  bit was_stalled = 1'b0;
  int edges_after_reset = 0;

  always @(negedge clk)
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($urandom_range(0, 3) != 0);
      default: m_axis_tready = 1'b0;
    endcase

  always @(posedge clk) begin
    int set;
    int frame;
    logic [15:0] word;
    logic [7:0] byte_value;
    logic [7:0] user;
    edges_after_reset = rst_n ? edges_after_reset + 1 : 0;
    if (judging && edges_after_reset <= 2 && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in reset or the first cycle after", s_axis_tready,
                     m_axis_tvalid));
    if (!rst_n) begin
      was_stalled = 1'b0;
    end else if (judging) begin
      if (was_stalled && (!m_axis_tvalid || {m_axis_tdata, m_axis_tuser, m_axis_tlast} != held[16:0]))
        fail("m_axis changed while stalled");
      was_stalled = m_axis_tvalid && !m_axis_tready;
      held = {1'b0, m_axis_tdata, m_axis_tuser, m_axis_tlast};
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail("output beat with no frame expected");
        end else begin
          set = expected[0].set;
          frame = expected[0].frame;
          word = out_mem[set][frame * WORDS + out_beat / 2][15:0];
          byte_value = out_beat[0] ? word[15:8] : word[7:0];
          user = {1'b0, 3'(frames_out), vector_converged(set, frame), 3'(vector_iterations(set, frame))};
          if (m_axis_tdata !== byte_value)
            fail($sformatf("%s frame %0d beat %0d: data %h, expected %h", set_name[set], frame, out_beat,
                           m_axis_tdata, byte_value));
          if (m_axis_tuser !== user)
            fail($sformatf("%s frame %0d beat %0d: tuser %h, expected %h", set_name[set], frame, out_beat,
                           m_axis_tuser, user));
          if (m_axis_tlast !== (out_beat == BEATS - 1))
            fail($sformatf("m_axis_tlast %b on beat %0d", m_axis_tlast, out_beat));
          if (out_beat == BEATS - 1) begin
            out_beat = 0;
            frames_out++;
            if (!vector_converged(set, frame))
              frames_failed++;
            done_time.push_back($realtime);
            void'(expected.pop_front());
          end else begin
            out_beat++;
          end
        end
      end
    end
  end

  // a reset of clk loses every frame in the block
  always @(negedge rst_n) begin
    expected.delete();
    in_count = 0;
    in_discard = 1'b0;
    out_beat = 0;
    frames_in = 0;
    frames_out = 0;
    frames_dropped = 0;
    frames_failed = 0;
    #1;
    if (judging && (s_axis_tready || m_axis_tvalid))
      fail("s_axis_tready or m_axis_tvalid high after rst_n fell");
  end

  task automatic wait_frames_out(int count, int limit_cycles);
    longint deadline = cycle + limit_cycles;
    while (frames_out < count && cycle < deadline)
      @(negedge clk);
    if (frames_out < count)
      fail($sformatf("%0d of %0d frames out after %0d cycles", frames_out, count, limit_cycles));
  endtask

  // register ring master
  typedef struct {
    logic [7:0] data;
    logic mark;
    int tag;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  bit ring_background = 1'b1;
  int ring_tag = -1;
  int next_tag = 0;
  int ring_result [int];
  logic [7:0] ring_reply [int];

  always @(negedge ring_clk) begin
    ring_byte_t item;
    if (ring_queue.size() == 0) begin
      if (ring_background && $urandom_range(0, 3) == 0) begin
        ring_queue.push_back('{8'($urandom_range(1, 255)), 1'b1, -1});
        repeat (3)
          ring_queue.push_back('{8'($urandom), 1'b0, -1});
      end else begin
        ring_queue.push_back('{8'($urandom), 1'b0, -1});
      end
    end
    item = ring_queue.pop_front();
    ring_in_data = item.data;
    ring_in_mark = item.mark;
    ring_tag = item.tag;
  end

  // ring checker, six ring_clk cycles from ring_in to ring_out
  localparam int PASS = 0;
  localparam int HOP = 1;
  localparam int REPLY_DATA = 2;
  localparam int REPLY_STATUS = 3;
  localparam int LOST = 4;

  typedef struct {
    logic [7:0] data;
    logic mark;
    int role;
    int tag;
    bit write;
  } ring_slot_t;

  ring_slot_t ring_pipe [16];
  longint ring_sample = 0;
  int ring_position = -1;
  int ring_hop = 0;
  bit ring_write = 1'b0;
  int ring_frame_tag = -1;
  longint ring_data_sample = 0;
  logic [7:0] ring_data_out = '0;

  initial
    foreach (ring_pipe[i])
      ring_pipe[i] = '{8'h00, 1'b0, LOST, -1, 1'b0};

  always @(posedge ring_clk) begin
    ring_slot_t slot;
    ring_slot_t sent;
    ring_slot_t data_slot;

    // output side
    if (!ring_rst_n) begin
      if (judging && (ring_out_data != 0 || ring_out_mark != 0))
        fail("ring output not 0 in ring reset");
    end else if (judging) begin
      sent = ring_pipe[(ring_sample - 6) & 15];
      case (sent.role)
        PASS:
          if (ring_out_data !== sent.data || ring_out_mark !== sent.mark)
            fail($sformatf("ring byte %h/%b left as %h/%b", sent.data, sent.mark, ring_out_data, ring_out_mark));
        HOP:
          if (ring_out_data !== sent.data - 8'd1 || ring_out_mark !== 1'b1)
            fail($sformatf("ring hop count %h left as %h/%b", sent.data, ring_out_data, ring_out_mark));
        REPLY_DATA: begin
          ring_data_out = ring_out_data;
          if (ring_out_mark !== 1'b0)
            fail("ring marker on a reply data byte");
        end
        REPLY_STATUS: begin
          data_slot = ring_pipe[(ring_sample - 7) & 15];
          if (ring_out_mark !== 1'b0 || ring_out_data[7:2] !== sent.data[7:2])
            fail($sformatf("ring status byte %h left as %h/%b", sent.data, ring_out_data, ring_out_mark));
          if (ring_out_data[1:0] == 2'b01) begin
            if (sent.write && ring_data_out !== data_slot.data)
              fail("ring write changed byte 2");
            ring_result[sent.tag] = 1;
          end else if (ring_out_data[1:0] == 2'b10) begin
            if (ring_data_out !== data_slot.data)
              fail("ring access answered not ready changed byte 2");
            ring_result[sent.tag] = 2;
          end else begin
            fail($sformatf("ring status bits %b", ring_out_data[1:0]));
            ring_result[sent.tag] = 3;
          end
          ring_reply[sent.tag] = ring_data_out;
        end
        default:
          if (ring_out_mark !== 1'b0)
            fail("ring marker from a byte lost in reset");
      endcase
    end

    // input side
    slot = '{ring_in_data, ring_in_mark, PASS, ring_tag, 1'b0};
    if (!ring_rst_n) begin
      slot.role = LOST;
      ring_position = -1;
    end else if (ring_in_mark) begin
      if (ring_position == 2 && ring_hop == 0)
        ring_pipe[ring_data_sample & 15].role = PASS;
      if ((ring_position == 1 || ring_position == 2) && ring_hop == 0 && ring_frame_tag >= 0)
        ring_result[ring_frame_tag] = 4;
      ring_position = 0;
      ring_hop = int'(ring_in_data);
      ring_frame_tag = ring_tag;
      slot.role = HOP;
    end else if (ring_position >= 0 && ring_position < 3) begin
      ring_position++;
      if (ring_position == 1)
        ring_write = ring_in_data[7];
      if (ring_hop == 0 && ring_position == 2) begin
        slot.role = REPLY_DATA;
        ring_data_sample = ring_sample;
      end
      if (ring_hop == 0 && ring_position == 3) begin
        slot.role = REPLY_STATUS;
        slot.tag = ring_frame_tag;
      end
      slot.write = ring_write;
    end else begin
      ring_position = -1;
    end
    ring_pipe[ring_sample & 15] = slot;
    ring_sample++;
  end

  // a ring reset loses the bytes inside the node
  always @(negedge ring_rst_n)
    for (int k = 1; k <= 6; k++)
      ring_pipe[(ring_sample - k) & 15].role = LOST;

  // result 1 done, 2 not ready, 0 lost, 4 cut off by a marker
  task automatic ring_access(bit write, logic [6:0] address, logic [7:0] data, output int result,
                             output logic [7:0] reply);
    int tag = next_tag++;
    longint deadline;
    ring_queue.push_back('{8'h00, 1'b1, tag});
    ring_queue.push_back('{{write, address}, 1'b0, tag});
    ring_queue.push_back('{data, 1'b0, tag});
    ring_queue.push_back('{{6'($urandom), 2'b00}, 1'b0, tag});
    deadline = ring_sample + 40;
    while (!ring_result.exists(tag) && ring_sample < deadline)
      @(negedge ring_clk);
    result = ring_result.exists(tag) ? ring_result[tag] : 0;
    reply = ring_reply.exists(tag) ? ring_reply[tag] : 8'h00;
  endtask

  task automatic reg_read(logic [6:0] address, output logic [7:0] value);
    int result;
    ring_access(1'b0, address, 8'($urandom), result, value);
    if (result != 1)
      fail($sformatf("ring read of %h not done (result %0d)", address, result));
  endtask

  task automatic reg_write(logic [6:0] address, logic [7:0] value);
    int result;
    logic [7:0] reply;
    ring_access(1'b1, address, value, result, reply);
    if (result != 1)
      fail($sformatf("ring write of %h not done (result %0d)", address, result));
  endtask

  task automatic reg_expect(logic [6:0] address, logic [7:0] value, string what);
    logic [7:0] got;
    reg_read(address, got);
    if (got !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, got, value));
  endtask

  // TAP model
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n)
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end

  always @(posedge tck)
    if (!trst_n && tdo_en)
      fail("tdo_en high in TAP reset");

  // tdo is launched on the falling edge
  always @(tdo)
    if (tck && trst_n && tdo_en)
      fail("tdo changed while tck was high");

  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle();
    bit out;
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset_tms();
    bit out;
    repeat (5)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // tms is held high through the release, as the interface asks of the board
  task automatic tap_reset_trst();
    #13;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2)
      @(posedge tck);
    #20;
    trst_n = 1'b1;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("IR captured %b", captured[3:0]));
  endtask

  task automatic tap_idcode(string when);
    logic [63:0] value;
    tap_scan(1'b0, 32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h %s", value[31:0], when));
  endtask

  task automatic bist_request(logic [17:0] mask);
    logic [63:0] unused;
    tap_instruction(4'b0100);
    tap_scan(1'b0, 19, {45'd0, 1'b1, mask}, unused);
  endtask

  // shifting in 0 leaves bit 18 clear, so the read-back requests nothing
  task automatic bist_mask_expect(logic [17:0] mask, string when);
    logic [63:0] value;
    tap_instruction(4'b0100);
    tap_scan(1'b0, 19, 64'h0, value);
    if (value[18:0] !== {1'b0, mask})
      fail($sformatf("BIST_SELECT captured %h %s, expected %h", value[18:0], when, {1'b0, mask}));
  endtask

  logic [17:0] bist_done;
  logic [17:0] bist_fail;
  bit bist_busy;
  int bist_cycles;

  task automatic bist_status();
    logic [63:0] value;
    tap_instruction(4'b0101);
    tap_scan(1'b0, 53, 64'h0, value);
    bist_done = value[17:0];
    bist_fail = value[35:18];
    bist_busy = value[36];
    bist_cycles = int'(value[52:37]);
  endtask

  task automatic bist_wait(int limit_cycles);
    longint deadline = cycle + limit_cycles;
    do
      bist_status();
    while (bist_busy && cycle < deadline);
    if (bist_busy)
      fail($sformatf("BIST still busy after %0d cycles", limit_cycles));
  endtask

  task automatic bist_check(logic [17:0] mask, int low, int high);
    logic [7:0] low_byte;
    logic [7:0] high_byte;
    if (bist_done !== mask || bist_fail !== 18'd0)
      fail($sformatf("BIST of %h: done %h, fail %h", mask, bist_done, bist_fail));
    if (bist_cycles < low || bist_cycles > high)
      fail($sformatf("BIST of %h took %0d cycles, expected %0d to %0d", mask, bist_cycles, low, high));
    reg_read(7'h09, low_byte);
    reg_read(7'h0A, high_byte);
    if ({high_byte, low_byte} !== 16'(bist_cycles))
      fail($sformatf("BIST_CYCLES register %h, BIST_STATUS %h", {high_byte, low_byte}, bist_cycles));
  endtask

  // tests
  task automatic test_workload();
    real interval;
    load_set(LOW_SNR);
    watchdog_cycles = 50000;
    for (int f = 0; f < set_frames[LOW_SNR]; f++)
      send(LOW_SNR, f);
    wait_frames_out(set_frames[LOW_SNR], 20000);

    // steady state, after the first round in which the cores start one after another
    interval = (done_time[15] - done_time[3]) / 12.0;
    $display("FIGURE coded_mbps %0.2f", 1024.0 * 1000.0 / interval);
  endtask

  task automatic test_order();
    int order [14] = '{12, 0, 1, 2, 3, 4, 5, 6, 7, 13, 8, 9, 10, 11};
    int together [4] = '{6, 4, 2, 0};
    load_set(ITERS);
    watchdog_cycles = 70000;
    gap_percent = 5;
    ready_mode = 1;
    foreach (order[i])
      send(ITERS, order[i]);
    wait_frames_out(14, 30000);

    // frames of 4, 3, 2 and 1 iterations complete 1,026 cycles apart, so the four cores unload together
    gap_percent = 0;
    ready_mode = 0;
    foreach (together[i]) begin
      send(ITERS, together[i]);
      if (i < 3)
        wait_clk(1026 - SYMBOLS);
    end
    wait_frames_out(18, 12000);

    // A seven-iteration frame takes sequence number 0 while the frames ahead of it are still
    // leaving, then eight one-iteration frames follow. The last of them must wait for slot 0.
    for (int i = 0; i < 6; i++)
      send(ITERS, i % 2);
    send(ITERS, 12);
    for (int i = 0; i < 8; i++)
      send(ITERS, i % 2);
    wait_frames_out(33, 20000);
  endtask

  task automatic test_backpressure();
    longint stopped = 0;
    logic [7:0] value;
    load_set(ITERS);
    watchdog_cycles = 50000;
    ready_mode = 2;
    fork
      for (int f = 0; f < 12; f++)
        send(ITERS, f % 4);
    join_none

    // more than eight frame times of about 2,200 cycles
    for (int i = 0; i < 20000; i++) begin
      @(negedge clk);
      stopped = s_axis_tready ? 0 : stopped + 1;
      if (frames_in > 10)
        fail($sformatf("%0d frames taken with the output stopped", frames_in));
    end
    if (frames_in != 10 || stopped < 5000)
      fail($sformatf("%0d frames taken, input stopped for %0d cycles", frames_in, stopped));
    reg_expect(7'h04, 8'h30, "STATUS with the output stopped");
    reg_expect(7'h05, 8'd10, "FRAMES_IN with the output stopped");
    reg_expect(7'h06, 8'd0, "FRAMES_OUT with the output stopped");
    ready_mode = 0;
    wait_frames_out(12, 12000);
  endtask

  task automatic test_reset_clk();
    int result;
    int pending_result = 0;
    logic [7:0] reply;
    logic [7:0] value;
    load_set(LOW_SNR);
    load_set(ITERS);
    watchdog_cycles = 50000;
    ready_mode = 1;
    fork
      for (int f = 0; f < 8; f++)
        send(LOW_SNR, f);
    join_none
    while (frames_in < 5 || in_count < 100)
      @(negedge clk);

    // assert in mid-frame, while a write crosses into clk
    ring_background = 1'b0;
    while (ring_queue.size() != 0)
      @(negedge ring_clk);
    fork
      ring_access(1'b1, 7'h03, 8'h03, pending_result, reply);
    join_none
    repeat (5)
      @(posedge ring_clk);
    #(period_ns * 0.41);
    rst_n = 1'b0;
    source_abort = 1'b1;
    ring_background = 1'b1;
    ring_access(1'b1, 7'h03, 8'h02, result, reply);
    if (result != 2)
      fail($sformatf("ring write in clk reset gave result %0d, expected not ready", result));
    ring_access(1'b0, 7'h00, 8'h00, result, reply);
    if (result != 2)
      fail($sformatf("ring read in clk reset gave result %0d, expected not ready", result));
    if (pending_result != 1 && pending_result != 2)
      fail($sformatf("ring write pending at the clk reset gave result %0d", pending_result));
    disable fork;
    source_abort = 1'b0;
    s_axis_tvalid = 1'b0;
    ring_background = 1'b0;
    while (ring_queue.size() != 0)
      @(negedge ring_clk);

    // an access and an input beat in the first cycle after the release
    @(posedge ring_clk);
    #3;
    rst_n = 1'b1;
    fork
      begin
        ring_access(1'b1, 7'h03, 8'h05, result, reply);
        if (result != 1 && result != 2)
          fail($sformatf("ring write after clk reset gave result %0d", result));
        ring_background = 1'b1;
        reg_expect(7'h03, (result == 1) ? 8'h05 : 8'h07, "MAX_ITER after clk reset");
      end
      for (int f = 0; f < 3; f++)
        send(ITERS, f);
    join
    wait_frames_out(3, 12000);
    reg_expect(7'h05, 8'd3, "FRAMES_IN after clk reset");
    reg_expect(7'h06, 8'd3, "FRAMES_OUT after clk reset");
    reg_expect(7'h07, 8'd0, "FRAMES_DROPPED after clk reset");

    // Assert rst_n while all four cores are in their first iterations, then give every core a frame
    // that converges in one iteration. A change left over from the interrupted frame would cost it
    // a second iteration. Each round moves the reset by a few cycles against the edge slots.
    ready_mode = 0;
    for (int round = 0; round < 4; round++) begin
      for (int f = 0; f < 4; f++)
        send(LOW_SNR, 8 + f);
      wait_clk(400 + 3 * round);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      wait_clk(6);
      rst_n = 1'b1;
      wait_clk(2);
      for (int f = 0; f < 4; f++)
        send(ITERS, f % 2);
      wait_frames_out(4, 4000);
    end
  endtask

  task automatic test_reset_ring();
    int result;
    int lost_result;
    logic [7:0] lost_reply;
    logic [7:0] value;
    load_set(ITERS);
    watchdog_cycles = 40000;
    reg_write(7'h03, 8'h06);
    fork
      for (int f = 0; f < 8; f++)
        send(ITERS, f);
    join_none
    wait_clk(1500);

    // reset the ring while a write is inside the node
    ring_background = 1'b0;
    while (ring_queue.size() != 0)
      @(negedge ring_clk);
    fork
      ring_access(1'b1, 7'h03, 8'h05, lost_result, lost_reply);
    join_none
    repeat (6)
      @(posedge ring_clk);
    #17;
    ring_rst_n = 1'b0;
    repeat (10)
      @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
    ring_access(1'b0, 7'h03, 8'h00, result, value);
    if (result != 1)
      fail($sformatf("first ring read after ring reset gave result %0d", result));
    else if (value != 8'h05 && value != 8'h06)
      fail($sformatf("MAX_ITER %h after ring reset", value));
    ring_background = 1'b1;
    wait_frames_out(8, 20000);
    reg_expect(7'h00, 8'h4C, "ID after ring reset");
    reg_expect(7'h02, 8'h01, "CONTROL after ring reset");
    reg_expect(7'h05, 8'd8, "FRAMES_IN after ring reset");
    reg_expect(7'h06, 8'd8, "FRAMES_OUT after ring reset");
  endtask

  task automatic test_reset_tap();
    bit out;
    load_set(ITERS);
    watchdog_cycles = 50000;
    gap_percent = 3;
    fork
      for (int f = 0; f < 10; f++)
        send(ITERS, f);
    join_none

    // in the middle of a data register scan
    tap_instruction(4'b1111);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    repeat (20)
      tap_step(1'b0, 1'b1, out);
    tap_reset_trst();
    tap_idle();
    tap_idcode("after a TAP reset in a scan");

    // cancel a pending request
    bist_request(ALL_MEMORIES);
    bist_status();
    if (!bist_busy)
      fail("BIST request not pending during traffic");
    tap_reset_trst();
    tap_idle();
    tap_idcode("after a TAP reset with BIST pending");
    bist_mask_expect(18'd0, "after trst_n cancelled a request");
    bist_status();
    if (bist_busy)
      fail("BIST request still pending after a TAP reset");
    wait_frames_out(10, 30000);
    bist_status();
    if (bist_busy || bist_done != 0)
      fail($sformatf("cancelled BIST ran: busy %b, done %h", bist_busy, bist_done));

    // stop a run before any memory is done
    bist_request(ALL_MEMORIES);
    repeat (60)
      @(posedge tck);
    if (s_axis_tready)
      fail("s_axis_tready high during BIST");
    tap_reset_trst();
    tap_idle();
    bist_mask_expect(18'd0, "after trst_n stopped a run");
    bist_status();
    if (bist_busy || bist_done != 0 || bist_fail != 0)
      fail($sformatf("BIST after a TAP reset: busy %b, done %h, fail %h", bist_busy, bist_done, bist_fail));

    // five tms highs stop a run in the same way, and keep the mask
    bist_request(ALL_MEMORIES);
    repeat (30)
      @(posedge tck);
    tap_reset_tms();
    bist_status();
    if (bist_busy || bist_done != 0 || bist_fail != 0)
      fail($sformatf("BIST after five tms highs: busy %b, done %h, fail %h", bist_busy, bist_done, bist_fail));
    bist_mask_expect(ALL_MEMORIES, "after five tms highs stopped a run");
    send(ITERS, 12);
    wait_frames_out(11, 12000);
  endtask

  task automatic test_registers();
    bit write_ignored [11] = '{1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1};
    logic [7:0] reset_value [11] = '{8'h4C, 8'h01, 8'h01, 8'h07, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    logic [7:0] value;
    logic [3:0] busy;
    int failed;
    load_set(LOW_SNR);
    watchdog_cycles = 40000;

    // reset values, and writes to read-only and unused addresses
    for (int a = 0; a < 11; a++)
      reg_expect(7'(a), reset_value[a], "reset value");
    reg_expect(7'h0B, 8'h00, "unused address");
    reg_expect(7'h7F, 8'h00, "unused address");
    for (int a = 0; a < 11; a++)
      if (write_ignored[a]) begin
        reg_write(7'(a), 8'hA5);
        reg_expect(7'(a), reset_value[a], "read-only register after a write");
      end
    reg_write(7'h0B, 8'h5A);
    reg_expect(7'h0B, 8'h00, "unused address after a write");

    // CONTROL
    reg_write(7'h02, 8'hFE);
    reg_expect(7'h02, 8'h00, "CONTROL");
    wait_clk(20);
    repeat (200) begin
      @(negedge clk);
      if (s_axis_tready)
        fail("s_axis_tready high with input_enable clear");
    end
    reg_write(7'h02, 8'hFF);
    reg_expect(7'h02, 8'h01, "CONTROL");

    // MAX_ITER
    reg_write(7'h03, 8'h00);
    reg_expect(7'h03, 8'h01, "MAX_ITER after a write of 0");
    reg_write(7'h03, 8'hFD);
    reg_expect(7'h03, 8'h05, "MAX_ITER");
    reg_write(7'h03, 8'hF8);
    reg_expect(7'h03, 8'h01, "MAX_ITER after a write of 0 in bits 2:0");
    reg_write(7'h03, 8'h07);

    // a marker before byte 3 drops the frame
    ring_queue.push_back('{8'h00, 1'b1, -1});
    ring_queue.push_back('{8'h83, 1'b0, -1});
    ring_queue.push_back('{8'h02, 1'b0, -1});
    reg_expect(7'h03, 8'h07, "MAX_ITER after a cut-off write");

    // counters and status
    ready_mode = 2;
    for (int f = 0; f < 5; f++)
      send(LOW_SNR, f);
    wait_clk(30);
    reg_expect(7'h04, 8'h1F, "STATUS with four cores busy and a frame waiting");
    reg_expect(7'h05, 8'd5, "FRAMES_IN");
    do
      reg_read(7'h04, value);
    while (value[3:0] != 0 && cycle < 25000);
    reg_expect(7'h04, 8'h20, "STATUS with decoded frames waiting");
    ready_mode = 0;
    wait_frames_out(5, 2000);
    send(LOW_SNR, 5, 0, 40);
    wait_clk(10);
    failed = 0;
    for (int f = 0; f < 5; f++)
      failed += !vector_converged(LOW_SNR, f);
    reg_expect(7'h04, 8'h00, "STATUS when empty");
    reg_expect(7'h06, 8'd5, "FRAMES_OUT");
    reg_expect(7'h07, 8'd1, "FRAMES_DROPPED");
    reg_expect(7'h08, 8'(failed), "FRAMES_FAILED");

    // with every core idle, frames go to the cores in turn
    load_set(ITERS);
    for (int f = 0; f < 5; f++) begin
      send(ITERS, 0);
      wait_clk(300);
      reg_read(7'h04, value);
      if (f == 0)
        busy = value[3:0];
      else
        busy = {busy[2:0], busy[3]};
      if (value[3:0] != busy || !$onehot(busy))
        fail($sformatf("STATUS %h for frame %0d of a round-robin sequence", value, f));
      wait_frames_out(6 + f, 4000);
    end
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    bit out;
    watchdog_cycles = 30000;

    // IDCODE after trst_n, and after loading it
    tap_idcode("after trst_n");
    tap_instruction(4'b0001);
    tap_idcode("after loading IDCODE");

    // BYPASS for its own code and for unused codes
    foreach (pattern[i])
      pattern[i] = 1'($urandom);
    for (int code = 0; code < 16; code++)
      if (code != 4'b0001 && code != 4'b0100 && code != 4'b0101) begin
        tap_instruction(4'(code));
        tap_scan(1'b0, 24, pattern, value);
        if (value[23:0] !== {pattern[22:0], 1'b0})
          fail($sformatf("BYPASS with code %b shifted out %h for %h", code, value[23:0], pattern[23:0]));
      end

    // five tms highs select IDCODE
    tap_reset_tms();
    tap_idcode("after five tms highs");

    // a scan through Pause-DR
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 11 || i == 31, 1'b0, out);
      value[i] = out;
      if (i == 11) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h through Pause-DR", value[31:0]));

    // an instruction scan through Pause-IR
    tap_instruction(4'b1111);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IDCODE_INSTRUCTION[i], out);
      value[i] = out;
      if (i == 1) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (value[3:0] !== 4'b0101)
      fail($sformatf("IR captured %b through Pause-IR", value[3:0]));
    tap_idcode("after an instruction scan through Pause-IR");

    // Capture-IR straight to Update-IR loads the captured 0101, BIST_STATUS
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_scan(1'b0, 64, pattern, value);
    if (value !== {pattern[10:0], 53'd0})
      fail($sformatf("BIST_STATUS after an empty instruction scan shifted out %h for %h", value, pattern));

    // BIST_SELECT without a start, with an empty mask, or updated without a shift does nothing
    bist_mask_expect(18'd0, "after trst_n");
    tap_scan(1'b0, 19, {45'd0, 1'b0, ALL_MEMORIES}, value);
    tap_scan(1'b0, 19, {45'd0, 1'b1, 18'd0}, value);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    bist_mask_expect(18'd0, "without an accepted request");
    bist_status();
    if (bist_busy || bist_done != 0 || bist_fail != 0 || bist_cycles != 0)
      fail("BIST status not clear without a request");
  endtask

  task automatic test_bist();
    logic [17:0] pair = (18'd1 << 17) | (18'd1 << 5);
    logic [17:0] mixed = 18'h0_AB05;
    load_set(ITERS);
    watchdog_cycles = 40000;

    // all 18 memories, with a ring access during the run
    bist_request(ALL_MEMORIES);
    bist_status();
    if (!bist_busy)
      fail("BIST not running after the request");
    if (s_axis_tready)
      fail("s_axis_tready high during BIST");
    reg_expect(7'h00, 8'h4C, "ID during BIST");
    reg_expect(7'h04, 8'h40, "STATUS during BIST");

    // a second request during the run is ignored
    bist_request(18'd1);
    bist_mask_expect(ALL_MEMORIES, "after a request during the run");
    bist_wait(14000);
    bist_check(ALL_MEMORIES, 5120, 11999);
    $display("FIGURE bist_cycles %0d", bist_cycles);

    // two 256-word memories, then a mixed selection
    bist_request(pair);
    bist_wait(8000);
    bist_check(pair, 2560, 2816);
    bist_mask_expect(pair, "after a run");
    bist_request(mixed);
    bist_wait(8000);
    bist_check(mixed, 5120, 5376);

    // the mask survives five tms highs
    tap_reset_tms();
    bist_mask_expect(mixed, "after five tms highs");

    // decoding after BIST
    send(ITERS, 0);
    wait_frames_out(1, 6000);
  endtask

  task automatic test_bist_traffic();
    int cycles;
    real last_out;
    load_set(LOW_SNR);
    load_set(ITERS);
    watchdog_cycles = 50000;
    ready_mode = 1;

    // four busy cores, one frame waiting and one partly received
    for (int f = 0; f < 4; f++)
      send(LOW_SNR, f);
    send(ITERS, 12);
    send(ITERS, 4, 0, 100, 1'b0);
    bist_request(ALL_MEMORIES);
    wait_clk(2000);
    send(ITERS, 4, 100, 156);
    fork
      send(ITERS, 0);
    join_none
    wait_frames_out(6, 30000);
    last_out = done_time[5];
    bist_wait(20000);
    bist_check(ALL_MEMORIES, 5120, 11999);
    wait_frames_out(7, 6000);

    // BIST starts only once the output is drained, and input waits for its end
    if (first_beat_time[6] < last_out + bist_cycles * period_ns)
      fail($sformatf("input resumed at %0.1f ns, last output at %0.1f ns, BIST of %0d cycles", first_beat_time[6],
                     last_out, bist_cycles));
  endtask

  task automatic test_limit();
    logic [7:0] value;
    load_set(LIMIT);
    watchdog_cycles = 40000;

    // each record runs with the limit written before it, then the limit changes
    for (int r = 0; r < set_frames[LIMIT]; r++) begin
      int limit = vector_limit(LIMIT, r);
      reg_write(7'h03, 8'(limit));
      send(LIMIT, r);
      do
        reg_read(7'h04, value);
      while (value[4]);
      wait_clk(300);
      reg_write(7'h03, (limit == 7) ? 8'h03 : 8'h07);
    end
    wait_frames_out(set_frames[LIMIT], 20000);
  endtask

  task automatic test_framing();
    load_set(ITERS);
    watchdog_cycles = 40000;
    gap_percent = 10;

    // early TLAST, a lone TLAST beat, and a beat 256 without TLAST
    send(ITERS, 0, 0, 100);
    send(ITERS, 1);
    send(ITERS, 2, 0, 1);
    send(ITERS, 2);
    send(ITERS, 3, 0, 256, 1'b0);
    send(ITERS, 4, 0, 30);
    send(ITERS, 3);
    wait_frames_out(3, 12000);
    reg_expect(7'h05, 8'd3, "FRAMES_IN after framing errors");
    reg_expect(7'h07, 8'd3, "FRAMES_DROPPED after framing errors");

    // rst_n at beat 100, with the source finishing its frame
    source_done = 1'b0;
    fork
      begin
        send(ITERS, 5);
        source_done = 1'b1;
      end
    join_none
    while (in_count < 100)
      @(negedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    wait_clk(20);
    #(period_ns * 0.13);
    rst_n = 1'b1;
    while (!source_done)
      @(negedge clk);
    send(ITERS, 6);
    wait_frames_out(1, 6000);
    reg_expect(7'h05, 8'd1, "FRAMES_IN after a reset in a frame");
    reg_expect(7'h07, 8'd1, "FRAMES_DROPPED after a reset in a frame");
  endtask

  // Every reset falls at the start, so that asynchronous resets act at once. A reset synchronizer
  // that starts low from a random state gives the flip-flops behind it no edge to act on, so rst_n
  // and ring_rst_n fall again once three ring_clk edges have set their synchronizers. Outputs are
  // judged from the second fall on. The design's assertions stay off until that fall has acted,
  // because between the two falls the cores run from their random state with rst_n high.
  initial begin
    $assertoff;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #150;
    judging = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_clk(4);
    $asserton;
    #3.7;
    rst_n = 1'b1;
    #11.9;
    ring_rst_n = 1'b1;
    #23.3;
    trst_n = 1'b1;
    tap_idle();
    wait_clk(20);

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "backpressure": test_backpressure();
      "reset_clk": test_reset_clk();
      "reset_ring": test_reset_ring();
      "reset_tap": test_reset_tap();
      "registers": test_registers();
      "tap": test_tap();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      "limit": test_limit();
      "framing": test_framing();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(100);
    if (expected.size() != 0 || out_beat != 0)
      fail($sformatf("%0d frames still expected at the end", expected.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
