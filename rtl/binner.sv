// Map SRAM writer of one plane, through a write-back merge cache.
// A hit sets the map flops at once and merges into one of 16 cache entries,
// which hold the event's words until port 0 may write the event's SRAM half.
// Dirty entries then drain one a cycle beside further hits. A word that had
// left the cache takes an entry marked for merge, and its drain is a
// read-modify-write of two port cycles. The plane's event is closed in SRAM
// once the cache is clean, and only then does the plane take its next event.
module binner
  import road_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  hit_x,
  input  logic [5:0]  hit_y,
  input  logic        hit_end,
  input  logic        hit_take,
  input  logic        event_close,
  input  logic        buffer,
  output logic [7:0]  lookup_index,
  input  logic        level1_occupied,
  output logic        ready,
  output logic        close_ready,
  input  logic [1:0]  half_free,
  output logic        close_valid,
  output logic        close_buffer,
  output logic        set_valid,
  output logic        set_buffer,
  output logic [7:0]  set_index,
  output logic        p0_en,
  output logic        p0_we,
  output logic [8:0]  p0_addr,
  output logic [31:0] p0_wdata,
  input  logic [31:0] p0_rdata
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]                    entry_valid;
  logic [ENTRIES-1:0]                    entry_dirty;
  logic [ENTRIES-1:0]                    entry_merge;
  logic [ENTRIES-1:0]                    entry_buffer;
  logic [ENTRIES-1:0]                    entry_old;
  logic [ENTRIES-1:0]                    drain_buffer_bits;
  logic                                  drain_buffer;
  logic [ENTRIES-1:0][7:0]               entry_index;
  logic [ENTRIES-1:0][MAP_WORD_BITS-1:0] entry_bits;

  logic                     closing;
  logic                     cache_buffer;

  // Local copy of the plane's buffer, which the buffer control keeps across
  // the chip, so that the cache compare starts at a flop beside it
  logic                     plane_buffer;

  // drain pick per buffer
  logic [1:0][ENTRIES-1:0]  buffer_dirty;
  logic [1:0][ENTRIES-1:0]  buffer_lowest;
  logic                     prefer;
  logic                     take_prefer;
  logic                     take_other;

  logic [7:0]               index;
  logic [MAP_WORD_BITS-1:0] new_bits;
  logic [ENTRIES-1:0]       match;
  logic                     cached;
  logic                     allocate;
  logic [ENTRIES-1:0]       candidates;
  logic [ENTRIES-1:0]       victim;
  logic                     room;

  logic                     drain;
  logic [ENTRIES-1:0]       drain_select;
  logic [7:0]               drain_index;
  logic [MAP_WORD_BITS-1:0] drain_bits;
  logic                     drain_merge;
  logic                     clean;

  logic                     busy;
  logic                     merge_read;
  logic [MAP_WORD_BITS-1:0] write_bits;

  // cache lookup
  assign index = level1_index(hit_x[5:2], hit_y[5:2]);
  assign new_bits = map_word_bits(hit_x[1:0], hit_y[1:0]);
  assign lookup_index = index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] & (entry_buffer[i] == plane_buffer) & (entry_index[i] == index);
      entry_old[i] = closing & (entry_buffer[i] == cache_buffer);
      buffer_dirty[0][i] = entry_dirty[i] & ~entry_buffer[i];
      buffer_dirty[1][i] = entry_dirty[i] & entry_buffer[i];
    end
  end

  assign cached = |match;
  assign allocate = hit_take & ~cached;

  // New words take an empty entry first, else a clean one, so words stay
  // cached and later hits to them need no read-modify-write.
  assign candidates = (&entry_valid) ? ~entry_dirty : ~entry_valid;
  assign victim = candidates & ~(candidates - 1'b1);
  assign room = |candidates;

  // An end-of-event word needs no entry, so a full cache never holds back
  // the seed search of the event. A hit to a cached word also waits while no
  // entry is free, since the ready term is kept to flops: with the tag
  // compare in it, the hit ports of all planes met in one path.
  assign ready = hit_end | room;
  assign close_ready = ~closing;

  // Drain pick: the lowest dirty entry, the closing event's first. The
  // entries of one buffer all belong to one event, so the pick is made per
  // buffer from flops, and the half-free bits, which arrive late from the
  // level-3 release, only choose between the two.
  assign buffer_lowest[0] = buffer_dirty[0] & ~(buffer_dirty[0] - 1'b1);
  assign buffer_lowest[1] = buffer_dirty[1] & ~(buffer_dirty[1] - 1'b1);
  assign prefer = closing ? cache_buffer : plane_buffer;
  assign take_prefer = (|buffer_dirty[prefer]) & half_free[prefer];
  assign take_other = (|buffer_dirty[~prefer]) & half_free[~prefer];
  assign drain = (take_prefer | take_other) & ~busy;
  assign drain_select = take_prefer ? buffer_lowest[prefer] : take_other ? buffer_lowest[~prefer] : '0;

  always_comb begin
    drain_index = '0;
    drain_bits = '0;
    drain_merge = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_select[i]) begin
        drain_index = drain_index | entry_index[i];
        drain_bits = drain_bits | entry_bits[i];
        drain_merge = drain_merge | entry_merge[i];
        drain_buffer_bits[i] = entry_buffer[i];
      end else begin
        drain_buffer_bits[i] = 1'b0;
      end
    end
  end

  // A read-modify-write writes in the cycle after busy, so the half is
  // closed only after that write.
  assign drain_buffer = |drain_buffer_bits;
  assign clean = ~(|(entry_dirty & entry_old)) & ~busy & ~merge_read;
  assign close_valid = closing & clean & half_free[cache_buffer];
  assign close_buffer = cache_buffer;

  // event state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      cache_buffer <= 1'b0;
      plane_buffer <= 1'b0;
    end else begin
      if (event_close) begin
        cache_buffer <= plane_buffer;
        plane_buffer <= ~plane_buffer;
      end
      if (event_close) begin
        closing <= 1'b1;
      end else if (close_valid) begin
        closing <= 1'b0;
      end
    end
  end

  // Cache control. A hit to an entry in the cycle it drains leaves it dirty,
  // so the new bits go out with the next drain of the entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (close_valid && entry_old[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (hit_take && match[i]) begin
          entry_dirty[i] <= 1'b1;
        end else if (drain && drain_select[i]) begin
          entry_dirty[i] <= 1'b0;
        end
        if (allocate && victim[i]) begin
          entry_valid[i] <= 1'b1;
          entry_dirty[i] <= 1'b1;
        end
      end
    end
  end

  // Cache data, one clock gate for each four entries: an entry's word, index
  // and flags load only in a cycle in which a hit merges into it or
  // allocates it.
  for (genvar g = 0; g < ENTRIES / 4; g++) begin : g_group
    logic load;
    logic group_clk;

    assign load = (hit_take & (|match[4*g +: 4])) | (allocate & (|victim[4*g +: 4]));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_entry
      localparam int I = 4 * g + k;
      logic [7:0]               index_q;
      logic [MAP_WORD_BITS-1:0] bits_q;
      logic                     merge_q;
      logic                     buffer_q;

      always_ff @(posedge group_clk) begin
        if (hit_take && match[I]) begin
          bits_q <= bits_q | new_bits;
        end
        if (allocate && victim[I]) begin
          index_q <= index;
          bits_q <= new_bits;
          merge_q <= level1_occupied;
          buffer_q <= plane_buffer;
        end
      end

      assign entry_index[I] = index_q;
      assign entry_bits[I] = bits_q;
      assign entry_merge[I] = merge_q;
      assign entry_buffer[I] = buffer_q;
    end
  end

  // port 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      p0_en <= 1'b0;
      p0_we <= 1'b0;
      merge_read <= 1'b0;
    end else begin
      busy <= drain & drain_merge;
      p0_en <= drain | busy;
      p0_we <= (drain & ~drain_merge) | busy;
      merge_read <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      p0_addr <= {drain_buffer, drain_index};
      write_bits <= drain_bits;
    end
  end

  // The merge of a read-modify-write runs from the read data pins straight
  // to the write data pins, so the read and the write take two port cycles.
  assign p0_wdata = {12'd0, write_bits | (merge_read ? p0_rdata[MAP_WORD_BITS-1:0] : '0)};

  // map flop updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= hit_take;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_take) begin
      set_buffer <= plane_buffer;
      set_index <= index;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(match));
  assert property (@(posedge clk) disable iff (!rst_n) !(hit_take && event_close));
  assert property (@(posedge clk) disable iff (!rst_n) (hit_take || event_close) |-> ready);
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> room);
  assert property (@(posedge clk) disable iff (!rst_n) (entry_dirty & ~entry_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) busy |-> !drain);
  assert property (@(posedge clk) disable iff (!rst_n) merge_read |-> p0_en && p0_we);
  assert property (@(posedge clk) disable iff (!rst_n) merge_read |-> p0_rdata[31:MAP_WORD_BITS] == '0);

  // the drain writes only a half that is free for this plane
  assert property (@(posedge clk) disable iff (!rst_n) drain |-> half_free[drain_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) event_close |-> !closing);
  assert property (@(posedge clk) disable iff (!rst_n) closing |-> cache_buffer != plane_buffer);
  assert property (@(posedge clk) disable iff (!rst_n) plane_buffer == buffer);
  assert property (@(posedge clk) disable iff (!rst_n)
    !closing |-> (entry_valid & (entry_buffer ^ {ENTRIES{plane_buffer}})) == '0);

  // the cache is emptied only when no entry is dirty and no write is in flight
  assert property (@(posedge clk) disable iff (!rst_n) close_valid |-> (entry_dirty & entry_old) == '0 && !busy && !merge_read);
  assert property (@(posedge clk) disable iff (!rst_n) close_valid |-> !event_close);

endmodule
