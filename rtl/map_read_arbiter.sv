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

  // Level 3 always wins. The queue count is an input so that the priority rule
  // can change here alone.
  always_comb begin
    level3_grant = level3_request;
    level2_grant = level2_request && !level3_request;
  end

endmodule
