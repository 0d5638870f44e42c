module q_delay_line #(
  parameter int Q_DEPTH = 11,
  parameter int DECISION_DEPTH = 13
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         advance,
  input  logic [111:0] difference,
  input  logic [3:0]   hard_decision,
  output logic [111:0] delayed_difference,
  output logic [3:0]   delayed_decision
);

  logic         slot_clk;
  logic [Q_DEPTH-1:0][111:0] difference_stage;
  logic [DECISION_DEPTH-1:0][3:0] decision_stage;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    difference_stage[0] <= difference;
    decision_stage[0] <= hard_decision;
    for (int k = 1; k < Q_DEPTH; k++) begin
      difference_stage[k] <= difference_stage[k-1];
    end
    for (int k = 1; k < DECISION_DEPTH; k++) begin
      decision_stage[k] <= decision_stage[k-1];
    end
  end

  assign delayed_difference = difference_stage[Q_DEPTH-1];
  assign delayed_decision = decision_stage[DECISION_DEPTH-1];

endmodule
