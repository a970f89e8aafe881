// tomah-fc cluster top

module tomah_fc
  import fc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        edge_update0_valid,
  output logic        edge_update0_ready,
  input  logic [47:0] edge_update0_data,
  input  logic        edge_update1_valid,
  output logic        edge_update1_ready,
  input  logic [47:0] edge_update1_data,
  input  logic        edge_update2_valid,
  output logic        edge_update2_ready,
  input  logic [47:0] edge_update2_data,
  input  logic        edge_update3_valid,
  output logic        edge_update3_ready,
  input  logic [47:0] edge_update3_data,
  input  logic        edge_update4_valid,
  output logic        edge_update4_ready,
  input  logic [47:0] edge_update4_data,
  input  logic        edge_update5_valid,
  output logic        edge_update5_ready,
  input  logic [47:0] edge_update5_data,
  input  logic        edge_update6_valid,
  output logic        edge_update6_ready,
  input  logic [47:0] edge_update6_data,
  input  logic        edge_update7_valid,
  output logic        edge_update7_ready,
  input  logic [47:0] edge_update7_data,
  output logic        edge_queue0_valid,
  input  logic        edge_queue0_ready,
  output logic [63:0] edge_queue0_data,
  output logic        edge_queue1_valid,
  input  logic        edge_queue1_ready,
  output logic [63:0] edge_queue1_data,
  output logic        edge_queue2_valid,
  input  logic        edge_queue2_ready,
  output logic [63:0] edge_queue2_data,
  output logic        edge_queue3_valid,
  input  logic        edge_queue3_ready,
  output logic [63:0] edge_queue3_data,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int SPINE_SCAN_BASE = PARTITIONS * PARTITION_SCAN_CHAINS;

  logic [7:0]       edge_update_valid;
  logic [7:0]       edge_update_ready;
  logic [7:0][47:0] edge_update_data;
  logic [3:0]       edge_queue_valid;
  logic [3:0]       edge_queue_ready;
  logic [3:0][63:0] edge_queue_data;

  logic [3:0]             partition_reset;
  logic [3:0][1:0]        lane_valid;
  logic [3:0][43:0]       lane0_data;
  logic [3:0][43:0]       lane1_data;
  logic [3:0][1:0]        lane_credit;
  logic [3:0][7:0]        write_done;
  logic [3:0]             idle;
  logic [3:0]             queue_valid;
  logic [3:0][63:0]       queue_data;
  logic [3:0]             queue_credit;
  logic [3:0]             iteration_start;
  logic [3:0]             scan_busy;
  logic [3:0]             maint_valid;
  logic [3:0][1:0]        maint_op;
  logic [3:0][3:0]        maint_target;
  logic [3:0][7:0]        maint_address;
  logic [3:0][31:0]       maint_wdata;
  logic [3:0]             maint_done;
  logic [3:0][31:0]       maint_rdata;
  logic [3:0]             mbist_command_valid;
  logic [3:0][7:0]        mbist_command;
  logic [3:0]             mbist_element_done;
  logic [3:0][10:0]       mbist_fail_bits;

  // Gather the edge ports
  assign edge_update_valid[0] = edge_update0_valid;
  assign edge_update_data[0] = edge_update0_data;
  assign edge_update0_ready = edge_update_ready[0];
  assign edge_update_valid[1] = edge_update1_valid;
  assign edge_update_data[1] = edge_update1_data;
  assign edge_update1_ready = edge_update_ready[1];
  assign edge_update_valid[2] = edge_update2_valid;
  assign edge_update_data[2] = edge_update2_data;
  assign edge_update2_ready = edge_update_ready[2];
  assign edge_update_valid[3] = edge_update3_valid;
  assign edge_update_data[3] = edge_update3_data;
  assign edge_update3_ready = edge_update_ready[3];
  assign edge_update_valid[4] = edge_update4_valid;
  assign edge_update_data[4] = edge_update4_data;
  assign edge_update4_ready = edge_update_ready[4];
  assign edge_update_valid[5] = edge_update5_valid;
  assign edge_update_data[5] = edge_update5_data;
  assign edge_update5_ready = edge_update_ready[5];
  assign edge_update_valid[6] = edge_update6_valid;
  assign edge_update_data[6] = edge_update6_data;
  assign edge_update6_ready = edge_update_ready[6];
  assign edge_update_valid[7] = edge_update7_valid;
  assign edge_update_data[7] = edge_update7_data;
  assign edge_update7_ready = edge_update_ready[7];

  assign edge_queue0_valid = edge_queue_valid[0];
  assign edge_queue0_data = edge_queue_data[0];
  assign edge_queue_ready[0] = edge_queue0_ready;
  assign edge_queue1_valid = edge_queue_valid[1];
  assign edge_queue1_data = edge_queue_data[1];
  assign edge_queue_ready[1] = edge_queue1_ready;
  assign edge_queue2_valid = edge_queue_valid[2];
  assign edge_queue2_data = edge_queue_data[2];
  assign edge_queue_ready[2] = edge_queue2_ready;
  assign edge_queue3_valid = edge_queue_valid[3];
  assign edge_queue3_data = edge_queue_data[3];
  assign edge_queue_ready[3] = edge_queue3_ready;

  // Spine
  fc_spine u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .edge_update_valid(edge_update_valid),
    .edge_update_ready(edge_update_ready),
    .edge_update_data(edge_update_data),
    .edge_queue_valid(edge_queue_valid),
    .edge_queue_ready(edge_queue_ready),
    .edge_queue_data(edge_queue_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_BASE +: SPINE_SCAN_CHAINS]),
    .test_mode(test_mode),
    .scan_out(scan_out[SPINE_SCAN_BASE +: SPINE_SCAN_CHAINS]),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .partition_reset(partition_reset),
    .lane_valid(lane_valid),
    .lane0_data(lane0_data),
    .lane1_data(lane1_data),
    .lane_credit(lane_credit),
    .write_done(write_done),
    .idle(idle),
    .queue_valid(queue_valid),
    .queue_data(queue_data),
    .queue_credit(queue_credit),
    .iteration_start(iteration_start),
    .scan_busy(scan_busy),
    .maint_valid(maint_valid),
    .maint_op(maint_op),
    .maint_target(maint_target),
    .maint_address(maint_address),
    .maint_wdata(maint_wdata),
    .maint_done(maint_done),
    .maint_rdata(maint_rdata),
    .mbist_command_valid(mbist_command_valid),
    .mbist_command(mbist_command),
    .mbist_element_done(mbist_element_done),
    .mbist_fail_bits(mbist_fail_bits)
  );

  // Partition 0
  fc_partition u_partition0 (
    .clk(clk),
    .reset_in(partition_reset[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in[0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .lane_valid(lane_valid[0]),
    .lane0_data(lane0_data[0]),
    .lane1_data(lane1_data[0]),
    .lane_credit(lane_credit[0]),
    .write_done(write_done[0]),
    .idle(idle[0]),
    .queue_valid(queue_valid[0]),
    .queue_data(queue_data[0]),
    .queue_credit(queue_credit[0]),
    .iteration_start(iteration_start[0]),
    .scan_busy(scan_busy[0]),
    .maint_valid(maint_valid[0]),
    .maint_op(maint_op[0]),
    .maint_target(maint_target[0]),
    .maint_address(maint_address[0]),
    .maint_wdata(maint_wdata[0]),
    .maint_done(maint_done[0]),
    .maint_rdata(maint_rdata[0]),
    .mbist_command_valid(mbist_command_valid[0]),
    .mbist_command(mbist_command[0]),
    .mbist_element_done(mbist_element_done[0]),
    .mbist_fail(mbist_fail_bits[0])
  );

  // Partition 1
  fc_partition u_partition1 (
    .clk(clk),
    .reset_in(partition_reset[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in[1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .lane_valid(lane_valid[1]),
    .lane0_data(lane0_data[1]),
    .lane1_data(lane1_data[1]),
    .lane_credit(lane_credit[1]),
    .write_done(write_done[1]),
    .idle(idle[1]),
    .queue_valid(queue_valid[1]),
    .queue_data(queue_data[1]),
    .queue_credit(queue_credit[1]),
    .iteration_start(iteration_start[1]),
    .scan_busy(scan_busy[1]),
    .maint_valid(maint_valid[1]),
    .maint_op(maint_op[1]),
    .maint_target(maint_target[1]),
    .maint_address(maint_address[1]),
    .maint_wdata(maint_wdata[1]),
    .maint_done(maint_done[1]),
    .maint_rdata(maint_rdata[1]),
    .mbist_command_valid(mbist_command_valid[1]),
    .mbist_command(mbist_command[1]),
    .mbist_element_done(mbist_element_done[1]),
    .mbist_fail(mbist_fail_bits[1])
  );

  // Partition 2
  fc_partition u_partition2 (
    .clk(clk),
    .reset_in(partition_reset[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .lane_valid(lane_valid[2]),
    .lane0_data(lane0_data[2]),
    .lane1_data(lane1_data[2]),
    .lane_credit(lane_credit[2]),
    .write_done(write_done[2]),
    .idle(idle[2]),
    .queue_valid(queue_valid[2]),
    .queue_data(queue_data[2]),
    .queue_credit(queue_credit[2]),
    .iteration_start(iteration_start[2]),
    .scan_busy(scan_busy[2]),
    .maint_valid(maint_valid[2]),
    .maint_op(maint_op[2]),
    .maint_target(maint_target[2]),
    .maint_address(maint_address[2]),
    .maint_wdata(maint_wdata[2]),
    .maint_done(maint_done[2]),
    .maint_rdata(maint_rdata[2]),
    .mbist_command_valid(mbist_command_valid[2]),
    .mbist_command(mbist_command[2]),
    .mbist_element_done(mbist_element_done[2]),
    .mbist_fail(mbist_fail_bits[2])
  );

  // Partition 3
  fc_partition u_partition3 (
    .clk(clk),
    .reset_in(partition_reset[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .lane_valid(lane_valid[3]),
    .lane0_data(lane0_data[3]),
    .lane1_data(lane1_data[3]),
    .lane_credit(lane_credit[3]),
    .write_done(write_done[3]),
    .idle(idle[3]),
    .queue_valid(queue_valid[3]),
    .queue_data(queue_data[3]),
    .queue_credit(queue_credit[3]),
    .iteration_start(iteration_start[3]),
    .scan_busy(scan_busy[3]),
    .maint_valid(maint_valid[3]),
    .maint_op(maint_op[3]),
    .maint_target(maint_target[3]),
    .maint_address(maint_address[3]),
    .maint_wdata(maint_wdata[3]),
    .maint_done(maint_done[3]),
    .maint_rdata(maint_rdata[3]),
    .mbist_command_valid(mbist_command_valid[3]),
    .mbist_command(mbist_command[3]),
    .mbist_element_done(mbist_element_done[3]),
    .mbist_fail(mbist_fail_bits[3])
  );

  // Thermal sensor and process monitor, supply pins only
  die_monitor u_die_monitor ();

endmodule
