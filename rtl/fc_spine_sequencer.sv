// Drain and maintenance sequencer

module fc_spine_sequencer
  import fc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // command from the register file
  input  logic             command_valid,
  input  logic [4:0]       command_kind,
  input  logic [13:0]      command_address,
  input  logic [31:0]      command_data,
  output logic             take,
  output logic             finish,
  output logic [31:0]      response,

  // cluster state
  input  logic [3:0]       scan_busy,
  input  logic [3:0]       idle,
  input  logic             inflight_zero,
  output logic             stop,
  output logic             current_region,
  output logic             scan_active,

  // partition control
  output logic             iteration_start,
  output logic [3:0]       maint_valid,
  output logic [1:0]       maint_op,
  output logic [3:0]       maint_target,
  output logic [7:0]       maint_address,
  output logic [31:0]      maint_wdata,
  input  logic [3:0]       maint_done,
  input  logic [3:0][31:0] maint_rdata,

  // memory BIST
  output logic             mbist_start,
  input  logic             mbist_started
);

  // Command kinds, one bit each
  localparam int KIND_START = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_MBIST = 2;
  localparam int KIND_READ = 3;
  localparam int KIND_WRITE = 4;

  // Wait from stop to the count test
  // The stop reaches the ready flops three edges after it is set here, and the
  // last acceptance then needs six more edges through the in-flight count, its
  // zero flag and the register below.
  localparam logic [4:0] STOP_SETTLE = 5'd10;

  // Wait from a zero count to the idle test, one full flag round trip
  localparam logic [4:0] IDLE_SETTLE = 5'd8;

  // Wait from iteration start until the partitions' scan flags are seen
  // The partition may take up to 16 cycles from its pins to raising scan_busy.
  localparam logic [4:0] START_SETTLE = 5'd24;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    SCAN_WAIT,
    STOP_WAIT,
    COUNT_WAIT,
    IDLE_SETTLE_WAIT,
    IDLE_WAIT,
    OPERATE,
    RESPONSE_WAIT,
    MBIST_WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  timer;
  logic [3:0]  scan_busy_q;
  logic [3:0]  idle_q;
  logic        zero_q;
  logic [3:0]  maint_done_q;
  logic [31:0] read_data;
  logic [3:0]  done_seen;
  logic [3:0]  done_expected;
  logic [4:0]  kind;
  logic [13:0] address;
  logic [31:0] data;
  logic        bitmap;
  logic [1:0]  partition;
  logic        needs_scan_wait;

  // Register the cluster flags beside the sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_busy_q <= 4'd0;
      idle_q <= 4'd0;
      zero_q <= 1'b0;
      maint_done_q <= 4'd0;
      scan_active <= 1'b0;
    end else begin
      scan_busy_q <= scan_busy;
      idle_q <= idle;
      zero_q <= inflight_zero;
      maint_done_q <= maint_done;
      scan_active <= scan_busy_q != 4'd0;
    end
  end


  // Take the held command, then decode the copy
  // Only these registers read the payload from the fabric clock, and their
  // enable follows from the synchronized request toggle.
  assign needs_scan_wait = kind[KIND_START] || kind[KIND_FILL] || ((kind[KIND_READ] || kind[KIND_WRITE]) && bitmap);

  assign take = state == IDLE && command_valid;

  always_ff @(posedge clk) begin
    if (take) begin
      kind <= command_kind;
      address <= command_address;
      data <= command_data;
    end
  end

  assign bitmap = address[13];
  assign partition = address[12:11];

  // Step through scan wait, drain and operation
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      timer <= 5'd0;
      stop <= 1'b0;
      current_region <= 1'b0;
      iteration_start <= 1'b0;
      maint_valid <= 4'd0;
      mbist_start <= 1'b0;
      finish <= 1'b0;
      done_seen <= 4'd0;
      done_expected <= 4'd0;
    end else begin
      iteration_start <= 1'b0;
      maint_valid <= 4'd0;
      mbist_start <= 1'b0;
      finish <= 1'b0;
      if (timer != 5'd0) begin
        timer <= timer - 5'd1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (kind[KIND_MBIST]) begin
            mbist_start <= 1'b1;
            state <= MBIST_WAIT;
          end else if (needs_scan_wait) begin
            state <= SCAN_WAIT;
          end else begin
            stop <= 1'b1;
            timer <= STOP_SETTLE;
            state <= STOP_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (scan_busy_q == 4'd0) begin
            stop <= 1'b1;
            timer <= STOP_SETTLE;
            state <= STOP_WAIT;
          end
        end
        STOP_WAIT: begin
          if (timer == 5'd0) begin
            state <= COUNT_WAIT;
          end
        end
        COUNT_WAIT: begin
          if (zero_q) begin
            timer <= IDLE_SETTLE;
            state <= IDLE_SETTLE_WAIT;
          end
        end
        IDLE_SETTLE_WAIT: begin
          if (timer == 5'd0) begin
            state <= IDLE_WAIT;
          end
        end
        IDLE_WAIT: begin
          if (idle_q == 4'hF) begin
            state <= OPERATE;
          end
        end
        OPERATE: begin
          done_seen <= 4'd0;
          if (kind[KIND_START]) begin
            iteration_start <= 1'b1;
            current_region <= !current_region;
            timer <= START_SETTLE;
            done_expected <= 4'd0;
          end else if (kind[KIND_FILL]) begin
            maint_valid <= 4'hF;
            done_expected <= 4'hF;
          end else begin
            maint_valid <= 4'b0001 << partition;
            done_expected <= 4'b0001 << partition;
          end
          state <= RESPONSE_WAIT;
        end
        RESPONSE_WAIT: begin
          done_seen <= done_seen | maint_done_q;
          if (timer == 5'd0 && (done_seen & done_expected) == done_expected) begin
            finish <= 1'b1;
            state <= FINISH;
          end
        end
        MBIST_WAIT: begin
          if (mbist_started) begin
            finish <= 1'b1;
            state <= FINISH;
          end
        end
        default: begin
          stop <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the maintenance fields
  always_ff @(posedge clk) begin
    if (state == OPERATE) begin
      maint_wdata <= data;
      if (kind[KIND_FILL]) begin
        maint_op <= MAINT_FILL;
      end else if (kind[KIND_WRITE]) begin
        maint_op <= MAINT_WRITE;
      end else begin
        maint_op <= MAINT_READ;
      end
      if (bitmap) begin
        maint_target <= 4'(TARGET_FRONTIER0) + 4'(address[5]);
        maint_address <= {2'b00, address[6], address[4:1], address[0]};
      end else begin
        maint_target <= {1'b0, address[2:0]};
        maint_address <= {address[10:4], address[3]};
      end
    end
  end

  // Keep the read data of the addressed partition
  always_ff @(posedge clk) begin
    if (maint_done[partition]) begin
      read_data <= maint_rdata[partition];
    end
  end

  assign response = read_data;

endmodule
