// Refinement engine of one level of the road search
//
// The engine pops a road from its queue and fetches the four sub-tile bits
// under it in every plane, from the level-1 maps at level 1 and from port 1 of
// the map SRAMs at levels 2 and 3. Two cycles after the pop the captured bits
// are masked with the parent's planes and counted per child. Passing children
// go to the next queue one per cycle in ascending child index, straight from
// the capture when nothing older waits. An end token right behind the popped
// road is popped with it and pushed after the road's children, so it costs no
// fetch cycle. A fetch starts only when four downstream entries (five with a
// token) and one slot of the child-mask FIFO can be reserved, so a granted
// fetch never waits on a full queue.
module refine_engine
  import road_finder_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        threshold,

  // upstream queue head
  input  logic              head_valid,
  input  queue_entry_t      head,
  input  logic              next_token,
  output logic              pop,
  output logic              pop_pair,

  // fetch of the sub-tile bits
  output logic              fetch_request,
  input  logic              fetch_grant,
  output logic              fetch_valid,
  output map_fetch_t        fetch,
  input  logic [7:0][3:0]   fetch_bits,
  output logic              fetch_taken,

  // downstream queue
  input  logic [9:0]        downstream_count,
  output logic              push,
  output logic [31:0]       push_data,

  // end token popped
  output logic              release_valid,
  output logic              release_buffer
);

  localparam int SLOTS = 3;

  // items: the four children, then the end token in bit 4
  typedef struct packed {
    logic            buffer;
    logic [2:0]      tag;
    logic [3:0]      bin;
    logic [5:0]      seed;
    logic [1:0]      c1;
    logic [1:0]      c2;
    logic            first;
    logic [4:0]      items;
    logic [3:0][7:0] planes;
  } pending_t;

  // reservations
  logic       credit_ok;
  logic       credit_pair_ok;
  logic [5:0] reserved;
  logic [1:0] slots;
  logic       slot_ok;
  logic [2:0] refund;

  // pipeline registers
  logic         w_valid;
  logic         w_rides;
  queue_entry_t w_parent;
  logic         d_valid;
  logic         d_rides;
  /* verilator lint_off UNUSEDSIGNAL */
  queue_entry_t d_parent;
  /* verilator lint_on UNUSEDSIGNAL */

  // child-mask FIFO
  pending_t [SLOTS-1:0] pending;
  pending_t [SLOTS-1:0] pending_next;
  logic [1:0]           pending_count;
  logic [1:0]           pending_count_next;

  logic             taking;
  logic             granted;
  logic             first_try;
  logic [3:0][7:0]  child_planes;
  logic [3:0]       pass;
  pending_t         decided;
  logic             decided_any;
  logic             from_fifo;
  pending_t         source;
  logic [1:0]       child;
  logic             push_token;
  logic [4:0]       item_onehot;
  logic [4:0]       remaining;
  logic             last_item;
  logic             retire;
  logic             store;
  pending_t         store_record;
  logic [1:0]       finished;
  logic [2:0]       decided_items;
  logic [2:0]       decided_reserve;

  // pop and fetch request
  assign slot_ok = slots < 2'(SLOTS);
  assign taking = head_valid && credit_ok && slot_ok;
  assign granted = (LEVEL == 1) || fetch_grant;
  assign fetch_request = taking && !head.end_token;
  assign pop = taking && (head.end_token || granted);
  assign pop_pair = pop && !head.end_token && next_token && credit_pair_ok;

  // tile of the popped road in every plane
  map_fetch_t head_fetch;

  always_comb begin
    head_fetch.buffer = head.buffer;
    head_fetch.c1 = head.c1;
    head_fetch.c2 = head.c2;
    for (int p = 0; p < 8; p++) begin
      logic [3:0] column;
      column = plane_column(head.seed[2:0], head.bin, 3'(p));
      head_fetch.tile[p] = {column[3], head.seed[5:3], column[2:0]};
    end
  end

  // Level 1 registers its tile request because the level-1 maps sit at the far
  // end of the map columns. The SRAM ports of levels 2 and 3 take it directly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic            fetch_buffer;
  logic [7:0][6:0] fetch_tile;
  logic [1:0]      fetch_c1;
  logic [1:0]      fetch_c2;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    if (LEVEL == 1) begin : g_registered_fetch
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fetch_valid <= 1'b0;
        end else begin
          fetch_valid <= pop && !head.end_token;
        end
      end

      always_ff @(posedge clk) begin
        fetch_buffer <= head_fetch.buffer;
        fetch_tile <= head_fetch.tile;
        fetch_c1 <= head_fetch.c1;
        fetch_c2 <= head_fetch.c2;
      end

      assign fetch = {fetch_buffer, fetch_tile, fetch_c1, fetch_c2};
    end else begin : g_direct_fetch
      assign fetch_valid = fetch_request && fetch_grant;
      assign fetch = head_fetch;
    end
  endgenerate

  // fetch and decide stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_rides <= 1'b0;
      d_valid <= 1'b0;
      d_rides <= 1'b0;
    end else begin
      w_valid <= pop;
      w_rides <= pop_pair;
      d_valid <= w_valid;
      d_rides <= w_rides;
    end
  end

  always_ff @(posedge clk) begin
    w_parent <= head;
    d_parent <= w_parent;
  end

  // children of the decided road
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 8; p++) begin
        child_planes[c][p] = d_parent.planes[p] && fetch_bits[p][c];
      end
      pass[c] = popcount8(child_planes[c]) >= threshold;
    end
  end

  assign fetch_taken = d_valid && !d_parent.end_token;

  always_comb begin
    decided.buffer = d_parent.buffer;
    decided.tag = d_parent.tag;
    decided.bin = d_parent.bin;
    decided.seed = d_parent.seed;
    decided.c1 = d_parent.c1;
    decided.c2 = d_parent.c2;
    decided.first = 1'b1;
    decided.items = d_parent.end_token ? 5'b10000 : {d_rides, pass};
    decided.planes = child_planes;
  end

  assign decided_any = d_valid && decided.items != 5'd0;

  // push source: the oldest waiting entry, else the decided road
  assign from_fifo = pending_count != 2'd0;
  assign source = from_fifo ? pending[0] : decided;
  assign push = from_fifo || decided_any;

  always_comb begin
    child = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (source.items[c]) begin
        child = 2'(c);
      end
    end
  end

  // the end token goes after the last child
  assign push_token = source.items[3:0] == 4'd0;
  assign item_onehot = push_token ? 5'b10000 : {1'b0, 4'b0001 << child};
  assign remaining = source.items & ~item_onehot;
  assign last_item = remaining == 5'd0;

  // child-mask FIFO update
  assign retire = from_fifo && last_item;
  assign store = from_fifo ? decided_any : decided_any && !last_item;

  always_comb begin
    store_record = decided;
    if (!from_fifo) begin
      store_record.items = remaining;
      store_record.first = 1'b0;
    end
  end

  always_comb begin
    logic [1:0] slot;
    pending_next = pending;
    if (from_fifo && !last_item) begin
      pending_next[0].items = remaining;
      pending_next[0].first = 1'b0;
    end
    if (retire) begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        pending_next[i] = pending[i + 1];
      end
    end
    slot = pending_count - 2'(retire);
    for (int i = 0; i < SLOTS; i++) begin
      if (store && slot == 2'(i)) begin
        pending_next[i] = store_record;
      end
    end
    pending_count_next = slot + 2'(store);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count_next;
    end
  end

  // The FIFO's records change only when the FIFO sends or takes a record,
  // so their clock is gated by that.
  logic pending_load;
  logic pending_clk;

  assign pending_load = from_fifo | store;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= pending_next;
  end

  // slot and credit accounting
  assign finished = 2'(d_valid && !decided_any) + 2'(!from_fifo && decided_any && last_item) + 2'(retire);
  assign decided_items = 3'(popcount8({3'd0, decided.items}));
  assign decided_reserve = d_rides ? 3'd5 : 3'd4;
  assign refund = d_valid ? decided_reserve - decided_items : 3'd0;

  logic [2:0] refund_q;
  logic       pair_q;
  logic [2:0] room;
  logic [5:0] pop_reserve;

  assign pop_reserve = pop_pair ? 6'd5 : (pop ? 6'd4 : 6'd0);

  // The room flags are one cycle ahead. They cover the entries that a pop in
  // this cycle reserves, four or five, which pair_q tells apart in the next.
  assign credit_ok = pair_q ? room[1] : room[0];
  assign credit_pair_ok = pair_q ? room[2] : room[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
      reserved <= '0;
      refund_q <= '0;
      pair_q <= 1'b0;
      room <= '0;
    end else begin
      slots <= slots + 2'(pop) - finished;
      reserved <= reserved + pop_reserve - 6'(push) - 6'(refund_q);
      refund_q <= refund;
      pair_q <= pop_pair;
      for (int i = 0; i < 3; i++) begin
        room[i] <= 11'(downstream_count) + 11'(reserved) + 11'(8 + i) <= 11'(QUEUE_DEPTH);
      end
    end
  end

  // push data
  logic [ROAD_COUNT_BITS-1:0] event_roads;
  queue_entry_t               child_entry;
  road_word_t                 child_word;

  always_comb begin
    child_entry = '0;
    child_entry.buffer = source.buffer;
    child_entry.tag = source.tag;
    if (!push_token) begin
      child_entry.bin = source.bin;
      child_entry.seed = source.seed;
      child_entry.c1 = (LEVEL == 1) ? child : source.c1;
      child_entry.c2 = (LEVEL == 2) ? child : source.c2;
      child_entry.planes = source.planes[child];
    end
    child_entry.end_token = push_token;

    child_word.end_of_event = 1'b0;
    child_word.tag = source.tag;
    child_word.bin = source.bin;
    child_word.seed = source.seed;
    child_word.c1 = source.c1;
    child_word.c2 = source.c2;
    child_word.c3 = child;
    child_word.planes = source.planes[child];
    child_word.zero = '0;

    if (LEVEL == 3) begin
      push_data = push_token ? end_of_event_word(source.tag, event_roads) : child_word;
    end else begin
      push_data = child_entry;
    end
  end

  // end token pops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pop && (head.end_token || pop_pair);
    end
  end

  always_ff @(posedge clk) begin
    release_buffer <= head.buffer;
  end

  // level 3: road count per event
  generate
    if (LEVEL == 3) begin : g_last_level
      logic low_ones;
      logic high_ones;
      logic count_load;
      logic count_clk;

      // The count is kept in two bytes, with a flag register for a full high
      // byte, so that no carry chain runs behind the push decision.
      assign low_ones = &event_roads[7:0];

      // the count changes only on a push
      assign count_load = push && (push_token || !(low_ones && high_ones));

      clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_load),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          event_roads <= '0;
          high_ones <= 1'b0;
        end else begin
          if (push && push_token) begin
            event_roads <= '0;
            high_ones <= 1'b0;
          end else if (push && !(low_ones && high_ones)) begin
            event_roads[7:0] <= event_roads[7:0] + 8'd1;
            if (low_ones) begin
              event_roads[15:8] <= event_roads[15:8] + 8'd1;
              high_ones <= event_roads[15:8] == 8'hFE;
            end
          end
        end
      end
    end else begin : g_inner_level
      assign event_roads = '0;
    end
  endgenerate

  // A request refused last cycle is the same head waiting for the ports.
  logic denied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denied <= 1'b0;
    end else begin
      denied <= fetch_request && !granted;
    end
  end

  assign first_try = !denied;

  // Pop to first child push within five cycles when the read ports were free and
  // no older children hold the push port. The children are decided exactly two
  // cycles after the pop, so the first push, or the drop of a road without
  // children, is checked in that cycle.
  logic fetch_pop;
  logic first_push;
  logic dropped;

  assign fetch_pop = pop && !head.end_token;
  assign first_push = push && source.first && !push_token;
  assign dropped = d_valid && !d_parent.end_token && pass == 4'd0;

  // In test mode a reset pulse can fall between two edges, where disable iff
  // never sees it, and $past would still hold a pop that the reset cancelled.
  // The check therefore waits for two edges after every reset. Only the
  // assertion reads this register, so synthesis removes it.
  logic [1:0] since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else begin
      since_reset <= {since_reset[0], 1'b1};
    end
  end

  a_first_child: assert property (@(posedge clk) disable iff (!rst_n)
    since_reset[1] && $past(fetch_pop && first_try, 2) && pending_count == 2'd0 |-> first_push || dropped)
    else $error("refine_engine: first child later than five cycles after the pop");

  a_slots: assert property (@(posedge clk) disable iff (!rst_n) pending_count_next <= 2'(SLOTS))
    else $error("refine_engine: child-mask FIFO overflow");

  a_pending_gate: assert property (@(posedge clk) disable iff (!rst_n) pending_next !== pending |-> pending_load)
    else $error("refine_engine: child-mask FIFO changes with its clock gate shut");

  a_credit: assert property (@(posedge clk) disable iff (!rst_n)
    11'(downstream_count) + 11'(reserved) <= 11'(QUEUE_DEPTH))
    else $error("refine_engine: more downstream entries reserved than free");

  a_pair_pop: assert property (@(posedge clk) disable iff (!rst_n)
    pop_pair |-> head_valid && !head.end_token && next_token)
    else $error("refine_engine: two-entry pop without a road and its end token");

  // Pushes of one event until its end token, for the order check. Only the
  // assertion reads these registers.
  logic       event_open;
  logic [3:0] event_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
    end else if (push) begin
      event_open <= !push_token;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      event_id <= {source.buffer, source.tag};
    end
  end

  a_push_order: assert property (@(posedge clk) disable iff (!rst_n)
    push && event_open |-> {source.buffer, source.tag} == event_id)
    else $error("refine_engine: entry of a new event pushed before the end token of the last");

endmodule
