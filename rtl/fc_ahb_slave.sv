// AHB-Lite slave

module fc_ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic        size_ok,
  output logic [31:0] wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    ADDRESS,
    DATA,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   address_phase;
  logic   request_pending;

  // Take an address phase while no data phase is held
  assign address_phase = hsel && (htrans == 2'b10 || htrans == 2'b11) && hready
                      && (state == ADDRESS || state == ERROR_SECOND);

  always_ff @(posedge clk) begin
    if (address_phase) begin
      address <= haddr;
      write <= hwrite;
      size_ok <= hsize == 3'b010;
    end
  end

  // Pass the access on in the first data cycle
  // Every data phase has at least one wait state, so hreadyout and hrdata
  // come from flops and a read sees a write of the transfer before it.
  assign request = request_pending;
  assign wdata = hwdata;

  // Answer from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ADDRESS;
      request_pending <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      request_pending <= address_phase;
      case (state)
        ADDRESS, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            state <= DATA;
          end else begin
            hreadyout <= 1'b1;
            state <= ADDRESS;
          end
        end
        DATA: begin
          if (response_valid && response_error) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (response_valid) begin
            hreadyout <= 1'b1;
            state <= ADDRESS;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      hrdata <= response_data;
    end
  end

endmodule
