// Models of the kit's memories for the testbenches. Each wraps the kit's own behavioural core,
// unchanged, and adds the stuck-at and coupling faults that the bench places through
// sram_fault_pkg. With no fault placed a model behaves as the kit's.

module sram_fault_model_1p #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [ADDRESS_WIDTH-1:0]   A_ADDR,
  input  logic [WIDTH-1:0]           A_DIN,
  input  logic                       A_DLY,
  output logic [WIDTH-1:0]           A_DOUT,
  input  logic [WIDTH-1:0]           A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [ADDRESS_WIDTH-1:0]   A_BIST_ADDR,
  input  logic [WIDTH-1:0]           A_BIST_DIN,
  input  logic [WIDTH-1:0]           A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(ADDRESS_WIDTH)
  ) core (.*);

  string path;
  int generation = -1;
  int index = -1;

  initial
    path = $sformatf("%m");

  // The faults act at the falling edge, where the pins already show the access of the next rising
  // edge, so a coupling fault inverts its victim half a cycle before the aggressor write is clocked.
  // With one access a cycle no read falls in between.
  always @(negedge core.CLK_MUX) begin
    if (generation != sram_fault_pkg::generation) begin
      generation = sram_fault_pkg::generation;
      index = sram_fault_pkg::claim(path, 1, WIDTH, ADDRESS_WIDTH);
    end

    if (index >= 0) begin
      automatic sram_fault_pkg::fault_t fault = sram_fault_pkg::faults[index];
      automatic bit aggressor_written = core.MEN_MUX && core.WEN_MUX &&
                                        core.ADDR_MUX == ADDRESS_WIDTH'(fault.aggressor);
      automatic logic stored = core.memory[fault.address][fault.bit_index];
      if (fault.kind == sram_fault_pkg::STUCK_AT && stored != fault.value) begin
        core.memory[fault.address][fault.bit_index] = fault.value;
        sram_fault_pkg::changes[index]++;
      end
      if (fault.kind == sram_fault_pkg::COUPLING && aggressor_written) begin
        core.memory[fault.address][fault.bit_index] = !stored;
        sram_fault_pkg::changes[index]++;
      end
    end
  end

endmodule

