// Store buffer of SB_DEPTH doubleword entries.
// A committed store is registered, then merges into the youngest entry or takes a new one. Entries
// drain oldest first: each probes its doubleword through a pipe, is ready for the L2 once its probe
// leaves P3, and on a hit takes the corrected old bytes at P5 and a write cycle in both copies.
// Both pipes compare against every entry in P1 and take the youngest byte of each lane.

module l1d_store_buffer
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic                     init_busy,

  input  logic                     st_req_valid,
  output logic                     st_req_ready,
  input  logic [47:0]              st_req_addr,
  input  logic [1:0]               st_req_size,
  input  logic [63:0]              st_req_data,

  input  logic [1:0]               forward_load,
  input  logic [1:0][44:0]         forward_next_addr,
  input  logic [1:0][SB_DEPTH-1:0] forward_next_age,
  output logic [1:0][63:0]         forward_data,
  output logic [1:0][7:0]          forward_mask,

  output logic                     probe_request,
  output logic [SB_INDEX_BITS-1:0] probe_index,
  output logic [47:0]              probe_addr,
  output logic [SB_DEPTH-1:0]      probe_age,
  input  logic                     probe_grant,

  input  logic                     early_valid,
  input  logic [SB_INDEX_BITS-1:0] early_index,
  input  logic [44:0]              early_addr,
  input  logic                     early_hit,
  input  logic                     early_excl,
  input  logic                     early_parity,
  output logic                     merge_valid,
  output logic [41:0]              merge_line,
  output logic [2:0]               merge_dword,
  output logic [7:0]               merge_mask,
  output logic [63:0]              merge_data,
  input  logic                     merge_again,

  input  logic                     result_valid,
  input  logic [1:0]               result_kind,
  input  logic [SB_INDEX_BITS-1:0] result_index,
  input  logic                     result_replay,
  input  logic                     result_hit,
  input  logic [1:0]               result_way,
  input  logic [3:0]               result_parity,
  input  logic [63:0]              result_data,
  input  logic                     result_store_next,
  input  logic [SB_INDEX_BITS-1:0] result_index_next,

  input  logic                     write_now_tag,
  input  logic [6:0]               write_now_set,
  input  logic [3:0]               write_now_ways,

  output logic                     write_request,
  output logic [10:0]              write_row,
  output logic                     write_pair,
  output logic [63:0]              write_data,
  input  logic                     write_grant,

  output logic                     send_valid,
  input  logic [41:0]              miss_line,
  output logic                     line_waiting,
  output logic [44:0]              send_addr,
  output logic [7:0]               send_mask,
  output logic [63:0]              send_data,
  output logic                     send_excl,
  input  logic                     chosen,
  input  logic                     sent
);

  localparam int IB = SB_INDEX_BITS;

  // Entry state
  logic [SB_DEPTH-1:0]        valid;
  logic [SB_DEPTH-1:0]        issued;
  logic [SB_DEPTH-1:0]        stale;
  logic [SB_DEPTH-1:0]        probed;
  logic [SB_DEPTH-1:0]        hit;
  logic [SB_DEPTH-1:0]        written;
  logic [SB_DEPTH-1:0]        ready;
  logic [SB_DEPTH-1:0]        excl;
  logic [SB_DEPTH-1:0]        offered;
  logic [SB_DEPTH-1:0]        done_sent;
  logic [SB_DEPTH-1:0]        decided;
  logic [SB_DEPTH-1:0][1:0]   way;
  logic [SB_DEPTH-1:0][44:0]  addr;
  logic [SB_DEPTH-1:0][7:0]   mask;
  logic [SB_DEPTH-1:0][63:0]  data;

  logic [IB-1:0] head;
  logic [IB-1:0] tail;
  logic [SB_DEPTH-1:0] tail_onehot;
  logic [IB-1:0] send;
  logic [IB:0]   count;

  logic [SB_DEPTH-1:0][6:0] entry_set;

  for (genvar slot = 0; slot < SB_DEPTH; slot++) begin : g_set
    assign entry_set[slot] = addr[slot][9:3];
  end

  // Age order: entries at or after the head are older than the wrapped ones below it. The split is
  // kept in a register beside the head pointer.
  logic [SB_DEPTH-1:0] below_head;
  logic [IB-1:0]       head_next;
  logic                release_head;

  assign head_next = release_head ? following(head) : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below_head <= '0;
    end else begin
      for (int slot = 0; slot < SB_DEPTH; slot++) begin
        below_head[slot] <= IB'(slot) < head_next;
      end
    end
  end

  // Highest set bit, one-hot
  function automatic logic [SB_DEPTH-1:0] highest(input logic [SB_DEPTH-1:0] vector);
    logic [SB_DEPTH-1:0] above;
    above = '0;
    for (int slot = SB_DEPTH - 2; slot >= 0; slot--) begin
      above[slot] = above[slot+1] | vector[slot+1];
    end
    return vector & ~above;
  endfunction

  function automatic logic [IB-1:0] lowest(input logic [SB_DEPTH-1:0] vector);
    logic [IB-1:0] index;
    index = '0;
    for (int slot = SB_DEPTH - 1; slot >= 0; slot--) begin
      if (vector[slot]) begin
        index = IB'(slot);
      end
    end
    return index;
  endfunction

  // Pointers wrap at SB_DEPTH, which need not be a power of two
  function automatic logic [IB-1:0] following(input logic [IB-1:0] index);
    return (index == IB'(SB_DEPTH - 1)) ? '0 : index + IB'(1);
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [SB_DEPTH-1:0] lowest_onehot(input logic [SB_DEPTH-1:0] vector);
    logic [SB_DEPTH-1:0] below;
    below = '0;
    for (int slot = 1; slot < SB_DEPTH; slot++) begin
      below[slot] = below[slot-1] | vector[slot-1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [IB-1:0] encode(input logic [SB_DEPTH-1:0] onehot);
    logic [IB-1:0] index;
    index = '0;
    for (int slot = 0; slot < SB_DEPTH; slot++) begin
      if (onehot[slot]) begin
        index = index | IB'(slot);
      end
    end
    return index;
  endfunction

  // Oldest entry of a set of entries, one-hot
  function automatic logic [SB_DEPTH-1:0] oldest_onehot(input logic [SB_DEPTH-1:0] vector,
                                                        input logic [SB_DEPTH-1:0] wrapped);
    logic [SB_DEPTH-1:0] upper;
    upper = vector & ~wrapped;
    return (|upper) ? lowest_onehot(upper) : lowest_onehot(vector);
  endfunction

  // Oldest entry of a set of entries
  function automatic logic [IB-1:0] oldest(input logic [SB_DEPTH-1:0] vector, input logic [SB_DEPTH-1:0] wrapped);
    logic [SB_DEPTH-1:0] upper;
    upper = vector & ~wrapped;
    return (|upper) ? lowest(upper) : lowest(vector);
  endfunction

  // Entries are read through one-hot selects, which map to and-or trees
  typedef struct packed {
    logic [44:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [1:0]  way;
    logic        excl;
  } entry_t;

  function automatic entry_t read_entry(input logic [SB_DEPTH-1:0] select, input logic [SB_DEPTH-1:0][44:0] addr_all,
                                        input logic [SB_DEPTH-1:0][7:0] mask_all, input logic [SB_DEPTH-1:0][63:0] data_all,
                                        input logic [SB_DEPTH-1:0][1:0] way_all, input logic [SB_DEPTH-1:0] excl_all);
    entry_t picked;
    picked = '0;
    for (int slot = 0; slot < SB_DEPTH; slot++) begin
      if (select[slot]) begin
        picked.addr = picked.addr | addr_all[slot];
        picked.mask = picked.mask | mask_all[slot];
        picked.data = picked.data | data_all[slot];
        picked.way = picked.way | way_all[slot];
        picked.excl = picked.excl | excl_all[slot];
      end
    end
    return picked;
  endfunction

  function automatic logic [SB_DEPTH-1:0] decode(input logic [IB-1:0] index);
    return SB_DEPTH'(1) << index;
  endfunction

  // Forwarding to both pipes, youngest matching entry per lane.
  // Each pipe's P1 address and age are registered here a second time, beside the entries, so that the
  // compare does not start with a trip across the spine. The keep stops synthesis merging the copy
  // with the pipe's own register.
  // An entry that has written its doubleword or missed is left out. Its bytes are then in the arrays,
  // or in every later fill of its line because such a miss waits for the L2 to take the store.
  logic [SB_DEPTH-1:0] draining;

  assign draining = valid & ~(probed & (~hit | written));

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_forward
    logic [44:0]         forward_addr;
    logic [SB_DEPTH-1:0] forward_age;
    logic [SB_DEPTH-1:0] match;

    (* keep *)
    always_ff @(posedge clk) begin
      if (forward_load[pipe]) begin
        forward_addr <= forward_next_addr[pipe];
        forward_age <= forward_next_age[pipe];
      end
    end

    for (genvar slot = 0; slot < SB_DEPTH; slot++) begin : g_match
      assign match[slot] = draining[slot] && forward_age[slot] && (addr[slot] == forward_addr);
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic [SB_DEPTH-1:0] lane_match;
      logic [SB_DEPTH-1:0] wrapped_match;
      logic [SB_DEPTH-1:0] youngest;
      logic [7:0]          picked;

      for (genvar slot = 0; slot < SB_DEPTH; slot++) begin : g_bit
        assign lane_match[slot] = match[slot] && mask[slot][lane];
      end

      assign wrapped_match = lane_match & below_head;
      assign youngest = (|wrapped_match) ? highest(wrapped_match) : highest(lane_match);

      logic [SB_DEPTH-1:0][7:0] lane_bytes;

      for (genvar slot = 0; slot < SB_DEPTH; slot++) begin : g_byte
        assign lane_bytes[slot] = data[slot][8*lane+:8];
      end

      always_comb begin
        picked = '0;
        for (int slot = 0; slot < SB_DEPTH; slot++) begin
          picked = picked | (lane_bytes[slot] & {8{youngest[slot]}});
        end
      end

      assign forward_mask[pipe][lane] = |lane_match;
      assign forward_data[pipe][8*lane+:8] = picked;
    end
  end

  // Store input register
  logic        input_valid;
  logic [47:0] input_addr;
  logic [1:0]  input_size;
  logic [63:0] input_data;
  logic        accept;
  logic        ready_held;

  assign st_req_ready = ready_held && port_rst_n;
  assign accept = st_req_valid && st_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // The youngest entry always holds the doubleword of the last store taken, so the merge compare is made
  // against the input register as a new store arrives, and the result waits in same_dword.
  logic same_dword;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_addr <= st_req_addr;
      input_size <= st_req_size;
      input_data <= st_req_data;
      same_dword <= (st_req_addr[47:3] == input_addr[47:3]);
    end
  end

  // Merge into the youngest entry or allocate
  logic [7:0]    input_mask;
  logic [63:0]   input_lanes;
  logic [IB-1:0] youngest_entry;
  logic          merge_input;
  logic          allocate;

  assign input_mask = byte_mask(input_addr[2:0], input_size);
  assign input_lanes = input_data << {input_addr[2:0], 3'b000};
  logic          youngest_open;

  assign youngest_entry = (tail == '0) ? IB'(SB_DEPTH - 1) : tail - IB'(1);
  assign merge_input = input_valid && youngest_open && same_dword;
  assign allocate = input_valid && !merge_input;

  // Probe choice: the oldest entry that needs a probe, at most three entries past the oldest unwritten.
  // Both are found one-hot, and the window is the oldest unwritten entry and the ones after it, so the
  // check is an AND instead of a subtraction. The choice is registered, so that the request and the
  // probe address come from flops. The oldest unwritten entry only moves forward, so a registered
  // candidate stays in its window. A store probe result that leaves its entry to probe again may put
  // that entry ahead of the registered candidate, so no probe is requested in the cycle after it.
  logic [SB_DEPTH-1:0] finished;
  logic [SB_DEPTH-1:0] needs_probe;
  logic [SB_DEPTH-1:0] first_open;
  logic [SB_DEPTH-1:0] candidate_onehot;
  logic [SB_DEPTH-1:0] candidate_next;
  logic [SB_DEPTH-1:0] window;
  logic [IB-1:0]       candidate;
  logic [SB_DEPTH-1:0] candidate_below;
  logic [SB_DEPTH-1:0] at_or_above_head;
  logic                probe_ready;
  logic                probe_rearmed;

  assign finished = probed & (~hit | written);
  assign needs_probe = valid & ~issued & ~probed;
  assign first_open = oldest_onehot(valid & ~finished, below_head);
  assign candidate = encode(candidate_onehot);

  // Both choices, with and without the candidate granted in this cycle, are found from registers, and
  // the late grant only picks between them
  logic                probe_taken;
  logic [SB_DEPTH-1:0] candidate_kept;
  logic [SB_DEPTH-1:0] candidate_moved;

  assign probe_taken = probe_request && probe_grant;
  assign candidate_kept = oldest_onehot(needs_probe, below_head);
  assign candidate_moved = oldest_onehot(needs_probe & ~candidate_onehot, below_head);
  assign candidate_next = probe_taken ? candidate_moved : candidate_kept;

  always_comb begin
    window = '0;
    for (int step = 0; step < SB_PROBE_WINDOW; step++) begin
      for (int slot = 0; slot < SB_DEPTH; slot++) begin
        window[(slot + step) % SB_DEPTH] = window[(slot + step) % SB_DEPTH] | first_open[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_onehot <= '0;
      probe_ready <= 1'b0;
    end else begin
      candidate_onehot <= candidate_next;
      probe_ready <= (probe_taken ? (|(candidate_moved & window)) : (|(candidate_kept & window))) && !probe_rearmed;
    end
  end

  assign probe_request = probe_ready && !init_busy;

  // The youngest entry takes merges until its probe is issued. An entry that has been freed was probed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      youngest_open <= 1'b0;
    end else if (allocate) begin
      youngest_open <= 1'b1;
    end else if (probe_request && probe_grant && (|(candidate_onehot & decode(youngest_entry)))) begin
      youngest_open <= 1'b0;
    end
  end
  entry_t probed_entry;

  assign probed_entry = read_entry(candidate_onehot, addr, mask, data, way, excl);
  assign probe_index = candidate;
  assign probe_addr = {probed_entry.addr, 3'b000};

  always_comb begin
    candidate_below = '0;
    for (int slot = SB_DEPTH - 2; slot >= 0; slot--) begin
      candidate_below[slot] = candidate_below[slot+1] | candidate_onehot[slot+1];
    end
    at_or_above_head = ~below_head;
  end

  // Older than the candidate: from the head up to it, around the end when it has wrapped
  assign probe_age = (|(candidate_onehot & at_or_above_head)) ? (at_or_above_head & candidate_below)
                                                             : (at_or_above_head | candidate_below);

  // Early outcome of a store probe leaving P3. A miss past a tag parity error has none, because the
  // line may still be valid in the other copy until the bad way is dropped, so it probes again.
  logic early_store;
  logic early_unsure;

  assign early_store = early_valid;
  assign early_unsure = early_parity && !early_hit;

  // Stores merge into fill entries in age order and only once, so an older store whose probe was
  // sent back never lands over a younger one. A probe that leaves P3 while an older entry has not
  // yet done so probes again. A store already offered to the L2 reaches it ahead of any later miss
  // for its line, so the fill will hold it and a merge could only cover newer data.
  logic [SB_DEPTH-1:0] early_below;
  logic [SB_DEPTH-1:0] early_older;
  logic                early_blocked;

  always_comb begin
    for (int slot = 0; slot < SB_DEPTH; slot++) begin
      early_below[slot] = IB'(slot) < early_index;
    end
  end

  assign early_older = (early_index >= head) ? (at_or_above_head & early_below) : (at_or_above_head | early_below);
  assign early_blocked = |(valid & early_older & ~ready);
  assign merge_valid = early_store && !early_blocked && !early_unsure && !ready[early_index] && !offered[early_index];
  entry_t early_entry;

  // The probe carries its entry's address, so the merge compares start from the pipe's register
  assign early_entry = read_entry(decode(early_index), addr, mask, data, way, excl);
  assign merge_line = early_addr[44:3];
  assign merge_dword = early_addr[2:0];
  assign merge_mask = early_entry.mask;
  assign merge_data = early_entry.data;

  // Probe results at P5
  logic                result_store;
  logic                result_finishes;
  logic [SB_DEPTH-1:0] result_select;
  logic [SB_DEPTH-1:0] on_set;

  assign result_store = result_valid && (result_kind == PROBE_STORE);
  assign result_select = decode(result_index);

  // Entries on the set of this cycle's tag write
  always_comb begin
    for (int slot = 0; slot < SB_DEPTH; slot++) begin
      on_set[slot] = valid[slot] && write_now_tag && (entry_set[slot] == write_now_set);
    end
  end

  // A probe that missed past a tag parity error probes again, because the line may still be valid in
  // the other copy until the bad way has been invalidated in both. A probe whose outcome was taken as
  // it left P3 is never sent back by a later tag write, because its merge or its L2 store has already
  // happened. Its hit stands unless a tag write in P4 or P5 cleared its way, and then it has missed.
  logic [3:0] late_ways;
  logic [3:0] result_ways_written;
  logic       result_way_cleared;
  logic       early_last;
  logic [6:0] early_last_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_last <= 1'b0;
    end else begin
      early_last <= early_store;
    end
  end

  always_ff @(posedge clk) begin
    early_last_set <= early_addr[9:3];
    late_ways <= (early_last && write_now_tag && (write_now_set == early_last_set)) ? write_now_ways : 4'b0000;
  end

  assign result_ways_written = late_ways | ((|(result_select & on_set)) ? write_now_ways : 4'b0000);
  assign result_way_cleared = result_ways_written[result_way];
  assign result_finishes = !result_replay && (result_hit || !(|result_parity))
                           && (!(|(result_select & (stale | on_set))) || (|(result_select & decided)));
  assign probe_rearmed = result_store && !result_finishes;

  // Write of the oldest unwritten entry once it has hit.
  // The writer, its readiness and its row are registered, so that the write request comes from flops
  // and one compare. The next writer leaves out the entry granted in this cycle. Entries only ever
  // finish, and new ones are younger, so a registered writer that is still unfinished is the oldest
  // one, and one that has just finished loses a cycle. An entry that hits in this cycle, or whose set
  // takes a tag write in this cycle, is counted ready a cycle later, because that write may clear its way.
  // The entry granted in this cycle is never counted ready, even where no other entry is open and the
  // next writer falls back to it.
  logic [IB-1:0]       writer;
  logic [SB_DEPTH-1:0] writable;
  logic                writer_ready;
  logic [10:0]         writer_row;
  logic                writer_pair;
  entry_t              writer_entry;
  logic                writer_blocked;
  logic                writer_taken;

  assign writable = valid & probed & hit & ~written & ~on_set;

  // As for the probe choice, the next writer is found both with and without the writer granted in this
  // cycle, and the grant picks the index, readiness and row at the end
  logic [SB_DEPTH-1:0] writer_onehot;
  logic [1:0][IB-1:0]  next_writer;
  logic [1:0]          next_ready;
  logic [1:0][10:0]    next_row;
  logic [1:0]          next_pair;

  assign writer_onehot = decode(writer);

  for (genvar choice = 0; choice < 2; choice++) begin : g_writer
    logic [SB_DEPTH-1:0] passed;
    logic [SB_DEPTH-1:0] select;
    logic [44:0]         select_addr;
    logic [1:0]          select_way;

    assign passed = (choice == 1) ? writer_onehot : '0;
    assign next_writer[choice] = oldest(valid & ~finished & ~passed, below_head);
    assign select = decode(next_writer[choice]);

    always_comb begin
      select_addr = '0;
      select_way = '0;
      for (int slot = 0; slot < SB_DEPTH; slot++) begin
        if (select[slot]) begin
          select_addr = select_addr | addr[slot];
          select_way = select_way | way[slot];
        end
      end
    end

    assign next_ready[choice] = |(select & writable & ~passed);
    assign next_row[choice] = {select_addr[9:3], select_way, select_addr[2:1]};
    assign next_pair[choice] = select_addr[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer <= '0;
      writer_ready <= 1'b0;
    end else begin
      writer <= next_writer[writer_taken];
      writer_ready <= next_ready[writer_taken];
    end
  end

  always_ff @(posedge clk) begin
    writer_row <= next_row[writer_taken];
    writer_pair <= next_pair[writer_taken];
  end

  assign writer_entry = read_entry(decode(writer), addr, mask, data, way, excl);
  assign writer_blocked = write_now_tag && (writer_row[10:4] == write_now_set);
  assign write_request = writer_ready && !writer_blocked;
  assign writer_taken = write_request && write_grant;
  assign write_row = writer_row;
  assign write_pair = writer_pair;
  assign write_data = writer_entry.data;

  // L2 send of the oldest unsent entry
  logic [63:0] lane_mask;
  entry_t      send_entry;

  assign send_entry = read_entry(decode(send), addr, mask, data, way, excl);

  for (genvar lane = 0; lane < 8; lane++) begin : g_send
    assign lane_mask[8*lane+:8] = {8{send_entry.mask[lane]}};
  end

  assign send_valid = valid[send] && ready[send] && !done_sent[send];

  // Any store to the line of the next miss holds that miss back until the L2 has it, and until any
  // probe of it that is still to repeat has ended. The fill then holds every store that a load parked
  // on the entry could have captured, and every store merged into the entry before the miss.
  logic [SB_DEPTH-1:0] waiting_on_line;

  for (genvar slot = 0; slot < SB_DEPTH; slot++) begin : g_waiting
    assign waiting_on_line[slot] = valid[slot] && !(done_sent[slot] && probed[slot]) && (addr[slot][44:3] == miss_line);
  end

  assign line_waiting = |waiting_on_line;
  assign send_addr = send_entry.addr;
  assign send_mask = send_entry.mask;
  assign send_data = send_entry.data & lane_mask;
  assign send_excl = send_entry.excl;

  // Head frees when it has been sent and its cache part is finished

  assign release_head = valid[head] && done_sent[head] && finished[head] && (count != '0);

  // Entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      issued <= '0;
      stale <= '0;
      probed <= '0;
      hit <= '0;
      written <= '0;
      ready <= '0;
      excl <= '0;
      offered <= '0;
      done_sent <= '0;
      decided <= '0;
      head <= '0;
      tail <= '0;
      tail_onehot <= SB_DEPTH'(1);
      send <= '0;
      count <= '0;
    end else begin
      for (int slot = 0; slot < SB_DEPTH; slot++) begin
        // A tag write on the set sends back a probe that has not yet left P3. A finished probe is never
        // repeated: an entry waiting to write drops its write if its way was cleared, and an entry
        // that missed or merged is left alone, because writing its bytes again could cover a newer
        // remote store that the fill brought.

        if (probe_request && probe_grant && candidate_onehot[slot]) begin
          issued[slot] <= 1'b1;
        end

        if (early_store && (early_index == IB'(slot))) begin
          if (merge_again || early_blocked || early_unsure) begin
            stale[slot] <= 1'b1;
          end else begin
            decided[slot] <= 1'b1;
            if (!done_sent[slot]) begin
              ready[slot] <= 1'b1;
              excl[slot] <= early_hit && early_excl;
            end
          end
        end

        if (result_store && result_select[slot]) begin
          issued[slot] <= 1'b0;
          stale[slot] <= 1'b0;
          decided[slot] <= 1'b0;
          if (result_finishes) begin
            probed[slot] <= 1'b1;
            hit[slot] <= result_hit && !(decided[slot] && result_way_cleared);
            way[slot] <= result_way;
          end
        end else if (on_set[slot] && issued[slot]) begin
          stale[slot] <= 1'b1;
        end else if (on_set[slot] && probed[slot] && hit[slot] && !written[slot] && write_now_ways[way[slot]]) begin
          hit[slot] <= 1'b0;
        end

        if (write_request && write_grant && (writer == IB'(slot))) begin
          written[slot] <= 1'b1;
        end

        if (release_head && (head == IB'(slot))) begin
          valid[slot] <= 1'b0;
        end

        if (allocate && (tail == IB'(slot))) begin
          valid[slot] <= 1'b1;
          issued[slot] <= 1'b0;
          stale[slot] <= 1'b0;
          probed[slot] <= 1'b0;
          hit[slot] <= 1'b0;
          written[slot] <= 1'b0;
          ready[slot] <= 1'b0;
          excl[slot] <= 1'b0;
          offered[slot] <= 1'b0;
          done_sent[slot] <= 1'b0;
          decided[slot] <= 1'b0;
        end
      end

      if (chosen) begin
        offered[send] <= 1'b1;
      end

      if (sent) begin
        done_sent[send] <= 1'b1;
        send <= following(send);
      end

      if (allocate) begin
        tail <= following(tail);
        tail_onehot <= {tail_onehot[SB_DEPTH-2:0], tail_onehot[SB_DEPTH-1]};
      end
      if (release_head) begin
        head <= following(head);
      end
      count <= count + (IB+1)'(allocate) - (IB+1)'(release_head);
    end
  end

  // Store probe results of the next cycle, by entry. The copy's uncorrectable flag reaches the
  // result too late for a clock gate enable, so the gate opens on this register and the data side
  // takes the result only without a replay.
  logic [SB_DEPTH-1:0] result_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_armed <= '0;
    end else begin
      for (int slot = 0; slot < SB_DEPTH; slot++) begin
        result_armed[slot] <= result_store_next && (result_index_next == IB'(slot));
      end
    end
  end

  // Entry contents behind clock gates, since most entries change rarely. The address only loads
  // when the entry is taken, so it has a gate of its own. The gates find the tail and the youngest
  // entry in a one-hot copy of the tail pointer, which saves the decode and the decrement.
  for (genvar slot = 0; slot < SB_DEPTH; slot++) begin : g_entry
    logic load_new;
    logic load_merge;
    logic load_result;
    logic address_clk;
    logic data_clk;
    logic [44:0] entry_addr;
    logic [7:0]  entry_mask;
    logic [63:0] entry_data;

    assign load_new = allocate && tail_onehot[slot];
    assign load_merge = merge_input && tail_onehot[(slot + 1) % SB_DEPTH];
    assign load_result = result_armed[slot] && (!stale[slot] || decided[slot]);

    l1d_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (load_new),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    l1d_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_new || load_merge || load_result),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      entry_addr <= input_addr[47:3];
    end

    // A probe result fills the lanes the store does not write, so the entry then holds the whole
    // doubleword that its write cycle stores.
    always_ff @(posedge data_clk) begin
      if (load_new) begin
        entry_mask <= input_mask;
        entry_data <= input_lanes;
      end else if (load_merge) begin
        entry_mask <= entry_mask | input_mask;
        for (int lane = 0; lane < 8; lane++) begin
          if (input_mask[lane]) begin
            entry_data[8*lane+:8] <= input_lanes[8*lane+:8];
          end
        end
      end else if (!result_replay) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (!entry_mask[lane]) begin
            entry_data[8*lane+:8] <= result_data[8*lane+:8];
          end
        end
      end
    end

    assign addr[slot] = entry_addr;
    assign mask[slot] = entry_mask;
    assign data[slot] = entry_data;
  end

  // Ready for another store in the next cycle
  logic [IB:0] count_next;

  assign count_next = count + (IB+1)'(allocate) - (IB+1)'(release_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= !init_busy && ((count_next + (IB+1)'(accept)) < (IB+1)'(SB_DEPTH));
    end
  end

endmodule
