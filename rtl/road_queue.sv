// Road queue: 512-entry FIFO on one dual-port SRAM
//
// Entries are written on port 0 and read back on port 1 into two output
// registers, the head and the next entry, which keep one pop per cycle in
// spite of the two-cycle read. While the SRAM and the read in flight are empty,
// a push goes straight into a free output register, so an empty queue adds one
// cycle. Occupancy counts every entry for flow control and roads alone for the
// level-2 priority rule.
module road_queue
  import road_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [9:0]  count,
  output logic [9:0]  road_count,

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
  logic        next_valid;
  logic [31:0] next_data;

  logic        ram_empty;
  logic        bypass;
  logic        to_ram;
  logic        read_issue;
  logic [1:0]  outstanding;
  logic        incoming_valid;
  logic [31:0] incoming_data;

  assign ram_empty = ram_count == 10'd0;
  assign outstanding = 2'(head_valid) + 2'(next_valid) + 2'(read_pending);

  // push path
  assign bypass = ram_empty && !read_pending && !next_valid;
  assign to_ram = push && !bypass;

  // Read ahead only when the entry is sure to find a register when it lands.
  assign read_issue = !ram_empty && (outstanding <= 2'd1 || (pop && outstanding == 2'd2));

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
      count <= count + 10'(push) - 10'(pop);
      road_count <= road_count + 10'(push && !push_data[31]) - 10'(pop && !head_data[31]);
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop && next_valid) begin
      next_valid <= incoming_valid;
    end else if (pop || !head_valid) begin
      head_valid <= incoming_valid;
    end else if (!next_valid) begin
      next_valid <= incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && next_valid) begin
      head_data <= next_data;
      next_data <= incoming_data;
    end else if (pop || !head_valid) begin
      head_data <= incoming_data;
    end else if (!next_valid) begin
      next_data <= incoming_data;
    end
  end

  a_push_full: assert property (@(posedge clk) disable iff (!rst_n) push |-> count < 10'(QUEUE_DEPTH))
    else $error("road_queue: push while full");
  a_pop_empty: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("road_queue: pop while empty");
  a_same_address: assert property (@(posedge clk) disable iff (!rst_n)
    !(ram_p0_en && ram_p1_en && ram_p0_addr == ram_p1_addr))
    else $error("road_queue: read and write of one address in one cycle");

endmodule
