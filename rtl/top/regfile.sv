module regfile (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      request,
  input  logic [2:0][6:0] request_address,
  input  logic [2:0]      request_write,
  input  logic [2:0][7:0] request_data,
  output logic [2:0]      acknowledge,
  output logic [2:0][7:0] response_data,
  output logic            not_ready,
  output logic            input_enable,
  output logic [2:0]      max_iter,
  input  logic [7:0]      status,
  input  logic [7:0]      frames_in,
  input  logic [7:0]      frames_out,
  input  logic [7:0]      frames_dropped,
  input  logic [7:0]      frames_failed,
  input  logic [15:0]     bist_cycles
);

  localparam logic [7:0] BLOCK_ID = 8'h4C;
  localparam logic [7:0] DESIGN_VERSION = 8'h02;

  logic [2:0] request_sync;
  logic [2:0] pending;
  logic [2:0] serve;
  logic [1:0] serve_channel;
  logic [6:0] address;
  logic       write;
  logic [2:0] write_value;
  logic [7:0] read_value;
  logic       dropped_copy;
  logic       discard;
  logic       status_clear;
  logic       frame_discarded;

  sync_2ff #(
    .WIDTH(3)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // one access a cycle, the lowest channel first
  assign pending = request_sync & ~acknowledge;

  always_comb begin
    serve = '0;
    serve_channel = 2'd0;
    for (int index = 2; index >= 0; index--) begin
      if (pending[index]) begin
        serve = 3'(1) << index;
        serve_channel = 2'(index);
      end
    end
  end

  assign address = request_address[serve_channel];
  assign write = request_write[serve_channel];
  assign write_value = request_data[serve_channel][2:0];

  always_comb begin
    case (address)
      7'h00: read_value = BLOCK_ID;
      7'h01: read_value = DESIGN_VERSION;
      7'h02: read_value = {7'd0, input_enable};
      7'h03: read_value = {5'd0, max_iter};
      7'h04: read_value = {frame_discarded, status[6:0]};
      7'h05: read_value = frames_in;
      7'h06: read_value = frames_out;
      7'h07: read_value = frames_dropped;
      7'h08: read_value = frames_failed;
      7'h09: read_value = bist_cycles[7:0];
      7'h0A: read_value = bist_cycles[15:8];
      default: read_value = 8'h00;
    endcase
  end

  // reset state for the ring node, from a register so that the crossing starts at a flip-flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_ready <= 1'b1;
    end else begin
      not_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= '0;
      input_enable <= 1'b1;
      max_iter <= 3'd7;
    end else begin
      acknowledge <= request_sync & (acknowledge | serve);
      if (|serve && write) begin
        if (address == 7'h02) begin
          input_enable <= write_value[0];
        end
        if (address == 7'h03) begin
          max_iter <= write_value == 3'd0 ? 3'd1 : write_value;
        end
      end
    end
  end

  // Each discard steps FRAMES_DROPPED, so its bit 0 toggles once a discard and
  // a copy one cycle late shows the step. A discard wins over a clearing write.
  assign discard = frames_dropped[0] ^ dropped_copy;
  assign status_clear = |serve && write && address == 7'h04;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_copy <= 1'b0;
      frame_discarded <= 1'b0;
    end else begin
      dropped_copy <= frames_dropped[0];
      frame_discarded <= discard || (frame_discarded && !status_clear);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (serve[index]) begin
        response_data[index] <= read_value;
      end
    end
  end

endmodule
