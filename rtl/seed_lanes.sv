// Seed lanes: coarse search of all seed tiles for every slope bin
//
// Lane l tests bins l, l + LANES, ... in consecutive cycles. In each cycle it
// takes, for every seed tile and plane, the level-0 bit at the tile shifted by
// the bin's slope offset, and registers that selection in its own copy so that
// the level-0 fan-out ends in one flop per lane. The next cycle counts planes
// per tile against the seed threshold and hands the lane's survivors to the
// serializer.
module seed_lanes
  import road_finder_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      search_start,
  input  logic [7:0][63:0]          search_level0,
  input  logic [3:0]                threshold,
  input  logic [15:0]               bin_enable,

  output logic                      result_valid,
  output logic [3:0]                result_group,
  output logic                      result_last,
  output logic [LANES-1:0][63:0]    result_survivors
);

  localparam int GROUPS = 16 / LANES;

  // group sequence
  logic       running;
  logic [3:0] step;
  logic [3:0] group;
  logic       select_load;
  logic [3:0] threshold_q;
  logic [15:0] bin_enable_q;

  assign group = running ? step : 4'd0;
  assign select_load = search_start || running;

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
    if (search_start) begin
      threshold_q <= threshold;
      bin_enable_q <= bin_enable;
    end
    result_group <= group;
    result_last <= group == 4'(GROUPS - 1);
  end

  // Selection: for a constant offset the level-0 row of a plane is shifted in
  // x, with zeros for tiles off the map.
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  function automatic logic [7:0] used_columns(input int lane, input logic [2:0] plane);
    logic [7:0] used;
    used = '0;
    for (int g = 0; g < GROUPS; g++) begin
      int offset;
      offset = int'(slope_offset(4'(lane + LANES * g), plane));
      for (int x = 0; x < 8; x++) begin
        if (x + offset >= 0 && x + offset < 8) begin
          used[x] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  logic                          select_clk;
  logic [LANES-1:0][7:0][63:0]   selected;
  logic [LANES-1:0][7:0][63:0]   selected_q;

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar plane = 0; plane < 8; plane++) begin : g_plane
        localparam logic [7:0] USED = used_columns(lane, 3'(plane));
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
          assign selected[lane][plane] = candidates[0];
        end else begin : g_muxed
          assign selected[lane][plane] = candidates[group[GROUP_BITS-1:0]];
        end

        // Only tiles that some bin of the lane keeps on the map get a flop.
        for (genvar row = 0; row < 8; row++) begin : g_row_q
          for (genvar column = 0; column < 8; column++) begin : g_column
            if (USED[column]) begin : g_flop
              logic bit_q;

              always_ff @(posedge select_clk) begin
                bit_q <= selected[lane][plane][8 * row + column];
              end

              assign selected_q[lane][plane][8 * row + column] = bit_q;
            end else begin : g_off_map
              assign selected_q[lane][plane][8 * row + column] = 1'b0;
            end
          end
        end
      end
    end
  endgenerate

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // plane count per tile
  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 4'(bits[i]);
    end
    return sum;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic enabled;
      enabled = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (result_group == 4'(g)) begin
          enabled = bin_enable_q[lane + LANES * g];
        end
      end
      for (int tile = 0; tile < 64; tile++) begin
        logic [7:0] planes;
        for (int plane = 0; plane < 8; plane++) begin
          planes[plane] = selected_q[lane][plane][tile];
        end
        result_survivors[lane][tile] = enabled && popcount8(planes) >= threshold_q;
      end
    end
  end

endmodule
