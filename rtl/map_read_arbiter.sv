// Map read port arbiter between the level-2 and level-3 engines
module map_read_arbiter (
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
  // already reaches the grant logic, through an enable that a buffer which
  // synthesis keeps holds low, so that a change of the priority rule after
  // layout ties that buffer high and leaves the grant logic, on the engines'
  // late paths, as it is.
  keep_buffer u_level2_rule (
    .in  (1'b0),
    .out (level2_rule)
  );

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
