// Fitter port: output register with a skid register behind it
//
// road_data and road_valid come straight from flops. The FIFO is popped only
// while the skid register is empty, so road_ready never reaches the FIFO's
// SRAM pins, and a word popped while the fitter stalls waits in the skid.
module road_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        pop,

  output logic [31:0] road_data,
  output logic        road_valid,
  input  logic        road_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        advance;

  assign pop = head_valid && !skid_valid;
  assign advance = road_ready || !road_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      road_valid <= skid_valid || pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      road_data <= skid_valid ? skid_data : head_data;
    end
  end

  // skid register, loaded only while the fitter stalls
  logic skid_load;
  logic skid_clk;

  assign skid_load = !advance && pop;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!advance && pop) begin
      skid_data <= head_data;
    end
  end

endmodule
