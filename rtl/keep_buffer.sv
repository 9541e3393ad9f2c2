// Buffer that synthesis keeps, so that the net it drives stays in the netlist
module keep_buffer (
  input  logic in,
  output logic out
);

  sky130_fd_sc_hd__buf_2 u_keep (
    .A (in),
    .X (out)
  );

endmodule
