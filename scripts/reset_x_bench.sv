// Four-state reset bench

`timescale 1ns/1ps

module reset_x_bench;

  localparam int CORE_RESET_CYCLES = 17;
  localparam int FABRIC_RESET_CYCLES = 6;
  localparam real RESET_NS = 15.0;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int UPDATES_PER_PORT = 4;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0]       update_valid = 8'd0;
  logic [7:0][47:0] update_data = '0;
  wire  [7:0]       update_ready;
  wire  [3:0]       queue_valid;
  logic [3:0]       queue_ready = 4'd0;
  wire  [3:0][63:0] queue_data;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [60:0] scan_in = '0;
  wire  [60:0] scan_out;
  logic        mbist_mode = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  tomah_fc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .edge_update0_valid(update_valid[0]),
    .edge_update0_ready(update_ready[0]),
    .edge_update0_data(update_data[0]),
    .edge_update1_valid(update_valid[1]),
    .edge_update1_ready(update_ready[1]),
    .edge_update1_data(update_data[1]),
    .edge_update2_valid(update_valid[2]),
    .edge_update2_ready(update_ready[2]),
    .edge_update2_data(update_data[2]),
    .edge_update3_valid(update_valid[3]),
    .edge_update3_ready(update_ready[3]),
    .edge_update3_data(update_data[3]),
    .edge_update4_valid(update_valid[4]),
    .edge_update4_ready(update_ready[4]),
    .edge_update4_data(update_data[4]),
    .edge_update5_valid(update_valid[5]),
    .edge_update5_ready(update_ready[5]),
    .edge_update5_data(update_data[5]),
    .edge_update6_valid(update_valid[6]),
    .edge_update6_ready(update_ready[6]),
    .edge_update6_data(update_data[6]),
    .edge_update7_valid(update_valid[7]),
    .edge_update7_ready(update_ready[7]),
    .edge_update7_data(update_data[7]),
    .edge_queue0_valid(queue_valid[0]),
    .edge_queue0_ready(queue_ready[0]),
    .edge_queue0_data(queue_data[0]),
    .edge_queue1_valid(queue_valid[1]),
    .edge_queue1_ready(queue_ready[1]),
    .edge_queue1_data(queue_data[1]),
    .edge_queue2_valid(queue_valid[2]),
    .edge_queue2_ready(queue_ready[2]),
    .edge_queue2_data(queue_data[2]),
    .edge_queue3_valid(queue_valid[3]),
    .edge_queue3_ready(queue_ready[3]),
    .edge_queue3_data(queue_data[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Clocks, 909 ps and 2.5 ns, with an offset between them
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always begin
    #0.3 hclk = 1'b1;
    #1.25 hclk = 1'b0;
    #0.95;
  end

  // Sampling windows
  // Outputs are judged at the falling edge of their clock, from the first
  // rising edge after both resets have been released.
  logic checking_core = 1'b0;
  logic checking_fabric = 1'b0;
  int   errors = 0;
  int   unknown_count [0:20];
  real  unknown_first [0:20];
  string port_name [0:20];
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   queue_words = 0;
  int   read_samples = 0;

  // Name the judged ports
  initial begin
    for (int i = 0; i < 8; i++) begin
      port_name[i] = $sformatf("edge_update%0d_ready", i);
    end
    for (int p = 0; p < 4; p++) begin
      port_name[8 + p] = $sformatf("edge_queue%0d_valid", p);
      port_name[12 + p] = $sformatf("edge_queue%0d_data", p);
    end
    port_name[16] = "mbist_done";
    port_name[17] = "mbist_fail";
    port_name[18] = "ahb_hreadyout";
    port_name[19] = "ahb_hresp";
    port_name[20] = "ahb_hrdata";
    for (int n = 0; n <= 20; n++) begin
      unknown_count[n] = 0;
      unknown_first[n] = 0.0;
    end
  end

  task automatic note_unknown(input int port);
    if (unknown_count[port] == 0) begin
      unknown_first[port] = $realtime;
    end
    unknown_count[port] = unknown_count[port] + 1;
    if (unknown_count[port] <= REPORT_LIMIT) begin
      $display("UNKNOWN %s at %0.3f ns", port_name[port], $realtime);
    end
    errors = errors + 1;
  endtask

  // Judge the core-clock outputs
  always @(negedge clk) begin
    if (checking_core) begin
      core_samples = core_samples + 1;
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(update_ready[i])) begin
          note_unknown(i);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(queue_valid[p])) begin
          note_unknown(8 + p);
        end else if (queue_valid[p] === 1'b1 && $isunknown(queue_data[p])) begin
          note_unknown(12 + p);
        end
      end
      if ($isunknown(mbist_done)) begin
        note_unknown(16);
      end
      if ($isunknown(mbist_fail)) begin
        note_unknown(17);
      end
    end
  end

  // Count the queue words taken
  always @(posedge clk) begin
    if (checking_core) begin
      for (int p = 0; p < 4; p++) begin
        if (queue_valid[p] === 1'b1 && queue_ready[p] === 1'b1) begin
          queue_words = queue_words + 1;
        end
      end
    end
  end

  // Judge the fabric-clock outputs
  always @(negedge hclk) begin
    if (checking_fabric) begin
      fabric_samples = fabric_samples + 1;
      if ($isunknown(ahb_hreadyout)) begin
        note_unknown(18);
      end
      if ($isunknown(ahb_hresp)) begin
        note_unknown(19);
      end
    end
  end

  // Run one AHB transfer and return its read data and response
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waited = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      waited = waited + 1;
      if (waited > WATCHDOG_CYCLES) begin
        $display("TIMEOUT ahb transfer to 0x%03h", address);
        $display("RESET_X FAIL");
        $finish;
      end
      @(posedge hclk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;

    // Judge read data at the end of an OKAY read
    if (!write && error === 1'b0) begin
      read_samples = read_samples + 1;
      if ($isunknown(read_data)) begin
        note_unknown(20);
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    ahb_transfer(1'b1, address, data, ignored, error);
    $display("write 0x%03h = 0x%08h, %s", address, data, error === 1'b0 ? "OKAY" : "ERROR");
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    $display("read 0x%03h = 0x%08h, %s", address, data, error === 1'b0 ? "OKAY" : "ERROR");
  endtask

  // Offer a few updates on every port
  task automatic send_updates();
    int sent [8];
    int total;
    int waited;
    for (int i = 0; i < 8; i++) begin
      sent[i] = 0;
    end
    total = 0;
    waited = 0;
    while (total < 8 * UPDATES_PER_PORT) begin
      @(posedge clk);
      for (int i = 0; i < 8; i++) begin
        if (update_valid[i] === 1'b1 && update_ready[i] === 1'b1) begin
          sent[i] = sent[i] + 1;
          total = total + 1;
        end
      end
      #0.1;
      for (int i = 0; i < 8; i++) begin
        logic [12:0] vertex;
        vertex = 13'((i * 1031 + sent[i] * 517) % 8192);
        update_valid[i] = sent[i] < UPDATES_PER_PORT;
        update_data[i] = {2'b00, 1'b0, vertex, 32'(100 + i + sent[i])};
      end
      waited = waited + 1;
      if (waited > WATCHDOG_CYCLES) begin
        $display("TIMEOUT updates, %0d of %0d accepted", total, 8 * UPDATES_PER_PORT);
        $display("RESET_X FAIL");
        $finish;
      end
    end
    $display("updates accepted: %0d", total);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    int polls;

    $display("control outputs: edge_update*_ready, edge_queue*_valid, ahb_hreadyout, ahb_hresp, mbist_done, mbist_fail");
    $display("data outputs judged while valid: edge_queue*_data with its valid, ahb_hrdata at the end of an OKAY read");
    $display("not judged: scan_out, which carries chain data in shift mode only");

    // Hold both resets for their minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        while ($realtime < RESET_NS) begin
          @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns, at least %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        while ($realtime < RESET_NS) begin
          @(posedge hclk);
        end
        @(negedge hclk);
        hresetn = 1'b1;
        $display("hresetn released at %0.3f ns, at least %0d hclk cycles", $realtime, FABRIC_RESET_CYCLES);
      end
    join

    // Judge every output from the next rising edge of its clock
    fork
      begin
        @(posedge clk);
        checking_core = 1'b1;
        $display("checking clk outputs from %0.3f ns", $realtime);
      end
      begin
        @(posedge hclk);
        checking_fabric = 1'b1;
        $display("checking hclk outputs from %0.3f ns", $realtime);
      end
    join

    // Wait for the slave to leave reset on the third hclk edge
    wait (hresetn === 1'b1);
    repeat (2) @(posedge hclk);

    // Read the identity and wait for the core to leave reset
    ahb_read(12'h000, data);
    polls = 0;
    data = 32'hFFFF_FFFF;
    while (data[3] !== 1'b0) begin
      ahb_read(12'h008, data);
      polls = polls + 1;
      if (polls > 100) begin
        $display("TIMEOUT core reset seen from hclk");
        $display("RESET_X FAIL");
        $finish;
      end
    end

    // Fill the properties, then change some of them
    ahb_write(12'h00C, 32'hFFFF_0000);
    ahb_write(12'h004, 32'h0000_0002);
    send_updates();
    @(posedge clk);
    #0.1;
    update_valid = 8'd0;

    // Start an iteration and take its queue words
    queue_ready = 4'hF;
    ahb_write(12'h004, 32'h0000_0001);
    ahb_read(12'h008, data);
    repeat (400) @(posedge clk);
    ahb_read(12'h008, data);
    ahb_read(12'h018, data);

    $display("samples: %0d clk, %0d hclk, %0d reads, %0d queue words", core_samples, fabric_samples,
             read_samples, queue_words);
    for (int n = 0; n <= 20; n++) begin
      if (unknown_count[n] != 0) begin
        $display("UNKNOWN_SUMMARY %s %0d first %0.3f ns", port_name[n], unknown_count[n], unknown_first[n]);
      end
    end
    if (queue_words == 0) begin
      $display("no queue word was seen, so no queue data was judged");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_CYCLES * 4.0);
    $display("TIMEOUT watchdog");
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
