// Partition pin band registers

module fc_spine_transport (
  input  logic              clk,
  input  logic              reset,

  // lanes from the crossbar
  input  logic [1:0]        lane_valid_in,
  input  logic [1:0][43:0]  lane_data_in,
  output logic [1:0]        lane_valid,
  output logic [43:0]       lane0_data,
  output logic [43:0]       lane1_data,
  input  logic [1:0]        lane_credit,
  output logic [1:0]        lane_credit_out,
  input  logic [7:0]        write_done,
  output logic [7:0]        write_done_out,
  input  logic              idle,
  output logic              idle_out,

  // queue link
  input  logic              queue_valid,
  input  logic [63:0]       queue_data,
  output logic              queue_valid_out,
  output logic [51:0]       queue_data_out,
  input  logic              queue_credit_in,
  output logic              queue_credit,

  // control from the sequencer
  input  logic              iteration_start_in,
  output logic              iteration_start,
  input  logic              scan_busy,
  output logic              scan_busy_out,
  input  logic              maint_valid_in,
  input  logic [1:0]        maint_op_in,
  input  logic [3:0]        maint_target_in,
  input  logic [7:0]        maint_address_in,
  input  logic [31:0]       maint_wdata_in,
  output logic              maint_valid,
  output logic [1:0]        maint_op,
  output logic [3:0]        maint_target,
  output logic [7:0]        maint_address,
  output logic [31:0]       maint_wdata,
  input  logic              maint_done,
  input  logic [31:0]       maint_rdata,
  output logic              maint_done_out,
  output logic [31:0]       maint_rdata_out,

  // memory BIST
  input  logic              mbist_command_valid_in,
  input  logic [7:0]        mbist_command_in,
  output logic              mbist_command_valid,
  output logic [7:0]        mbist_command,
  input  logic              mbist_element_done,
  input  logic [10:0]       mbist_fail,
  output logic              mbist_element_done_out,
  output logic [10:0]       mbist_fail_out
);

  // Drive the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= lane_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid_in[0]) begin
      lane0_data <= lane_data_in[0];
    end
    if (lane_valid_in[1]) begin
      lane1_data <= lane_data_in[1];
    end
  end

  // Receive credits, write pulses and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_credit_out <= 2'b00;
      write_done_out <= 8'd0;
      idle_out <= 1'b0;
      scan_busy_out <= 1'b0;
      queue_valid_out <= 1'b0;
      queue_credit <= 1'b0;
      maint_done_out <= 1'b0;
      mbist_element_done_out <= 1'b0;
      mbist_fail_out <= 11'd0;
    end else begin
      lane_credit_out <= lane_credit;
      write_done_out <= write_done;
      idle_out <= idle;
      scan_busy_out <= scan_busy;
      queue_valid_out <= queue_valid;
      queue_credit <= queue_credit_in;
      maint_done_out <= maint_done;
      mbist_element_done_out <= mbist_element_done;
      mbist_fail_out <= mbist_fail;
    end
  end

  // Carry the queue words and read data
  // Only valid, last and vertex[10:0] of each slot are carried, because the
  // partition leaves the other bits zero and the north buffer writes the
  // partition index.
  always_ff @(posedge clk) begin
    if (queue_valid) begin
      for (int s = 0; s < 4; s++) begin
        queue_data_out[13*s +: 13] <= {queue_data[16*s+14 +: 2], queue_data[16*s +: 11]};
      end
    end
    if (maint_done) begin
      maint_rdata_out <= maint_rdata;
    end
  end

  // Register the control buses at the pin band
  always_ff @(posedge clk) begin
    if (reset) begin
      iteration_start <= 1'b0;
      maint_valid <= 1'b0;
      mbist_command_valid <= 1'b0;
    end else begin
      iteration_start <= iteration_start_in;
      maint_valid <= maint_valid_in;
      mbist_command_valid <= mbist_command_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_valid_in) begin
      maint_op <= maint_op_in;
      maint_target <= maint_target_in;
      maint_address <= maint_address_in;
      maint_wdata <= maint_wdata_in;
    end
    if (mbist_command_valid_in) begin
      mbist_command <= mbist_command_in;
    end
  end

endmodule
