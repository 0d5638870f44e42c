module core_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load_valid,
  input  logic        load_last,
  input  logic [2:0]  max_iter_config,
  input  logic        decided,
  input  logic        converged,
  input  logic [3:0]  read_decision,
  input  logic [3:0]  memory_hold,
  output logic        odd,
  output logic        loading,
  output logic [3:0]  memory_read,
  output logic [3:0]  memory_write,
  output logic [7:0]  post_address,
  output logic [8:0]  check_address,
  output logic        bypass,
  output logic        first_iteration,
  output logic [3:0]  read_coefficient,
  output logic        read_valid,
  output logic [8:0]  read_index,
  output logic        capture,
  output logic [1:0]  emit_edge,
  output logic [3:0]  update_coefficient,
  output logic        write_valid,
  output logic        write_last,
  output logic        unload_valid,
  output logic [15:0] unload_data,
  output logic        unload_last,
  output logic [3:0]  unload_status,
  output logic        idle,
  output logic        frame_done
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ITERATE,
    DRAIN,
    UNLOAD
  } state_t;

  state_t state;
  state_t state_next;

  // slot phase: reads on even cycles, writes on odd ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // edge tokens: stage k holds the edge read 2k cycles earlier
  localparam int STAGES = 15;

  logic       token_valid [STAGES];
  logic [STAGES-1:0][8:0] token_index;
  logic       token_parity [STAGES];
  logic [13:0][7:0] token_variable;
  logic [11:0][3:0] token_coefficient;
  logic       token_bypass [2];
  logic       token_first [2];
  logic       live [STAGES];
  logic       slot_clk;

  logic       halted;
  logic       final_parity;

  for (genvar k = 0; k < STAGES; k++) begin : g_live
    assign live[k] = token_valid[k] && !(halted && token_parity[k] != final_parity);
  end

  // next check and its four variables
  logic [2:0] max_iter;
  logic [8:0] next_index;
  logic [2:0] issue_iteration;
  logic       issue_done;
  logic [7:0] planned_variable [4];
  logic [3:0] planned_coefficient [4];
  logic [8:0] rom_index;
  logic [7:0] rom_variable;
  logic [3:0] rom_coefficient;
  logic       issue;
  logic [7:0] load_count;

  // Each issued edge is replaced by the same edge of the following check, so the buffer holds the
  // whole next check before its first read. A load fills it with check 0.
  assign rom_index = loading ? {7'd0, load_count[1:0]} : next_index + 9'd4;

  edge_rom u_rom (
    .edge_index (rom_index),
    .variable   (rom_variable),
    .coefficient(rom_coefficient)
  );

  always_ff @(posedge clk) begin
    if (loading || issue) begin
      planned_variable[rom_index[1:0]] <= rom_variable;
      planned_coefficient[rom_index[1:0]] <= rom_coefficient;
    end
  end

  // Stall before a check while any of its edges would read a posterior that a token issued
  // 12 - e or fewer slots earlier has yet to write. Registered in the even cycle, used at the
  // end of the odd one.
  logic conflict;
  logic blocked;

  always_comb begin
    conflict = 1'b0;
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 12 - e; k++) begin
        if (live[k] && token_variable[k] == planned_variable[e]) begin
          conflict = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= conflict;
    end
  end

  logic [7:0] issue_variable;
  logic       issue_bypass;

  assign issue = state == ITERATE && odd && !halted && !issue_done && (next_index[1:0] != 2'd0 || !blocked);
  assign issue_variable = planned_variable[next_index[1:0]];
  assign issue_bypass = live[12] && token_variable[12] == issue_variable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 9'd0;
      issue_iteration <= 3'd0;
      issue_done <= 1'b0;
    end else if (state == IDLE) begin
      next_index <= 9'd0;
      issue_iteration <= 3'd0;
      issue_done <= 1'b0;
    end else if (issue) begin
      next_index <= next_index + 9'd1;
      if (next_index == 9'd511) begin
        issue_iteration <= issue_iteration + 3'd1;
        if (issue_iteration + 3'd1 == max_iter) begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (odd),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        token_valid[k] <= 1'b0;
      end
    end else begin
      token_valid[0] <= issue;
      for (int k = 1; k < STAGES; k++) begin
        token_valid[k] <= live[k-1];
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    token_index[0] <= next_index;
    token_parity[0] <= issue_iteration[0];
    token_variable[0] <= issue_variable;
    token_coefficient[0] <= planned_coefficient[next_index[1:0]];
    token_bypass[0] <= issue_bypass;
    token_first[0] <= issue_iteration == 3'd0;
    for (int k = 1; k < STAGES; k++) begin
      token_index[k] <= token_index[k-1];
      token_parity[k] <= token_parity[k-1];
    end
    for (int k = 1; k < 14; k++) begin
      token_variable[k] <= token_variable[k-1];
    end
    for (int k = 1; k < 12; k++) begin
      token_coefficient[k] <= token_coefficient[k-1];
    end
    token_bypass[1] <= token_bypass[0];
    token_first[1] <= token_first[0];
  end

  // datapath steps
  assign bypass = token_valid[1] && token_bypass[1];
  assign first_iteration = token_first[1];
  assign read_coefficient = token_coefficient[1];
  assign read_valid = live[1];
  assign read_index = token_index[1];
  assign capture = token_valid[4] && token_index[4][1:0] == 2'd3;
  assign emit_edge = token_index[8][1:0];
  assign update_coefficient = token_coefficient[11];
  assign write_valid = live[13];
  assign write_last = token_index[13] == 9'd511;

  // stop decisions
  logic [2:0] decisions;
  logic       status_converged;
  logic [2:0] status_iterations;
  logic       halted_next;
  logic       final_parity_next;

  always_comb begin
    halted_next = halted;
    final_parity_next = final_parity;
    if (state == IDLE) begin
      halted_next = 1'b0;
      final_parity_next = 1'b0;
    end else if (decided && converged) begin
      halted_next = 1'b1;
      final_parity_next = decisions[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions <= 3'd0;
      halted <= 1'b0;
      final_parity <= 1'b0;
      status_converged <= 1'b0;
      status_iterations <= 3'd0;
    end else begin
      halted <= halted_next;
      final_parity <= final_parity_next;
      if (state == IDLE) begin
        decisions <= 3'd0;
      end else if (decided) begin
        decisions <= decisions + 3'd1;
        status_converged <= converged;
        status_iterations <= decisions + 3'd1;
      end
    end
  end

  // load
  assign loading = (state == IDLE || state == LOAD) && load_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= 8'd0;
      max_iter <= 3'd1;
    end else if (loading) begin
      load_count <= load_count + 8'd1;
      if (state == IDLE) begin
        max_iter <= (max_iter_config == 3'd0) ? 3'd1 : max_iter_config;
      end
    end else if (state == IDLE) begin
      load_count <= 8'd0;
    end
  end

  // unload: one posterior a cycle, its hard decision two cycles later
  logic [7:0] unload_count;
  logic [7:0] unload_count_next;
  logic       unload_reading;
  logic       unload_reading_next;
  logic       decision_ready [2];
  logic [6:0] decision_symbol [2];
  logic [11:0] word_low;

  assign unload_reading = state == UNLOAD && !unload_count[7];
  assign unload_count_next = (state == UNLOAD) ? unload_count + {7'd0, unload_reading} : 8'd0;
  assign unload_reading_next = state_next == UNLOAD && !unload_count_next[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_count <= 8'd0;
      decision_ready[0] <= 1'b0;
      decision_ready[1] <= 1'b0;
    end else begin
      unload_count <= unload_count_next;
      decision_ready[0] <= unload_reading;
      decision_ready[1] <= decision_ready[0];
    end
  end

  always_ff @(posedge clk) begin
    decision_symbol[0] <= unload_count[6:0];
    decision_symbol[1] <= decision_symbol[0];
    if (decision_ready[1]) begin
      word_low <= {read_decision, word_low[11:4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid <= 1'b0;
      unload_last <= 1'b0;
      frame_done <= 1'b0;
      unload_data <= 16'd0;
      unload_status <= 4'd0;
    end else begin
      unload_valid <= decision_ready[1] && decision_symbol[1][1:0] == 2'd3;
      unload_last <= decision_ready[1] && decision_symbol[1] == 7'd127;
      frame_done <= decision_ready[1] && decision_symbol[1] == 7'd127;
      if (decision_ready[1] && decision_symbol[1][1:0] == 2'd3) begin
        unload_data <= {read_decision, word_low};
        unload_status <= {status_converged, status_iterations};
      end
    end
  end

  // frame sequence
  logic tokens_live;

  always_comb begin
    tokens_live = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      tokens_live = tokens_live || live[k];
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_valid) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_valid && (load_last || load_count == 8'd255)) begin
          state_next = ITERATE;
        end
      end
      ITERATE: begin
        if (issue_done || halted) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!tokens_live) begin
          state_next = UNLOAD;
        end
      end
      UNLOAD: begin
        if (decision_ready[1] && decision_symbol[1] == 7'd127) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      idle <= 1'b0;
    end else begin
      state <= state_next;
      idle <= state_next == IDLE;
    end
  end

  // Memory pins are driven straight from registers, so each access is decided a cycle ahead from
  // the tokens and the halt flag of the next cycle. A load beat is written in the cycle after it
  // is taken, which is still before the first read of the frame.
  logic post_read_next;
  logic post_write_next;
  logic check_read_next;
  logic check_write_next;

  assign post_read_next = issue || unload_reading_next;
  assign post_write_next = loading || (!odd && token_valid[13] && !(halted_next && token_parity[13] != final_parity_next));
  assign check_read_next = issue;
  assign check_write_next = !odd && token_valid[14] && !(halted_next && token_parity[14] != final_parity_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read <= 4'd0;
      memory_write <= 4'd0;
    end else begin
      memory_read <= {check_read_next, check_read_next, post_read_next, post_read_next} & ~memory_hold;
      memory_write <= {check_write_next, check_write_next, post_write_next, post_write_next} & ~memory_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      post_address <= load_count;
    end else if (state_next == UNLOAD) begin
      post_address <= unload_count_next;
    end else if (odd) begin
      post_address <= issue_variable;
    end else begin
      post_address <= token_variable[13];
    end
    check_address <= odd ? next_index : token_index[14];
  end

  // a check's first posterior read to its last posterior write: edge 0 of the check sat in
  // stage 11 ten cycles before the write of edge 3, so its read was 33 cycles before that write
  logic check_last_write;

  assign check_last_write = live[13] && odd && token_index[13][1:0] == 2'd3;

  assert property (@(posedge clk)
    check_last_write |-> $past(live[11], 10) && $past(token_index[11], 10) == {token_index[13][8:2], 2'd0});

  // registered memory pins against the tokens of their own cycle
  logic post_access;
  logic check_access;

  assign post_access = (live[0] && !odd) || unload_reading || (live[13] && odd);
  assign check_access = (live[0] && !odd) || (live[14] && odd);

  assert property (@(posedge clk) disable iff (!rst_n)
    memory_read == ({{2{live[0] && !odd}}, {2{(live[0] && !odd) || unload_reading}}} & ~$past(memory_hold)));
  assert property (@(posedge clk) disable iff (!rst_n)
    memory_write == ({{2{live[14] && odd}}, {2{$past(loading) || (live[13] && odd)}}} & ~$past(memory_hold)));
  assert property (@(posedge clk) disable iff (!rst_n)
    post_access && !$past(loading) |-> post_address == (state == UNLOAD ? unload_count : odd ? token_variable[13] : token_variable[0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    check_access |-> check_address == (odd ? token_index[14] : token_index[0]));

  // reads see a pending write only when it has been written or is in the bypass register
  function automatic logic early_read();
    logic found;
    found = 1'b0;
    for (int k = 1; k <= 12; k++) begin
      if (live[k] && token_variable[k] == token_variable[0]) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) (live[0] && !odd) |-> !early_read());
  assert property (@(posedge clk) disable iff (!rst_n)
    (live[0] && !odd) |-> (token_bypass[0] == (live[13] && token_variable[13] == token_variable[0])));

endmodule
