package sram_fault_pkg;

  typedef enum int {
    STUCK_AT,
    COUPLING
  } kind_t;

  // A memory is named by its macro and by part of its instance path, so that the same fault
  // lands on the RTL, on a netlist and on the flattened copy that the mutants are built from.
  typedef struct {
    kind_t kind;
    string macro;
    string scope;
    int address;
    int bit_index;
    bit value;
    int aggressor;
  } fault_t;

  fault_t faults [$];
  int placed [$];
  int changes [$];
  int generation = 0;

  function automatic void stuck_at(string macro, string scope, int address, int bit_index, bit value);
    faults.push_back('{STUCK_AT, macro, scope, address, bit_index, value, 0});
    placed.push_back(0);
    changes.push_back(0);
    generation++;
  endfunction

  // every write to the aggressor word inverts one bit of the victim word
  function automatic void coupling(string macro, string scope, int aggressor, int victim, int bit_index);
    faults.push_back('{COUPLING, macro, scope, victim, bit_index, 1'b0, aggressor});
    placed.push_back(0);
    changes.push_back(0);
    generation++;
  endfunction

  function automatic void clear();
    faults.delete();
    placed.delete();
    changes.delete();
    generation++;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (part.len() == 0 || text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int claim(string path, int ports, int width, int address_width);
    string macro = $sformatf("RM_IHPSG13_%0dP_%0dx%0d_c2_bm_bist", ports, 2 ** address_width, width);
    int index = -1;
    foreach (faults[i]) begin
      if (faults[i].macro == macro && contains(path, faults[i].scope)) begin
        if (index >= 0)
          $error("two faults in %s", path);
        index = i;
        placed[i]++;
      end
    end
    return index;
  endfunction

  function automatic string describe(int index);
    fault_t fault = faults[index];
    string memory = (fault.scope.len() > 0) ? {fault.macro, " in ", fault.scope} : fault.macro;
    if (fault.kind == STUCK_AT)
      return $sformatf("%s, word %0d bit %0d stuck at %0d", memory, fault.address, fault.bit_index, fault.value);
    return $sformatf("%s, write of word %0d inverting word %0d bit %0d", memory, fault.aggressor, fault.address,
                     fault.bit_index);
  endfunction

endpackage
