// Cluster partition

module fc_partition
  import fc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_in,
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             mbist_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                       lane_valid,
  input  logic [LANE_WIDTH-1:0]            lane0_data,
  input  logic [LANE_WIDTH-1:0]            lane1_data,
  output logic [1:0]                       lane_credit,
  output logic [BANKS-1:0]                 write_done,
  output logic                             idle,
  output logic                             queue_valid,
  output logic [63:0]                      queue_data,
  input  logic                             queue_credit,
  input  logic                             iteration_start,
  output logic                             scan_busy,
  input  logic                             maint_valid,
  input  logic [1:0]                       maint_op,
  input  logic [3:0]                       maint_target,
  input  logic [7:0]                       maint_address,
  input  logic [31:0]                      maint_wdata,
  output logic                             maint_done,
  output logic [31:0]                      maint_rdata,
  input  logic                             mbist_command_valid,
  input  logic [MBIST_COMMAND_WIDTH-1:0]   mbist_command,
  output logic                             mbist_element_done,
  output logic [MACROS_PER_PARTITION-1:0]  mbist_fail
);

  localparam int QUEUE_MACRO = TARGET_QUEUE;

  // pin registers
  logic                            reset;
  logic                            mbist_mode_pin;
  logic                            queue_credit_pin;
  logic                            iteration_start_pin;
  logic                            maint_valid_pin;
  logic [1:0]                      maint_op_pin;
  logic [3:0]                      maint_target_pin;
  logic [7:0]                      maint_address_pin;
  logic [31:0]                     maint_wdata_pin;
  logic                            mbist_command_valid_pin;
  logic [MBIST_COMMAND_WIDTH-1:0]  mbist_command_pin;

  // update path
  logic                            lane0_head_valid;
  logic [LANE_WIDTH-1:0]           lane0_head_data;
  logic                            lane0_pop;
  logic                            lane0_busy;
  logic                            lane1_head_valid;
  logic [LANE_WIDTH-1:0]           lane1_head_data;
  logic                            lane1_pop;
  logic                            lane1_busy;
  logic [BANKS-1:0]                bank_room_two;
  logic [BANKS-1:0]                push_lane0;
  logic [BANKS-1:0]                push_lane1;
  logic [BANKS-1:0]                bank_write_done;
  logic [BANKS-1:0]                bank_set_valid;
  logic [BANKS-1:0][3:0]           bank_set_word;
  logic [BANKS-1:0][3:0]           bank_set_bit;
  logic [BANKS-1:0]                bank_busy;
  logic [BANKS-1:0][63:0]          bank_read_data;

  // frontier and queue
  logic                            current_region;
  logic [1:0]                      frontier_busy;
  logic [1:0][63:0]                frontier_scan_data;
  logic [1:0][63:0]                frontier_read_data;
  logic [1:0]                      frontier_word_valid;
  logic [1:0]                      scanner_read;
  logic [3:0]                      scanner_word;
  logic                            scanner_busy;
  logic                            word_valid;
  logic [63:0]                     word_data;
  logic [4:0]                      word_index;
  logic                            word_ready;
  logic                            queue_room;
  logic                            queue_write;
  logic [63:0]                     queue_write_data;
  logic                            queue_write_end;
  logic                            link_valid;
  logic [63:0]                     queue_read_data;

  // maintenance
  logic                            maint_busy;
  logic                            maint_finished;
  logic [31:0]                     maint_value;
  logic                            maint_bank_select;
  logic                            maint_frontier_select;
  logic [BANKS-1:0]                maint_bank_read;
  logic [BANKS-1:0]                maint_bank_write;
  logic [1:0]                      maint_frontier_read;
  logic [1:0]                      maint_frontier_write;
  logic [6:0]                      maint_macro_address;
  logic [63:0]                     maint_write_data;
  logic [63:0]                     maint_write_mask;
  logic [4:0]                      maint_frontier_word;
  logic [1:0]                      maint_set_valid;
  logic                            maint_clear_valid;

  // memory BIST
  logic [MACROS_PER_PARTITION-1:0]        engine_read;
  logic [MACROS_PER_PARTITION-1:0]        engine_write;
  logic [6:0]                             engine_address;
  logic [63:0]                            engine_write_data;
  logic [63:0]                            engine_write_mask;
  logic [MACROS_PER_PARTITION-1:0][63:0]  engine_read_data;
  logic                                   engine_element_done;
  logic [MACROS_PER_PARTITION-1:0]        engine_fail;

  // alternate ports
  logic [MACROS_PER_PARTITION-1:0] alt_select;
  logic [MACROS_PER_PARTITION-1:0] alt_read;
  logic [MACROS_PER_PARTITION-1:0] alt_write;
  logic [6:0]                      alt_address;
  logic [63:0]                     alt_write_data;
  logic [63:0]                     alt_write_mask;

  // Register the reset and the control inputs at the pins
  // scan_en is left unregistered: it is the shift enable of the chains and the
  // clock gates, not a functional input.
  always_ff @(posedge clk) begin
    reset <= reset_in;
    mbist_mode_pin <= mbist_mode;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_credit_pin <= 1'b0;
      iteration_start_pin <= 1'b0;
      maint_valid_pin <= 1'b0;
      mbist_command_valid_pin <= 1'b0;
    end else begin
      queue_credit_pin <= queue_credit;
      iteration_start_pin <= iteration_start;
      maint_valid_pin <= maint_valid;
      mbist_command_valid_pin <= mbist_command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_valid) begin
      maint_op_pin <= maint_op;
      maint_target_pin <= maint_target;
      maint_address_pin <= maint_address;
      maint_wdata_pin <= maint_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_command_valid) begin
      mbist_command_pin <= mbist_command;
    end
  end

  // Take updates into the lane FIFOs
  // Each FIFO's head register is the pin register of its lane.
  fc_lane_fifo u_lane0 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (lane_valid[0]),
    .in_data   (lane0_data),
    .out_valid (lane0_head_valid),
    .out_data  (lane0_head_data),
    .out_ready (lane0_pop),
    .credit    (lane_credit[0]),
    .busy      (lane0_busy)
  );

  fc_lane_fifo u_lane1 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (lane_valid[1]),
    .in_data   (lane1_data),
    .out_valid (lane1_head_valid),
    .out_data  (lane1_head_data),
    .out_ready (lane1_pop),
    .credit    (lane_credit[1]),
    .busy      (lane1_busy)
  );

  // Steer the lane heads into the bank queues
  fc_scatter u_scatter (
    .clk           (clk),
    .reset         (reset),
    .lane0_valid   (lane0_head_valid),
    .lane0_bank    (lane0_head_data[VERTEX_LSB+2:VERTEX_LSB]),
    .lane1_valid   (lane1_head_valid),
    .lane1_bank    (lane1_head_data[VERTEX_LSB+2:VERTEX_LSB]),
    .bank_room_two (bank_room_two),
    .lane0_pop     (lane0_pop),
    .lane1_pop     (lane1_pop),
    .push_lane0    (push_lane0),
    .push_lane1    (push_lane1)
  );

  // Apply updates in the property banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fc_bank u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .push_valid        ({push_lane1[b], push_lane0[b]}),
      .push_data0        (lane0_head_data),
      .push_data1        (lane1_head_data),
      .room_two          (bank_room_two[b]),
      .write_done        (bank_write_done[b]),
      .set_valid         (bank_set_valid[b]),
      .set_word          (bank_set_word[b]),
      .set_bit           (bank_set_bit[b]),
      .busy              (bank_busy[b]),
      .alt_select        (alt_select[b]),
      .alt_read          (alt_read[b]),
      .alt_read_address  (alt_address),
      .alt_write         (alt_write[b]),
      .alt_write_address (alt_address),
      .alt_write_data    (alt_write_data),
      .alt_write_mask    (alt_write_mask),
      .read_data         (bank_read_data[b])
    );
  end

  // Swap the regions at each iteration start
  always_ff @(posedge clk) begin
    if (reset) begin
      current_region <= 1'b0;
    end else if (iteration_start_pin) begin
      current_region <= !current_region;
    end
  end

  // Keep the frontier bitmaps
  for (genvar f = 0; f < 2; f++) begin : g_frontier
    fc_frontier u_frontier (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .set_valid         (bank_set_valid[4*f +: 4]),
      .set_word          (bank_set_word[4*f +: 4]),
      .set_bit           (bank_set_bit[4*f +: 4]),
      .current_region    (current_region),
      .iteration_start   (iteration_start_pin),
      .scan_read         (scanner_read[f]),
      .scan_word         (scanner_word),
      .scan_data         (frontier_scan_data[f]),
      .alt_select        (alt_select[TARGET_FRONTIER0 + f]),
      .alt_read          (alt_read[TARGET_FRONTIER0 + f]),
      .alt_read_address  (alt_address[5:0]),
      .alt_write         (alt_write[TARGET_FRONTIER0 + f]),
      .alt_write_address (alt_address[5:0]),
      .alt_write_data    (alt_write_data),
      .alt_write_mask    (alt_write_mask),
      .read_data         (frontier_read_data[f]),
      .maint_word        (maint_frontier_word),
      .maint_word_valid  (frontier_word_valid[f]),
      .set_word_valid    (maint_set_valid[f]),
      .clear_all_valid   (maint_clear_valid),
      .busy              (frontier_busy[f])
    );
  end

  // Scan the current region
  fc_scanner u_scanner (
    .clk            (clk),
    .reset          (reset),
    .start          (iteration_start_pin),
    .frontier_read  (scanner_read),
    .frontier_word  (scanner_word),
    .frontier_data0 (frontier_scan_data[0]),
    .frontier_data1 (frontier_scan_data[1]),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_index     (word_index),
    .word_ready     (word_ready),
    .last_written   (queue_write && queue_write_end),
    .busy           (scanner_busy)
  );

  // Compact set bits into queue words
  fc_compactor u_compactor (
    .clk              (clk),
    .reset            (reset),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .word_ready       (word_ready),
    .room             (queue_room),
    .queue_write      (queue_write),
    .queue_write_data (queue_write_data),
    .queue_write_end  (queue_write_end)
  );

  // Stream queue words to the spine
  fc_queue u_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .write             (queue_write),
    .write_data        (queue_write_data),
    .room              (queue_room),
    .link_credit       (queue_credit_pin),
    .link_valid        (link_valid),
    .read_data         (queue_read_data),
    .alt_select        (alt_select[QUEUE_MACRO]),
    .alt_read          (alt_read[QUEUE_MACRO]),
    .alt_read_address  (alt_address[5:0]),
    .alt_write         (alt_write[QUEUE_MACRO]),
    .alt_write_address (alt_address[5:0]),
    .alt_write_data    (alt_write_data),
    .alt_write_mask    (alt_write_mask)
  );

  // Serve maintenance accesses
  fc_partition_maint u_maint (
    .clk                  (clk),
    .reset                (reset),
    .request_valid        (maint_valid_pin),
    .request_op           (maint_op_pin),
    .request_target       (maint_target_pin),
    .request_address      (maint_address_pin),
    .request_data         (maint_wdata_pin),
    .done                 (maint_finished),
    .read_value           (maint_value),
    .busy                 (maint_busy),
    .bank_select          (maint_bank_select),
    .frontier_select      (maint_frontier_select),
    .bank_read            (maint_bank_read),
    .bank_write           (maint_bank_write),
    .frontier_read        (maint_frontier_read),
    .frontier_write       (maint_frontier_write),
    .address              (maint_macro_address),
    .write_data           (maint_write_data),
    .write_mask           (maint_write_mask),
    .bank_read_data       (bank_read_data),
    .frontier_read_data   (frontier_read_data),
    .frontier_word        (maint_frontier_word),
    .frontier_word_valid  (frontier_word_valid),
    .frontier_set_valid   (maint_set_valid),
    .frontier_clear_valid (maint_clear_valid)
  );

  // Run march elements on all eleven macros
  assign engine_read_data = {queue_read_data, frontier_read_data, bank_read_data};

  fc_mbist_engine u_mbist (
    .clk           (clk),
    .reset         (reset),
    .mbist_mode    (mbist_mode_pin),
    .command_valid (mbist_command_valid_pin),
    .command       (mbist_command_pin),
    .macro_read    (engine_read),
    .macro_write   (engine_write),
    .address       (engine_address),
    .write_data    (engine_write_data),
    .write_mask    (engine_write_mask),
    .read_data     (engine_read_data),
    .element_done  (engine_element_done),
    .fail          (engine_fail)
  );

  // Select the source of the alternate ports
  // Maintenance switches only the macros it uses, so a property access can run
  // while the scanner and the queue keep their own ports.
  assign alt_select = {MACROS_PER_PARTITION{mbist_mode_pin}}
                    | {1'b0, {2{maint_frontier_select}}, {BANKS{maint_bank_select}}};
  assign alt_read = mbist_mode_pin ? engine_read : {1'b0, maint_frontier_read, maint_bank_read};
  assign alt_write = mbist_mode_pin ? engine_write : {1'b0, maint_frontier_write, maint_bank_write};
  assign alt_address = mbist_mode_pin ? engine_address : maint_macro_address;
  assign alt_write_data = mbist_mode_pin ? engine_write_data : maint_write_data;
  assign alt_write_mask = mbist_mode_pin ? engine_write_mask : maint_write_mask;

  // Drive the outputs from flops
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_done <= '0;
      idle <= 1'b0;
      queue_valid <= 1'b0;
      scan_busy <= 1'b0;
      maint_done <= 1'b0;
      mbist_element_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      write_done <= bank_write_done;
      idle <= !(lane0_busy || lane1_busy || |bank_busy || |frontier_busy || maint_busy || maint_valid_pin);
      queue_valid <= link_valid;
      scan_busy <= iteration_start_pin || scanner_busy;
      maint_done <= maint_finished;
      mbist_element_done <= engine_element_done;
      mbist_fail <= engine_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      queue_data <= queue_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_finished) begin
      maint_rdata <= maint_value;
    end
  end

endmodule
