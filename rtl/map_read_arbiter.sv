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

  logic level2_first;
  logic level2_wins;
  logic level3_wins;

  // Level 2 first, held low in a buffer that synthesis keeps. A change of
  // the priority rule after layout drives this buffer from the queue count
  // instead, and the grant logic behind it, which is on the engines' late
  // paths, stays as it is.
  keep_buffer u_level2_first (
    .in  (1'b0),
    .out (level2_first)
  );

  always_comb begin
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
