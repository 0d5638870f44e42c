module ring_node (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            clk_not_ready,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_mark,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_mark,
  output logic [2:0]      request,
  output logic [2:0][6:0] request_address,
  output logic [2:0]      request_write,
  output logic [2:0][7:0] request_data,
  input  logic [2:0]      acknowledge,
  input  logic [2:0][7:0] response_data
);

  localparam int STAGES = 5;
  localparam int PARSE = 1;

  logic       clk_in_reset;
  logic       clk_ready;
  logic [2:0] acknowledge_sync;

  logic [STAGES-1:0][7:0] line_data;
  logic [STAGES-1:0]      line_mark;
  logic [1:0]             warm_up;

  logic [2:0] byte_index;
  logic       hop_zero;
  logic [6:0] address_hold;
  logic       write_hold;
  logic [7:0] data_hold;
  logic       frame_claimed;
  logic [1:0] frame_channel;
  logic [2:0] done;

  logic [STAGES-1:PARSE+1] tag_status;
  logic [STAGES-1:PARSE+1] tag_acted;
  logic [STAGES-1:PARSE+1][1:0] tag_channel;
  logic [STAGES-1:PARSE+2] tag_replace;
  logic                    tag_byte2;

  logic [7:0] parse_data;
  logic       parse_mark;
  logic       frame_byte1;
  logic       frame_byte2;
  logic       frame_byte3;
  logic [2:0] channel_idle;
  logic       channel_free;
  logic [1:0] channel;
  logic       claim_read;
  logic       claim_write;
  logic       claim;
  logic [2:0] done_now;
  logic [1:0] out_channel;
  logic       access_done;
  logic [7:0] out_data;

  // the clk reset state clears to ready, so that the first frame after ring_rst_n is served while clk runs
  sync_2ff u_clk_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (clk_not_ready),
    .q    (clk_in_reset)
  );

  assign clk_ready = !clk_in_reset;

  sync_2ff #(
    .WIDTH(3)
  ) u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // delay line without reset, so that a byte that arrives in the first cycle after ring_rst_n rises is kept
  // while the reset synchronizer still holds the rest of the node
  always_ff @(posedge ring_clk) begin
    line_data <= {line_data[STAGES-2:0], ring_in_data};
    line_mark <= {line_mark[STAGES-2:0], ring_in_mark};
  end

  // frames are parsed two cycles after arrival, once the reset synchronizer has released
  assign parse_data = line_data[PARSE];
  assign parse_mark = line_mark[PARSE];
  assign frame_byte1 = !parse_mark & byte_index == 3'd1 & hop_zero;
  assign frame_byte2 = !parse_mark & byte_index == 3'd2 & hop_zero;
  assign frame_byte3 = !parse_mark & byte_index == 3'd3 & hop_zero;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd4;
      hop_zero <= 1'b0;
    end else if (parse_mark) begin
      byte_index <= 3'd1;
      hop_zero <= parse_data == 8'd0;
    end else if (byte_index != 3'd4) begin
      byte_index <= byte_index + 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!parse_mark && byte_index == 3'd1) begin
      address_hold <= parse_data[6:0];
      write_hold <= parse_data[7];
    end
    if (!parse_mark && byte_index == 3'd2) begin
      data_hold <= parse_data;
    end
  end

  // a read starts at byte 1, because it has no side effect and its data must be back for byte 2.
  // a write starts only once byte 3 shows that the frame is whole.
  // A handshake holds its channel for six ring_clk cycles while clk runs, and claims come at
  // least two cycles apart, so at most two channels are busy at a claim and a third is idle.
  assign channel_idle = ~request & ~acknowledge_sync;
  assign channel_free = |channel_idle;

  always_comb begin
    channel = 2'd0;
    for (int index = 2; index >= 0; index--) begin
      if (channel_idle[index]) begin
        channel = 2'(index);
      end
    end
  end

  assign claim_read = frame_byte1 & !parse_data[7] & clk_ready & channel_free;
  assign claim_write = frame_byte3 & write_hold & clk_ready & channel_free;
  assign claim = claim_read | claim_write;

  // an access takes the lowest idle channel, so that a claim finds one whatever frames came before
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= '0;
      done <= '0;
      frame_claimed <= 1'b0;
      frame_channel <= 2'd0;
    end else begin
      if (!parse_mark && byte_index == 3'd1) begin
        frame_claimed <= claim_read;
        frame_channel <= channel;
      end
      for (int index = 0; index < 3; index++) begin
        if (claim && channel == 2'(index)) begin
          request[index] <= 1'b1;
          done[index] <= 1'b0;
        end else if (request[index] && (acknowledge_sync[index] || !clk_ready)) begin
          request[index] <= 1'b0;
          done[index] <= acknowledge_sync[index];
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (claim && channel == 2'(index)) begin
        request_address[index] <= claim_read ? parse_data[6:0] : address_hold;
        request_write[index] <= claim_write;
        request_data[index] <= data_hold;
      end
    end
  end

  // No access is refused for want of a channel while clk runs. A request or an acknowledge
  // held for four ring_clk cycles, one more than a handshake takes, shows that clk has stopped.
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    ((frame_byte1 && !parse_data[7]) || (frame_byte3 && write_hold)) && clk_ready
    && !(|(request & $past(request) & $past(request, 2) & $past(request, 3)))
    && !(|(acknowledge_sync & $past(acknowledge_sync) & $past(acknowledge_sync, 2) & $past(acknowledge_sync, 3)))
    |-> channel_free);

  // tags of the bytes that leave changed
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tag_status <= '0;
      tag_acted <= '0;
      tag_channel <= '0;
      tag_replace <= '0;
      tag_byte2 <= 1'b0;
    end else begin
      tag_status <= {tag_status[STAGES-2:PARSE+1], frame_byte3};
      tag_acted <= {tag_acted[STAGES-2:PARSE+1], write_hold ? claim_write : frame_claimed};
      tag_channel <= {tag_channel[STAGES-2:PARSE+1], write_hold ? channel : frame_channel};
      tag_byte2 <= frame_byte2;
      tag_replace <= {tag_replace[STAGES-2:PARSE+2], tag_byte2 & frame_byte3 & !write_hold & frame_claimed};
    end
  end

  // output stage, silent for the bytes that were in the line during the reset
  assign done_now = done | (request & acknowledge_sync);
  assign out_channel = tag_channel[STAGES-1];
  assign access_done = tag_acted[STAGES-1] & done_now[out_channel];

  always_comb begin
    out_data = line_data[STAGES-1];
    if (line_mark[STAGES-1]) begin
      out_data = line_data[STAGES-1] - 1'b1;
    end else if (tag_replace[STAGES-1] && access_done) begin
      out_data = response_data[out_channel];
    end else if (tag_status[STAGES-1]) begin
      out_data[0] = access_done;
      out_data[1] = !access_done;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warm_up <= '0;
      ring_out_data <= '0;
      ring_out_mark <= 1'b0;
    end else if (warm_up != 2'd3) begin
      warm_up <= warm_up + 1'b1;
    end else begin
      ring_out_data <= out_data;
      ring_out_mark <= line_mark[STAGES-1];
    end
  end

endmodule
