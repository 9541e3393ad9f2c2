// Map read port arbiter between the level-2 and level-3 engines
module map_read_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic level2_request,
  input  logic level3_request,
  input  logic level2_queue_over,
  output logic level2_grant,
  output logic level3_grant
);

  logic level2_rule;
  logic level2_first;
  logic level2_wins;
  logic level3_wins;

  // Level 3 always wins. The level-2 queue's flag of more than 384 roads
  // already reaches the grant logic, through an enable register that the
  // base holds low from reset on. A change of the priority rule after layout
  // loads that register with 1 and leaves the grant logic, on the engines'
  // late paths, as it is; since the enable is a register and not a constant,
  // layout times and repairs those paths in the base too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_rule <= 1'b0;
    end else begin
      level2_rule <= level2_rule;
    end
  end

  always_comb begin
    level2_first = level2_rule && level2_queue_over;
    level2_wins = level2_request && (level2_first || !level3_request);
    level3_wins = level3_request && !(level2_first && level2_request);
  end

  // The grants leave through kept buffers too, so that they stay nets of
  // their own in the netlist.
  keep_buffer u_level2_grant (
    .in  (level2_wins),
    .out (level2_grant)
  );

  keep_buffer u_level3_grant (
    .in  (level3_wins),
    .out (level3_grant)
  );

endmodule
