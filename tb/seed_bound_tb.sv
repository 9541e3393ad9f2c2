// Full-load throughput against the seeds of an event, at one LANES value
`timescale 1ns / 1ps

package seed_bound_pkg;
  import road_finder_tb_pkg::*;

  localparam int HITS = 16;
  localparam int FULL_LOAD_FETCHES = 32;

  // Events of 16 hits a plane made to order, counted by the reference search
  class event_maker extends road_model;
    bit [11:0] hits[8][$];
    int        tracks;

    function void clear_hits();
      for (int p = 0; p < 8; p++)
        hits[p].delete();
      tracks = 0;
    endfunction

    function void count(output int event_seeds, output int event_fetches);
      for (int p = 0; p < 8; p++)
        for (int row = 0; row < 64; row++)
          fine[p][row] = '0;
      for (int p = 0; p < 8; p++)
        foreach (hits[p][i])
          fine[p][hits[p][i][11:6]][hits[p][i][5:0]] = 1'b1;
      seeds = 0;
      fetches = 0;
      search(3'd0);
      words.delete();
      event_end_index.delete();
      event_seeds = int'(seeds);
      event_fetches = int'(fetches);
    endfunction

    function bit [11:0] uniform_hit();
      return {6'($urandom_range(63, 0)), 6'($urandom_range(63, 0))};
    endfunction

    // a hit anywhere in the level-0 tile that a random road puts in this plane
    function bit [11:0] road_tile_hit(int plane);
      int bin;
      int tile_x;
      do begin
        bin = $urandom_range(15, 0);
        tile_x = $urandom_range(7, 0) + slope_offset(bin, plane);
      end while (tile_x < 0 || tile_x > 7);
      return {3'($urandom_range(7, 0)), 3'($urandom_range(7, 0)), 3'(tile_x), 3'($urandom_range(7, 0))};
    endfunction

    // one hit a plane at the same place inside the road's level-0 tile, on the map in every plane
    function void template_track(output bit [11:0] track[8]);
      int bin;
      int column;
      int row;
      int fine_x;
      int fine_y;
      bit on_map;
      do begin
        bin = $urandom_range(15, 0);
        column = $urandom_range(7, 0);
        on_map = 1'b1;
        for (int p = 0; p < 8; p++)
          if (column + slope_offset(bin, p) < 0 || column + slope_offset(bin, p) > 7)
            on_map = 1'b0;
      end while (!on_map);
      row = $urandom_range(7, 0);
      fine_x = $urandom_range(7, 0);
      fine_y = $urandom_range(7, 0);
      for (int p = 0; p < 8; p++)
        track[p] = {6'(row * 8 + fine_y), 6'((column + slope_offset(bin, p)) * 8 + fine_x)};
    endfunction

    function void add_template_track();
      bit [11:0] track[8];
      template_track(track);
      for (int p = 0; p < 8; p++)
        hits[p].push_back(track[p]);
      tracks++;
    endfunction

    // The full-load rule: template tracks until the event has 32 fetches, then uniform noise
    // up to 16 hits a plane, drawn again until the count stays at 32.
    function void full_load_event(output int event_seeds);
      int event_fetches;
      forever begin
        clear_hits();
        event_fetches = 0;
        while (event_fetches < FULL_LOAD_FETCHES && tracks < HITS) begin
          add_template_track();
          count(event_seeds, event_fetches);
        end
        if (event_fetches != FULL_LOAD_FETCHES)
          continue;
        for (int attempt = 0; attempt < 4; attempt++) begin
          for (int p = 0; p < 8; p++) begin
            while (hits[p].size() > tracks)
              void'(hits[p].pop_back());
            while (hits[p].size() < HITS)
              hits[p].push_back(uniform_hit());
          end
          count(event_seeds, event_fetches);
          if (event_fetches == FULL_LOAD_FETCHES)
            return;
        end
      end
    endfunction

    // A full-load event whose noise hits are then moved, one at a time, until the event has
    // exactly the wanted seeds at 32 fetches. A move that takes the event further away is
    // refused, and an event that does not get there is drawn again, up to 200 times.
    function bit exact_seed_event(int wanted);
      int event_seeds;
      int event_fetches;
      int cost;
      int new_cost;
      int plane;
      int index;
      bit [11:0] old_hit;
      for (int draw = 0; draw < 200; draw++) begin
        full_load_event(event_seeds);
        if (tracks >= HITS)
          continue;
        cost = (event_seeds > wanted) ? event_seeds - wanted : wanted - event_seeds;
        for (int step = 0; step < 4000 && cost != 0; step++) begin
          plane = $urandom_range(7, 0);
          index = $urandom_range(HITS - 1, tracks);
          old_hit = hits[plane][index];
          hits[plane][index] = $urandom_range(1, 0) ? uniform_hit() : road_tile_hit(plane);
          count(event_seeds, event_fetches);
          new_cost = (event_seeds > wanted) ? event_seeds - wanted : wanted - event_seeds;
          if (event_fetches != FULL_LOAD_FETCHES)
            new_cost += 1000;
          if (new_cost <= cost)
            cost = new_cost;
          else
            hits[plane][index] = old_hit;
        end
        if (cost == 0)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // 16 template tracks and nothing else, with single tracks drawn again until there are 32
    // fetches
    function void track_event();
      int event_seeds;
      int event_fetches;
      int cost;
      int new_cost;
      int index;
      bit [11:0] old_track[8];
      bit [11:0] new_track[8];
      forever begin
        clear_hits();
        for (int t = 0; t < HITS; t++)
          add_template_track();
        count(event_seeds, event_fetches);
        cost = (event_fetches > FULL_LOAD_FETCHES) ? event_fetches - FULL_LOAD_FETCHES
                                                   : FULL_LOAD_FETCHES - event_fetches;
        for (int step = 0; step < 2000 && cost != 0; step++) begin
          index = $urandom_range(HITS - 1, 0);
          template_track(new_track);
          for (int p = 0; p < 8; p++) begin
            old_track[p] = hits[p][index];
            hits[p][index] = new_track[p];
          end
          count(event_seeds, event_fetches);
          new_cost = (event_fetches > FULL_LOAD_FETCHES) ? event_fetches - FULL_LOAD_FETCHES
                                                         : FULL_LOAD_FETCHES - event_fetches;
          if (new_cost <= cost)
            cost = new_cost;
          else
            for (int p = 0; p < 8; p++)
              hits[p][index] = old_track[p];
        end
        if (cost == 0)
          return;
      end
    endfunction

    // One hit in every level-0 tile of two neighbouring rows, at a random place in the tile
    function void two_row_event();
      int row;
      row = $urandom_range(6, 0);
      clear_hits();
      for (int p = 0; p < 8; p++)
        for (int tile = 0; tile < HITS; tile++)
          hits[p].push_back({3'(row + tile / 8), 3'($urandom_range(7, 0)), 3'(tile % 8),
                             3'($urandom_range(7, 0))});
    endfunction

    // hit words of the event in a random order per plane, then its end-of-event word
    function void shuffled_words(int plane, bit [2:0] tag, ref bit [15:0] plane_words[$]);
      bit [11:0] order[$];
      order = hits[plane];
      order.shuffle();
      foreach (order[i])
        plane_words.push_back({1'b0, tag, order[i]});
      plane_words.push_back({1'b1, tag, 12'($urandom())});
    endfunction
  endclass

endpackage

module seed_bound_tb #(
  parameter int LANES = 16
);
  import road_finder_tb_pkg::*;
  import seed_bound_pkg::*;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic test_mode = 1'b1;

  always #5.0 clk = ~clk;

  initial begin
    #7.3;
    forever #10.0 axi_clk = ~axi_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // design under test, with the register port idle
  logic [127:0] hit_data = '0;
  logic [7:0]   hit_valid = '0;
  wire  [7:0]   hit_ready;
  wire  [31:0]  road_data;
  wire          road_valid;
  wire  [15:0]  scan_out;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;

  road_finder #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .hit_data      (hit_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .road_data     (road_data),
    .road_valid    (road_valid),
    .road_ready    (1'b1),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0)
  );

  // hit sources, a word offered in every cycle
  bit [15:0] stream[8][$];
  int        accepted[8];
  bit        ready_seen[8];
  bit        feeding = 1'b0;

  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (hit_valid[p] && ready_seen[p]) begin
        accepted[p]++;
        hit_valid[p] = 1'b0;
      end
      if (!hit_valid[p] && feeding && accepted[p] < stream[p].size()) begin
        hit_valid[p] = 1'b1;
        hit_data[16*p +: 16] = stream[p][accepted[p]];
      end
      ready_seen[p] = hit_ready[p];
    end
  end

  // fitter, always ready
  bit [31:0] got_words[$];
  longint    got_cycle[$];

  always @(negedge clk) begin
    if (rst_n && road_valid) begin
      got_words.push_back(road_data);
      got_cycle.push_back(cycle);
    end
  end

  // The reset falls once in test mode, where it reaches every flop straight from its port.
  initial begin
    #1.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
  end

  int errors = 0;

  task automatic restart();
    feeding = 1'b0;
    @(negedge clk);
    hit_valid = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      stream[p].delete();
      accepted[p] = 0;
      ready_seen[p] = 1'b0;
    end
    got_words.delete();
    got_cycle.delete();
    repeat (8) @(posedge clk);
    #2.5;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Feeds the streams, compares every word with the reference search and prints the mean
  // interval between end-of-event words over the middle half of the events.
  task automatic measure(string label);
    road_model model;
    int ends[$];
    int first;
    int last;
    int shown;
    longint start;
    real cycles_per_event;

    model = new();
    for (int p = 0; p < 8; p++)
      model.stream[p] = stream[p];
    model.run();

    start = cycle;
    feeding = 1'b1;
    while (got_words.size() < model.words.size() && cycle - start < 400000)
      @(posedge clk);
    repeat (200) @(posedge clk);

    shown = 0;
    foreach (model.words[i])
      if (i >= got_words.size() || got_words[i] !== model.words[i])
        shown++;
    if (shown != 0 || got_words.size() != model.words.size()) begin
      errors++;
      $display("ERROR %s: %0d words out, %0d expected, %0d differ", label, got_words.size(),
               model.words.size(), shown);
    end

    foreach (got_words[i])
      if (got_words[i][31])
        ends.push_back(i);
    if (ends.size() < 8) begin
      errors++;
      $display("ERROR %s: only %0d events out", label, ends.size());
      return;
    end
    first = ends.size() / 4;
    last = (3 * ends.size()) / 4;
    cycles_per_event = real'(got_cycle[ends[last]] - got_cycle[ends[first]]) / real'(last - first);
    $display("SEED BOUND lanes %0d  %s  events %0d  seeds %0.2f  fetches %0.2f  cycles an event %0.2f",
             LANES, label, model.events, real'(model.seeds) / real'(model.events),
             real'(model.fetches) / real'(model.events), cycles_per_event);
  endtask

  // The first event, end-of-event words of tag 7 alone, is dropped by alignment.
  task automatic start_streams();
    for (int p = 0; p < 8; p++)
      stream[p].push_back({1'b1, 3'd7, 12'($urandom())});
  endtask

  // events of exactly the given seeds
  task automatic run_exact(int wanted, int events);
    event_maker maker;
    maker = new();
    restart();
    start_streams();
    for (int n = 0; n < events; n++) begin
      if (!maker.exact_seed_event(wanted)) begin
        errors++;
        $display("ERROR exact %0d: no such event found", wanted);
        return;
      end
      for (int p = 0; p < 8; p++)
        maker.shuffled_words(p, 3'(n), stream[p]);
    end
    measure($sformatf("exact %0d", wanted));
  endtask

  // full-load events drawn again while they have more than the given seeds
  task automatic run_capped(int most, int events);
    event_maker maker;
    int event_seeds;
    maker = new();
    restart();
    start_streams();
    for (int n = 0; n < events; n++) begin
      do
        maker.full_load_event(event_seeds);
      while (event_seeds > most);
      for (int p = 0; p < 8; p++)
        maker.shuffled_words(p, 3'(n), stream[p]);
    end
    measure((most < (1 << 30)) ? $sformatf("at most %0d", most) : "random");
  endtask

  task automatic run_tracks(int events);
    event_maker maker;
    maker = new();
    restart();
    start_streams();
    for (int n = 0; n < events; n++) begin
      maker.track_event();
      for (int p = 0; p < 8; p++)
        maker.shuffled_words(p, 3'(n), stream[p]);
    end
    measure("16 tracks");
  endtask

  task automatic run_two_rows(int events);
    event_maker maker;
    maker = new();
    restart();
    start_streams();
    for (int n = 0; n < events; n++) begin
      maker.two_row_event();
      for (int p = 0; p < 8; p++)
        maker.shuffled_words(p, 3'(n), stream[p]);
    end
    measure("two rows");
  endtask

  // the testbench's full-load case, read from its files
  task automatic run_full_load_case();
    bit [16:0] file_words[4096];
    restart();
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 4096; i++)
        file_words[i] = 17'h1_0000;
      $readmemh($sformatf("tests/cases/full_load/plane%0d.hex", p), file_words);
      for (int i = 0; i < 4096 && !file_words[i][16]; i++)
        stream[p].push_back(file_words[i][15:0]);
    end
    measure("full_load");
  endtask

  // +seeds=A,B,... exact-seed runs, +cap=N random full-load events of at most N seeds,
  // +random random full-load events, +draw=N another draw of every event
  initial begin
    string list;
    int wanted;
    int position;
    int cap;
    int events;
    int draw;
    #2.0;
    if ($value$plusargs("draw=%d", draw))
      process::self().srandom(draw);
    if (!$value$plusargs("events=%d", events))
      events = 64;
    run_full_load_case();
    if ($test$plusargs("random"))
      run_capped(1 << 30, 300);
    if ($value$plusargs("seeds=%s", list)) begin
      position = 0;
      while (position < list.len()) begin
        wanted = 0;
        while (position < list.len() && list[position] != ",") begin
          wanted = wanted * 10 + (list[position] - "0");
          position++;
        end
        position++;
        run_exact(wanted, events);
      end
    end
    if ($value$plusargs("cap=%d", cap))
      run_capped(cap, 300);
    if ($test$plusargs("tracks"))
      run_tracks(events);
    if ($test$plusargs("two_rows"))
      run_two_rows(events);
    if (errors == 0)
      $display("SEED BOUND PASS");
    else
      $display("SEED BOUND FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// One top for each LANES value that the interface allows
module seed_bound_lanes2;
  seed_bound_tb #(.LANES(2)) bench ();
endmodule

module seed_bound_lanes4;
  seed_bound_tb #(.LANES(4)) bench ();
endmodule

module seed_bound_lanes8;
  seed_bound_tb #(.LANES(8)) bench ();
endmodule

module seed_bound_lanes16;
  seed_bound_tb #(.LANES(16)) bench ();
endmodule
