// tomah-fc top-level testbench

`timescale 1ns / 1ps

module tomah_fc_tb;

  import fc_pkg::*;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real hclk_period_ns;
  real watchdog_us;
  real watchdog_end_ns;

  // minimum reset lengths
  int reset_clk_cycles;
  int reset_hclk_cycles;
  int reset_assert_edges;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // edge update ports
  logic [7:0] update_valid;
  logic [7:0] update_ready;
  logic [47:0] update_data [8];

  // queue links
  logic [3:0] queue_valid;
  logic [3:0] queue_ready;
  logic [63:0] queue_data [4];

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // test ports
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_mode;
  logic mbist_done;
  logic mbist_fail;

  // single-slave bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready(ahb_hready),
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

  // reference model and link checkers
  fc_reference_model model;
  fc_queue_checker link_checker [4];

  // ---------------------------------------------------------------------------------------------
  // Reporting

  longint cycle;
  longint hcycle;
  bit finished;

  function automatic void fail(string text);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (at %0t, clk cycle %0d)", test_name, text, $realtime, cycle);

      // Stop with $fatal, because $finish leaves the simulator's exit status at 0
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  task automatic run_clk();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  endtask

  // start hclk at a random phase to the core clock
  task automatic run_hclk();
    int period_ps;
    int phase_ps;
    period_ps = int'(hclk_period_ns * 1000.0);
    phase_ps = 1 + ($urandom % period_ps);
    #(phase_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #((period_ps / 2) / 1000.0);
      hclk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  endtask

  // Wait out the deadline, which a directed run moves at each part. A move wakes the wait, so a new deadline may lie
  // earlier or later than the old one.
  event watchdog_moved;

  task automatic run_watchdog();
    while ($realtime < watchdog_end_ns) begin
      fork
        #(watchdog_end_ns - $realtime);
        @(watchdog_moved);
      join_any
      disable fork;
    end
    fail($sformatf("watchdog: %s did not finish within %0.1f us", test_name, watchdog_us));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Update ports and the tile model

  logic [47:0] port_queue [8][$];
  bit [7:0] ready_seen;
  int valid_gap_percent;
  longint accepted_total;
  longint accepted_during_fabric_reset;
  longint vertex_accept_cycle [8192];
  bit measuring;
  longint measured_cycles [$];

  // background traffic
  bit background_on;
  int background_percent;
  bit background_add_only;
  int hot_vertex [16];
  int excluded_vertex;

  // tile feedback: each queued vertex sends one update, and the tile stops reading while its updates wait
  bit tile_feedback;
  int tile_backlog_limit;
  int tile_backlog;
  int tile_port;
  bit tile_blocked;

  // queue link control
  int queue_ready_percent;
  bit [3:0] queue_hold;
  bit [3:0] queue_valid_seen;
  logic [63:0] queue_data_seen [4];
  longint queue_words_total;

  // link rate on a full frontier
  bit rate_watch_on;
  int rate_words [4];
  longint rate_first [4];
  longint rate_last [4];

  // port closure around a drain
  int edge_accepts;
  bit stop_watch_on;
  longint stop_armed;
  longint stop_closed;
  longint stop_reopened;
  int stop_history [4];
  int stop_travel_accepts [4];
  int stop_target;
  logic [31:0] stop_target_value;
  logic [31:0] stop_bitmap_address;
  logic [31:0] stop_bitmap_value;
  int stop_log_vertex [$];
  longint stop_log_cycle [$];

  // one-bank bursts: acceptances per partition against what the partition can hold
  bit burst_watch_on;
  int burst_capacity;
  longint burst_first [4];
  longint burst_last [4];
  int burst_count [4];

  // per-vertex operation, fixed for the run so that no vertex mixes operations
  bit vertex_op [8192];
  logic [31:0] decreasing_value;

  // reset tracking
  int core_reset_edges;
  real core_reset_fall_ns;
  bit core_reset_wipe;
  int fabric_reset_edges;
  longint core_release_time;
  longint fabric_release_time;
  bit core_ever_released;
  bit mbist_mode_used;
  bit fabric_ever_released;

  function automatic logic [47:0] update_word(int vertex, bit op, logic [31:0] value);
    logic [1:0] reserved;
    reserved = 2'($urandom);
    update_word = {reserved, op, vertex[12:0], value};
  endfunction

  function automatic void push_update(int port, logic [47:0] word);
    port_queue[port].push_back(word);
  endfunction

  function automatic int pending_updates();
    pending_updates = 0;
    for (int i = 0; i < 8; i++) begin
      pending_updates += port_queue[i].size();
    end
  endfunction

  // value for an update: changing ones lower a min or add a nonzero amount
  function automatic logic [31:0] pick_value(int vertex, bit must_change);
    logic [31:0] current;
    if (vertex_op[vertex] == OP_ADD) begin
      pick_value = ($urandom % 4 == 0) ? $urandom : ($urandom % 64);
      if (must_change && pick_value == 0) begin
        pick_value = 1;
      end
    end else begin
      current = model.property_known[vertex] ? model.property_value[vertex] : 32'hffff_ffff;
      if (must_change || $urandom % 4 != 0) begin
        pick_value = (current == 0) ? 0 : ($urandom % current);
      end else begin
        pick_value = $urandom;
      end
    end
  endfunction

  function automatic int random_vertex();
    int choice;
    do begin
      choice = $urandom % 100;
      if (choice < 20) begin
        random_vertex = hot_vertex[$urandom % 16];
      end else if (choice < 35) begin
        random_vertex = (($urandom % 8192) & ~7) | 5;
      end else begin
        random_vertex = $urandom % 8192;
      end
    end while (random_vertex == excluded_vertex);
  endfunction

  function automatic logic [47:0] random_update();
    int vertex;
    vertex = random_vertex();
    if (background_add_only) begin
      random_update = update_word(vertex, OP_ADD, $urandom % 16);
    end else begin
      random_update = update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b0));
    end
  endfunction

  // tile answers a queued vertex with an update to another vertex
  function automatic void tile_answer(int vertex);
    int target;
    target = (vertex * 1103 + 4099 + int'(model.scans_checked) * 977) % 8192;
    if (target == excluded_vertex) begin
      target = (target + 1) % 8192;
    end
    if (background_add_only) begin
      push_update(tile_port, update_word(target, OP_ADD, 1 + $urandom % 7));
    end else begin
      push_update(tile_port, update_word(target, vertex_op[target], pick_value(target, 1'b0)));
    end
    tile_port = (tile_port + 1) % 8;
    tile_backlog++;
  endfunction

  // Storage that a partition's lane credits may fill: both lane FIFOs and the bank queue, with the updates held in the
  // edge buffers and spine stages of the two ports that feed it. A burst to one bank can run ahead of the bank's rate
  // of one update a cycle by no more than that.
  function automatic void count_burst_acceptance(int partition);
    if (burst_count[partition] == 0) begin
      burst_first[partition] = cycle;
    end
    burst_count[partition]++;
    burst_last[partition] = cycle;
    if (burst_count[partition] > int'(cycle - burst_first[partition]) + 1 + burst_capacity) begin
      fail($sformatf("partition %0d accepted %0d updates to one bank in %0d cycles, more than one a cycle plus the %0d that its lane FIFOs, bank queue and ports can hold",
                     partition, burst_count[partition], cycle - burst_first[partition] + 1, burst_capacity));
    end
  endfunction

  // note the edge at which every update port closed, and the model state just before it
  function automatic void watch_stop();
    if (cycle <= stop_armed) begin
      return;
    end
    if (stop_closed < 0) begin
      if (ready_seen == 8'h00) begin
        stop_closed = cycle;
        stop_travel_accepts = stop_history;
        stop_target_value = model.property_value[stop_target];
        stop_bitmap_value = model.read_bitmap(stop_bitmap_address);
      end else begin
        for (int i = 0; i < 3; i++) begin
          stop_history[i] = stop_history[i + 1];
        end
        stop_history[3] = edge_accepts;
      end
    end else if (stop_reopened < 0 && ready_seen != 8'h00) begin
      stop_reopened = cycle;
    end
  endfunction

  // update acceptance at the previous edge
  function automatic void take_acceptance(int port);
    logic [47:0] word;
    int vertex;
    word = update_data[port];
    if (port_queue[port].size() > 0 && port_queue[port][0] == word) begin
      void'(port_queue[port].pop_front());
    end
    vertex = int'(word[44:32]);
    if (core_reset_edges >= reset_assert_edges) begin
      fail($sformatf("edge_update%0d accepted an update at the %0d. clk edge after rst_n fell at %0t", port,
                     core_reset_edges, core_reset_fall_ns));
    end
    if (core_reset_edges > 0) begin
      return;
    end
    if (mbist_mode) begin
      fail($sformatf("edge_update%0d accepted an update with mbist_mode set", port));
    end
    model.accept_update(word, cycle);
    accepted_total++;
    if (fabric_reset_edges > 0) begin
      accepted_during_fabric_reset++;
    end
    vertex_accept_cycle[vertex] = cycle;
    if (burst_watch_on) begin
      count_burst_acceptance(vertex >> 11);
    end
    if (stop_watch_on) begin
      stop_log_vertex.push_back(vertex);
      stop_log_cycle.push_back(cycle);
    end
    if (measuring) begin
      measured_cycles.push_back(cycle);
    end
    if (tile_backlog > 0) begin
      tile_backlog--;
    end
  endfunction

  // Expected word of a full frontier's scan, in bitmap order. Sorted position i holds vertex
  // {i[10:7], i[5:2], i[6], i[1:0]}, and the last slot of word 511 ends the scan.
  function automatic logic [63:0] full_scan_word(int partition, int index);
    int position;
    logic [10:0] vertex;
    for (int s = 0; s < 4; s++) begin
      position = 4 * index + s;
      vertex = {position[10:7], position[5:2], position[6], position[1:0]};
      full_scan_word[16 * s +: 16] = {1'b1, index == 511 && s == 3, 1'b0, partition[1:0], vertex};
    end
  endfunction

  // check a word of the full scan and note its cycle
  function automatic void take_rate_word(int partition, logic [63:0] data);
    logic [63:0] expected;
    if (rate_words[partition] >= 512) begin
      fail($sformatf("edge_queue%0d carried a word after the 512 words of the full scan: %h", partition, data));
    end
    expected = full_scan_word(partition, rate_words[partition]);
    if (data !== expected) begin
      fail($sformatf("edge_queue%0d word %0d of the full scan: expected %h, seen %h", partition, rate_words[partition],
                     expected, data));
    end
    if (rate_words[partition] == 0) begin
      rate_first[partition] = cycle;
    end
    rate_last[partition] = cycle;
    rate_words[partition]++;
  endfunction

  // one queue word per link and edge
  function automatic void take_queue_word(int partition, logic [63:0] data);
    string text;
    queue_words_total++;
    if (core_reset_edges >= reset_assert_edges || !core_ever_released) begin
      fail($sformatf("edge_queue%0d transferred a word while the core was in reset", partition));
    end
    if (core_reset_edges > 0) begin
      return;
    end
    text = link_checker[partition].take_word(data);
    if (text != "") begin
      fail(text);
    end
    if (rate_watch_on) begin
      take_rate_word(partition, data);
    end
    if (tile_feedback) begin
      for (int s = 0; s < 4; s++) begin
        if (data[16 * s + 15]) begin
          tile_answer(int'(data[16 * s +: 13]));
        end
      end
    end
  endfunction

  // compare finished scans with the model once every link has ended one
  function automatic void resolve_scans();
    bit [2047:0] seen [4];
    string text;
    while (link_checker[0].completed.size() > 0 && link_checker[1].completed.size() > 0 &&
           link_checker[2].completed.size() > 0 && link_checker[3].completed.size() > 0) begin
      for (int p = 0; p < 4; p++) begin
        seen[p] = link_checker[p].completed.pop_front();
      end
      text = model.check_scans(seen);
      if (text != "") begin
        fail(text);
      end
    end
  endfunction

  // edge ports, sampled and driven at the falling edge
  always @(negedge clk) begin
    if (!finished) begin

      // transfers at the previous rising edge
      edge_accepts = 0;
      for (int i = 0; i < 8; i++) begin
        if (update_valid[i] && ready_seen[i]) begin
          take_acceptance(i);
          edge_accepts++;
        end
      end
      if (stop_watch_on) begin
        watch_stop();
      end
      for (int p = 0; p < 4; p++) begin
        if (queue_valid_seen[p] && queue_ready[p]) begin
          take_queue_word(p, queue_data_seen[p]);
        end else if (queue_valid_seen[p] && core_reset_edges == 0 && rst_n) begin
          if (!queue_valid[p] || queue_data[p] !== queue_data_seen[p]) begin
            fail($sformatf("edge_queue%0d dropped or changed a word before it was taken", p));
          end
        end
      end
      resolve_scans();

      // a core reset loses everything accepted up to now
      if (core_reset_wipe) begin
        core_reset_applied();
        core_reset_wipe = 1'b0;
      end

      // reset behaviour of the ports
      if (core_reset_edges >= reset_assert_edges) begin
        if (update_ready !== 8'h00) begin
          fail($sformatf("edge update ready %b at the %0d. clk edge after rst_n fell", update_ready, core_reset_edges));
        end
        if (queue_valid !== 4'h0) begin
          fail($sformatf("edge queue valid %b while the core is in reset", queue_valid));
        end
      end
      // BIST outputs low in reset, in the first cycles after it and in functional mode
      if (mbist_mode) begin
        mbist_mode_used = 1'b1;
      end else if (core_reset_edges >= 4) begin
        mbist_mode_used = 1'b0;
      end
      if (core_reset_edges >= 4 || (rst_n && core_ever_released && (cycle <= core_release_time + 100 || !mbist_mode_used))) begin
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
          fail($sformatf("mbist_done %b and mbist_fail %b with no BIST run able to end or fail (mbist_mode %b, %0d cycles after the core reset)",
                         mbist_done, mbist_fail, mbist_mode, cycle - core_release_time));
        end
      end
      if (mbist_mode && core_ever_released && update_ready !== 8'h00) begin
        fail($sformatf("edge update ready %b with mbist_mode set", update_ready));
      end
      if (rst_n && core_ever_released && cycle > core_release_time + 16) begin
        if ($isunknown(update_ready) || $isunknown(queue_valid) || $isunknown(mbist_done) || $isunknown(mbist_fail)) begin
          fail($sformatf("unknown control output: ready %b queue valid %b mbist_done %b mbist_fail %b",
                         update_ready, queue_valid, mbist_done, mbist_fail));
        end
      end

      // background traffic
      if (background_on) begin
        for (int i = 0; i < 8; i++) begin
          if (port_queue[i].size() < 2 && ($urandom % 100) < background_percent) begin
            push_update(i, random_update());
          end
        end
      end

      // drive update ports; a presented update stays until it is taken
      for (int i = 0; i < 8; i++) begin
        if (update_valid[i] && !ready_seen[i] && port_queue[i].size() > 0 && update_data[i] == port_queue[i][0]) begin
          update_valid[i] = 1'b1;
        end else if (port_queue[i].size() > 0 && ($urandom % 100) >= valid_gap_percent) begin
          update_valid[i] = 1'b1;
          update_data[i] = port_queue[i][0];
        end else begin
          update_valid[i] = 1'b0;
          update_data[i] = {$urandom, $urandom};
        end
      end

      // drive queue ready
      tile_blocked = tile_feedback && (tile_backlog > tile_backlog_limit);
      for (int p = 0; p < 4; p++) begin
        queue_ready[p] = core_ever_released && !tile_blocked && !queue_hold[p] && (($urandom % 100) < queue_ready_percent);
      end
    end
  end

  // sample the handshakes at the edge itself, because the core reset closes the ports at once
  always @(posedge clk) begin
    ready_seen <= update_ready;
    queue_valid_seen <= queue_valid;
    for (int p = 0; p < 4; p++) begin
      queue_data_seen[p] <= queue_data[p];
    end
  end

  // reset edge counters
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges <= 0;
    end
  end

  // wait until every offered update is taken
  task automatic wait_updates_taken(int limit_cycles = 40000);
    longint start;
    start = cycle;
    while (pending_updates() > 0 || update_valid != 8'h00) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d updates still waiting at the edge ports after %0d cycles (ready %b)",
                       pending_updates(), limit_cycles, update_ready));
      end
    end
  endtask

  // wait until every started scan has been seen and checked
  task automatic wait_scans_checked(int limit_cycles = 40000);
    longint start;
    start = cycle;
    while (model.pending_scans() > 0) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d scans not ended on the queue links after %0d cycles (words seen %0d %0d %0d %0d)",
                       model.pending_scans(), limit_cycles, link_checker[0].words_seen, link_checker[1].words_seen,
                       link_checker[2].words_seen, link_checker[3].words_seen));
      end
    end
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_RESET = 2;

  bit sequence_write [16];
  logic [11:0] sequence_address [16];
  logic [2:0] sequence_size [16];
  logic [31:0] sequence_wdata [16];
  logic [31:0] sequence_rdata [16];
  int sequence_response [16];
  longint sequence_data_cycle [16];
  longint sequence_done_cycle [16];
  int ahb_wait_limit;
  bit ahb_pipelined;
  bit ahb_busy;
  longint data_phase_starts;

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endtask

  // run transfers 0..count-1 from one master process; with immediate set the first address phase is driven at once
  int ahb_request_count;
  int ahb_request_length;
  bit ahb_request_immediate;
  int ahb_served_count;

  task automatic ahb_sequence(int count, bit immediate = 1'b0);
    ahb_request_length = count;
    ahb_request_immediate = immediate;
    ahb_busy = 1'b1;
    ahb_request_count++;
    wait (ahb_served_count == ahb_request_count);
  endtask

  always begin
    wait (ahb_request_count != ahb_served_count);
    run_sequence(ahb_request_length, ahb_request_immediate);
    ahb_served_count = ahb_request_count;
  end

  task automatic run_sequence(int count, bit immediate);
    int next_index;
    int address_index;
    int data_index;
    int completed;
    int waits;
    bit last_response;
    bit last_ready;
    bit first;
    next_index = 1;
    address_index = 0;
    data_index = -1;
    completed = 0;
    waits = 0;
    last_response = 1'b0;
    last_ready = 1'b1;
    first = 1'b1;
    ahb_busy = 1'b1;
    while (completed < count) begin
      if (!(first && immediate && hclk == 1'b0)) begin
        @(negedge hclk);
      end
      first = 1'b0;

      // abort on a fabric reset
      if (!hresetn) begin
        for (int i = completed; i < count; i++) begin
          sequence_response[i] = RESPONSE_RESET;
        end
        drive_idle();
        ahb_busy = 1'b0;
        return;
      end

      // drive address and write data
      if (address_index >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = sequence_address[address_index];
        ahb_hwrite = sequence_write[address_index];
        ahb_hsize = sequence_size[address_index];
        if (data_index < 0) begin
          ahb_hwdata = sequence_wdata[address_index];
        end
      end else begin
        drive_idle();
      end
      if (data_index >= 0) begin
        ahb_hwdata = sequence_wdata[data_index];
      end

      // sample the slave just after the drive
      #0.001;
      if (data_index >= 0) begin
        if (last_response && !last_ready && !(ahb_hresp && ahb_hreadyout)) begin
          fail($sformatf("AHB ERROR response at 0x%03h not followed by its second cycle (hresp %b hreadyout %b)",
                         sequence_address[data_index], ahb_hresp, ahb_hreadyout));
        end
        if (ahb_hreadyout) begin
          if (ahb_hresp && !(last_response && !last_ready)) begin
            fail($sformatf("AHB ERROR response at 0x%03h without its first cycle", sequence_address[data_index]));
          end
          if ($isunknown(ahb_hresp) || (!sequence_write[data_index] && !ahb_hresp && $isunknown(ahb_hrdata))) begin
            fail($sformatf("AHB response at 0x%03h has unknown bits (hresp %b hrdata %h)",
                           sequence_address[data_index], ahb_hresp, ahb_hrdata));
          end
          sequence_rdata[data_index] = ahb_hrdata;
          sequence_response[data_index] = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
          sequence_done_cycle[data_index] = cycle;
          completed++;
          data_index = -1;
        end else begin
          waits++;
          if ($isunknown(ahb_hreadyout)) begin
            fail("AHB hreadyout unknown in a data phase");
          end
          if (waits > ahb_wait_limit) begin
            fail($sformatf("AHB %s at 0x%03h still waiting after %0d hclk cycles",
                           sequence_write[data_index] ? "write" : "read", sequence_address[data_index], waits));
          end
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        if (fabric_reset_edges == 0 && fabric_ever_released && hcycle > fabric_release_time + 4) begin
          fail($sformatf("AHB slave not ready and OKAY outside a data phase (hreadyout %b hresp %b)",
                         ahb_hreadyout, ahb_hresp));
        end
      end
      last_response = ahb_hresp;
      last_ready = ahb_hreadyout;

      // advance at the coming rising edge when hready is high
      if (ahb_hreadyout) begin
        if (address_index >= 0) begin
          data_index = address_index;
          sequence_data_cycle[data_index] = cycle;
          data_phase_starts++;
          waits = 0;
          last_response = 1'b0;
          last_ready = 1'b1;
        end
        address_index = -1;
      end
      if (address_index < 0 && next_index < count && (ahb_pipelined || data_index < 0)) begin
        address_index = next_index;
        next_index++;
      end
    end
    @(posedge hclk);
    ahb_busy = 1'b0;
  endtask

  // one transfer
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output int response, input logic [2:0] size = 3'd2, input bit immediate = 1'b0);
    sequence_write[0] = write;
    sequence_address[0] = address;
    sequence_size[0] = size;
    sequence_wdata[0] = wdata;
    ahb_sequence(1, immediate);
    rdata = sequence_rdata[0];
    response = sequence_response[0];
  endtask

  function automatic string response_name(int response);
    case (response)
      RESPONSE_OKAY: response_name = "OKAY";
      RESPONSE_ERROR: response_name = "ERROR";
      default: response_name = "aborted by reset";
    endcase
  endfunction

  // register write with its expected response
  task automatic register_write(logic [11:0] address, logic [31:0] data, int expected = RESPONSE_OKAY);
    logic [31:0] unused;
    int response;
    ahb_access(1'b1, address, data, unused, response);
    if (response != expected) begin
      fail($sformatf("AHB write 0x%08h to 0x%03h: expected %s, seen %s", data, address,
                     response_name(expected), response_name(response)));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data, input int expected = RESPONSE_OKAY);
    int response;
    ahb_access(1'b0, address, 32'd0, data, response);
    if (response != expected) begin
      fail($sformatf("AHB read of 0x%03h: expected %s, seen %s", address, response_name(expected),
                     response_name(response)));
    end
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AHB read of 0x%03h: expected 0x%08h, seen 0x%08h (mask 0x%08h)", address, expected, data, mask));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cluster commands

  task automatic set_fill_value(logic [31:0] value);
    register_write(REG_FILL_VALUE, value);
    model.fill_value = value;
    model.fill_value_known = 1'b1;
  endtask

  task automatic set_indirect_address(logic [31:0] address);
    register_write(REG_INDIRECT_ADDRESS, address);
    model.indirect_address = address;
    model.indirect_address_known = 1'b1;
  endtask

  // iteration start; the model places updates that arrive meanwhile once the scan is seen
  task automatic start_iteration();
    model.start_begin();
    register_write(REG_CONTROL, 32'h1);
    model.start_end();
  endtask

  task automatic fill(logic [31:0] value);
    if (model.pending_scans() != 0) begin
      wait_scans_checked();
    end
    set_fill_value(value);
    register_write(REG_CONTROL, 32'h2);
    model.fill(value);
  endtask

  task automatic property_read(int vertex, output logic [31:0] value);
    set_indirect_address({19'd0, vertex[12:0]});
    register_read(REG_INDIRECT_DATA, value);
  endtask

  task automatic property_check(int vertex);
    logic [31:0] value;
    property_read(vertex, value);
    if (model.property_known[vertex] && value !== model.property_value[vertex]) begin
      fail($sformatf("property of vertex 0x%04h: expected 0x%08h, seen 0x%08h", vertex, model.property_value[vertex], value));
    end
  endtask

  task automatic property_write(int vertex, logic [31:0] value);
    set_indirect_address({19'd0, vertex[12:0]});
    register_write(REG_INDIRECT_DATA, value);
    model.write_property(vertex, value);
  endtask

  function automatic logic [31:0] bitmap_address(int partition, int region, int macro, int word, int half);
    bitmap_address = {1'b1, 18'd0, partition[1:0], 4'd0, region[0], macro[0], word[3:0], half[0]};
  endfunction

  task automatic bitmap_check(logic [31:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] known;
    set_indirect_address(address);
    register_read(REG_INDIRECT_DATA, value);
    expected = model.read_bitmap(address);
    known = model.bitmap_known(address);
    if ((value & known) !== (expected & known)) begin
      fail($sformatf("bitmap word at indirect address 0x%08h: expected 0x%08h, seen 0x%08h", address, expected, value));
    end
  endtask

  task automatic bitmap_write(logic [31:0] address, logic [31:0] value);
    set_indirect_address(address);
    register_write(REG_INDIRECT_DATA, value);
    model.write_bitmap(address, value);
  endtask

  // read-write registers that the model knows
  task automatic register_file_check();
    if (model.fill_value_known) begin
      register_expect(REG_FILL_VALUE, model.fill_value);
    end
    if (model.indirect_address_known) begin
      register_expect(REG_INDIRECT_ADDRESS, model.indirect_address);
    end
  endtask

  // current region as STATUS reports it, with no scan active once every scan has ended on the links
  task automatic status_check_region();
    if (model.pending_scans() == 0) begin
      register_expect(REG_STATUS, {31'd0, model.current_region[0]}, 32'h3);
    end else begin
      register_expect(REG_STATUS, {31'd0, model.current_region[0]}, 32'h1);
    end
  endtask

  // sample of properties: hot vertices, bank and half corners, random ones
  task automatic property_sample(int count);
    for (int i = 0; i < 16; i++) begin
      property_check(hot_vertex[i]);
    end
    property_check(0);
    property_check(8191);
    for (int i = 0; i < count; i++) begin
      property_check($urandom % 8192);
    end
  endtask

  // both halves of a few words per region and partition
  task automatic bitmap_sample(int count);
    for (int i = 0; i < count; i++) begin
      bitmap_check(bitmap_address($urandom % 4, $urandom % 2, $urandom % 2, $urandom % 16, $urandom % 2));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  // hold rst_n low for the minimum length in both clocks, asserted at a random point of a cycle
  task automatic core_reset(int extra_clk_cycles = 0);
    real length_ns;
    real delay_ns;
    int period_ps;
    longint phase_ps;
    length_ns = reset_clk_cycles * period_ns;
    if (reset_hclk_cycles * hclk_period_ns > length_ns) begin
      length_ns = reset_hclk_cycles * hclk_period_ns;
    end
    length_ns += extra_clk_cycles * period_ns;
    delay_ns = ($urandom % 1000) * period_ns / 1000.0;

    // Move a fall that would land within 1 ps of a rising clk edge 3 ps later. At the edge itself the bench and the
    // design can take the fall in either order, so an update taken there would be judged as taken in reset.
    period_ps = int'(period_ns * 1000.0);
    phase_ps = longint'(($realtime + delay_ns) * 1000.0) % period_ps;
    if (phase_ps <= 1 || phase_ps >= period_ps - 1) begin
      delay_ns += 0.003;
    end
    #(delay_ns);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    core_reset_wipe = 1'b1;
    #(length_ns);
    rst_n = 1'b1;
    core_release_time = cycle;
    for (int p = 0; p < 4; p++) begin
      link_checker[p].clear();
    end
  endtask

  function automatic void core_reset_applied();
    model.reset_core();
    for (int p = 0; p < 4; p++) begin
      link_checker[p].clear();
    end
    tile_backlog = 0;
  endfunction

  task automatic fabric_reset(int extra_hclk_cycles = 0);
    real length_ns;
    length_ns = reset_hclk_cycles * hclk_period_ns;
    if (reset_clk_cycles * period_ns > length_ns) begin
      length_ns = reset_clk_cycles * period_ns;
    end
    length_ns += extra_hclk_cycles * hclk_period_ns;
    #(($urandom % 1000) * hclk_period_ns / 1000.0);
    hresetn = 1'b0;
    model.reset_fabric();
    #(length_ns);

    // release synchronously to hclk, as an AHB-Lite reset is
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    fabric_release_time = hcycle;
  endtask

  // wait until the fabric sees the core out of reset
  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS still shows the core in reset 200 reads after rst_n was released");
      end
    end while (status[3]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Traffic

  // collision-free traffic: each cycle two updates per partition to different banks, one update per port
  task automatic queue_collision_free(int cycles, int mode);
    int bank [2];
    int group;
    int vertex;
    int word;
    logic [31:0] value;
    bit op;
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < 4; p++) begin
        if (mode == 0) begin
          bank[0] = $urandom % 8;
          bank[1] = (bank[0] + 1 + $urandom % 7) % 8;
        end else begin
          group = $urandom % 2;
          bank[0] = 4 * group + $urandom % 4;
          bank[1] = 4 * group + (bank[0] + 1 + $urandom % 3) % 4;
        end
        for (int u = 0; u < 2; u++) begin
          word = $urandom % 128;

          // mode 1 adds on odd words, mode 2 lowers a min on even words
          if (mode == 1) begin
            word = word | 1;
          end else if (mode == 2) begin
            word = word & ~1;
          end
          vertex = (p << 11) | (word << 4) | (($urandom % 2) << 3) | bank[u];
          op = (mode == 1) ? OP_ADD : ((mode == 2) ? OP_MIN : vertex_op[vertex]);
          if (mode == 0) begin
            value = pick_value(vertex, 1'b0);
          end else if (mode == 1) begin
            value = 1 + $urandom % 1000;
          end else begin
            value = decreasing_value;
            decreasing_value = decreasing_value - 1;
          end
          push_update((2 * p + u + c) % 8, update_word(vertex, op, value));
        end
      end
    end
  endtask

  // accepted updates per cycle over the steady part of a measured phase
  function automatic real steady_rate(int margin);
    longint first;
    longint last;
    int count;
    if (measured_cycles.size() < 4 * margin) begin
      return 0.0;
    end
    first = measured_cycles[0] + margin;
    last = measured_cycles[measured_cycles.size() - 1] - margin;
    count = 0;
    foreach (measured_cycles[i]) begin
      if (measured_cycles[i] >= first && measured_cycles[i] < last) begin
        count++;
      end
    end
    steady_rate = real'(count) / real'(last - first);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Bank conflicts between the two lanes

  // one burst on two ports per partition: one port's pairs alternate bank 0 and another bank, two pairs collide
  task automatic lane_conflict_burst(int length, bit swap, output int span [4]);
    int vertices [4][$];
    int bank;
    int vertex;
    int port;
    longint first;
    longint last;
    for (int p = 0; p < 4; p++) begin
      vertices[p].delete();
      for (int k = 0; k < length; k++) begin
        for (int side = 0; side < 2; side++) begin
          if (side == 0) begin
            bank = (k % 2 == 0 || k == 3) ? 0 : 1 + k % 7;
          end else begin
            bank = (k % 2 == 1 || k == 2) ? 0 : 1 + k % 7;
          end
          vertex = (p << 11) | (k << 4) | (side << 3) | bank;
          port = 2 * p + (side ^ int'(swap));
          vertices[p].push_back(vertex);
          push_update(port, update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b0)));
        end
      end
    end
    wait_updates_taken();
    for (int p = 0; p < 4; p++) begin
      first = vertex_accept_cycle[vertices[p][0]];
      last = first;
      foreach (vertices[p][i]) begin
        if (vertex_accept_cycle[vertices[p][i]] < first) begin
          first = vertex_accept_cycle[vertices[p][i]];
        end
        if (vertex_accept_cycle[vertices[p][i]] > last) begin
          last = vertex_accept_cycle[vertices[p][i]];
        end
      end
      span[p] = int'(last - first) + 1;
    end
  endtask

  // Each colliding pair delays one lane by one cycle, and the loser takes the next conflict, so the lane FIFOs
  // absorb the delay and every port keeps taking one update a cycle. A lane that kept losing would fill its FIFO.
  task automatic test_lane_conflicts();
    int span [4];
    int length;
    length = 24;
    for (int burst = 0; burst < 8; burst++) begin

      // vary the phase and which port of a pair carries the colliding updates
      wait_clk(20 + burst);
      lane_conflict_burst(length, burst[1], span);
      for (int p = 0; p < 4; p++) begin
        if (span[p] > length + 1) begin
          fail($sformatf("partition %0d took %0d cycles for %0d updates with two colliding pairs (burst %0d), at most %0d expected",
                         p, span[p], 2 * length, burst, length + 1));
        end
      end
      note($sformatf("conflict burst %0d: %0d %0d %0d %0d cycles for %0d updates per partition",
                     burst, span[0], span[1], span[2], span[3], 2 * length));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    real rate;
    real lowest;
    string phase_name [3];
    phase_name[0] = "same bank group, every min lowers";
    phase_name[1] = "same bank group, every add nonzero";
    phase_name[2] = "any bank group, random values";
    fill(32'hffff_ffff);
    lowest = 100.0;
    for (int phase = 0; phase < 3; phase++) begin

      // run one phase of collision-free traffic
      measured_cycles.delete();
      measuring = 1'b1;
      queue_collision_free(600, 2 - phase);
      wait_updates_taken();
      measuring = 1'b0;
      rate = steady_rate(40);
      note($sformatf("phase %0d (%s): %0d updates, %0.3f accepted per cycle in the steady window",
                     phase, phase_name[phase], measured_cycles.size(), rate));
      if (rate < lowest) begin
        lowest = rate;
      end

      // start an iteration; its scan streams during the next phase
      start_iteration();
    end
    $display("FIGURE update_rate %0.2f", lowest);
    if (lowest < 8.0) begin
      fail($sformatf("sustained update rate %0.3f per cycle on collision-free traffic, below 8", lowest));
    end

    // two colliding pairs in each burst cost no port any cycle
    test_lane_conflicts();

    // check the last scan, properties and bitmaps
    wait_scans_checked();
    status_check_region();
    property_sample(32);
    bitmap_sample(8);
    start_iteration();
    wait_scans_checked();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Same-vertex merges and both halves of one word

  function automatic int vertex_with_op(bit op, int partition);
    int vertex;
    do begin
      vertex = (partition << 11) | ($urandom % 2048);
    end while (vertex_op[vertex] != op);
    vertex_with_op = vertex;
  endfunction

  // filler update to a bank that none of the targets use
  function automatic logic [47:0] filler_update(int partition, int bank);
    int vertex;
    vertex = (partition << 11) | (($urandom % 256) << 3) | bank;
    filler_update = update_word(vertex, OP_ADD, 0);
  endfunction

  task automatic test_merges();
    int same_vertex;
    int half_vertex;
    int partition;
    int checked [$];
    for (int distance = 0; distance < 4; distance++) begin
      for (int op = 0; op < 2; op++) begin
        partition = (2 * distance + op) % 4;
        same_vertex = vertex_with_op(op[0], partition);
        half_vertex = vertex_with_op(op[0], partition);
        while ((half_vertex & 7) == (same_vertex & 7) || vertex_op[half_vertex ^ 8] != op[0]) begin
          half_vertex = vertex_with_op(op[0], partition);
        end
        checked.push_back(same_vertex);
        checked.push_back(half_vertex);
        checked.push_back(half_vertex ^ 8);

        // same vertex: port 0 back to back, port 1 at the distance; halves on ports 2 and 3 at the distance
        for (int t = 0; t < 8; t++) begin
          if (t == 0 || t == 1 || t == 3) begin
            push_update(0, update_word(same_vertex, op[0], pick_value(same_vertex, t != 3)));
          end else begin
            push_update(0, filler_update((partition + 1) % 4, 0));
          end
          if (t == distance || t == distance + 1) begin
            push_update(1, update_word(same_vertex, op[0], pick_value(same_vertex, 1'b1)));
          end else begin
            push_update(1, filler_update((partition + 1) % 4, 1));
          end
          if (t == 0) begin
            push_update(2, update_word(half_vertex, op[0], pick_value(half_vertex, 1'b1)));
          end else begin
            push_update(2, filler_update((partition + 2) % 4, 2));
          end
          if (t == distance) begin
            push_update(3, update_word(half_vertex ^ 8, op[0], pick_value(half_vertex ^ 8, 1'b1)));
          end else begin
            push_update(3, filler_update((partition + 2) % 4, 3));
          end
        end
        wait_updates_taken();
      end
    end

    // every merged property, then the frontier of the merges
    foreach (checked[i]) begin
      property_check(checked[i]);
    end
    start_iteration();
    wait_scans_checked();
    note($sformatf("merges at distances 0 to 3 checked on %0d vertices", checked.size()));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random traffic with back pressure

  task automatic test_random();
    fill(32'h8000_0000 | ($urandom >> 1));
    test_merges();

    // random traffic, gaps on every update port, random queue ready, tile answering every vertex
    valid_gap_percent = 10 + $urandom % 40;
    queue_ready_percent = 30 + $urandom % 60;
    background_percent = 30 + $urandom % 60;
    tile_feedback = 1'b1;
    tile_backlog_limit = 8 + $urandom % 24;
    note($sformatf("valid gaps %0d%%, queue ready %0d%%, offered %0d%%, tile backlog limit %0d",
                   valid_gap_percent, queue_ready_percent, background_percent, tile_backlog_limit));
    background_on = 1'b1;
    for (int iteration = 0; iteration < 6; iteration++) begin
      wait_clk(250 + $urandom % 250);
      start_iteration();
      note($sformatf("iteration %0d started during traffic", iteration));
    end
    background_on = 1'b0;
    wait_clk(200);
    tile_feedback = 1'b0;
    wait_updates_taken();
    wait_scans_checked();

    // properties, the bitmap words and a last scan
    property_sample(24);
    bitmap_sample(8);
    start_iteration();
    wait_scans_checked();
    valid_gap_percent = 0;
    queue_ready_percent = 100;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scans of empty, sparse and full frontiers

  task automatic test_scan();
    int next_region;
    logic [31:0] address;
    logic [31:0] value;
    int response;
    bit busy_seen;
    longint released;
    longint read_done;
    logic [63:0] near_full [3];

    fill(32'h4000_0000);

    // empty frontier: one word per link with last in slot 0
    start_iteration();
    wait_scans_checked();
    status_check_region();
    note("empty frontier scanned");

    // sparse frontier from updates and bitmap writes, with the first and last vertex of a partition
    for (int i = 0; i < 12; i++) begin
      int vertex;
      vertex = $urandom % 8192;
      push_update(i % 8, update_word(vertex, OP_ADD, 1 + $urandom % 100));
    end
    wait_updates_taken();
    next_region = model.current_region ^ 1;
    bitmap_write(bitmap_address(0, next_region, 0, 0, 0), 32'h0000_0001);
    bitmap_write(bitmap_address(3, next_region, 1, 15, 1), 32'h8000_0000);
    bitmap_write(bitmap_address(2, next_region, 1, 7, 0), 32'h0100_2000);
    start_iteration();
    wait_scans_checked();
    status_check_region();
    bitmap_check(bitmap_address(3, model.current_region, 1, 15, 1));
    bitmap_check(bitmap_address(2, model.current_region, 1, 7, 0));
    note("sparse frontier scanned");

    // dense frontier from bitmap writes, so that ranks carry between nibbles past the 32nd set bit of a word
    next_region = model.current_region ^ 1;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) begin
        int macro;
        int word;
        macro = $urandom % 2;
        word = $urandom % 16;
        bitmap_write(bitmap_address(p, next_region, macro, word, 0), $urandom | $urandom);
        bitmap_write(bitmap_address(p, next_region, macro, word, 1), $urandom | $urandom);
      end
    end
    start_iteration();
    wait_scans_checked();
    status_check_region();
    note("dense frontier scanned");

    // words whose ranks carry out of a nibble into groups 9 to 15
    // Bit 63 is clear in two of them, so a carry bit of bits 28 to 31 that a late group took by mistake would
    // change that group's last vertex instead of merging into it.
    near_full[0] = 64'h7fff_fffe_ffff_fffe;
    near_full[1] = 64'h7fff_fffe_f000_0007;
    near_full[2] = 64'hffff_ffff_ffff_fffc;
    next_region = model.current_region ^ 1;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        bitmap_write(bitmap_address(p, next_region, k % 2, 4 * k + p, 0), near_full[k][31:0]);
        bitmap_write(bitmap_address(p, next_region, k % 2, 4 * k + p, 1), near_full[k][63:32]);
      end
    end
    start_iteration();
    wait_scans_checked();
    status_check_region();
    note("near-full frontier words scanned");

    // full frontier: every vertex changes, two updates per partition and cycle
    for (int c = 0; c < 1024; c++) begin
      for (int i = 0; i < 8; i++) begin
        push_update(i, update_word(((i / 2) << 11) | (2 * c + i % 2), OP_ADD, 1));
      end
    end
    wait_updates_taken();
    tile_feedback = 1'b1;
    tile_backlog_limit = 16;
    start_iteration();
    note("full frontier scan started, tile answers every vertex");

    // property access in mid-scan drains while the tile is blocked; it must not wait for the scan
    wait_clk(60);
    property_check(8191);
    if (model.pending_scans() == 0) begin
      fail("full scan ended before the mid-scan property access completed, so the case was not tested");
    end
    note("property access completed in mid-scan with the tile blocked");

    // hold every link off in mid-scan; a bitmap access must wait for the scan
    queue_hold = 4'hf;
    wait_clk(100);
    register_read(REG_STATUS, value);
    if (!value[1]) begin
      fail("STATUS does not show the scan active while the links are held off in mid-scan");
    end
    address = bitmap_address(1, model.current_region, 0, 9, 1);
    set_indirect_address(address);
    busy_seen = 1'b0;
    fork
      begin
        ahb_access(1'b0, REG_INDIRECT_DATA, 32'd0, value, response);
        read_done = cycle;
      end
      begin
        wait_clk(300);
        busy_seen = ahb_busy;
        released = cycle;
        queue_hold = 4'h0;
      end
    join
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("bitmap read in mid-scan: expected OKAY, seen %s", response_name(response)));
    end
    if (!busy_seen || read_done < released) begin
      fail("bitmap read in mid-scan completed while the scan was held off, before the scan ended");
    end
    wait_scans_checked();
    if ((value & model.bitmap_known(address)) !== (model.read_bitmap(address) & model.bitmap_known(address))) begin
      fail($sformatf("bitmap read in mid-scan: expected 0x%08h, seen 0x%08h", model.read_bitmap(address), value));
    end
    note("bitmap access waited for the held-off scan");

    // start in mid-scan: the frontier from the tile's answers, then an iteration start while it streams
    start_iteration();
    wait_clk(80);
    if (model.pending_scans() == 0) begin
      fail("scan of the tile's answers ended too early to test a start in mid-scan");
    end
    start_iteration();
    note("iteration start issued in mid-scan completed");
    wait_clk(100);
    tile_feedback = 1'b0;
    wait_updates_taken();
    wait_scans_checked();
    status_check_region();
    bitmap_sample(6);
    property_sample(8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register file, fill, indirect access and AHB errors

  task automatic test_access();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] pattern;
    int next_region;
    int vertex;
    logic [11:0] unmapped [6];
    logic [31:0] bad_control [8];
    logic [31:0] address;

    // identification, read-only registers and readback
    register_expect(REG_ID, CLUSTER_ID);
    register_write(REG_ID, 32'h1234_5678);
    register_expect(REG_ID, CLUSTER_ID);
    register_expect(REG_CONTROL, 32'd0);
    register_expect(REG_STATUS, 32'd0, 32'h1f);
    register_write(REG_STATUS, 32'hffff_ffff);
    register_expect(REG_STATUS, 32'd0, 32'h1f);
    register_read(REG_MBIST_STATUS, previous);
    register_write(REG_MBIST_STATUS, ~previous);
    register_expect(REG_MBIST_STATUS, previous);
    register_read(REG_MBIST_FAIL0, previous);
    register_write(REG_MBIST_FAIL0, ~previous);
    register_expect(REG_MBIST_FAIL0, previous);
    register_read(REG_MBIST_FAIL1, previous);
    register_write(REG_MBIST_FAIL1, ~previous);
    register_expect(REG_MBIST_FAIL1, previous);
    for (int i = 0; i < 6; i++) begin
      set_fill_value($urandom);
      register_file_check();
    end
    set_indirect_address(32'h8000_185b);
    register_file_check();
    set_indirect_address(32'h0000_1fff);
    register_file_check();
    note("register file read and written");

    // unmapped addresses and sizes other than a word
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h03c;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hffc;
    set_fill_value(32'h0bad_f00d);
    foreach (unmapped[i]) begin
      register_read(unmapped[i], value, RESPONSE_ERROR);
      register_write(unmapped[i], 32'h1, RESPONSE_ERROR);
    end
    for (int size = 0; size < 4; size++) begin
      int response;
      if (size != 2) begin
        ahb_access(1'b0, REG_ID, 32'd0, value, response, 3'(size));
        if (response != RESPONSE_ERROR) begin
          fail($sformatf("read of ID with hsize %0d: expected ERROR, seen %s", size, response_name(response)));
        end
        ahb_access(1'b1, REG_FILL_VALUE, 32'h5555_aaaa, value, response, 3'(size));
        if (response != RESPONSE_ERROR) begin
          fail($sformatf("write of FILL_VALUE with hsize %0d: expected ERROR, seen %s", size, response_name(response)));
        end
        ahb_access(1'b1, REG_CONTROL, 32'h1, value, response, 3'(size));
        if (response != RESPONSE_ERROR) begin
          fail($sformatf("write of CONTROL with hsize %0d: expected ERROR, seen %s", size, response_name(response)));
        end
      end
    end
    register_expect(REG_FILL_VALUE, 32'h0bad_f00d);
    note("unmapped addresses and sizes answered with ERROR");

    // fill, then CONTROL with no bit, several bits or MBIST_START without mbist_mode
    fill(32'h1357_9bdf);
    property_sample(8);
    set_fill_value(32'h0000_0000);
    bad_control[0] = 32'h0;
    bad_control[1] = 32'h3;
    bad_control[2] = 32'h5;
    bad_control[3] = 32'h6;
    bad_control[4] = 32'h7;
    bad_control[5] = 32'h11;
    bad_control[6] = 32'h8000_0002;
    bad_control[7] = 32'h4;
    foreach (bad_control[i]) begin
      register_write(REG_CONTROL, bad_control[i], RESPONSE_ERROR);
    end
    wait_clk(400);
    if (model.pending_scans() != 0 || link_checker[0].in_scan()) begin
      fail("a rejected CONTROL write started an iteration");
    end
    status_check_region();
    property_check(77);
    property_check(4242);
    note("bad CONTROL writes answered with ERROR and had no effect");

    // pipelined transfers, an error among them
    ahb_pipelined = 1'b1;
    sequence_write[0] = 1'b1;
    sequence_address[0] = REG_FILL_VALUE;
    sequence_wdata[0] = 32'hcafe_0001;
    sequence_write[1] = 1'b0;
    sequence_address[1] = REG_FILL_VALUE;
    sequence_write[2] = 1'b0;
    sequence_address[2] = REG_ID;
    sequence_write[3] = 1'b1;
    sequence_address[3] = 12'h040;
    sequence_wdata[3] = 32'h0;
    sequence_write[4] = 1'b0;
    sequence_address[4] = REG_FILL_VALUE;
    sequence_write[5] = 1'b1;
    sequence_address[5] = REG_INDIRECT_ADDRESS;
    sequence_wdata[5] = 32'h0000_0123;
    sequence_write[6] = 1'b0;
    sequence_address[6] = REG_INDIRECT_ADDRESS;
    sequence_write[7] = 1'b0;
    sequence_address[7] = REG_INDIRECT_DATA;
    for (int i = 0; i < 8; i++) begin
      sequence_size[i] = 3'd2;
      if (!sequence_write[i]) begin
        sequence_wdata[i] = $urandom;
      end
    end
    ahb_sequence(8);
    ahb_pipelined = 1'b0;
    if (sequence_response[1] != RESPONSE_OKAY || sequence_rdata[1] !== 32'hcafe_0001 ||
        sequence_response[2] != RESPONSE_OKAY || sequence_rdata[2] !== CLUSTER_ID ||
        sequence_response[3] != RESPONSE_ERROR || sequence_response[4] != RESPONSE_OKAY ||
        sequence_rdata[4] !== 32'hcafe_0001 || sequence_rdata[6] !== 32'h0000_0123 ||
        sequence_response[7] != RESPONSE_OKAY || sequence_rdata[7] !== model.property_value[12'h123]) begin
      fail($sformatf("pipelined transfers: responses %0d %0d %0d %0d %0d %0d %0d %0d, read data %h %h %h %h %h",
                     sequence_response[0], sequence_response[1], sequence_response[2], sequence_response[3],
                     sequence_response[4], sequence_response[5], sequence_response[6], sequence_response[7],
                     sequence_rdata[1], sequence_rdata[2], sequence_rdata[4], sequence_rdata[6], sequence_rdata[7]));
    end
    model.fill_value = 32'hcafe_0001;
    model.indirect_address = 32'h0000_0123;
    register_file_check();
    note("pipelined transfers checked");

    // indirect property access: complementary halves of a word, every bank of every partition
    // Each half is read after a write to the other half, so a write-mask bit stuck at 1 on either side shows.
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 8; bank++) begin
        vertex = (partition << 11) | 12'h5a0 | bank;
        pattern = 32'h5a5a_0000 | (partition << 8) | bank;
        property_write(vertex, pattern);
        property_write(vertex | 8, ~pattern);
        property_check(vertex);
        property_write(vertex, pattern);
        property_check(vertex | 8);
      end
    end
    note("both halves of a word written in each order in every bank");
    for (int i = 0; i < 16; i++) begin
      property_write($urandom % 8192, $urandom);
    end
    property_sample(8);

    // a write to a property leaves the frontier alone; an update sets it
    next_region = model.current_region ^ 1;
    push_update(0, update_word(12'h5a0, OP_MIN, 32'h0));
    push_update(1, update_word(12'h5a9, OP_ADD, 32'h0));
    wait_updates_taken();
    bitmap_check(bitmap_address(0, next_region, 0, 11, 0));
    bitmap_check(bitmap_address(0, next_region, 0, 11, 1));
    bitmap_check(bitmap_address(0, next_region, 1, 11, 0));
    property_check(12'h5a0);
    property_check(12'h5a9);
    note("indirect property access checked");

    // invalid-word rule: after a fill every word reads 0 and a half write clears the other half
    fill(32'h0000_00ff);
    next_region = model.current_region ^ 1;
    bitmap_check(bitmap_address(1, next_region, 0, 3, 0));
    bitmap_write(bitmap_address(1, next_region, 0, 3, 0), 32'h1234_5678);
    bitmap_check(bitmap_address(1, next_region, 0, 3, 0));
    bitmap_check(bitmap_address(1, next_region, 0, 3, 1));
    bitmap_write(bitmap_address(1, next_region, 1, 4, 1), 32'h8765_4321);
    bitmap_check(bitmap_address(1, next_region, 1, 4, 0));
    bitmap_check(bitmap_address(1, next_region, 1, 4, 1));

    // stale macro data behind an invalidated word
    bitmap_write(bitmap_address(2, next_region, 1, 7, 0), 32'hffff_ffff);
    bitmap_write(bitmap_address(2, next_region, 1, 7, 1), 32'hffff_ffff);
    start_iteration();
    wait_scans_checked();
    start_iteration();
    wait_scans_checked();
    next_region = model.current_region ^ 1;
    bitmap_check(bitmap_address(2, next_region, 1, 7, 0));
    bitmap_check(bitmap_address(2, next_region, 1, 7, 1));
    bitmap_write(bitmap_address(2, next_region, 1, 7, 1), 32'h0f0f_0f0f);
    bitmap_check(bitmap_address(2, next_region, 1, 7, 0));
    bitmap_check(bitmap_address(2, next_region, 1, 7, 1));

    // a masked update into an invalidated word sets only its bit
    bitmap_write(bitmap_address(3, model.current_region, 0, 2, 0), 32'hffff_ffff);
    bitmap_write(bitmap_address(3, model.current_region, 0, 2, 1), 32'hffff_ffff);
    start_iteration();
    wait_scans_checked();
    next_region = model.current_region ^ 1;
    push_update(2, update_word((3 << 11) | (2 << 7) | 1, OP_ADD, 32'h1));
    wait_updates_taken();
    bitmap_check(bitmap_address(3, next_region, 0, 2, 0));
    bitmap_check(bitmap_address(3, next_region, 0, 2, 1));

    // the current region reads back what was written
    address = bitmap_address(0, model.current_region, 1, 12, 1);
    bitmap_write(address, 32'ha5a5_5a5a);
    bitmap_check(address);
    start_iteration();
    wait_scans_checked();
    bitmap_check(address);
    note("bitmap access and the invalid-word rule checked");

    // core in reset: core commands answer ERROR, fabric registers still work
    fork
      core_reset(400);
      begin
        wait_clk(40);
        register_expect(REG_STATUS, 32'h8, 32'h8);
        register_write(REG_CONTROL, 32'h1, RESPONSE_ERROR);
        register_write(REG_CONTROL, 32'h2, RESPONSE_ERROR);
        register_read(REG_INDIRECT_DATA, value, RESPONSE_ERROR);
        register_write(REG_INDIRECT_DATA, 32'h1, RESPONSE_ERROR);
        register_expect(REG_ID, CLUSTER_ID);
        set_fill_value(32'h2468_ace0);
        register_expect(REG_FILL_VALUE, 32'h2468_ace0);
        register_expect(REG_STATUS, 32'h8, 32'h8);
      end
    join
    wait_core_ready();
    register_expect(REG_STATUS, 32'd0, 32'h1f);
    fill(32'h0000_1111);
    property_sample(4);
    start_iteration();
    wait_scans_checked();
    note("accesses while the core is in reset checked");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Commands issued in each cycle after the last accepted update

  int drain_next_vertex;

  // distinct vertices for each trial, two per partition and cycle on different banks
  function automatic int drain_vertex(int port, int step);
    int local_vertex;
    local_vertex = (drain_next_vertex + 2 * step + port % 2) % 2048;
    drain_vertex = ((port / 2) << 11) | local_vertex;
  endfunction

  task automatic drain_traffic(int cycles, output int vertices [$]);
    int vertex;
    vertices.delete();
    for (int step = 0; step < cycles; step++) begin
      for (int port = 0; port < 8; port++) begin
        vertex = drain_vertex(port, step);
        vertices.push_back(vertex);
        push_update(port, update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b1)));
      end
    end
    drain_next_vertex = (drain_next_vertex + 2 * cycles) % 2048;
  endtask

  task automatic test_drain();
    int vertices [$];
    int offset;
    longint issue;
    longint last_before;
    longint first_after;
    longint fill_done;
    logic [31:0] value;
    logic [31:0] expected_old;
    logic [31:0] expected_new;
    logic [31:0] address;
    logic [31:0] fill_word;
    logic [47:0] word;
    int target;
    int response;
    bit applied;

    drain_next_vertex = 0;
    fill(32'hffff_ff00);
    for (int command = 0; command < 4; command++) begin
      for (int trial = 0; trial < 14; trial++) begin
        offset = trial - 4;

        // set up what the command needs previous the traffic
        target = drain_vertex(7, 5);
        if (command == 1) begin
          fill_word = 32'h7000_0000 + trial;
          set_fill_value(fill_word);
        end else if (command == 2) begin
          set_indirect_address({19'd0, target[12:0]});
        end else if (command == 3) begin
          address = bitmap_address(target >> 11, model.current_region ^ 1, (target >> 2) & 1, (target >> 7) & 15,
                                   (target >> 6) & 1);
          set_indirect_address(address);
        end
        expected_old = model.property_value[target];

        // six cycles of updates on all ports, then the command at an offset to the last acceptance
        @(negedge clk);
        drain_traffic(6, vertices);
        word = port_queue[7][5];
        expected_new = fc_reference_model::apply_op(word, expected_old);
        while (pending_updates() == 8 * 6) begin
          @(negedge clk);
        end
        issue = cycle + 5 + offset;
        while (cycle < issue) begin
          @(negedge clk);
        end
        case (command)
          0: begin
            start_iteration();
            wait_updates_taken();
            wait_scans_checked();
          end
          1: begin
            model.fill_begin();
            register_write(REG_CONTROL, 32'h2);
            fill_done = sequence_done_cycle[0];
            model.fill_end(fill_word);
            wait_updates_taken();

            // updates overwritten by the fill come previous every update that follows it
            last_before = -1;
            first_after = 64'h7fff_ffff_ffff_ffff;
            for (int e = 0; e < model.fill_event_word.size(); e++) begin
              int vertex;
              vertex = int'(model.fill_event_word[e][44:32]);
              property_read(vertex, value);
              if (fc_reference_model::apply_op(model.fill_event_word[e], fill_word) === fill_word) begin
                if (value !== fill_word) begin
                  fail($sformatf("vertex 0x%04h after a fill during its update: seen 0x%08h, expected 0x%08h",
                                 vertex, value, fill_word));
                end
                continue;
              end
              if (value === fill_word) begin
                applied = 1'b0;
              end else if (value === fc_reference_model::apply_op(model.fill_event_word[e], fill_word)) begin
                applied = 1'b1;
              end else begin
                fail($sformatf("vertex 0x%04h after a fill during its update: seen 0x%08h, expected 0x%08h or 0x%08h",
                               vertex, value, fill_word, fc_reference_model::apply_op(model.fill_event_word[e], fill_word)));
              end
              if (applied && model.fill_event_cycle[e] < first_after) begin
                first_after = model.fill_event_cycle[e];
              end
              if (!applied && model.fill_event_cycle[e] > last_before) begin
                last_before = model.fill_event_cycle[e];
              end
              if (!applied && model.fill_event_cycle[e] > fill_done) begin
                fail($sformatf("fill overwrote vertex 0x%04h, whose update was accepted %0d cycles after the fill completed",
                               vertex, model.fill_event_cycle[e] - fill_done));
              end
            end
            if (last_before >= first_after) begin
              fail($sformatf("fill overwrote an update accepted at cycle %0d but not one accepted at cycle %0d",
                             last_before, first_after));
            end
            model.fill_resolve(first_after);
            start_iteration();
            wait_scans_checked();
          end
          2: begin
            ahb_access(1'b0, REG_INDIRECT_DATA, 32'd0, value, response);
            if (response != RESPONSE_OKAY) begin
              fail($sformatf("property read after traffic: expected OKAY, seen %s", response_name(response)));
            end
            if (vertex_accept_cycle[target] <= sequence_data_cycle[0] && value !== expected_new) begin
              fail($sformatf("property read of vertex 0x%04h issued %0d cycles after its update was accepted: expected 0x%08h, seen 0x%08h",
                             target, sequence_data_cycle[0] - vertex_accept_cycle[target], expected_new, value));
            end
            if (value !== expected_new && value !== expected_old) begin
              fail($sformatf("property read of vertex 0x%04h during its update: seen 0x%08h, expected 0x%08h or 0x%08h",
                             target, value, expected_old, expected_new));
            end
            wait_updates_taken();
          end
          default: begin
            bit expected_bit;
            int position;
            ahb_access(1'b0, REG_INDIRECT_DATA, 32'd0, value, response);
            wait_updates_taken();
            if (response != RESPONSE_OKAY) begin
              fail($sformatf("bitmap read after traffic: expected OKAY, seen %s", response_name(response)));
            end
            position = (((target >> 3) & 7) << 2) | (target & 3);
            expected_bit = (expected_new != expected_old);
            if (vertex_accept_cycle[target] <= sequence_data_cycle[0] && value[position] !== expected_bit) begin
              fail($sformatf("bitmap read issued %0d cycles after the update of vertex 0x%04h was accepted: bit %0d is %b",
                             sequence_data_cycle[0] - vertex_accept_cycle[target], target, position, value[position]));
            end
            if (vertex_accept_cycle[target] > sequence_done_cycle[0] && value[position] !== 1'b0) begin
              fail($sformatf("bitmap read shows vertex 0x%04h previous its update was accepted", target));
            end
          end
        endcase
      end
      note($sformatf("command %0d issued at offsets -4 to 9 cycles from the last accepted update", command));
    end
    start_iteration();
    wait_scans_checked();
    property_sample(16);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  // updates offered through a core reset, so that one is valid in the first cycle after it
  function automatic void offer_first_cycle_updates();
    int vertex;
    for (int port = 0; port < 8; port++) begin
      port_queue[port].delete();
      vertex = ((port / 2) << 11) | ($urandom % 2048);
      push_update(port, update_word(vertex, OP_ADD, 1 + $urandom % 9));
    end
  endfunction

  // after a core reset: the first-cycle updates alone make the next frontier, and the cluster works again
  task automatic check_after_core_reset(bit full);
    wait_core_ready();
    wait_updates_taken();
    start_iteration();
    wait_scans_checked();
    if (full) begin
      fill(32'h0000_8000 + $urandom % 256);
      for (int i = 0; i < 16; i++) begin
        push_update(i % 8, random_update());
      end
      wait_updates_taken();
      property_sample(2);
      start_iteration();
      wait_scans_checked();
    end
  endtask

  // a command that a reset may cut: 0 property read, 1 fill, 2 iteration start, 3 property write
  task automatic reset_command(int command, logic [31:0] write_data, output int response, output logic [31:0] value,
                              output longint done_cycle);
    logic [31:0] unused;
    case (command)
      0: ahb_access(1'b0, REG_INDIRECT_DATA, 32'd0, value, response);
      1: ahb_access(1'b1, REG_CONTROL, 32'h2, unused, response);
      2: ahb_access(1'b1, REG_CONTROL, 32'h1, unused, response);
      default: ahb_access(1'b1, REG_INDIRECT_DATA, write_data, unused, response);
    endcase
    done_cycle = sequence_done_cycle[0];
  endtask

  // Every cycle near both crossings of a command and every fourth cycle while the core works on it, or every cycle
  // of the command in the full sweep (+reset_sweep=full)
  bit full_reset_sweep;

  function automatic int next_offset(int offset, int last, int window);
    next_offset = (full_reset_sweep || offset < window || offset >= last - window) ? offset + 1 : offset + 4;
  endfunction

  // wait for the data phase of the command started after the given count
  task automatic wait_data_phase(longint starts);
    while (data_phase_starts == starts) begin
      @(negedge hclk);
    end
  endtask

  // duration of each command in clk cycles, from its data phase to its response
  task automatic measure_commands(output int clk_cycles [4]);
    int response;
    logic [31:0] value;
    longint done_cycle;
    for (int command = 0; command < 4; command++) begin
      set_indirect_address({19'd0, excluded_vertex[12:0]});
      set_fill_value(32'h3300_0000);
      if (command == 1 || command == 2) begin
        wait_scans_checked();
      end
      if (command == 2) begin
        model.start_begin();
      end
      reset_command(command, 32'h5eed_0000, response, value, done_cycle);
      if (command == 2) begin
        model.start_end();
      end
      if (command == 1) begin
        model.fill(32'h3300_0000);
      end
      if (command == 3) begin
        model.write_property(excluded_vertex, 32'h5eed_0000);
      end
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("command %0d without reset: expected OKAY, seen %s", command, response_name(response)));
      end
      clk_cycles[command] = int'(sequence_done_cycle[0] - sequence_data_cycle[0]);
    end
    wait_scans_checked();
    note($sformatf("command durations in clk cycles: read %0d, fill %0d, start %0d, write %0d",
                   clk_cycles[0], clk_cycles[1], clk_cycles[2], clk_cycles[3]));
  endtask

  // one trial: a command, and a core reset at an offset in clk cycles from its data phase
  task automatic core_reset_trial(int command, int offset, bit traffic);
    int response;
    logic [31:0] value;
    logic [31:0] expected;
    longint reset_time;
    longint done_cycle;
    longint starts;
    int first_response;
    logic [31:0] first_value;
    bit first_done;

    fill(32'h0000_4000 + $urandom % 4096);
    set_indirect_address({19'd0, excluded_vertex[12:0]});
    set_fill_value(32'h0000_2000);
    expected = model.property_value[excluded_vertex];
    background_on = traffic;
    wait_clk($urandom % 40);
    first_done = 1'b0;
    starts = data_phase_starts;
    if (command == 2) begin
      model.start_begin();
    end
    fork
      reset_command(command, $urandom, response, value, done_cycle);
      begin
        wait_data_phase(starts);
        while (cycle < sequence_data_cycle[0] + offset) begin
          @(negedge clk);
        end
        background_on = 1'b0;
        reset_time = cycle;
        offer_first_cycle_updates();
        core_reset();

        // a core access in the first hclk cycle after the release
        if (!ahb_busy) begin
          ahb_access(1'b0, REG_INDIRECT_DATA, 32'd0, first_value, first_response, 3'd2, 1'b1);
          first_done = 1'b1;
        end
      end
    join
    model.start_end();
    if (response == RESPONSE_OKAY && done_cycle > reset_time + 8.0 * hclk_period_ns / period_ns) begin
      fail($sformatf("command %0d answered OKAY %0d cycles after the core entered reset", command, done_cycle - reset_time));
    end
    if (response == RESPONSE_RESET) begin
      fail($sformatf("command %0d cut by a core reset got no response", command));
    end
    if (command == 0 && response == RESPONSE_OKAY && value !== expected) begin
      fail($sformatf("property read cut by a core reset answered OKAY with 0x%08h, expected 0x%08h", value, expected));
    end
    if (first_done && first_response == RESPONSE_RESET) begin
      fail("core access in the first cycle after the core reset was aborted");
    end
    check_after_core_reset(1'b0);
  endtask

  task automatic test_reset_core();
    int duration [4];
    int trials;
    background_add_only = 1'b1;
    tile_feedback = 1'b1;
    excluded_vertex = 8191;
    fill(32'h0000_1000);
    measure_commands(duration);

    // clk cycles of a command, with the command cut by the reset
    for (int command = 0; command < 4; command++) begin
      trials = 0;
      for (int offset = 0; offset <= duration[command] + 3; offset = next_offset(offset, duration[command] + 3, 24)) begin
        core_reset_trial(command, offset, offset % 2 == 0);
        trials++;
      end
      note($sformatf("core reset at %0d of %0d clk offsets of command %0d checked", trials, duration[command] + 4,
                     command));
    end

    // resets from a random state: traffic, scans and commands in flight
    for (int trial = 0; trial < 6; trial++) begin
      core_reset_trial($urandom % 4, $urandom % 200, 1'b1);
    end
    check_after_core_reset(1'b1);
    note("core resets from random states checked");
  endtask

  // one trial: a command, and a fabric reset at an offset in hclk cycles from its data phase
  int fabric_trials;

  task automatic fabric_reset_trial(int command, int offset);
    int response;
    int id_response;
    logic [31:0] value;
    logic [31:0] id_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] write_data;
    logic [31:0] fill_word;
    logic [31:0] status;
    logic [31:0] samples [4];
    longint done_cycle;
    longint starts;
    bit executed;
    longint scans_before;

    // commands that change many properties run without traffic
    fabric_trials++;
    background_on = (command == 0 || command == 3);
    wait_scans_checked();
    fill_word = 32'h6000_0000 + fabric_trials;
    write_data = 32'h5000_0000 + fabric_trials;
    set_fill_value(fill_word);
    set_indirect_address({19'd0, excluded_vertex[12:0]});
    old_value = model.property_value[excluded_vertex];
    if (command == 1) begin
      wait_updates_taken();
      for (int i = 0; i < 4; i++) begin
        samples[i] = model.property_value[1000 * i + 7];
      end
    end
    if (command == 2) begin
      model.start_begin();
    end
    scans_before = link_checker[0].scans_seen;
    starts = data_phase_starts;
    fork
      reset_command(command, write_data, response, value, done_cycle);
      begin
        wait_data_phase(starts);
        repeat (offset) @(negedge hclk);
        fabric_reset();

        // a register access in the first hclk cycle after the release
        wait (!ahb_busy);
        ahb_access(1'b0, REG_ID, 32'd0, id_value, id_response, 3'd2, 1'b1);
        if (id_response != RESPONSE_OKAY || id_value !== CLUSTER_ID) begin
          fail($sformatf("ID read in the first hclk cycle after the fabric reset: %s, 0x%08h",
                         response_name(id_response), id_value));
        end
      end
    join
    if (command == 2) begin
      model.start_end();
    end
    if (command == 0 && response == RESPONSE_OKAY && value !== old_value) begin
      fail($sformatf("property read before a fabric reset: expected 0x%08h, seen 0x%08h", old_value, value));
    end
    if (response == RESPONSE_ERROR) begin
      fail($sformatf("command %0d answered ERROR around a fabric reset", command));
    end
    register_file_check();
    set_fill_value(fill_word);
    set_indirect_address({19'd0, excluded_vertex[12:0]});
    register_file_check();

    // the cut command ran once or not at all
    wait_clk(300);
    case (command)
      0: begin
        property_check(excluded_vertex);
      end
      1: begin
        for (int i = 0; i < 4; i++) begin
          property_read(1000 * i + 7, value);
          if (i == 0) begin
            executed = (value === fill_word);
          end
          if (value !== (executed ? fill_word : samples[i])) begin
            fail($sformatf("fill cut by a fabric reset ran on part of the cluster: vertex %0d is 0x%08h", 1000 * i + 7, value));
          end
        end
        if (response == RESPONSE_OKAY && !executed) begin
          fail("fill answered OKAY before a fabric reset but did not run");
        end
        if (executed) begin
          model.fill(fill_word);
        end
      end
      2: begin
        register_read(REG_STATUS, status);
        executed = (status[0] == model.current_region[0]);
        if (response == RESPONSE_OKAY && !executed) begin
          fail("iteration start answered OKAY before a fabric reset but the regions did not swap");
        end
        if (!executed) begin
          if (link_checker[0].scans_seen != scans_before || model.pending_scans() == 0) begin
            fail("iteration start cut by a fabric reset scanned without swapping the regions");
          end
          model.start_cancel();
        end
      end
      default: begin
        property_read(excluded_vertex, new_value);
        if (new_value !== old_value && new_value !== write_data) begin
          fail($sformatf("property write cut by a fabric reset left 0x%08h, expected 0x%08h or 0x%08h",
                         new_value, old_value, write_data));
        end
        if (response == RESPONSE_OKAY && new_value !== write_data) begin
          fail("property write answered OKAY before a fabric reset but did not land");
        end
        model.write_property(excluded_vertex, new_value);
      end
    endcase
    wait_scans_checked();
  endtask

  task automatic test_reset_fabric();
    int duration [4];
    int hclk_cycles;
    int trials;
    fabric_trials = 0;
    excluded_vertex = 4097;
    tile_feedback = 1'b1;
    background_percent = 40;
    fill(32'h0000_1000);
    measure_commands(duration);
    for (int command = 0; command < 4; command++) begin
      hclk_cycles = int'(duration[command] * period_ns / hclk_period_ns) + 3;
      trials = 0;
      for (int offset = 0; offset <= hclk_cycles; offset = next_offset(offset, hclk_cycles, 10)) begin
        fabric_reset_trial(command, offset);
        trials++;
      end
      note($sformatf("fabric reset at %0d of %0d hclk offsets of command %0d checked", trials, hclk_cycles + 1,
                     command));
    end
    for (int trial = 0; trial < 6; trial++) begin
      fabric_reset_trial($urandom % 4, $urandom % 60);
    end
    background_on = 1'b0;
    tile_feedback = 1'b0;
    wait_updates_taken();
    wait_scans_checked();
    if (accepted_during_fabric_reset == 0) begin
      fail("no update was accepted while the fabric was in reset");
    end
    property_sample(8);
    start_iteration();
    wait_scans_checked();
    note($sformatf("%0d updates accepted while the fabric was in reset", accepted_during_fabric_reset));
  endtask

  // both resets at their minimum length, with a random skew, from a random state
  task automatic both_reset_trial(int command, int offset_hclk, bit longer);
    int response;
    logic [31:0] value;
    int id_response;
    logic [31:0] id_value;
    longint done_cycle;
    longint starts;
    fill(32'h0000_5000 + $urandom % 4096);
    set_indirect_address({19'd0, excluded_vertex[12:0]});
    background_on = 1'b1;
    wait_clk($urandom % 60);
    starts = data_phase_starts;
    if (command == 2) begin
      model.start_begin();
    end
    fork
      reset_command(command, $urandom, response, value, done_cycle);
      begin
        wait_data_phase(starts);
        repeat (offset_hclk) @(negedge hclk);
        background_on = 1'b0;
        offer_first_cycle_updates();
        fork
          core_reset(longer ? $urandom % 4 : 0);
          begin
            #(($urandom % 3000) / 1000.0);
            fabric_reset(longer ? $urandom % 2 : 0);
            wait (!ahb_busy);
            ahb_access(1'b0, REG_ID, 32'd0, id_value, id_response, 3'd2, 1'b1);
            if (id_response != RESPONSE_OKAY || id_value !== CLUSTER_ID) begin
              fail($sformatf("ID read in the first hclk cycle after both resets: %s, 0x%08h",
                             response_name(id_response), id_value));
            end
          end
        join
      end
    join
    model.start_end();
    model.reset_fabric();
    check_after_core_reset(1'b0);
  endtask

  task automatic test_reset_both();
    int duration [4];
    int hclk_cycles;
    int trials;
    excluded_vertex = 2049;
    background_add_only = 1'b1;
    tile_feedback = 1'b1;
    fill(32'h0000_1000);
    measure_commands(duration);
    for (int command = 0; command < 4; command++) begin
      hclk_cycles = int'(duration[command] * period_ns / hclk_period_ns) + 2;
      trials = 0;
      for (int offset = 0; offset <= hclk_cycles; offset = next_offset(offset, hclk_cycles, 10)) begin
        both_reset_trial(command, offset, 1'b0);
        trials++;
      end
      note($sformatf("both resets at %0d of %0d hclk offsets of command %0d checked", trials, hclk_cycles + 1,
                     command));
    end
    for (int trial = 0; trial < 6; trial++) begin
      both_reset_trial($urandom % 4, $urandom % 80, 1'b1);
    end
    check_after_core_reset(1'b1);
    note("both resets together checked");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Memory BIST

  // wait for the done pin to rise; returns the cycles waited
  task automatic wait_mbist_done(output int cycles);
    longint start;
    start = cycle;
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail("mbist_done not set 40,000 cycles after the run started");
      end
    end
    cycles = int'(cycle - start);
  endtask

  // results that AHB reads once done is seen in the fabric
  task automatic mbist_results(output logic [43:0] fails);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    int polls;
    polls = 0;
    do begin
      register_read(REG_MBIST_STATUS, status);
      polls++;
      if (polls > 50) begin
        fail("MBIST_STATUS done not set 50 reads after mbist_done");
      end
    end while (!status[0]);
    register_read(REG_MBIST_FAIL0, fail0);
    register_read(REG_MBIST_FAIL1, fail1);
    if (fail1[31:12] != '0) begin
      fail($sformatf("MBIST_FAIL1 has bits above 11 set: 0x%08h", fail1));
    end
    fails = {fail1[11:0], fail0};
    if (status[1] != (fails != '0)) begin
      fail($sformatf("MBIST_STATUS any-fail %b with fail bits 0x%011h", status[1], fails));
    end
    if (mbist_fail !== (fails != '0)) begin
      fail($sformatf("mbist_fail pin %b with fail bits 0x%011h", mbist_fail, fails));
    end
  endtask

  // start a run over AHB: the results read as cleared at once
  task automatic mbist_start(output int cycles);
    logic [31:0] status;
    register_write(REG_CONTROL, 32'h4);
    register_read(REG_MBIST_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("MBIST_STATUS 0x%08h right after MBIST_START, expected done and fail clear", status));
    end
    register_expect(REG_MBIST_FAIL0, 32'd0);
    register_expect(REG_MBIST_FAIL1, 32'd0);
    register_expect(REG_STATUS, 32'h14, 32'h1c);
    if (mbist_done !== 1'b0) begin
      fail("mbist_done pin still set after MBIST_START completed");
    end
    wait_mbist_done(cycles);
  endtask

  function automatic void set_fault(int kind, int instance_number, int address, int bit_index, bit value);
    fc_fault_pkg::fault_kind = kind;
    fc_fault_pkg::fault_instance = instance_number;
    fc_fault_pkg::fault_address = address;
    fc_fault_pkg::fault_bit = bit_index;
    fc_fault_pkg::fault_value = value;
  endfunction

  task automatic check_fault_hook();
    if (fc_fault_pkg::instances_128x64 != 32 || fc_fault_pkg::instances_64x64 != 12) begin
      fail($sformatf("macro models registered %0d 128x64 and %0d 64x64 instances with the fault package (expected 32 and 12), so faults cannot be injected",
                     fc_fault_pkg::instances_128x64, fc_fault_pkg::instances_64x64));
    end
  endtask

  task automatic test_mbist();
    int cycles;
    logic [43:0] fails;
    logic [43:0] single;

    // run started by the end of the core reset, with updates offered throughout
    for (int port = 0; port < 8; port++) begin
      push_update(port, update_word(port, OP_ADD, 1));
    end
    wait_clk(200);
    register_expect(REG_STATUS, 32'h14, 32'h1c);
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - core_release_time > 40000) begin
        fail("mbist_done not set 40,000 cycles after the core reset ended");
      end
    end
    cycles = int'(cycle - core_release_time);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= 20000) begin
      fail($sformatf("MBIST run took %0d cycles, the limit is 20,000", cycles));
    end
    mbist_results(fails);
    if (fails != '0) begin
      fail($sformatf("fault-free MBIST run reports fail bits 0x%011h", fails));
    end
    register_expect(REG_STATUS, 32'h10, 32'h1c);
    note("fault-free run passed");
    check_fault_hook();

    // stuck-at-1 in the low half of word 5 of every bank
    set_fault(fc_fault_pkg::FAULT_128X64, -1, 5, 3, 1'b1);
    mbist_start(cycles);
    mbist_results(fails);
    if (fails !== fc_reference_model::mbist_fail_mask(1)) begin
      fail($sformatf("stuck bit 3 of word 5 in every bank: fail bits 0x%011h, expected 0x%011h", fails,
                     fc_reference_model::mbist_fail_mask(1)));
    end
    note($sformatf("stuck bit in the low half of every bank found in %0d cycles", cycles));

    // one macro: stuck-at-0 in the high half, then stuck-at-1 in the low half of the same word above 63
    set_fault(fc_fault_pkg::FAULT_128X64, 9, 77, 35, 1'b0);
    mbist_start(cycles);
    mbist_results(single);
    if ($countones(single) != 1 || (single & fc_reference_model::mbist_fail_mask(1)) == '0) begin
      fail($sformatf("stuck bit 35 of word 77 in one bank: fail bits 0x%011h, expected one bank bit", single));
    end
    set_fault(fc_fault_pkg::FAULT_128X64, 9, 77, 30, 1'b1);
    mbist_start(cycles);
    mbist_results(fails);
    if (fails !== single) begin
      fail($sformatf("stuck bit 30 of word 77 in the same bank: fail bits 0x%011h, expected 0x%011h", fails, single));
    end
    note("stuck bits in both halves of one bank word found");

    // frontier and queue macros, in a word that only BIST uses
    set_fault(fc_fault_pkg::FAULT_64X64, -1, 40, 63, 1'b0);
    mbist_start(cycles);
    mbist_results(fails);
    if (fails !== fc_reference_model::mbist_fail_mask(2)) begin
      fail($sformatf("stuck bit 63 of word 40 in every 64x64 macro: fail bits 0x%011h, expected 0x%011h", fails,
                     fc_reference_model::mbist_fail_mask(2)));
    end

    // back-to-back run without the fault
    set_fault(fc_fault_pkg::FAULT_NONE, -1, 0, 0, 1'b0);
    mbist_start(cycles);
    mbist_results(fails);
    if (fails != '0) begin
      fail($sformatf("fault-free run after a failing one reports fail bits 0x%011h", fails));
    end
    note("back-to-back runs checked");

    // leave MBIST mode through a core reset and run the cluster
    for (int port = 0; port < 8; port++) begin
      port_queue[port].delete();
    end
    fork
      core_reset(20);
      begin
        wait_clk(4);
        mbist_mode = 1'b0;
      end
    join
    wait_core_ready();
    register_expect(REG_STATUS, 32'h0, 32'h1f);
    fill(32'h0000_0fff);
    for (int i = 0; i < 64; i++) begin
      push_update(i % 8, random_update());
    end
    wait_updates_taken();
    property_sample(4);
    start_iteration();
    wait_scans_checked();
    bitmap_sample(4);
  endtask

  // results read by AHB while core resets land around done
  bit poll_on;
  bit poll_running;
  int trial_offset;
  logic [43:0] poll_allowed [2];
  longint polls_done;

  task automatic poll_mbist_results();
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    poll_running = 1'b1;
    while (poll_on) begin
      register_read(REG_MBIST_STATUS, status);
      register_read(REG_MBIST_FAIL0, fail0);
      register_read(REG_MBIST_FAIL1, fail1);
      if (status[1:0] != 2'b11) begin
        fail($sformatf("MBIST_STATUS 0x%08h while only failing runs have completed, core reset %0d cycles after the run's expected done",
                       status, trial_offset));
      end
      if (fail0 !== poll_allowed[0][31:0] && fail0 !== poll_allowed[1][31:0]) begin
        fail($sformatf("MBIST_FAIL0 0x%08h is neither run's result (0x%08h, 0x%08h), core reset %0d cycles after the run's expected done",
                       fail0, poll_allowed[0][31:0], poll_allowed[1][31:0], trial_offset));
      end
      if (fail1 !== {20'd0, poll_allowed[0][43:32]} && fail1 !== {20'd0, poll_allowed[1][43:32]}) begin
        fail($sformatf("MBIST_FAIL1 0x%08h is neither run's result, core reset %0d cycles after the run's expected done",
                     fail1, trial_offset));
      end
      polls_done++;
    end
    poll_running = 1'b0;
  endtask

  task automatic test_mbist_reset();
    int run_cycles;
    int kind;
    logic [43:0] fails;
    longint target;

    // first run with banks failing measures the run length
    check_fault_hook();
    set_fault(fc_fault_pkg::FAULT_128X64, -1, 11, 44, 1'b1);
    wait_mbist_done(run_cycles);
    run_cycles = int'(cycle - core_release_time);
    mbist_results(fails);
    if (fails !== fc_reference_model::mbist_fail_mask(1)) begin
      fail($sformatf("first run: fail bits 0x%011h, expected 0x%011h", fails, fc_reference_model::mbist_fail_mask(1)));
    end
    note($sformatf("run length %0d cycles from the end of the core reset", run_cycles));
    poll_allowed[0] = fc_reference_model::mbist_fail_mask(1);
    poll_allowed[1] = fc_reference_model::mbist_fail_mask(2);
    kind = 1;

    // core reset in each cycle around done; the next run fails on the other macro kind
    polls_done = 0;
    poll_on = 1'b1;
    fork
      poll_mbist_results();
    join_none
    trial_offset = 1000;
    for (int offset = -3; offset <= 12; offset++) begin
      fork
        core_reset();
        begin
          wait (!rst_n);
          kind = 3 - kind;
          if (kind == 1) begin
            set_fault(fc_fault_pkg::FAULT_128X64, -1, 11, 44, 1'b1);
          end else begin
            set_fault(fc_fault_pkg::FAULT_64X64, -1, 50, 2, 1'b0);
          end
        end
      join
      target = core_release_time + run_cycles + offset;
      while (cycle < target) begin
        @(negedge clk);
        if (core_reset_edges == 0 && cycle > core_release_time + 4 && cycle < core_release_time + run_cycles - 3 && mbist_done !== 1'b0) begin
          fail("mbist_done set while the run after a core reset is still running");
        end
      end
      trial_offset = offset;
    end
    wait_mbist_done(run_cycles);
    wait_clk(40);
    poll_on = 1'b0;
    wait (!poll_running);
    mbist_results(fails);
    if (fails !== fc_reference_model::mbist_fail_mask(kind)) begin
      fail($sformatf("last run: fail bits 0x%011h, expected 0x%011h", fails, fc_reference_model::mbist_fail_mask(kind)));
    end
    note($sformatf("core reset at offsets -3 to 12 cycles around done, %0d result polls checked", polls_done));
    set_fault(fc_fault_pkg::FAULT_NONE, -1, 0, 0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Back-to-back iteration starts

  // changed updates spread over the cluster, one vertex in every stride
  task automatic frontier_updates(int count, int stride);
    int vertex;
    for (int i = 0; i < count; i++) begin
      vertex = (i * stride + $urandom % stride) % 8192;
      push_update(i % 8, update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b1)));
    end
    wait_updates_taken();
  endtask

  // Two STARTs with no other command between them. The second one must wait for the scan that the first started,
  // instead of swapping the regions under it. A negative gap sends the second write pipelined behind the first, so
  // it is on the bus while the first waits for the scan flags.
  task automatic start_pair(int gap_hclk, bit dense);
    longint first_done;
    longint second_data;
    if (dense) begin
      frontier_updates(2048, 4);
    end else begin
      frontier_updates(16, 512);
    end
    if (gap_hclk < 0) begin
      model.start_begin();
      model.start_end();
      model.start_begin();
      ahb_pipelined = 1'b1;
      for (int i = 0; i < 2; i++) begin
        sequence_write[i] = 1'b1;
        sequence_address[i] = REG_CONTROL;
        sequence_size[i] = 3'd2;
        sequence_wdata[i] = 32'h1;
      end
      ahb_sequence(2);
      ahb_pipelined = 1'b0;
      model.start_end();
      if (sequence_response[0] != RESPONSE_OKAY || sequence_response[1] != RESPONSE_OKAY) begin
        fail($sformatf("pipelined START pair answered %s and %s", response_name(sequence_response[0]),
                       response_name(sequence_response[1])));
      end
      first_done = sequence_done_cycle[0];
      second_data = sequence_data_cycle[1];
    end else begin
      start_iteration();
      first_done = sequence_done_cycle[0];
      repeat (gap_hclk) @(negedge hclk);
      start_iteration();
      second_data = sequence_data_cycle[0];
    end
    wait_scans_checked();
    status_check_region();
    note($sformatf("%s frontier, second START %0d clk cycles after the first completed (%s): both scans checked",
                   dense ? "dense" : "sparse", second_data - first_done,
                   gap_hclk < 0 ? "pipelined" : $sformatf("%0d hclk gap", gap_hclk)));
  endtask

  task automatic test_start_back_to_back();
    fill(32'h0100_0000);
    start_pair(-1, 1'b1);
    start_pair(-1, 1'b0);
    for (int gap = 0; gap < 8; gap++) begin
      start_pair(gap, gap == 0);
    end

    // the tile answers every vertex, so the second START waits with updates still accepted
    tile_feedback = 1'b1;
    tile_backlog_limit = 12;
    start_pair(-1, 1'b1);
    start_pair(0, 1'b0);
    tile_feedback = 1'b0;
    wait_updates_taken();
    wait_scans_checked();
    property_sample(8);
    start_iteration();
    wait_scans_checked();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Full lane FIFOs

  // Both ports of each partition send only to one bank, which retires one update a cycle, so both lane FIFOs fill
  // and the lane credits alone must hold the crossbar back.
  task automatic one_bank_burst(int bank, int length, bit read_in_burst);
    int vertex;
    int first_vertex [4];
    longint span;
    for (int p = 0; p < 4; p++) begin
      burst_count[p] = 0;
      first_vertex[p] = (p << 11) | bank;
    end
    for (int k = 0; k < length; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int side = 0; side < 2; side++) begin
          vertex = (p << 11) | ((2 * k + side) << 3) | bank;
          push_update(2 * p + side, update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b1)));
        end
      end
    end
    burst_watch_on = 1'b1;

    // a property read drains the cluster while the lane FIFOs are full
    if (read_in_burst) begin
      wait_clk(40);
      property_check(first_vertex[bank % 4]);
      if (pending_updates() == 0) begin
        fail("burst ended before the property read in mid-burst completed, so the drain did not meet full lane FIFOs");
      end
    end
    wait_updates_taken();
    burst_watch_on = 1'b0;

    // one update a cycle per partition, neither lane starved
    for (int p = 0; p < 4; p++) begin
      span = burst_last[p] - burst_first[p] + 1;
      if (burst_count[p] != 2 * length) begin
        fail($sformatf("partition %0d: %0d updates of the one-bank burst counted, %0d offered", p, burst_count[p], 2 * length));
      end
      if (!read_in_burst && (span < 2 * length - burst_capacity || span > 2 * length + 4)) begin
        fail($sformatf("partition %0d took %0d cycles for %0d updates to one bank, %0d to %0d expected",
                       p, span, 2 * length, 2 * length - burst_capacity, 2 * length + 4));
      end
    end
    note($sformatf("bank %0d: %0d updates per partition in %0d %0d %0d %0d cycles", bank, 2 * length,
                   burst_last[0] - burst_first[0] + 1, burst_last[1] - burst_first[1] + 1,
                   burst_last[2] - burst_first[2] + 1, burst_last[3] - burst_first[3] + 1));
    if (read_in_burst) begin
      note("property read drained the cluster in mid-burst");
    end

    // both ends of each partition's burst
    for (int p = 0; p < 4; p++) begin
      property_check((p << 11) | bank);
      property_check((p << 11) | ((2 * length - 1) << 3) | bank);
    end
  endtask

  task automatic test_lane_fifo_full();
    burst_capacity = 2 * LANE_FIFO_DEPTH + BANK_QUEUE_DEPTH + 8;
    fill(32'h00ff_0000);
    one_bank_burst(0, 64, 1'b0);
    start_iteration();
    one_bank_burst(5, 64, 1'b0);
    wait_scans_checked();
    start_iteration();
    one_bank_burst(3, 96, 1'b1);
    wait_scans_checked();
    start_iteration();
    wait_scans_checked();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Updates on the ports while a drain's stop travels to them

  int stop_latency [4];
  int stop_distances [4][8];
  bit stream_on;
  bit stream_running;
  int stream_mode;
  int stream_group;
  int stream_word;
  int stream_half;
  int stream_index;
  int stream_fresh;

  // a vertex of the partition, bank and frontier word that is neither the target nor in the streamed bitmap word
  function automatic int stream_vertex(int partition, int bank, int word);
    int vertex;
    if (stream_mode == 2 && partition == 3 && word == stream_word && bank / 4 == stream_group) begin
      word = (word + 1) % 16;
    end
    do begin
      vertex = (partition << 11) | (word << 7) | (($urandom % 16) << 3) | bank;
    end while (vertex == stop_target);
    stream_vertex = vertex;
  endfunction

  // Each cycle every partition gets two updates to different banks of one group, and they sweep the group's frontier
  // words twice as fast as the bit-set buffer writes them back, so nearly every word is dirty when the ports close.
  // Port 7 carries either the target of the property read (add 1) or fresh bits of the bitmap word read.
  function automatic logic [47:0] stream_update(int port, int index);
    int partition;
    int bank;
    int vertex;
    int slot;
    int position;
    partition = port / 2;
    if (port == 7 && stream_mode == 1) begin
      return update_word(stop_target, OP_ADD, 32'd1);
    end
    if (port == 7 && stream_mode == 2 && index >= stream_fresh) begin
      slot = (index - stream_fresh) % 32;
      position = 32 * stream_half + 4 * (slot / 4) + (slot + 2) % 4;
      vertex = (3 << 11) | (stream_word << 7) | ((position >> 2) << 3) | (stream_group << 2) | (position & 3);
      return update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b1));
    end
    if (port == 6 && stream_mode == 1) begin
      bank = 4 * (1 - ((stop_target >> 2) & 1)) + index % 4;
    end else begin
      bank = 4 * stream_group + (index + 2 * (port % 2)) % 4;
    end
    vertex = stream_vertex(partition, bank, (2 * index + port % 2) % 16);
    stream_update = update_word(vertex, vertex_op[vertex], pick_value(vertex, 1'b1));
  endfunction

  // keep every port offered, all in step
  task automatic run_stream();
    bit room;
    stream_running = 1'b1;
    while (stream_on) begin
      @(negedge clk);
      room = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (port_queue[i].size() >= 2) begin
          room = 1'b0;
        end
      end
      if (stream_on && room) begin
        for (int i = 0; i < 8; i++) begin
          push_update(i, stream_update(i, stream_index));
        end
        stream_index++;
      end
    end
    stream_running = 1'b0;
  endtask

  // One command: 0 START, 1 FILL, 2 property read, 3 bitmap read of the next region. With lead < 0 every port is
  // offered an update in every cycle from well before the command. Otherwise the cluster is idle and every port is
  // offered one update lead cycles before the ports are expected to close.
  task automatic stop_trial(int command, int lead, output int distance);
    int response;
    int checked;
    int warm_up;
    int fresh_bits;
    logic [31:0] value;
    logic [31:0] fill_word;
    logic [31:0] known;
    longint starts;
    longint data_cycle;
    longint offer_cycle;

    wait_updates_taken();
    wait_scans_checked();

    // a bitmap read starts from empty regions, so that the streamed bits are new to the word
    if (command == 3) begin
      fill(32'h4000_0000 | ($urandom % 32'h0100_0000));
    end
    stream_mode = (command == 2) ? 1 : ((command == 3) ? 2 : 0);
    stream_group = $urandom % 2;
    stream_word = $urandom % 16;
    stream_half = $urandom % 2;
    stream_index = 0;
    stop_bitmap_address = bitmap_address(3, model.current_region ^ 1, stream_group, stream_word, stream_half);
    case (command)
      1: begin
        fill_word = 32'h7000_0000 | ($urandom % 32'h0100_0000);
        set_fill_value(fill_word);
      end
      2: set_indirect_address({19'd0, stop_target[12:0]});
      3: set_indirect_address(stop_bitmap_address);
      default: ;
    endcase

    // arm the port watch, start the traffic
    stop_closed = -1;
    stop_reopened = -1;
    stop_armed = 64'h7fff_ffff_ffff_ffff;
    for (int i = 0; i < 4; i++) begin
      stop_history[i] = 0;
    end
    stop_log_vertex.delete();
    stop_log_cycle.delete();
    stop_watch_on = 1'b1;
    stream_fresh = 0;
    if (lead < 0) begin
      warm_up = 40 + $urandom % 20;

      // Fresh bits of the word that the bitmap read returns start about 16 cycles before the ports close.
      stream_fresh = warm_up + ((stop_latency[command] > 0) ? stop_latency[command] : 12) - 16;
      stream_on = 1'b1;
      fork
        run_stream();
      join_none
      wait_clk(warm_up);
    end

    // issue the command, and the single offer at its cycle
    starts = data_phase_starts;
    offer_cycle = -1;
    if (command == 0) begin
      model.start_begin();
    end else if (command == 1) begin
      model.fill_begin();
    end
    fork
      begin
        case (command)
          0: ahb_access(1'b1, REG_CONTROL, 32'h1, value, response);
          1: ahb_access(1'b1, REG_CONTROL, 32'h2, value, response);
          default: ahb_access(1'b0, REG_INDIRECT_DATA, 32'd0, value, response);
        endcase
      end
      begin
        wait_data_phase(starts);
        data_cycle = sequence_data_cycle[0];
        stop_armed = cycle;
        if (lead >= 0) begin
          while (cycle < data_cycle + stop_latency[command] - lead) begin
            @(negedge clk);
          end
          offer_cycle = cycle;
          for (int i = 0; i < 8; i++) begin
            push_update(i, stream_update(i, stream_index));
          end
          stream_index++;
        end
      end
    join
    if (command == 0) begin
      model.start_end();
    end else if (command == 1) begin
      model.fill_end(fill_word);
    end
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("command %0d: expected OKAY, seen %s", command, response_name(response)));
    end

    // let the ports take updates again, then stop the traffic
    wait_clk(20);
    stream_on = 1'b0;
    wait (!stream_running);
    wait_updates_taken();
    stop_watch_on = 1'b0;
    if (stop_closed < 0 || stop_reopened < 0) begin
      fail($sformatf("command %0d: the update ports did not close and open again (closed %0d, opened %0d)",
                     command, stop_closed, stop_reopened));
    end
    if (command == 1) begin
      model.fill_resolve(stop_reopened);
    end

    // the closure as the ports saw it, which also aims the next trial
    stop_latency[command] = int'(stop_closed - data_cycle);
    if (lead < 0) begin
      for (int i = 1; i < 4; i++) begin
        if (stop_travel_accepts[i] != 8) begin
          fail($sformatf("command %0d: %0d updates taken %0d cycles before the ports closed, every port was offered one",
                         command, stop_travel_accepts[i], 4 - i));
        end
      end
    end
    distance = -1;
    if (lead >= 0 && stop_log_cycle.size() > 0 && stop_log_cycle[0] < stop_closed) begin
      distance = int'(stop_closed - stop_log_cycle[0]);
      if (distance < 8) begin
        stop_distances[command][distance]++;
      end
    end

    // the command's own result
    if (command == 3 && lead < 0) begin
      fresh_bits = 0;
      for (int e = 0; e < stop_log_cycle.size(); e++) begin
        if (stop_log_cycle[e] < stop_closed && stop_log_cycle[e] >= stop_closed - 8 && stop_log_vertex[e] >> 11 == 3 &&
            ((stop_log_vertex[e] >> 7) & 15) == stream_word && ((stop_log_vertex[e] >> 2) & 1) == stream_group &&
            ((stop_log_vertex[e] >> 6) & 1) == stream_half) begin
          fresh_bits++;
        end
      end
      if (fresh_bits < 4) begin
        fail($sformatf("bitmap read: only %0d bits of the word read were set in the 8 cycles before the ports closed", fresh_bits));
      end
    end
    if (command == 2 && value !== stop_target_value) begin
      fail($sformatf("property read of vertex 0x%04h: 0x%08h, expected 0x%08h from every update taken before the ports closed",
                     stop_target, value, stop_target_value));
    end
    if (command == 3) begin
      known = model.bitmap_known(stop_bitmap_address);
      if ((value & known) !== (stop_bitmap_value & known)) begin
        fail($sformatf("bitmap read at 0x%08h: 0x%08h, expected 0x%08h from every update taken before the ports closed",
                       stop_bitmap_address, value, stop_bitmap_value));
      end
    end

    // properties of the updates taken last before the closure and first after it
    checked = 0;
    for (int e = stop_log_cycle.size() - 1; e >= 0 && checked < 2; e--) begin
      if (stop_log_cycle[e] < stop_closed && stop_log_cycle[e] >= stop_closed - 3) begin
        property_check(stop_log_vertex[e]);
        checked++;
      end
    end
    if (command == 1) begin
      for (int e = 0; e < stop_log_cycle.size() && checked < 4; e++) begin
        if (stop_log_cycle[e] >= stop_reopened) begin
          property_check(stop_log_vertex[e]);
          checked++;
        end
      end
    end
  endtask

  task automatic test_drain_stop();
    string command_name [4];
    int distance;
    int target;
    command_name[0] = "START";
    command_name[1] = "FILL";
    command_name[2] = "property read";
    command_name[3] = "bitmap read";
    do begin
      stop_target = (3 << 11) | ($urandom % 2048);
    end while (vertex_op[stop_target] != OP_ADD);
    fill(32'h4000_0000);
    for (int command = 0; command < 4; command++) begin
      stop_latency[command] = 0;
      for (int d = 0; d < 8; d++) begin
        stop_distances[command][d] = 0;
      end

      // full-rate traffic into the closure, which also calibrates when the ports close
      for (int trial = 0; trial < 2; trial++) begin
        stop_trial(command, -1, distance);
      end
      note($sformatf("%s issued into full-rate traffic: ports close %0d clk cycles after its data phase, every port taken in the three cycles before",
                     command_name[command], stop_latency[command]));

      // single updates on an idle cluster, aimed at each cycle of the stop's travel
      // An update offered lead cycles ahead of the closure is taken lead - 1 cycles ahead of it. The clock crossing
      // moves the closure by a cycle or so, so each aim takes the closure of the trial before.
      for (int trial = 0; trial < 16; trial++) begin
        target = 0;
        for (int d = 3; d > 0; d--) begin
          if (stop_distances[command][d] == 0) begin
            target = d;
          end
        end
        if (target == 0) begin
          break;
        end
        stop_trial(command, target + 1, distance);
      end

      // one offer that meets the closed ports, and one well ahead of the stop
      stop_trial(command, 0, distance);
      stop_trial(command, 8, distance);
      for (int d = 1; d < 4; d++) begin
        if (stop_distances[command][d] == 0) begin
          fail($sformatf("%s: no update was taken %0d cycles before the ports closed, so the stop's travel was not covered",
                         command_name[command], d));
        end
      end
      note($sformatf("%s on an idle cluster: updates taken 1, 2 and 3 cycles before the ports closed in %0d, %0d and %0d cases",
                     command_name[command], stop_distances[command][1], stop_distances[command][2],
                     stop_distances[command][3]));
    end
    start_iteration();
    wait_scans_checked();
    property_sample(8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Write-mask faults

  // Macro index of each model as the fail bits number it. Banks and frontier macros are found by reads, and -1
  // marks a queue macro, which no indirect access reaches.
  int macro_128x64 [32];
  int macro_64x64 [12];
  logic [43:0] queue_named;

  // find each bank and frontier model's macro from a property or bitmap read that returns the model's number
  task automatic identify_macros();
    logic [31:0] value;
    logic [31:0] address;
    int number;
    int queues;
    for (int i = 0; i < 32; i++) begin
      macro_128x64[i] = -2;
    end
    for (int i = 0; i < 12; i++) begin
      macro_64x64[i] = -2;
    end

    // validate one word of each frontier macro, which would otherwise read as zero
    for (int p = 0; p < 4; p++) begin
      for (int f = 0; f < 2; f++) begin
        bitmap_write(bitmap_address(p, 0, f, 0, 0), 32'd0);
      end
    end

    // read one word of every bank and frontier macro
    fc_fault_pkg::identify = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        set_indirect_address({19'd0, 2'(p), 8'd0, 3'(b)});
        register_read(REG_INDIRECT_DATA, value);
        number = int'(value[11:0]);
        if (value[31:12] != fc_fault_pkg::IDENTIFY_128X64 || number >= 32 || macro_128x64[number] != -2) begin
          fail($sformatf("property read of partition %0d bank %0d returned 0x%08h, not a new 128x64 model's number",
                         p, b, value));
        end
        macro_128x64[number] = 11 * p + b;
      end
      for (int f = 0; f < 2; f++) begin
        address = bitmap_address(p, 0, f, 0, 0);
        set_indirect_address(address);
        register_read(REG_INDIRECT_DATA, value);
        number = int'(value[11:0]);
        if (value[31:12] != fc_fault_pkg::IDENTIFY_64X64 || number >= 12 || macro_64x64[number] != -2) begin
          fail($sformatf("bitmap read of partition %0d frontier %0d returned 0x%08h, not a new 64x64 model's number",
                         p, f, value));
        end
        macro_64x64[number] = 11 * p + 8 + f;
      end
    end
    fc_fault_pkg::identify = 1'b0;

    // the four models left are the queues
    queues = 0;
    for (int i = 0; i < 12; i++) begin
      if (macro_64x64[i] == -2) begin
        macro_64x64[i] = -1;
        queues++;
      end
    end
    if (queues != 4) begin
      fail($sformatf("%0d 64x64 models left for the four queue macros", queues));
    end
    queue_named = '0;
    note("32 bank and 8 frontier models mapped to their macros by indirect reads");
  endtask

  // run the march with one write-mask bit stuck
  task automatic mask_fault_run(int kind, int instance_number, int bit_index, bit value, output logic [43:0] fails);
    int cycles;
    set_fault(kind, instance_number, 0, bit_index, value);
    mbist_start(cycles);
    mbist_results(fails);
    set_fault(fc_fault_pkg::FAULT_NONE, -1, 0, 0, 1'b0);
  endtask

  function automatic string mask_fault_name(int kind, int instance_number, int bit_index, bit value);
    string half;
    string place;
    half = "high";
    if (bit_index < 32) begin
      half = "low";
    end
    if (kind == fc_fault_pkg::FAULT_MASK_128X64) begin
      place = (instance_number < 0) ? "every bank" : $sformatf("bank model %0d", instance_number);
    end else begin
      place = (instance_number < 0) ? "every 64-word macro" : $sformatf("64-word model %0d", instance_number);
    end
    mask_fault_name = $sformatf("write-mask bit %0d (%s half) stuck at %0d in %s", bit_index, half, value, place);
  endfunction

  // every macro of one kind at once: exactly the fail bits of that kind
  task automatic mask_fault_every(int kind, int bit_index, bit value);
    logic [43:0] fails;
    logic [43:0] expected;
    string name;
    name = mask_fault_name(kind, -1, bit_index, value);
    expected = fc_reference_model::mbist_fail_mask(kind == fc_fault_pkg::FAULT_MASK_128X64 ? 1 : 2);
    mask_fault_run(kind, -1, bit_index, value, fails);
    if (fails !== expected) begin
      fail($sformatf("%s: fail bits 0x%011h, expected 0x%011h", name, fails, expected));
    end
    note($sformatf("%s found in every macro of its kind", name));
  endtask

  function automatic logic [43:0] queue_fail_bits();
    queue_fail_bits = '0;
    for (int p = 0; p < 4; p++) begin
      queue_fail_bits[11 * p + 10] = 1'b1;
    end
  endfunction

  // One model alone: exactly its own macro's fail bit. A queue model must name the queue of a partition that no
  // other queue model has named, since no read tells which partition it sits in.
  task automatic mask_fault_one(int kind, int instance_number, int bit_index, bit value);
    logic [43:0] fails;
    logic [43:0] expected;
    logic [43:0] queue_bits;
    int macro;
    string name;
    name = mask_fault_name(kind, instance_number, bit_index, value);
    macro = (kind == fc_fault_pkg::FAULT_MASK_128X64) ? macro_128x64[instance_number] : macro_64x64[instance_number];
    mask_fault_run(kind, instance_number, bit_index, value, fails);
    if (macro >= 0) begin
      expected = '0;
      expected[macro] = 1'b1;
      if (fails !== expected) begin
        fail($sformatf("%s: fail bits 0x%011h, expected 0x%011h (macro %0d alone)", name, fails, expected, macro));
      end
      note($sformatf("%s named macro %0d alone", name, macro));
    end else begin
      queue_bits = queue_fail_bits();
      if ($countones(fails) != 1 || (fails & queue_bits) == '0 || (fails & queue_named) != '0) begin
        fail($sformatf("%s (a queue): fail bits 0x%011h, expected one queue bit other than 0x%011h", name, fails,
                       queue_named));
      end
      queue_named |= fails;
      note($sformatf("%s named queue macro %0d alone", name, $clog2(fails)));
    end
  endtask

  task automatic test_mbist_mask();
    int cycles;
    logic [43:0] fails;
    int bit_index;
    int frontier;

    // map the models in functional mode, then enter BIST mode through a core reset
    check_fault_hook();
    identify_macros();
    fork
      core_reset(20);
      begin
        wait (!rst_n);
        wait_clk(4);
        mbist_mode = 1'b1;
      end
    join

    // fault-free run at the end of the core reset
    wait_mbist_done(cycles);
    mbist_results(fails);
    if (fails != '0) begin
      fail($sformatf("fault-free MBIST run reports fail bits 0x%011h", fails));
    end

    // both halves, stuck at 0 and at 1, in every macro of each kind at once
    mask_fault_every(fc_fault_pkg::FAULT_MASK_128X64, 7, 1'b0);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_128X64, 21, 1'b1);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_128X64, 52, 1'b0);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_128X64, 45, 1'b1);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_64X64, 3, 1'b0);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_64X64, 30, 1'b1);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_64X64, 33, 1'b0);
    mask_fault_every(fc_fault_pkg::FAULT_MASK_64X64, 62, 1'b1);

    // each macro alone, taking the low and high half, stuck at 0 and at 1, in turn
    for (int i = 0; i < 32; i++) begin
      bit_index = 32 * ((i / 2) % 2) + (5 * i + 3) % 32;
      mask_fault_one(fc_fault_pkg::FAULT_MASK_128X64, i, bit_index, 1'(i));
    end
    for (int i = 0; i < 12; i++) begin
      bit_index = 32 * ((i / 2) % 2) + (7 * i + 1) % 32;
      mask_fault_one(fc_fault_pkg::FAULT_MASK_64X64, i, bit_index, 1'(i));
    end
    if (queue_named != queue_fail_bits()) begin
      fail($sformatf("the queue models named fail bits 0x%011h, expected each queue once", queue_named));
    end

    // two faults in one bank and in one frontier macro, each a low-half stuck-at-1 and a high-half stuck-at-0
    mask_fault_one(fc_fault_pkg::FAULT_MASK_128X64, 19, 12, 1'b1);
    mask_fault_one(fc_fault_pkg::FAULT_MASK_128X64, 19, 40, 1'b0);
    frontier = 0;
    while (macro_64x64[frontier] != 11 * 2 + 8) begin
      frontier++;
    end
    mask_fault_one(fc_fault_pkg::FAULT_MASK_64X64, frontier, 0, 1'b1);
    mask_fault_one(fc_fault_pkg::FAULT_MASK_64X64, frontier, 63, 1'b0);

    // a clean run after the faults
    mbist_start(cycles);
    mbist_results(fails);
    if (fails != '0) begin
      fail($sformatf("fault-free run after the mask faults reports fail bits 0x%011h", fails));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Queue link rate on a full frontier

  // With ready held at 1, each link must send one word a cycle while its partition has words queued. A credit count
  // short of its loop shows here as an idle cycle every few words.
  task automatic test_queue_rate();
    longint first_accept;
    longint last_accept;
    longint span;
    fill(32'h0000_0100);

    // add 1 to every vertex, ports 2p and 2p + 1 taking vertices 2048p + 2n and 2048p + 2n + 1 in cycle n
    for (int n = 0; n < 1024; n++) begin
      for (int p = 0; p < 4; p++) begin
        push_update(2 * p, update_word(2048 * p + 2 * n, OP_ADD, 32'd1));
        push_update(2 * p + 1, update_word(2048 * p + 2 * n + 1, OP_ADD, 32'd1));
      end
    end
    wait_updates_taken();

    // check that every update was taken at once
    first_accept = vertex_accept_cycle[0];
    last_accept = first_accept;
    for (int v = 0; v < 8192; v++) begin
      if (vertex_accept_cycle[v] < first_accept) begin
        first_accept = vertex_accept_cycle[v];
      end
      if (vertex_accept_cycle[v] > last_accept) begin
        last_accept = vertex_accept_cycle[v];
      end
    end
    note($sformatf("8192 updates of the full frontier accepted in %0d cycles", last_accept - first_accept + 1));
    if (first_accept < 0 || last_accept - first_accept + 1 != 1024) begin
      fail($sformatf("the full frontier's updates took %0d cycles instead of 1024, so the link rate was not tested",
                     last_accept - first_accept + 1));
    end

    // start 40 cycles after the last update, every ready held at 1
    while (cycle < last_accept + 40) begin
      @(negedge clk);
    end
    for (int p = 0; p < 4; p++) begin
      rate_words[p] = 0;
      rate_first[p] = -1;
      rate_last[p] = -1;
    end
    rate_watch_on = 1'b1;
    start_iteration();
    wait_scans_checked();
    rate_watch_on = 1'b0;

    // report every link, then judge them
    for (int p = 0; p < 4; p++) begin
      note($sformatf("edge_queue%0d: %0d words in %0d cycles from the first to the last", p, rate_words[p],
                     rate_last[p] - rate_first[p] + 1));
    end
    for (int p = 0; p < 4; p++) begin
      span = rate_last[p] - rate_first[p] + 1;
      if (rate_words[p] != 512) begin
        fail($sformatf("edge_queue%0d carried %0d words of the full scan, expected 512", p, rate_words[p]));
      end
      if (span > 512) begin
        fail($sformatf("edge_queue%0d carried 512 words in %0d cycles from the first to the last, expected 512 (one word a cycle)",
                       p, span));
      end
    end
    property_sample(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Release counts of both resets

  // first wrong release count, reported once every trial has run
  string release_error;

  function automatic void release_mismatch(string text);
    if (release_error == "") begin
      release_error = text;
    end
  endfunction

  // Release rst_n at an offset after a rising clk edge and count the clk edges to the one that raises every update
  // ready. Ready must stay low after the edges before it.
  task automatic core_release_trial(real offset_ns);
    int edges;
    int ready_edge;

    // hold rst_n low for the minimum length from a falling edge
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    core_reset_wipe = 1'b1;
    #(reset_clk_cycles * period_ns);
    if (reset_hclk_cycles * hclk_period_ns > reset_clk_cycles * period_ns) begin
      #(reset_hclk_cycles * hclk_period_ns - reset_clk_cycles * period_ns);
    end

    // release at the offset
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    core_release_time = cycle;
    for (int p = 0; p < 4; p++) begin
      link_checker[p].clear();
    end

    // count rising edges, sampling ready at each falling edge
    edges = 0;
    ready_edge = 0;
    while (ready_edge == 0 && edges < 30) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      if (update_ready === 8'hff) begin
        ready_edge = edges;
      end else if (update_ready !== 8'h00) begin
        fail($sformatf("edge update ready %b after clk edge %0d from the release of rst_n, expected all 0 or all 1",
                       update_ready, edges));
      end
    end
    if (ready_edge != 12) begin
      release_mismatch($sformatf("edge_update ready rose on clk edge %0d after rst_n rose %0.3f ns after a rising edge, expected edge 12",
                                 ready_edge, offset_ns));
    end
    note($sformatf("rst_n released %0.3f ns after a rising clk edge: ready rose on clk edge %0d", offset_ns, ready_edge));
    wait_core_ready();
  endtask

  // Release hresetn at an offset after a rising hclk edge with an ID read presented in the first cycle. hreadyout
  // must be 0 from the release to the third edge and 1 after it, and the read must be sampled on the fourth edge.
  task automatic fabric_release_trial(real offset_ns);
    int edges;
    int ready_edge;
    int sample_edge;
    int response;
    logic [31:0] value;

    // hold hresetn low for the minimum length from a falling edge
    @(negedge hclk);
    hresetn = 1'b0;
    model.reset_fabric();
    #(reset_hclk_cycles * hclk_period_ns);
    if (reset_clk_cycles * period_ns > reset_hclk_cycles * hclk_period_ns) begin
      #(reset_clk_cycles * period_ns - reset_hclk_cycles * hclk_period_ns);
    end

    // release at the offset
    @(posedge hclk);
    #(offset_ns);
    hresetn = 1'b1;
    fabric_release_time = hcycle;
    edges = 0;
    ready_edge = 0;
    sample_edge = 0;
    fork
      ahb_access(1'b0, REG_ID, 32'd0, value, response, 3'd2, 1'b1);
      begin

        // read hreadyout just after the release, then after each edge, and note the edge that takes the address
        #0.001;
        if (ahb_hreadyout !== 1'b0) begin
          release_mismatch($sformatf("ahb_hreadyout %b at once after hresetn rose %0.3f ns after a rising edge, expected 0",
                                     ahb_hreadyout, offset_ns));
        end
        while (sample_edge == 0 && edges < 12) begin
          @(posedge hclk);
          edges++;
          if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout === 1'b1) begin
            sample_edge = edges;
          end
          #0.001;
          if (ready_edge == 0 && ahb_hreadyout === 1'b1) begin
            ready_edge = edges;
          end
        end
      end
    join
    if (ready_edge != 3) begin
      release_mismatch($sformatf("ahb_hreadyout rose on hclk edge %0d after hresetn rose %0.3f ns after a rising edge, expected edge 3",
                                 ready_edge, offset_ns));
    end
    if (sample_edge != 4) begin
      release_mismatch($sformatf("ID read presented in the first cycle after hresetn rose %0.3f ns after a rising edge was sampled on hclk edge %0d, expected edge 4",
                                 offset_ns, sample_edge));
    end
    if (response != RESPONSE_OKAY || value !== CLUSTER_ID) begin
      fail($sformatf("ID read in the first cycle after the fabric reset: %s, 0x%08h", response_name(response), value));
    end
    note($sformatf("hresetn released %0.3f ns after a rising hclk edge: hreadyout rose on edge %0d, read sampled on edge %0d",
                   offset_ns, ready_edge, sample_edge));
  endtask

  task automatic test_reset_release();
    if (mbist_mode) begin
      fail("reset release counts need mbist_mode 0");
    end
    release_error = "";

    // each reset alone, released at seven points of its clock's cycle
    for (int k = 0; k < 7; k++) begin
      core_release_trial((0.05 + 0.15 * k) * period_ns);
    end
    for (int k = 0; k < 7; k++) begin
      fabric_release_trial((0.04 + 0.15 * k) * hclk_period_ns);
    end
    if (release_error != "") begin
      fail(release_error);
    end
    start_iteration();
    wait_scans_checked();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Directed runs in sequence

  // runs that start in BIST mode
  function automatic bit bist_test(string name);
    bist_test = name == "mbist" || name == "mbist_reset";
  endfunction

  // Give a test its deadline from now. +watchdog_part=NAME +watchdog_us=T sets T for that test or directed part
  // alone, which can cut a deadline short.
  function automatic void set_watchdog(string name);
    string part;
    real budget_us;
    watchdog_us = (bist_test(name) || name == "mbist_mask") ? 900.0 : 400.0;
    if ($value$plusargs("watchdog_part=%s", part) && part == name && $value$plusargs("watchdog_us=%f", budget_us)) begin
      watchdog_us = budget_us;
      note($sformatf("deadline set to %0.1f us from now", watchdog_us));
    end
    watchdog_end_ns = $realtime + watchdog_us * 1000.0;
    -> watchdog_moved;
  endfunction

  // traffic and checker settings that every test starts from
  function automatic void bench_defaults();
    valid_gap_percent = 0;
    queue_ready_percent = 100;
    queue_hold = '0;
    background_on = 1'b0;
    background_percent = 50;
    background_add_only = 1'b0;
    tile_feedback = 1'b0;
    tile_backlog_limit = 24;
    tile_backlog = 0;
    tile_port = 0;
    measuring = 1'b0;
    ahb_pipelined = 1'b0;
    excluded_vertex = -1;
    stop_watch_on = 1'b0;
    burst_watch_on = 1'b0;
    stream_on = 1'b0;
    stream_running = 1'b0;
    stop_target = -1;
    rate_watch_on = 1'b0;
    for (int v = 0; v < 8192; v++) begin
      vertex_accept_cycle[v] = -1;
    end
  endfunction

  // Both resets as at power-on, with the core reset longer than its minimum so that mbist_mode changes well inside
  // it. The model forgets the properties, bitmaps and registers, as it does after any reset.
  task automatic restart(bit bist);
    wait_updates_taken();
    wait_scans_checked();
    bench_defaults();
    fork
      core_reset(20);
      fabric_reset();
      begin
        wait (!rst_n);
        wait_clk(4);
        mbist_mode = bist;
      end
    join
    wait_core_ready();
  endtask

  // The directed tests in one run, which keeps the bench within its twelve runs. Each part has its own watchdog,
  // each after the first starts from both resets, and each ends with the same drain and scan checks as its own run.
  task automatic test_directed();
    string parts [6];
    parts[0] = "start_back_to_back";
    parts[1] = "lane_fifo_full";
    parts[2] = "drain_stop";
    parts[3] = "mbist_mask";
    parts[4] = "queue_rate";
    parts[5] = "reset_release";
    for (int i = 0; i < 6; i++) begin
      test_name = {"directed/", parts[i]};
      set_watchdog(parts[i]);
      if (i > 0) begin
        restart(bist_test(parts[i]));
      end
      note($sformatf("part %0d of 6, mbist_mode %b", i + 1, mbist_mode));
      case (i)
        0: test_start_back_to_back();
        1: test_lane_fifo_full();
        2: test_drain_stop();
        3: test_mbist_mask();
        4: test_queue_rate();
        default: test_reset_release();
      endcase
      wait_updates_taken();
      wait_scans_checked();
      note("part passed");
    end
    test_name = "directed";
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "scan": test_scan();
      "access": test_access();
      "drain": test_drain();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "mbist": test_mbist();
      "mbist_reset": test_mbist_reset();
      "lane_conflicts": test_lane_conflicts();
      "start_back_to_back": test_start_back_to_back();
      "lane_fifo_full": test_lane_fifo_full();
      "drain_stop": test_drain_stop();
      "mbist_mask": test_mbist_mask();
      "queue_rate": test_queue_rate();
      "reset_release": test_reset_release();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    string text;

    // options
    test_name = "workload";
    seed = 1;
    period_ns = 0.909;
    hclk_period_ns = 2.5;
    reset_clk_cycles = 17;
    reset_hclk_cycles = 6;
    reset_assert_edges = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    full_reset_sweep = 1'b0;
    if ($value$plusargs("reset_sweep=%s", text)) begin
      full_reset_sweep = 1'b1;
      if (text != "full") begin
        fail($sformatf("+reset_sweep=%s: the only sweep to ask for is full", text));
      end
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);

    // initial state
    finished = 1'b0;
    cycle = 0;
    hcycle = 0;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    update_valid = '0;
    queue_ready = '0;
    for (int i = 0; i < 8; i++) begin
      update_data[i] = '0;
    end
    drive_idle();
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    core_reset_wipe = 1'b0;
    accepted_total = 0;
    accepted_during_fabric_reset = 0;
    queue_words_total = 0;
    core_ever_released = 1'b0;
    mbist_mode_used = 1'b0;
    fabric_ever_released = 1'b0;
    ahb_wait_limit = 20000;
    data_phase_starts = 0;
    ahb_request_count = 0;
    ahb_served_count = 0;
    decreasing_value = 32'hffff_fffe;
    model = new();
    for (int p = 0; p < 4; p++) begin
      link_checker[p] = new(p);
    end
    for (int v = 0; v < 8192; v++) begin
      vertex_op[v] = 1'($urandom);
    end
    for (int i = 0; i < 16; i++) begin
      hot_vertex[i] = (i < 8) ? ((($urandom % 8192) & ~8) | ((i % 2) << 3)) : ($urandom % 8192);
    end
    for (int i = 0; i < 8; i += 2) begin
      hot_vertex[i + 1] = hot_vertex[i] ^ 8;
    end
    bench_defaults();
    set_watchdog(test_name);
    note($sformatf("seed %0d, clk %0.3f ns, hclk %0.3f ns, minimum reset %0d clk and %0d hclk cycles",
                   seed, period_ns, hclk_period_ns, reset_clk_cycles, reset_hclk_cycles));

    fork
      run_clk();
      run_hclk();
      run_watchdog();
    join_none

    // power-on reset of both domains, asserted with an edge for the asynchronous clears
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (bist_test(test_name)) begin
      mbist_mode = 1'b1;
    end
    #(40.0 * hclk_period_ns);
    @(negedge clk);
    hresetn = 1'b1;
    fabric_release_time = hcycle;
    fabric_ever_released = 1'b1;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    core_release_time = cycle;
    core_ever_released = 1'b1;
    wait_core_ready();

    run_test(test_name);

    // every started scan seen, every update taken
    wait_updates_taken();
    wait_scans_checked();
    note($sformatf("%0d updates accepted, %0d changed a property, %0d scans and %0d queue words checked",
                   model.updates_accepted, model.updates_changed, model.scans_checked, queue_words_total));
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
