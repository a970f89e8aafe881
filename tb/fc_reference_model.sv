// Cluster reference model

class fc_reference_model;

  // property words
  logic [31:0] property_value [8192];
  bit property_known [8192];

  // frontier bitmaps by partition and physical region, indexed by local vertex
  bit [2047:0] frontier [4][2];
  int current_region;

  // bits whose side of a swap the scans could not tell
  bit [2047:0] uncertain [4][2];

  // register file
  logic [31:0] fill_value;
  logic [31:0] indirect_address;
  bit fill_value_known;
  bit indirect_address_known;

  // scans started and not yet seen on the links
  int record_region [$];
  bit [2047:0] record_base [$];
  bit [2047:0] record_uncertain [$];
  bit [2047:0] record_saved_current [$];
  int record_first_event [$];
  int record_event_count [$];
  bit record_window_open;

  // frontier events inside the window of a start
  int event_partition [$];
  int event_vertex [$];
  longint event_cycle [$];

  // updates held back while a fill may or may not have taken them
  bit fill_window_open;
  logic [47:0] fill_event_word [$];
  longint fill_event_cycle [$];

  // counters
  longint updates_accepted;
  longint updates_changed;
  int scans_checked;

  function new();
    reset_core();
    reset_fabric();
    updates_accepted = 0;
    updates_changed = 0;
    scans_checked = 0;
  endfunction

  // core reset: properties unknown, regions empty, region 0 current
  function void reset_core();
    for (int v = 0; v < 8192; v++) begin
      property_known[v] = 1'b0;
      property_value[v] = 32'd0;
    end
    for (int p = 0; p < 4; p++) begin
      frontier[p][0] = '0;
      frontier[p][1] = '0;
      uncertain[p][0] = '0;
      uncertain[p][1] = '0;
    end
    current_region = 0;
    record_region.delete();
    record_base.delete();
    record_uncertain.delete();
    record_saved_current.delete();
    record_first_event.delete();
    record_event_count.delete();
    record_window_open = 1'b0;
    event_partition.delete();
    event_vertex.delete();
    event_cycle.delete();
    fill_window_open = 1'b0;
    fill_event_word.delete();
    fill_event_cycle.delete();
  endfunction

  // fabric reset: register contents no longer known
  function void reset_fabric();
    fill_value = 32'd0;
    indirect_address = 32'd0;
    fill_value_known = 1'b0;
    indirect_address_known = 1'b0;
  endfunction

  // operation of an update word
  static function logic [31:0] apply_op(logic [47:0] word, logic [31:0] old_value);
    logic [31:0] value;
    value = word[31:0];
    if (word[45]) begin
      apply_op = old_value + value;
    end else begin
      apply_op = (value < old_value) ? value : old_value;
    end
  endfunction

  // record a frontier bit set by a changed update
  function void frontier_event(int vertex, longint cycle);
    int partition;
    int local_vertex;
    int last;
    partition = vertex >> 11;
    local_vertex = vertex & 2047;
    if (record_window_open) begin
      event_partition.push_back(partition);
      event_vertex.push_back(local_vertex);
      event_cycle.push_back(cycle);
      last = record_event_count.size() - 1;
      record_event_count[last] = record_event_count[last] + 1;
    end else begin
      frontier[partition][current_region ^ 1][local_vertex] = 1'b1;
      uncertain[partition][current_region ^ 1][local_vertex] = 1'b0;
    end
  endfunction

  // apply an update; returns 1 when it changed the property
  function bit apply_update(logic [47:0] word, longint cycle);
    int vertex;
    logic [31:0] new_value;
    bit changed;
    vertex = int'(word[44:32]);
    if (property_known[vertex]) begin
      new_value = apply_op(word, property_value[vertex]);
      changed = (new_value != property_value[vertex]);
      property_value[vertex] = new_value;
    end else begin
      // only an add has a known outcome on an unknown property
      changed = word[45] && (word[31:0] != 32'd0);
    end
    if (changed) begin
      updates_changed++;
      frontier_event(vertex, cycle);
    end
    apply_update = changed;
  endfunction

  // update accepted at an edge port
  function void accept_update(logic [47:0] word, longint cycle);
    updates_accepted++;
    if (fill_window_open) begin
      fill_event_word.push_back(word);
      fill_event_cycle.push_back(cycle);
    end else begin
      void'(apply_update(word, cycle));
    end
  endfunction

  // iteration start issued: swap now, frontier events inside the window are placed when the scan is seen
  function void start_begin();
    record_region.push_back(current_region ^ 1);
    record_first_event.push_back(event_cycle.size());
    record_event_count.push_back(0);
    for (int p = 0; p < 4; p++) begin
      record_base.push_back(frontier[p][current_region ^ 1]);
      record_uncertain.push_back(uncertain[p][current_region ^ 1]);
      record_saved_current.push_back(frontier[p][current_region]);
    end
    current_region = current_region ^ 1;
    for (int p = 0; p < 4; p++) begin
      frontier[p][current_region ^ 1] = '0;
      uncertain[p][current_region ^ 1] = '0;
    end
    record_window_open = 1'b1;
  endfunction

  // iteration start acknowledged
  function void start_end();
    record_window_open = 1'b0;
  endfunction

  // number of scans started and not yet checked
  function int pending_scans();
    pending_scans = record_region.size();
  endfunction

  // place window events once the swap is known to lie between events first_after and last_after
  function void place_window_events(int first, int count, int first_after, int last_after);
    int region;
    int index;
    region = record_region[0];
    for (int e = first_after; e < first + count; e++) begin
      index = 4 * 1 + event_partition[e];
      if (record_region.size() > 1) begin
        if (e >= last_after) begin
          record_base[index][event_vertex[e]] = 1'b1;
          record_uncertain[index][event_vertex[e]] = 1'b0;
        end else if (!record_base[index][event_vertex[e]]) begin
          record_uncertain[index][event_vertex[e]] = 1'b1;
        end
      end else begin
        if (e >= last_after) begin
          frontier[event_partition[e]][region ^ 1][event_vertex[e]] = 1'b1;
          uncertain[event_partition[e]][region ^ 1][event_vertex[e]] = 1'b0;
        end else if (!frontier[event_partition[e]][region ^ 1][event_vertex[e]]) begin
          uncertain[event_partition[e]][region ^ 1][event_vertex[e]] = 1'b1;
        end
      end
    end
  endfunction

  // drop the oldest record and its events
  function void retire_record();
    int count;
    count = record_event_count[0];
    for (int e = 0; e < count; e++) begin
      void'(event_partition.pop_front());
      void'(event_vertex.pop_front());
      void'(event_cycle.pop_front());
    end
    for (int r = 1; r < record_first_event.size(); r++) begin
      record_first_event[r] -= count;
    end
    void'(record_region.pop_front());
    void'(record_first_event.pop_front());
    void'(record_event_count.pop_front());
    for (int p = 0; p < 4; p++) begin
      void'(record_base.pop_front());
      void'(record_uncertain.pop_front());
      void'(record_saved_current.pop_front());
    end
  endfunction

  // compare the four scans of the oldest start with the model; returns "" or the mismatch
  function string check_scans(bit [2047:0] seen [4]);
    bit [2047:0] expected [4];
    bit [2047:0] care [4];
    int first;
    int count;
    int first_after;
    int last_after;
    bit equal;
    string text;
    if (record_region.size() == 0) begin
      return "queue words arrived without an iteration start";
    end
    first = record_first_event[0];
    count = record_event_count[0];
    for (int p = 0; p < 4; p++) begin
      expected[p] = record_base[p];
      care[p] = ~record_uncertain[p];
    end

    // find the swap points, between two cycles of the window, that give the scans seen
    first_after = -1;
    last_after = -1;
    for (int e = first; e <= first + count; e++) begin
      if (e == first + count || e == first || event_cycle[e] != event_cycle[e - 1]) begin
        equal = 1'b1;
        for (int p = 0; p < 4; p++) begin
          if (((expected[p] ^ seen[p]) & care[p]) != '0) begin
            equal = 1'b0;
          end
        end
        if (equal) begin
          if (first_after < 0) begin
            first_after = e;
          end
          last_after = e;
        end
      end
      if (e < first + count) begin
        expected[event_partition[e]][event_vertex[e]] = 1'b1;
        care[event_partition[e]][event_vertex[e]] = 1'b1;
      end
    end

    if (first_after < 0) begin
      text = "";
      for (int p = 0; p < 4; p++) begin
        if (((record_base[p] ^ seen[p]) & ~record_uncertain[p]) != '0 && count == 0) begin
          text = describe_difference(p, record_base[p], seen[p], ~record_uncertain[p]);
          break;
        end
      end
      if (text == "") begin
        text = "set differs from every split of the updates inside the start window";
      end
      return $sformatf("scan %0d of region %0d: %s (%0d frontier events inside the start window)",
                       scans_checked, record_region[0], text, count);
    end

    // the scan shows the region exactly
    if (record_region.size() == 1) begin
      for (int p = 0; p < 4; p++) begin
        frontier[p][record_region[0]] = seen[p];
        uncertain[p][record_region[0]] = '0;
      end
    end
    place_window_events(first, count, first_after, last_after);
    retire_record();
    scans_checked++;
    return "";
  endfunction

  // first differing vertex of two sets
  function string describe_difference(int partition, bit [2047:0] expected, bit [2047:0] seen, bit [2047:0] care);
    describe_difference = "";
    for (int v = 0; v < 2048; v++) begin
      if (care[v] && expected[v] != seen[v]) begin
        describe_difference = $sformatf("partition %0d vertex 0x%04h expected %s, seen %s (expected %0d vertices, seen %0d)",
                                        partition, (partition << 11) | v, expected[v] ? "present" : "absent",
                                        seen[v] ? "present" : "absent", $countones(expected), $countones(seen));
        break;
      end
    end
  endfunction

  // a start that the fabric reset dropped before the core swapped: undo it
  function void start_cancel();
    int last;
    int first;
    int count;
    bit [2047:0] later [4];
    last = record_region.size() - 1;
    first = record_first_event[last];
    count = record_event_count[last];

    // restore both regions, keeping the events that arrived since the start was issued
    for (int p = 0; p < 4; p++) begin
      later[p] = frontier[p][current_region ^ 1];
      frontier[p][current_region] = record_base[4 * last + p] | later[p];
      uncertain[p][current_region] = record_uncertain[4 * last + p] & ~later[p];
      frontier[p][current_region ^ 1] = record_saved_current[4 * last + p];
    end
    for (int e = first; e < first + count; e++) begin
      frontier[event_partition[e]][current_region][event_vertex[e]] = 1'b1;
    end
    current_region = current_region ^ 1;

    // drop the record
    for (int e = 0; e < count; e++) begin
      void'(event_partition.pop_back());
      void'(event_vertex.pop_back());
      void'(event_cycle.pop_back());
    end
    void'(record_region.pop_back());
    void'(record_first_event.pop_back());
    void'(record_event_count.pop_back());
    for (int p = 0; p < 4; p++) begin
      void'(record_base.pop_back());
      void'(record_uncertain.pop_back());
      void'(record_saved_current.pop_back());
    end
    record_window_open = 1'b0;
  endfunction

  // fill: every property takes the value, both regions empty
  function void fill(logic [31:0] value);
    for (int v = 0; v < 8192; v++) begin
      property_value[v] = value;
      property_known[v] = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      frontier[p][0] = '0;
      frontier[p][1] = '0;
      uncertain[p][0] = '0;
      uncertain[p][1] = '0;
    end
  endfunction

  // fill issued while updates are still arriving
  function void fill_begin();
    fill_window_open = 1'b1;
  endfunction

  // fill acknowledged: updates from now on follow the fill
  function void fill_end(logic [31:0] value);
    fill(value);
    fill_window_open = 1'b0;
  endfunction

  // updates inside the fill window from the swap cycle on follow the fill
  function void fill_resolve(longint fill_cycle);
    for (int e = 0; e < fill_event_word.size(); e++) begin
      if (fill_event_cycle[e] >= fill_cycle) begin
        void'(apply_update(fill_event_word[e], fill_event_cycle[e]));
      end
    end
    fill_event_word.delete();
    fill_event_cycle.delete();
  endfunction

  // property for the indirect window
  function void write_property(int vertex, logic [31:0] value);
    property_value[vertex] = value;
    property_known[vertex] = 1'b1;
  endfunction

  // local vertex of a bit of a bitmap half word
  static function int bitmap_vertex(int macro, int word, int half, int bit_index);
    int position;
    position = 32 * half + bit_index;
    bitmap_vertex = (word << 7) | ((position >> 2) << 3) | (macro << 2) | (position & 3);
  endfunction

  // bits of a bitmap half word that the model knows
  function logic [31:0] bitmap_known(logic [31:0] address);
    for (int b = 0; b < 32; b++) begin
      bitmap_known[b] = !uncertain[int'(address[12:11])][int'(address[6])][bitmap_vertex(int'(address[5]), int'(address[4:1]),
                                                                                           int'(address[0]), b)];
    end
  endfunction

  // bitmap half word at an indirect address
  function logic [31:0] read_bitmap(logic [31:0] address);
    int partition;
    int region;
    int macro;
    int word;
    int half;
    partition = int'(address[12:11]);
    region = int'(address[6]);
    macro = int'(address[5]);
    word = int'(address[4:1]);
    half = int'(address[0]);
    for (int b = 0; b < 32; b++) begin
      read_bitmap[b] = frontier[partition][region][bitmap_vertex(macro, word, half, b)];
    end
  endfunction

  // write a bitmap half word
  function void write_bitmap(logic [31:0] address, logic [31:0] value);
    int partition;
    int region;
    int macro;
    int word;
    int half;
    partition = int'(address[12:11]);
    region = int'(address[6]);
    macro = int'(address[5]);
    word = int'(address[4:1]);
    half = int'(address[0]);
    for (int b = 0; b < 32; b++) begin
      frontier[partition][region][bitmap_vertex(macro, word, half, b)] = value[b];
      uncertain[partition][region][bitmap_vertex(macro, word, half, b)] = 1'b0;
    end
  endfunction

  // response of a register access: 1 for ERROR
  static function bit access_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] write_data,
                                   bit core_in_reset, bit mbist_mode);
    access_error = 1'b0;
    if (size != 3'd2 || address[1:0] != 2'b00 || address > 12'h020) begin
      access_error = 1'b1;
    end else if (address == 12'h004 && write) begin
      if ($countones(write_data[31:0]) != 1 || write_data[31:3] != '0) begin
        access_error = 1'b1;
      end else if (write_data[2] && !mbist_mode) begin
        access_error = 1'b1;
      end else if (core_in_reset) begin
        access_error = 1'b1;
      end
    end else if (address == 12'h014 && core_in_reset) begin
      access_error = 1'b1;
    end
  endfunction

  // MBIST fail bits that a fault gives: every instance of one macro kind, 1 = banks, 2 = frontier and queue macros
  static function logic [43:0] mbist_fail_mask(int kind);
    mbist_fail_mask = '0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 11; k++) begin
        if ((kind == 1 && k < 8) || (kind == 2 && k >= 8)) begin
          mbist_fail_mask[11 * p + k] = 1'b1;
        end
      end
    end
  endfunction

endclass
