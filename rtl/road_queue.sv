// Road queue: 512-entry FIFO on one dual-port SRAM
//
// Entries are written on port 0 and read back on port 1 into a short chain of
// output registers, the head and the next entry first, which keep one pop per
// cycle in spite of the two-cycle read. A road at the head may be popped
// together with an end token in the next entry. With a third register the next
// entry stays filled while the head pops every cycle, so such a pair is seen in
// time. While the SRAM and the read in flight are empty, a push goes straight
// into a free output register, so an empty queue adds one cycle. Occupancy
// counts every entry for flow control and roads alone for the level-2 priority
// rule.
module road_queue
  import road_finder_pkg::*;
#(
  parameter int OUTPUTS = 2,
  parameter int OVER_ROADS = 0,
  parameter bit GATE_OUTPUTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  input  logic        pop_pair,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        next_token,
  output logic [9:0]  count,
  output logic [9:0]  road_count,
  output logic        roads_over,

  output logic        ram_p0_en,
  output logic        ram_p0_we,
  output logic [8:0]  ram_p0_addr,
  output logic [31:0] ram_p0_wdata,
  output logic        ram_p1_en,
  output logic [8:0]  ram_p1_addr,
  input  logic [31:0] ram_p1_rdata
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  ram_count;
  logic        read_pending;

  // output registers, the head first
  logic [OUTPUTS-1:0][31:0] slot_data;
  logic [OUTPUTS-1:0][31:0] slot_next;
  logic [2:0]               held;
  logic [2:0]               kept;

  logic        ram_empty;
  logic        bypass;
  logic        to_ram;
  logic        read_issue;
  logic [2:0]  outstanding;
  logic [2:0]  popped;
  logic        incoming_valid;
  logic [31:0] incoming_data;

  assign ram_empty = ram_count == 10'd0;
  assign head_valid = held != 3'd0;
  assign head_data = slot_data[0];
  assign next_token = held >= 3'd2 && slot_data[1][31];
  assign outstanding = held + 3'(read_pending);
  assign popped = 3'(pop) + 3'(pop_pair);
  assign kept = held - popped;

  // push path
  assign bypass = ram_empty && !read_pending && kept < 3'(OUTPUTS);
  assign to_ram = push && !bypass;

  // Read ahead only when the entry is sure to find a register when it lands.
  assign read_issue = !ram_empty && outstanding <= 3'(OUTPUTS - 1) + popped;

  assign incoming_valid = read_pending || (push && bypass);
  assign incoming_data = read_pending ? ram_p1_rdata : push_data;

  // SRAM pins
  assign ram_p0_en = to_ram;
  assign ram_p0_we = to_ram;
  assign ram_p0_addr = write_pointer;
  assign ram_p0_wdata = push_data;
  assign ram_p1_en = read_issue;
  assign ram_p1_addr = read_pointer;

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ram_count <= '0;
      read_pending <= 1'b0;
      count <= '0;
      road_count <= '0;
    end else begin
      if (to_ram) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      ram_count <= ram_count + 10'(to_ram) - 10'(read_issue);
      read_pending <= read_issue;
      count <= count + 10'(push) - 10'(popped);
      road_count <= road_count + 10'(push && !push_data[31]) - 10'(pop && !head_data[31]);
    end
  end

  // Road count over OVER_ROADS, registered. The count moves by one road at
  // most in a cycle, so the flag is taken from compares of the present count
  // and only the push and pop choose among them.
  generate
    if (OVER_ROADS > 0) begin : g_over
      logic road_push;
      logic road_pop;

      assign road_push = push && !push_data[31];
      assign road_pop = pop && !head_data[31];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          roads_over <= 1'b0;
        end else if (road_push && !road_pop) begin
          roads_over <= road_count >= 10'(OVER_ROADS);
        end else if (road_pop && !road_push) begin
          roads_over <= road_count >= 10'(OVER_ROADS + 2);
        end else begin
          roads_over <= road_count >= 10'(OVER_ROADS + 1);
        end
      end

      a_roads_over: assert property (@(posedge clk) disable iff (!rst_n) roads_over == (road_count > 10'(OVER_ROADS)))
        else $error("road_queue: road count flag differs from the count");
    end else begin : g_no_over
      assign roads_over = 1'b0;
    end
  endgenerate

  // output registers: shift out the popped entries, append the incoming one
  always_comb begin
    for (int i = 0; i < OUTPUTS; i++) begin
      slot_next[i] = slot_data[i];
      if (pop_pair && i + 2 < OUTPUTS) begin
        slot_next[i] = slot_data[i + 2];
      end else if (pop && !pop_pair && i + 1 < OUTPUTS) begin
        slot_next[i] = slot_data[i + 1];
      end
      if (incoming_valid && kept == 3'(i)) begin
        slot_next[i] = incoming_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= kept + 3'(incoming_valid);
    end
  end

  // The output registers change only on a pop or an arriving entry, so
  // their clock is gated by that where it saves.
  logic slot_load;

  assign slot_load = pop | incoming_valid;

  generate
    if (GATE_OUTPUTS) begin : g_slot_gate
      logic slot_clk;

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_load),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= slot_next;
      end
    end else begin : g_slot_free
      always_ff @(posedge clk) begin
        slot_data <= slot_next;
      end
    end
  endgenerate

  a_slot_gate: assert property (@(posedge clk) disable iff (!rst_n) slot_next !== slot_data |-> slot_load)
    else $error("road_queue: output registers change with their clock gate shut");
  a_push_full: assert property (@(posedge clk) disable iff (!rst_n) push |-> count < 10'(QUEUE_DEPTH))
    else $error("road_queue: push while full");
  a_pop_empty: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("road_queue: pop while empty");
  a_pop_pair: assert property (@(posedge clk) disable iff (!rst_n)
    pop_pair |-> pop && head_valid && !head_data[31] && next_token)
    else $error("road_queue: two-entry pop without a road followed by an end token");
  a_pair_event: assert property (@(posedge clk) disable iff (!rst_n)
    pop_pair |-> slot_data[1][30:27] == head_data[30:27])
    else $error("road_queue: end token popped with a road of another buffer or tag");
  a_count: assert property (@(posedge clk) disable iff (!rst_n)
    count == ram_count + 10'(outstanding) && road_count <= count)
    else $error("road_queue: occupancy count differs from the entries held");
  a_landing: assert property (@(posedge clk) disable iff (!rst_n) incoming_valid |-> kept < 3'(OUTPUTS))
    else $error("road_queue: entry arrives with no free output register");
  a_same_address: assert property (@(posedge clk) disable iff (!rst_n)
    !(ram_p0_en && ram_p1_en && ram_p0_addr == ram_p1_addr))
    else $error("road_queue: read and write of one address in one cycle");

endmodule
