// Reference model of Baliem-L1D as seen at its ports

package l1d_ref_pkg;

  typedef bit [47:0] addr_t;
  typedef bit [41:0] line_t;
  typedef bit [44:0] dword_t;

  // Committed store, not yet accepted by the L2
  typedef struct {
    dword_t dw;
    bit [7:0] mask;
    bit [63:0] data;
    longint accepted;
    int unsigned number;
  } store_t;

  // Bytes of a line written by another agent, whose old values the cache may still return
  typedef struct {
    bit [63:0] mask;
    bit [511:0] old;
    longint written;
    longint acknowledged;
  } remote_t;

  // Load in flight with every value each of its bytes may take
  typedef struct {
    bit pipe;
    bit [5:0] id;
    addr_t addr;
    bit [1:0] size;
    bit sign;
    longint accepted;
    bit [7:0][255:0] allowed;
  } load_t;

  // A write seen by the L2 or committed by the core, kept for the loads in flight
  typedef struct {
    longint cycle;
    dword_t dw;
    bit [7:0] mask;
    bit [63:0] data;
  } write_t;

  // Another agent's write to a line that this cache could neither hold nor have a miss open for. Any
  // miss that later supplies the line is accepted after the write, so its fill holds the write. The
  // allowed values are the write's bytes and those of the stores that the L2 had not yet performed.
  typedef struct {
    longint cycle;
    longint absent_from;
    dword_t dw;
    bit [7:0] mask;
    bit [7:0][255:0] allowed;
  } absent_write_t;

  // Fill entry whose beats carried an error
  typedef struct {
    line_t line;
    longint closed;
  } fill_error_t;

  // Error event that reached the CSR block, or may have where the interface leaves it free
  typedef struct {
    int kind;
    longint cycle;
    bit certain;
  } event_t;

  // CSR offsets
  localparam bit [11:0] CSR_WAY_DISABLE     = 12'h000;
  localparam bit [11:0] CSR_STATUS          = 12'h004;
  localparam bit [11:0] CSR_ERR_INJECT      = 12'h008;
  localparam bit [11:0] CSR_ERR_LOG         = 12'h00C;
  localparam bit [11:0] CSR_ERR_ADDR_LO     = 12'h010;
  localparam bit [11:0] CSR_ERR_ADDR_HI     = 12'h014;
  localparam bit [11:0] CSR_CNT_CORRECTED   = 12'h018;
  localparam bit [11:0] CSR_CNT_UNCORRECTED = 12'h01C;
  localparam bit [11:0] CSR_CNT_TAG_PARITY  = 12'h020;
  localparam bit [11:0] CSR_CNT_FILL_ERROR  = 12'h024;
  localparam bit [11:0] CSR_CNT_FILL_DROP   = 12'h028;

  // Error kinds as logged
  localparam int KIND_CORRECTED   = 1;
  localparam int KIND_UNCORRECTED = 2;
  localparam int KIND_TAG_PARITY  = 3;
  localparam int KIND_FILL_ERROR  = 4;
  localparam int KIND_FILL_DROP   = 5;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [63:0] lanes_of(bit [7:0] mask);
    bit [63:0] lanes;
    for (int i = 0; i < 8; i++)
      lanes[8*i +: 8] = {8{mask[i]}};
    return lanes;
  endfunction

  class l1d_ref_model;

    // L2 memory, by line; lines never written hold a pattern of their address
    bit [511:0] memory [line_t];

    store_t pending [$];
    int unsigned stores_committed;
    int unsigned stores_performed;
    store_t last_sent;
    bit last_sent_valid;

    remote_t remote [line_t];
    write_t recent [$];
    absent_write_t absent_writes [$];

    // Lines that may be present or have a miss open, from the miss request until an invalidation's
    // acknowledgement or a core reset. A notice leaves the line here, because the victim stays valid
    // until the install's first write, which the ports do not show.
    bit held [line_t];
    longint absent_from [line_t];
    longint core_reset_at;

    // Directory view of the L2: lines this cache may hold
    bit sharer [line_t];
    bit invalidated_sharer [line_t];
    bit exclusive_now [line_t];
    bit exclusive_ever [line_t];
    bit evicted [line_t];

    fill_error_t fill_errors [$];
    bit fill_errors_allowed;

    // CSR state
    bit [3:0] way_disable;
    bit inject_armed;
    bit [1:0] inject_kind;
    bit inject_copy;
    bit [5:0] inject_bit;
    bit [15:0] counter_floor [1:5];
    bit counter_possible [1:5];
    bit counts_exact [1:5];
    event_t events [$];
    longint counter_cleared [1:5];
    bit log_possible [1:5];
    longint log_cleared;
    longint first_certain;
    bit log_seen_valid;
    bit [5:0] log_seen;

    // A mask written during a sweep is held whole until the sweep ends, so the effective mask is always
    // within a mask that software wrote since STATUS last read as idle. Bit m stands for mask m.
    bit [15:0] masks_written;

    // A write that disables a way that was not in effect must show its sweep in the next STATUS read
    bit [3:0] idle_mask;
    bit idle_mask_known;
    bit [3:0] sweep_expected;
    longint sweep_written;

    function new();
      masks_written = 0;
      csr_reset();
    endfunction

    // Memory image

    function bit [511:0] pattern(line_t line);
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = mix64({19'b0, line, i[2:0]});
      return value;
    endfunction

    function bit [511:0] read_line(line_t line);
      if (memory.exists(line))
        return memory[line];
      return pattern(line);
    endfunction

    function bit [7:0] read_byte(addr_t addr);
      bit [511:0] value = read_line(addr[47:6]);
      return value[8*addr[5:0] +: 8];
    endfunction

    function void restart();
      memory.delete();
      pending.delete();
      remote.delete();
      sharer.delete();
      invalidated_sharer.delete();
      exclusive_now.delete();
      exclusive_ever.delete();
      evicted.delete();
      fill_errors.delete();
      recent.delete();
      absent_writes.delete();
      held.delete();
      absent_from.delete();
      last_sent_valid = 0;
    endfunction

    // A load may also see any write made between its request and its result
    function void remember(longint cycle, dword_t dw, bit [7:0] mask, bit [63:0] data);
      write_t write;
      write.cycle = cycle;
      write.dw = dw;
      write.mask = mask;
      write.data = data;
      recent.push_back(write);
    endfunction

    function void forget_before(longint cycle);
      while (recent.size() > 0 && recent[0].cycle < cycle)
        void'(recent.pop_front());
      while (absent_writes.size() > 0 && absent_writes[0].cycle < cycle)
        void'(absent_writes.pop_front());
    endfunction

    // Stores from the core

    function void commit_store(longint cycle, addr_t addr, bit [1:0] size, bit [63:0] data);
      store_t store;
      int bytes = 1 << size;
      store.dw = addr[47:3];
      store.mask = 8'((1 << bytes) - 1) << addr[2:0];
      store.data = data << (8 * addr[2:0]);
      store.accepted = cycle;
      store.number = stores_committed;
      stores_committed++;
      pending.push_back(store);
      remember(cycle, store.dw, store.mask, store.data);
    endfunction

    // An L2 store must be a run of consecutive committed stores to one doubleword, merged
    function string perform_store(longint cycle, dword_t dw, bit [7:0] mask, bit [63:0] data);
      bit [7:0] merged_mask;
      bit [63:0] merged_data;
      int taken;
      taken = -1;
      forever begin
        if (pending.size() == 0)
          return $sformatf("store to the L2 at %h mask %h with no committed store left", {dw, 3'b0}, mask);
        merged_mask = 0;
        merged_data = 0;
        for (int k = 0; k < pending.size() && pending[k].dw == dw; k++) begin
          merged_mask |= pending[k].mask;
          merged_data = (merged_data & ~lanes_of(pending[k].mask)) | (pending[k].data & lanes_of(pending[k].mask));
          if (merged_mask == mask && (merged_data & lanes_of(mask)) == (data & lanes_of(mask))) begin
            taken = k;
            break;
          end
        end
        if (taken >= 0)
          break;
        // A repeat of bytes just sent may have been merged into that store
        if (last_sent_valid && pending[0].dw == last_sent.dw && (pending[0].mask & ~last_sent.mask) == 0 &&
            (pending[0].data & lanes_of(pending[0].mask)) == (last_sent.data & lanes_of(pending[0].mask))) begin
          void'(pending.pop_front());
          stores_performed++;
          continue;
        end
        return $sformatf("store to the L2 at %h mask %h data %h is no merge of the oldest committed stores (oldest %h mask %h data %h)",
                         {dw, 3'b0}, mask, data, {pending[0].dw, 3'b0}, pending[0].mask, pending[0].data);
      end
      for (int k = 0; k <= taken; k++) begin
        void'(pending.pop_front());
        stores_performed++;
      end
      last_sent.dw = dw;
      last_sent.mask = mask;
      last_sent.data = data;
      last_sent_valid = 1;
      write_memory(dw, mask, data, 0, cycle);
      return "";
    endfunction

    function void write_memory(dword_t dw, bit [7:0] mask, bit [63:0] data, bit other_agent, longint cycle);
      line_t line = dw[44:3];
      bit [511:0] value = read_line(line);
      int base = 8 * dw[2:0];
      bit held = remote.exists(line);
      remote_t record;

      // Whole-struct updates, because member writes that create an element lose fields in Verilator
      if (held)
        record = remote[line];
      if (other_agent && (!held || (record.acknowledged >= 0 && record.acknowledged < cycle))) begin
        record.mask = 0;
        record.old = 0;
        record.written = cycle;
        record.acknowledged = -1;
        held = 1;
      end
      for (int i = 0; i < 8; i++) begin
        if (mask[i]) begin
          int index = base + i;
          if (other_agent && !record.mask[index]) begin
            record.mask[index] = 1;
            record.old[8*index +: 8] = value[8*index +: 8];
          end else if (!other_agent) begin
            record.mask[index] = 0;
          end
          value[8*index +: 8] = data[8*i +: 8];
        end
      end
      if (held)
        remote[line] = record;
      memory[line] = value;
    endfunction

    // Another agent's write; the old bytes stay visible until the invalidation is acknowledged.
    // Without a sharer there is no invalidation. A line that this cache never gave up by a notice cannot be
    // present, and the fill of every later miss holds the write, so the old bytes go at once. After a notice
    // we allow the cache a few cycles to finish the eviction.
    int eviction_grace = 32;

    function void remote_write(longint cycle, addr_t addr, bit [1:0] size, bit [63:0] data);
      int bytes = 1 << size;
      bit [7:0] mask = 8'((1 << bytes) - 1) << addr[2:0];
      if (!held.exists(addr[47:6]))
        note_absent_write(cycle, addr[47:3], mask, data << (8 * addr[2:0]));
      write_memory(addr[47:3], mask, data << (8 * addr[2:0]), 1, cycle);
      remember(cycle, addr[47:3], mask, data << (8 * addr[2:0]));
      if (!sharer.exists(addr[47:6]))
        acknowledge(evicted.exists(addr[47:6]) ? cycle + eviction_grace : cycle, addr[47:6]);
    endfunction

    function void note_absent_write(longint cycle, dword_t dw, bit [7:0] mask, bit [63:0] data);
      absent_write_t write;
      write.cycle = cycle;
      write.absent_from = absent_from.exists(dw[44:3]) ? absent_from[dw[44:3]] : core_reset_at;
      write.dw = dw;
      write.mask = mask;
      write.allowed = '0;
      for (int i = 0; i < 8; i++) begin
        if (!mask[i])
          continue;
        write.allowed[i][data[8*i +: 8]] = 1;
        foreach (pending[k])
          if (pending[k].dw == dw && pending[k].mask[i])
            write.allowed[i][pending[k].data[8*i +: 8]] = 1;
      end
      absent_writes.push_back(write);
    endfunction

    function bit remote_open(line_t line, longint cycle);
      return remote.exists(line) && (remote[line].acknowledged < 0 || remote[line].acknowledged >= cycle);
    endfunction

    function void acknowledge(longint cycle, line_t line);
      remote_t record;
      if (remote.exists(line)) begin
        record = remote[line];
        if (record.acknowledged < 0) begin
          record.acknowledged = cycle;
          remote[line] = record;
        end
      end
    endfunction

    // A notice for a victim chosen before the invalidation can still follow it
    function void invalidated(longint cycle, line_t line);
      acknowledge(cycle, line);
      held.delete(line);
      absent_from[line] = cycle;
      if (sharer.exists(line))
        invalidated_sharer[line] = 1;
      sharer.delete(line);
    endfunction

    // Loads

    function bit [255:0] l2_values(addr_t addr, longint cycle);
      line_t line = addr[47:6];
      int index = int'(addr[5:0]);
      bit [255:0] allowed = 0;
      allowed[read_byte(addr)] = 1;
      if (remote.exists(line)) begin
        if (remote[line].acknowledged >= 0 && remote[line].acknowledged < cycle)
          remote.delete(line);
        else if (remote[line].mask[index])
          allowed[remote[line].old[8*index +: 8]] = 1;
      end
      return allowed;
    endfunction

    function load_t expect_load(longint cycle, bit pipe, bit [5:0] id, addr_t addr, bit [1:0] size, bit sign);
      load_t load;
      load.pipe = pipe;
      load.id = id;
      load.addr = addr;
      load.size = size;
      load.sign = sign;
      load.accepted = cycle;
      load.allowed = '0;
      for (int i = 0; i < (1 << size); i++) begin
        addr_t byte_addr = addr + addr_t'(i);
        bit settled = 0;
        for (int k = pending.size() - 1; k >= 0 && !settled; k--) begin
          if (pending[k].dw == byte_addr[47:3] && pending[k].mask[byte_addr[2:0]]) begin
            bit [7:0] value = pending[k].data[8*byte_addr[2:0] +: 8];
            if (pending[k].accepted < cycle) begin
              load.allowed[i][value] = 1;
              settled = 1;
            end
          end
        end
        if (!settled)
          load.allowed[i] |= l2_values(byte_addr, cycle);
      end
      return load;
    endfunction

    function bit error_allowed(load_t load, longint cycle);
      foreach (fill_errors[k])
        if (fill_errors[k].line == load.addr[47:6] && fill_errors[k].closed >= load.accepted && fill_errors[k].closed <= cycle)
          return 1;
      return 0;
    endfunction

    // unhurried: the result came at the bare hit latency, so the load neither missed nor replayed and sees
    // exactly the stores committed before its request
    function string check_load(load_t load, longint cycle, bit [63:0] data, bit error, bit unhurried = 0);
      int bytes = 1 << load.size;
      bit top;
      foreach (recent[k]) begin
        if (recent[k].cycle >= load.accepted && recent[k].cycle < cycle && !unhurried)
          for (int i = 0; i < bytes; i++) begin
            addr_t byte_addr = load.addr + addr_t'(i);
            if (recent[k].dw == byte_addr[47:3] && recent[k].mask[byte_addr[2:0]])
              load.allowed[i][recent[k].data[8*byte_addr[2:0] +: 8]] = 1;
          end
      end
      if (!error)
        foreach (absent_writes[k]) begin
          string problem = check_absent_write(absent_writes[k], load, cycle, data);
          if (problem != "")
            return problem;
        end
      if (error) begin
        if (!error_allowed(load, cycle))
          return $sformatf("load %h size %0d returned an error bit with no fill error on its line", load.addr, bytes);
        return "";
      end
      for (int i = 0; i < bytes; i++)
        if (!load.allowed[i][data[8*i +: 8]])
          return $sformatf("load %h size %0d accepted in cycle %0d returned %h, byte %0d should be %s",
                           load.addr, bytes, load.accepted, data, i, describe(load.allowed[i]));
      top = data[8*bytes-1] & load.sign;
      for (int i = bytes; i < 8; i++)
        if (data[8*i +: 8] != {8{top}})
          return $sformatf("load %h size %0d signed %0d returned %h, bad extension", load.addr, bytes, load.sign, data);
      return "";
    endfunction

    // A load requested while the line was absent, before a write that found it so, is served by a later
    // miss or waits for one, so its bytes hold the write or anything newer
    function string check_absent_write(absent_write_t write, load_t load, longint cycle, bit [63:0] data);
      if (load.accepted <= write.absent_from || load.accepted > write.cycle || write.cycle >= cycle)
        return "";
      for (int i = 0; i < (1 << load.size); i++) begin
        addr_t byte_addr = load.addr + addr_t'(i);
        bit [255:0] allowed;
        if (write.dw != byte_addr[47:3] || !write.mask[byte_addr[2:0]])
          continue;
        allowed = write.allowed[byte_addr[2:0]];
        foreach (recent[k])
          if (recent[k].cycle >= write.cycle && recent[k].cycle < cycle && recent[k].dw == write.dw &&
              recent[k].mask[byte_addr[2:0]])
            allowed[recent[k].data[8*byte_addr[2:0] +: 8]] = 1;
        if (!allowed[data[8*i +: 8]])
          return $sformatf("load %h size %0d accepted in cycle %0d returned %h, byte %0d should be %s, because line %h was absent with no miss open when another agent wrote it in cycle %0d",
                           load.addr, 1 << load.size, load.accepted, data, i, describe(allowed), {write.dw[44:3], 6'b0},
                           write.cycle);
      end
      return "";
    endfunction

    function string describe(bit [255:0] allowed);
      string text = "";
      for (int v = 0; v < 256; v++)
        if (allowed[v])
          text = {text, text == "" ? "" : " or ", $sformatf("%h", v[7:0])};
      return text;
    endfunction

    // L2 side

    function void miss_accepted(line_t line);
      sharer[line] = 1;
      held[line] = 1;
      invalidated_sharer.delete(line);
    endfunction

    function void fill_closed(longint cycle, line_t line, bit error, bit exclusive);
      if (error) begin
        fill_error_t entry;
        entry.line = line;
        entry.closed = cycle;
        fill_errors.push_back(entry);
        while (fill_errors.size() > 64)
          void'(fill_errors.pop_front());
      end else if (exclusive) begin
        exclusive_now[line] = 1;
        exclusive_ever[line] = 1;
      end else begin
        exclusive_now.delete(line);
      end
    endfunction

    function string eviction(line_t line);
      evicted[line] = 1;
      if (invalidated_sharer.exists(line) && !sharer.exists(line)) begin
        invalidated_sharer.delete(line);
        return "";
      end
      if (!sharer.exists(line))
        return $sformatf("eviction notice for line %h, which this cache cannot hold", {line, 6'b0});
      sharer.delete(line);
      return "";
    endfunction

    // all_hits: every store of the run finds its line present
    function string check_store_hint(dword_t dw, bit exclusive, bit all_hits);
      line_t line = dw[44:3];
      if (exclusive && !exclusive_ever.exists(line))
        return $sformatf("store to the L2 at %h marked exclusive, but its line was never granted exclusive", {dw, 3'b0});
      if (all_hits && exclusive != exclusive_now.exists(line))
        return $sformatf("store to the L2 at %h has exclusive hint %0d, its line was filled %s", {dw, 3'b0}, exclusive,
                         exclusive_now.exists(line) ? "exclusive" : "read-only");
      return "";
    endfunction

    // A core reset loses every store not yet accepted by the L2, and every line and fill entry
    function void core_reset(longint cycle = 0);
      core_reset_at = cycle;
      held.delete();
      absent_from.delete();
      sweep_expected = 0;
      idle_mask_known = 0;
      stores_performed += pending.size();
      pending.delete();
      last_sent_valid = 0;
      exclusive_now.delete();
      exclusive_ever.delete();
    endfunction

    // CSR block

    // The effective mask follows a CSR reset only when any running sweep ends
    function void csr_reset(longint cycle = 0);
      way_disable = 0;
      masks_written[0] = 1;
      inject_armed = 0;
      inject_kind = 0;
      inject_copy = 0;
      inject_bit = 0;
      for (int k = 1; k <= 5; k++) begin
        counter_floor[k] = 0;
        counter_possible[k] = 0;
        counts_exact[k] = k >= KIND_FILL_ERROR;
        counter_cleared[k] = cycle;
        log_possible[k] = 0;
      end
      events.delete();
      log_cleared = cycle;
      first_certain = -1;
      log_seen_valid = 0;
      idle_mask_known = 0;
      sweep_expected = 0;
    endfunction

    // The bench says which events may have happened, and which surely did
    function void event_possible(int kind);
      counter_possible[kind] = 1;
      log_possible[kind] = 1;
    endfunction

    function void event_taken(int kind, longint cycle, bit certain = 1);
      event_t happened;
      happened.kind = kind;
      happened.cycle = cycle;
      happened.certain = certain;
      event_possible(kind);
      events.push_back(happened);
      if (certain && first_certain < 0 && cycle > log_cleared + 8)
        first_certain = cycle;
    endfunction

    // Bursts of events in one cycle are merged, so counts become lower bounds
    function void mark_inexact(int kind);
      counts_exact[kind] = 0;
    endfunction

    function void clear_counter(int kind, longint cycle);
      event_t kept [$];
      counter_possible[kind] = 0;
      foreach (events[k])
        if (events[k].kind != kind || events[k].cycle >= cycle - 8) begin
          kept.push_back(events[k]);
          if (events[k].kind == kind)
            counter_possible[kind] = 1;
        end
      events = kept;
      counter_cleared[kind] = cycle;
      counter_floor[kind] = 0;
    endfunction

    function string check_counter(bit [11:0] addr, int kind, bit [31:0] data, longint cycle);
      int surely = 0;
      int at_most = 0;
      foreach (events[k]) begin
        if (events[k].kind != kind)
          continue;
        at_most++;
        if (events[k].certain && events[k].cycle > counter_cleared[kind] + 8 && events[k].cycle <= cycle - 16)
          surely++;
      end
      if (surely > 16'hFFFF)
        surely = 16'hFFFF;
      if (data[31:16] != 0)
        return $sformatf("counter %h reads %h, reserved bits set", addr, data);
      if (!counter_possible[kind] && data != 0)
        return $sformatf("counter %h reads %0d with no such event since its clear", addr, data);
      if (data[15:0] < counter_floor[kind])
        return $sformatf("counter %h fell from %0d to %0d", addr, counter_floor[kind], data);
      if (int'(data[15:0]) < surely)
        return $sformatf("counter %h reads %0d, at least %0d events happened", addr, data, surely);
      if (counts_exact[kind] && int'(data[15:0]) > at_most)
        return $sformatf("counter %h reads %0d, at most %0d events happened", addr, data, at_most);
      counter_floor[kind] = data[15:0];
      return "";
    endfunction

    function bit [1:0] write_response(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      bit [31:0] inject = {18'b0, inject_bit, 4'b0, inject_copy, inject_kind, inject_armed};
      case ({addr[11:2], 2'b00})
        CSR_WAY_DISABLE:
          return ((way_disable & ~lanes[3:0]) | (data[3:0] & lanes[3:0])) == 4'hF ? RESP_SLVERR : RESP_OKAY;
        CSR_ERR_INJECT: begin
          inject = (inject & ~lanes) | (data & lanes);
          if (inject[0] && inject[2:1] == 0)
            return RESP_SLVERR;
          if (inject[0] && inject[2:1] != 3 && inject[13:8] > 38)
            return RESP_SLVERR;
          return RESP_OKAY;
        end
        CSR_STATUS, CSR_ERR_LOG, CSR_ERR_ADDR_LO, CSR_ERR_ADDR_HI, CSR_CNT_CORRECTED, CSR_CNT_UNCORRECTED,
        CSR_CNT_TAG_PARITY, CSR_CNT_FILL_ERROR, CSR_CNT_FILL_DROP:
          return RESP_OKAY;
        default:
          return RESP_SLVERR;
      endcase
    endfunction

    function string csr_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, bit [1:0] response, longint cycle);
      bit [31:0] lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      bit [1:0] expected = write_response(addr, data, strobe);
      bit [11:0] offset = {addr[11:2], 2'b00};
      if (response != expected)
        return $sformatf("CSR write %h data %h strobe %b gave response %0d, expected %0d", addr, data, strobe, response, expected);
      if (expected != RESP_OKAY)
        return "";
      case (offset)
        CSR_WAY_DISABLE: begin
          bit [3:0] requested = (way_disable & ~lanes[3:0]) | (data[3:0] & lanes[3:0]);
          if (idle_mask_known)
            sweep_expected = requested & ~way_disable & ~idle_mask;
          sweep_written = cycle;
          idle_mask_known = 0;
          way_disable = requested;
          masks_written[requested] = 1;
        end
        CSR_ERR_INJECT: begin
          bit [31:0] value = {18'b0, inject_bit, 4'b0, inject_copy, inject_kind, inject_armed};
          value = (value & ~lanes) | (data & lanes);
          inject_armed = value[0];
          inject_kind = value[2:1];
          inject_copy = value[3];
          inject_bit = value[13:8];
        end
        CSR_ERR_LOG:
          if (strobe[0] && data[0]) begin
            log_seen_valid = 0;
            log_cleared = cycle;
            first_certain = -1;
            for (int k = 1; k <= 5; k++)
              log_possible[k] = 0;
            foreach (events[k])
              if (events[k].cycle >= cycle - 8)
                log_possible[events[k].kind] = 1;
          end
        CSR_CNT_CORRECTED, CSR_CNT_UNCORRECTED, CSR_CNT_TAG_PARITY, CSR_CNT_FILL_ERROR, CSR_CNT_FILL_DROP:
          if (strobe != 0)
            clear_counter(int'(offset - CSR_CNT_CORRECTED) / 4 + 1, cycle);
        default: ;
      endcase
      return "";
    endfunction

    // settled: no way-disable change or core reset can still be on its way to STATUS
    function string csr_read(bit [11:0] addr, bit [31:0] data, bit [1:0] response, bit settled, bit core_running, longint cycle);
      bit [11:0] offset = {addr[11:2], 2'b00};
      if (offset > CSR_CNT_FILL_DROP) begin
        if (response != RESP_SLVERR || data != 0)
          return $sformatf("CSR read of unmapped %h gave response %0d data %h, expected SLVERR and 0", addr, response, data);
        return "";
      end
      if (response != RESP_OKAY)
        return $sformatf("CSR read %h gave response %0d", addr, response);
      case (offset)
        CSR_WAY_DISABLE:
          if (data != {28'b0, way_disable})
            return $sformatf("WAY_DISABLE reads %h, expected %h", data, way_disable);
        CSR_STATUS: begin
          bit covered = 0;
          if (data[31:6] != 0)
            return $sformatf("STATUS reads %h, reserved bits set", data);
          for (int mask = 0; mask < 16; mask++)
            if (masks_written[mask] && (data[3:0] & ~mask[3:0]) == 0)
              covered = 1;
          if (!covered)
            return $sformatf("STATUS reads %h, an effective mask outside every mask written since the last idle read (%b)",
                             data, masks_written);
          if (settled && !data[4] && !data[5] && data[3:0] != way_disable)
            return $sformatf("STATUS reads %h with no sweep running, the effective mask should be %h", data, way_disable);
          if (settled && core_running && data[5])
            return $sformatf("STATUS reads %h, core reset shown while the core runs", data);
          if (settled && !core_running && !data[5])
            return $sformatf("STATUS reads %h, core reset not shown during the reset or its sweep", data);
          // A sweep passes 128 sets, so it is still running in a read taken soon after the write
          if (sweep_expected != 0 && core_running && cycle - sweep_written < 120 &&
              (!data[4] || (data[3:0] & sweep_expected) == 0))
            return $sformatf("STATUS reads %h after a write that disables ways %b, but shows no sweep of them", data, sweep_expected);
          sweep_expected = 0;
          if (settled && core_running && !data[4] && !data[5]) begin
            idle_mask = data[3:0];
            idle_mask_known = 1;
            masks_written = 16'b1 << data[3:0];
          end
        end
        CSR_ERR_INJECT: begin
          if (data[31:14] != 0 || data[7:4] != 0)
            return $sformatf("ERR_INJECT reads %h, reserved bits set", data);
          if (data[13:1] != {inject_bit, 4'b0, inject_copy, inject_kind})
            return $sformatf("ERR_INJECT reads %h, expected fields %h", data, {inject_bit, 4'b0, inject_copy, inject_kind, 1'b0});
          if (data[0] && !inject_armed)
            return $sformatf("ERR_INJECT reads %h, armed without a write", data);
          inject_armed = data[0];
        end
        CSR_ERR_LOG: begin
          if (data[31:8] != 0)
            return $sformatf("ERR_LOG reads %h, reserved bits set", data);
          if (data[0]) begin
            if (data[3:1] < 1 || data[3:1] > 5 || !log_possible[data[3:1]])
              return $sformatf("ERR_LOG reads %h, kind %0d cannot have happened since the log was cleared", data, data[3:1]);
            if (log_seen_valid && data[6:1] != log_seen)
              return $sformatf("ERR_LOG reads %h, the first event changed from %h", data, {log_seen, 1'b1});
            if (data[3:1] >= 4 && data[6:4] != 0)
              return $sformatf("ERR_LOG reads %h, copy and way must be 0 for a fill event", data);
            log_seen_valid = 1;
            log_seen = data[6:1];
          end else begin
            if (log_seen_valid)
              return $sformatf("ERR_LOG reads %h, valid fell without a clear", data);
            if (first_certain >= 0 && first_certain <= cycle - 16)
              return $sformatf("ERR_LOG reads %h, but an event was certain in cycle %0d", data, first_certain);
            if (data != 0)
              return $sformatf("ERR_LOG reads %h, fields set while not valid", data);
          end
        end
        CSR_ERR_ADDR_LO: ;
        CSR_ERR_ADDR_HI:
          if (data[31:16] != 0)
            return $sformatf("ERR_ADDR_HI reads %h, reserved bits set", data);
        default:
          return check_counter(addr, int'(offset - CSR_CNT_CORRECTED) / 4 + 1, data, cycle);
      endcase
      return "";
    endfunction

  endclass

endpackage
