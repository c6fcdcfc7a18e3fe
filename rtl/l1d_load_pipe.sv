// Load pipe P0 to P6 on its own array copy.
// A request, a probe or a replay enters in P0, reads the four tags in P1 while the store buffer
// forwards its youngest bytes, compares in P2, reads two data macros in P3, and is corrected by the
// copy in P4. P5 merges the forwarded bytes, aligns and extends, and the result register feeds the
// port or the result queue. A write cycle holds P0 to P3 and leaves a bubble in P4, and a tag write
// to the set of an operation in P2 or P3 marks it for replay.

module l1d_load_pipe
  import l1d_pkg::*;
#(
  parameter logic PIPE = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic                init_busy,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [47:0]         req_addr,
  input  logic [1:0]          req_size,
  input  logic                req_signed,
  input  logic [5:0]          req_id,

  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [63:0]         rsp_data,
  output logic [5:0]          rsp_id,
  output logic                rsp_error,

  input  logic                write_next,
  input  logic                write_now,
  input  logic                write_now_tag,
  input  logic [6:0]          write_now_set,
  input  logic [1:0]          write_now_way,

  input  logic                probe_next,
  input  logic                probe_valid,
  input  logic [1:0]          probe_kind,
  input  logic [SB_INDEX_BITS-1:0] probe_index,
  input  logic [47:0]         probe_addr,
  input  logic [SB_DEPTH-1:0] probe_age,
  input  logic                probe_forced,
  input  logic [1:0]          probe_way,

  output logic                tag_read,
  output logic [6:0]          tag_set,
  input  logic [255:0]        tag_word,

  output logic                data_read,
  output logic [10:0]         data_row,
  output logic                data_pair,
  input  logic [63:0]         read_data,
  input  logic [1:0]          read_corrected,
  input  logic [1:0]          read_uncorrectable,

  output logic                forward_load,
  output logic [44:0]         forward_next_addr,
  output logic [SB_DEPTH-1:0] forward_next_age,
  input  logic [63:0]         forward_data,
  input  logic [7:0]          forward_mask,

  output logic [6:0]          plru_set,
  input  logic [2:0]          plru_bits,
  input  logic [3:0]          victim_exclude,
  input  logic [3:0]          lookup_disabled,
  input  logic [3:0]          sweep_ways,
  input  logic [6:0]          sweep_position,

  output logic                hit_valid,
  output logic [6:0]          hit_set,
  output logic [1:0]          hit_way,

  output logic                done_valid,
  output logic [1:0]          done_kind,
  output logic [SB_INDEX_BITS-1:0] done_index,
  output logic                done_replay,
  output logic                done_hit,
  output logic [1:0]          done_way,
  output logic                done_victim_valid,
  output logic                done_victim_none,
  output logic [1:0]          done_victim_way,
  output logic [TAG_BITS-1:0] done_victim_tag,
  output logic [3:0]          done_parity,
  output logic [63:0]         done_data,
  output logic                done_store_next,
  output logic [SB_INDEX_BITS-1:0] done_index_next,

  output logic                alloc_valid,
  output logic [41:0]         alloc_line,
  output logic                alloc_captured,
  input  logic                alloc_grant,
  input  logic [1:0]          alloc_entry,

  output logic                early_valid,
  output logic                early_entering,
  output logic [44:0]         early_addr,
  output logic [1:0]          early_kind,
  output logic [SB_INDEX_BITS-1:0] early_index,
  output logic                early_hit,
  output logic                early_excl,
  output logic                early_parity,

  output logic                fill_read_valid,
  output logic [1:0]          fill_read_entry,
  output logic [2:0]          fill_read_dword,
  input  logic [63:0]         fill_read_data,
  input  logic                fill_read_error,
  input  logic [FB_ENTRIES-1:0] fill_done,
  output logic [FB_ENTRIES-1:0] fill_reference,

  output logic                rewrite_valid,
  output logic [10:0]         rewrite_row,
  output logic                rewrite_pair,
  output logic [63:0]         rewrite_data,

  output logic                drop_valid,
  output logic [6:0]          drop_set,
  output logic [3:0]          drop_ways,
  output logic                drop_evict,
  output logic [41:0]         drop_line,

  output logic [1:0]          event_words,
  output logic [1:0]          event_uncorrectable,
  output logic [3:0]          event_tags,
  output logic [1:0]          event_way,
  output logic [44:0]         event_addr
);

  // Operation carried down the pipe
  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  kind;
    logic [SB_INDEX_BITS-1:0] index;
    logic [47:0] addr;
    logic [1:0]  size;
    logic        sign;
    logic [5:0]  id;
    logic        forced;
    logic [1:0]  way;
    logic [1:0]  entry;
    logic        parked;
    logic        replay;
  } op_t;

  // Outcome of the tag compare
  typedef struct packed {
    logic                hit;
    logic [1:0]          way;
    logic                excl;
    logic [3:0]          parity_error;
    logic                victim_valid;
    logic                victim_none;
    logic [1:0]          victim_way;
    logic [TAG_BITS-1:0] victim_tag;
  } lookup_t;

  // Tag compare as registered at the end of P2, one bit per way
  typedef struct packed {
    logic [3:0]          hit;
    logic [3:0]          excl;
    logic [3:0]          valid;
    logic [3:0]          free;
    logic [3:0]          parity_error;
    logic [1:0]          plru_way;
    logic                plru_none;
    logic [TAG_BITS-1:0] victim_tag;
  } compare_t;

  logic stall;

  assign stall = write_now;

  // Replay sources and outstanding loads
  logic       replay_valid;
  op_t        replay_op;
  logic       replay_pick;
  op_t        replay_choice;
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       accept;
  logic       deliver;

  assign accept = req_valid && req_ready;

  // P0 request register
  logic                stage1_valid;
  logic                stage1_fresh;
  logic                replay_carries;
  op_t                 stage1;
  op_t                 stage1_next;
  logic [SB_DEPTH-1:0] stage1_age_next;
  op_t                 probe_op;
  op_t                 request_op;

  always_comb begin
    probe_op = '0;
    probe_op.op = OP_PROBE;
    probe_op.kind = probe_kind;
    probe_op.index = probe_index;
    probe_op.addr = probe_addr;
    probe_op.size = 2'd3;
    probe_op.forced = probe_forced;
    probe_op.way = probe_way;
    request_op = '0;
    request_op.op = OP_LOAD;
    request_op.addr = req_addr;
    request_op.size = req_size;
    request_op.sign = req_signed;
    request_op.id = req_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_fresh <= 1'b0;
    end else begin
      stage1_fresh <= !stall && (accept || probe_valid || replay_valid) && !replay_carries;
      if (!stall) begin
        stage1_valid <= accept || probe_valid || replay_valid;
      end
    end
  end

  always_comb begin
    if (probe_valid) begin
      stage1_next = probe_op;
      stage1_age_next = probe_age;
    end else if (replay_valid) begin
      stage1_next = replay_op;
      stage1_age_next = '1;
    end else begin
      stage1_next = request_op;
      stage1_age_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage1 <= stage1_next;
    end
  end

  // The store buffer keeps its own copy of the P1 address and age for the forwarding compare
  assign forward_load = !stall;
  assign forward_next_addr = stage1_next.addr[47:3];
  assign forward_next_age = stage1_age_next;

  // P1 tag read and store-buffer capture. The forwarded bytes are taken in the first cycle of P1 and
  // held through write cycles, so that a load sees exactly the stores accepted before its request.
  // They are registered as they arrive, in every cycle, so that the store buffer's compare and
  // youngest-byte choice end in a register beside it. The hold and P2 registers take them from that
  // register a cycle later, where the two flags say so. A replay from a fill entry carries no
  // capture, because the fill already holds every store that a parked load captured.
  logic [63:0] arrived_forward_data;
  logic [7:0]  arrived_forward_mask;
  logic        held_from_arrived;
  logic        stage2_from_arrived;
  logic [63:0] held_forward_data;
  logic [7:0]  held_forward_mask;
  logic [63:0] held_register_data;
  logic [7:0]  held_register_mask;

  assign replay_carries = !stall && !probe_valid && replay_valid && (replay_op.op == OP_FILL);

  always_ff @(posedge clk) begin
    arrived_forward_data <= forward_data;
    arrived_forward_mask <= forward_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_from_arrived <= 1'b0;
      stage2_from_arrived <= 1'b0;
    end else begin
      held_from_arrived <= stage1_fresh && !replay_carries;
      stage2_from_arrived <= stage1_fresh && !stall;
    end
  end

  assign held_forward_data = held_from_arrived ? arrived_forward_data : held_register_data;
  assign held_forward_mask = held_from_arrived ? arrived_forward_mask : held_register_mask;

  always_ff @(posedge clk) begin
    if (replay_carries) begin
      held_register_mask <= '0;
    end else if (held_from_arrived) begin
      held_register_data <= arrived_forward_data;
      held_register_mask <= arrived_forward_mask;
    end
  end

  logic        stage2_valid;
  op_t         stage2;
  logic        tag_fresh;
  logic [63:0] stage2_forward_data;
  logic [7:0]  stage2_forward_mask;
  logic [63:0] stage2_register_data;
  logic [7:0]  stage2_register_mask;
  logic [2:0]  stage2_plru;
  logic [3:0]  stage2_disabled;
  logic        stage1_reads_tags;
  logic        stage1_swept;

  assign stage1_reads_tags = stage1_valid && (stage1.op != OP_FILL);
  assign tag_read = stage1_reads_tags && !stall;
  assign tag_set = stage1.addr[12:6];
  assign plru_set = stage1.addr[12:6];
  assign stage1_swept = stage1.addr[12:6] < sweep_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      tag_fresh <= 1'b0;
    end else begin
      tag_fresh <= tag_read;
      if (!stall) begin
        stage2_valid <= stage1_valid;
      end
    end
  end

  // A tag write to the set of an operation that has read its tags but not yet its data makes it
  // replay, because the hit way it holds may now name another line.
  logic stage2_tag_written;
  logic stage3_tag_written;

  assign stage2_tag_written = write_now_tag && (write_now_set == stage2.addr[12:6]);

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage2 <= stage1;
      stage2_plru <= plru_bits;
      stage2_disabled <= lookup_disabled | (sweep_ways & {4{stage1_swept}});
    end else if (stage2_tag_written) begin
      stage2.replay <= 1'b1;
    end
  end

  assign stage2_forward_data = stage2_from_arrived ? arrived_forward_data : stage2_register_data;
  assign stage2_forward_mask = stage2_from_arrived ? arrived_forward_mask : stage2_register_mask;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage2_register_data <= held_forward_data;
      stage2_register_mask <= held_forward_mask;
    end else if (stage2_from_arrived) begin
      stage2_register_data <= arrived_forward_data;
      stage2_register_mask <= arrived_forward_mask;
    end
  end

  // P2 tag compare
  // The parity trees and the tag compare run side by side from the macro outputs, and only per-way
  // results are registered. The hit way, the victim and the state are picked from them in P3, so that
  // no priority choice follows the parity trees in P2. The victim's tag is selected by registers alone.
  compare_t    live_compare;
  compare_t    held_compare;
  compare_t    compare;
  logic [3:0]  word_parity;
  logic [3:0]  way_live;
  logic [3:0]  way_equal;
  logic [3:0]  way_valid;
  logic [3:0]  way_excl;
  logic [3:0]  way_checked;
  logic [1:0]  plru_way;
  logic        plru_none;
  logic [1:0]  victim_source;
  logic        is_load;

  assign is_load = (stage2.op == OP_LOAD);

  for (genvar way = 0; way < 4; way++) begin : g_compare
    logic [63:0] word;

    assign word = tag_word[64*way+:64];
    assign word_parity[way] = ^word;
    assign way_live[way] = (word[TAG_STATE_LSB+:2] != STATE_INVALID);
    assign way_valid[way] = way_live[way] && !word_parity[way];
    assign way_equal[way] = (word[TAG_BITS-1:0] == stage2.addr[47:13]);
    assign way_excl[way] = (word[TAG_STATE_LSB+:2] == STATE_EX);
  end

  // A load that meets a parity error in any way that takes part neither hits nor misses. That test
  // waits for the widest parity tree, so it is applied in P3 from the registered parity errors, and the
  // hits registered here leave it out for loads. A probe still finds its line in a good way, so that
  // an invalidation clears it and a store writes it.
  assign way_checked = is_load ? ~stage2_disabled : 4'b1111;

  // Pseudo-LRU victim that steps around excluded ways
  logic left_usable;
  logic right_usable;
  logic go_right;

  assign left_usable = !(victim_exclude[0] && victim_exclude[1]);
  assign right_usable = !(victim_exclude[2] && victim_exclude[3]);
  assign go_right = right_usable && (stage2_plru[0] || !left_usable);
  assign plru_none = !left_usable && !right_usable;

  always_comb begin
    if (go_right) begin
      plru_way = (victim_exclude[2] || (stage2_plru[2] && !victim_exclude[3])) ? 2'd3 : 2'd2;
    end else begin
      plru_way = (victim_exclude[0] || (stage2_plru[1] && !victim_exclude[1])) ? 2'd1 : 2'd0;
    end
  end

  // A valid victim is either the forced way or, with no hit and no free way, the pseudo-LRU way, so
  // the victim's tag is read from one of those two. In every other case the tag is not used.
  assign victim_source = stage2.forced ? stage2.way : plru_way;

  assign live_compare.hit = way_live & way_equal & way_checked & (is_load ? 4'b1111 : ~word_parity);
  assign live_compare.excl = way_excl;
  assign live_compare.valid = way_valid;
  assign live_compare.free = ~way_valid & ~victim_exclude;
  assign live_compare.parity_error = word_parity & way_checked;
  assign live_compare.plru_way = plru_way;
  assign live_compare.plru_none = plru_none;
  assign live_compare.victim_tag = tag_word[64*victim_source+:TAG_BITS];

  always_ff @(posedge clk) begin
    if (tag_fresh) begin
      held_compare <= live_compare;
    end
  end

  assign compare = tag_fresh ? live_compare : held_compare;

  // P3 data read
  logic        stage3_valid;
  op_t         stage3;
  compare_t    stage3_compare;
  lookup_t     stage3_outcome;
  logic [63:0] stage3_forward_data;
  logic [7:0]  stage3_forward_mask;
  logic        stage3_captured;
  logic        stage3_reads_data;

  assign stage3_tag_written = write_now_tag && (write_now_set == stage3.addr[12:6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (!stall) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage3 <= stage2;
      stage3_compare <= compare;
      stage3_forward_data <= stage2_forward_data;
      stage3_forward_mask <= stage2_forward_mask;
      stage3_captured <= |stage2_forward_mask;
    end else if (stage3_tag_written) begin
      stage3.replay <= 1'b1;
    end
  end

  // Hit way, state and victim from the registered compare
  logic [3:0] hit_ways;
  logic [3:0] free_ways;
  logic [3:0] excl_ways;
  logic [3:0] valid_ways;
  logic [1:0] plru_choice;
  logic [1:0] forced_way;
  logic [1:0] hit_index;
  logic [1:0] free_way;
  logic       any_hit;
  logic       any_free;
  logic       parity_met;

  assign hit_ways = stage3_compare.hit;
  assign free_ways = stage3_compare.free;
  assign excl_ways = stage3_compare.excl;
  assign valid_ways = stage3_compare.valid;
  assign plru_choice = stage3_compare.plru_way;
  assign forced_way = stage3.way;

  always_comb begin
    hit_index = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_index = 2'(way);
      end
    end
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (free_ways[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign any_hit = |hit_ways;
  assign any_free = |free_ways;
  assign parity_met = |stage3_compare.parity_error;

  always_comb begin
    stage3_outcome.hit = any_hit && !((stage3.op == OP_LOAD) && parity_met);
    stage3_outcome.way = hit_index;
    stage3_outcome.excl = excl_ways[hit_index];
    stage3_outcome.parity_error = stage3_compare.parity_error;
    if (stage3.forced) begin
      stage3_outcome.victim_way = forced_way;
    end else if (any_hit) begin
      stage3_outcome.victim_way = hit_index;
    end else if (any_free) begin
      stage3_outcome.victim_way = free_way;
    end else begin
      stage3_outcome.victim_way = plru_choice;
    end
    stage3_outcome.victim_valid = stage3.forced ? valid_ways[forced_way] : (!any_hit && !any_free && valid_ways[plru_choice]);
    stage3_outcome.victim_none = !stage3.forced && !any_hit && !any_free && stage3_compare.plru_none;
    stage3_outcome.victim_tag = stage3_compare.victim_tag;
  end

  assign stage3_reads_data = stage3_valid && !stage3.replay && stage3_outcome.hit
                             && ((stage3.op == OP_LOAD) || (stage3.op == OP_PROBE && stage3.kind == PROBE_STORE));
  assign data_read = stage3_reads_data && !stall;
  assign data_row = {stage3.addr[12:6], stage3_outcome.way, stage3.addr[5:4]};
  assign data_pair = stage3.addr[3];

  // A load that missed opens or joins a fill entry, and a probe tells the store buffer and the fill
  // buffer its outcome, both from registers in the cycle in which the operation leaves P3. Every
  // tag write that could change the outcome has replayed the operation by then.
  // A load that met a parity error opens no entry, because its line may still be valid in a good
  // way. It replays once the bad way has been dropped, and only then hits or misses.
  logic stage3_leaves;

  assign stage3_leaves = stage3_valid && !stall && !stage3.replay;
  assign alloc_valid = stage3_leaves && (stage3.op == OP_LOAD) && !any_hit && !parity_met;
  assign alloc_line = stage3.addr[47:6];
  assign alloc_captured = stage3_captured;
  assign early_valid = stage3_leaves && (stage3.op == OP_PROBE);
  assign early_entering = stage2_valid && (stage2.op == OP_PROBE);
  assign early_kind = stage3.kind;
  assign early_addr = stage3.addr[47:3];
  assign early_index = stage3.index;
  assign early_hit = stage3_outcome.hit;
  assign early_excl = stage3_outcome.excl;
  assign early_parity = parity_met;

  assign hit_valid = stage3_valid && !stall && !stage3.replay && (stage3.op == OP_LOAD) && stage3_outcome.hit;
  assign hit_set = stage3.addr[12:6];
  assign hit_way = stage3_outcome.way;

  // P4 correction in the copy, fill-entry read
  logic        stage4_valid;
  op_t         stage4;
  lookup_t     stage4_lookup;
  logic [63:0] stage4_forward_data;
  logic [7:0]  stage4_forward_mask;
  logic        stage4_read;
  logic        stage4_row_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage4 <= stage3;
      stage4.parked <= alloc_valid && alloc_grant;
      stage4.entry <= (alloc_valid && alloc_grant) ? alloc_entry : stage3.entry;
      stage4_lookup <= stage3_outcome;
      stage4_forward_data <= stage3_forward_data;
      stage4_forward_mask <= stage3_forward_mask;
      stage4_read <= stage3_reads_data;
    end
  end

  // A store probe that will report in P5 without a replay, before the copy's error check
  assign done_store_next = stage4_valid && (stage4.op == OP_PROBE) && (stage4.kind == PROBE_STORE) && !stage4.replay
                           && (stage4_lookup.hit || !(|stage4_lookup.parity_error));
  assign done_index_next = stage4.index;

  assign fill_read_valid = stage4_valid && (stage4.op == OP_FILL);
  assign fill_read_entry = stage4.entry;
  assign fill_read_dword = stage4.addr[5:3];
  assign stage4_row_written = write_now && (write_now_set == stage4.addr[12:6]) && (write_now_tag || (write_now_way == stage4_lookup.way));

  // P5 merge, align and extend
  logic        stage5_valid;
  op_t         stage5;
  lookup_t     stage5_lookup;
  logic [63:0] stage5_forward_data;
  logic [7:0]  stage5_forward_mask;
  logic        stage5_read;
  logic        stage5_cancel;
  logic [63:0] stage5_fill_data;
  logic        stage5_fill_error;
  logic        stage5_row_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5 <= stage4;
    stage5_lookup <= stage4_lookup;
    stage5_forward_data <= stage4_forward_data;
    stage5_forward_mask <= stage4_forward_mask;
    stage5_read <= stage4_read;
    stage5_cancel <= stage4_row_written;
    stage5_fill_data <= fill_read_data;
    stage5_fill_error <= fill_read_error;
  end

  assign stage5_row_written = write_now && (write_now_set == stage5.addr[12:6]) && (write_now_tag || (write_now_way == stage5_lookup.way));

  logic [63:0] source_data;
  logic [63:0] merged;
  logic [63:0] shifted;
  logic [63:0] extended;
  logic        corrected;
  logic        uncorrectable;
  logic        is_fill;
  logic        is_probe;
  logic        load_hit;
  logic        load_done;
  logic        load_park;

  assign is_fill = (stage5.op == OP_FILL);
  assign is_probe = (stage5.op == OP_PROBE);
  assign source_data = is_fill ? stage5_fill_data : read_data;
  assign corrected = stage5_read && (|read_corrected);
  assign uncorrectable = stage5_read && (|read_uncorrectable);

  for (genvar lane = 0; lane < 8; lane++) begin : g_merge
    assign merged[8*lane+:8] = stage5_forward_mask[lane] ? stage5_forward_data[8*lane+:8] : source_data[8*lane+:8];
  end

  assign shifted = merged >> {stage5.addr[2:0], 3'b000};

  always_comb begin
    case (stage5.size)
      2'd0: extended = {{56{stage5.sign && shifted[7]}}, shifted[7:0]};
      2'd1: extended = {{48{stage5.sign && shifted[15]}}, shifted[15:0]};
      2'd2: extended = {{32{stage5.sign && shifted[31]}}, shifted[31:0]};
      default: extended = shifted;
    endcase
  end

  assign load_hit = stage5_valid && !stage5.replay && (stage5.op == OP_LOAD) && stage5_lookup.hit && !uncorrectable;
  assign load_done = load_hit || (stage5_valid && is_fill);
  assign load_park = stage5_valid && !is_probe && !load_done;

  // Probe results
  assign done_valid = stage5_valid && is_probe;
  assign done_kind = stage5.kind;
  assign done_index = stage5.index;
  // A store probe that met a double-bit error probes again until the drop of its line has landed,
  // so that the store never skips a line that is still valid
  assign done_replay = stage5.replay || uncorrectable;
  assign done_hit = stage5_lookup.hit && !uncorrectable;
  assign done_way = stage5_lookup.way;
  assign done_victim_valid = stage5_lookup.victim_valid;
  assign done_victim_none = stage5_lookup.victim_none;
  assign done_victim_way = stage5_lookup.victim_way;
  assign done_victim_tag = stage5_lookup.victim_tag;
  assign done_parity = stage5_lookup.parity_error;
  assign done_data = merged;

  // Corrected words go back to both copies unless a write reached their row after the read
  assign rewrite_valid = stage5_valid && !stage5.replay && corrected && !uncorrectable && !stage5_cancel && !stage5_row_written
                         && (stage5.op == OP_LOAD);
  assign rewrite_row = {stage5.addr[12:6], stage5_lookup.way, stage5.addr[5:4]};
  assign rewrite_pair = stage5.addr[3];
  assign rewrite_data = read_data;

  // Lines with a double-bit error, and ways with a tag parity error, are dropped
  logic [3:0] parity_ways;

  assign parity_ways = stage5_lookup.parity_error;
  // A drop whose set was written after the read is left out, because that write may already have
  // removed the line, and a second eviction notice would name a line the L2 no longer lists
  assign drop_valid = stage5_valid && !stage5.replay && !is_fill && (uncorrectable || (|parity_ways))
                      && !stage5_cancel && !stage5_row_written;
  assign drop_set = stage5.addr[12:6];
  assign drop_evict = uncorrectable;
  assign drop_ways = uncorrectable ? (4'b0001 << stage5_lookup.way) : parity_ways;
  assign drop_line = stage5.addr[47:6];

  // Error events, one per word read with an error and one per way with a parity error
  logic reportable;

  assign reportable = stage5_valid && !stage5.replay && !is_fill;
  assign event_words = {2{reportable && stage5_read}} & (read_corrected | read_uncorrectable);
  assign event_uncorrectable = read_uncorrectable;
  assign event_tags = {4{reportable}} & parity_ways;
  assign event_way = stage5_lookup.way;
  assign event_addr = stage5.addr[47:3];

  // P6 result register and queue
  logic        queue_valid;
  logic        ready_held;
  logic        result_valid;
  logic [6:0]  result_tag;
  logic [63:0] result_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= load_done;
    end
  end

  // The error bit and id reset so that the result port shows no unknown control bits after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_tag <= '0;
    end else if (load_done) begin
      result_tag <= {is_fill && stage5_fill_error, stage5.id};
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      result_data <= extended;
    end
  end

  l1d_result_queue #(.WIDTH(71)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_valid),
    .in_data   ({result_tag, result_data}),
    .out_valid (queue_valid),
    .out_ready (rsp_ready),
    .out_data  ({rsp_error, rsp_id, rsp_data})
  );

  // Valid and ready outputs fall with the reset register itself, one cycle before the logic behind them
  assign rsp_valid = queue_valid && port_rst_n;
  assign req_ready = ready_held && port_rst_n;
  // The count leaves out the port copy of the reset, which is only for the port itself. The count
  // is reset in the same cycle anyway.
  assign deliver = queue_valid && rsp_ready;

  // Parked loads. A load parked on a fill entry replays from the entry's doubleword alone. Every
  // store in its P1 capture reached the L2 before the miss, so the fill holds it or newer data.
  logic [PARK_DEPTH-1:0]       park_valid;
  logic [PARK_DEPTH-1:0]       park_wait;
  logic [PARK_DEPTH-1:0][1:0]  park_entry;
  logic [PARK_DEPTH-1:0]       park_ready;
  logic [2:0]                  park_free;
  logic [PARK_DEPTH-1:0][47:0] park_addr;
  logic [PARK_DEPTH-1:0][1:0]  park_size;
  logic [PARK_DEPTH-1:0]       park_sign;
  logic [PARK_DEPTH-1:0][5:0]  park_id;

  always_comb begin
    park_free = '0;
    for (int slot = PARK_DEPTH - 1; slot >= 0; slot--) begin
      if (!park_valid[slot]) begin
        park_free = 3'(slot);
      end
    end
  end

  // Oldest-free slot choice as a one-hot select, read through and-or trees
  logic [PARK_DEPTH-1:0] replay_select;

  always_comb begin
    replay_select = '0;
    for (int slot = PARK_DEPTH - 1; slot >= 0; slot--) begin
      if (park_ready[slot]) begin
        replay_select = PARK_DEPTH'(1) << slot;
      end
    end
    replay_choice = '0;
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (replay_select[slot]) begin
        replay_choice.op = replay_choice.op | (park_wait[slot] ? OP_FILL : OP_LOAD);
        replay_choice.addr = replay_choice.addr | park_addr[slot];
        replay_choice.size = replay_choice.size | park_size[slot];
        replay_choice.sign = replay_choice.sign | park_sign[slot];
        replay_choice.id = replay_choice.id | park_id[slot];
        replay_choice.entry = replay_choice.entry | park_entry[slot];
      end
    end
  end

  assign replay_pick = (|park_ready) && !write_next && !probe_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_pick;
      for (int slot = 0; slot < PARK_DEPTH; slot++) begin
        if (replay_pick && replay_select[slot]) begin
          park_valid[slot] <= 1'b0;
        end
        if (load_park && (park_free == 3'(slot))) begin
          park_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // The pipes share one fill-entry read port, so a pipe replays from a fill entry only on its own
  // turn. Both pipes stall together, so two such replays never reach P4 in one cycle.
  // The fill buffer's done flags are registered here before they wake parked loads, because the fill
  // buffer sits in the middle of the spine. A flag a cycle late is safe: an entry stays done until no
  // pipe refers to it, and a freed entry is reopened only by loads that park after the flag has fallen.
  logic                  fill_turn;
  logic [FB_ENTRIES-1:0] fill_done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_seen <= '0;
    end else begin
      fill_done_seen <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_turn <= 1'b0;
    end else if (!stall) begin
      fill_turn <= !fill_turn;
    end
  end

  for (genvar slot = 0; slot < PARK_DEPTH; slot++) begin : g_park
    logic        load;
    logic        gated_clk;
    logic        wait_fill;
    logic [1:0]  entry;
    logic [47:0] addr;
    logic [1:0]  size;
    logic        sign;
    logic [5:0]  id;

    assign load = load_park && (park_free == 3'(slot));

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      wait_fill <= stage5.parked;
      entry <= stage5.entry;
      addr <= stage5.addr;
      size <= stage5.size;
      sign <= stage5.sign;
      id <= stage5.id;
    end

    assign park_wait[slot] = wait_fill;
    assign park_entry[slot] = entry;
    assign park_addr[slot] = addr;
    assign park_size[slot] = size;
    assign park_sign[slot] = sign;
    assign park_id[slot] = id;
    assign park_ready[slot] = park_valid[slot] && (!wait_fill || (fill_done_seen[entry] && (fill_turn != PIPE)));
  end

  // The replay register loads whenever a parked load is ready, which keeps the write scheduler off its
  // enable. It is read only in the cycle after a pick, and then it holds the picked load.
  always_ff @(posedge clk) begin
    if (|park_ready) begin
      replay_op <= replay_choice;
    end
  end

  // Fill entries still needed by this pipe
  always_comb begin
    fill_reference = '0;
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (park_valid[slot] && park_wait[slot]) begin
        fill_reference[park_entry[slot]] = 1'b1;
      end
    end
    if (replay_valid && (replay_op.op == OP_FILL)) begin
      fill_reference[replay_op.entry] = 1'b1;
    end
    if (stage1_valid && (stage1.op == OP_FILL)) begin
      fill_reference[stage1.entry] = 1'b1;
    end
    if (stage2_valid && (stage2.op == OP_FILL)) begin
      fill_reference[stage2.entry] = 1'b1;
    end
    if (stage3_valid && (stage3.op == OP_FILL)) begin
      fill_reference[stage3.entry] = 1'b1;
    end
    if (stage4_valid && ((stage4.op == OP_FILL) || stage4.parked)) begin
      fill_reference[stage4.entry] = 1'b1;
    end
    if (stage5_valid && stage5.parked) begin
      fill_reference[stage5.entry] = 1'b1;
    end
  end

  // Request ready from the registered count of loads not yet delivered. The result ready arrives late
  // from the core, so it only chooses between two outcomes worked out without it.
  logic [3:0] outstanding_held;
  logic       room_on_deliver;
  logic       room_on_hold;

  assign outstanding_held = outstanding + 4'(accept);
  assign outstanding_next = deliver ? (outstanding_held - 4'd1) : outstanding_held;
  assign room_on_deliver = (outstanding_held <= 4'(RQ_DEPTH));
  assign room_on_hold = (outstanding_held < 4'(RQ_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ready_held <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready_held <= !init_busy && (deliver ? room_on_deliver : room_on_hold) && !write_next && !probe_next && !replay_pick;
    end
  end

endmodule
