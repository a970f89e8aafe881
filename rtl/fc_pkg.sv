// tomah-fc shared constants

package fc_pkg;

  // cluster shape
  localparam int PARTITIONS = 4;
  localparam int UPDATE_PORTS = 8;
  localparam int BANKS = 8;
  localparam int LANES = 2;
  localparam int MACROS_PER_PARTITION = 11;
  localparam int MACROS = PARTITIONS * MACROS_PER_PARTITION;

  // per-bank pending-update depth, 2 to 8
  localparam int BANK_QUEUE_DEPTH = 2;

  // credit loops between spine and partition, each at least its round trip:
  // 6 cycles from a lane send to the next send on its returned credit, and 9
  // from a queue read to the next read on its returned credit
  localparam int LANE_FIFO_DEPTH = 8;
  localparam int QUEUE_BUFFER_DEPTH = 9;

  // scan chains, set from the first synthesis with 10% headroom
  localparam int PARTITION_SCAN_CHAINS = 13;
  localparam int SPINE_CORE_SCAN_CHAINS = 8;
  localparam int SPINE_FABRIC_SCAN_CHAINS = 1;
  localparam int SPINE_SCAN_CHAINS = SPINE_CORE_SCAN_CHAINS + SPINE_FABRIC_SCAN_CHAINS;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS + SPINE_SCAN_CHAINS;

  // edge update word
  localparam int UPDATE_WIDTH = 48;
  localparam int VALUE_LSB = 0;
  localparam int VERTEX_LSB = 32;
  localparam int OP_BIT = 45;

  // update as carried from spine to partition: {op, vertex[10:0], value}
  localparam int LANE_WIDTH = 44;

  // update operations
  localparam logic OP_MIN = 1'b0;
  localparam logic OP_ADD = 1'b1;

  // queue word: four slots of {valid, last, 1'b0, vertex[12:0]}
  localparam int SLOT_WIDTH = 16;
  localparam int SLOT_VALID = 15;
  localparam int SLOT_LAST = 14;

  // maintenance operations
  localparam logic [1:0] MAINT_READ = 2'd0;
  localparam logic [1:0] MAINT_WRITE = 2'd1;
  localparam logic [1:0] MAINT_FILL = 2'd2;

  // maintenance targets (also the macro index within a partition)
  localparam int TARGET_FRONTIER0 = 8;
  localparam int TARGET_FRONTIER1 = 9;
  localparam int TARGET_QUEUE = 10;

  // march element command bits
  localparam int MBIST_DESCENDING = 0;
  localparam int MBIST_READ = 1;
  localparam int MBIST_READ_INVERTED = 2;
  localparam int MBIST_WRITE = 3;
  localparam int MBIST_WRITE_INVERTED = 4;
  localparam int MBIST_CHECKERBOARD = 5;
  localparam int MBIST_MASKED = 6;
  localparam int MBIST_CLEAR = 7;
  localparam int MBIST_COMMAND_WIDTH = 8;

  // register map, byte offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FILL_VALUE = 12'h00C;
  localparam logic [11:0] REG_INDIRECT_ADDRESS = 12'h010;
  localparam logic [11:0] REG_INDIRECT_DATA = 12'h014;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h018;
  localparam logic [11:0] REG_MBIST_FAIL0 = 12'h01C;
  localparam logic [11:0] REG_MBIST_FAIL1 = 12'h020;

  localparam logic [31:0] CLUSTER_ID = 32'h4643_0100;

endpackage
