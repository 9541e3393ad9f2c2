// Seed serializer: survivor vector to the level-1 queue
//
// The survivor rows of the seed lanes are kept per bin, each group of bins on
// its own gated clock. Non-empty bins are staged in ascending order one cycle
// ahead of a working row, from which one survivor is pushed per cycle in
// ascending seed index. The working row takes the staged one in the cycle that
// pushes its last bit, so rows follow without a gap. The event's end token
// follows the last survivor.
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
  logic        event_buffer;
  logic [2:0]  event_tag;
  logic [15:0] bins_left;
  logic        staged_valid;
  logic [3:0]  staged_bin;
  logic [63:0] staged_row;
  logic [3:0]  row_bin;
  logic [63:0] row;
  logic [63:0] row_low;

  logic        full;
  logic [15:0] candidates;
  logic [15:0] pick;
  logic [3:0]  pick_bin;
  logic [63:0] pick_row;
  logic        row_any;
  logic [63:0] row_rest;
  logic        row_last;
  logic        advance;
  logic        take;
  logic        stage;
  logic        send_token;
  logic [5:0]  seed_index;

  // lowest set bit as a one-hot vector, searched byte first
  function automatic logic [63:0] lowest_bit(input logic [63:0] bits);
    logic [7:0]  byte_any;
    logic [63:0] lower;
    for (int b = 0; b < 8; b++) begin
      byte_any[b] = |bits[8 * b +: 8];
    end
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        lower[8 * b + i] = |(byte_any & ((8'd1 << b) - 8'd1))
                         || |(bits[8 * b +: 8] & ((8'd1 << i) - 8'd1));
      end
    end
    return bits & ~lower;
  endfunction

  assign full = queue_count >= 10'(QUEUE_DEPTH);
  assign search_ready = !busy;

  // next bin to stage, lowest first
  always_comb begin
    candidates = bins_left & nonzero;
    pick_bin = 4'd0;
    pick_row = '0;
    for (int b = 0; b < 16; b++) begin
      pick[b] = candidates[b] && !(|(candidates & ((16'd1 << b) - 16'd1)));
      if (pick[b]) begin
        pick_bin = pick_bin | 4'(b);
      end
      pick_row = pick_row | (survivors[b] & {64{pick[b]}});
    end
  end

  // The current row pushes its lowest survivor, whose one-hot position is
  // kept in a register so that no priority search lies on the push path.
  assign row_any = |row;
  assign row_rest = row & ~row_low;
  assign row_last = row_rest == '0;
  assign advance = scanning && row_any && !full;
  assign take = scanning && staged_valid && (!row_any || (advance && row_last));
  assign stage = scanning && candidates != '0 && (!staged_valid || take);
  assign send_token = scanning && !row_any && !staged_valid && candidates == '0 && !full;

  always_comb begin
    seed_index = '0;
    for (int i = 0; i < 64; i++) begin
      if (row_low[i]) begin
        seed_index = seed_index | 6'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scanning <= 1'b0;
      bins_left <= '0;
      staged_valid <= 1'b0;
      row <= '0;
      row_low <= '0;
    end else begin
      if (search_start) begin
        busy <= 1'b1;
      end else if (send_token) begin
        busy <= 1'b0;
      end

      if (result_valid && result_last) begin
        scanning <= 1'b1;
        bins_left <= '1;
      end else begin
        if (send_token) begin
          scanning <= 1'b0;
        end
        if (stage) begin
          bins_left <= bins_left & ~pick;
        end
      end

      if (stage) begin
        staged_valid <= 1'b1;
      end else if (take) begin
        staged_valid <= 1'b0;
      end

      if (take) begin
        row <= staged_row;
        row_low <= lowest_bit(staged_row);
      end else if (advance) begin
        row <= row_rest;
        row_low <= lowest_bit(row_rest);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      event_buffer <= search_buffer;
      event_tag <= search_tag;
    end
    if (stage) begin
      staged_bin <= pick_bin;
      staged_row <= pick_row;
    end
    if (take) begin
      row_bin <= staged_bin;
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
