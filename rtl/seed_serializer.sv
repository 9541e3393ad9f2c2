// Seed serializer: survivor vector to the level-1 queue
//
// The survivor rows of the seed lanes are kept per bin, each group of bins on
// its own gated clock. Non-empty bins are copied in ascending order into a
// working row, from which one survivor is pushed per cycle in ascending seed
// index, and the next row is loaded in the cycle that pushes the last bit of
// the current one. The event's end token follows the last survivor.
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
        rows <= result_survivors;
      end

      assign survivors[LANES * g +: LANES] = rows;
    end
  endgenerate

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      nonzero[b] = |survivors[b];
    end
  end

  // event and scan state
  logic        busy;
  logic        scanning;
  logic        scan_first;
  logic [15:0] bins_pending;
  logic        event_buffer;
  logic [2:0]  event_tag;
  logic [63:0] row;
  logic [3:0]  row_bin;
  logic [15:0] bins_left;

  logic        full;
  logic        row_any;
  logic [7:0]  byte_any;
  logic [7:0]  byte_multi;
  logic [2:0]  low_byte;
  logic [2:0]  low_bit;
  logic [5:0]  seed_index;
  logic [63:0] row_after;
  logic        at_most_one;
  logic        advance;
  logic        row_done;
  logic        load;
  logic        send_token;
  logic [3:0]  next_bin;
  logic [63:0] next_row;

  assign full = queue_count >= 10'(QUEUE_DEPTH);
  assign search_ready = !busy;

  // lowest survivor of the working row, found byte first
  always_comb begin
    logic [7:0] low_byte_bits;
    for (int b = 0; b < 8; b++) begin
      byte_any[b] = |row[8 * b +: 8];
      byte_multi[b] = (row[8 * b +: 8] & (row[8 * b +: 8] - 8'd1)) != 8'd0;
    end
    low_byte = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (byte_any[b]) begin
        low_byte = 3'(b);
      end
    end
    low_byte_bits = row[8 * low_byte +: 8];
    low_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (low_byte_bits[i]) begin
        low_bit = 3'(i);
      end
    end
    seed_index = {low_byte, low_bit};
  end

  // A bit survives the push when any lower bit of the row is set.
  always_comb begin
    logic [7:0] lower_bytes;
    for (int b = 0; b < 8; b++) begin
      lower_bytes[b] = 1'b0;
      for (int j = 0; j < b; j++) begin
        lower_bytes[b] = lower_bytes[b] | byte_any[j];
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        row_after[8 * b + i] = row[8 * b + i] && (lower_bytes[b] || (i > 0 && |(row[8 * b +: 8] & ((8'd1 << i) - 8'd1))));
      end
    end
    at_most_one = !(|byte_multi) && ((byte_any & (byte_any - 8'd1)) == 8'd0);
  end

  assign row_any = |byte_any;
  assign advance = scanning && row_any && !full;
  assign row_done = advance ? at_most_one : !row_any;
  // The first scan cycle takes the bins from the survivor flags themselves,
  // which keeps the plane count out of the bins_left path.
  assign bins_pending = scan_first ? nonzero : bins_left;
  assign load = scanning && row_done && bins_pending != 16'd0;
  assign send_token = scanning && !row_any && bins_pending == 16'd0 && !full;

  // next non-empty bin
  always_comb begin
    next_bin = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bins_pending[b]) begin
        next_bin = 4'(b);
      end
    end
    next_row = survivors[next_bin];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scanning <= 1'b0;
      scan_first <= 1'b0;
      row <= '0;
      bins_left <= '0;
    end else begin
      if (search_start) begin
        busy <= 1'b1;
      end else if (send_token) begin
        busy <= 1'b0;
      end

      scan_first <= result_valid && result_last;
      if (result_valid && result_last) begin
        scanning <= 1'b1;
      end else if (send_token) begin
        scanning <= 1'b0;
      end
      bins_left <= bins_pending;
      if (load) begin
        bins_left[next_bin] <= 1'b0;
      end

      if (load) begin
        row <= next_row;
      end else if (advance) begin
        row <= row_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      event_buffer <= search_buffer;
      event_tag <= search_tag;
    end
    if (load) begin
      row_bin <= next_bin;
    end
  end

  // queue entry
  queue_entry_t entry;

  always_comb begin
    entry = '0;
    entry.end_token = send_token;
    entry.buffer = event_buffer;
    entry.tag = event_tag;
    if (!send_token) begin
      entry.bin = row_bin;
      entry.seed = seed_index;
      entry.planes = 8'hFF;
    end
  end

  assign push = advance || send_token;
  assign push_data = entry;
  assign seed_pushed = advance;

  a_start_busy: assert property (@(posedge clk) disable iff (!rst_n) search_start |-> !busy)
    else $error("seed_serializer: search start while busy");

endmodule
