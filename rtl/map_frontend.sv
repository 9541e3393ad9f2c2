// Hit ports, event alignment, binning and the level-0 and level-1 maps of all planes
module map_frontend
  import road_finder_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [127:0]     hit_data,
  input  logic [7:0]       hit_valid,
  output logic [7:0]       hit_ready,
  output logic [7:0]       map_p0_en,
  output logic [7:0]       map_p0_we,
  output logic [7:0][8:0]  map_p0_addr,
  output logic [7:0][31:0] map_p0_wdata,
  input  logic [7:0][31:0] map_p0_rdata,
  output logic             search_start,
  output logic             search_buffer,
  output logic [2:0]       search_tag,
  output logic [7:0][63:0] search_level0,
  input  logic             search_ready,
  input  logic             lanes_busy,
  input  logic             l1_read_valid,
  input  logic             l1_read_buffer,
  input  logic [7:0][6:0]  l1_read_tile,
  output logic [7:0][3:0]  l1_read_bits,
  input  logic             release_valid,
  input  logic             release_buffer,
  input  logic             half_release_valid,
  input  logic             half_release_buffer,
  output logic [1:0]       half_written,
  input  logic             written_clear_valid,
  input  logic             written_clear_buffer,
  output logic [3:0]       hit_binned,       // hits binned this cycle, all planes
  output logic             tag_error
);

  hit_word_t [7:0] port_word;
  logic [7:0]      word_valid;
  hit_word_t [7:0] word;
  logic [7:0]      word_pop;
  logic [7:0]      hit_take;
  logic [7:0]      event_close;
  logic [7:0]      bin_ready;
  logic [7:0]      binner_ready;
  logic [7:0]      close_ready;
  logic            start_valid;
  logic [2:0]      start_tag;

  logic [7:0]      plane_buffer;
  logic [7:0]      bin_allowed;
  logic [1:0][7:0] closed;
  logic [7:0][1:0] map_clear;
  logic [7:0]      half_close;
  logic [7:0]      half_close_buffer;
  logic [7:0][1:0] half_free;
  logic            level0_select_next;

  logic [7:0][7:0] lookup_index;
  logic [7:0]      lookup_occupied;
  logic [7:0]      set_valid;
  logic [7:0]      set_buffer;
  logic [7:0][7:0] set_index;

  assign port_word = hit_data;
  assign bin_ready = bin_allowed & binner_ready;

  // hit ports
  for (genvar p = 0; p < 8; p++) begin : g_ingress
    hit_ingress u_ingress (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .hit_data   (port_word[p]),
      .hit_valid  (hit_valid[p]),
      .hit_ready  (hit_ready[p]),
      .word_valid (word_valid[p]),
      .word       (word[p]),
      .word_pop   (word_pop[p])
    );
  end

  // event tags
  event_sync u_event_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word        (word),
    .bin_ready   (bin_ready),
    .close_ready (close_ready),
    .word_pop    (word_pop),
    .hit_take    (hit_take),
    .event_close (event_close),
    .start_valid (start_valid),
    .start_tag   (start_tag),
    .hit_binned  (hit_binned),
    .tag_error   (tag_error)
  );

  // buffers and search hand-off
  buffer_ctrl u_buffer_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_tag      (start_tag),
    .event_close    (event_close),
    .plane_buffer   (plane_buffer),
    .bin_allowed    (bin_allowed),
    .closed         (closed),
    .map_clear      (map_clear),
    .level0_select_next (level0_select_next),
    .search_ready   (search_ready),
    .lanes_busy     (lanes_busy),
    .search_start   (search_start),
    .search_buffer  (search_buffer),
    .search_tag     (search_tag),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .half_close           (half_close),
    .half_close_buffer    (half_close_buffer),
    .half_free            (half_free),
    .half_release_valid   (half_release_valid),
    .half_release_buffer  (half_release_buffer),
    .half_written         (half_written),
    .written_clear_valid  (written_clear_valid),
    .written_clear_buffer (written_clear_buffer)
  );

  // binning and maps
  for (genvar p = 0; p < 8; p++) begin : g_plane
    binner u_binner (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .hit_x           (word[p].x),
      .hit_y           (word[p].y),
      .hit_end         (word[p].end_of_event),
      .hit_take        (hit_take[p]),
      .event_close     (event_close[p]),
      .buffer          (plane_buffer[p]),
      .lookup_index    (lookup_index[p]),
      .level1_occupied (lookup_occupied[p]),
      .ready           (binner_ready[p]),
      .close_ready     (close_ready[p]),
      .half_free       (half_free[p]),
      .close_valid     (half_close[p]),
      .close_buffer    (half_close_buffer[p]),
      .set_valid       (set_valid[p]),
      .set_buffer      (set_buffer[p]),
      .set_index       (set_index[p]),
      .p0_en           (map_p0_en[p]),
      .p0_we           (map_p0_we[p]),
      .p0_addr         (map_p0_addr[p]),
      .p0_wdata        (map_p0_wdata[p]),
      .p0_rdata        (map_p0_rdata[p])
    );

    level0_map u_level0 (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clear         (map_clear[p]),
      .set_valid     (set_valid[p]),
      .set_buffer    (set_buffer[p]),
      .set_index     ({set_index[p][7:5], set_index[p][3:1]}),
      .search_select (level0_select_next),
      .search_bits   (search_level0[p])
    );

    level1_map u_level1 (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .clear           (map_clear[p]),
      .set_valid       (set_valid[p]),
      .set_buffer      (set_buffer[p]),
      .set_index       (set_index[p]),
      .lookup_buffer   (plane_buffer[p]),
      .lookup_index    (lookup_index[p]),
      .lookup_occupied (lookup_occupied[p]),
      .read_valid      (l1_read_valid),
      .read_buffer     (l1_read_buffer),
      .read_tile       (l1_read_tile[p]),
      .read_bits       (l1_read_bits[p])
    );

    // never write a half that this plane has closed or that level 2 or 3 may read
    assert property (@(posedge clk) disable iff (!rst_n)
      map_p0_en[p] && map_p0_we[p] |-> half_free[p][map_p0_addr[p][8]] && !half_written[map_p0_addr[p][8]]);
  end

  // the level-1 engine reads only buffers that every plane has closed
  assert property (@(posedge clk) disable iff (!rst_n) l1_read_valid |-> &closed[l1_read_buffer]);

endmodule
