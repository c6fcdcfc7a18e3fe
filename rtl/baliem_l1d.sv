// Baliem-L1D, dual-load 32 KiB L1 data cache with one array copy per load pipe

module baliem_l1d
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ld0_req_valid,
  output logic         ld0_req_ready,
  input  logic [47:0]  ld0_req_addr,
  input  logic [1:0]   ld0_req_size,
  input  logic         ld0_req_signed,
  input  logic [5:0]   ld0_req_id,
  output logic         ld0_rsp_valid,
  input  logic         ld0_rsp_ready,
  output logic [63:0]  ld0_rsp_data,
  output logic [5:0]   ld0_rsp_id,
  output logic         ld0_rsp_error,

  input  logic         ld1_req_valid,
  output logic         ld1_req_ready,
  input  logic [47:0]  ld1_req_addr,
  input  logic [1:0]   ld1_req_size,
  input  logic         ld1_req_signed,
  input  logic [5:0]   ld1_req_id,
  output logic         ld1_rsp_valid,
  input  logic         ld1_rsp_ready,
  output logic [63:0]  ld1_rsp_data,
  output logic [5:0]   ld1_rsp_id,
  output logic         ld1_rsp_error,

  input  logic         st_req_valid,
  output logic         st_req_ready,
  input  logic [47:0]  st_req_addr,
  input  logic [1:0]   st_req_size,
  input  logic [63:0]  st_req_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [47:6]  l2_req_addr,
  output logic [2:0]   l2_req_id,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [2:0]   l2_fill_id,
  input  logic [47:6]  l2_fill_addr,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,
  input  logic         l2_fill_excl,
  input  logic         l2_fill_error,

  output logic         l2_st_valid,
  input  logic         l2_st_ready,
  output logic [47:3]  l2_st_addr,
  output logic [7:0]   l2_st_mask,
  output logic [63:0]  l2_st_data,
  output logic         l2_st_excl,

  output logic         l2_evict_valid,
  input  logic         l2_evict_ready,
  output logic [47:6]  l2_evict_addr,

  input  logic         l2_inv_valid,
  output logic         l2_inv_ready,
  input  logic [47:6]  l2_inv_addr,

  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,

  input  logic [299:0] bus_in,
  output logic [299:0] bus_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Core reset register
  logic core_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // Copies of the core reset register for the ready and valid outputs, one for the west ports and one
  // for the east ports, so that those outputs do not wait at the far end of the reset tree. The keep
  // on all three stops synthesis merging them.
  logic port_reset_west_n;
  logic port_reset_east_n;

  (* keep *)
  always_ff @(posedge clk) begin
    port_reset_west_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_reset_east_n <= rst_n;
  end

  // Clocks and CSR block
  logic       axi_clk;
  logic       csr_reset_n;
  logic [3:0] csr_way_disable;
  logic       csr_inject_valid;
  logic [1:0] csr_inject_kind;
  logic       csr_inject_copy;
  logic [5:0] csr_inject_bit;
  logic       csr_inject_done;
  logic [3:0] way_effective;
  logic       sweep_busy;
  logic       init_busy;
  logic       err_valid;
  logic [2:0] err_kind;
  logic       err_copy;
  logic [1:0] err_way;
  logic [47:0] err_addr;

  l1d_axi_clock u_clocks (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .csr_reset_n  (csr_reset_n),
    .axi_clk      (axi_clk),
    .axi_phase    (axi_phase)
  );

  l1d_csr u_csr (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .axi_phase        (axi_phase),
    .axi_rst_n        (axi_rst_n),
    .csr_reset_n      (csr_reset_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .csr_way_disable  (csr_way_disable),
    .csr_inject_valid (csr_inject_valid),
    .csr_inject_kind  (csr_inject_kind),
    .csr_inject_copy  (csr_inject_copy),
    .csr_inject_bit   (csr_inject_bit),
    .csr_inject_done  (csr_inject_done),
    .way_effective    (way_effective),
    .sweep_busy       (sweep_busy),
    .init_busy        (init_busy),
    .err_valid        (err_valid),
    .err_kind         (err_kind),
    .err_copy         (err_copy),
    .err_way          (err_way),
    .err_addr         (err_addr)
  );

  // Fetch bus stages
  l1d_bus_stages u_bus (
    .clk     (clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // Array write bus, decided one cycle ahead
  logic         write_next;
  logic [3:0]   write_data_enable;
  logic [10:0]  write_data_row;
  logic [127:0] write_data_lanes;
  logic [3:0]   write_tag_enable;
  logic [6:0]   write_tag_set;
  logic [63:0]  write_tag_word;
  logic [1:0]   write_now_pipe;
  logic         write_now_tag;
  logic [6:0]   write_now_set;
  logic [1:0]   write_now_way;
  logic [3:0]   write_now_ways;
  logic [1:0]   inject_done;

  assign csr_inject_done = |inject_done;

  // Copy and pipe wiring
  logic [1:0]       tag_read;
  logic [1:0][6:0]  tag_set;
  logic [1:0][255:0] tag_word;
  logic [1:0]       data_read;
  logic [1:0][10:0] data_row;
  logic [1:0]       data_pair;
  logic [1:0][63:0] read_data;
  logic [1:0][1:0]  read_corrected;
  logic [1:0][1:0]  read_uncorrectable;

  // Store-buffer forwarding
  logic [1:0]       forward_load;
  logic [1:0][44:0] forward_next_addr;
  logic [1:0][SB_DEPTH-1:0] forward_next_age;
  logic [1:0][63:0] forward_data;
  logic [1:0][7:0]  forward_mask;

  // Probe issue
  logic [1:0]       probe_next;
  logic [1:0]       probe_valid;
  logic [1:0]       probe_kind;
  logic [SB_INDEX_BITS-1:0] probe_index;
  logic [47:0]      probe_addr;
  logic [SB_DEPTH-1:0] probe_age;
  logic             probe_forced;
  logic [1:0]       probe_way;

  // Probe results, one pipe at a time
  logic [1:0]       done_valid;
  logic [1:0][1:0]  done_kind;
  logic [1:0][SB_INDEX_BITS-1:0] done_index;
  logic [1:0]       done_replay;
  logic [1:0]       done_hit;
  logic [1:0][1:0]  done_way;
  logic [1:0]       done_victim_valid;
  logic [1:0]       done_victim_none;
  logic [1:0][1:0]  done_victim_way;
  logic [1:0][TAG_BITS-1:0] done_victim_tag;
  logic [1:0][3:0]  done_parity;
  logic [1:0]       done_store_next;
  logic [1:0][SB_INDEX_BITS-1:0] done_index_next;
  logic [1:0][63:0] done_data;

  logic             result_valid;
  logic [1:0]       result_kind;
  logic [SB_INDEX_BITS-1:0] result_index;
  logic             result_replay;
  logic             result_hit;
  logic [1:0]       result_way;
  logic             result_victim_valid;
  logic             result_victim_none;
  logic [1:0]       result_victim_way;
  logic [TAG_BITS-1:0] result_victim_tag;
  logic [3:0]       result_parity;
  logic [63:0]      result_data;

  logic             result_pipe;

  assign result_valid = |done_valid;
  assign result_kind = result_pipe ? done_kind[1] : done_kind[0];
  assign result_index = result_pipe ? done_index[1] : done_index[0];
  assign result_replay = result_pipe ? done_replay[1] : done_replay[0];
  assign result_hit = result_pipe ? done_hit[1] : done_hit[0];
  assign result_way = result_pipe ? done_way[1] : done_way[0];
  assign result_victim_valid = result_pipe ? done_victim_valid[1] : done_victim_valid[0];
  assign result_victim_none = result_pipe ? done_victim_none[1] : done_victim_none[0];
  assign result_victim_way = result_pipe ? done_victim_way[1] : done_victim_way[0];
  assign result_victim_tag = result_pipe ? done_victim_tag[1] : done_victim_tag[0];
  assign result_parity = result_pipe ? done_parity[1] : done_parity[0];
  assign result_data = result_pipe ? done_data[1] : done_data[0];

  // Tag-control lookups
  logic [1:0][6:0]  plru_set;
  logic [1:0][2:0]  plru_bits;
  logic [3:0]       victim_exclude;
  logic [3:0]       lookup_disabled;
  logic [3:0]       sweep_ways;
  logic [6:0]       sweep_position;
  logic [1:0]       hit_valid;
  logic [1:0][6:0]  hit_set;
  logic [1:0][1:0]  hit_way;

  // Fill-buffer traffic of the pipes
  logic [1:0]       alloc_valid;
  logic [1:0][41:0] alloc_line;
  logic [1:0]       alloc_captured;
  logic [1:0]       alloc_grant;
  logic [1:0][1:0]  alloc_entry;

  // Probes leaving P2, at most one per cycle
  logic [1:0]       early_valid;
  logic [1:0]       early_entering;
  logic [1:0][44:0] early_addr;
  logic [1:0][1:0]  early_kind;
  logic [1:0][SB_INDEX_BITS-1:0] early_index;
  logic [1:0]       early_hit;
  logic [1:0]       early_excl;
  logic [1:0]       early_parity;
  logic             early_store;
  logic [SB_INDEX_BITS-1:0] early_store_index;
  logic             early_store_hit;
  logic             early_store_excl;
  logic             early_store_parity;
  logic [44:0]      early_store_addr;

  assign early_store = |(early_valid & {early_kind[1] == PROBE_STORE, early_kind[0] == PROBE_STORE});

  // Probes alternate between the pipes and both pipes stall together, so at most one pipe holds a
  // probe in P3. That pipe is registered as the probe enters P3, so that no valid bit of P3 reaches
  // the wide fields.
  logic early_pipe;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      early_pipe <= 1'b0;
    end else if (!write_now_pipe[0]) begin
      early_pipe <= early_entering[1] && !early_entering[0];
    end
  end

  // The same pipe holds the probe in P4, and P4 always moves on to P5, so the pipe that reports a
  // probe result is registered twice more as the probe moves
  logic stage4_pipe;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage4_pipe <= 1'b0;
      result_pipe <= 1'b0;
    end else begin
      if (!write_now_pipe[0]) begin
        stage4_pipe <= early_pipe;
      end
      result_pipe <= stage4_pipe;
    end
  end

  logic                     result_store_next;
  logic [SB_INDEX_BITS-1:0] result_index_next;

  assign result_store_next = stage4_pipe ? done_store_next[1] : done_store_next[0];
  assign result_index_next = stage4_pipe ? done_index_next[1] : done_index_next[0];

  assign early_store_index = early_pipe ? early_index[1] : early_index[0];
  assign early_store_hit = early_pipe ? early_hit[1] : early_hit[0];
  assign early_store_excl = early_pipe ? early_excl[1] : early_excl[0];
  assign early_store_parity = early_pipe ? early_parity[1] : early_parity[0];
  assign early_store_addr = early_pipe ? early_addr[1] : early_addr[0];

  logic [1:0]       fill_read_valid;
  logic [1:0][1:0]  fill_read_entry;
  logic [1:0][2:0]  fill_read_dword;
  logic [63:0]      fill_read_data;
  logic             fill_read_error;
  logic [FB_ENTRIES-1:0] fill_done;
  logic [1:0][FB_ENTRIES-1:0] fill_reference;

  // Corrections and invalidations found by the pipes
  logic [1:0]       rewrite_valid;
  logic [1:0][10:0] rewrite_row;
  logic [1:0]       rewrite_pair;
  logic [1:0][63:0] rewrite_data;
  logic [1:0]       drop_valid;
  logic [1:0][6:0]  drop_set;
  logic [1:0][3:0]  drop_ways;
  logic [1:0]       drop_evict;
  logic [1:0][41:0] drop_line;
  logic [1:0][1:0]  event_words;
  logic [1:0][1:0]  event_uncorrectable;
  logic [1:0][3:0]  event_tags;
  logic [1:0][1:0]  event_way;
  logic [1:0][44:0] event_addr;

  // Store-buffer requests
  logic             sb_probe_request;
  logic [SB_INDEX_BITS-1:0] sb_probe_index;
  logic [47:0]      sb_probe_addr;
  logic [SB_DEPTH-1:0] sb_probe_age;
  logic             sb_probe_grant;
  logic             sb_merge_valid;
  logic [41:0]      sb_merge_line;
  logic [2:0]       sb_merge_dword;
  logic [7:0]       sb_merge_mask;
  logic [63:0]      sb_merge_data;
  logic             fb_merge_again;
  logic             sb_write_request;
  logic [10:0]      sb_write_row;
  logic             sb_write_pair;
  logic [63:0]      sb_write_data;
  logic             sb_write_grant;
  logic             sb_send_valid;
  logic [41:0]      sb_miss_line;
  logic             sb_line_waiting;
  logic [44:0]      sb_send_addr;
  logic [7:0]       sb_send_mask;
  logic [63:0]      sb_send_data;
  logic             sb_send_excl;
  logic             sb_sent;
  logic             sb_chosen;

  // Fill-buffer requests
  logic [FB_ENTRIES-1:0] fb_miss_waiting;
  logic             fb_miss_sent;
  logic [1:0]       fb_miss_entry;
  logic [FB_ENTRIES-1:0] fb_complete;
  logic [FB_ENTRIES-1:0][41:0] fb_line;
  logic [FB_ENTRIES-1:0] fb_excl;
  logic [FB_ENTRIES-1:0] fb_generation;
  logic             fb_install_start;
  logic             fb_install_finish;
  logic [1:0]       fb_install_entry;
  logic [1:0]       fb_install_row;
  logic [127:0]     fb_install_data;
  logic             fb_stop_valid;
  logic [41:0]      fb_stop_line;
  logic [FB_ENTRIES-1:0] fb_stopped;
  logic             fb_event_valid;
  logic [2:0]       fb_event_kind;
  logic [47:0]      fb_event_addr;

  // Load pipes and array copies
  l1d_load_pipe #(.PIPE(1'b0)) u_pipe0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_west_n),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .req_valid         (ld0_req_valid),
    .req_ready         (ld0_req_ready),
    .req_addr          (ld0_req_addr),
    .req_size          (ld0_req_size),
    .req_signed        (ld0_req_signed),
    .req_id            (ld0_req_id),
    .rsp_valid         (ld0_rsp_valid),
    .rsp_ready         (ld0_rsp_ready),
    .rsp_data          (ld0_rsp_data),
    .rsp_id            (ld0_rsp_id),
    .rsp_error         (ld0_rsp_error),
    .write_next        (write_next),
    .write_now         (write_now_pipe[0]),
    .write_now_tag     (write_now_tag),
    .write_now_set     (write_now_set),
    .write_now_way     (write_now_way),
    .probe_next        (probe_next[0]),
    .probe_valid       (probe_valid[0]),
    .probe_kind        (probe_kind),
    .probe_index       (probe_index),
    .probe_addr        (probe_addr),
    .probe_age         (probe_age),
    .probe_forced      (probe_forced),
    .probe_way         (probe_way),
    .tag_read          (tag_read[0]),
    .tag_set           (tag_set[0]),
    .tag_word          (tag_word[0]),
    .data_read         (data_read[0]),
    .data_row          (data_row[0]),
    .data_pair         (data_pair[0]),
    .read_data         (read_data[0]),
    .read_corrected    (read_corrected[0]),
    .read_uncorrectable(read_uncorrectable[0]),
    .forward_load      (forward_load[0]),
    .forward_next_addr (forward_next_addr[0]),
    .forward_next_age  (forward_next_age[0]),
    .forward_data      (forward_data[0]),
    .forward_mask      (forward_mask[0]),
    .plru_set          (plru_set[0]),
    .plru_bits         (plru_bits[0]),
    .victim_exclude    (victim_exclude),
    .lookup_disabled   (lookup_disabled),
    .sweep_ways        (sweep_ways),
    .sweep_position    (sweep_position),
    .hit_valid         (hit_valid[0]),
    .hit_set           (hit_set[0]),
    .hit_way           (hit_way[0]),
    .done_valid        (done_valid[0]),
    .done_kind         (done_kind[0]),
    .done_index        (done_index[0]),
    .done_replay       (done_replay[0]),
    .done_hit          (done_hit[0]),
    .done_way          (done_way[0]),
    .done_victim_valid (done_victim_valid[0]),
    .done_victim_none  (done_victim_none[0]),
    .done_victim_way   (done_victim_way[0]),
    .done_victim_tag   (done_victim_tag[0]),
    .done_parity       (done_parity[0]),
    .done_data         (done_data[0]),
    .done_store_next   (done_store_next[0]),
    .done_index_next   (done_index_next[0]),
    .alloc_valid       (alloc_valid[0]),
    .alloc_line        (alloc_line[0]),
    .alloc_captured    (alloc_captured[0]),
    .alloc_grant       (alloc_grant[0]),
    .alloc_entry       (alloc_entry[0]),
    .early_valid       (early_valid[0]),
    .early_entering    (early_entering[0]),
    .early_addr        (early_addr[0]),
    .early_kind        (early_kind[0]),
    .early_index       (early_index[0]),
    .early_hit         (early_hit[0]),
    .early_excl        (early_excl[0]),
    .early_parity      (early_parity[0]),
    .fill_read_valid   (fill_read_valid[0]),
    .fill_read_entry   (fill_read_entry[0]),
    .fill_read_dword   (fill_read_dword[0]),
    .fill_read_data    (fill_read_data),
    .fill_read_error   (fill_read_error),
    .fill_done         (fill_done),
    .fill_reference    (fill_reference[0]),
    .rewrite_valid     (rewrite_valid[0]),
    .rewrite_row       (rewrite_row[0]),
    .rewrite_pair      (rewrite_pair[0]),
    .rewrite_data      (rewrite_data[0]),
    .drop_valid        (drop_valid[0]),
    .drop_set          (drop_set[0]),
    .drop_ways         (drop_ways[0]),
    .drop_evict        (drop_evict[0]),
    .drop_line         (drop_line[0]),
    .event_words       (event_words[0]),
    .event_uncorrectable(event_uncorrectable[0]),
    .event_tags        (event_tags[0]),
    .event_way         (event_way[0]),
    .event_addr        (event_addr[0])
  );

  l1d_load_pipe #(.PIPE(1'b1)) u_pipe1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_west_n),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .req_valid         (ld1_req_valid),
    .req_ready         (ld1_req_ready),
    .req_addr          (ld1_req_addr),
    .req_size          (ld1_req_size),
    .req_signed        (ld1_req_signed),
    .req_id            (ld1_req_id),
    .rsp_valid         (ld1_rsp_valid),
    .rsp_ready         (ld1_rsp_ready),
    .rsp_data          (ld1_rsp_data),
    .rsp_id            (ld1_rsp_id),
    .rsp_error         (ld1_rsp_error),
    .write_next        (write_next),
    .write_now         (write_now_pipe[1]),
    .write_now_tag     (write_now_tag),
    .write_now_set     (write_now_set),
    .write_now_way     (write_now_way),
    .probe_next        (probe_next[1]),
    .probe_valid       (probe_valid[1]),
    .probe_kind        (probe_kind),
    .probe_index       (probe_index),
    .probe_addr        (probe_addr),
    .probe_age         (probe_age),
    .probe_forced      (probe_forced),
    .probe_way         (probe_way),
    .tag_read          (tag_read[1]),
    .tag_set           (tag_set[1]),
    .tag_word          (tag_word[1]),
    .data_read         (data_read[1]),
    .data_row          (data_row[1]),
    .data_pair         (data_pair[1]),
    .read_data         (read_data[1]),
    .read_corrected    (read_corrected[1]),
    .read_uncorrectable(read_uncorrectable[1]),
    .forward_load      (forward_load[1]),
    .forward_next_addr (forward_next_addr[1]),
    .forward_next_age  (forward_next_age[1]),
    .forward_data      (forward_data[1]),
    .forward_mask      (forward_mask[1]),
    .plru_set          (plru_set[1]),
    .plru_bits         (plru_bits[1]),
    .victim_exclude    (victim_exclude),
    .lookup_disabled   (lookup_disabled),
    .sweep_ways        (sweep_ways),
    .sweep_position    (sweep_position),
    .hit_valid         (hit_valid[1]),
    .hit_set           (hit_set[1]),
    .hit_way           (hit_way[1]),
    .done_valid        (done_valid[1]),
    .done_kind         (done_kind[1]),
    .done_index        (done_index[1]),
    .done_replay       (done_replay[1]),
    .done_hit          (done_hit[1]),
    .done_way          (done_way[1]),
    .done_victim_valid (done_victim_valid[1]),
    .done_victim_none  (done_victim_none[1]),
    .done_victim_way   (done_victim_way[1]),
    .done_victim_tag   (done_victim_tag[1]),
    .done_parity       (done_parity[1]),
    .done_data         (done_data[1]),
    .done_store_next   (done_store_next[1]),
    .done_index_next   (done_index_next[1]),
    .alloc_valid       (alloc_valid[1]),
    .alloc_line        (alloc_line[1]),
    .alloc_captured    (alloc_captured[1]),
    .alloc_grant       (alloc_grant[1]),
    .alloc_entry       (alloc_entry[1]),
    .early_valid       (early_valid[1]),
    .early_entering    (early_entering[1]),
    .early_addr        (early_addr[1]),
    .early_kind        (early_kind[1]),
    .early_index       (early_index[1]),
    .early_hit         (early_hit[1]),
    .early_excl        (early_excl[1]),
    .early_parity      (early_parity[1]),
    .fill_read_valid   (fill_read_valid[1]),
    .fill_read_entry   (fill_read_entry[1]),
    .fill_read_dword   (fill_read_dword[1]),
    .fill_read_data    (fill_read_data),
    .fill_read_error   (fill_read_error),
    .fill_done         (fill_done),
    .fill_reference    (fill_reference[1]),
    .rewrite_valid     (rewrite_valid[1]),
    .rewrite_row       (rewrite_row[1]),
    .rewrite_pair      (rewrite_pair[1]),
    .rewrite_data      (rewrite_data[1]),
    .drop_valid        (drop_valid[1]),
    .drop_set          (drop_set[1]),
    .drop_ways         (drop_ways[1]),
    .drop_evict        (drop_evict[1]),
    .drop_line         (drop_line[1]),
    .event_words       (event_words[1]),
    .event_uncorrectable(event_uncorrectable[1]),
    .event_tags        (event_tags[1]),
    .event_way         (event_way[1]),
    .event_addr        (event_addr[1])
  );

  l1d_array_copy #(.COPY(0)) u_copy0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .tag_read           (tag_read[0]),
    .tag_set            (tag_set[0]),
    .tag_word           (tag_word[0]),
    .data_read          (data_read[0]),
    .data_row           (data_row[0]),
    .data_pair          (data_pair[0]),
    .read_data          (read_data[0]),
    .read_corrected     (read_corrected[0]),
    .read_uncorrectable (read_uncorrectable[0]),
    .write_next         (write_next),
    .write_data_enable  (write_data_enable),
    .write_data_row     (write_data_row),
    .write_data_lanes   (write_data_lanes),
    .write_tag_enable   (write_tag_enable),
    .write_tag_set      (write_tag_set),
    .write_tag_word     (write_tag_word),
    .inject_valid       (csr_inject_valid),
    .inject_kind        (csr_inject_kind),
    .inject_copy        (csr_inject_copy),
    .inject_bit         (csr_inject_bit),
    .inject_done        (inject_done[0])
  );

  l1d_array_copy #(.COPY(1)) u_copy1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .tag_read           (tag_read[1]),
    .tag_set            (tag_set[1]),
    .tag_word           (tag_word[1]),
    .data_read          (data_read[1]),
    .data_row           (data_row[1]),
    .data_pair          (data_pair[1]),
    .read_data          (read_data[1]),
    .read_corrected     (read_corrected[1]),
    .read_uncorrectable (read_uncorrectable[1]),
    .write_next         (write_next),
    .write_data_enable  (write_data_enable),
    .write_data_row     (write_data_row),
    .write_data_lanes   (write_data_lanes),
    .write_tag_enable   (write_tag_enable),
    .write_tag_set      (write_tag_set),
    .write_tag_word     (write_tag_word),
    .inject_valid       (csr_inject_valid),
    .inject_kind        (csr_inject_kind),
    .inject_copy        (csr_inject_copy),
    .inject_bit         (csr_inject_bit),
    .inject_done        (inject_done[1])
  );

  // Store buffer
  l1d_store_buffer u_sb (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (port_reset_west_n),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .st_req_valid   (st_req_valid),
    .st_req_ready   (st_req_ready),
    .st_req_addr    (st_req_addr),
    .st_req_size    (st_req_size),
    .st_req_data    (st_req_data),
    .forward_load   (forward_load),
    .forward_next_addr (forward_next_addr),
    .forward_next_age (forward_next_age),
    .forward_data   (forward_data),
    .forward_mask   (forward_mask),
    .probe_request  (sb_probe_request),
    .probe_index    (sb_probe_index),
    .probe_addr     (sb_probe_addr),
    .probe_age      (sb_probe_age),
    .probe_grant    (sb_probe_grant),
    .early_valid    (early_store),
    .early_index    (early_store_index),
    .early_addr     (early_store_addr),
    .early_hit      (early_store_hit),
    .early_excl     (early_store_excl),
    .early_parity   (early_store_parity),
    .merge_valid    (sb_merge_valid),
    .merge_line     (sb_merge_line),
    .merge_dword    (sb_merge_dword),
    .merge_mask     (sb_merge_mask),
    .merge_data     (sb_merge_data),
    .merge_again    (fb_merge_again),
    .result_valid   (result_valid),
    .result_kind    (result_kind),
    .result_index   (result_index),
    .result_replay  (result_replay),
    .result_hit     (result_hit),
    .result_way     (result_way),
    .result_parity  (result_parity),
    .result_data    (result_data),
    .result_store_next (result_store_next),
    .result_index_next (result_index_next),
    .write_now_tag  (write_now_tag),
    .write_now_set  (write_now_set),
    .write_now_ways (write_now_ways),
    .write_request  (sb_write_request),
    .write_row      (sb_write_row),
    .write_pair     (sb_write_pair),
    .write_data     (sb_write_data),
    .write_grant    (sb_write_grant),
    .send_valid     (sb_send_valid),
    .miss_line      (sb_miss_line),
    .line_waiting   (sb_line_waiting),
    .send_addr      (sb_send_addr),
    .send_mask      (sb_send_mask),
    .send_data      (sb_send_data),
    .send_excl      (sb_send_excl),
    .chosen         (sb_chosen),
    .sent           (sb_sent)
  );

  // Fill buffer
  l1d_fill_buffer u_fb (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .port_rst_n      (port_reset_east_n),
    .axi_reset_n     (csr_reset_n),
    .scan_en         (scan_en),
    .init_busy       (init_busy),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_addr    (l2_fill_addr),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_excl    (l2_fill_excl),
    .l2_fill_error   (l2_fill_error),
    .alloc_valid     (alloc_valid),
    .alloc_line      (alloc_line),
    .alloc_captured  (alloc_captured),
    .alloc_grant     (alloc_grant),
    .alloc_entry     (alloc_entry),
    .read_valid      (fill_read_valid),
    .read_entry      (fill_read_entry),
    .read_dword      (fill_read_dword),
    .read_data       (fill_read_data),
    .read_error      (fill_read_error),
    .entry_done      (fill_done),
    .reference       (fill_reference),
    .merge_valid     (sb_merge_valid),
    .merge_line      (sb_merge_line),
    .merge_dword     (sb_merge_dword),
    .merge_mask      (sb_merge_mask),
    .merge_data      (sb_merge_data),
    .merge_again     (fb_merge_again),
    .miss_waiting    (fb_miss_waiting),
    .miss_sent       (fb_miss_sent),
    .miss_entry      (fb_miss_entry),
    .complete        (fb_complete),
    .line            (fb_line),
    .excl            (fb_excl),
    .generation      (fb_generation),
    .install_start   (fb_install_start),
    .install_finish  (fb_install_finish),
    .install_entry   (fb_install_entry),
    .install_row     (fb_install_row),
    .install_data    (fb_install_data),
    .stop_valid      (fb_stop_valid),
    .stop_line       (fb_stop_line),
    .stopped         (fb_stopped),
    .event_valid     (fb_event_valid),
    .event_kind      (fb_event_kind),
    .event_addr      (fb_event_addr)
  );

  // Tag control, write scheduler and L2 order
  l1d_tag_control u_tagctl (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .port_rst_n          (port_reset_east_n),
    .axi_reset_n         (csr_reset_n),
    .init_busy           (init_busy),
    .csr_way_disable     (csr_way_disable),
    .way_effective       (way_effective),
    .sweep_busy          (sweep_busy),
    .victim_exclude      (victim_exclude),
    .lookup_disabled     (lookup_disabled),
    .sweep_ways          (sweep_ways),
    .sweep_position      (sweep_position),
    .plru_set            (plru_set),
    .plru_bits           (plru_bits),
    .hit_valid           (hit_valid),
    .hit_set             (hit_set),
    .hit_way             (hit_way),
    .write_next          (write_next),
    .write_data_enable   (write_data_enable),
    .write_data_row      (write_data_row),
    .write_data_lanes    (write_data_lanes),
    .write_tag_enable    (write_tag_enable),
    .write_tag_set       (write_tag_set),
    .write_tag_word      (write_tag_word),
    .write_now_pipe      (write_now_pipe),
    .write_now_tag       (write_now_tag),
    .write_now_set       (write_now_set),
    .write_now_way       (write_now_way),
    .write_now_ways      (write_now_ways),
    .probe_next          (probe_next),
    .probe_valid         (probe_valid),
    .probe_kind          (probe_kind),
    .probe_index         (probe_index),
    .probe_addr          (probe_addr),
    .probe_age           (probe_age),
    .probe_forced        (probe_forced),
    .probe_way           (probe_way),
    .result_valid        (result_valid),
    .result_kind         (result_kind),
    .result_replay       (result_replay),
    .result_hit          (result_hit),
    .result_way          (result_way),
    .result_victim_valid (result_victim_valid),
    .result_victim_none  (result_victim_none),
    .result_victim_way   (result_victim_way),
    .result_victim_tag   (result_victim_tag),
    .result_parity       (result_parity),
    .sb_probe_request    (sb_probe_request),
    .sb_probe_index      (sb_probe_index),
    .sb_probe_addr       (sb_probe_addr),
    .sb_probe_age        (sb_probe_age),
    .sb_probe_grant      (sb_probe_grant),
    .sb_write_request    (sb_write_request),
    .sb_write_row        (sb_write_row),
    .sb_write_pair       (sb_write_pair),
    .sb_write_data       (sb_write_data),
    .sb_write_grant      (sb_write_grant),
    .sb_send_valid       (sb_send_valid),
    .sb_miss_line        (sb_miss_line),
    .sb_line_waiting     (sb_line_waiting),
    .sb_send_addr        (sb_send_addr),
    .sb_send_mask        (sb_send_mask),
    .sb_send_data        (sb_send_data),
    .sb_send_excl        (sb_send_excl),
    .sb_sent             (sb_sent),
    .sb_chosen           (sb_chosen),
    .fb_miss_waiting     (fb_miss_waiting),
    .fb_miss_sent        (fb_miss_sent),
    .fb_miss_entry       (fb_miss_entry),
    .fb_complete         (fb_complete),
    .fb_line             (fb_line),
    .fb_excl             (fb_excl),
    .fb_generation       (fb_generation),
    .fb_install_start    (fb_install_start),
    .fb_install_finish   (fb_install_finish),
    .fb_install_entry    (fb_install_entry),
    .fb_install_row      (fb_install_row),
    .fb_install_data     (fb_install_data),
    .fb_stop_valid       (fb_stop_valid),
    .fb_stop_line        (fb_stop_line),
    .fb_stopped          (fb_stopped),
    .fb_event_valid      (fb_event_valid),
    .fb_event_kind       (fb_event_kind),
    .fb_event_addr       (fb_event_addr),
    .rewrite_valid       (rewrite_valid),
    .rewrite_row         (rewrite_row),
    .rewrite_pair        (rewrite_pair),
    .rewrite_data        (rewrite_data),
    .drop_valid          (drop_valid),
    .drop_set            (drop_set),
    .drop_ways           (drop_ways),
    .drop_evict          (drop_evict),
    .drop_line           (drop_line),
    .event_words         (event_words),
    .event_uncorrectable (event_uncorrectable),
    .event_tags          (event_tags),
    .event_way           (event_way),
    .event_addr          (event_addr),
    .err_valid           (err_valid),
    .err_kind            (err_kind),
    .err_copy            (err_copy),
    .err_way             (err_way),
    .err_addr            (err_addr),
    .l2_inv_valid        (l2_inv_valid),
    .l2_inv_ready        (l2_inv_ready),
    .l2_inv_addr         (l2_inv_addr),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_addr         (l2_req_addr),
    .l2_req_id           (l2_req_id),
    .l2_st_valid         (l2_st_valid),
    .l2_st_ready         (l2_st_ready),
    .l2_st_addr          (l2_st_addr),
    .l2_st_mask          (l2_st_mask),
    .l2_st_data          (l2_st_data),
    .l2_st_excl          (l2_st_excl),
    .l2_evict_valid      (l2_evict_valid),
    .l2_evict_ready      (l2_evict_ready),
    .l2_evict_addr       (l2_evict_addr)
  );

endmodule
