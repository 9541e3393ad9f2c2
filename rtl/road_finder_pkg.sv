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

endpackage
