module tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_request,
  output logic [17:0] bist_mask,
  output logic        test_logic_reset,
  input  logic        bist_acknowledge,
  input  logic        bist_busy,
  input  logic [17:0] bist_done,
  input  logic [17:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_SELECT = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam logic [31:0] DEVICE_ID = 32'h4005_11D3;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [52:0] data_shift;
  logic [5:0]  data_length;
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        bist_pending;
  logic [52:0] capture_value;
  logic [52:0] shifted;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // the reset state leaves on its own flip-flop, because it crosses into clk
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      test_logic_reset <= 1'b1;
    end else begin
      state <= state_next;
      test_logic_reset <= state_next == TEST_LOGIC_RESET;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0101;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // bist results cross from clk, and are read only while no run is pending or going on
  sync_2ff #(
    .WIDTH(2)
  ) u_bist_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    ({bist_busy, bist_acknowledge}),
    .q    ({busy_sync, acknowledge_sync})
  );

  assign bist_pending = bist_request | acknowledge_sync | busy_sync;

  always_comb begin
    case (instruction)
      IDCODE: begin
        data_length = 6'd32;
        capture_value = {21'd0, DEVICE_ID};
      end
      BIST_SELECT: begin
        data_length = 6'd19;
        capture_value = {35'd0, bist_mask};
      end
      BIST_STATUS: begin
        data_length = 6'd53;
        if (bist_pending) begin
          capture_value = {16'd0, 1'b1, 36'd0};
        end else begin
          capture_value = {bist_cycles, 1'b0, bist_fail, bist_done};
        end
      end
      default: begin
        data_length = 6'd1;
        capture_value = '0;
      end
    endcase
  end

  // data registers share one shift register, with tdi entering at the selected length
  always_comb begin
    shifted = {1'b0, data_shift[52:1]};
    shifted[data_length - 1'b1] = tdi;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shifted;
    end
  end

  // bist request, held until clk acknowledges it
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      bist_mask <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_SELECT && data_shift[18] && |data_shift[17:0]
                 && !bist_pending) begin
      bist_request <= 1'b1;
      bist_mask <= data_shift[17:0];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
