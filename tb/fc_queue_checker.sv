// Queue link checker

class fc_queue_checker;

  int partition;

  // scan being received
  bit [2047:0] vertices;
  int vertex_count;
  int word_count;

  // scans that ended with their last word
  bit [2047:0] completed [$];
  longint scans_seen;
  longint words_seen;

  function new(int partition_index);
    partition = partition_index;
    clear();
    scans_seen = 0;
    words_seen = 0;
  endfunction

  // drop a scan cut short by a core reset
  function void clear();
    vertices = '0;
    vertex_count = 0;
    word_count = 0;
    completed.delete();
  endfunction

  // check one transferred word; returns "" or the rule it breaks
  function string take_word(logic [63:0] data);
    logic [15:0] slot [4];
    int valid_slots;
    bit last;
    int vertex;
    words_seen++;
    word_count++;
    for (int s = 0; s < 4; s++) begin
      slot[s] = data[16 * s +: 16];
    end
    if ($isunknown(data)) begin
      return $sformatf("queue %0d word %0d has unknown bits: %h", partition, word_count, data);
    end

    // word of a scan that found no vertex
    if (slot[0] == 16'h4000) begin
      if (data[63:16] != '0) begin
        return $sformatf("queue %0d empty-scan word with nonzero slots: %h", partition, data);
      end
      if (word_count != 1) begin
        return $sformatf("queue %0d empty-scan word after %0d words of the scan: %h", partition, word_count - 1, data);
      end
      end_scan();
      return "";
    end

    // valid slots from slot 0, the rest zero
    valid_slots = 0;
    while (valid_slots < 4 && slot[valid_slots][15]) begin
      valid_slots++;
    end
    if (valid_slots == 0) begin
      return $sformatf("queue %0d word without a valid slot: %h", partition, data);
    end
    for (int s = valid_slots; s < 4; s++) begin
      if (slot[s] != 16'h0000) begin
        return $sformatf("queue %0d slot %0d after the valid slots is not zero: %h", partition, s, data);
      end
    end

    // slot format and last rule
    last = 1'b0;
    for (int s = 0; s < valid_slots; s++) begin
      if (slot[s][13]) begin
        return $sformatf("queue %0d slot %0d has bit 13 set: %h", partition, s, data);
      end
      if (slot[s][12:11] != partition[1:0]) begin
        return $sformatf("queue %0d slot %0d carries partition %0d: %h", partition, s, slot[s][12:11], data);
      end
      if (slot[s][14]) begin
        if (s != valid_slots - 1) begin
          return $sformatf("queue %0d last flag in slot %0d, not in the highest valid slot: %h", partition, s, data);
        end
        last = 1'b1;
      end
    end
    if (!last && valid_slots != 4) begin
      return $sformatf("queue %0d partial word without last: %h", partition, data);
    end

    // collect vertices, each once per scan
    for (int s = 0; s < valid_slots; s++) begin
      vertex = int'(slot[s][10:0]);
      if (vertices[vertex]) begin
        return $sformatf("queue %0d vertex 0x%04h twice in one scan", partition, slot[s][12:0]);
      end
      vertices[vertex] = 1'b1;
      vertex_count++;
    end
    if (last) begin
      end_scan();
    end
    return "";
  endfunction

  // close the scan
  function void end_scan();
    completed.push_back(vertices);
    scans_seen++;
    vertices = '0;
    vertex_count = 0;
    word_count = 0;
  endfunction

  // a scan is in progress on the link
  function bit in_scan();
    in_scan = (word_count != 0);
  endfunction

endclass
