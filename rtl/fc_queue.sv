// Vertex queue on the 64x64 macro

module fc_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        room,
  input  logic        link_credit,
  output logic        link_valid,
  output logic [63:0] read_data,
  input  logic        alt_select,
  input  logic        alt_read,
  input  logic [5:0]  alt_read_address,
  input  logic        alt_write,
  input  logic [5:0]  alt_write_address,
  input  logic [63:0] alt_write_data,
  input  logic [63:0] alt_write_mask
);

  localparam int DEPTH = 64;
  localparam int RESERVE = 4;
  localparam logic [3:0] INITIAL_CREDIT = 4'(fc_pkg::QUEUE_BUFFER_DEPTH);
  localparam logic [6:0] ROOM_LIMIT = 7'(DEPTH - RESERVE);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic [6:0] count_next;
  logic [3:0] credit;
  logic       read;
  logic       read1;
  logic       read2;
  logic       head_valid;
  logic       present;
  logic [1:0] needed;

  // Write compacted words at the tail
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Read the head ahead of the link
  // A read goes out when every word already read and this one hold a link
  // credit, so each lands in the read data register as it can leave. Without
  // credit only one word is read, and it waits in the register. The read is held
  // low in reset because the wrapper's read flag has no reset.
  assign present = read2 || head_valid;
  assign link_valid = present && credit != 4'd0;
  assign needed = 2'(present) + 2'(read1);
  assign read = !reset && count != 7'd0 && (credit > 4'(needed) || (!present && !read1));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read1 <= 1'b0;
      read2 <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      read1 <= read;
      read2 <= read1;
      head_valid <= present && !link_valid;
    end
  end

  // Count unread words and keep room for the compactor's words in flight
  assign count_next = count + 7'(write) - 7'(read);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      room <= 1'b1;
    end else begin
      count <= count_next;
      room <= count_next <= ROOM_LIMIT;
    end
  end

  // Count link credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= INITIAL_CREDIT;
    end else if (link_credit && !link_valid) begin
      credit <= credit + 4'd1;
    end else if (link_valid && !link_credit) begin
      credit <= credit - 4'd1;
    end
  end

  fc_ram_64x64 u_ram (
    .clk               (clk),
    .scan_en           (scan_en),
    .read              (read),
    .read_address      (read_pointer),
    .write             (write),
    .write_address     (write_pointer),
    .write_data        (write_data),
    .write_mask        ({64{1'b1}}),
    .alt_select        (alt_select),
    .alt_read          (alt_read),
    .alt_read_address  (alt_read_address),
    .alt_write         (alt_write),
    .alt_write_address (alt_write_address),
    .alt_write_data    (alt_write_data),
    .alt_write_mask    (alt_write_mask),
    .read_data         (read_data)
  );

endmodule
