// Hit port of one plane with a two-entry skid buffer
module hit_ingress
  import road_finder_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  hit_word_t hit_data,
  input  logic      hit_valid,
  output logic      hit_ready,
  output logic      word_valid,
  output hit_word_t word,
  input  logic      word_pop
);

  logic      skid_valid;
  hit_word_t skid_word;
  logic      accept;
  logic      head_free;
  logic      skid_valid_next;

  assign accept = hit_valid & hit_ready;
  assign head_free = ~word_valid | word_pop;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      if (head_free) begin
        word_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      hit_ready <= ~skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        word <= skid_word;
      end else if (accept) begin
        word <= hit_data;
      end
    end
  end

  // skid entry, loaded only when a word arrives behind a stalled head
  logic skid_load;
  logic skid_clk;

  assign skid_load = !head_free && accept;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!head_free && accept) begin
      skid_word <= hit_data;
    end
  end

  // ready is low whenever the skid entry is taken
  assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> !hit_ready);
  assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> word_valid);

endmodule
