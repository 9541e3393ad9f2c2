// Seed lanes: coarse search of all seed tiles for every slope bin
//
// Lane l tests bins l, l + LANES, ... in consecutive cycles, starting in the
// cycle after search_start. In each cycle it takes, for every seed tile and
// plane, the level-0 bit at the tile shifted by the bin's slope offset, counts
// the planes per tile against the seed threshold and hands the lane's
// survivors to the serializer. The level-0 bits come straight from the front
// end's registered copy, which holds the searched buffer while the lanes run.
module seed_lanes
  import road_finder_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      search_start,
  input  logic [7:0][63:0]          search_level0,
  input  logic [3:0]                threshold,
  input  logic [15:0]               bin_enable,

  output logic                      level0_busy,

  output logic                      result_valid,
  output logic [3:0]                result_group,
  output logic                      result_last,
  output logic [LANES-1:0][63:0]    result_survivors
);

  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // group sequence
  logic       running;
  logic [3:0] step;
  logic [3:0] group;
  logic       select_load;

  assign group = running ? step : 4'd0;
  assign select_load = search_start || running;

  // the level-0 copy is still read in the next cycle
  assign level0_busy = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else begin
      if (select_load && group == 4'(GROUPS - 1)) begin
        running <= 1'b0;
        step <= '0;
      end else if (select_load) begin
        running <= 1'b1;
        step <= group + 4'd1;
      end
      result_valid <= select_load;
    end
  end

  always_ff @(posedge clk) begin
    result_group <= group;
    result_last <= group == 4'(GROUPS - 1);
  end

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [3:0]        threshold_q;
      logic [GROUPS-1:0] enable_q;
      logic              enabled;
      logic [7:0][63:0]  selected;

      // Each lane keeps its own copy of the settings, because one register
      // driving all 1,024 comparators needs a large buffer tree.
      always_ff @(posedge clk) begin
        if (search_start) begin
          threshold_q <= threshold;
          for (int g = 0; g < GROUPS; g++) begin
            enable_q[g] <= bin_enable[lane + LANES * g];
          end
        end
      end

      if (GROUPS == 1) begin : g_single
        assign enabled = enable_q[0];
      end else begin : g_multi
        assign enabled = enable_q[result_group[GROUP_BITS-1:0]];
      end

      // For a constant offset the level-0 row of a plane is shifted in x,
      // with zeros for tiles off the map.
      for (genvar plane = 0; plane < 8; plane++) begin : g_plane
        logic [GROUPS-1:0][63:0] candidates;

        for (genvar g = 0; g < GROUPS; g++) begin : g_bin
          localparam int OFFSET = int'(slope_offset(4'(lane + LANES * g), 3'(plane)));

          for (genvar row = 0; row < 8; row++) begin : g_row
            if (OFFSET >= 0) begin : g_right
              assign candidates[g][8 * row +: 8] = search_level0[plane][8 * row +: 8] >> OFFSET;
            end else begin : g_left
              assign candidates[g][8 * row +: 8] = search_level0[plane][8 * row +: 8] << (-OFFSET);
            end
          end
        end

        if (GROUPS == 1) begin : g_wired
          assign selected[plane] = candidates[0];
        end else begin : g_muxed
          assign selected[plane] = candidates[result_group[GROUP_BITS-1:0]];
        end
      end

      always_comb begin
        for (int tile = 0; tile < 64; tile++) begin
          logic [7:0] planes;
          for (int plane = 0; plane < 8; plane++) begin
            planes[plane] = selected[plane][tile];
          end
          result_survivors[lane][tile] = enabled && popcount8(planes) >= threshold_q;
        end
      end
    end
  endgenerate

endmodule
