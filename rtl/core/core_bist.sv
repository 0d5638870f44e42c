module core_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  select,
  input  logic [63:0] post_lo_data,
  input  logic [31:0] post_hi_data,
  input  logic [63:0] check_lo_data,
  input  logic [31:0] check_hi_data,
  output logic [3:0]  hold,
  output logic [3:0]  done,
  output logic [3:0]  fail,
  output logic        post_lo_enable,
  output logic        post_lo_read,
  output logic        post_lo_write,
  output logic [7:0]  post_lo_address,
  output logic [63:0] post_lo_write_data,
  output logic        post_hi_enable,
  output logic        post_hi_read,
  output logic        post_hi_write,
  output logic [7:0]  post_hi_address,
  output logic [31:0] post_hi_write_data,
  output logic        check_lo_enable,
  output logic        check_lo_read,
  output logic        check_lo_write,
  output logic [8:0]  check_lo_address,
  output logic [63:0] check_lo_write_data,
  output logic        check_hi_enable,
  output logic        check_hi_read,
  output logic        check_hi_write,
  output logic [8:0]  check_hi_address,
  output logic [31:0] check_hi_write_data
);

  // memories chosen at the rise of run
  logic       run_seen;
  logic [3:0] selected;
  logic [3:0] busy;
  logic [3:0] engine_run;
  logic [3:0] engine_done;
  logic [3:0] engine_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      selected <= 4'd0;
    end else begin
      run_seen <= run;
      if (run && !run_seen) begin
        selected <= select;
      end
    end
  end

  assign engine_run = selected & {4{run_seen}};

  // Functional accesses stop from the cycle in which an engine starts. The hold ends one cycle
  // after busy falls because it is registered at the memory pins.
  logic [3:0] engine_run_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_run_seen <= 4'd0;
    end else begin
      engine_run_seen <= engine_run;
    end
  end

  assign hold = busy | (engine_run & ~engine_run_seen);

  march_engine #(
    .DEPTH        (256),
    .ADDRESS_WIDTH(8),
    .WIDTH        (64)
  ) u_post_lo_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (engine_run[0]),
    .busy           (busy[0]),
    .done           (engine_done[0]),
    .fail           (engine_fail[0]),
    .bist_enable    (post_lo_enable),
    .bist_read      (post_lo_read),
    .bist_write     (post_lo_write),
    .bist_address   (post_lo_address),
    .bist_write_data(post_lo_write_data),
    .read_data      (post_lo_data)
  );

  march_engine #(
    .DEPTH        (256),
    .ADDRESS_WIDTH(8),
    .WIDTH        (32)
  ) u_post_hi_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (engine_run[1]),
    .busy           (busy[1]),
    .done           (engine_done[1]),
    .fail           (engine_fail[1]),
    .bist_enable    (post_hi_enable),
    .bist_read      (post_hi_read),
    .bist_write     (post_hi_write),
    .bist_address   (post_hi_address),
    .bist_write_data(post_hi_write_data),
    .read_data      (post_hi_data)
  );

  march_engine #(
    .DEPTH        (512),
    .ADDRESS_WIDTH(9),
    .WIDTH        (64)
  ) u_check_lo_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (engine_run[2]),
    .busy           (busy[2]),
    .done           (engine_done[2]),
    .fail           (engine_fail[2]),
    .bist_enable    (check_lo_enable),
    .bist_read      (check_lo_read),
    .bist_write     (check_lo_write),
    .bist_address   (check_lo_address),
    .bist_write_data(check_lo_write_data),
    .read_data      (check_lo_data)
  );

  march_engine #(
    .DEPTH        (512),
    .ADDRESS_WIDTH(9),
    .WIDTH        (32)
  ) u_check_hi_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (engine_run[3]),
    .busy           (busy[3]),
    .done           (engine_done[3]),
    .fail           (engine_fail[3]),
    .bist_enable    (check_hi_enable),
    .bist_read      (check_hi_read),
    .bist_write     (check_hi_write),
    .bist_address   (check_hi_address),
    .bist_write_data(check_hi_write_data),
    .read_data      (check_hi_data)
  );

  // results of the memories in the last selection only, masked in the cycle an engine starts
  logic [3:0] result_valid;

  assign result_valid = selected & ~(engine_run & ~engine_run_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 4'd0;
      fail <= 4'd0;
    end else begin
      done <= engine_done & result_valid;
      fail <= engine_fail & result_valid;
    end
  end

endmodule