module sram_fault_model_2p #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [ADDRESS_WIDTH-1:0]   A_ADDR,
  input  logic [WIDTH-1:0]           A_DIN,
  input  logic                       A_DLY,
  output logic [WIDTH-1:0]           A_DOUT,
  input  logic [WIDTH-1:0]           A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [ADDRESS_WIDTH-1:0]   A_BIST_ADDR,
  input  logic [WIDTH-1:0]           A_BIST_DIN,
  input  logic [WIDTH-1:0]           A_BIST_BM,
  input  logic                       B_CLK,
  input  logic                       B_MEN,
  input  logic                       B_WEN,
  input  logic                       B_REN,
  input  logic [ADDRESS_WIDTH-1:0]   B_ADDR,
  input  logic [WIDTH-1:0]           B_DIN,
  input  logic                       B_DLY,
  output logic [WIDTH-1:0]           B_DOUT,
  input  logic [WIDTH-1:0]           B_BM,
  input  logic                       B_BIST_CLK,
  input  logic                       B_BIST_EN,
  input  logic                       B_BIST_MEN,
  input  logic                       B_BIST_WEN,
  input  logic                       B_BIST_REN,
  input  logic [ADDRESS_WIDTH-1:0]   B_BIST_ADDR,
  input  logic [WIDTH-1:0]           B_BIST_DIN,
  input  logic [WIDTH-1:0]           B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(ADDRESS_WIDTH)
  ) core (.*);

  string path;
  int generation = -1;
  int index = -1;

  initial
    path = $sformatf("%m");

  // faults at the falling edge, as in the single-port model
  always @(negedge core.A_CLK_MUX) begin
    if (generation != sram_fault_pkg::generation) begin
      generation = sram_fault_pkg::generation;
      index = sram_fault_pkg::claim(path, 2, WIDTH, ADDRESS_WIDTH);
    end

    if (index >= 0) begin
      automatic sram_fault_pkg::fault_t fault = sram_fault_pkg::faults[index];
      automatic logic [ADDRESS_WIDTH-1:0] aggressor = ADDRESS_WIDTH'(fault.aggressor);
      automatic bit aggressor_written = (core.A_MEN_MUX && core.A_WEN_MUX && core.A_ADDR_MUX == aggressor) ||
                                        (core.B_MEN_MUX && core.B_WEN_MUX && core.B_ADDR_MUX == aggressor);
      automatic logic stored = core.mem_arr[fault.address][fault.bit_index];
      if (fault.kind == sram_fault_pkg::STUCK_AT && stored != fault.value) begin
        core.mem_arr[fault.address][fault.bit_index] = fault.value;
        sram_fault_pkg::changes[index]++;
      end
      if (fault.kind == sram_fault_pkg::COUPLING && aggressor_written) begin
        core.mem_arr[fault.address][fault.bit_index] = !stored;
        sram_fault_pkg::changes[index]++;
      end
    end
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [7:0]                 A_ADDR,
  input  logic [63:0]                A_DIN,
  input  logic                       A_DLY,
  output logic [63:0]                A_DOUT,
  input  logic [63:0]                A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [7:0]                 A_BIST_ADDR,
  input  logic [63:0]                A_BIST_DIN,
  input  logic [63:0]                A_BIST_BM
);

  sram_fault_model_1p #(
    .WIDTH        (64),
    .ADDRESS_WIDTH(8)
  ) model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [7:0]                 A_ADDR,
  input  logic [31:0]                A_DIN,
  input  logic                       A_DLY,
  output logic [31:0]                A_DOUT,
  input  logic [31:0]                A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [7:0]                 A_BIST_ADDR,
  input  logic [31:0]                A_BIST_DIN,
  input  logic [31:0]                A_BIST_BM
);

  sram_fault_model_1p #(
    .WIDTH        (32),
    .ADDRESS_WIDTH(8)
  ) model (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [8:0]                 A_ADDR,
  input  logic [63:0]                A_DIN,
  input  logic                       A_DLY,
  output logic [63:0]                A_DOUT,
  input  logic [63:0]                A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [8:0]                 A_BIST_ADDR,
  input  logic [63:0]                A_BIST_DIN,
  input  logic [63:0]                A_BIST_BM
);

  sram_fault_model_1p #(
    .WIDTH        (64),
    .ADDRESS_WIDTH(9)
  ) model (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [8:0]                 A_ADDR,
  input  logic [31:0]                A_DIN,
  input  logic                       A_DLY,
  output logic [31:0]                A_DOUT,
  input  logic [31:0]                A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [8:0]                 A_BIST_ADDR,
  input  logic [31:0]                A_BIST_DIN,
  input  logic [31:0]                A_BIST_BM
);

  sram_fault_model_1p #(
    .WIDTH        (32),
    .ADDRESS_WIDTH(9)
  ) model (.*);

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [8:0]                 A_ADDR,
  input  logic [31:0]                A_DIN,
  input  logic                       A_DLY,
  output logic [31:0]                A_DOUT,
  input  logic [31:0]                A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [8:0]                 A_BIST_ADDR,
  input  logic [31:0]                A_BIST_DIN,
  input  logic [31:0]                A_BIST_BM,
  input  logic                       B_CLK,
  input  logic                       B_MEN,
  input  logic                       B_WEN,
  input  logic                       B_REN,
  input  logic [8:0]                 B_ADDR,
  input  logic [31:0]                B_DIN,
  input  logic                       B_DLY,
  output logic [31:0]                B_DOUT,
  input  logic [31:0]                B_BM,
  input  logic                       B_BIST_CLK,
  input  logic                       B_BIST_EN,
  input  logic                       B_BIST_MEN,
  input  logic                       B_BIST_WEN,
  input  logic                       B_BIST_REN,
  input  logic [8:0]                 B_BIST_ADDR,
  input  logic [31:0]                B_BIST_DIN,
  input  logic [31:0]                B_BIST_BM
);

  sram_fault_model_2p #(
    .WIDTH        (32),
    .ADDRESS_WIDTH(9)
  ) model (.*);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic                       A_CLK,
  input  logic                       A_MEN,
  input  logic                       A_WEN,
  input  logic                       A_REN,
  input  logic [7:0]                 A_ADDR,
  input  logic [15:0]                A_DIN,
  input  logic                       A_DLY,
  output logic [15:0]                A_DOUT,
  input  logic [15:0]                A_BM,
  input  logic                       A_BIST_CLK,
  input  logic                       A_BIST_EN,
  input  logic                       A_BIST_MEN,
  input  logic                       A_BIST_WEN,
  input  logic                       A_BIST_REN,
  input  logic [7:0]                 A_BIST_ADDR,
  input  logic [15:0]                A_BIST_DIN,
  input  logic [15:0]                A_BIST_BM,
  input  logic                       B_CLK,
  input  logic                       B_MEN,
  input  logic                       B_WEN,
  input  logic                       B_REN,
  input  logic [7:0]                 B_ADDR,
  input  logic [15:0]                B_DIN,
  input  logic                       B_DLY,
  output logic [15:0]                B_DOUT,
  input  logic [15:0]                B_BM,
  input  logic                       B_BIST_CLK,
  input  logic                       B_BIST_EN,
  input  logic                       B_BIST_MEN,
  input  logic                       B_BIST_WEN,
  input  logic                       B_BIST_REN,
  input  logic [7:0]                 B_BIST_ADDR,
  input  logic [15:0]                B_BIST_DIN,
  input  logic [15:0]                B_BIST_BM
);

  sram_fault_model_2p #(
    .WIDTH        (16),
    .ADDRESS_WIDTH(8)
  ) model (.*);

endmodule
