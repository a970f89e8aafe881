// Macro fault injection

package fc_fault_pkg;

  // fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_128X64 = 1;
  localparam int FAULT_64X64 = 2;
  localparam int FAULT_MASK_128X64 = 3;
  localparam int FAULT_MASK_64X64 = 4;

  // active fault, set by the testbench
  int fault_kind = FAULT_NONE;
  int fault_instance = -1;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // instance numbering, in the order the models register
  int instances_128x64 = 0;
  int instances_64x64 = 0;

  // While identify is set, every read returns the model's kind and number in both halves, so that the testbench
  // can tell which macro a model stands for from a property or bitmap read.
  bit identify = 1'b0;
  localparam logic [19:0] IDENTIFY_128X64 = 20'h1d128;
  localparam logic [19:0] IDENTIFY_64X64 = 20'h1d064;

  // number a 128x64 model
  function automatic int register_128x64();
    register_128x64 = instances_128x64;
    instances_128x64 = instances_128x64 + 1;
  endfunction

  // number a 64x64 model
  function automatic int register_64x64();
    register_64x64 = instances_64x64;
    instances_64x64 = instances_64x64 + 1;
  endfunction

  // apply a stuck-at cell to read data
  function automatic logic [63:0] stuck(int kind, int instance_number, int address, logic [63:0] data);
    stuck = data;
    if (fault_kind == kind && (fault_instance < 0 || fault_instance == instance_number) && fault_address == address) begin
      stuck[fault_bit] = fault_value;
    end
  endfunction

  // apply a stuck-at write-mask bit at every address, because one mask input serves every word
  function automatic logic [63:0] stuck_mask(int kind, int instance_number, logic [63:0] mask);
    stuck_mask = mask;
    if (fault_kind == kind && (fault_instance < 0 || fault_instance == instance_number)) begin
      stuck_mask[fault_bit] = fault_value;
    end
  endfunction

  // write mask of a 128x64 model
  function automatic logic [63:0] mask_128x64(int instance_number, logic [63:0] mask);
    mask_128x64 = stuck_mask(FAULT_MASK_128X64, instance_number, mask);
  endfunction

  // write mask of a 64x64 model
  function automatic logic [63:0] mask_64x64(int instance_number, logic [63:0] mask);
    mask_64x64 = stuck_mask(FAULT_MASK_64X64, instance_number, mask);
  endfunction

  // read data of a 128x64 model
  function automatic logic [63:0] read_128x64(int instance_number, int address, logic [63:0] data);
    read_128x64 = identify ? {2{IDENTIFY_128X64, 12'(instance_number)}}
                           : stuck(FAULT_128X64, instance_number, address, data);
  endfunction

  // read data of a 64x64 model
  function automatic logic [63:0] read_64x64(int instance_number, int address, logic [63:0] data);
    read_64x64 = identify ? {2{IDENTIFY_64X64, 12'(instance_number)}}
                          : stuck(FAULT_64X64, instance_number, address, data);
  endfunction

endpackage
