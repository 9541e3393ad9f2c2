// Event tag alignment and checking for all eight planes.
// After reset every plane holds its first word until all eight hold one. The
// start tag is one past the newest of them (relative to plane 0), and each
// plane then drops words silently until that tag comes. From then on a plane
// expects one tag at a time: older words are dropped and a newer word closes
// the expected event without being consumed, both counted as tag errors.
module event_sync
  import road_finder_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic      [7:0]      word_valid,
  input  hit_word_t [7:0]      word,
  input  logic      [7:0]      bin_ready,
  input  logic      [7:0]      close_ready,
  output logic      [7:0]      word_pop,
  output logic      [7:0]      hit_take,
  output logic      [7:0]      event_close,
  output logic                 start_valid,
  output logic      [2:0]      start_tag,
  output logic [3:0]           hit_binned,
  output logic                 tag_error
);

  logic             aligned;
  logic [7:0]       seeking;
  logic [7:0][2:0]  expected;

  logic [7:0][2:0]  distance;
  logic [7:0]       matching;
  logic [7:0]       behind;
  logic [7:0]       live;
  logic [7:0]       skip;
  logic [7:0]       pass;
  logic [7:0]       error_request;
  logic [7:0]       error_grant;
  logic [7:0]       discard;
  logic [7:0]       force_close;

  logic signed [2:0] spread [8];
  logic signed [2:0] newest;
  logic [2:0]        common_start;

  logic [3:0]        take_count;
  logic [3:0]        take_count_q;

  // per-plane tag check
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      distance[p] = word[p].tag - expected[p];
      matching[p] = (distance[p] == 3'd0);
      behind[p] = distance[p][2];
      live[p] = aligned & word_valid[p];
      skip[p] = live[p] & seeking[p] & ~matching[p];
      pass[p] = live[p] & matching[p] & bin_ready[p] & (~word[p].end_of_event | close_ready[p]);
      error_request[p] = live[p] & ~seeking[p] & ~matching[p] & (behind[p] | (bin_ready[p] & close_ready[p]));
    end
  end

  // one tag error per cycle, lowest plane first
  assign error_grant = error_request & ~(error_request - 8'd1);
  assign discard = error_grant & behind;
  assign force_close = error_grant & ~behind;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word_pop[p] = skip[p] | pass[p] | discard[p];
      hit_take[p] = pass[p] & ~word[p].end_of_event;
      event_close[p] = (pass[p] & word[p].end_of_event) | force_close[p];
    end
  end

  // start tag from the first word of every plane
  always_comb begin
    newest = 3'sd0;
    for (int p = 0; p < 8; p++) begin
      spread[p] = word[p].tag - word[0].tag;
      if (spread[p] > newest) begin
        newest = spread[p];
      end
    end
    common_start = word[0].tag + newest + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      seeking <= '0;
      start_valid <= 1'b0;
      start_tag <= '0;
    end else begin
      start_valid <= 1'b0;
      if (!aligned && (&word_valid)) begin
        aligned <= 1'b1;
        seeking <= '1;
        start_valid <= 1'b1;
        start_tag <= common_start;
      end
      for (int p = 0; p < 8; p++) begin
        if (live[p] && matching[p]) begin
          seeking[p] <= 1'b0;
        end
      end
    end
  end

  // expected tags, loaded at the start and when a plane closes an event
  logic expected_load;
  logic expected_clk;

  assign expected_load = (!aligned && (&word_valid)) || (|event_close);

  clock_gate u_expected_gate (
    .clk       (clk),
    .enable    (expected_load),
    .scan_en   (scan_en),
    .gated_clk (expected_clk)
  );

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      if (!aligned && (&word_valid)) begin
        for (int p = 0; p < 8; p++) begin
          expected[p] <= common_start;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (event_close[p]) begin
          expected[p] <= expected[p] + 3'd1;
        end
      end
    end
  end

  // counter increments
  always_comb begin
    take_count = '0;
    for (int p = 0; p < 8; p++) begin
      take_count = take_count + {3'd0, hit_take[p]};
    end
  end

  assign hit_binned = take_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_count_q <= '0;
      tag_error <= 1'b0;
    end else begin
      take_count_q <= take_count;
      tag_error <= |error_grant;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(error_grant));
  assert property (@(posedge clk) disable iff (!rst_n) !(aligned == 1'b0 && |word_pop));

endmodule
