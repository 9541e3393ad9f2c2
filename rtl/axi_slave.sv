// AXI4-Lite slave on axi_clk, one register access at a time.
// AW, W and AR each wait in a slot of their own, and a whole access goes to
// the core as a four-phase request whose fields stay still until it is done.
// A core reset clears the synchronizers of the core's state at once, so the
// slave sees every core reset, however short, and the ready signals are 0
// until the core is up again, whether axi_clk runs or not. The access in
// flight and those held in their slots then end with SLVERR and never reach
// the core.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to the core domain
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        core_up;
  logic        acknowledge_sync;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  aw_addr;
  logic [9:0]  ar_addr;
  logic [1:0]  response;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        write_held;
  logic        access_held;
  logic        idle;
  logic        write_failed;
  logic        read_failed;
  logic        held_failed;
  logic        fail_held;
  logic        issue;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;

  // core state into axi_clk, cleared by a core or an AXI reset
  sync_2ff #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({core_ready, acknowledge}),
    .q     ({core_up, acknowledge_sync})
  );

  // ready only while the core is seen up
  assign s_axi_awready = awready_q & core_up;
  assign s_axi_wready = wready_q & core_up;
  assign s_axi_arready = arready_q & core_up;

  // slots
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;

  assign aw_full_next = (aw_full & ~write_done) | aw_take;
  assign w_full_next = (w_full & ~write_done) | w_take;
  assign ar_full_next = (ar_full & ~read_done) | ar_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready_q <= core_up & ~aw_full_next;
      wready_q <= core_up & ~w_full_next;
      arready_q <= core_up & ~ar_full_next;
    end
  end

  // An access that a slot holds while the core is down has failed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_failed <= 1'b0;
      read_failed <= 1'b0;
    end else begin
      write_failed <= (write_failed & ~write_done) | (~core_up & (aw_full_next | w_full_next));
      read_failed <= (read_failed & ~read_done) | (~core_up & ar_full_next);
    end
  end

  // Held fields have no reset: the core may still be sampling them when the
  // AXI reset arrives.
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[11:2];
    end
  end

  // write data, on a clock gated by its handshake
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (w_take) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  // access sequencing, writes first
  assign write_held = aw_full & w_full;
  assign access_held = write_held | ar_full;
  assign idle = ~request & ~s_axi_bvalid & ~s_axi_rvalid;
  assign held_failed = write_held ? write_failed : read_failed;
  assign fail_held = idle & access_held & (held_failed | ~core_up);
  assign issue = idle & access_held & ~held_failed & core_up & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (issue) begin
      request_write <= write_held;
      request_addr <= write_held ? aw_addr : ar_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response <= RESP_OKAY;
    end else if (idle) begin
      if (fail_held) begin
        s_axi_bvalid <= write_held;
        s_axi_rvalid <= ~write_held;
        response <= RESP_SLVERR;
      end else if (issue) begin
        request <= 1'b1;
      end
    end else if (request) begin
      if (acknowledge_sync) begin
        request <= 1'b0;
        s_axi_bvalid <= request_write;
        s_axi_rvalid <= ~request_write;
        response <= RESP_OKAY;
      end else if (~core_up) begin
        request <= 1'b0;
        s_axi_bvalid <= request_write;
        s_axi_rvalid <= ~request_write;
        response <= RESP_SLVERR;
      end
    end else begin
      if (write_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Read data loads only when an access ends, on a clock gated by that.
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = idle ? fail_held : (request & (acknowledge_sync | ~core_up));

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (idle) begin
      if (fail_held) begin
        s_axi_rdata <= '0;
      end
    end else if (request) begin
      if (acknowledge_sync) begin
        s_axi_rdata <= request_write ? '0 : read_data;
      end else if (~core_up) begin
        s_axi_rdata <= '0;
      end
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

endmodule
