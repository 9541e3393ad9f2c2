// Level-1 occupancy of one plane, two buffers, also the map SRAM word valid bits.
// Each buffer has its own clock gate, opened for a set or a clear.
module level1_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] clear,
  input  logic       set_valid,
  input  logic       set_buffer,
  input  logic [7:0] set_index,
  input  logic       lookup_buffer,
  input  logic [7:0] lookup_index,
  output logic       lookup_occupied,
  input  logic       read_valid,
  input  logic       read_buffer,
  input  logic [6:0] read_tile,
  output logic [3:0] read_bits
);

  logic [1:0][255:0] occupancy;
  logic [1:0]        gated_clk;
  logic [255:0]      read_map;
  logic [3:0]        read_select;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         enable;
    logic [255:0] bits;
    logic [255:0] bits_next;

    assign enable = clear[b] | (set_valid & (set_buffer == b[0]));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[b])
    );

    // a set in the clearing cycle belongs to the next event and is kept
    always_comb begin
      bits_next = clear[b] ? '0 : bits;
      if (set_valid && set_buffer == b[0]) begin
        bits_next[set_index] = 1'b1;
      end
    end

    always_ff @(posedge gated_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= bits_next;
      end
    end

    assign occupancy[b] = bits;
  end

  // binner lookup, empty while its buffer is being cleared
  assign lookup_occupied = occupancy[lookup_buffer][lookup_index] & ~clear[lookup_buffer];

  // four level-1 bits under a level-0 tile, child c = {dy, dx}
  assign read_map = occupancy[read_buffer];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_select[c] = read_map[{read_tile[5:3], c[1], read_tile[2:0], c[0]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bits <= '0;
    end else if (read_valid) begin
      read_bits <= read_tile[6] ? 4'd0 : read_select;
    end
  end

endmodule
