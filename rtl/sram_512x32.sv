// 512 x 32 two-port SRAM, port 0 read/write, port 1 read only. Each port's
// clock is gated by the port's enable, so the macro sees a clock edge only
// in the cycles in which that port reads or writes, and in the cycle after.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic clk0;
  logic clk1;
  logic p0_trail;
  logic p1_trail;

  // Trailing edge
  // The macro's word line and write driver stay on while its clock is low
  // after an access, so each access is followed by one more edge with the
  // chip select off, as a free-running clock would give, before the clock
  // stops. The gates stay open during reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_trail <= 1'b1;
      p1_trail <= 1'b1;
    end else begin
      p0_trail <= p0_en;
      p1_trail <= p1_en;
    end
  end

  // Port clocks
  clock_gate u_gate0 (
    .clk       (clk),
    .enable    (p0_en | p0_trail),
    .scan_en   (scan_en),
    .gated_clk (clk0)
  );

  clock_gate u_gate1 (
    .clk       (clk),
    .enable    (p1_en | p1_trail),
    .scan_en   (scan_en),
    .gated_clk (clk1)
  );

  // Read data settles after the falling edge, so every reader captures it
  // in a flop at the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk1),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
