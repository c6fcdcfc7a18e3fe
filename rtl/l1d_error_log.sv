// Error events of both pipes and the fill buffer, one per cycle to the CSR block

module l1d_error_log
  import l1d_pkg::*;
(
  input  logic             clk,
  input  logic             event_reset_n,

  input  logic [1:0][1:0]  pipe_words,
  input  logic [1:0][1:0]  pipe_uncorrectable,
  input  logic [1:0][3:0]  pipe_tags,
  input  logic [1:0][1:0]  pipe_way,
  input  logic [1:0][44:0] pipe_addr,

  input  logic             fill_valid,
  input  logic [2:0]       fill_kind,
  input  logic [47:0]      fill_addr,

  output logic             err_valid,
  output logic [2:0]       err_kind,
  output logic             err_copy,
  output logic [1:0]       err_way,
  output logic [47:0]      err_addr
);

  // Pending events of each source. A new burst from a source that still has events pending is merged
  // into them and keeps the older address, so very fast bursts are undercounted.
  logic [1:0][1:0]  words;
  logic [1:0][1:0]  uncorrectable;
  logic [1:0][3:0]  tags;
  logic [1:0][1:0]  way;
  logic [1:0][44:0] addr;
  logic             fill_pending;
  logic [2:0]       pending_kind;
  logic [47:0]      pending_addr;

  // One event per cycle, the fill buffer first
  logic [12:0] pending;
  logic [12:0] pick;
  logic [12:0] taken;

  assign pending = {tags[1], words[1], tags[0], words[0], fill_pending};

  always_comb begin
    pick = '0;
    for (int slot = 12; slot >= 0; slot--) begin
      if (pending[slot]) begin
        pick = 13'b1 << slot;
      end
    end
  end

  assign taken = pending & pick;

  always_ff @(posedge clk) begin
    if (!event_reset_n) begin
      words <= '0;
      tags <= '0;
      fill_pending <= 1'b0;
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        logic [5:0] left;
        left = {tags[pipe], words[pipe]} & ~taken[6*pipe+1+:6];
        if (left == '0) begin
          words[pipe] <= pipe_words[pipe];
          tags[pipe] <= pipe_tags[pipe];
        end else begin
          words[pipe] <= left[1:0] | pipe_words[pipe];
          tags[pipe] <= left[5:2] | pipe_tags[pipe];
        end
      end
      fill_pending <= fill_valid || (fill_pending && !taken[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (({tags[pipe], words[pipe]} & ~taken[6*pipe+1+:6]) == '0) begin
        uncorrectable[pipe] <= pipe_uncorrectable[pipe];
        way[pipe] <= pipe_way[pipe];
        addr[pipe] <= pipe_addr[pipe];
      end
    end
    if (fill_valid && !(fill_pending && !taken[0])) begin
      pending_kind <= fill_kind;
      pending_addr <= fill_addr;
    end
  end

  // Event register
  always_ff @(posedge clk) begin
    if (!event_reset_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= |pending;
    end
  end

  // Event table in the order of the pending vector
  logic [12:0][2:0]  table_kind;
  logic [12:0]       table_copy;
  logic [12:0][1:0]  table_way;
  logic [12:0][47:0] table_addr;

  assign table_kind[0] = pending_kind;
  assign table_copy[0] = 1'b0;
  assign table_way[0] = '0;
  assign table_addr[0] = pending_addr;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_table
    for (genvar word = 0; word < 2; word++) begin : g_word
      assign table_kind[6*pipe+1+word] = uncorrectable[pipe][word] ? ERR_UNCORRECTED : ERR_CORRECTED;
      assign table_copy[6*pipe+1+word] = 1'(pipe);
      assign table_way[6*pipe+1+word] = way[pipe];
      assign table_addr[6*pipe+1+word] = {addr[pipe], 1'(word), 2'b00};
    end
    for (genvar tag = 0; tag < 4; tag++) begin : g_tag
      assign table_kind[6*pipe+3+tag] = ERR_TAG_PARITY;
      assign table_copy[6*pipe+3+tag] = 1'(pipe);
      assign table_way[6*pipe+3+tag] = 2'(tag);
      assign table_addr[6*pipe+3+tag] = {addr[pipe][44:3], 6'b000000};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 13; slot++) begin
      if (pick[slot]) begin
        err_kind <= table_kind[slot];
        err_copy <= table_copy[slot];
        err_way <= table_way[slot];
        err_addr <= table_addr[slot];
      end
    end
  end

endmodule
