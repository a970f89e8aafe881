// Register file model, 128 words of 64 bits

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [63:0] wmask_in
);

  int instance_number;
  reg [63:0] memory [0:127];
  integer i;
  reg [63:0] write_mask;

  // number the instance for fault injection
  initial instance_number = fc_fault_pkg::register_128x64();

  // read port
  // A read of the word being written on the same edge returns X, never old data.
  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= 64'bx;
    end else if (ren_in) begin
      if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= fc_fault_pkg::read_128x64(instance_number, int'(raddr_in), memory[raddr_in]);
      end
    end
  end

  // write port
  // An unknown enable or address corrupts the whole array.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in === 1'bx || ^waddr_in === 1'bx) begin
        for (i = 0; i < 128; i = i + 1) begin
          memory[i] <= 64'bx;
        end
      end else begin
        write_mask = fc_fault_pkg::mask_128x64(instance_number, wmask_in);
        memory[waddr_in] <= (memory[waddr_in] & ~write_mask) | (wdata_in & write_mask);
      end
    end
  end

endmodule
