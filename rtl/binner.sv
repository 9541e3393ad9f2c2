// Map SRAM writer of one plane, through a write-through merge cache.
// The cache keeps the last 16 words written in the current event, so a hit
// to a cached word or to a word whose level-1 bit is still clear is one SRAM
// write. A hit to a word that was written in this event and has left the
// cache is a read-modify-write: the read data is ORed into the write data at
// the port pins, and the plane takes no word in the write cycle.
module binner
  import road_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  hit_x,
  input  logic [5:0]  hit_y,
  input  logic        hit_take,
  input  logic        event_close,
  input  logic        buffer,
  output logic [7:0]  lookup_index,
  input  logic        level1_occupied,
  output logic        busy,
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
  logic [ENTRIES-1:0][7:0]               entry_index;
  logic [ENTRIES-1:0][MAP_WORD_BITS-1:0] entry_bits;
  logic [3:0]                            fill_pointer;

  logic [7:0]               index;
  logic [MAP_WORD_BITS-1:0] new_bits;
  logic [ENTRIES-1:0]       match;
  logic                     cached;
  logic [MAP_WORD_BITS-1:0] cached_bits;
  logic [MAP_WORD_BITS-1:0] merged_bits;
  logic                     fresh;
  logic                     evicted;

  logic                     merge_read;
  logic [MAP_WORD_BITS-1:0] write_bits;

  // cache lookup
  assign index = level1_index(hit_x[5:2], hit_y[5:2]);
  assign new_bits = map_word_bits(hit_x[1:0], hit_y[1:0]);
  assign lookup_index = index;

  always_comb begin
    cached_bits = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] & (entry_index[i] == index);
      if (match[i]) begin
        cached_bits = cached_bits | entry_bits[i];
      end
    end
  end

  assign cached = |match;
  assign merged_bits = cached_bits | new_bits;
  assign fresh = ~cached & ~level1_occupied;
  assign evicted = ~cached & level1_occupied;

  // cache control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      fill_pointer <= '0;
    end else if (event_close) begin
      entry_valid <= '0;
      fill_pointer <= '0;
    end else if (hit_take && fresh) begin
      entry_valid[fill_pointer] <= 1'b1;
      fill_pointer <= fill_pointer + 4'd1;
    end
  end

  // Cache data. A matching entry merges the new bits into its own, which
  // equals merged_bits because at most one entry matches, and keeps the
  // 16-entry select out of the update.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (hit_take && match[i]) begin
        entry_bits[i] <= entry_bits[i] | new_bits;
      end
    end
    if (hit_take && fresh) begin
      entry_index[fill_pointer] <= index;
      entry_bits[fill_pointer] <= new_bits;
    end
  end

  // port 0 and map updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      p0_en <= 1'b0;
      p0_we <= 1'b0;
      merge_read <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      busy <= hit_take & evicted;
      p0_en <= hit_take | busy;
      p0_we <= (hit_take & ~evicted) | busy;
      merge_read <= busy;
      set_valid <= hit_take;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_take) begin
      p0_addr <= {buffer, index};
      write_bits <= merged_bits;
      set_buffer <= buffer;
      set_index <= index;
    end
  end

  // The merge of a read-modify-write runs from the read data pins straight
  // to the write data pins, so the read and the write take two port cycles.
  assign p0_wdata = {12'd0, write_bits | (merge_read ? p0_rdata[MAP_WORD_BITS-1:0] : '0)};

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(match & entry_valid));
  assert property (@(posedge clk) disable iff (!rst_n) busy |-> !hit_take && !event_close);
  assert property (@(posedge clk) disable iff (!rst_n) !(hit_take && event_close));
  assert property (@(posedge clk) disable iff (!rst_n) merge_read |-> p0_en && p0_we);
  assert property (@(posedge clk) disable iff (!rst_n) merge_read |-> p0_rdata[31:MAP_WORD_BITS] == '0);

endmodule
