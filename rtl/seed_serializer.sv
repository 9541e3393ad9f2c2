// Seed serializer: survivor vector to the level-1 queue
//
// The survivor rows of the seed lanes are kept per bin, each group of bins on
// its own gated clock. Non-empty bins are loaded in ascending order into a
// working row, whose non-empty bytes pass in ascending order through a
// next-byte register into the current byte. One survivor is pushed per cycle
// from the current byte. The end token passes the same three stages as an
// item of its own, and every stage carries its event's buffer and tag, so the
// rows are free for the next search once the last bin of an event is loaded.
module seed_serializer
  import road_finder_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   search_start,
  input  logic                   search_buffer,
  input  logic [2:0]             search_tag,
  output logic                   search_ready,

  input  logic                   result_valid,
  input  logic [3:0]             result_group,
  input  logic                   result_last,
  input  logic [LANES-1:0][63:0] result_survivors,

  input  logic [9:0]             queue_count,
  output logic                   push,
  output logic [31:0]            push_data,
  output logic                   seed_pushed
);

  localparam int GROUPS = 16 / LANES;

  // survivor rows, gated by bin group
  logic [15:0][63:0] survivors;
  logic [15:0]       nonzero;

  generate
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                   group_clk;
      logic                   group_write;
      logic [LANES-1:0][63:0] rows;

      assign group_write = result_valid && result_group == 4'(g);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (group_write),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (group_write) begin
          rows <= result_survivors;
        end
      end

      assign survivors[LANES * g +: LANES] = rows;
    end
  endgenerate

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      nonzero[b] = |survivors[b];
    end
  end

  // scan of the newest event
  logic        busy;
  logic        scanning;
  logic        event_buffer;
  logic [2:0]  event_tag;
  logic [15:0] bins_left;

  // end token waiting for the row stage
  logic        token_pending;
  logic        token_buffer;
  logic [2:0]  token_tag;

  // row stage
  logic        row_token;
  logic        row_buffer;
  logic [2:0]  row_tag;
  logic [63:0] row;
  logic [7:0]  row_bytes;
  logic [3:0]  row_bin;

  // next-byte stage
  logic        next_valid;
  logic        next_token;
  logic        next_buffer;
  logic [2:0]  next_tag;
  logic [7:0]  next_bits;
  logic [2:0]  next_byte;
  logic [3:0]  next_bin;

  // current-byte stage
  logic        byte_token;
  logic        byte_buffer;
  logic [2:0]  byte_tag;
  logic [7:0]  byte_bits;
  logic [7:0]  byte_low;
  logic [3:0]  byte_left;
  logic [2:0]  byte_index;
  logic [3:0]  byte_bin;

  logic [15:0][7:0] bin_bytes;
  logic        full;
  logic [15:0] candidates;
  logic [15:0] pick;
  logic [3:0]  pick_bin;
  logic [63:0] pick_row;
  logic [7:0]  pick_bytes;
  logic        pick_single;
  logic [7:0]  row_pick;
  logic [2:0]  row_pick_index;
  logic [7:0]  row_pick_bits;
  logic        row_any;
  logic        row_valid;
  logic        row_last;
  logic        row_free;
  logic        byte_any;
  logic        advance;
  logic        token_push;
  logic        byte_take;
  logic        next_fill;
  logic        row_load;
  logic        token_load;
  logic        scan_finish;
  logic [7:0]  byte_rest;
  logic [5:0]  seed_index;

  // lowest set bit as a one-hot vector
  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    logic [7:0] lower;
    for (int i = 0; i < 8; i++) begin
      lower[i] = |(bits & ((8'd1 << i) - 8'd1));
    end
    return bits & ~lower;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  assign full = queue_count >= 10'(QUEUE_DEPTH);

  // next bin to load, lowest first
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int j = 0; j < 8; j++) begin
        bin_bytes[b][j] = |survivors[b][8 * j +: 8];
      end
    end
    candidates = bins_left & nonzero;
    pick_bin = 4'd0;
    pick_row = '0;
    pick_bytes = '0;
    for (int b = 0; b < 16; b++) begin
      pick[b] = candidates[b] && !(|(candidates & ((16'd1 << b) - 16'd1)));
      if (pick[b]) begin
        pick_bin = pick_bin | 4'(b);
      end
      pick_row = pick_row | (survivors[b] & {64{pick[b]}});
      pick_bytes = pick_bytes | (bin_bytes[b] & {8{pick[b]}});
    end
    pick_single = (candidates & ~pick) == '0;
  end

  // next non-empty byte of the row
  always_comb begin
    row_pick = lowest8(row_bytes);
    row_pick_index = encode8(row_pick);
    row_pick_bits = '0;
    for (int j = 0; j < 8; j++) begin
      row_pick_bits = row_pick_bits | (row[8 * j +: 8] & {8{row_pick[j]}});
    end
  end

  // The row, the next byte and the current byte each run one cycle ahead of
  // the one below, so that no search is wider than eight bits and the pushes
  // still follow each other without a gap. An end token takes one slot in
  // each stage and one push.
  assign row_any = row_bytes != '0;
  assign row_valid = row_any || row_token;
  assign row_last = row_token || (row_bytes & ~row_pick) == '0;
  assign byte_any = byte_left != 4'd0 || byte_token;
  assign advance = byte_left != 4'd0 && !full;
  assign token_push = byte_token && !full;
  assign byte_take = next_valid && (!byte_any || (advance && byte_left == 4'd1) || token_push);
  assign next_fill = row_valid && (!next_valid || byte_take);
  assign row_free = !row_valid || (next_fill && row_last);
  assign row_load = scanning && !token_pending && candidates != '0 && row_free;
  assign token_load = token_pending && row_free;
  assign byte_rest = byte_bits & ~byte_low;
  assign seed_index = {byte_index, encode8(byte_low)};

  // The survivor rows are free once the last non-empty bin is in the working
  // row, so the next search may start in that cycle. Its end token waits in
  // token_pending until the row stage takes it.
  assign scan_finish = scanning && (!token_pending || token_load)
                     && (candidates == '0 || (row_load && pick_single));
  assign search_ready = !busy || scan_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scanning <= 1'b0;
      token_pending <= 1'b0;
      row_token <= 1'b0;
      row_bytes <= '0;
      next_valid <= 1'b0;
      byte_token <= 1'b0;
      byte_left <= '0;
    end else begin
      if (search_start) begin
        busy <= 1'b1;
      end else if (scan_finish) begin
        busy <= 1'b0;
      end

      if (result_valid && result_last) begin
        scanning <= 1'b1;
      end else if (scan_finish) begin
        scanning <= 1'b0;
      end

      if (scan_finish) begin
        token_pending <= 1'b1;
      end else if (token_load) begin
        token_pending <= 1'b0;
      end

      if (token_load) begin
        row_token <= 1'b1;
      end else if (next_fill) begin
        row_token <= 1'b0;
      end

      if (row_load) begin
        row_bytes <= pick_bytes;
      end else if (next_fill) begin
        row_bytes <= row_bytes & ~row_pick;
      end

      if (next_fill) begin
        next_valid <= 1'b1;
      end else if (byte_take) begin
        next_valid <= 1'b0;
      end

      if (byte_take) begin
        byte_token <= next_token;
        byte_left <= popcount8(next_bits);
      end else begin
        if (token_push) begin
          byte_token <= 1'b0;
        end
        if (advance) begin
          byte_left <= byte_left - 4'd1;
        end
      end
    end
  end

  // bins still to load, on their own gated clock
  logic bins_load;
  logic bins_clk;

  assign bins_load = (result_valid && result_last) || row_load;

  clock_gate u_bins_gate (
    .clk       (clk),
    .enable    (bins_load),
    .scan_en   (scan_en),
    .gated_clk (bins_clk)
  );

  always_ff @(posedge bins_clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_left <= '0;
    end else if (result_valid && result_last) begin
      bins_left <= '1;
    end else if (row_load) begin
      bins_left <= bins_left & ~pick;
    end
  end

  // working row, gated by its load
  logic row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_load) begin
      row <= pick_row;
      row_bin <= pick_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      event_buffer <= search_buffer;
      event_tag <= search_tag;
    end
    if (scan_finish) begin
      token_buffer <= event_buffer;
      token_tag <= event_tag;
    end
    if (row_load) begin
      row_buffer <= event_buffer;
      row_tag <= event_tag;
    end else if (token_load) begin
      row_buffer <= token_buffer;
      row_tag <= token_tag;
    end
    if (next_fill) begin
      next_token <= row_token;
      next_buffer <= row_buffer;
      next_tag <= row_tag;
      next_bits <= row_pick_bits;
      next_byte <= row_pick_index;
      next_bin <= row_bin;
    end
    if (byte_take) begin
      byte_buffer <= next_buffer;
      byte_tag <= next_tag;
      byte_bits <= next_bits;
      byte_low <= lowest8(next_bits);
      byte_index <= next_byte;
      byte_bin <= next_bin;
    end else if (advance) begin
      byte_bits <= byte_rest;
      byte_low <= lowest8(byte_rest);
    end
  end

  // queue entry
  queue_entry_t entry;

  always_comb begin
    entry = '0;
    entry.end_token = byte_token;
    entry.buffer = byte_buffer;
    entry.tag = byte_tag;
    if (!byte_token) begin
      entry.bin = byte_bin;
      entry.seed = seed_index;
      entry.planes = 8'hFF;
    end
  end

  assign push = advance || token_push;
  assign push_data = entry;
  assign seed_pushed = advance;

  // Events between search start and their token push, oldest first, for the
  // order checks below. Only the assertions read these registers, so
  // synthesis removes them.
  logic [7:0][3:0] started;
  logic [2:0]      start_index;
  logic [2:0]      token_index;
  logic [3:0]      open_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_index <= '0;
      token_index <= '0;
      open_events <= '0;
    end else begin
      if (search_start) begin
        start_index <= start_index + 3'd1;
      end
      if (token_push) begin
        token_index <= token_index + 3'd1;
      end
      open_events <= open_events + 4'(search_start) - 4'(token_push);
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      started[start_index] <= {search_buffer, search_tag};
    end
  end

  a_start_busy: assert property (@(posedge clk) disable iff (!rst_n) search_start |-> search_ready)
    else $error("seed_serializer: search start while the survivor rows are busy");
  a_result_idle: assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> !scanning)
    else $error("seed_serializer: survivor rows written during a scan");
  // One event scanning or waiting for its result, and one end token in each of
  // token_pending and the three stages.
  a_open_events: assert property (@(posedge clk) disable iff (!rst_n) open_events <= 4'd5)
    else $error("seed_serializer: more than five events in flight");
  a_push_order: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> open_events != 4'd0 && {entry.buffer, entry.tag} == started[token_index])
    else $error("seed_serializer: entry pushed out of event order");

endmodule
