// Cluster spine

module fc_spine
  import fc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // edge tile
  input  logic [7:0]             edge_update_valid,
  output logic [7:0]             edge_update_ready,
  input  logic [7:0][47:0]       edge_update_data,
  output logic [3:0]             edge_queue_valid,
  input  logic [3:0]             edge_queue_ready,
  output logic [3:0][63:0]       edge_queue_data,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // test
  // Scan enable and scan inputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [SPINE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  output logic [SPINE_SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_mode,
  output logic                   mbist_done,
  output logic                   mbist_fail,

  // partitions
  output logic [3:0]             partition_reset,
  output logic [3:0][1:0]        lane_valid,
  output logic [3:0][43:0]       lane0_data,
  output logic [3:0][43:0]       lane1_data,
  input  logic [3:0][1:0]        lane_credit,
  input  logic [3:0][7:0]        write_done,
  input  logic [3:0]             idle,
  input  logic [3:0]             queue_valid,
  input  logic [3:0][63:0]       queue_data,
  output logic [3:0]             queue_credit,
  output logic [3:0]             iteration_start,
  input  logic [3:0]             scan_busy,
  output logic [3:0]             maint_valid,
  output logic [3:0][1:0]        maint_op,
  output logic [3:0][3:0]        maint_target,
  output logic [3:0][7:0]        maint_address,
  output logic [3:0][31:0]       maint_wdata,
  input  logic [3:0]             maint_done,
  input  logic [3:0][31:0]       maint_rdata,
  output logic [3:0]             mbist_command_valid,
  output logic [3:0][7:0]        mbist_command,
  input  logic [3:0]             mbist_element_done,
  input  logic [3:0][10:0]       mbist_fail_bits
);

  // resets
  logic        core_reset_async;
  logic        port_open;
  logic        slave_hreadyout;
  logic        fabric_release;
  logic [7:0]  edge_ready_internal;
  logic [3:0]  edge_valid_internal;
  logic        reset_north;
  logic        reset_south;
  logic        core_reset_flag;
  logic        core_clear_toggle;
  logic        fabric_reset;
  logic        fabric_clear_toggle;

  // update path
  logic        mbist_mode_q;
  logic        stop;
  logic        stop_mid;
  logic        edge_stop;
  logic [7:0][3:0]  head_request;
  logic [7:0][43:0] head_word;
  logic [7:0]  pop;
  logic [7:0]  accepted;
  logic [3:0][1:0]       crossbar_valid;
  logic [3:0][1:0][43:0] crossbar_data;
  logic [3:0][1:0]       credit_return;
  logic [3:0][7:0]       write_done_q;
  logic [3:0]  idle_q;
  logic        inflight_zero;

  // queue path
  logic [3:0]  queue_word_valid;
  logic [3:0][51:0] queue_word_data;
  logic [3:0]  queue_credit_north;

  // control
  logic        sequencer_iteration_start;
  logic [3:0]  sequencer_maint_valid;
  logic [1:0]  sequencer_maint_op;
  logic [3:0]  sequencer_maint_target;
  logic [7:0]  sequencer_maint_address;
  logic [31:0] sequencer_maint_wdata;
  logic        iteration_start_mid;
  logic [3:0]  maint_valid_mid;
  logic [1:0]  maint_op_mid;
  logic [3:0]  maint_target_mid;
  logic [7:0]  maint_address_mid;
  logic [31:0] maint_wdata_mid;
  logic        mbist_command_valid_mid;
  logic [7:0]  mbist_command_mid;
  logic [3:0]  maint_done_q;
  logic [3:0][31:0] maint_rdata_q;
  logic [3:0]  scan_busy_q;
  logic        current_region;
  logic        scan_active;

  // memory BIST
  logic        mbist_start;
  logic        mbist_started;
  logic        mbist_command_valid_south;
  logic [7:0]  mbist_command_south;
  logic [3:0]  element_done_q;
  logic [3:0][10:0] fail_q;
  logic [3:0]  element_done_south;
  logic [3:0][10:0] fail_south;
  logic        mbist_running;
  logic [43:0] mbist_fail_result;

  // command crossing
  logic        request_toggle;
  logic [50:0] request_payload;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_response;
  logic        command_valid;
  logic        take;
  logic [50:0] command;
  logic        finish;
  logic [31:0] finish_response;

  // bus
  logic        request;
  logic [11:0] address;
  logic        write;
  logic        size_ok;
  logic [31:0] wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Distribute the resets
  fc_spine_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .partition_reset(partition_reset),
    .core_reset_async(core_reset_async),
    .core_reset_north(reset_north),
    .core_reset_south(reset_south),
    .core_reset_flag(core_reset_flag),
    .core_clear_toggle(core_clear_toggle),
    .fabric_reset(fabric_reset),
    .fabric_clear_toggle(fabric_clear_toggle)
  );

  // Close the edge ports as soon as the core reset is asserted
  // The synchronizer's output rises with rst_n asynchronously, while the
  // port flops take the reset only two to three edges later, so the ports are
  // masked with it to accept no transfer once rst_n is low.
  assign port_open = !core_reset_async;

  // Hold the bus between the release of hresetn and that of the slave
  // The slave leaves reset two to three hclk edges after hresetn rises. A
  // transfer started in that window waits with hreadyout low instead of being
  // lost. hresetn is released synchronously to hclk, as AHB requires, so
  // hreadyout falls cleanly after an edge.
  assign fabric_release = hresetn && fabric_reset;
  assign ahb_hreadyout = slave_hreadyout && !fabric_release;

  // Carry the stop to the north edge
  // mbist_mode is static while the core runs, so it joins the stop here.
  always_ff @(posedge clk) begin
    mbist_mode_q <= mbist_mode;
  end

  always_ff @(posedge clk) begin
    if (reset_north) begin
      stop_mid <= 1'b1;
      edge_stop <= 1'b1;
    end else begin
      stop_mid <= stop;
      edge_stop <= stop_mid || mbist_mode_q;
    end
  end

  // Accept updates at the north edge
  for (genvar i = 0; i < 8; i++) begin : g_edge
    fc_edge_input u_edge (
      .clk(clk),
      .reset(reset_north),
      .stop(edge_stop),
      .valid(edge_update_valid[i] && port_open),
      .ready(edge_ready_internal[i]),
      .data(edge_update_data[i]),
      .head_request(head_request[i]),
      .head_word(head_word[i]),
      .pop(pop[i]),
      .accepted(accepted[i])
    );

    assign edge_update_ready[i] = edge_ready_internal[i] && port_open;
  end

  // Route by owner
  fc_crossbar u_crossbar (
    .clk(clk),
    .reset(reset_north),
    .head_request(head_request),
    .head_word(head_word),
    .pop(pop),
    .credit_return(credit_return),
    .lane_valid(crossbar_valid),
    .lane_data(crossbar_data)
  );

  // Carry the control buses halfway north
  always_ff @(posedge clk) begin
    if (reset_south) begin
      iteration_start_mid <= 1'b0;
      maint_valid_mid <= 4'd0;
      mbist_command_valid_mid <= 1'b0;
    end else begin
      iteration_start_mid <= sequencer_iteration_start;
      maint_valid_mid <= sequencer_maint_valid;
      mbist_command_valid_mid <= mbist_command_valid_south;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencer_maint_valid != 4'd0) begin
      maint_op_mid <= sequencer_maint_op;
      maint_target_mid <= sequencer_maint_target;
      maint_address_mid <= sequencer_maint_address;
      maint_wdata_mid <= sequencer_maint_wdata;
    end
    if (mbist_command_valid_south) begin
      mbist_command_mid <= mbist_command_south;
    end
  end

  // Register each partition's pin band
  for (genvar p = 0; p < 4; p++) begin : g_transport
    fc_spine_transport u_transport (
      .clk(clk),
      .reset(reset_north),
      .lane_valid_in(crossbar_valid[p]),
      .lane_data_in(crossbar_data[p]),
      .lane_valid(lane_valid[p]),
      .lane0_data(lane0_data[p]),
      .lane1_data(lane1_data[p]),
      .lane_credit(lane_credit[p]),
      .lane_credit_out(credit_return[p]),
      .write_done(write_done[p]),
      .write_done_out(write_done_q[p]),
      .idle(idle[p]),
      .idle_out(idle_q[p]),
      .queue_valid(queue_valid[p]),
      .queue_data(queue_data[p]),
      .queue_valid_out(queue_word_valid[p]),
      .queue_data_out(queue_word_data[p]),
      .queue_credit_in(queue_credit_north[p]),
      .queue_credit(queue_credit[p]),
      .iteration_start_in(iteration_start_mid),
      .iteration_start(iteration_start[p]),
      .scan_busy(scan_busy[p]),
      .scan_busy_out(scan_busy_q[p]),
      .maint_valid_in(maint_valid_mid[p]),
      .maint_op_in(maint_op_mid),
      .maint_target_in(maint_target_mid),
      .maint_address_in(maint_address_mid),
      .maint_wdata_in(maint_wdata_mid),
      .maint_valid(maint_valid[p]),
      .maint_op(maint_op[p]),
      .maint_target(maint_target[p]),
      .maint_address(maint_address[p]),
      .maint_wdata(maint_wdata[p]),
      .maint_done(maint_done[p]),
      .maint_rdata(maint_rdata[p]),
      .maint_done_out(maint_done_q[p]),
      .maint_rdata_out(maint_rdata_q[p]),
      .mbist_command_valid_in(mbist_command_valid_mid),
      .mbist_command_in(mbist_command_mid),
      .mbist_command_valid(mbist_command_valid[p]),
      .mbist_command(mbist_command[p]),
      .mbist_element_done(mbist_element_done[p]),
      .mbist_fail(mbist_fail_bits[p]),
      .mbist_element_done_out(element_done_q[p]),
      .mbist_fail_out(fail_q[p])
    );
  end

  // Buffer each queue link at the north edge
  for (genvar p = 0; p < 4; p++) begin : g_queue
    fc_spine_queue_output #(
      .PARTITION(2'(p))
    ) u_queue_output (
      .clk(clk),
      .reset(reset_north),
      .word_valid(queue_word_valid[p]),
      .word_data(queue_word_data[p]),
      .credit(queue_credit_north[p]),
      .edge_valid(edge_valid_internal[p]),
      .edge_ready(edge_queue_ready[p] && port_open),
      .edge_data(edge_queue_data[p])
    );

    assign edge_queue_valid[p] = edge_valid_internal[p] && port_open;
  end

  // Count updates in flight
  fc_spine_inflight u_inflight (
    .clk(clk),
    .reset(reset_north),
    .accepted(accepted),
    .write_done(write_done_q),
    .zero(inflight_zero)
  );

  // Take commands from the fabric clock
  fc_toggle_acknowledge #(
    .PAYLOAD_WIDTH(51),
    .RESPONSE_WIDTH(32)
  ) u_acknowledge (
    .clk(clk),
    .reset(reset_south),
    .clear_toggle(core_clear_toggle),
    .peer_reset(fabric_reset),
    .request_toggle(request_toggle),
    .request_payload(request_payload),
    .command_valid(command_valid),
    .take(take),
    .command(command),
    .finish(finish),
    .finish_response(finish_response),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_response(acknowledge_response)
  );

  // Sequence drains, iteration starts and maintenance
  fc_spine_sequencer u_sequencer (
    .clk(clk),
    .reset(reset_south),
    .command_valid(command_valid),
    .command_kind(command[50:46]),
    .command_address(command[45:32]),
    .command_data(command[31:0]),
    .take(take),
    .finish(finish),
    .response(finish_response),
    .scan_busy(scan_busy_q),
    .idle(idle_q),
    .inflight_zero(inflight_zero),
    .stop(stop),
    .current_region(current_region),
    .scan_active(scan_active),
    .iteration_start(sequencer_iteration_start),
    .maint_valid(sequencer_maint_valid),
    .maint_op(sequencer_maint_op),
    .maint_target(sequencer_maint_target),
    .maint_address(sequencer_maint_address),
    .maint_wdata(sequencer_maint_wdata),
    .maint_done(maint_done_q),
    .maint_rdata(maint_rdata_q),
    .mbist_start(mbist_start),
    .mbist_started(mbist_started)
  );

  // Bring the BIST results south
  always_ff @(posedge clk) begin
    if (reset_south) begin
      element_done_south <= 4'd0;
      fail_south <= '0;
    end else begin
      element_done_south <= element_done_q;
      fail_south <= fail_q;
    end
  end

  // Run the march
  fc_mbist_controller u_mbist (
    .clk(clk),
    .reset(reset_south),
    .mbist_mode(mbist_mode_q),
    .start(mbist_start),
    .started(mbist_started),
    .command_valid(mbist_command_valid_south),
    .command(mbist_command_south),
    .element_done(element_done_south),
    .fail(fail_south),
    .running(mbist_running),
    .done(mbist_done),
    .fail_any(mbist_fail),
    .fail_result(mbist_fail_result)
  );

  // Serve the bus
  fc_ahb_slave u_ahb (
    .clk(hclk),
    .reset(fabric_reset),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(slave_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .request(request),
    .address(address),
    .write(write),
    .size_ok(size_ok),
    .wdata(wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data)
  );

  fc_regs u_regs (
    .clk(hclk),
    .reset(fabric_reset),
    .clear_toggle(fabric_clear_toggle),
    .request(request),
    .address(address),
    .write(write),
    .size_ok(size_ok),
    .wdata(wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .core_reset_flag(core_reset_flag),
    .current_region(current_region),
    .scan_active(scan_active),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_fail_result(mbist_fail_result),
    .mbist_mode(mbist_mode),
    .request_toggle(request_toggle),
    .request_payload(request_payload),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_response(acknowledge_response)
  );

endmodule
