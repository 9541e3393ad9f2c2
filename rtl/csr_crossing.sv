// Core side of the register request/acknowledge handshake
module csr_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the AXI domain
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic        core_ready,
  output logic [31:0] read_data,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic start;

  // The request synchronizer leaves reset showing a request, and the core
  // is ready only once it has seen the request line low. So a request raised
  // before a core reset is never served: the AXI side drops it when it sees
  // the reset.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign start = core_ready & request_sync & ~acknowledge & ~access_valid;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      access_valid <= start;
      acknowledge <= access_valid | (acknowledge & request_sync);
      core_ready <= core_ready | ~request_sync;
    end
  end

  // The captured fields and the read data have no reset, so a core reset
  // never changes what the AXI side may be sampling. Each loads in a single
  // cycle of an access, on a clock gated by that cycle.
  logic access_clk;
  logic read_clk;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge access_clk) begin
    if (start) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
      access_wstrb <= request_wstrb;
    end
  end

  always_ff @(posedge read_clk) begin
    if (access_valid) begin
      read_data <= access_rdata;
    end
  end

endmodule
