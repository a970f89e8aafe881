// Property bank register file wrapper

module fc_ram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_address,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        alt_select,
  input  logic        alt_read,
  input  logic [6:0]  alt_read_address,
  input  logic        alt_write,
  input  logic [6:0]  alt_write_address,
  input  logic [63:0] alt_write_data,
  input  logic [63:0] alt_write_mask,
  output logic [63:0] read_data
);

  logic        macro_read;
  logic [6:0]  macro_read_address;
  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        read_clock;
  logic        write_clock;
  logic [63:0] macro_read_data;
  logic        read_pending;

  // select the functional or alternate port
  assign macro_read = alt_select ? alt_read : read;
  assign macro_read_address = alt_select ? alt_read_address : read_address;
  assign macro_write = alt_select ? alt_write : write;
  assign macro_write_address = alt_select ? alt_write_address : write_address;
  assign macro_write_data = alt_select ? alt_write_data : write_data;
  assign macro_write_mask = alt_select ? alt_write_mask : write_mask;

  // gate the macro clocks on access
  fc_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_read),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  fc_clock_gate u_write_gate (
    .clk(clk),
    .enable(macro_write),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_read_data),
    .raddr_in(macro_read_address),
    .ren_in(macro_read),
    .rclk(read_clock),
    .wdata_in(macro_write_data),
    .waddr_in(macro_write_address),
    .wen_in(macro_write),
    .wclk(write_clock),
    .wmask_in(macro_write_mask)
  );

  // track the read in flight
  // The flag is loaded every cycle and needs no reset, because every requester holds its read low in reset.
  always_ff @(posedge clk) begin
    read_pending <= macro_read;
  end

  // register the read data beside the macro
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
