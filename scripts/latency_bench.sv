// Update latency bench

`timescale 1ns/1ps

module latency_bench;

  import fc_pkg::*;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int WRITE_TIMEOUT_CYCLES = 100;
  localparam int READY_TIMEOUT_CYCLES = 200;
  localparam int AHB_TIMEOUT_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 12;
  localparam logic [31:0] FILL_PATTERN = 32'h0001_0000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0]       update_valid = 8'd0;
  logic [7:0][47:0] update_data = '0;
  wire  [7:0]       update_ready;
  wire  [3:0]       queue_valid;
  logic [3:0]       queue_ready = 4'hF;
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

  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_mode = 1'b0;
  wire                    mbist_done;
  wire                    mbist_fail;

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

  // Run the clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // Record the property writes
  int          write_count = 0;
  int          write_partition;
  int          write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_mask;
  realtime     write_time;

  task automatic record_write(int partition, int bank, logic [6:0] address, logic [63:0] mask);
    write_count++;
    write_partition = partition;
    write_bank = bank;
    write_address = address;
    write_mask = mask;
    write_time = $realtime;
  endtask

  // Watch every bank's write port
  // The macro's gated write clock is watched with its enable as the macro samples them, so a write counts at the
  // edge at which the register file takes it.
  for (genvar b = 0; b < BANKS; b++) begin : g_watch
    always @(posedge dut.u_partition0.g_bank[b].u_bank.u_ram.u_macro.wclk) begin
      if (dut.u_partition0.g_bank[b].u_bank.u_ram.u_macro.wen_in === 1'b1) begin
        record_write(0, b, dut.u_partition0.g_bank[b].u_bank.u_ram.u_macro.waddr_in,
                     dut.u_partition0.g_bank[b].u_bank.u_ram.u_macro.wmask_in);
      end
    end

    always @(posedge dut.u_partition1.g_bank[b].u_bank.u_ram.u_macro.wclk) begin
      if (dut.u_partition1.g_bank[b].u_bank.u_ram.u_macro.wen_in === 1'b1) begin
        record_write(1, b, dut.u_partition1.g_bank[b].u_bank.u_ram.u_macro.waddr_in,
                     dut.u_partition1.g_bank[b].u_bank.u_ram.u_macro.wmask_in);
      end
    end

    always @(posedge dut.u_partition2.g_bank[b].u_bank.u_ram.u_macro.wclk) begin
      if (dut.u_partition2.g_bank[b].u_bank.u_ram.u_macro.wen_in === 1'b1) begin
        record_write(2, b, dut.u_partition2.g_bank[b].u_bank.u_ram.u_macro.waddr_in,
                     dut.u_partition2.g_bank[b].u_bank.u_ram.u_macro.wmask_in);
      end
    end

    always @(posedge dut.u_partition3.g_bank[b].u_bank.u_ram.u_macro.wclk) begin
      if (dut.u_partition3.g_bank[b].u_bank.u_ram.u_macro.wen_in === 1'b1) begin
        record_write(3, b, dut.u_partition3.g_bank[b].u_bank.u_ram.u_macro.waddr_in,
                     dut.u_partition3.g_bank[b].u_bank.u_ram.u_macro.wmask_in);
      end
    end
  end

  int errors = 0;

  task automatic error(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // AHB-Lite write
  // Inputs change and outputs are sampled at the falling hclk edge, so the transfer is free of races with the
  // slave's flops.
  task automatic ahb_write(logic [11:0] address, logic [31:0] data, string name);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT_CYCLES) begin
      @(negedge hclk);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      error($sformatf("AHB write of %s did not end within %0d hclk cycles", name, AHB_TIMEOUT_CYCLES));
    end else if (ahb_hresp !== 1'b0) begin
      error($sformatf("AHB write of %s ended with ERROR", name));
    end else begin
      $display("AHB write %s = 0x%08h done after %0d wait states", name, data, waits);
    end
    @(negedge hclk);
  endtask

  // Send one update and time it to its property write
  task automatic measure(int port, int partition, int bank, int word, int half);
    logic [12:0] vertex;
    realtime     accept_time;
    int          waits;
    int          writes_before;
    int          cycles;
    string       label;

    vertex = {partition[1:0], word[6:0], half[0], bank[2:0]};
    label = $sformatf("port %0d partition %0d bank %0d vertex 0x%04h", port, partition, bank, vertex);

    // Offer the update until the port takes it
    @(negedge clk);
    writes_before = write_count;
    update_data[port] = {2'b00, OP_ADD, vertex, 32'd1};
    update_valid[port] = 1'b1;
    waits = 0;
    while (update_ready[port] !== 1'b1 && waits < READY_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waits++;
    end
    if (update_ready[port] !== 1'b1) begin
      update_valid[port] = 1'b0;
      error($sformatf("%s: ready stayed low for %0d cycles", label, READY_TIMEOUT_CYCLES));
      return;
    end
    accept_time = $realtime + CLK_PERIOD_NS / 2.0;
    @(negedge clk);
    update_valid[port] = 1'b0;
    update_data[port] = '0;

    // Wait for the write
    waits = 0;
    while (write_count == writes_before && waits < WRITE_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waits++;
    end
    if (write_count == writes_before) begin
      error($sformatf("%s: no property write within %0d cycles", label, WRITE_TIMEOUT_CYCLES));
      return;
    end
    cycles = int'((write_time - accept_time) / CLK_PERIOD_NS);
    if (write_partition != partition || write_bank != bank) begin
      error($sformatf("%s: written in partition %0d bank %0d", label, write_partition, write_bank));
    end
    if (write_address != word[6:0]) begin
      error($sformatf("%s: written at word %0d, expected %0d", label, write_address, word));
    end
    if (write_mask != (half[0] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF)) begin
      error($sformatf("%s: write mask 0x%016h for half %0d", label, write_mask, half));
    end
    $display("LATENCY %s cycles %0d", label, cycles);

    // Let the pipeline empty so that the next update meets no contention
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
    end
    if (write_count != writes_before + 1) begin
      error($sformatf("%s: %0d property writes instead of one", label, write_count - writes_before));
    end
  endtask

  initial begin
    int measured;

    // Reset both domains
    $display("reset: rst_n for %0d clk cycles, hresetn for %0d hclk cycles", CORE_RESET_CYCLES,
             FABRIC_RESET_CYCLES);
    repeat (FABRIC_RESET_CYCLES) begin
      @(posedge hclk);
    end
    #0.1;
    hresetn = 1'b1;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;

    // Wait for the update ports and the register port
    repeat (READY_TIMEOUT_CYCLES) begin
      if (update_ready !== 8'hFF) begin
        @(negedge clk);
      end
    end
    if (update_ready !== 8'hFF) begin
      error($sformatf("update ports not ready after reset (ready %b)", update_ready));
    end
    repeat (10) begin
      @(negedge hclk);
    end

    // Fill the banks
    $display("fill: every property set to 0x%08h", FILL_PATTERN);
    ahb_write(REG_FILL_VALUE, FILL_PATTERN, "FILL_VALUE");
    ahb_write(REG_CONTROL, 32'h0000_0002, "CONTROL.FILL");
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
    end
    if (write_count != PARTITIONS * BANKS * 128) begin
      error($sformatf("fill: %0d bank word writes, expected %0d", write_count, PARTITIONS * BANKS * 128));
    end else begin
      $display("fill: %0d bank word writes seen", write_count);
    end

    // Time one update from each port to each bank of each partition
    measured = 0;
    if (errors == 0) begin
      for (int port = 0; port < UPDATE_PORTS; port++) begin
        $display("port %0d: %0d updates", port, PARTITIONS * BANKS);
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            measure(port, partition, bank, (port * 37 + partition * 11 + bank * 5) % 128, (port + bank) % 2);
            measured++;
          end
        end
      end
    end

    $display("LATENCY_END measured %0d errors %0d", measured, errors);
    $finish;
  end

endmodule
