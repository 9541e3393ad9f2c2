// Read port of one plane's map SRAM for the level-2 and level-3 engines
//
// The granted engine's word address goes straight to port 1, and the level and
// nibble of the request are registered beside it. At the next rising edge the
// slice captures the four sub-tile bits of that request, or zeros for a plane
// that was off the map, since the SRAM output is only valid around that edge.
module map_read_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        level2_grant,
  input  logic        level2_read,
  input  logic [8:0]  level2_address,
  input  logic        level3_grant,
  input  logic        level3_read,
  input  logic [8:0]  level3_address,
  input  logic [1:0]  level3_nibble,

  output logic        ram_p1_en,
  output logic [8:0]  ram_p1_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ram_p1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]  capture_bits,
  output logic        capture_level3,
  input  logic        capture_taken
);

  logic       read_q;
  logic       fetch_q;
  logic       level3_q;
  logic [2:0] nibble_q;
  logic [3:0] selected;
  logic       capture_valid;

  // port 1 request
  assign ram_p1_en = (level3_grant && level3_read) || (level2_grant && level2_read);
  assign ram_p1_addr = level3_grant ? level3_address : level2_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      fetch_q <= 1'b0;
    end else begin
      read_q <= ram_p1_en;
      fetch_q <= level2_grant || level3_grant;
    end
  end

  always_ff @(posedge clk) begin
    level3_q <= level3_grant;
    nibble_q <= level3_grant ? {1'b0, level3_nibble} + 3'd1 : 3'd0;
  end

  // nibble 0 holds the level-2 bits, nibble 1 + c2 the level-3 bits under c2
  always_comb begin
    case (nibble_q)
      3'd1: selected = ram_p1_rdata[7:4];
      3'd2: selected = ram_p1_rdata[11:8];
      3'd3: selected = ram_p1_rdata[15:12];
      3'd4: selected = ram_p1_rdata[19:16];
      default: selected = ram_p1_rdata[3:0];
    endcase
  end

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_bits <= read_q ? selected : 4'd0;
    capture_level3 <= level3_q;
  end

  a_capture_lost: assert property (@(posedge clk) disable iff (!rst_n)
    capture_valid |-> capture_taken)
    else $error("map_read_slice: capture overwritten before it was taken");

endmodule
