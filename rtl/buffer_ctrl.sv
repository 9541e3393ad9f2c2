// Map buffer ownership and search hand-off.
// Event n uses buffer n mod 2, and each plane moves to the other buffer when
// it bins the event's end-of-event word. A plane may bin only while it has not
// yet closed an event in its current buffer. When all planes have closed the
// oldest open event, its level-0 bits are selected for the seed lanes and
// search_start is raised. The flop levels and the SRAM half of a buffer are
// freed apart: the flops when level 1 pops the event's end token, the half when
// level 3 does. Level 2 reads a half only once every plane has written it.
module buffer_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start_valid,
  input  logic [2:0]      start_tag,
  input  logic [7:0]      event_close,
  output logic [7:0]      plane_buffer,
  output logic [7:0]      bin_allowed,
  output logic [1:0][7:0] closed,
  output logic [7:0][1:0] map_clear,
  output logic            level0_select_next,
  input  logic            search_ready,
  input  logic            lanes_busy,
  output logic            search_start,
  output logic            search_buffer,
  output logic [2:0]      search_tag,
  input  logic            release_valid,
  input  logic            release_buffer,
  input  logic [7:0]      half_close,
  input  logic [7:0]      half_close_buffer,
  output logic [7:0][1:0] half_free,
  input  logic            half_release_valid,
  input  logic            half_release_buffer,
  output logic [1:0]      half_written,
  input  logic            written_clear_valid,
  input  logic            written_clear_buffer
);

  logic [1:0] closed_all;
  logic [1:0] searching;
  logic       next_buffer;
  logic       armed;
  logic       next_ready;
  logic       select_move;
  logic       arm;
  logic       level0_select;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      closed_all[b] = &closed[b];
    end
    for (int p = 0; p < 8; p++) begin
      bin_allowed[p] = ~closed[plane_buffer[p]][p];
    end
  end

  // The level-0 copy keeps the buffer of the last search while the seed lanes
  // read it. It turns to the next event as soon as that event is ready and the
  // lanes are done, so the next search is armed while the serializer still
  // empties the survivor rows. The copy register loads from the next select,
  // so it turns with the select.
  assign next_ready = closed_all[next_buffer] & ~searching[next_buffer];
  assign select_move = ~armed & (level0_select != next_buffer)
                     & ((next_ready & ~lanes_busy) | ~searching[level0_select]);
  assign level0_select_next = select_move ? next_buffer : level0_select;
  assign arm = ~armed & next_ready & (level0_select_next == next_buffer);

  assign search_start = armed & search_ready;
  assign search_buffer = next_buffer;

  // Plane buffers, on a clock gated by a release or a close, the only
  // cycles in which they change.
  logic plane_load;
  logic plane_clk;

  assign plane_load = release_valid || (|event_close);

  clock_gate u_plane_gate (
    .clk       (clk),
    .enable    (plane_load),
    .scan_en   (scan_en),
    .gated_clk (plane_clk)
  );

  always_ff @(posedge plane_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_buffer <= '0;
      closed <= '0;
    end else begin
      if (release_valid) begin
        closed[release_buffer] <= '0;
      end
      for (int p = 0; p < 8; p++) begin
        if (event_close[p]) begin
          closed[plane_buffer[p]][p] <= 1'b1;
          plane_buffer[p] <= ~plane_buffer[p];
        end
      end
    end
  end

  // search hand-off and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= '0;
      next_buffer <= 1'b0;
      level0_select <= 1'b0;
      armed <= 1'b0;
      search_tag <= '0;
      map_clear <= '0;
    end else begin
      // One clear register per plane, so that each plane's 640 map flops are
      // reached from a register placed beside them.
      for (int p = 0; p < 8; p++) begin
        map_clear[p][0] <= release_valid & ~release_buffer;
        map_clear[p][1] <= release_valid & release_buffer;
      end
      if (release_valid) begin
        searching[release_buffer] <= 1'b0;
      end
      level0_select <= level0_select_next;
      if (arm) begin
        armed <= 1'b1;
      end
      if (search_start) begin
        armed <= 1'b0;
        searching[next_buffer] <= 1'b1;
        next_buffer <= ~next_buffer;
        search_tag <= search_tag + 3'd1;
      end
      if (start_valid) begin
        search_tag <= start_tag;
      end
    end
  end

  // SRAM halves
  logic [1:0][7:0] half_closed;
  logic [1:0][7:0] half_closed_next;
  logic [1:0]      written_set;
  logic [1:0]      half_release;

  // A half is free in the cycle of its release already, because level 3
  // issued its last fetch of the event at least two cycles before.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      half_release[b] = half_release_valid & (half_release_buffer == b[0]);
    end
    half_closed_next = half_closed;
    if (half_release_valid) begin
      half_closed_next[half_release_buffer] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      if (half_close[p]) begin
        half_closed_next[half_close_buffer[p]][p] = 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        half_free[p][b] = ~half_closed[b][p] | half_release[b];
      end
    end
    for (int b = 0; b < 2; b++) begin
      written_set[b] = (&half_closed_next[b]) & (~(&half_closed[b]) | half_release[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_closed <= '0;
      half_written <= '0;
    end else begin
      half_closed <= half_closed_next;
      for (int b = 0; b < 2; b++) begin
        if (written_set[b]) begin
          half_written[b] <= 1'b1;
        end else if (written_clear_valid && written_clear_buffer == b[0]) begin
          half_written[b] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (event_close & ~bin_allowed) == 8'd0);

  // a plane closes a half only while it is free for that plane
  for (genvar p = 0; p < 8; p++) begin : g_half_check
    assert property (@(posedge clk) disable iff (!rst_n)
      half_close[p] |-> half_free[p][half_close_buffer[p]]);
  end

  // a half is released only after level 2 is done with it, and set written once per event
  assert property (@(posedge clk) disable iff (!rst_n)
    half_release_valid |-> (&half_closed[half_release_buffer]) && !half_written[half_release_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n)
    written_clear_valid |-> half_written[written_clear_buffer] && !written_set[written_clear_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) (written_set & half_written) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> searching[release_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) armed |-> level0_select == next_buffer);
  assert property (@(posedge clk) disable iff (!rst_n) searching[next_buffer] |-> !armed);
  assert property (@(posedge clk) disable iff (!rst_n) lanes_busy |-> !select_move);

endmodule
