// Map read port arbiter between the level-2 and level-3 engines
module map_read_arbiter (
  input  logic       level2_request,
  input  logic       level3_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] level2_queue_roads,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       level2_grant,
  output logic       level3_grant
);

  logic level2_wins;
  logic level3_wins;

  // Level 3 always wins. The queue count is an input so that the priority rule
  // can change here alone.
  always_comb begin
    level3_wins = level3_request;
    level2_wins = level2_request && !level3_request;
  end

  // The grants leave through buffers that synthesis keeps, so that a change
  // of the priority rule after layout is a change of the logic in front of
  // them, and not of the queue and engine logic that they feed.
  keep_buffer u_level2_grant (
    .in  (level2_wins),
    .out (level2_grant)
  );

  keep_buffer u_level3_grant (
    .in  (level3_wins),
    .out (level3_grant)
  );

endmodule
