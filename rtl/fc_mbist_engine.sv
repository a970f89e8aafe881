// Partition memory BIST engine

module fc_mbist_engine
  import fc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   mbist_mode,
  input  logic                                   command_valid,
  input  logic [MBIST_COMMAND_WIDTH-1:0]         command,
  output logic [MACROS_PER_PARTITION-1:0]        macro_read,
  output logic [MACROS_PER_PARTITION-1:0]        macro_write,
  output logic [6:0]                             address,
  output logic [63:0]                            write_data,
  output logic [63:0]                            write_mask,
  input  logic [MACROS_PER_PARTITION-1:0][63:0]  read_data,
  output logic                                   element_done,
  output logic [MACROS_PER_PARTITION-1:0]        fail
);

  localparam int MACRO_COUNT = MACROS_PER_PARTITION;
  localparam int LARGE_MACROS = BANKS;

  localparam logic [1:0] PHASE_READ = 2'd0;
  localparam logic [1:0] PHASE_WRITE = 2'd1;
  // The second write of a masked element (the high half, or the low half when descending)
  localparam logic [1:0] PHASE_WRITE_UPPER = 2'd2;

  logic                            accept;
  logic                            running;
  logic [MBIST_COMMAND_WIDTH-1:0]  element;
  logic [6:0]                      step;
  logic [1:0]                      phase;
  logic [1:0]                      first_phase;
  logic [6:0]                      step_address;
  logic                            do_read;
  logic                            do_write;
  logic                            last_phase;
  logic                            last_step;
  logic                            finish;
  logic                            no_operation;

  logic                            even_bit;
  logic                            odd_bit;
  logic [63:0]                     background;
  logic [63:0]                     next_data;
  logic [63:0]                     next_mask;
  logic [MACRO_COUNT-1:0]          participants;

  logic                            issue_last;
  logic [MACRO_COUNT-1:0]          issue_read;
  logic                            issue_even;
  logic                            issue_odd;
  logic                            latch_last;
  logic [MACRO_COUNT-1:0]          latch_read;
  logic                            latch_even;
  logic                            latch_odd;
  logic                            compare_last;
  logic [MACRO_COUNT-1:0]          compare_read;
  logic                            compare_even;
  logic                            compare_odd;
  logic [63:0]                     expected;
  logic [MACRO_COUNT-1:0]          mismatch;

  // Accept a march element
  assign accept = mbist_mode && command_valid && !running;
  assign no_operation = !command[MBIST_READ] && !command[MBIST_WRITE];
  assign first_phase = command[MBIST_READ] ? PHASE_READ : PHASE_WRITE;

  always_ff @(posedge clk) begin
    if (accept) begin
      element <= command;
    end
  end

  // Step through addresses and the operations at each
  // Each operation takes its own cycle, so a word is never read and written in
  // one cycle and a masked element writes each half in turn.
  assign do_read = running && phase == PHASE_READ;
  assign do_write = running && phase != PHASE_READ;
  assign last_step = step == 7'd127;

  always_comb begin
    case (phase)
      PHASE_READ: last_phase = !element[MBIST_WRITE];
      PHASE_WRITE: last_phase = !element[MBIST_MASKED];
      default: last_phase = 1'b1;
    endcase
  end

  assign finish = running && last_phase && last_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= '0;
      phase <= PHASE_READ;
    end else if (accept) begin
      running <= !no_operation;
      step <= '0;
      phase <= first_phase;
    end else if (running) begin
      if (last_phase) begin
        step <= step + 7'd1;
        phase <= element[MBIST_READ] ? PHASE_READ : PHASE_WRITE;
      end else if (phase == PHASE_READ) begin
        phase <= PHASE_WRITE;
      end else begin
        phase <= PHASE_WRITE_UPPER;
      end
      if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // Form the background of the current address
  // Checkerboard words alternate between 64'hAAAA... and 64'h5555..., so each
  // bit takes one of two values by its own parity.
  assign step_address = element[MBIST_DESCENDING] ? ~step : step;
  assign participants = {{(MACRO_COUNT - LARGE_MACROS){!step_address[6]}}, {LARGE_MACROS{1'b1}}};

  always_comb begin
    if (do_read) begin
      even_bit = (element[MBIST_CHECKERBOARD] && step_address[0]) ^ element[MBIST_READ_INVERTED];
      odd_bit = (element[MBIST_CHECKERBOARD] && !step_address[0]) ^ element[MBIST_READ_INVERTED];
    end else begin
      even_bit = (element[MBIST_CHECKERBOARD] && step_address[0]) ^ element[MBIST_WRITE_INVERTED];
      odd_bit = (element[MBIST_CHECKERBOARD] && !step_address[0]) ^ element[MBIST_WRITE_INVERTED];
    end
  end

  assign background = {32{odd_bit, even_bit}};

  // Write the masked-out half inverted so that a faulty mask bit shows
  // An ascending masked element writes the low half first and the high half
  // second; a descending one writes the high half first. A mask bit stuck at 1
  // takes the data of the last write of its word, which carries the bit's own
  // half inverted only when that half is written first, so each half's stuck
  // bits need an element that writes that half first.

  always_comb begin
    next_data = background;
    next_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (element[MBIST_MASKED] && phase == PHASE_WRITE) begin
      if (element[MBIST_DESCENDING]) begin
        next_data = {background[63:32], ~background[31:0]};
        next_mask = 64'hFFFF_FFFF_0000_0000;
      end else begin
        next_data = {~background[63:32], background[31:0]};
        next_mask = 64'h0000_0000_FFFF_FFFF;
      end
    end
    if (phase == PHASE_WRITE_UPPER) begin
      if (element[MBIST_DESCENDING]) begin
        next_data = {~background[63:32], background[31:0]};
        next_mask = 64'h0000_0000_FFFF_FFFF;
      end else begin
        next_data = {background[63:32], ~background[31:0]};
        next_mask = 64'hFFFF_FFFF_0000_0000;
      end
    end
  end

  // Drive the macros from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_read <= '0;
      macro_write <= '0;
    end else begin
      macro_read <= participants & {MACRO_COUNT{do_read}};
      macro_write <= participants & {MACRO_COUNT{do_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      address <= step_address;
      write_data <= next_data;
      write_mask <= next_mask;
    end
  end

  // Follow each read to its registered data
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_last <= 1'b0;
      issue_read <= '0;
      latch_last <= 1'b0;
      latch_read <= '0;
      compare_last <= 1'b0;
      compare_read <= '0;
    end else begin
      issue_last <= finish || (accept && no_operation);
      issue_read <= participants & {MACRO_COUNT{do_read}};
      latch_last <= issue_last;
      latch_read <= issue_read;
      compare_last <= latch_last;
      compare_read <= latch_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_even <= even_bit;
    issue_odd <= odd_bit;
    latch_even <= issue_even;
    latch_odd <= issue_odd;
    compare_even <= latch_even;
    compare_odd <= latch_odd;
  end

  // Compare and keep sticky fails
  assign expected = {32{compare_odd, compare_even}};

  for (genvar k = 0; k < MACRO_COUNT; k++) begin : g_compare
    assign mismatch[k] = |(read_data[k] ^ expected);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= '0;
    end else if (accept && command[MBIST_CLEAR]) begin
      fail <= '0;
    end else begin
      fail <= fail | (mismatch & compare_read);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      element_done <= 1'b0;
    end else begin
      element_done <= compare_last;
    end
  end

endmodule
