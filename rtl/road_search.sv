// Road search: seed lanes, three refinement levels and the fitter port
//
// Seeds of each event enter the level-1 queue behind the previous event's end
// token. Each engine pops its own queue and pushes into the next one, and the
// last writes roads and end-of-event words into the output FIFO. Levels 2 and
// 3 share port 1 of the eight map SRAMs through the arbiter.
module road_search
  import road_finder_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              search_start,
  input  logic              search_buffer,
  input  logic [2:0]        search_tag,
  input  logic [7:0][63:0]  search_level0,
  output logic              search_ready,
  output logic              lanes_busy,

  output logic              l1_read_valid,
  output logic              l1_read_buffer,
  output logic [7:0][6:0]   l1_read_tile,
  input  logic [7:0][3:0]   l1_read_bits,

  output logic [7:0]        map_p1_en,
  output logic [7:0][8:0]   map_p1_addr,
  input  logic [7:0][31:0]  map_p1_rdata,

  output logic [3:0]        queue_p0_en,
  output logic [3:0]        queue_p0_we,
  output logic [3:0][8:0]   queue_p0_addr,
  output logic [3:0][31:0]  queue_p0_wdata,
  output logic [3:0]        queue_p1_en,
  output logic [3:0][8:0]   queue_p1_addr,
  input  logic [3:0][31:0]  queue_p1_rdata,

  output logic              level1_release_valid,
  output logic              level1_release_buffer,
  output logic              level2_release_valid,
  output logic              level2_release_buffer,
  output logic              release_valid,
  output logic              release_buffer,
  input  logic [1:0]        half_written,

  output logic [31:0]       road_data,
  output logic              road_valid,
  input  logic              road_ready,

  input  logic [3:0]        seed_threshold,
  input  logic [3:0]        level1_threshold,
  input  logic [3:0]        level2_threshold,
  input  logic [3:0]        level3_threshold,
  input  logic [15:0]       bin_enable,

  output logic [9:0]        l2_queue_roads,
  output logic              seed_pushed,
  output logic              fetch_granted,
  output logic              road_written,
  output logic              event_written
);

  // queues: 0 level 1, 1 level 2, 2 level 3, 3 output FIFO
  logic [3:0]        queue_push;
  logic [3:0][31:0]  queue_push_data;
  logic [3:0]        queue_pop;
  logic [3:0]        queue_pop_pair;
  logic [3:0]        queue_next_token;
  logic [3:0]        queue_head_valid;
  logic [3:0][31:0]  queue_head_data;
  logic [3:0][9:0]   queue_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][9:0]   queue_roads;
  logic [3:0]        queue_roads_over;
  /* verilator lint_on UNUSEDSIGNAL */

  // local copies of the thresholds
  logic [3:0] level1_threshold_q;
  logic [3:0] level2_threshold_q;
  logic [3:0] level3_threshold_q;

  always_ff @(posedge clk) begin
    level1_threshold_q <= level1_threshold;
    level2_threshold_q <= level2_threshold;
    level3_threshold_q <= level3_threshold;
  end

  // seed search
  logic                   result_valid;
  logic [3:0]             result_group;
  logic                   result_last;
  logic [LANES-1:0][63:0] result_survivors;
  logic                   serializer_seed;

  seed_lanes #(
    .LANES (LANES)
  ) u_seed_lanes (
    .clk              (clk),
    .rst_n            (rst_n),
    .search_start     (search_start),
    .search_level0    (search_level0),
    .level0_busy      (lanes_busy),
    .threshold        (seed_threshold),
    .bin_enable       (bin_enable),
    .result_valid     (result_valid),
    .result_group     (result_group),
    .result_last      (result_last),
    .result_survivors (result_survivors)
  );

  seed_serializer #(
    .LANES (LANES)
  ) u_seed_serializer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .search_start     (search_start),
    .search_buffer    (search_buffer),
    .search_tag       (search_tag),
    .search_ready     (search_ready),
    .result_valid     (result_valid),
    .result_group     (result_group),
    .result_last      (result_last),
    .result_survivors (result_survivors),
    .queue_count      (queue_count[0]),
    .push             (queue_push[0]),
    .push_data        (queue_push_data[0]),
    .seed_pushed      (serializer_seed)
  );

  // level 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic       level1_fetch_request;
  logic       level1_fetch_taken;
  map_fetch_t level1_fetch;
  map_fetch_t level2_fetch;
  /* verilator lint_on UNUSEDSIGNAL */

  refine_engine #(
    .LEVEL (1)
  ) u_level1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .threshold        (level1_threshold_q),
    .head_valid       (queue_head_valid[0]),
    .head             (queue_head_data[0]),
    .next_token       (queue_next_token[0]),
    .pop              (queue_pop[0]),
    .pop_pair         (queue_pop_pair[0]),
    .fetch_request    (level1_fetch_request),
    .fetch_grant      (1'b1),
    .fetch_valid      (l1_read_valid),
    .fetch            (level1_fetch),
    .fetch_bits       (l1_read_bits),
    .fetch_taken      (level1_fetch_taken),
    .downstream_count (queue_count[1]),
    .push             (queue_push[1]),
    .push_data        (queue_push_data[1]),
    .release_valid    (level1_release_valid),
    .release_buffer   (level1_release_buffer)
  );

  assign l1_read_buffer = level1_fetch.buffer;
  assign l1_read_tile = level1_fetch.tile;

  // levels 2 and 3 on the map SRAM read ports
  queue_entry_t    level2_head;
  logic            level2_head_valid;
  logic            level2_request;
  logic            level2_grant;
  logic            level2_fetch_valid;
  logic            level2_taken;

  logic            level3_request;
  logic            level3_grant;
  logic            level3_fetch_valid;
  map_fetch_t      level3_fetch;
  logic            level3_taken;

  logic [7:0][3:0] capture_bits;
  logic [7:0]      capture_level3;

  // Level 2 takes an entry, end token included, only from a half that every
  // plane has written.
  assign level2_head = queue_head_data[1];
  assign level2_head_valid = queue_head_valid[1] && half_written[level2_head.buffer];

  refine_engine #(
    .LEVEL (2)
  ) u_level2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .threshold        (level2_threshold_q),
    .head_valid       (level2_head_valid),
    .head             (queue_head_data[1]),
    .next_token       (queue_next_token[1]),
    .pop              (queue_pop[1]),
    .pop_pair         (queue_pop_pair[1]),
    .fetch_request    (level2_request),
    .fetch_grant      (level2_grant),
    .fetch_valid      (level2_fetch_valid),
    .fetch            (level2_fetch),
    .fetch_bits       (capture_bits),
    .fetch_taken      (level2_taken),
    .downstream_count (queue_count[2]),
    .push             (queue_push[2]),
    .push_data        (queue_push_data[2]),
    .release_valid    (level2_release_valid),
    .release_buffer   (level2_release_buffer)
  );

  refine_engine #(
    .LEVEL (3)
  ) u_level3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .threshold        (level3_threshold_q),
    .head_valid       (queue_head_valid[2]),
    .head             (queue_head_data[2]),
    .next_token       (queue_next_token[2]),
    .pop              (queue_pop[2]),
    .pop_pair         (queue_pop_pair[2]),
    .fetch_request    (level3_request),
    .fetch_grant      (level3_grant),
    .fetch_valid      (level3_fetch_valid),
    .fetch            (level3_fetch),
    .fetch_bits       (capture_bits),
    .fetch_taken      (level3_taken),
    .downstream_count (queue_count[3]),
    .push             (queue_push[3]),
    .push_data        (queue_push_data[3]),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer)
  );

  map_read_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .level2_request     (level2_request),
    .level3_request     (level3_request),
    .level2_queue_over  (queue_roads_over[1]),
    .level2_grant       (level2_grant),
    .level3_grant       (level3_grant)
  );

  // Word address {buffer, level-1 tile}: the level-1 tile is the level-0 tile
  // of the plane with c1 appended to y and x.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] word_address(input map_fetch_t fetch, input int plane);
    return {fetch.buffer, fetch.tile[plane][5:3], fetch.c1[1], fetch.tile[plane][2:0], fetch.c1[0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (genvar p = 0; p < 8; p++) begin : g_plane
      map_read_slice u_slice (
        .clk            (clk),
        .rst_n          (rst_n),
        .level2_grant   (level2_fetch_valid),
        .level2_read    (!level2_fetch.tile[p][6]),
        .level2_address (word_address(level2_fetch, p)),
        .level3_grant   (level3_fetch_valid),
        .level3_read    (!level3_fetch.tile[p][6]),
        .level3_address (word_address(level3_fetch, p)),
        .level3_nibble  (level3_fetch.c2),
        .ram_p1_en      (map_p1_en[p]),
        .ram_p1_addr    (map_p1_addr[p]),
        .ram_p1_rdata   (map_p1_rdata[p]),
        .capture_bits   (capture_bits[p]),
        .capture_level3 (capture_level3[p]),
        .capture_taken  (capture_level3[p] ? level3_taken : level2_taken)
      );
    end
  endgenerate

  // Queues. The level-1 queue's output registers load in over half the
  // cycles, so they stay on the free clock.
  generate
    for (genvar q = 0; q < 4; q++) begin : g_queue
      road_queue #(
        .OUTPUTS      (q == 1 ? 3 : 2),
        .OVER_ROADS   (q == 1 ? 384 : 0),
        .GATE_OUTPUTS (q != 0)
      ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (queue_push[q]),
        .push_data    (queue_push_data[q]),
        .pop          (queue_pop[q]),
        .pop_pair     (queue_pop_pair[q]),
        .head_valid   (queue_head_valid[q]),
        .head_data    (queue_head_data[q]),
        .next_token   (queue_next_token[q]),
        .count        (queue_count[q]),
        .road_count   (queue_roads[q]),
        .roads_over   (queue_roads_over[q]),
        .ram_p0_en    (queue_p0_en[q]),
        .ram_p0_we    (queue_p0_we[q]),
        .ram_p0_addr  (queue_p0_addr[q]),
        .ram_p0_wdata (queue_p0_wdata[q]),
        .ram_p1_en    (queue_p1_en[q]),
        .ram_p1_addr  (queue_p1_addr[q]),
        .ram_p1_rdata (queue_p1_rdata[q])
      );
    end
  endgenerate

  assign l2_queue_roads = queue_roads[1];

  // the fitter port pops one word at a time
  assign queue_pop_pair[3] = 1'b0;

  assert property (@(posedge clk) disable iff (!rst_n)
    queue_pop[1] |-> half_written[level2_head.buffer])
    else $error("road_search: level 2 took an entry of a half that is not fully written");

  road_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (queue_head_valid[3]),
    .head_data  (queue_head_data[3]),
    .pop        (queue_pop[3]),
    .road_data  (road_data),
    .road_valid (road_valid),
    .road_ready (road_ready)
  );

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pushed <= 1'b0;
      fetch_granted <= 1'b0;
      road_written <= 1'b0;
      event_written <= 1'b0;
    end else begin
      seed_pushed <= serializer_seed;
      fetch_granted <= level2_fetch_valid || level3_fetch_valid;
      road_written <= queue_push[3] && !queue_push_data[3][31];
      event_written <= queue_push[3] && queue_push_data[3][31];
    end
  end

endmodule
