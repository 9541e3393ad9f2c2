// Level-0 occupancy of one plane, two buffers, and the copy for the seed lanes
module level0_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  clear,
  input  logic        set_valid,
  input  logic        set_buffer,
  input  logic [5:0]  set_index,
  input  logic        search_select,
  output logic [63:0] search_bits
);

  logic [1:0][63:0] occupancy;
  logic [1:0]       gated_clk;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         enable;
    logic [63:0] bits;
    logic [63:0] bits_next;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_bits <= '0;
    end else begin
      search_bits <= occupancy[search_select];
    end
  end

endmodule
