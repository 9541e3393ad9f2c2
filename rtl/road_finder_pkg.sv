// Road finder shared types, field positions and functions
package road_finder_pkg;

  // Hit word and map formats

  localparam int MAP_WORD_BITS = 20;

  typedef struct packed {
    logic       end_of_event;
    logic [2:0] tag;
    logic [5:0] y;
    logic [5:0] x;
  } hit_word_t;

  // level-0 tile index from x[5:3] and y[5:3]
  function automatic logic [5:0] level0_index(input logic [2:0] x, input logic [2:0] y);
    return {y, x};
  endfunction

  // level-1 tile index from x[5:2] and y[5:2], also the map SRAM word within a buffer
  function automatic logic [7:0] level1_index(input logic [3:0] x, input logic [3:0] y);
    return {y, x};
  endfunction

  // Map word bits of one hit: level-2 bit c2 and level-3 bit 4 + 4*c2 + c3
  function automatic logic [MAP_WORD_BITS-1:0] map_word_bits(input logic [1:0] x, input logic [1:0] y);
    logic [4:0] level2_bit;
    logic [4:0] level3_bit;
    logic [MAP_WORD_BITS-1:0] bits;
    level2_bit = {3'd0, y[1], x[1]};
    level3_bit = 5'd4 + {1'b0, y[1], x[1], 2'd0} + {3'd0, y[0], x[0]};
    bits = '0;
    bits[level2_bit] = 1'b1;
    bits[level3_bit] = 1'b1;
    return bits;
  endfunction

  // Search: queue entries, output words and slope offsets

  typedef struct packed {
    logic       end_token;
    logic       buffer;
    logic [2:0] tag;
    logic [3:0] bin;
    logic [5:0] seed;
    logic [1:0] c1;
    logic [1:0] c2;
    logic [1:0] c3;
    logic [7:0] planes;
    logic [2:0] zero;
  } queue_entry_t;

  typedef struct packed {
    logic       end_of_event;
    logic [2:0] tag;
    logic [3:0] bin;
    logic [5:0] seed;
    logic [1:0] c1;
    logic [1:0] c2;
    logic [1:0] c3;
    logic [7:0] planes;
    logic [3:0] zero;
  } road_word_t;

  // Fetch of the sub-tile bits under a road: the level-0 tile in every plane
  // (bit 6 set where it falls off the map) and the child path so far
  typedef struct packed {
    logic            buffer;
    logic [7:0][6:0] tile;
    logic [1:0]      c1;
    logic [1:0]      c2;
  } map_fetch_t;

  localparam int QUEUE_DEPTH = 512;
  localparam int ROAD_COUNT_BITS = 16;

  // End-of-event output word: tag, then the event's road count in bits 15:0
  function automatic logic [31:0] end_of_event_word(input logic [2:0] tag,
                                                    input logic [ROAD_COUNT_BITS-1:0] roads);
    return {1'b1, tag, 12'd0, roads};
  endfunction

  // Slope offset in whole level-0 tiles, floor(((bin - 8) * plane + 4) / 8)
  function automatic logic signed [3:0] slope_offset(input logic [3:0] bin, input logic [2:0] plane);
    logic signed [7:0] product;
    product = (8'(signed'({1'b0, bin})) - 8'sd8) * 8'(signed'({1'b0, plane})) + 8'sd4;
    return 4'(product >>> 3);
  endfunction

  // Level-0 column of a road in one plane, and whether it falls off the map
  function automatic logic [3:0] plane_column(input logic [2:0] seed_x, input logic [3:0] bin,
                                              input logic [2:0] plane);
    logic signed [4:0] column;
    column = $signed({2'b00, seed_x}) + 5'(slope_offset(bin, plane));
    return {column[4] | column[3], column[2:0]};
  endfunction

  // Planes set in an 8-bit mask
  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 4'(bits[i]);
    end
    return sum;
  endfunction

endpackage
