// Register file

module fc_regs
  import fc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_toggle,

  // access from the bus slave
  input  logic        request,
  input  logic [11:0] address,
  input  logic        write,
  input  logic        size_ok,
  input  logic [31:0] wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // core state, asynchronous
  input  logic        core_reset_flag,
  input  logic        current_region,
  input  logic        scan_active,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [43:0] mbist_fail_result,
  input  logic        mbist_mode,

  // command handshake
  output logic        request_toggle,
  output logic [50:0] request_payload,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_response
);

  typedef enum logic [1:0] {
    READY,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [4:0]  status_sync;
  logic        region_seen;
  logic        scan_seen;
  logic        running_seen;
  logic        core_in_reset;
  logic        mode_seen;
  logic        done_seen;
  logic        done_previous;
  logic        mbist_waiting;
  logic        mbist_loaded;
  logic [43:0] mbist_fail;
  logic [31:0] fill_value;
  logic        indirect_space;
  logic [12:0] indirect_vertex;

  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_fill_value;
  logic        hit_indirect_address;
  logic        hit_indirect_data;
  logic        hit_mbist_status;
  logic        hit_mbist_fail0;
  logic        hit_mbist_fail1;
  logic        mapped;
  logic        control_one_bit;
  logic        control_error;
  logic        core_access;
  logic        access_error;
  logic        send;
  logic [4:0]  send_kind;
  logic [31:0] send_data;
  logic        complete;
  logic [31:0] command_response;
  logic [31:0] read_value;

  // Bring the core state over
  fc_sync #(
    .WIDTH(5)
  ) u_status_sync (
    .clk(clk),
    .data_in({mbist_mode, core_reset_flag, mbist_running, scan_active, current_region}),
    .data_out(status_sync)
  );

  assign region_seen = status_sync[0];
  assign scan_seen = status_sync[1];
  assign running_seen = status_sync[2];
  assign core_in_reset = status_sync[3];
  assign mode_seen = status_sync[4];

  fc_sync u_done_sync (
    .clk(clk),
    .data_in(mbist_done),
    .data_out(done_seen)
  );

  // Decode the address
  assign hit_id = address == REG_ID;
  assign hit_control = address == REG_CONTROL;
  assign hit_status = address == REG_STATUS;
  assign hit_fill_value = address == REG_FILL_VALUE;
  assign hit_indirect_address = address == REG_INDIRECT_ADDRESS;
  assign hit_indirect_data = address == REG_INDIRECT_DATA;
  assign hit_mbist_status = address == REG_MBIST_STATUS;
  assign hit_mbist_fail0 = address == REG_MBIST_FAIL0;
  assign hit_mbist_fail1 = address == REG_MBIST_FAIL1;
  assign mapped = hit_id || hit_control || hit_status || hit_fill_value || hit_indirect_address
               || hit_indirect_data || hit_mbist_status || hit_mbist_fail0 || hit_mbist_fail1;

  // Check the command rules
  assign control_one_bit = wdata == 32'd1 || wdata == 32'd2 || wdata == 32'd4;
  assign control_error = !control_one_bit || (wdata[2] && !mode_seen);
  assign core_access = (hit_control && write) || hit_indirect_data;
  assign access_error = !size_ok || !mapped || (core_access && core_in_reset)
                     || (hit_control && write && control_error);

  // Start a command in the core
  assign send = request && !access_error && core_access;

  always_comb begin
    send_kind = 5'd0;
    if (hit_control) begin
      send_kind[2:0] = wdata[2:0];
    end else if (write) begin
      send_kind[4] = 1'b1;
    end else begin
      send_kind[3] = 1'b1;
    end
  end

  assign send_data = hit_control ? fill_value : wdata;

  fc_toggle_request #(
    .PAYLOAD_WIDTH(51),
    .RESPONSE_WIDTH(32)
  ) u_request (
    .clk(clk),
    .reset(reset),
    .clear_toggle(clear_toggle),
    .block(core_in_reset),
    .send(send),
    .send_payload({send_kind, indirect_space, indirect_vertex, send_data}),
    .request_toggle(request_toggle),
    .request_payload(request_payload),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_response(acknowledge_response),
    .complete(complete),
    .response(command_response)
  );

  // Track the access
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= READY;
    end else begin
      case (state)
        READY: begin
          if (send) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= READY;
          end else if (complete) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // Answer the access
  always_comb begin
    response_valid = 1'b0;
    response_error = 1'b0;
    response_data = 32'd0;
    if (request && !send) begin
      response_valid = 1'b1;
      response_error = access_error;
      if (!write && !access_error) begin
        response_data = read_value;
      end
    end else if (state == WAIT && core_in_reset) begin
      response_valid = 1'b1;
      response_error = 1'b1;
    end else if (state == RESPOND) begin
      response_valid = 1'b1;
      response_data = command_response;
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = CLUSTER_ID;
    end
    if (hit_status) begin
      read_value[4:0] = {mode_seen, core_in_reset, running_seen, scan_seen, region_seen};
    end
    if (hit_fill_value) begin
      read_value = fill_value;
    end
    if (hit_indirect_address) begin
      read_value[31] = indirect_space;
      read_value[12:0] = indirect_vertex;
    end
    if (hit_mbist_status) begin
      read_value[1:0] = {mbist_fail != 44'd0, mbist_loaded};
    end
    if (hit_mbist_fail0) begin
      read_value = mbist_fail[31:0];
    end
    if (hit_mbist_fail1) begin
      read_value[11:0] = mbist_fail[43:32];
    end
  end

  // Write the plain registers
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_value <= 32'd0;
      indirect_space <= 1'b0;
      indirect_vertex <= 13'd0;
    end else if (request && write && !access_error) begin
      if (hit_fill_value) begin
        fill_value <= wdata;
      end
      if (hit_indirect_address) begin
        indirect_space <= wdata[31];
        indirect_vertex <= wdata[12:0];
      end
    end
  end

  // Keep the results of the last MBIST run
  // A start clears them. They load only on a rising edge of the core's done
  // seen while the core is out of reset and no start is outstanding, because
  // an edge seen earlier belongs to the run before the start.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_previous <= 1'b0;
      mbist_waiting <= 1'b0;
      mbist_loaded <= 1'b0;
      mbist_fail <= 44'd0;
    end else begin
      done_previous <= done_seen;
      if (send && hit_control && wdata[2]) begin
        mbist_waiting <= 1'b1;
        mbist_loaded <= 1'b0;
        mbist_fail <= 44'd0;
      end else begin
        if (state != WAIT) begin
          mbist_waiting <= 1'b0;
        end
        if (done_seen && !done_previous && !core_in_reset && !mbist_waiting) begin
          mbist_loaded <= 1'b1;
          mbist_fail <= mbist_fail_result;
        end
      end
    end
  end

endmodule
