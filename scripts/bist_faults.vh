  localparam integer NO_FAULT = 0;
  localparam integer STUCK_AT = 1;
  localparam integer COUPLING = 2;

  // faults by macro: 1P 256x64, 256x32, 512x64, 512x32, then 2P 512x32, 256x16
  localparam [53:0] STUCK_ADDRESS = {9'd77, 9'd300, 9'd257, 9'd496, 9'd195, 9'd90};
  localparam [35:0] STUCK_BIT = {6'd5, 6'd12, 6'd30, 6'd61, 6'd9, 6'd37};
  localparam [5:0] STUCK_VALUE = 6'b101010;
  localparam [53:0] AGGRESSOR_ADDRESS = {9'd10, 9'd400, 9'd510, 9'd255, 9'd240, 9'd16};
  localparam [53:0] VICTIM_ADDRESS = {9'd200, 9'd401, 9'd3, 9'd256, 9'd32, 9'd128};
  localparam [35:0] VICTIM_BIT = {6'd15, 6'd0, 6'd31, 6'd40, 6'd17, 6'd3};

  // by memory index, core k memory m at 4k + m, u_in_buf 16, u_reorder 17
  integer fault_kind [0:17];
  reg [8:0] fault_address [0:17];
  reg [5:0] fault_bit [0:17];
  reg fault_value [0:17];
  reg [8:0] fault_aggressor [0:17];
  integer fault_changes [0:17];
  reg memory_found [0:17];
  reg no_faults;
  integer fault_index;

  initial begin
    no_faults = $test$plusargs("no_faults");
    for (fault_index = 0; fault_index < 18; fault_index = fault_index + 1) begin
      fault_kind[fault_index] = NO_FAULT;
      fault_changes[fault_index] = 0;
    end
  end

  // +no_faults arms nothing, for the bad input of the fault runs
  task place_fault(input integer memory, input integer macro, input coupling);
    begin
      if (memory_found[memory] !== 1'b1) begin
        $display("BIST FAIL no fault monitor for memory %0d", memory);
        errors = errors + 1;
      end
      fault_address[memory] = coupling ? VICTIM_ADDRESS[9 * macro +: 9] : STUCK_ADDRESS[9 * macro +: 9];
      fault_bit[memory] = coupling ? VICTIM_BIT[6 * macro +: 6] : STUCK_BIT[6 * macro +: 6];
      fault_value[memory] = STUCK_VALUE[macro];
      fault_aggressor[memory] = AGGRESSOR_ADDRESS[9 * macro +: 9];
      fault_changes[memory] = 0;
      if (!no_faults)
        fault_kind[memory] = coupling ? COUPLING : STUCK_AT;
      if (coupling)
        $display("fault in memory %0d: a write of word %0d inverts word %0d bit %0d", memory,
                 fault_aggressor[memory], fault_address[memory], fault_bit[memory]);
      else
        $display("fault in memory %0d: word %0d bit %0d stuck at %0d", memory, fault_address[memory],
                 fault_bit[memory], fault_value[memory]);
    end
  endtask

  task check_faults;
    begin
      for (fault_index = 0; fault_index < 18; fault_index = fault_index + 1) begin
        if (fault_kind[fault_index] != NO_FAULT && fault_changes[fault_index] == 0) begin
          $display("BIST FAIL the fault in memory %0d never changed its cell", fault_index);
          errors = errors + 1;
        end
        fault_kind[fault_index] = NO_FAULT;
      end
    end
  endtask

  `include "bist_fault_paths.vh"
