// Tag control: reset sweep, probes, installs, invalidations, way-disable sweeps, the array write
// scheduler and the L2 request order.
// Each job that needs the tags issues a probe through one pipe, the pipes alternating, and acts on
// its result at P5. The scheduler picks one array write per cycle, a cycle ahead and from registers,
// and hands it encoded to the write registers of both copies. Stores whose probe has left P3 go to
// the L2 first, then an eviction notice, then a miss, one message at a time.

module l1d_tag_control
  import l1d_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic                         axi_reset_n,
  output logic                         init_busy,

  input  logic [3:0]                   csr_way_disable,
  output logic [3:0]                   way_effective,
  output logic                         sweep_busy,
  output logic [3:0]                   victim_exclude,
  output logic [3:0]                   lookup_disabled,
  output logic [3:0]                   sweep_ways,
  output logic [6:0]                   sweep_position,

  input  logic [1:0][6:0]              plru_set,
  output logic [1:0][2:0]              plru_bits,
  input  logic [1:0]                   hit_valid,
  input  logic [1:0][6:0]              hit_set,
  input  logic [1:0][1:0]              hit_way,

  output logic                         write_next,
  output logic [3:0]                   write_data_enable,
  output logic [10:0]                  write_data_row,
  output logic [127:0]                 write_data_lanes,
  output logic [3:0]                   write_tag_enable,
  output logic [6:0]                   write_tag_set,
  output logic [63:0]                  write_tag_word,
  output logic [1:0]                   write_now_pipe,
  output logic                         write_now_tag,
  output logic [6:0]                   write_now_set,
  output logic [1:0]                   write_now_way,
  output logic [3:0]                   write_now_ways,

  output logic [1:0]                   probe_next,
  output logic [1:0]                   probe_valid,
  output logic [1:0]                   probe_kind,
  output logic [SB_INDEX_BITS-1:0]     probe_index,
  output logic [47:0]                  probe_addr,
  output logic [SB_DEPTH-1:0]          probe_age,
  output logic                         probe_forced,
  output logic [1:0]                   probe_way,

  input  logic                         result_valid,
  input  logic [1:0]                   result_kind,
  input  logic                         result_replay,
  input  logic                         result_hit,
  input  logic [1:0]                   result_way,
  input  logic                         result_victim_valid,
  input  logic                         result_victim_none,
  input  logic [1:0]                   result_victim_way,
  input  logic [TAG_BITS-1:0]          result_victim_tag,
  input  logic [3:0]                   result_parity,

  input  logic                         sb_probe_request,
  input  logic [SB_INDEX_BITS-1:0]     sb_probe_index,
  input  logic [47:0]                  sb_probe_addr,
  input  logic [SB_DEPTH-1:0]          sb_probe_age,
  output logic                         sb_probe_grant,
  input  logic                         sb_write_request,
  input  logic [10:0]                  sb_write_row,
  input  logic                         sb_write_pair,
  input  logic [63:0]                  sb_write_data,
  output logic                         sb_write_grant,
  input  logic                         sb_send_valid,
  output logic [41:0]                  sb_miss_line,
  input  logic                         sb_line_waiting,
  input  logic [44:0]                  sb_send_addr,
  input  logic [7:0]                   sb_send_mask,
  input  logic [63:0]                  sb_send_data,
  input  logic                         sb_send_excl,
  output logic                         sb_sent,
  output logic                         sb_chosen,

  input  logic [FB_ENTRIES-1:0]        fb_miss_waiting,
  output logic                         fb_miss_sent,
  output logic [1:0]                   fb_miss_entry,
  input  logic [FB_ENTRIES-1:0]        fb_complete,
  input  logic [FB_ENTRIES-1:0][41:0]  fb_line,
  input  logic [FB_ENTRIES-1:0]        fb_excl,
  input  logic [FB_ENTRIES-1:0]        fb_generation,
  output logic                         fb_install_start,
  output logic                         fb_install_finish,
  output logic [1:0]                   fb_install_entry,
  output logic [1:0]                   fb_install_row,
  input  logic [127:0]                 fb_install_data,
  output logic                         fb_stop_valid,
  output logic [41:0]                  fb_stop_line,
  input  logic [FB_ENTRIES-1:0]        fb_stopped,
  input  logic                         fb_event_valid,
  input  logic [2:0]                   fb_event_kind,
  input  logic [47:0]                  fb_event_addr,

  input  logic [1:0]                   rewrite_valid,
  input  logic [1:0][10:0]             rewrite_row,
  input  logic [1:0]                   rewrite_pair,
  input  logic [1:0][63:0]             rewrite_data,
  input  logic [1:0]                   drop_valid,
  input  logic [1:0][6:0]              drop_set,
  input  logic [1:0][3:0]              drop_ways,
  input  logic [1:0]                   drop_evict,
  input  logic [1:0][41:0]             drop_line,
  input  logic [1:0][1:0]              event_words,
  input  logic [1:0][1:0]              event_uncorrectable,
  input  logic [1:0][3:0]              event_tags,
  input  logic [1:0][1:0]              event_way,
  input  logic [1:0][44:0]             event_addr,

  output logic                         err_valid,
  output logic [2:0]                   err_kind,
  output logic                         err_copy,
  output logic [1:0]                   err_way,
  output logic [47:0]                  err_addr,

  input  logic                         l2_inv_valid,
  output logic                         l2_inv_ready,
  input  logic [47:6]                  l2_inv_addr,

  output logic                         l2_req_valid,
  input  logic                         l2_req_ready,
  output logic [47:6]                  l2_req_addr,
  output logic [2:0]                   l2_req_id,

  output logic                         l2_st_valid,
  input  logic                         l2_st_ready,
  output logic [47:3]                  l2_st_addr,
  output logic [7:0]                   l2_st_mask,
  output logic [63:0]                  l2_st_data,
  output logic                         l2_st_excl,

  output logic                         l2_evict_valid,
  input  logic                         l2_evict_ready,
  output logic [47:6]                  l2_evict_addr
);

  logic tag_write_now;

  assign tag_write_now = write_now_tag;

  // Reset sweep. The copies' write registers reset to the write of set 0, so the sweep goes on
  // from set 1 and its last write lands 128 cycles after the reset ends.
  logic [6:0] init_set;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= 7'd1;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 7'd1;
      init_done <= (init_set == 7'd127);
    end
  end

  assign init_busy = !init_done;

  // Pseudo-LRU
  logic       plru_install;
  logic [6:0] install_set;
  logic [1:0] victim_way;

  l1d_plru u_plru (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_set      (plru_set),
    .read_bits     (plru_bits),
    .hit_valid     (hit_valid),
    .hit_set       (hit_set),
    .hit_way       (hit_way),
    .install_valid (plru_install),
    .install_set   (install_set),
    .install_way   (victim_way)
  );

  // Pending invalidation found by a pipe
  logic        drop_pending;
  logic [6:0]  drop_pending_set;

  // Eviction notice slot, one notice at a time
  logic        notice_valid;
  logic [41:0] notice_line;
  logic        notice_push;
  logic [41:0] notice_push_line;
  logic        notice_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else if (notice_push) begin
      notice_valid <= 1'b1;
    end else if (notice_taken) begin
      notice_valid <= 1'b0;
    end
  end

  // A notice joins only an empty slot, so the line register follows the candidate until then and
  // needs no enable from the write scheduler
  always_ff @(posedge clk) begin
    if (!notice_valid) begin
      notice_line <= notice_push_line;
    end
  end

  // Way disable: the effective mask, and a sweep of one newly disabled way at a time
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_PROBE,
    SWEEP_WAIT,
    SWEEP_WRITE
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [3:0]   swept;
  logic [1:0]   sweep_way;
  logic [6:0]   sweep_set;
  logic         sweep_set_written;
  logic [TAG_BITS-1:0] sweep_tag;
  logic [3:0]   effective;
  logic [3:0]   effective_next;
  logic [3:0]   sweep_pending;
  logic         sweep_quiet;
  logic         sweep_probe_grant;
  logic         sweep_write_grant;
  logic         sweep_result;

  // The requested mask is taken whole, and only while no sweep runs or waits, so that the effective
  // mask is always one that software wrote and never leaves an install without a victim. A mask
  // written during a sweep waits in the CSR block. The CSR register is read here without a clk copy,
  // because it only feeds a few registers and the busy level.
  assign sweep_pending = effective & ~swept;
  assign sweep_quiet = (sweep_state == SWEEP_IDLE) && !(|sweep_pending);
  // A request that has not taken effect counts as busy, so that software never sees an idle sweep
  // with an effective mask that differs from its request
  assign sweep_busy = !sweep_quiet || (effective != csr_way_disable);
  assign sweep_ways = (sweep_state != SWEEP_IDLE) ? (4'b0001 << sweep_way) : 4'b0000;
  assign sweep_position = sweep_set;
  assign lookup_disabled = swept;
  assign way_effective = effective;
  assign victim_exclude = effective;
  assign sweep_result = result_valid && (result_kind == PROBE_SWEEP);

  // The reset sweep clears every way, so the request takes effect at once while it runs
  assign effective_next = (init_busy || sweep_quiet) ? csr_way_disable : effective;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      effective <= csr_way_disable;
    end else begin
      effective <= effective_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept <= csr_way_disable;
      sweep_state <= SWEEP_IDLE;
      sweep_way <= '0;
      sweep_set <= '0;
      sweep_set_written <= 1'b0;
    end else if (init_busy) begin
      swept <= csr_way_disable;
    end else begin
      if (tag_write_now && (write_now_set == sweep_set)) begin
        sweep_set_written <= 1'b1;
      end
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_quiet) begin
            swept <= swept & csr_way_disable;
          end else begin
            sweep_way <= sweep_pending[0] ? 2'd0 : sweep_pending[1] ? 2'd1 : sweep_pending[2] ? 2'd2 : 2'd3;
            sweep_set <= '0;
            sweep_state <= SWEEP_PROBE;
          end
        end
        SWEEP_PROBE: begin
          if (sweep_probe_grant) begin
            sweep_set_written <= 1'b0;
            sweep_state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (sweep_result) begin
            if (result_replay || sweep_set_written || result_parity[sweep_way]) begin
              sweep_state <= SWEEP_PROBE;
            end else if (result_victim_valid) begin
              sweep_state <= SWEEP_WRITE;
            end else begin
              sweep_set <= sweep_set + 7'd1;
              if (sweep_set == 7'd127) begin
                swept[sweep_way] <= 1'b1;
                sweep_state <= SWEEP_IDLE;
              end else begin
                sweep_state <= SWEEP_PROBE;
              end
            end
          end
        end
        SWEEP_WRITE: begin
          if (sweep_write_grant) begin
            sweep_set <= sweep_set + 7'd1;
            if (sweep_set == 7'd127) begin
              swept[sweep_way] <= 1'b1;
              sweep_state <= SWEEP_IDLE;
            end else begin
              sweep_state <= SWEEP_PROBE;
            end
          end
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // A way with a tag parity error is left to the pipe's drop, and the set is probed again after it
  logic sweep_notice;

  always_ff @(posedge clk) begin
    if (sweep_result && (sweep_state == SWEEP_WAIT)) begin
      sweep_tag <= result_victim_tag;
      sweep_notice <= result_victim_valid;
    end
  end

  // Invalidations from the L2. The request is registered at the port, probed, and acknowledged after
  // its tag write, or after its result when nothing needs writing.
  typedef enum logic [2:0] {
    INV_IDLE,
    INV_PROBE,
    INV_WAIT,
    INV_WRITE,
    INV_ACK,
    INV_HOLD
  } inv_state_t;

  inv_state_t  inv_state;
  logic        inv_seen;
  logic [41:0] inv_seen_line;
  logic [41:0] inv_line;
  logic [3:0]  inv_ways;
  logic        inv_set_written;
  logic        inv_probe_grant;
  logic        inv_write_grant;
  logic        inv_result;
  logic        inv_ready_held;
  logic [1:0]  inv_hold_count;

  assign inv_result = result_valid && (result_kind == PROBE_INV) && (inv_state == INV_WAIT);
  assign l2_inv_ready = inv_ready_held && port_rst_n;
  assign fb_stop_line = inv_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_seen <= 1'b0;
    end else begin
      inv_seen <= l2_inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    inv_seen_line <= l2_inv_addr;
  end

  // An install of this line whose first write has been granted will set the tag after our read, so the
  // invalidation probes again. The four writes then follow without waiting, so the wait is bounded. An
  // install that has not reached its first write is stopped with its entry instead. The install's line is compared here, from the copy that
  // tag control keeps, rather than in the fill buffer. A probe that met a tag parity error and found
  // no good way may have missed the line in the bad way, so it probes again after the pipe's drop.
  logic inv_again;
  logic install_on_inv_line;

  assign inv_again = result_replay || inv_set_written || install_on_inv_line || ((|result_parity) && !result_hit);

  // The stop is held from the decision through the acknowledgement, so that a miss for the line that
  // opens an entry in between cannot install a line that the L2 no longer counts as shared.
  logic inv_stopping;

  assign fb_stop_valid = (inv_result && !inv_again) || inv_stopping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state <= INV_IDLE;
      inv_set_written <= 1'b0;
      inv_ready_held <= 1'b0;
      inv_stopping <= 1'b0;
      inv_hold_count <= '0;
    end else begin
      inv_ready_held <= 1'b0;
      if (inv_result && !inv_again) begin
        inv_stopping <= 1'b1;
      end else if (inv_ready_held) begin
        inv_stopping <= 1'b0;
      end
      if (tag_write_now && (write_now_set == inv_line[6:0])) begin
        inv_set_written <= 1'b1;
      end
      case (inv_state)
        INV_IDLE: begin
          if (inv_seen && !init_busy) begin
            inv_state <= INV_PROBE;
          end
        end
        INV_PROBE: begin
          if (inv_probe_grant) begin
            inv_set_written <= 1'b0;
            inv_state <= INV_WAIT;
          end
        end
        INV_WAIT: begin
          if (inv_result) begin
            if (inv_again) begin
              inv_state <= INV_PROBE;
            end else if (result_hit) begin
              inv_state <= INV_WRITE;
            end else begin
              inv_state <= INV_ACK;
            end
          end
        end
        INV_WRITE: begin
          if (inv_write_grant) begin
            inv_state <= INV_ACK;
          end
        end
        INV_ACK: begin
          inv_ready_held <= 1'b1;
          inv_hold_count <= 2'd2;
          inv_state <= INV_HOLD;
        end
        INV_HOLD: begin
          // The registered valid still shows the acknowledged request for two cycles
          inv_hold_count <= inv_hold_count - 2'd1;
          if (inv_hold_count == 2'd1) begin
            inv_state <= INV_IDLE;
          end
        end
        default: begin
          inv_state <= INV_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inv_state == INV_IDLE) begin
      inv_line <= inv_seen_line;
    end
    if (inv_result) begin
      inv_ways <= 4'b0001 << result_way;
    end
  end

  // Installs, one at a time from the probe to the last write
  typedef enum logic [2:0] {
    INSTALL_IDLE,
    INSTALL_PROBE,
    INSTALL_WAIT,
    INSTALL_READY,
    INSTALL_WRITE
  } install_state_t;

  install_state_t install_state;
  logic [1:0]     install_entry;
  logic [1:0]     install_row;
  logic           victim_valid;
  logic [TAG_BITS-1:0] victim_tag;
  logic           install_set_written;
  logic           install_probe_grant;
  logic           install_write_grant;
  logic           install_result;
  logic           install_can_write;
  logic           install_abort;
  logic           install_retry;
  logic [41:0]    install_line;
  logic           install_excl;
  logic [1:0]     install_pick;

  // The first write checks its victim against the effective mask of its own cycle, picked a cycle
  // ahead so that the mask and its update stay off the write scheduler
  logic [1:0] victim_way_next;
  logic       victim_excluded;

  assign victim_way_next = install_result ? result_victim_way : victim_way;

  always_ff @(posedge clk) begin
    victim_excluded <= effective_next[victim_way_next];
  end

  assign install_pick = fb_complete[0] ? 2'd0 : fb_complete[1] ? 2'd1 : 2'd2;
  assign install_set = install_line[6:0];
  assign install_on_inv_line = (install_state == INSTALL_WRITE) && !fb_stopped[install_entry]
                               && (install_line == inv_line);
  assign install_result = result_valid && (result_kind == PROBE_INSTALL) && (install_state == INSTALL_WAIT);
  assign install_abort = (install_state == INSTALL_READY) && fb_stopped[install_entry];
  assign install_retry = (install_state == INSTALL_READY) && !install_abort
                         && (victim_excluded || install_set_written);

  // The first write also waits for a pending invalidation of its set, which would otherwise land
  // after the install and leave the victim with two eviction notices or clear the new line. It waits
  // for one of any set, because the set compare would sit in front of the whole write scheduler, and
  // such a write is granted in the next cycle. It waits too while an invalidation's probe result is
  // due, so that a result that stops the entry never meets a first write granted in the same cycle.
  logic install_set_busy;

  assign install_set_busy = drop_pending || (inv_state == INV_WRITE) || (inv_state == INV_WAIT);
  assign install_can_write = ((install_state == INSTALL_READY) && !install_abort && !install_retry
                              && !(victim_valid && notice_valid) && !install_set_busy)
                             || (install_state == INSTALL_WRITE);
  assign fb_install_entry = (install_state == INSTALL_IDLE) ? install_pick : install_entry;
  assign fb_install_row = install_row;
  assign fb_install_start = (install_state == INSTALL_IDLE) && (|fb_complete);
  assign fb_install_finish = install_abort || (install_write_grant && (install_row == 2'd3));
  assign plru_install = install_write_grant && (install_row == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state <= INSTALL_IDLE;
      install_entry <= '0;
      install_row <= '0;
      install_set_written <= 1'b0;
    end else begin
      if (tag_write_now && (write_now_set == install_set)) begin
        install_set_written <= 1'b1;
      end
      case (install_state)
        INSTALL_IDLE: begin
          if (|fb_complete) begin
            install_entry <= install_pick;
            install_state <= INSTALL_PROBE;
          end
        end
        INSTALL_PROBE: begin
          if (install_probe_grant) begin
            install_set_written <= 1'b0;
            install_state <= INSTALL_WAIT;
          end
        end
        INSTALL_WAIT: begin
          if (install_result) begin
            // A parity error in the set is dropped by the pipe first, so that a bad way is never
            // taken for a free one
            if (result_replay || install_set_written || result_victim_none || (|result_parity)) begin
              install_state <= INSTALL_PROBE;
            end else begin
              install_row <= 2'd0;
              install_state <= INSTALL_READY;
            end
          end
        end
        INSTALL_READY: begin
          if (install_abort) begin
            install_state <= INSTALL_IDLE;
          end else if (install_retry) begin
            install_state <= INSTALL_PROBE;
          end else if (install_write_grant) begin
            install_row <= 2'd1;
            install_state <= INSTALL_WRITE;
          end
        end
        INSTALL_WRITE: begin
          if (install_write_grant) begin
            install_row <= install_row + 2'd1;
            if (install_row == 2'd3) begin
              install_state <= INSTALL_IDLE;
            end
          end
        end
        default: begin
          install_state <= INSTALL_IDLE;
        end
      endcase
    end
  end

  // The entry's line and grant are copied at the start, so that the install's set and tag come from
  // flops here. Both stay fixed while the entry is complete.
  always_ff @(posedge clk) begin
    if (install_state == INSTALL_IDLE) begin
      install_line <= fb_line[install_pick];
      install_excl <= fb_excl[install_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (install_result) begin
      victim_way <= result_victim_way;
      victim_valid <= result_victim_valid;
      victim_tag <= result_victim_tag;
    end
  end

  // Invalidations found by the pipes: double-bit data errors with a notice, tag parity without
  logic [3:0]  drop_pending_ways;
  logic        drop_take;
  logic        drop_pick;
  logic        drop_write_grant;
  logic        notice_other;

  assign drop_pick = !drop_valid[0];
  assign drop_take = !drop_pending && (|drop_valid)
                     && (!drop_evict[drop_pick] || (!notice_valid && !notice_other));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else if (drop_take) begin
      drop_pending <= 1'b1;
    end else if (drop_write_grant) begin
      drop_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_take) begin
      drop_pending_set <= drop_set[drop_pick];
      drop_pending_ways <= drop_ways[drop_pick];
    end
  end

  // Corrected-word rewrite, one waiting at a time. It is dropped by any later write to its set.
  logic        rewrite_pending;
  logic [10:0] rewrite_pending_row;
  logic        rewrite_pending_pair;
  logic [63:0] rewrite_pending_data;
  logic        rewrite_pick;
  logic        rewrite_write_grant;
  logic        rewrite_hit;
  logic [10:0] rewrite_row_picked;
  logic [6:0]  rewrite_set_next;
  logic [6:0]  write_set_next;

  assign rewrite_pick = !rewrite_valid[0];
  assign rewrite_row_picked = rewrite_row[rewrite_pick];

  // A write to the set of the waiting rewrite is found as that write is decided, against the set that
  // the rewrite register will hold, so that the scheduler does not wait for a compare with write_now_set
  assign rewrite_set_next = !rewrite_pending ? rewrite_row_picked[10:4] : rewrite_pending_row[10:4];

  assign write_set_next = (|write_tag_enable) ? write_tag_set : write_data_row[10:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_pending <= 1'b0;
    end else if (!rewrite_pending && (|rewrite_valid)) begin
      rewrite_pending <= 1'b1;
    end else if (rewrite_write_grant || rewrite_hit) begin
      rewrite_pending <= 1'b0;
    end
  end

  // The rewrite registers follow the pipes while none waits, so that the late rewrite valids only set
  // rewrite_pending and enable none of the 76 data flops
  always_ff @(posedge clk) begin
    if (!rewrite_pending) begin
      rewrite_pending_row <= rewrite_row_picked;
      rewrite_pending_pair <= rewrite_pair[rewrite_pick];
      rewrite_pending_data <= rewrite_data[rewrite_pick];
    end
  end

  // Write scheduler, in a fixed priority
  logic install_write;
  logic inv_write;
  logic drop_write;
  logic store_slot;
  logic store_write;
  logic rewrite_write;
  logic sweep_write;

  assign install_write = !init_busy && install_can_write;
  assign inv_write = !init_busy && !install_write && (inv_state == INV_WRITE);
  assign drop_write = !init_busy && !install_write && !inv_write && drop_pending;
  assign store_slot = !init_busy && !install_write && !inv_write && !drop_write;
  assign store_write = store_slot && sb_write_request;
  assign rewrite_write = !init_busy && !install_write && !inv_write && !drop_write && !store_write
                         && rewrite_pending && !rewrite_hit;
  assign sweep_write = !init_busy && !install_write && !inv_write && !drop_write && !store_write && !rewrite_write
                       && (sweep_state == SWEEP_WRITE) && !(sweep_notice && notice_valid);

  assign write_next = init_busy || install_write || inv_write || drop_write || store_write || rewrite_write || sweep_write;
  assign install_write_grant = install_write;
  assign inv_write_grant = inv_write;
  assign drop_write_grant = drop_write;
  // The store buffer ANDs its grants with its own requests, so it is given the free slot alone, and its
  // requests do not go round through the scheduler
  assign sb_write_grant = store_slot;
  assign rewrite_write_grant = rewrite_write;
  assign sweep_write_grant = sweep_write;

  // Each kind of write compares its own set, and the grants only pick, so that the compares run beside
  // the scheduler instead of after its set mux. Invalidations and drops always write at least one tag.
  logic rewrite_hit_next;

  assign rewrite_hit_next = (init_busy && (init_set == rewrite_set_next))
                            || (install_write && (install_set == rewrite_set_next))
                            || (inv_write && (inv_line[6:0] == rewrite_set_next))
                            || (drop_write && (drop_pending_set == rewrite_set_next))
                            || (store_write && (sb_write_row[10:4] == rewrite_set_next))
                            || (rewrite_write && (rewrite_pending_row[10:4] == rewrite_set_next))
                            || (sweep_write && (sweep_set == rewrite_set_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_hit <= 1'b0;
    end else begin
      rewrite_hit <= rewrite_hit_next;
    end
  end

  // Notices join the slot when an install's first write or a sweep write is granted, or when a
  // double-bit error is taken
  logic install_notice;

  assign install_notice = install_write && (install_state == INSTALL_READY) && victim_valid;
  assign notice_other = install_notice || (sweep_write && sweep_notice);
  assign notice_push = notice_other || (drop_take && drop_evict[drop_pick]);

  always_comb begin
    if (install_notice) begin
      notice_push_line = {victim_tag, install_set};
    end else if (sweep_write && sweep_notice) begin
      notice_push_line = {sweep_tag, sweep_set};
    end else begin
      notice_push_line = drop_line[drop_pick];
    end
  end

  // Write data, encoded in the copies after their write registers
  logic [63:0]      pair_data;
  logic             pair_select;
  logic [10:0]      pair_row;

  // A rewrite is granted only when no store asks, so the store request alone can choose the pair
  assign pair_data = sb_write_request ? sb_write_data : rewrite_pending_data;
  assign pair_select = sb_write_request ? sb_write_pair : rewrite_pending_pair;
  assign pair_row = sb_write_request ? sb_write_row : rewrite_pending_row;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (install_write) begin
        write_data_lanes[32*lane+:32] = fb_install_data[32*lane+:32];
      end else begin
        write_data_lanes[32*lane+:32] = pair_data[32*(lane%2)+:32];
      end
    end
  end

  always_comb begin
    write_data_enable = '0;
    write_data_row = pair_row;
    write_tag_enable = '0;
    write_tag_set = '0;
    write_tag_word = '0;
    if (init_busy) begin
      write_tag_enable = 4'b1111;
      write_tag_set = init_set;
    end else if (install_write) begin
      write_data_enable = 4'b1111;
      write_data_row = {install_set, victim_way, install_row};
      write_tag_set = install_set;
      if (install_row == 2'd0) begin
        write_tag_enable = 4'b0001 << victim_way;
      end
      if (install_row == 2'd3) begin
        write_tag_enable = 4'b0001 << victim_way;
        write_tag_word = make_tag_word(install_line[41:7], install_excl ? STATE_EX : STATE_RO);
      end
    end else if (inv_write) begin
      write_tag_enable = inv_ways;
      write_tag_set = inv_line[6:0];
    end else if (drop_write) begin
      write_tag_enable = drop_pending_ways;
      write_tag_set = drop_pending_set;
    end else if (store_write || rewrite_write) begin
      write_data_enable = pair_select ? 4'b1100 : 4'b0011;
    end else if (sweep_write) begin
      write_tag_enable = 4'b0001 << sweep_way;
      write_tag_set = sweep_set;
    end
  end

  // The write of this cycle, for the pipes and the store buffer. The reset value is the reset
  // sweep's write of set 0. A tag write is always a write cycle, so write_now_tag is used alone where
  // only tag writes matter.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_now_tag <= 1'b1;
      write_now_set <= '0;
      write_now_way <= '0;
      write_now_ways <= '1;
    end else begin
      write_now_tag <= |write_tag_enable;
      write_now_set <= write_set_next;
      write_now_way <= write_data_row[3:2];
      write_now_ways <= write_tag_enable;
    end
  end

  // Each pipe stalls on a copy of its own, because the stall enables several hundred flops per pipe
  // and the pipes sit on either side of the spine
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_stall
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_now_pipe[pipe] <= 1'b1;
      end else begin
        write_now_pipe[pipe] <= write_next;
      end
    end
  end

  // Probe issue, one per cycle, alternating between the pipes
  logic inv_probe;
  logic install_probe;
  logic sweep_probe;
  logic store_probe;
  logic probe_go;
  logic probe_pipe;

  assign inv_probe = (inv_state == INV_PROBE);
  assign install_probe = !inv_probe && (install_state == INSTALL_PROBE);
  assign sweep_probe = !inv_probe && !install_probe && (sweep_state == SWEEP_PROBE);
  assign store_probe = !inv_probe && !install_probe && !sweep_probe && sb_probe_request;
  assign probe_go = !write_next && (inv_probe || install_probe || sweep_probe || store_probe);

  // Each grant is written with its own request, so that the store buffer's late request does not
  // reach the others. The store buffer's own grant is the free slot alone, as for its writes.
  assign inv_probe_grant = !write_next && inv_probe;
  assign install_probe_grant = !write_next && install_probe;
  assign sweep_probe_grant = !write_next && sweep_probe;
  assign sb_probe_grant = !write_next && !inv_probe && !install_probe && !sweep_probe;
  assign probe_next = {probe_go && probe_pipe, probe_go && !probe_pipe};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= '0;
      probe_pipe <= 1'b0;
    end else begin
      probe_valid <= probe_next;
      if (probe_go) begin
        probe_pipe <= !probe_pipe;
      end
    end
  end

  // The probe registers load in every cycle, so that neither the write scheduler nor the store
  // buffer's request reaches their enable. They are read only with probe_valid.
  always_ff @(posedge clk) begin
    probe_forced <= sweep_probe;
    probe_way <= sweep_way;
    probe_index <= sb_probe_index;
    probe_age <= sb_probe_age;
    if (inv_probe) begin
      probe_kind <= PROBE_INV;
      probe_addr <= {inv_line, 6'b000000};
    end else if (install_probe) begin
      probe_kind <= PROBE_INSTALL;
      probe_addr <= {install_line, 6'b000000};
    end else if (sweep_probe) begin
      probe_kind <= PROBE_SWEEP;
      probe_addr <= {35'b0, sweep_set, 6'b000000};
    end else begin
      probe_kind <= PROBE_STORE;
      probe_addr <= sb_probe_addr;
    end
  end

  // Next miss. It is picked a cycle ahead, its line goes to the store buffer from a register, and the
  // store buffer's answer is registered as well, so a miss is presented two cycles after its entry
  // opens at the earliest.
  logic        miss_next_valid;
  logic [1:0]  miss_next_entry;
  logic [41:0] miss_next_line;
  logic        miss_next_generation;
  logic        miss_ready;
  logic [1:0]  miss_ready_entry;
  logic [41:0] miss_ready_line;
  logic        miss_ready_generation;
  logic [1:0]  miss_pick;

  assign miss_pick = fb_miss_waiting[0] ? 2'd0 : fb_miss_waiting[1] ? 2'd1 : 2'd2;
  assign sb_miss_line = miss_next_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_next_valid <= 1'b0;
      miss_ready <= 1'b0;
    end else begin
      miss_next_valid <= |fb_miss_waiting;
      miss_ready <= miss_next_valid && !sb_line_waiting;
    end
  end

  always_ff @(posedge clk) begin
    miss_next_entry <= miss_pick;
    miss_next_line <= fb_line[miss_pick];
    miss_next_generation <= fb_generation[miss_pick];
    miss_ready_entry <= miss_next_entry;
    miss_ready_line <= miss_next_line;
    miss_ready_generation <= miss_next_generation;
  end

  // L2 request order: a store whose probe has left P3, then the eviction notice, then a miss. A miss
  // also waits while any store to its own line is still unsent, whether or not it has probed, so that
  // the fill holds every store that a load parked on the entry captured.
  logic       l2_busy;
  logic       choose_store;
  logic       choose_notice;
  logic       choose_miss;
  logic       store_held;
  logic       notice_held;
  logic       miss_held;

  assign l2_busy = store_held || notice_held || miss_held;
  assign choose_store = !l2_busy && !init_busy && sb_send_valid;
  assign choose_notice = !l2_busy && !init_busy && !sb_send_valid && notice_valid;
  assign choose_miss = !l2_busy && !init_busy && !sb_send_valid && !notice_valid && miss_ready
                       && fb_miss_waiting[miss_ready_entry];
  assign fb_miss_sent = choose_miss;
  assign fb_miss_entry = miss_ready_entry;
  assign sb_sent = l2_st_valid && l2_st_ready;
  assign sb_chosen = choose_store;
  assign notice_taken = l2_evict_valid && l2_evict_ready;

  assign l2_st_valid = store_held && port_rst_n;
  assign l2_evict_valid = notice_held && port_rst_n;
  assign l2_req_valid = miss_held && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_held <= 1'b0;
      notice_held <= 1'b0;
      miss_held <= 1'b0;
      l2_st_addr <= '0;
      l2_st_mask <= '0;
      l2_st_data <= '0;
      l2_st_excl <= 1'b0;
      l2_evict_addr <= '0;
      l2_req_addr <= '0;
      l2_req_id <= '0;
    end else begin
      if (choose_store) begin
        store_held <= 1'b1;
        l2_st_addr <= sb_send_addr;
        l2_st_mask <= sb_send_mask;
        l2_st_data <= sb_send_data;
        l2_st_excl <= sb_send_excl;
      end else if (l2_st_ready) begin
        store_held <= 1'b0;
      end
      if (choose_notice) begin
        notice_held <= 1'b1;
        l2_evict_addr <= notice_line;
      end else if (l2_evict_ready) begin
        notice_held <= 1'b0;
      end
      if (choose_miss) begin
        miss_held <= 1'b1;
        l2_req_addr <= miss_ready_line;
        l2_req_id <= {miss_ready_generation, miss_ready_entry};
      end else if (l2_req_ready) begin
        miss_held <= 1'b0;
      end
    end
  end

  // Error events. A tag parity error is logged with the drop that clears its way, so that accesses
  // that meet it again before the drop lands, and repeat, log nothing more. A drop of a double-bit
  // error leaves any bad tag of the set to the probe that it repeats.
  logic [1:0]      parity_dropped;
  logic [1:0][3:0] event_tags_dropped;

  assign parity_dropped[0] = !drop_pending && drop_valid[0] && !drop_evict[0];
  assign parity_dropped[1] = !drop_pending && drop_valid[1] && !drop_evict[1] && !drop_valid[0];
  assign event_tags_dropped[0] = event_tags[0] & {4{parity_dropped[0]}};
  assign event_tags_dropped[1] = event_tags[1] & {4{parity_dropped[1]}};

  // The event path is cleared only while both resets are low, as at power-on, so that events taken
  // before a core reset still reach the CSR block
  l1d_error_log u_log (
    .clk                (clk),
    .event_reset_n      (rst_n || axi_reset_n),
    .pipe_words         (event_words),
    .pipe_uncorrectable (event_uncorrectable),
    .pipe_tags          (event_tags_dropped),
    .pipe_way           (event_way),
    .pipe_addr          (event_addr),
    .fill_valid         (fb_event_valid),
    .fill_kind          (fb_event_kind),
    .fill_addr          (fb_event_addr),
    .err_valid          (err_valid),
    .err_kind           (err_kind),
    .err_copy           (err_copy),
    .err_way            (err_way),
    .err_addr           (err_addr)
  );

endmodule
