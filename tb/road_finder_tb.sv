// Self-checking top-level testbench of road_finder
`timescale 1ns / 1ps

module road_finder_tb;
  import road_finder_tb_pkg::*;

  // clocks and resets
  real period_ns = 10.0;
  real axi_period_ns = 20.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The AXI clock starts 7.3 ns late, so its edges never line up with the core clock.
  // A run can stop it low at the fall after a rising edge, and start it again with its
  // first rising edge a chosen time after the restart. The ready signals are sampled for
  // the master in the time step of each rising edge, before the edge, so a ready that
  // falls with rst_n after the falling edge is not taken, and no flop of the edge can race
  // the sample.
  bit      axi_clock_hold = 1'b0;
  bit      axi_clock_stopped = 1'b0;
  realtime axi_first_rise = 0.0;

  initial begin
    #7.3;
    forever begin
      #(axi_period_ns / 2.0);
      if (!axi_clk)
        sample_readies();
      axi_clk = ~axi_clk;
      if (axi_clock_hold && !axi_clk) begin
        axi_clock_stopped = 1'b1;
        wait (!axi_clock_hold);
        axi_clock_stopped = 1'b0;
        #(axi_first_rise);
        sample_readies();
        axi_clk = 1'b1;
      end
    end
  end

  task automatic stop_axi_clock();
    axi_clock_hold = 1'b1;
    wait (axi_clock_stopped);
  endtask

  task automatic start_axi_clock(realtime first_rise);
    axi_first_rise = first_rise;
    axi_clock_hold = 1'b0;
  endtask

  longint cycle = 0;
  longint axi_cycle = 0;
  realtime last_axi_rise = 0.0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    last_axi_rise = $realtime;
  end

  // design under test
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [127:0] hit_data = '0;
  logic [7:0]   hit_valid = '0;
  wire  [7:0]   hit_ready;
  wire  [31:0]  road_data;
  wire          road_valid;
  logic         road_ready = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  road_finder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit_data      (hit_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .road_data     (road_data),
    .road_valid    (road_valid),
    .road_ready    (road_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // error reporting
  int errors = 0;
  int error_limit = 20;
  string test_name = "";

  // Revision from VERSION[7:4], read at the start of every run. Revision B sets
  // STATUS.level2_priority, so runs whose queues may pass 384 roads leave that bit unchecked.
  int        revision = 0;
  bit [31:0] version_value = VERSION_BASE;
  bit        level2_priority_expected = 1'b0;
  bit        level2_priority_unknown = 1'b0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %0t ps, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // scan inputs are unused in functional mode, so they carry noise
  always @(negedge clk)
    scan_in <= 16'($urandom());

  localparam int STALL_CYCLES = 3000;
  longint last_progress = 0;
  longint last_traffic = 0;

  // hit sources
  bit [15:0] stream[8][$];
  int        accepted[8] = '{default: 0};
  int        offer_limit[8] = '{default: 1 << 30};
  bit        ready_seen[8] = '{default: 1'b0};
  longint    last_accept_cycle[8] = '{default: 0};
  int        gap_percent = 0;
  bit        feeding = 1'b0;

  // cycles at which each plane took the first word and the end-of-event word of an event
  longint    open_cycle[8][$];
  longint    close_cycle[8][$];

  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (hit_valid[p] && ready_seen[p]) begin
        if (open_cycle[p].size() == close_cycle[p].size())
          open_cycle[p].push_back(cycle);
        if (hit_data[16*p + 15])
          close_cycle[p].push_back(cycle);
        accepted[p]++;
        last_accept_cycle[p] = cycle;
        last_progress = cycle;
        last_traffic = cycle;
        hit_valid[p] = 1'b0;
      end
      if (!hit_valid[p]) begin
        if (feeding && accepted[p] < stream[p].size() && accepted[p] < offer_limit[p] &&
            $urandom_range(99, 0) >= gap_percent) begin
          hit_valid[p] = 1'b1;
          hit_data[16*p +: 16] = stream[p][accepted[p]];
        end
        else begin
          hit_data[16*p +: 16] = 16'($urandom());
        end
      end
      ready_seen[p] = hit_ready[p];
    end
  end

  function automatic bit all_accepted();
    for (int p = 0; p < 8; p++)
      if (accepted[p] < stream[p].size() && accepted[p] < offer_limit[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // fitter side
  bit verbose = $test$plusargs("verbose");
  bit [31:0] got_words[$];
  longint    got_cycle[$];
  int        ready_percent = 100;
  bit        ready_hold_low = 1'b0;
  bit        road_valid_seen = 1'b0;
  bit        road_ready_seen = 1'b0;
  bit [31:0] road_data_seen = '0;

  always @(negedge clk) begin
    if (road_valid_seen && road_ready_seen) begin
      got_words.push_back(road_data_seen);
      got_cycle.push_back(cycle);
      last_progress = cycle;
      last_traffic = cycle;
      if (verbose)
        $display("cycle %0d: out %s", cycle, describe_word(road_data_seen));
    end

    if (!rst_n) begin
      if (hit_ready !== 8'h00)
        error($sformatf("hit_ready %02h during core reset", hit_ready));
      if (road_valid !== 1'b0)
        error("road_valid high during core reset");
    end
    else if (road_valid_seen && !road_ready_seen) begin
      if (road_valid !== 1'b1)
        error("road_valid dropped before road_ready");
      else if (road_data !== road_data_seen)
        error($sformatf("road_data changed from %08h to %08h while stalled", road_data_seen,
                        road_data));
    end

    road_ready = !ready_hold_low && ($urandom_range(99, 0) < ready_percent);
    road_valid_seen = road_valid;
    road_ready_seen = road_ready;
    road_data_seen = road_data;
  end

  // AXI4-Lite master
  typedef enum {AXI_IDLE, AXI_START, AXI_ADDRESS, AXI_RESPONSE, AXI_DONE} axi_state_t;

  axi_state_t write_state = AXI_IDLE;
  bit [11:0]  write_address;
  bit [31:0]  write_data;
  bit [3:0]   write_strobe;
  int         write_aw_delay;
  int         write_w_delay;
  int         write_b_delay;
  int         write_count;
  bit         write_aw_done;
  bit         write_w_done;
  bit [1:0]   write_resp;
  bit         write_lost;
  longint     write_handshake_cycle;
  longint     write_latency;

  axi_state_t read_state = AXI_IDLE;
  bit [11:0]  read_address;
  int         read_ar_delay;
  int         read_r_delay;
  int         read_count;
  bit [31:0]  read_data;
  bit [1:0]   read_resp;
  bit         read_lost;
  longint     read_handshake_cycle;
  longint     read_latency;

  bit         awvalid_seen = 1'b0;
  bit         wvalid_seen = 1'b0;
  bit         bvalid_seen = 1'b0;
  bit         bready_seen = 1'b0;
  bit [1:0]   bresp_seen = '0;
  bit         arvalid_seen = 1'b0;
  bit         rvalid_seen = 1'b0;
  bit         rready_seen = 1'b0;
  bit [31:0]  rdata_seen = '0;
  bit [1:0]   rresp_seen = '0;
  int         core_reset_axi_cycles = 0;

  // ready signals just before the last rising edge of axi_clk
  bit         awready_at_rise = 1'b0;
  bit         wready_at_rise = 1'b0;
  bit         arready_at_rise = 1'b0;

  function automatic void sample_readies();
    awready_at_rise = s_axi_awready;
    wready_at_rise = s_axi_wready;
    arready_at_rise = s_axi_arready;
  endfunction

  // One step of the master and its port checks, at every falling edge of axi_clk. The
  // samples of the ready signals are cleared once used, so a step with no rising edge
  // before it (a run with axi_clk stopped calls the step itself) takes no address or data.
  function automatic void axi_master_step();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    aw_fire = awvalid_seen && awready_at_rise;
    w_fire = wvalid_seen && wready_at_rise;
    b_fire = bvalid_seen && bready_seen;
    ar_fire = arvalid_seen && arready_at_rise;
    r_fire = rvalid_seen && rready_seen;
    awready_at_rise = 1'b0;
    wready_at_rise = 1'b0;
    arready_at_rise = 1'b0;
    if (b_fire || r_fire)
      last_progress = cycle;

    // port checks
    if (!axi_rst_n) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        error("AXI ready high during AXI reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        error("AXI response valid during AXI reset");
    end
    else begin
      if (bvalid_seen && !bready_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_seen))
        error("write response dropped or changed before bready");
      if (rvalid_seen && !rready_seen &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_seen || s_axi_rdata !== rdata_seen))
        error("read response dropped or changed before rready");
    end

    if (!rst_n && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      error($sformatf("AXI ready high with rst_n low (aw %0d w %0d ar %0d)", s_axi_awready,
                      s_axi_wready, s_axi_arready));
    if (!rst_n)
      core_reset_axi_cycles++;
    else
      core_reset_axi_cycles = 0;
    // two synchronizer stages and a registered ready
    if (core_reset_axi_cycles >= 4 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      error($sformatf("AXI ready high %0d AXI cycles into core reset (aw %0d w %0d ar %0d)",
                      core_reset_axi_cycles, s_axi_awready, s_axi_wready, s_axi_arready));

    // write channel
    if (!axi_rst_n) begin
      if (write_state == AXI_START || write_state == AXI_ADDRESS || write_state == AXI_RESPONSE) begin
        write_lost = 1'b1;
        write_state = AXI_DONE;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
    else begin
      if (write_state == AXI_START) begin
        write_count = 0;
        write_aw_done = 1'b0;
        write_w_done = 1'b0;
        write_lost = 1'b0;
        write_state = AXI_ADDRESS;
      end
      if (write_state == AXI_ADDRESS) begin
        if (aw_fire) begin
          write_aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (w_fire) begin
          write_w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (write_aw_done && write_w_done) begin
          write_state = AXI_RESPONSE;
          write_count = 0;
          write_handshake_cycle = axi_cycle;
        end
        else begin
          if (!write_aw_done && write_count >= write_aw_delay) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = write_address;
          end
          if (!write_w_done && write_count >= write_w_delay) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = write_data;
            s_axi_wstrb = write_strobe;
          end
          write_count++;
          if (write_count > 4000) begin
            error($sformatf("write to %03h not accepted", write_address));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            write_lost = 1'b1;
            write_state = AXI_DONE;
          end
        end
      end
      if (write_state == AXI_RESPONSE) begin
        if (b_fire) begin
          write_resp = bresp_seen;
          write_latency = axi_cycle - write_handshake_cycle;
          s_axi_bready = 1'b0;
          write_state = AXI_DONE;
        end
        else begin
          if (write_count >= write_b_delay)
            s_axi_bready = 1'b1;
          write_count++;
          if (write_count > 4000) begin
            error($sformatf("no write response from %03h", write_address));
            s_axi_bready = 1'b0;
            write_lost = 1'b1;
            write_state = AXI_DONE;
          end
        end
      end
      if (!s_axi_awvalid)
        s_axi_awaddr = 12'($urandom());
      if (!s_axi_wvalid) begin
        s_axi_wdata = $urandom();
        s_axi_wstrb = 4'($urandom());
      end
    end
    if (s_axi_bvalid === 1'b1 && write_state != AXI_RESPONSE)
      error("bvalid without a write in flight");

    // read channel
    if (!axi_rst_n) begin
      if (read_state == AXI_START || read_state == AXI_ADDRESS || read_state == AXI_RESPONSE) begin
        read_lost = 1'b1;
        read_state = AXI_DONE;
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
    else begin
      if (read_state == AXI_START) begin
        read_count = 0;
        read_lost = 1'b0;
        read_state = AXI_ADDRESS;
      end
      if (read_state == AXI_ADDRESS) begin
        if (ar_fire) begin
          s_axi_arvalid = 1'b0;
          read_state = AXI_RESPONSE;
          read_count = 0;
          read_handshake_cycle = axi_cycle;
        end
        else begin
          if (read_count >= read_ar_delay) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = read_address;
          end
          read_count++;
          if (read_count > 4000) begin
            error($sformatf("read of %03h not accepted", read_address));
            s_axi_arvalid = 1'b0;
            read_lost = 1'b1;
            read_state = AXI_DONE;
          end
        end
      end
      if (read_state == AXI_RESPONSE) begin
        if (r_fire) begin
          read_data = rdata_seen;
          read_resp = rresp_seen;
          read_latency = axi_cycle - read_handshake_cycle;
          s_axi_rready = 1'b0;
          read_state = AXI_DONE;
        end
        else begin
          if (read_count >= read_r_delay)
            s_axi_rready = 1'b1;
          read_count++;
          if (read_count > 4000) begin
            error($sformatf("no read response from %03h", read_address));
            s_axi_rready = 1'b0;
            read_lost = 1'b1;
            read_state = AXI_DONE;
          end
        end
      end
      if (!s_axi_arvalid)
        s_axi_araddr = 12'($urandom());
    end
    if (s_axi_rvalid === 1'b1 && read_state != AXI_RESPONSE)
      error("rvalid without a read in flight");

    // each slot stays taken from its handshake until the response
    if (axi_rst_n) begin
      if ((write_state == AXI_RESPONSE || (write_state == AXI_ADDRESS && write_aw_done)) &&
          s_axi_awready !== 1'b0)
        error("awready high while a write address is held");
      if ((write_state == AXI_RESPONSE || (write_state == AXI_ADDRESS && write_w_done)) &&
          s_axi_wready !== 1'b0)
        error("wready high while write data is held");
      if (read_state == AXI_RESPONSE && s_axi_arready !== 1'b0)
        error("arready high while a read is held");
    end

    awvalid_seen = s_axi_awvalid;
    wvalid_seen = s_axi_wvalid;
    bvalid_seen = s_axi_bvalid;
    bready_seen = s_axi_bready;
    bresp_seen = s_axi_bresp;
    arvalid_seen = s_axi_arvalid;
    rvalid_seen = s_axi_rvalid;
    rready_seen = s_axi_rready;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
  endfunction

  always @(negedge axi_clk)
    axi_master_step();

  // Requests are handed to the master only while axi_clk is high, so that the master,
  // which acts on the falling edge, never races with the caller. While the clock is
  // stopped the caller runs the master's step itself.
  task automatic axi_align();
    if (axi_clk !== 1'b1 && !axi_clock_stopped)
      @(posedge axi_clk);
  endtask

  task automatic axi_write_start(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                 int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    wait (write_state == AXI_IDLE);
    axi_align();
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_state = AXI_START;
  endtask

  task automatic axi_write_finish();
    wait (write_state == AXI_DONE);
    write_state = AXI_IDLE;
  endtask

  task automatic axi_read_start(bit [11:0] address, int ar_delay = 0, int r_delay = 0);
    wait (read_state == AXI_IDLE);
    axi_align();
    read_address = address;
    read_ar_delay = ar_delay;
    read_r_delay = r_delay;
    read_state = AXI_START;
  endtask

  task automatic axi_read_finish();
    wait (read_state == AXI_DONE);
    read_state = AXI_IDLE;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_write_start(address, data, strobe, $urandom_range(1, 0), $urandom_range(1, 0),
                    $urandom_range(2, 0));
    axi_write_finish();
    if (write_lost)
      error($sformatf("write of %08h to %03h lost", data, address));
    else if (write_resp != RESP_OKAY)
      error($sformatf("write of %08h to %03h answered %0d", data, address, write_resp));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    axi_read_start(address, $urandom_range(1, 0), $urandom_range(2, 0));
    axi_read_finish();
    data = read_data;
    if (read_lost)
      error($sformatf("read of %03h lost", address));
    else if (read_resp != RESP_OKAY)
      error($sformatf("read of %03h answered %0d", address, read_resp));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      error($sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // reset control
  task automatic core_reset_assert();
    realtime since_axi_rise;
    // Assert in the first half of both clock periods, where the bench never samples.
    for (int tries = 0; tries < 200; tries++) begin
      @(posedge clk);
      since_axi_rise = $realtime - last_axi_rise;
      if (axi_clk === 1'b1 && since_axi_rise < 8.0)
        break;
    end
    #0.5;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_assert();
    @(posedge axi_clk);
    #1.0;
    axi_rst_n = 1'b0;
  endtask

  task automatic axi_reset_release();
    @(posedge axi_clk);
    #1.0;
    axi_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    core_reset_release();
    axi_reset_release();
    repeat (6) @(posedge axi_clk);
  endtask

  task automatic read_version();
    bit [31:0] value;
    power_up();
    read_register(ADDR_VERSION, value);
    if (value == VERSION_BASE || value == VERSION_REVISION_B) begin
      version_value = value;
      revision = int'(value[7:4]);
    end
    else begin
      error($sformatf("VERSION reads %08h, expected %08h or %08h", value, VERSION_BASE,
                      VERSION_REVISION_B));
    end
    $display("VERSION %08h, revision %0d", value, revision);
  endtask

  // reference and traffic
  road_model        model = new();
  traffic_generator generator = new();

  bit [31:0] expected_words[$];
  bit [31:0] csr_writes[$];

  function automatic void clear_streams();
    for (int p = 0; p < 8; p++) begin
      stream[p].delete();
      accepted[p] = 0;
    end
  endfunction

  // Back to an idle bench between two sequences of one run. The core reset drops the
  // word on offer, which the block would otherwise take after the next power-up.
  task automatic restart();
    feeding = 1'b0;
    core_reset_assert();
    @(negedge clk);
    idle_bench();
  endtask

  function automatic void idle_bench();
    feeding = 1'b0;
    hit_valid = '0;
    for (int p = 0; p < 8; p++) begin
      ready_seen[p] = 1'b0;
      offer_limit[p] = 1 << 30;
      last_accept_cycle[p] = 0;
    end
    clear_streams();
    for (int p = 0; p < 8; p++) begin
      open_cycle[p].delete();
      close_cycle[p].delete();
    end
    got_words.delete();
    got_cycle.delete();
    expected_words.delete();
    csr_writes.delete();
    gap_percent = 0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    model.continue_tag = -1;
  endfunction

  function automatic void add_sacrificial_event();
    for (int p = 0; p < 8; p++)
      stream[p].push_back({1'b1, 3'd7, 12'($urandom())});
  endfunction

  function automatic void add_generated_events(int count, int first_tag);
    for (int n = 0; n < count; n++) begin
      generator.make_event(3'(first_tag + n));
      for (int p = 0; p < 8; p++)
        foreach (generator.plane_words[p][i])
          stream[p].push_back(generator.plane_words[p][i]);
    end
  endfunction

  // Model run on stream words [first, last) of every plane
  function automatic void run_model(int first[8], int last[8], bit [31:0] thresholds,
                                    bit [31:0] bin_enable);
    model.clear_streams();
    for (int p = 0; p < 8; p++)
      for (int i = first[p]; i < last[p]; i++)
        model.stream[p].push_back(stream[p][i]);
    model.thresholds = thresholds;
    model.bin_enable = bin_enable;
    model.run();
  endfunction

  function automatic void run_model_all(bit [31:0] thresholds, bit [31:0] bin_enable);
    int first[8];
    int last[8];
    for (int p = 0; p < 8; p++) begin
      first[p] = 0;
      last[p] = stream[p].size();
    end
    run_model(first, last, thresholds, bin_enable);
  endfunction

  // case files
  bit [16:0] file_words[65536];
  bit [32:0] file_expected[262144];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string file;
    folder = {"tests/cases/", name, "/"};
    clear_streams();
    for (int p = 0; p < 8; p++) begin
      file = $sformatf("%splane%0d.hex", folder, p);
      if (!file_exists(file)) begin
        error({"missing case file ", file});
        continue;
      end
      for (int i = 0; i < 65536; i++)
        file_words[i] = 17'h1_0000;
      $readmemh(file, file_words);
      for (int i = 0; i < 65536 && !file_words[i][16]; i++)
        stream[p].push_back(file_words[i][15:0]);
    end

    expected_words.delete();
    file = {folder, "expected.hex"};
    if (!file_exists(file)) begin
      error({"missing case file ", file});
    end
    else begin
      for (int i = 0; i < 262144; i++)
        file_expected[i] = 33'h1_0000_0000;
      $readmemh(file, file_expected);
      for (int i = 0; i < 262144 && !file_expected[i][32]; i++)
        expected_words.push_back(file_expected[i][31:0]);
    end

    csr_writes.delete();
    file = {folder, "csr.hex"};
    if (file_exists(file)) begin
      for (int i = 0; i < 256; i++)
        file_expected[i] = 33'h1_0000_0000;
      $readmemh(file, file_expected);
      for (int i = 0; i + 1 < 256 && !file_expected[i][32] && !file_expected[i + 1][32]; i += 2) begin
        csr_writes.push_back(file_expected[i][31:0]);
        csr_writes.push_back(file_expected[i + 1][31:0]);
      end
    end
    $display("case %s: %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d words, %0d expected, %0d register writes",
             name, stream[0].size(), stream[1].size(), stream[2].size(), stream[3].size(),
             stream[4].size(), stream[5].size(), stream[6].size(), stream[7].size(),
             expected_words.size(), csr_writes.size() / 2);
  endtask

  // register writes of a case, returning the settings that the model needs
  task automatic apply_case_registers(output bit [31:0] thresholds, output bit [31:0] bin_enable);
    thresholds = THRESHOLDS_RESET;
    bin_enable = BIN_ENABLE_RESET;
    for (int i = 0; i < csr_writes.size(); i += 2) begin
      write_register(12'(csr_writes[i]), csr_writes[i + 1]);
      if (12'(csr_writes[i]) == ADDR_THRESHOLDS)
        thresholds = csr_writes[i + 1] & THRESHOLDS_MASK;
      if (12'(csr_writes[i]) == ADDR_BIN_ENABLE)
        bin_enable = csr_writes[i + 1] & BIN_ENABLE_MASK;
    end
  endtask

  // checks
  function automatic void compare_words(string what, int first_got, int got_count,
                                       bit [31:0] expected[$], bit prefix_only);
    int shown;
    shown = 0;
    for (int i = 0; i < got_count && i < expected.size(); i++) begin
      if (got_words[first_got + i] !== expected[i]) begin
        if (shown < 8)
          error($sformatf("%s word %0d at cycle %0d: got %s, expected %s", what, i,
                          got_cycle[first_got + i], describe_word(got_words[first_got + i]),
                          describe_word(expected[i])));
        shown++;
      end
    end
    if (got_count > expected.size())
      error($sformatf("%s: %0d words out, %0d expected; first extra %s", what, got_count,
                      expected.size(), describe_word(got_words[first_got + expected.size()])));
    else if (!prefix_only && got_count < expected.size())
      error($sformatf("%s: %0d words out, %0d expected; first missing %s", what, got_count,
                      expected.size(), describe_word(expected[got_count])));
    if (shown > 0)
      error($sformatf("%s: %0d words differ", what, shown));
  endfunction

  function automatic void compare_model_with_case();
    int shown;
    shown = 0;
    if (model.words.size() != expected_words.size())
      error($sformatf("bench model gives %0d words, expected.hex has %0d", model.words.size(),
                      expected_words.size()));
    for (int i = 0; i < model.words.size() && i < expected_words.size(); i++) begin
      if (model.words[i] !== expected_words[i]) begin
        if (shown < 4)
          error($sformatf("bench model word %0d is %s, expected.hex has %s", i,
                          describe_word(model.words[i]), describe_word(expected_words[i])));
        shown++;
      end
    end
  endfunction

  // Waits until every stream word is in and every expected word is out, then a quiet spell
  // in which nothing more may come out.
  task automatic wait_drain(int first_got, int expected_count, int quiet_cycles = 300);
    last_traffic = cycle;
    while (!(all_accepted() && got_words.size() - first_got >= expected_count)) begin
      @(posedge clk);
      if (cycle - last_traffic > STALL_CYCLES / 2) begin
        error($sformatf("no hit taken and no word out for %0d cycles: %0d of %0d words out, streams %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d accepted",
                        STALL_CYCLES / 2, got_words.size() - first_got, expected_count,
                        accepted[0], accepted[1],
                        accepted[2], accepted[3], accepted[4], accepted[5], accepted[6],
                        accepted[7]));
        return;
      end
    end
    repeat (quiet_cycles) @(posedge clk);
  endtask

  task automatic check_counters(string what, longint events, longint roads, longint hits,
                                longint seeds, longint fetches, int tag_errors);
    expect_register(ADDR_EVENTS, 32'(events), {what, " EVENTS"});
    expect_register(ADDR_ROADS, 32'(roads), {what, " ROADS"});
    expect_register(ADDR_HITS, 32'(hits), {what, " HITS"});
    expect_register(ADDR_SEEDS, 32'(seeds), {what, " SEEDS"});
    expect_register(ADDR_FETCHES, 32'(fetches), {what, " FETCHES"});
    expect_register(ADDR_TAG_ERRORS, 32'(tag_errors), {what, " TAG_ERRORS"});
    expect_register(ADDR_L2_QUEUE_ROADS, 32'h0, {what, " L2_QUEUE_ROADS when idle"});
    expect_status(tag_errors != 0, {what, " STATUS"});
  endtask

  task automatic expect_status(bit tag_error, string what);
    bit [31:0] value;
    bit [31:0] mask;
    mask = (revision == 1 && level2_priority_unknown) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
    read_register(ADDR_STATUS, value);
    if ((value & mask) !== ({30'h0, level2_priority_expected, tag_error} & mask))
      error($sformatf("%s: STATUS reads %08h, expected %08h", what, value,
                      {30'h0, level2_priority_expected, tag_error}));
  endtask

  task automatic check_model_counters(string what);
    check_counters(what, model.events, model.roads, model.hits, model.seeds, model.fetches,
                   model.tag_errors);
  endtask

  function automatic int end_words_out(int first_got);
    int count;
    count = 0;
    for (int i = first_got; i < got_words.size(); i++)
      count += int'(got_words[i][31]);
    return count;
  endfunction

  // case run with the given fitter behaviour
  task automatic run_case(string name);
    bit [31:0] thresholds;
    bit [31:0] bin_enable;
    load_case(name);
    power_up();
    apply_case_registers(thresholds, bin_enable);
    run_model_all(thresholds, bin_enable);
    compare_model_with_case();
    feeding = 1'b1;
  endtask

  task automatic finish_case(string name);
    wait_drain(0, expected_words.size());
    compare_words(name, 0, got_words.size(), expected_words, 1'b0);
    check_model_counters(name);
  endtask

  // runs
  task automatic test_workload();
    int ends[$];
    int first;
    int last;
    real cycles_per_event;
    bit [31:0] fetch_count;
    bit [31:0] event_count;
    watchdog_cycles = 40000;
    run_case("workload");
    finish_case("workload");

    for (int i = 0; i < got_words.size(); i++)
      if (got_words[i][31])
        ends.push_back(i);
    if (ends.size() < 8) begin
      error($sformatf("workload gave only %0d events", ends.size()));
      return;
    end
    first = ends.size() / 4;
    last = (3 * ends.size()) / 4;
    cycles_per_event = real'(got_cycle[ends[last]] - got_cycle[ends[first]]) / real'(last - first);
    read_register(ADDR_FETCHES, fetch_count);
    read_register(ADDR_EVENTS, event_count);
    $display("FIGURE cycles_per_event %0.2f", cycles_per_event);
    if (event_count != 0)
      $display("FIGURE fetches_per_event %0.2f", real'(fetch_count) / real'(event_count));
    if (cycles_per_event > 32.0)
      error($sformatf("%0.2f cycles per event, more than 32", cycles_per_event));
  endtask

  task automatic test_latency();
    longint last_in;
    int end_index;
    watchdog_cycles = 20000;
    run_case("latency");
    finish_case("latency");
    last_in = 0;
    for (int p = 0; p < 8; p++)
      if (last_accept_cycle[p] > last_in)
        last_in = last_accept_cycle[p];
    end_index = -1;
    foreach (got_words[i])
      if (got_words[i][31] && end_index < 0)
        end_index = i;
    if (end_index < 0) begin
      error("latency event gave no end-of-event word");
      return;
    end
    $display("FIGURE latency_cycles %0d", got_cycle[end_index] - last_in);
  endtask

  task automatic test_plain_case(string name);
    watchdog_cycles = cycle + 60000;
    run_case(name);
    finish_case(name);
  endtask

  task automatic test_cases();
    string names[3] = '{"tracks", "buffer_reuse", "tags"};
    foreach (names[i]) begin
      if (i > 0)
        restart();
      test_plain_case(names[i]);
    end
  endtask

  // Every event has 16 hits a plane and exactly 32 map fetches, hits are offered in every
  // cycle and the fitter never stalls.
  task automatic test_full_load();
    int ends[$];
    int first;
    int last;
    real cycles_per_event;
    bit [31:0] fetch_count;
    bit [31:0] event_count;
    watchdog_cycles = cycle + 40000;
    run_case("full_load");
    finish_case("full_load");

    for (int i = 0; i < got_words.size(); i++)
      if (got_words[i][31])
        ends.push_back(i);
    if (ends.size() < 8) begin
      error($sformatf("full load gave only %0d events", ends.size()));
      return;
    end
    // Steady state: the middle half of the end-of-event words, after the first events
    // have filled both buffers and before the last ones drain without hits behind them.
    first = ends.size() / 4;
    last = (3 * ends.size()) / 4;
    cycles_per_event = real'(got_cycle[ends[last]] - got_cycle[ends[first]]) / real'(last - first);
    read_register(ADDR_FETCHES, fetch_count);
    read_register(ADDR_EVENTS, event_count);
    $display("FIGURE full_load_cycles_per_event %0.2f", cycles_per_event);
    if (event_count != 0)
      $display("FIGURE full_load_fetches_per_event %0.2f", real'(fetch_count) / real'(event_count));

    // Where the cycles go, over the same window. Event n (the dropped event is the first
    // close) opens when its first word is taken in any plane and closes when the last plane
    // takes its end-of-event word. Its hits wait while event n-2 still holds the buffer.
    begin
      real binning;
      real waiting;
      real latency;
      for (int n = first; n < last; n++) begin
        longint opened;
        longint closed;
        longint previous;
        opened = 1 << 40;
        closed = 0;
        previous = 0;
        for (int p = 0; p < 8; p++) begin
          if (open_cycle[p][n + 1] < opened)
            opened = open_cycle[p][n + 1];
          if (close_cycle[p][n + 1] > closed)
            closed = close_cycle[p][n + 1];
          if (close_cycle[p][n] > previous)
            previous = close_cycle[p][n];
        end
        binning += real'(closed - opened + 1);
        waiting += real'(opened - previous - 1);
        latency += real'(got_cycle[ends[n]] - closed);
      end
      $display("full load per event: binning %0.2f cycles, hits held off %0.2f, close to end-of-event word %0.2f",
               binning / real'(last - first), waiting / real'(last - first),
               latency / real'(last - first));
    end
    if (cycles_per_event > 32.0)
      error($sformatf("full load: %0.2f cycles per event, more than 32", cycles_per_event));
  endtask

  // The fitter stops until the hit ports have been held off for a while, so that every
  // queue behind the output fills, then takes roads at random.
  int queue_roads_max = 0;
  bit poll_queue = 1'b0;
  bit poll_finished = 1'b0;

  task automatic test_heavy_queues();
    int stalled;
    int previous_accepted[8];
    bit moved;
    bit [31:0] value;
    watchdog_cycles = 150000;
    level2_priority_unknown = 1'b1;
    ready_hold_low = 1'b1;
    run_case("heavy");

    poll_queue = 1'b1;
    // One process, so that poll_finished rises only after the last read is answered.
    fork
      begin
        while (poll_queue) begin
          read_register(ADDR_L2_QUEUE_ROADS, value);
          if (value > 512)
            error($sformatf("L2_QUEUE_ROADS reads %0d", value));
          if (int'(value) > queue_roads_max)
            queue_roads_max = int'(value);
        end
        poll_finished = 1'b1;
      end
    join_none

    stalled = 0;
    while (stalled < 400 && !all_accepted() && cycle < 60000) begin
      for (int p = 0; p < 8; p++)
        previous_accepted[p] = accepted[p];
      @(posedge clk);
      @(negedge clk);
      moved = 1'b0;
      for (int p = 0; p < 8; p++)
        moved |= (accepted[p] != previous_accepted[p]);
      stalled = moved ? 0 : stalled + 1;
    end
    $display("fitter stopped for %0d cycles, hit ports held off for %0d", cycle, stalled);
    ready_hold_low = 1'b0;
    ready_percent = 30;
    wait_drain(0, expected_words.size());
    poll_queue = 1'b0;
    wait (poll_finished);
    $display("FIGURE l2_queue_roads_max %0d", queue_roads_max);
    if (queue_roads_max == 0)
      error("L2_QUEUE_ROADS never read above 0 while the fitter was stopped");
    compare_words("heavy", 0, got_words.size(), expected_words, 1'b0);
    check_model_counters("heavy");
  endtask

  // Four phases of made-up traffic, each with its own settings, written while the block is
  // idle: random thresholds, a level-3 threshold of 0 (every child passes), a seed threshold
  // above 8 (nothing passes) and every bin disabled.
  task automatic test_random_backpressure();
    bit [31:0] phase_thresholds[4];
    bit [31:0] phase_bins[4];
    int phase_events[4] = '{24, 6, 4, 4};
    int boundary[5][8];
    int tag;
    int got_first;
    longint totals[5];
    bit [31:0] roads_now;
    bit [31:0] roads_before;
    watchdog_cycles = 120000;
    power_up();
    phase_thresholds[0] = {4'h0, 4'($urandom_range(7, 3)), 4'h0, 4'($urandom_range(7, 3)),
                           4'h0, 4'($urandom_range(7, 4)), 4'h0, 4'($urandom_range(6, 4))};
    phase_bins[0] = {16'h0, 16'($urandom()) | 16'h8421};
    phase_thresholds[1] = 32'h0005_0505;
    phase_bins[1] = {16'h0, 16'($urandom()) | 16'h1248};
    phase_thresholds[2] = 32'h0606_0609;
    phase_bins[2] = BIN_ENABLE_RESET;
    phase_thresholds[3] = 32'h0303_0303;
    phase_bins[3] = 32'h0;

    clear_streams();
    generator.noise_max = 14;
    generator.tracks_max = 4;
    add_sacrificial_event();
    tag = 0;
    for (int ph = 0; ph < 4; ph++) begin
      for (int p = 0; p < 8; p++)
        boundary[ph][p] = (ph == 0) ? 0 : stream[p].size();
      add_generated_events(phase_events[ph], tag);
      tag += phase_events[ph];
    end
    for (int p = 0; p < 8; p++)
      boundary[4][p] = stream[p].size();
    // +verbose prints the words so that the reference model can replay them
    if (verbose)
      for (int p = 0; p < 8; p++)
        foreach (stream[p][i])
          $display("stream plane %0d word %0d %04h", p, i, stream[p][i]);

    // nothing goes in before the first phase's settings are written
    for (int p = 0; p < 8; p++)
      offer_limit[p] = 0;
    gap_percent = 35;
    ready_percent = 45;
    feeding = 1'b1;
    totals = '{default: 0};
    expected_words.delete();
    tag = 0;
    for (int ph = 0; ph < 4; ph++) begin
      write_register(ADDR_THRESHOLDS, phase_thresholds[ph]);
      write_register(ADDR_BIN_ENABLE, phase_bins[ph]);
      model.continue_tag = (ph == 0) ? -1 : tag % 8;
      run_model(boundary[ph], boundary[ph + 1], phase_thresholds[ph], phase_bins[ph]);
      model.continue_tag = -1;
      $display("phase %0d: thresholds %08h bins %08h, %0d events, %0d roads, %0d seeds, %0d fetches",
               ph, phase_thresholds[ph], phase_bins[ph], model.events, model.roads, model.seeds,
               model.fetches);
      got_first = expected_words.size();
      foreach (model.words[i])
        expected_words.push_back(model.words[i]);
      totals[0] += model.events;
      totals[1] += model.roads;
      totals[2] += model.hits;
      totals[3] += model.seeds;
      totals[4] += model.fetches;
      tag += phase_events[ph];
      for (int p = 0; p < 8; p++)
        offer_limit[p] = boundary[ph + 1][p];

      // stalls of single planes and of the fitter, and counter reads on the way
      roads_before = 0;
      while (!all_accepted()) begin
        repeat ($urandom_range(300, 50)) @(posedge clk);
        case ($urandom_range(2, 0))
          0: begin
            int plane;
            plane = $urandom_range(7, 0);
            offer_limit[plane] = accepted[plane];
            repeat ($urandom_range(120, 20)) @(posedge clk);
            offer_limit[plane] = boundary[ph + 1][plane];
          end
          1: begin
            ready_hold_low = 1'b1;
            repeat ($urandom_range(200, 20)) @(posedge clk);
            ready_hold_low = 1'b0;
          end
          default: begin
            read_register(ADDR_ROADS, roads_now);
            if (roads_now < roads_before)
              error($sformatf("ROADS went back from %0d to %0d", roads_before, roads_now));
            roads_before = roads_now;
          end
        endcase
      end
      wait_drain(0, expected_words.size());
      compare_words($sformatf("random_backpressure phase %0d", ph), got_first,
                    got_words.size() - got_first, model.words, 1'b0);
      check_counters($sformatf("random_backpressure phase %0d", ph), totals[0], totals[1],
                     totals[2], totals[3], totals[4], 0);
    end
  endtask

  // Core reset in mid-traffic, cutting an AXI write, then an AXI read. Each segment of
  // traffic between resets is checked against the model of the words that went in.
  task automatic test_reset_core();
    int split[8];
    int start[8];
    int got_start;
    int got_split;
    bit [31:0] thresholds;
    bit [31:0] value;
    watchdog_cycles = 150000;
    watchdog_compare = 1'b0;
    power_up();
    thresholds = 32'h0504_0505;
    write_register(ADDR_THRESHOLDS, thresholds);

    clear_streams();
    generator.noise_max = 12;
    generator.tracks_max = 3;
    add_sacrificial_event();
    add_generated_events(60, 0);
    gap_percent = 20;
    ready_percent = 60;
    feeding = 1'b1;
    for (int p = 0; p < 8; p++)
      start[p] = 0;
    got_start = 0;

    for (int round = 0; round < 2; round++) begin
      // traffic, with the planes pulled apart by short stalls
      while (end_words_out(got_start) < 6) begin
        int plane;
        repeat (40) @(posedge clk);
        plane = $urandom_range(7, 0);
        offer_limit[plane] = accepted[plane];
        repeat ($urandom_range(40, 5)) @(posedge clk);
        offer_limit[plane] = 1 << 30;
      end

      // cut an access
      if (round == 0) begin
        axi_write_start(ADDR_THRESHOLDS, thresholds, 4'hF);
        wait (write_state == AXI_RESPONSE || write_state == AXI_DONE);
      end
      else begin
        axi_read_start(ADDR_HITS);
        wait (read_state == AXI_RESPONSE || read_state == AXI_DONE);
      end
      core_reset_assert();
      repeat (3) @(negedge clk);
      for (int p = 0; p < 8; p++)
        split[p] = accepted[p];
      got_split = got_words.size();

      // the access ends with SLVERR
      if (round == 0) begin
        axi_write_finish();
        if (write_lost || write_resp != RESP_SLVERR)
          error($sformatf("write cut by core reset: lost %0d response %0d", write_lost, write_resp));
      end
      else begin
        axi_read_finish();
        if (read_lost || read_resp != RESP_SLVERR || read_data != 32'h0)
          error($sformatf("read cut by core reset: lost %0d response %0d data %08h", read_lost,
                          read_resp, read_data));
      end
      repeat (20) @(posedge clk);
      for (int p = 0; p < 8; p++)
        if (accepted[p] != split[p])
          error($sformatf("plane %0d took a word during core reset", p));

      // the segment before the reset is a prefix of its model
      run_model(start, split, thresholds, BIN_ENABLE_RESET);
      $display("segment %0d: %0d words out, model %0d words", round, got_split - got_start,
               model.words.size());
      compare_words($sformatf("before core reset %0d", round), got_start, got_split - got_start,
                    model.words, 1'b1);

      // hold the sources, then access the registers in the first cycle after the reset
      for (int p = 0; p < 8; p++)
        offer_limit[p] = accepted[p] + 1;
      core_reset_release();
      if (round == 0) begin
        axi_write_start(ADDR_THRESHOLDS, 32'h0604_0505, 4'hF);
        axi_write_finish();
        if (write_lost || write_resp != RESP_OKAY)
          error("write after core reset failed");
        thresholds = 32'h0604_0505;
        expect_register(ADDR_BIN_ENABLE, BIN_ENABLE_RESET, "BIN_ENABLE after core reset");
      end
      else begin
        axi_read_start(ADDR_THRESHOLDS);
        axi_read_finish();
        if (read_lost || read_resp != RESP_OKAY || read_data != THRESHOLDS_RESET)
          error($sformatf("read after core reset: response %0d data %08h", read_resp, read_data));
        thresholds = THRESHOLDS_RESET;
        expect_register(ADDR_EVENTS, 32'h0, "EVENTS after core reset");
        expect_register(ADDR_HITS, 32'h0, "HITS after core reset");
      end
      expect_register(ADDR_THRESHOLDS, thresholds, "THRESHOLDS after core reset");
      for (int p = 0; p < 8; p++) begin
        offer_limit[p] = 1 << 30;
        start[p] = split[p];
      end
      got_start = got_split;
    end

    // last segment runs to the end
    for (int p = 0; p < 8; p++)
      split[p] = stream[p].size();
    run_model(start, split, thresholds, BIN_ENABLE_RESET);
    wait_drain(got_start, model.words.size());
    compare_words("after core reset", got_start, got_words.size() - got_start, model.words, 1'b0);
    check_model_counters("after core reset");

    reset_during_queue_reads();
  endtask

  // Two hits in every level-0 tile, one level-1 tile apart in x. Every seed then keeps
  // two level-1 children with all eight planes, and one child at levels 2 and 3.
  function automatic void add_dense_event(bit [2:0] tag);
    for (int p = 0; p < 8; p++) begin
      for (int tile = 0; tile < 64; tile++) begin
        stream[p].push_back({1'b0, tag, 6'(8 * (tile >> 3) + 2), 6'(8 * (tile & 7) + 1)});
        stream[p].push_back({1'b0, tag, 6'(8 * (tile >> 3) + 2), 6'(8 * (tile & 7) + 5)});
      end
      stream[p].push_back({1'b1, tag, 12'($urandom())});
    end
  endfunction

  // Core resets while the level-1 queue reads its SRAM. Every seed of the dense event has
  // two level-1 children, so the level-1 engine pops every other cycle at most while the
  // serializer pushes a seed a cycle, and the queue backs up. The resets fall at four
  // consecutive cycles of that search, in func mode and then in test mode as pulses
  // between two clock edges, which a flop that misses its reset would survive. The
  // latency case then runs complete and must match its expected words and counters.
  localparam int QUEUE_RESET_OFFSETS = 4;
  localparam int QUEUE_RESET_DELAY = 40;

  task automatic reset_during_queue_reads();
    int dense_first[8];
    int dense_end[8];
    int got_dense;
    bit pulse;
    watchdog_cycles = cycle + 80000;
    restart();
    core_reset_release();

    for (int attempt = 0; attempt <= 2 * QUEUE_RESET_OFFSETS; attempt++) begin
      // checked event
      idle_bench();
      load_case("latency");
      run_model_all(THRESHOLDS_RESET, BIN_ENABLE_RESET);
      compare_model_with_case();
      feeding = 1'b1;
      finish_case($sformatf("latency after queue reset %0d", attempt));
      if (attempt == 2 * QUEUE_RESET_OFFSETS)
        break;

      // dense event, cut by the reset a few cycles into its search
      pulse = attempt >= QUEUE_RESET_OFFSETS;
      test_mode = pulse;
      for (int p = 0; p < 8; p++)
        dense_first[p] = stream[p].size();
      add_dense_event(3'd1);
      for (int p = 0; p < 8; p++)
        dense_end[p] = stream[p].size();
      got_dense = got_words.size();
      while (!all_accepted())
        @(posedge clk);
      repeat (QUEUE_RESET_DELAY + attempt % QUEUE_RESET_OFFSETS)
        @(posedge clk);
      if (pulse) begin
        core_reset_pulse();
      end
      else begin
        core_reset_assert();
        repeat (3)
          @(posedge clk);
        core_reset_release();
      end
      // The second falling edge also collects a word that the fitter took at the edge
      // before the pulse.
      repeat (2)
        @(negedge clk);

      model.continue_tag = 1;
      run_model(dense_first, dense_end, THRESHOLDS_RESET, BIN_ENABLE_RESET);
      model.continue_tag = -1;
      compare_words($sformatf("dense event before queue reset %0d", attempt), got_dense,
                    got_words.size() - got_dense, model.words, 1'b1);
    end
    test_mode = 1'b0;
  endtask

  // AXI reset in the middle of a read and of a write while the search runs on
  task automatic test_reset_axi();
    bit [31:0] value;
    bit [31:0] thresholds;
    bit [31:0] new_thresholds;
    int boundary[8];
    int whole[8];
    int zero[8];
    int first_events;
    longint roads_first;
    longint latency_min;
    watchdog_cycles = 150000;
    power_up();

    clear_streams();
    generator.noise_max = 12;
    generator.tracks_max = 3;
    add_sacrificial_event();
    add_generated_events(16, 0);
    for (int p = 0; p < 8; p++)
      boundary[p] = stream[p].size();
    add_generated_events(16, 16);
    for (int p = 0; p < 8; p++) begin
      zero[p] = 0;
      whole[p] = stream[p].size();
      offer_limit[p] = boundary[p];
    end
    thresholds = THRESHOLDS_RESET;
    new_thresholds = 32'h0605_0405;

    gap_percent = 15;
    ready_percent = 70;
    feeding = 1'b1;

    // usual write latency, from harmless writes
    latency_min = 1000;
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_STATUS, 32'h0);
      if (write_latency < latency_min)
        latency_min = write_latency;
    end
    $display("write response %0d AXI cycles after the handshake", latency_min);

    // read cut by the AXI reset while roads flow
    while (end_words_out(0) < 3)
      @(posedge clk);
    axi_read_start(ADDR_ROADS);
    wait (read_state == AXI_RESPONSE || read_state == AXI_DONE);
    axi_reset_assert();
    axi_read_finish();
    if (!read_lost)
      error("read cut by AXI reset still answered");
    repeat (12) @(posedge axi_clk);
    axi_reset_release();
    axi_read_start(ADDR_VERSION);
    axi_read_finish();
    if (read_lost || read_resp != RESP_OKAY || read_data != version_value)
      error($sformatf("read in the first cycle after AXI reset: response %0d data %08h",
                      read_resp, read_data));

    // AXI reset with no access, in mid-traffic
    repeat (200) @(posedge clk);
    axi_reset_assert();
    repeat (30) @(posedge axi_clk);
    axi_reset_release();

    // the first half drains with default thresholds and nothing lost
    run_model(zero, boundary, thresholds, BIN_ENABLE_RESET);
    expected_words = model.words;
    first_events = model.events;
    roads_first = model.roads;
    wait_drain(0, model.words.size());
    compare_words("before the write", 0, got_words.size(), model.words, 1'b0);
    check_model_counters("AXI resets in mid-traffic");

    // An AXI reset shortly after the handshake may come before or after the core sees the
    // request, so either value is right, but nothing else may change.
    axi_write_start(ADDR_THRESHOLDS, 32'h0102_0304, 4'hF);
    wait (write_state == AXI_RESPONSE || write_state == AXI_DONE);
    axi_reset_assert();
    axi_write_finish();
    if (!write_lost)
      error("write cut early by AXI reset still answered");
    repeat (4) @(posedge axi_clk);
    axi_reset_release();
    read_register(ADDR_THRESHOLDS, value);
    if (value != thresholds && value != 32'h0102_0304)
      error($sformatf("THRESHOLDS %08h after a write cut by AXI reset", value));
    expect_register(ADDR_BIN_ENABLE, BIN_ENABLE_RESET, "BIN_ENABLE after a write cut by AXI reset");
    expect_register(ADDR_EVENTS, 32'(model.events), "EVENTS after a write cut by AXI reset");
    expect_register(ADDR_VERSION, version_value, "VERSION after a write cut by AXI reset");

    // An AXI reset one cycle before the response is due: the core has taken the write.
    axi_write_start(ADDR_THRESHOLDS, new_thresholds, 4'hF);
    wait (write_state == AXI_RESPONSE || write_state == AXI_DONE);
    repeat (latency_min - 1) @(posedge axi_clk);
    if (write_state != AXI_RESPONSE)
      error("write answered before the AXI reset could cut it");
    axi_reset_assert();
    axi_write_finish();
    if (!write_lost)
      error("write cut late by AXI reset still answered");
    repeat (6) @(posedge axi_clk);
    axi_reset_release();

    // write in the first cycle after the reset, to a register that the search ignores
    axi_write_start(ADDR_STATUS, 32'h0000_0001, 4'hF);
    axi_write_finish();
    if (write_lost || write_resp != RESP_OKAY)
      error("write in the first cycle after AXI reset failed");
    expect_register(ADDR_THRESHOLDS, new_thresholds, "THRESHOLDS written before the AXI reset");

    // second half runs with the new thresholds, with an AXI reset cutting a harmless write
    for (int p = 0; p < 8; p++)
      offer_limit[p] = 1 << 30;
    repeat (300) @(posedge clk);
    axi_write_start(ADDR_BIN_ENABLE, BIN_ENABLE_RESET, 4'hF);
    wait (write_state == AXI_RESPONSE || write_state == AXI_DONE);
    axi_reset_assert();
    axi_write_finish();
    repeat (8) @(posedge axi_clk);
    axi_reset_release();

    begin
      int got_first;
      int events_first;
      got_first = model.words.size();
      events_first = model.events;
      model.continue_tag = 16 % 8;
      run_model(boundary, whole, new_thresholds, BIN_ENABLE_RESET);
      foreach (model.words[i])
        expected_words.push_back(model.words[i]);
      wait_drain(got_first, model.words.size());
      compare_words("after the write", got_first, got_words.size() - got_first, model.words, 1'b0);
    end
    // counters cover both halves
    begin
      longint events;
      longint roads;
      longint hits;
      longint seeds;
      longint fetches;
      events = model.events;
      roads = model.roads;
      hits = model.hits;
      seeds = model.seeds;
      fetches = model.fetches;
      model.continue_tag = -1;
      run_model(zero, boundary, thresholds, BIN_ENABLE_RESET);
      check_counters("after AXI resets", events + model.events, roads + model.roads,
                     hits + model.hits, seeds + model.seeds, fetches + model.fetches, 0);
    end
  endtask

  // registers
  bit [31:0] shadow_thresholds;
  bit [31:0] shadow_bin_enable;
  bit [31:0] shadow_config;
  bit [31:0] shadow_counter[int];

  function automatic bit [31:0] register_value(bit [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_VERSION:        return version_value;
      ADDR_CONFIG:         return shadow_config;
      ADDR_THRESHOLDS:     return shadow_thresholds;
      ADDR_BIN_ENABLE:     return shadow_bin_enable;
      ADDR_STATUS:         return shadow_counter[ADDR_STATUS];
      ADDR_EVENTS, ADDR_ROADS, ADDR_HITS, ADDR_SEEDS, ADDR_FETCHES, ADDR_TAG_ERRORS:
        return shadow_counter[{address[11:2], 2'b00}];
      ADDR_L2_QUEUE_ROADS: return 32'h0;
      default:             return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] strobe_merge(bit [31:0] old_value, bit [31:0] data,
                                             bit [3:0] strobe, bit [31:0] mask);
    bit [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    return merged & mask;
  endfunction

  task automatic check_all_registers(string what);
    bit [11:0] addresses[12] = '{ADDR_VERSION, ADDR_CONFIG, ADDR_THRESHOLDS, ADDR_BIN_ENABLE,
                                 ADDR_STATUS, ADDR_EVENTS, ADDR_ROADS, ADDR_HITS, ADDR_SEEDS,
                                 ADDR_FETCHES, ADDR_TAG_ERRORS, ADDR_L2_QUEUE_ROADS};
    foreach (addresses[i])
      expect_register(addresses[i], register_value(addresses[i]), what);
  endtask

  function automatic void shadow_from_model();
    shadow_counter[ADDR_EVENTS] = 32'(model.events);
    shadow_counter[ADDR_ROADS] = 32'(model.roads);
    shadow_counter[ADDR_HITS] = 32'(model.hits);
    shadow_counter[ADDR_SEEDS] = 32'(model.seeds);
    shadow_counter[ADDR_FETCHES] = 32'(model.fetches);
    shadow_counter[ADDR_TAG_ERRORS] = 32'(model.tag_errors);
    shadow_counter[ADDR_STATUS] = {31'h0, model.tag_errors != 0};
  endfunction

  task automatic test_csr();
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] mapped[12] = '{ADDR_VERSION, ADDR_CONFIG, ADDR_THRESHOLDS, ADDR_BIN_ENABLE,
                              ADDR_STATUS, ADDR_EVENTS, ADDR_ROADS, ADDR_HITS, ADDR_SEEDS,
                              ADDR_FETCHES, ADDR_TAG_ERRORS, ADDR_L2_QUEUE_ROADS};
    bit [11:0] unmapped[12] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h024, 12'h028,
                                12'h02C, 12'h04C, 12'h050, 12'h100, 12'h800, 12'hFFC};
    bit [11:0] counters[6] = '{ADDR_EVENTS, ADDR_ROADS, ADDR_HITS, ADDR_SEEDS, ADDR_FETCHES,
                               ADDR_TAG_ERRORS};
    bit [3:0] clear_strobes[6] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0011};
    int first_got;
    watchdog_cycles = 120000;
    power_up();

    // reset values
    shadow_thresholds = THRESHOLDS_RESET;
    shadow_bin_enable = BIN_ENABLE_RESET;
    foreach (counters[i])
      shadow_counter[counters[i]] = 0;
    shadow_counter[ADDR_STATUS] = 0;
    read_register(ADDR_CONFIG, shadow_config);
    if (shadow_config != 32'(LANES_DEFAULT))
      error($sformatf("CONFIG reads %08h, LANES %0d expected", shadow_config, LANES_DEFAULT));
    check_all_registers("reset value");

    // read-write bits, whole words
    for (int i = 0; i < 12; i++) begin
      data = (i < 2) ? {32{i[0]}} : (i < 10) ? (32'h0101_0101 << (i - 2)) : $urandom();
      write_register(ADDR_THRESHOLDS, data);
      shadow_thresholds = data & THRESHOLDS_MASK;
      write_register(ADDR_BIN_ENABLE, ~data);
      shadow_bin_enable = ~data & BIN_ENABLE_MASK;
      expect_register(ADDR_THRESHOLDS, shadow_thresholds, "THRESHOLDS bits");
      expect_register(ADDR_BIN_ENABLE, shadow_bin_enable, "BIN_ENABLE bits");
    end

    // byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = $urandom();
      write_register(ADDR_THRESHOLDS, data, 4'(strobe));
      shadow_thresholds = strobe_merge(shadow_thresholds, data, 4'(strobe), THRESHOLDS_MASK);
      expect_register(ADDR_THRESHOLDS, shadow_thresholds, $sformatf("THRESHOLDS strobe %04b", strobe));
      data = $urandom();
      write_register(ADDR_BIN_ENABLE, data, 4'(strobe));
      shadow_bin_enable = strobe_merge(shadow_bin_enable, data, 4'(strobe), BIN_ENABLE_MASK);
      expect_register(ADDR_BIN_ENABLE, shadow_bin_enable, $sformatf("BIN_ENABLE strobe %04b", strobe));
    end

    // address bits 1:0 are ignored
    write_register(ADDR_THRESHOLDS | 12'h3, 32'h0307_0502);
    shadow_thresholds = 32'h0307_0502;
    for (int low = 0; low < 4; low++)
      expect_register(ADDR_THRESHOLDS | 12'(low), shadow_thresholds, "THRESHOLDS at an unaligned address");

    // read-only registers ignore writes
    write_register(ADDR_VERSION, 32'hFFFF_FFFF);
    write_register(ADDR_CONFIG, 32'hFFFF_FFFF);
    write_register(ADDR_L2_QUEUE_ROADS, 32'hFFFF_FFFF);
    check_all_registers("after writes to read-only registers");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address");
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end
    check_all_registers("after writes to unmapped addresses");

    // every mapped address with one address bit flipped
    foreach (mapped[i])
      for (int b = 2; b < 12; b++)
        expect_register(mapped[i] ^ (12'h1 << b), register_value(mapped[i] ^ (12'h1 << b)),
                        "decode");

    // AW and W in either order, and a write and a read offered together
    axi_write_start(ADDR_BIN_ENABLE, 32'h0000_1357, 4'hF, 0, 3, 0);
    axi_write_finish();
    shadow_bin_enable = 32'h0000_1357;
    expect_register(ADDR_BIN_ENABLE, shadow_bin_enable, "write with W after AW");
    axi_write_start(ADDR_BIN_ENABLE, 32'h0000_2468, 4'hF, 4, 0, 3);
    axi_write_finish();
    shadow_bin_enable = 32'h0000_2468;
    expect_register(ADDR_BIN_ENABLE, shadow_bin_enable, "write with AW after W");
    for (int i = 0; i < 4; i++) begin
      data = $urandom() & THRESHOLDS_MASK;
      fork
        axi_write_start(ADDR_THRESHOLDS, data, 4'hF, 0, 0, i);
        axi_read_start(ADDR_THRESHOLDS, 0, 3 - i);
      join
      axi_write_finish();
      axi_read_finish();
      shadow_thresholds = data;
      if (write_resp != RESP_OKAY || read_resp != RESP_OKAY)
        error("write and read together: error response");
      if (read_data != data)
        error($sformatf("read offered with a write reads %08h, not the written %08h", read_data, data));
    end

    // traffic for the counters, one discarded word and one forced close
    write_register(ADDR_THRESHOLDS, 32'h0404_0405);
    shadow_thresholds = 32'h0404_0405;
    write_register(ADDR_BIN_ENABLE, BIN_ENABLE_RESET);
    shadow_bin_enable = BIN_ENABLE_RESET;
    clear_streams();
    generator.noise_max = 10;
    generator.tracks_max = 3;
    add_sacrificial_event();
    add_generated_events(4, 0);
    stream[3].push_back({1'b0, 3'd2, 12'h041});
    add_generated_events(2, 4);
    run_model_all(shadow_thresholds, shadow_bin_enable);
    if (model.tag_errors != 1)
      error($sformatf("bench traffic gives %0d tag errors, not 1", model.tag_errors));
    expected_words = model.words;
    feeding = 1'b1;
    wait_drain(0, expected_words.size());
    compare_words("csr traffic", 0, got_words.size(), expected_words, 1'b0);
    shadow_from_model();
    check_all_registers("counters after traffic");

    // counter clear, whatever the data, with any strobe
    foreach (counters[i]) begin
      write_register(counters[i], 32'hFFFF_FFFF, 4'b0000);
      check_all_registers("counter after a write without strobes");
      write_register(counters[i], (i % 2) ? 32'h0 : 32'hFFFF_FFFF, clear_strobes[i]);
      shadow_counter[counters[i]] = 0;
      check_all_registers("counter clear");
    end

    // STATUS write-1-to-clear
    write_register(ADDR_STATUS, 32'hFFFF_FFFE);
    write_register(ADDR_STATUS, 32'h0000_0001, 4'b1110);
    expect_register(ADDR_STATUS, 32'h1, "STATUS after writes that clear nothing");
    write_register(ADDR_STATUS, 32'h0000_0001, 4'b0001);
    shadow_counter[ADDR_STATUS] = 0;
    check_all_registers("STATUS cleared");

    // a second batch counts from zero again, tag error included
    first_got = got_words.size();
    begin
      longint events;
      longint roads;
      longint hits;
      longint seeds;
      longint fetches;
      events = model.events;
      roads = model.roads;
      hits = model.hits;
      seeds = model.seeds;
      fetches = model.fetches;
      add_generated_events(2, 6);
      stream[5].push_back({1'b0, 3'd1, 12'h7C3});
      add_generated_events(2, 0);
      run_model_all(shadow_thresholds, shadow_bin_enable);
      expected_words = model.words;
      wait_drain(0, expected_words.size());
      compare_words("csr second batch", 0, got_words.size(), expected_words, 1'b0);
      shadow_counter[ADDR_EVENTS] = 32'(model.events - events);
      shadow_counter[ADDR_ROADS] = 32'(model.roads - roads);
      shadow_counter[ADDR_HITS] = 32'(model.hits - hits);
      shadow_counter[ADDR_SEEDS] = 32'(model.seeds - seeds);
      shadow_counter[ADDR_FETCHES] = 32'(model.fetches - fetches);
      shadow_counter[ADDR_TAG_ERRORS] = 32'(model.tag_errors - 1);
      shadow_counter[ADDR_STATUS] = {31'h0, shadow_counter[ADDR_TAG_ERRORS] != 0};
      check_all_registers("counters after the second batch");
    end

    // Counter byte carries. At a seed threshold of 0 every seed of every bin passes, 1024
    // an event, and a level-1 threshold of 15 stops them all, so 65 events of 128 hits a
    // plane take SEEDS and HITS to 66,560, past the carry into their third byte.
    restart();
    watchdog_cycles = cycle + 100000;
    power_up();
    write_register(ADDR_THRESHOLDS, 32'h0F0F_0F00);
    add_sacrificial_event();
    for (int n = 0; n < 65; n++)
      for (int p = 0; p < 8; p++) begin
        repeat (128)
          stream[p].push_back({1'b0, 3'(n), 12'($urandom())});
        stream[p].push_back({1'b1, 3'(n), 12'($urandom())});
      end
    run_model_all(32'h0F0F_0F00, BIN_ENABLE_RESET);
    if (model.seeds <= 65536 || model.hits <= 65536)
      error($sformatf("carry traffic gives %0d seeds and %0d hits", model.seeds, model.hits));
    expected_words = model.words;
    feeding = 1'b1;
    wait_drain(0, expected_words.size());
    compare_words("counter carry", 0, got_words.size(), expected_words, 1'b0);
    check_model_counters("counter carry");
  endtask

  // Level-2 priority at exactly 384 and 385 roads in the level-2 queue, and the sticky
  // STATUS.level2_priority bit. In each phase the fitter is stopped while the first event
  // of a pair fills the output FIFO and leaves 480 level-2 roads without children in the
  // level-3 queue, and the second event is binned but for one end-of-event word. Once the
  // fitter runs again, the level-3 engine requests the read ports in every cycle while it
  // empties its queue, and the held word lets the second event push its 384 or 385 level-1
  // roads into the level-2 queue during that time. The base grants level 3 throughout, so
  // the count climbs to the last road; revision B grants level 2 at 385.
  task automatic wait_search_still();
    bit [31:0] previous;
    bit [31:0] value;
    int same;
    same = 0;
    read_register(ADDR_FETCHES, previous);
    for (int polls = 0; polls < 200 && same < 3; polls++) begin
      read_register(ADDR_FETCHES, value);
      same = (value == previous) ? same + 1 : 0;
      previous = value;
    end
    if (same < 3)
      error("search still fetching with the fitter stopped");
  endtask

  task automatic test_level2_priority();
    int event_end[8][$];
    int phase_roads[3] = '{384, 385, 385};
    bit [31:0] value;
    bit [31:0] set_value;
    int queue_max;
    int polls;
    int reads_full;
    int reads_384;
    string trace;
    watchdog_cycles = 150000;
    load_case("level2_priority");
    power_up();
    run_model_all(THRESHOLDS_RESET, BIN_ENABLE_RESET);
    compare_model_with_case();
    for (int p = 0; p < 8; p++) begin
      foreach (stream[p][i])
        if (stream[p][i][15])
          event_end[p].push_back(i + 1);
      offer_limit[p] = 0;
    end
    feeding = 1'b1;

    // Above 384 roads with level 3 waiting on the stopped fitter: level 2 takes the ports
    // without overriding a request, so the bit stays clear.
    ready_hold_low = 1'b1;
    for (int p = 0; p < 8; p++)
      offer_limit[p] = event_end[p][2];
    for (int p = 0; p < 8; p++)
      while (accepted[p] < offer_limit[p])
        @(posedge clk);
    wait_search_still();
    read_register(ADDR_L2_QUEUE_ROADS, value);
    $display("level 3 blocked: L2_QUEUE_ROADS %0d", value);
    if (value <= 384)
      error($sformatf("L2_QUEUE_ROADS %0d with level 3 blocked, more than 384 expected", value));
    expect_register(ADDR_STATUS, 32'h0, "STATUS above 384 roads with level 3 blocked");
    ready_hold_low = 1'b0;
    // level 3 then takes about 2,800 fetches with no word out, so the reads keep the
    // watchdog fed
    while (got_words.size() <= model.event_end_index[1])
      read_register(ADDR_FETCHES, value);
    wait_drain(0, model.event_end_index[1] + 1);
    read_register(ADDR_STATUS, value);
    if (revision == 0 && value != 32'h0)
      error($sformatf("STATUS %08h in the base revision", value));
    write_register(ADDR_STATUS, 32'h0000_0002);

    for (int phase = 0; phase < 3; phase++) begin
      ready_hold_low = 1'b1;
      for (int p = 0; p < 8; p++)
        offer_limit[p] = event_end[p][2 * phase + 4] - int'(p == 7);
      for (int p = 0; p < 8; p++)
        while (accepted[p] < offer_limit[p])
          @(posedge clk);
      wait_search_still();
      expect_register(ADDR_L2_QUEUE_ROADS, 32'h0, "L2_QUEUE_ROADS with the fitter stopped");

      ready_hold_low = 1'b0;
      repeat (8) @(posedge clk);
      offer_limit[7]++;
      // Polls until the count falls, after the level-3 queue has emptied. While level 3
      // holds the ports the count stays at its top, so several reads land there.
      queue_max = 0;
      polls = 0;
      reads_full = 0;
      reads_384 = 0;
      trace = "";
      do begin
        read_register(ADDR_L2_QUEUE_ROADS, value);
        if (int'(value) > queue_max)
          queue_max = int'(value);
        reads_full += int'(value == 32'(phase_roads[phase]));
        reads_384 += int'(value == 32'd384);
        trace = $sformatf("%s %0d", trace, value);
        polls++;
      end while (!(queue_max > 0 && int'(value) + 2 <= queue_max) && polls < 200);
      wait_drain(0, model.event_end_index[2 * phase + 3] + 1);
      read_register(ADDR_STATUS, value);
      $display("phase %0d: %0d roads pushed, L2_QUEUE_ROADS read%s, STATUS %08h", phase,
               phase_roads[phase], trace, value);

      // Revision B grants level 2 once at 385, so the count settles at 384.
      level2_priority_expected = revision == 1 && phase_roads[phase] > 384;
      if (level2_priority_expected) begin
        if (queue_max > 385 || reads_full > 1 || reads_384 < 2)
          error($sformatf("L2_QUEUE_ROADS up to %0d and %0d reads at 385: no single override at 385 roads",
                          queue_max, reads_full));
      end
      else if (queue_max != phase_roads[phase] || reads_full < 2) begin
        error($sformatf("L2_QUEUE_ROADS up to %0d, %0d reads at %0d: level 2 was granted while level 3 requested",
                        queue_max, reads_full, phase_roads[phase]));
      end
      if (value != {30'h0, level2_priority_expected, 1'b0})
        error($sformatf("STATUS %08h after %0d roads in the level-2 queue", value, phase_roads[phase]));

      // The sticky bit is left by reads, by writes of 0 and by a 1 outside its byte lane,
      // and cleared by writing 1 to it.
      if (phase == 1) begin
        set_value = {30'h0, level2_priority_expected, 1'b0};
        expect_register(ADDR_STATUS, set_value, "STATUS read again");
        write_register(ADDR_STATUS, 32'h0);
        expect_register(ADDR_STATUS, set_value, "STATUS after writing 0");
        write_register(ADDR_STATUS, 32'h0000_0001);
        expect_register(ADDR_STATUS, set_value, "STATUS after writing 1 to tag_error");
        write_register(ADDR_STATUS, 32'h0000_0002, 4'b1110);
        expect_register(ADDR_STATUS, set_value, "STATUS after writing 1 without its strobe");
        write_register(ADDR_STATUS, 32'h0000_0002);
        level2_priority_expected = 1'b0;
        expect_register(ADDR_STATUS, 32'h0, "STATUS after writing 1 to level2_priority");
      end
    end
    compare_words("level2_priority", 0, got_words.size(), expected_words, 1'b0);
    check_model_counters("level2_priority");

    // An AXI reset leaves the bit, a core reset clears it.
    axi_reset_assert();
    repeat (10) @(posedge axi_clk);
    axi_reset_release();
    expect_register(ADDR_STATUS, {30'h0, level2_priority_expected, 1'b0}, "STATUS after an AXI reset");
    core_reset_assert();
    repeat (8) @(posedge clk);
    core_reset_release();
    level2_priority_expected = 1'b0;
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a core reset");
  endtask

  // Two hits to one map word, the second found in the merge cache, for every cache entry
  // and every level-2 child of the word. Low level-2 and level-3 thresholds make a stray
  // bit in the merged word show up as an extra fetch or road.
  task automatic test_merge_cache();
    bit [31:0] thresholds;
    int tag;
    int column;
    watchdog_cycles = 60000;
    power_up();
    thresholds = 32'h0101_0606;
    write_register(ADDR_THRESHOLDS, thresholds);

    clear_streams();
    add_sacrificial_event();
    tag = 0;
    for (int c2 = 0; c2 < 4; c2++) begin
      for (int entry = 0; entry < 16; entry++) begin
        for (int p = 0; p < 8; p++) begin
          // earlier entries: fresh words in the plane's own level-0 row, clear of the road
          for (int j = 0; j < entry; j++) begin
            column = (j < 6) ? j : j + 1;
            stream[p].push_back({1'b0, 3'(tag), 6'(8 * p), 6'(4 * column)});
          end

          // c3 = 3 under c2 of seed tile (3, 5), c1 = 0, twice
          repeat (2)
            stream[p].push_back({1'b0, 3'(tag), 6'(40 + 2 * (c2 / 2) + 1), 6'(24 + 2 * (c2 % 2) + 1)});
          stream[p].push_back({1'b1, 3'(tag), 12'($urandom())});
        end
        tag++;
      end
    end

    run_model_all(thresholds, BIN_ENABLE_RESET);
    expected_words = model.words;
    feeding = 1'b1;
    wait_drain(0, expected_words.size());
    compare_words("merge_cache", 0, got_words.size(), expected_words, 1'b0);
    check_model_counters("merge_cache");
  endtask

  // In test mode the resets come straight from their ports, so a core reset pulse that
  // starts after a rising edge and ends before the next one must clear every flop on its
  // own, with no clock edge in reset.
  task automatic core_reset_pulse();
    #(period_ns / 10.0);
    rst_n = 1'b0;
    #(period_ns / 5.0);
    rst_n = 1'b1;
  endtask

  // AXI ready signals after an AXI reset: no earlier than the reset synchronizer allows in
  // func, and at the third axi_clk edge in test mode, where only the core state's own
  // synchronizer and the registered ready are left.
  task automatic check_axi_reset_release(bit test);
    test_mode = test;
    axi_reset_assert();
    repeat (3) @(posedge axi_clk);
    axi_reset_release();
    repeat (2) @(posedge axi_clk);
    #1.0;
    if (!test && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      error("AXI ready high two edges after an AXI reset in func mode");
    @(posedge axi_clk);
    #1.0;
    if (test && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
      error($sformatf("AXI ready not back three edges after an AXI reset in test mode (aw %0d w %0d ar %0d)",
                      s_axi_awready, s_axi_wready, s_axi_arready));
    repeat (4) @(posedge axi_clk);
  endtask

  // hit_ready after a core reset with no word on offer: still low at the first clk edge in
  // func, where the reset synchronizer holds the core, and high at that edge in test mode
  task automatic check_core_reset_release(bit test);
    test_mode = test;
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 10.0);
    if (hit_ready !== (test ? 8'hFF : 8'h00))
      error($sformatf("hit_ready %02h at the first clk edge after a core reset in %s mode", hit_ready,
                      test ? "test" : "func"));
    repeat (6) @(posedge clk);
  endtask

  // Reset pulses in test mode, with scan_en low: after an answered write, and while plane 0
  // bins hit after hit into one buffer with the search idle. After every pulse the block
  // starts from its reset state. Two check events then carry the straight track of the
  // specification's example in planes 1 to 7 alone, so a stale plane-0 hit from before the
  // pulse would show in the mask.
  localparam int PULSES = 4;

  task automatic test_test_mode_reset();
    bit [15:0] track;
    int split[8];
    int check_end[8];
    int load_first[8];
    int load_end[8];
    int got_check;
    int got_load;
    int got_split;
    int tag;
    watchdog_cycles = 60000;
    power_up();

    check_axi_reset_release(1'b0);
    check_core_reset_release(1'b0);
    check_axi_reset_release(1'b1);
    check_core_reset_release(1'b1);

    // a write answered before the pulse does not come back after it
    for (int delay = 0; delay < 3; delay++) begin
      axi_write_start(ADDR_THRESHOLDS, 32'h0302_0104 + delay, 4'hF, 0, 0, 12);
      do
        @(posedge clk);
      while (s_axi_bvalid !== 1'b1);
      repeat (delay) @(posedge clk);
      core_reset_pulse();
      axi_write_finish();
      if (write_lost || write_resp != RESP_OKAY)
        error($sformatf("write answered before a reset pulse: lost %0d response %0d", write_lost,
                        write_resp));
      expect_register(ADDR_THRESHOLDS, THRESHOLDS_RESET,
                      $sformatf("THRESHOLDS after a reset pulse %0d cycles after the write response", delay));
    end

    track = {1'b0, 3'd0, 6'd45, 6'd27};
    clear_streams();
    add_sacrificial_event();
    tag = 7;
    for (int p = 0; p < 8; p++)
      split[p] = 0;
    got_check = 0;

    for (int pulse = 0; pulse <= PULSES; pulse++) begin
      // a dropped event, then the two check events
      if (pulse > 0)
        for (int p = 0; p < 8; p++)
          stream[p].push_back({1'b1, 3'(tag), 12'($urandom())});
      for (int n = 1; n <= 2; n++) begin
        for (int p = 1; p < 8; p++)
          stream[p].push_back(track | {1'b0, 3'(tag + n), 12'h000});
        for (int p = 0; p < 8; p++)
          stream[p].push_back({1'b1, 3'(tag + n), 12'($urandom())});
      end
      for (int p = 0; p < 8; p++) begin
        check_end[p] = stream[p].size();
        offer_limit[p] = check_end[p];
      end
      feeding = 1'b1;
      run_model(split, check_end, THRESHOLDS_RESET, BIN_ENABLE_RESET);
      if (model.roads != 2)
        error($sformatf("check events give %0d roads in the bench model, not 2", model.roads));
      wait_drain(got_check, model.words.size());
      compare_words($sformatf("check events after reset pulse %0d", pulse), got_check,
                    got_words.size() - got_check, model.words, 1'b0);
      check_model_counters($sformatf("after reset pulse %0d", pulse));
      if (pulse == PULSES)
        break;

      // the track in every plane, then 300 hits of plane 0 alone on it
      for (int p = 0; p < 8; p++) begin
        load_first[p] = stream[p].size();
        stream[p].push_back(track | {1'b0, 3'(tag + 3), 12'h000});
        stream[p].push_back({1'b1, 3'(tag + 3), 12'($urandom())});
        load_end[p] = stream[p].size();
        if (p == 0)
          repeat (300)
            stream[p].push_back(track | {1'b0, 3'(tag + 4), 12'h000});
        stream[p].push_back({1'b1, 3'(tag + 4), 12'($urandom())});
        offer_limit[p] = stream[p].size();
      end
      got_load = got_words.size();
      for (int p = 0; p < 8; p++)
        while (accepted[p] < load_end[p])
          @(posedge clk);

      // The search of the first event is over by then. The engines' own assertions look
      // back across a reset pulse, so none may pop in the cycles before it.
      repeat (120 + 37 * pulse) @(posedge clk);
      core_reset_pulse();

      // Words taken before the pulse belong to the load events, a word still on offer
      // goes to the next segment and the rest of the load is dropped.
      for (int p = 0; p < 8; p++) begin
        split[p] = accepted[p] + int'(hit_valid[p] && ready_seen[p]);
        while (stream[p].size() > split[p] + int'(hit_valid[p] && !ready_seen[p]))
          void'(stream[p].pop_back());
        offer_limit[p] = stream[p].size();
      end
      @(negedge clk);
      got_split = got_words.size();

      // every word of the first event is out, and the plane-0 hits are not
      model.continue_tag = (tag + 3) % 8;
      run_model(load_first, split, THRESHOLDS_RESET, BIN_ENABLE_RESET);
      model.continue_tag = -1;
      compare_words($sformatf("events before reset pulse %0d", pulse), got_load,
                    got_split - got_load, model.words, 1'b0);
      if (accepted[0] >= load_end[0] + 300)
        error("plane 0 took every hit before the reset pulse");
      tag += 5;
      got_check = got_split;
    end
  endtask

  // Core reset pulses against the register crossing. rst_n has no minimum width in func
  // mode and may come from any clock or none, so the pulses are a few ns to tens of ns
  // wide and fall at steps that are no fraction of either clock period.
  localparam bit [31:0] RESET_SWEEP_DATA = 32'h0304_0506;
  localparam bit [11:0] ADDR_UNMAPPED = 12'h05C;
  localparam int        HANDSHAKE_WAIT = 50;

  // AXI handshake times, from valid and ready seen between two edges
  bit      aw_offered = 1'b0;
  bit      w_offered = 1'b0;
  bit      ar_offered = 1'b0;
  realtime aw_taken_at = 0.0;
  realtime w_taken_at = 0.0;
  realtime ar_taken_at = 0.0;

  task automatic watch_handshakes();
    forever begin
      @(negedge axi_clk);
      #1.0;
      aw_offered = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      w_offered = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      ar_offered = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      @(posedge axi_clk);
      if (aw_offered)
        aw_taken_at = $realtime;
      if (w_offered)
        w_taken_at = $realtime;
      if (ar_offered)
        ar_taken_at = $realtime;
    end
  endtask

  // AXI ready signals low at one of the first four axi_clk edges after every fall of rst_n.
  // A pulse shorter than an axi_clk period may be seen for two edges only, so the ready
  // signals can be 1 again at the fourth edge.
  bit      watch_ready_drop = 1'b0;
  int      ready_drop_checks = 0;
  realtime ready_drop_at = 0.0;
  string   reset_label = "";

  task automatic watch_reset_falls();
    forever begin
      @(negedge rst_n);
      if (watch_ready_drop)
        fork
          check_ready_drop(reset_label);
        join_none
    end
  endtask

  task automatic check_ready_drop(string label);
    bit    dropped;
    string seen;
    dropped = 1'b0;
    seen = "";
    ready_drop_at = 1.0e12;
    for (int edges = 1; edges <= 4; edges++) begin
      @(posedge axi_clk);
      #1.0;
      seen = $sformatf("%s %0d%0d%0d", seen, s_axi_awready, s_axi_wready, s_axi_arready);
      if ({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000 && !dropped) begin
        dropped = 1'b1;
        ready_drop_at = $realtime - 1.0;
      end
      if (edges == 4 && !dropped)
        ready_drop_at = $realtime - 1.0;
    end
    ready_drop_checks++;
    if (verbose)
      $display("%s: AXI ready signals (aw w ar) after the first four edges:%s", label, seen);
    if (!dropped)
      error($sformatf("%s: AXI ready signals not all 0 at any of the first four axi_clk edges after rst_n fell (aw w ar:%s)",
                      label, seen));
  endtask

  task automatic wait_axi_ready(string label);
    for (int edges = 0; edges < 200; edges++) begin
      @(posedge axi_clk);
      #1.0;
      if ({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111)
        return;
    end
    error($sformatf("%s: AXI ready signals not back 200 axi_clk cycles after the reset", label));
  endtask

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Returns at the edge that takes the write (AW and W together) or the read on offer.
  task automatic wait_handshake_edge(bit write, string label, output bit taken);
    taken = 1'b0;
    for (int edges = 0; edges < HANDSHAKE_WAIT && !taken; edges++) begin
      @(negedge axi_clk);
      #1.0;
      if (write)
        taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      else
        taken = s_axi_arvalid && s_axi_arready;
    end
    if (taken)
      @(posedge axi_clk);
    else
      error($sformatf("%s: %s not taken within %0d axi_clk cycles", label, access_name(write),
                      HANDSHAKE_WAIT));
  endtask

  task automatic wait_response_valid(bit write, string label);
    for (int edges = 0; edges < 200; edges++) begin
      @(negedge axi_clk);
      if (write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1)
        return;
    end
    error($sformatf("%s: no %s response within 200 axi_clk cycles", label, access_name(write)));
  endtask

  task automatic check_reset_values(string label);
    shadow_thresholds = THRESHOLDS_RESET;
    shadow_bin_enable = BIN_ENABLE_RESET;
    foreach (shadow_counter[address])
      shadow_counter[address] = 0;
    check_all_registers({label, ": register after the reset"});
  endtask

  // A read that meets a reset ends with SLVERR and data 0, or with OKAY and a value that
  // the register held on one side of the reset.
  function automatic void check_read_across_reset(string label, bit [31:0] allowed[$]);
    string values;
    if (read_lost) begin
      error($sformatf("%s: read of %03h lost", label, read_address));
      return;
    end
    if (read_resp == RESP_SLVERR) begin
      if (read_data !== 32'h0)
        error($sformatf("%s: read of %03h ended SLVERR with data %08h, not 0", label, read_address,
                        read_data));
      return;
    end
    if (read_resp != RESP_OKAY) begin
      error($sformatf("%s: read of %03h answered %0d", label, read_address, read_resp));
      return;
    end
    foreach (allowed[i])
      if (read_data === allowed[i])
        return;
    values = "";
    foreach (allowed[i])
      values = $sformatf("%s %08h", values, allowed[i]);
    error($sformatf("%s: read of %03h ended OKAY with %08h, expected SLVERR or OKAY with one of%s",
                    label, read_address, read_data, values));
  endfunction

  // True within 0.2 ns of an edge of either clock. A reset that moves at the same time step
  // as an edge races with the bench's own samples, so the sweep steps around it.
  function automatic bit near_clock_edge(realtime moment);
    realtime clk_phase;
    realtime axi_phase;
    realtime since_axi_rise;
    clk_phase = moment - period_ns / 2.0 * $floor(moment / (period_ns / 2.0));
    since_axi_rise = moment - last_axi_rise;
    axi_phase = since_axi_rise - axi_period_ns / 2.0 * $floor(since_axi_rise / (axi_period_ns / 2.0));
    return clk_phase < 0.2 || clk_phase > period_ns / 2.0 - 0.2 ||
           axi_phase < 0.2 || axi_phase > axi_period_ns / 2.0 - 0.2;
  endfunction

  int        reset_cases = 0;
  int        reset_cases_missed = 0;
  bit [31:0] sweep_bin_enable = BIN_ENABLE_RESET;

  // A write taken at an edge, rst_n low for width from offset after that edge, and in the
  // variants with a read, the read handed to the master read_lead before the fall. Variant
  // 2 writes an unmapped address, so only the read can show what the reset did.
  task automatic short_reset_case(realtime offset, realtime width, int variant);
    bit [11:0] write_address;
    bit [11:0] address;
    realtime   read_lead;
    realtime   handshake;
    realtime   fall;
    bit [31:0] allowed[$];
    bit        taken;
    string     label;
    int        errors_before;
    errors_before = errors;
    write_address = (variant == 2) ? ADDR_UNMAPPED : ADDR_THRESHOLDS;
    case (variant)
      1:       begin address = ADDR_VERSION;    read_lead = 0.0;  end
      2:       begin address = ADDR_VERSION;    read_lead = 10.0; end
      3:       begin address = ADDR_THRESHOLDS; read_lead = 25.0; end
      4:       begin address = ADDR_BIN_ENABLE; read_lead = 15.0; end
      default: begin address = ADDR_VERSION;    read_lead = 0.0;  end
    endcase
    label = $sformatf("rst_n low %0.1f ns from %0.1f ns after a write of %03h", width, offset,
                      write_address);
    if (variant != 0)
      label = $sformatf("%s, read of %03h handed over %0.1f ns before the fall", label, address,
                        read_lead);

    axi_write_start(write_address, RESET_SWEEP_DATA, 4'hF);
    wait_handshake_edge(1'b1, label, taken);
    if (!taken) begin
      axi_write_finish();
      return;
    end
    handshake = $realtime;
    fall = handshake + offset;
    while (near_clock_edge(fall) || near_clock_edge(fall + width))
      fall += 0.3;
    if (fall != handshake + offset)
      label = $sformatf("%s (moved to %0.1f ns, off a clock edge)", label, fall - handshake);
    reset_label = label;
    fork
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
      begin
        if (variant != 0) begin
          if (fall - read_lead > $realtime)
            #(fall - read_lead - $realtime);
          axi_read_start(address);
        end
      end
    join

    // responses
    axi_write_finish();
    if (write_lost)
      error($sformatf("%s: write lost", label));
    else if (write_resp != RESP_OKAY && write_resp != RESP_SLVERR)
      error($sformatf("%s: write answered %0d", label, write_resp));
    if (variant != 0) begin
      axi_read_finish();
      case (address)
        ADDR_VERSION:    allowed = '{version_value};
        ADDR_THRESHOLDS: allowed = '{THRESHOLDS_RESET, RESET_SWEEP_DATA & THRESHOLDS_MASK};
        default:         allowed = '{sweep_bin_enable, BIN_ENABLE_RESET};
      endcase
      if (ar_taken_at > fall && ar_taken_at < fall + width && (read_resp != RESP_SLVERR || read_data !== 32'h0))
        error($sformatf("%s: read taken %0.1f ns after rst_n fell, during the pulse, answered %0d with %08h, expected SLVERR with 0",
                        label, ar_taken_at - fall, read_resp, read_data));
      else
        check_read_across_reset(label, allowed);
    end

    // the write is gone after the reset, and the block works again
    while ($realtime < fall + 5.0 * axi_period_ns)
      @(posedge axi_clk);
    wait_axi_ready(label);
    expect_register(ADDR_THRESHOLDS, THRESHOLDS_RESET, {label, ": THRESHOLDS after the reset"});
    expect_register(ADDR_BIN_ENABLE, BIN_ENABLE_RESET, {label, ": BIN_ENABLE after the reset"});
    sweep_bin_enable = {16'h0, 16'($urandom()) & 16'h7FFF};
    write_register(ADDR_BIN_ENABLE, sweep_bin_enable);
    expect_register(ADDR_BIN_ENABLE, sweep_bin_enable, {label, ": BIN_ENABLE written after the reset"});

    reset_cases++;
    if (errors > errors_before)
      reset_cases_missed++;
  endtask

  // An access handed to the master after_edges axi_clk edges into a reset. Taken while
  // rst_n is low, or before the ready signals have dropped, it ends with SLVERR and has no
  // effect. Taken later, it is an ordinary access.
  task automatic access_in_reset_case(realtime width, realtime phase, int after_edges, bit write);
    realtime fall;
    realtime rise;
    realtime taken_at;
    bit      in_reset;
    string   label;
    int      errors_before;
    errors_before = errors;
    label = $sformatf("%s of %03h handed over %0d axi_clk edges into rst_n low for %0.1f ns",
                      access_name(write), write ? ADDR_THRESHOLDS : ADDR_VERSION, after_edges, width);

    @(posedge axi_clk);
    #(phase);
    fall = $realtime;
    rise = fall + width;
    reset_label = label;
    fork
      begin
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
      begin
        repeat (after_edges) @(posedge axi_clk);
        if (write)
          axi_write_start(ADDR_THRESHOLDS, RESET_SWEEP_DATA, 4'hF);
        else
          axi_read_start(ADDR_VERSION);
      end
    join

    if (write) begin
      axi_write_finish();
      taken_at = (aw_taken_at > w_taken_at) ? aw_taken_at : w_taken_at;
    end
    else begin
      axi_read_finish();
      taken_at = ar_taken_at;
    end
    in_reset = taken_at > fall && (taken_at < rise || taken_at <= ready_drop_at);
    label = $sformatf("%s, taken %0.1f ns after the fall", label, taken_at - fall);

    if (write) begin
      if (write_lost)
        error($sformatf("%s: write lost", label));
      else if (in_reset && write_resp != RESP_SLVERR)
        error($sformatf("%s: write answered %0d, expected SLVERR", label, write_resp));
      else if (!in_reset && write_resp != RESP_OKAY)
        error($sformatf("%s: write taken after the reset and the ready drop answered %0d", label,
                        write_resp));
    end
    else begin
      if (read_lost)
        error($sformatf("%s: read lost", label));
      else if (in_reset && (read_resp != RESP_SLVERR || read_data !== 32'h0))
        error($sformatf("%s: read answered %0d with %08h, expected SLVERR with 0", label,
                        read_resp, read_data));
      else if (!in_reset && (read_resp != RESP_OKAY || read_data !== version_value))
        error($sformatf("%s: read taken after the reset and the ready drop answered %0d with %08h",
                        label, read_resp, read_data));
    end

    wait_axi_ready(label);
    if (write && !in_reset && write_resp == RESP_OKAY) begin
      expect_register(ADDR_THRESHOLDS, RESET_SWEEP_DATA & THRESHOLDS_MASK,
                      {label, ": THRESHOLDS written after the reset"});
      write_register(ADDR_THRESHOLDS, THRESHOLDS_RESET);
    end
    check_reset_values(label);

    reset_cases++;
    if (errors > errors_before)
      reset_cases_missed++;
  endtask

  // A write waiting in its slot behind a read response that the master does not take yet,
  // or a read waiting behind a write response, when rst_n falls lead after the waiting
  // access was taken. The answered access keeps its OKAY, the waiting one ends with SLVERR.
  task automatic access_in_slot_case(realtime width, realtime lead, bit write_waits);
    int    hold;
    bit    taken;
    string label;
    int    errors_before;
    errors_before = errors;
    label = $sformatf("%s of %03h waiting behind a %s response, rst_n low for %0.1f ns from %0.1f ns after its handshake",
                      access_name(write_waits), write_waits ? ADDR_THRESHOLDS : ADDR_VERSION,
                      access_name(!write_waits), width, lead);
    // response taken well after the core is up again
    hold = 30 + int'(width / axi_period_ns);

    if (write_waits) begin
      axi_read_start(ADDR_VERSION, 0, hold);
      wait_response_valid(1'b0, label);
      axi_write_start(ADDR_THRESHOLDS, RESET_SWEEP_DATA, 4'hF);
    end
    else begin
      axi_write_start(ADDR_BIN_ENABLE, 32'h0000_1234, 4'hF, 0, 0, hold);
      wait_response_valid(1'b1, label);
      axi_read_start(ADDR_VERSION);
    end
    wait_handshake_edge(write_waits, label, taken);
    reset_label = label;
    #(lead);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;

    axi_write_finish();
    axi_read_finish();
    if (write_lost || read_lost)
      error($sformatf("%s: write lost %0d, read lost %0d", label, write_lost, read_lost));
    if (write_waits) begin
      if (read_resp != RESP_OKAY || read_data !== version_value)
        error($sformatf("%s: read answered before the reset ended %0d with %08h", label, read_resp,
                        read_data));
      if (write_resp != RESP_SLVERR)
        error($sformatf("%s: waiting write answered %0d, expected SLVERR", label, write_resp));
    end
    else begin
      if (write_resp != RESP_OKAY)
        error($sformatf("%s: write answered before the reset ended %0d", label, write_resp));
      if (read_resp != RESP_SLVERR || read_data !== 32'h0)
        error($sformatf("%s: waiting read answered %0d with %08h, expected SLVERR with 0", label,
                        read_resp, read_data));
    end

    wait_axi_ready(label);
    check_reset_values(label);

    reset_cases++;
    if (errors > errors_before)
      reset_cases_missed++;
  endtask

  task automatic test_short_reset();
    realtime widths[8] = '{3.0, 4.6, 5.3, 7.0, 9.9, 16.0, 37.0, 60.0};
    realtime long_widths[5] = '{25.0, 60.0, 200.0, 350.0, 500.0};
    bit [11:0] counted[7] = '{ADDR_STATUS, ADDR_EVENTS, ADDR_ROADS, ADDR_HITS, ADDR_SEEDS,
                              ADDR_FETCHES, ADDR_TAG_ERRORS};
    realtime offset_end;
    int      step;
    int      swept;
    int      swept_missed;
    watchdog_cycles = cycle + 150000;
    read_register(ADDR_CONFIG, shadow_config);
    foreach (counted[i])
      shadow_counter[counted[i]] = 0;
    fork
      watch_handshakes();
      watch_reset_falls();
    join_none
    watch_ready_drop = 1'b1;

    // usual write latency, from a harmless write, and the sweep to two cycles past it
    write_register(ADDR_STATUS, 32'h0);
    offset_end = real'(write_latency + 2) * axi_period_ns;
    $display("write answered %0d axi_clk cycles after its handshake, offsets up to %0.1f ns",
             write_latency, offset_end);

    // accesses taken while rst_n is low, and accesses waiting in their slot
    foreach (long_widths[w]) begin
      for (int after_edges = 0; after_edges < 4; after_edges++) begin
        access_in_reset_case(long_widths[w], 3.1 + 4.7 * after_edges, after_edges, 1'b1);
        access_in_reset_case(long_widths[w], 13.9 - 4.1 * after_edges, after_edges, 1'b0);
      end
      access_in_slot_case(long_widths[w], 3.0 + 5.3 * w, 1'b1);
      access_in_slot_case(long_widths[w], 1.7 + 6.1 * w, 1'b0);
    end

    // pulses across a write in flight, with and without a read
    swept = reset_cases;
    swept_missed = reset_cases_missed;
    step = 0;
    foreach (widths[w])
      for (realtime offset = 0.6; offset < offset_end; offset += 2.9) begin
        short_reset_case(offset, widths[w], step % 5);
        step++;
      end
    $display("short resets across a write: %0d cases, %0d with a miss", reset_cases - swept,
             reset_cases_missed - swept_missed);

    watch_ready_drop = 1'b0;
    $display("short_reset: %0d reset cases, %0d with a miss, %0d ready checks", reset_cases,
             reset_cases_missed, ready_drop_checks);
  endtask

  // One template track, one hit a plane at the same position inside the road's level-0
  // tiles, with noise hits around it in every plane when asked
  function automatic void add_template_event(bit [2:0] tag, int noise);
    int        bin;
    int        low;
    int        high;
    int        offset;
    int        seed_x;
    int        seed_y;
    int        fine_x;
    int        fine_y;
    int        swap_with;
    bit [15:0] held;
    bit [15:0] words[$];

    // a seed whose tile stays on the map in every plane
    bin = $urandom_range(15, 0);
    low = 0;
    high = 7;
    for (int p = 0; p < 8; p++) begin
      offset = slope_offset(bin, p);
      if (-offset > low)
        low = -offset;
      if (7 - offset < high)
        high = 7 - offset;
    end
    seed_x = $urandom_range(high, low);
    seed_y = $urandom_range(7, 0);
    fine_x = $urandom_range(7, 0);
    fine_y = $urandom_range(7, 0);

    for (int p = 0; p < 8; p++) begin
      words.delete();
      words.push_back({1'b0, tag, 6'(8 * seed_y + fine_y), 6'(8 * (seed_x + slope_offset(bin, p)) + fine_x)});
      repeat (noise)
        words.push_back({1'b0, tag, 12'($urandom())});
      for (int i = words.size() - 1; i > 0; i--) begin
        swap_with = $urandom_range(i, 0);
        held = words[i];
        words[i] = words[swap_with];
        words[swap_with] = held;
      end
      foreach (words[i])
        stream[p].push_back(words[i]);
      stream[p].push_back({1'b1, tag, 12'($urandom())});
    end
  endfunction

  // Every clock gate held open by scan_en, then the same traffic with the gates working.
  // A gate opens in every cycle in which its registers may load, so the road words must
  // not change. Both clocks run at the shift period and test_mode is 1 in both passes, so
  // scan_en is the only difference.
  localparam int GATES_OPEN_EVENTS = 24;

  bit [15:0] gates_open_traffic[8][$];

  task automatic gates_open_pass(bit scan_enable);
    string what;
    what = $sformatf("gates_open, scan_en %0d", scan_enable);
    scan_en = scan_enable;
    power_up();
    clear_streams();
    for (int p = 0; p < 8; p++)
      stream[p] = gates_open_traffic[p];
    run_model_all(THRESHOLDS_RESET, BIN_ENABLE_RESET);
    if (model.events != GATES_OPEN_EVENTS || model.roads < GATES_OPEN_EVENTS)
      error($sformatf("%s: bench model gives %0d events and %0d roads", what, model.events,
                      model.roads));
    expected_words = model.words;
    feeding = 1'b1;
    wait_drain(0, expected_words.size());
    compare_words(what, 0, got_words.size(), expected_words, 1'b0);
    check_model_counters(what);
    $display("%s: %0d events, %0d roads expected, %0d words out", what, model.events, model.roads,
             got_words.size());
  endtask

  task automatic test_gates_open();
    watchdog_cycles = cycle + 60000;
    period_ns = 40.0;
    axi_period_ns = 40.0;
    test_mode = 1'b1;

    clear_streams();
    add_sacrificial_event();
    for (int n = 0; n < GATES_OPEN_EVENTS; n++)
      add_template_event(3'(n), (n % 2) ? 15 : 0);
    for (int p = 0; p < 8; p++)
      gates_open_traffic[p] = stream[p];

    gates_open_pass(1'b1);
    restart();
    gates_open_pass(1'b0);
  endtask

  // Core resets while axi_clk is stopped between accesses. The slave is idle, the clock
  // stops low, rst_n pulses, the planes align and two events run. An access is then offered
  // before the first edge of the restarted clock. The slave has not seen the core come up
  // again at that edge, so the ready signals must be 0 there, and the access waits for them
  // and ends normally.
  localparam realtime STOP_TO_RESET = 144.8;
  localparam realtime RISE_TO_OFFER = 1231.4;
  localparam bit [31:0] STOPPED_WRITE_DATA = 32'h0000_1234;

  int clock_stop_cases = 0;
  int clock_stop_cases_missed = 0;
  int ready_in_reset_missed = 0;
  int ready_at_restart_missed = 0;
  int response_missed = 0;
  int registers_missed = 0;
  int stopped_ready_checks = 0;

  function automatic bit stopped_ready_low(string label, string when);
    stopped_ready_checks++;
    if ({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000)
      return 1'b1;
    error($sformatf("%s: AXI ready signals (aw w ar) %0d%0d%0d %s", label, s_axi_awready,
                    s_axi_wready, s_axi_arready, when));
    return 1'b0;
  endfunction

  task automatic clock_stop_case(realtime width, realtime first_rise, bit write);
    realtime stopped_at;
    realtime fall;
    realtime rise;
    realtime offer;
    realtime drained;
    longint  restart_cycle;
    longint  taken_edge;
    string   label;
    int      errors_before;
    int      errors_in_check;
    errors_before = errors;
    label = $sformatf("%s of %03h, rst_n low for %0.1f ns with axi_clk stopped, first edge %0.1f ns after the offer",
                      access_name(write), write ? ADDR_BIN_ENABLE : ADDR_THRESHOLDS, width,
                      first_rise);

    // idle slave, clock stopped ten cycles after the last response
    idle_bench();
    write_register(ADDR_THRESHOLDS, THRESHOLDS_RESET);
    repeat (10) @(posedge axi_clk);
    stop_axi_clock();
    stopped_at = $realtime;

    // core reset
    fall = stopped_at + STOP_TO_RESET;
    while (near_clock_edge(fall) || near_clock_edge(fall + width))
      fall += 0.3;
    #(fall - $realtime);
    rst_n = 1'b0;
    #((width < 2.0) ? width / 2.0 : 1.0);
    if (!stopped_ready_low(label, "with rst_n low"))
      ready_in_reset_missed++;
    #(fall + width - $realtime);
    rst_n = 1'b1;
    rise = $realtime;

    // alignment and two events, done long before the restart
    add_sacrificial_event();
    add_template_event(3'd0, 4);
    add_template_event(3'd1, 0);
    run_model_all(THRESHOLDS_RESET, BIN_ENABLE_RESET);
    expected_words = model.words;
    feeding = 1'b1;
    wait_drain(0, expected_words.size(), 20);
    compare_words(label, 0, got_words.size(), expected_words, 1'b0);
    drained = $realtime;
    offer = rise + RISE_TO_OFFER;
    if (offer < $realtime + 50.0 * period_ns) begin
      error($sformatf("%s: events done only %0.1f ns after rst_n rose", label, $realtime - rise));
      offer = $realtime + 50.0 * period_ns;
    end

    // Offer the access with the clock stopped, doing the step of the falling edge that
    // a running clock would give the master before its first rising edge.
    #(offer - $realtime);
    if (write)
      axi_write_start(ADDR_BIN_ENABLE, STOPPED_WRITE_DATA, 4'hF);
    else
      axi_read_start(ADDR_THRESHOLDS);
    axi_master_step();
    restart_cycle = axi_cycle;
    start_axi_clock(first_rise);
    #(first_rise - 0.1);
    if (!stopped_ready_low(label, "at the first axi_clk edge after the restart"))
      ready_at_restart_missed++;

    // response
    errors_in_check = errors;
    if (write) begin
      axi_write_finish();
      if (write_lost)
        error($sformatf("%s: write lost", label));
      else if (write_resp != RESP_OKAY)
        error($sformatf("%s: write answered %0d, expected OKAY", label, write_resp));
    end
    else begin
      axi_read_finish();
      if (read_lost)
        error($sformatf("%s: read lost", label));
      else if (read_resp != RESP_OKAY || read_data !== THRESHOLDS_RESET)
        error($sformatf("%s: read answered %0d with %08h, expected OKAY with %08h", label,
                        read_resp, read_data, THRESHOLDS_RESET));
    end
    if (errors > errors_in_check)
      response_missed++;
    taken_edge = (write ? write_handshake_cycle : read_handshake_cycle) - restart_cycle;
    if (verbose)
      $display("%s: events done %0.1f ns after rst_n rose, access taken at axi_clk edge %0d after the restart",
               label, drained - rise, taken_edge);

    // every register, with the write in BIN_ENABLE and the counts of the two events
    errors_in_check = errors;
    shadow_from_model();
    shadow_thresholds = THRESHOLDS_RESET;
    shadow_bin_enable = write ? STOPPED_WRITE_DATA : BIN_ENABLE_RESET;
    check_all_registers({label, ": register after the access"});
    if (errors > errors_in_check)
      registers_missed++;

    clock_stop_cases++;
    if (errors > errors_before)
      clock_stop_cases_missed++;
  endtask

  task automatic test_clock_stop_reset();
    realtime widths[7] = '{331.5, 0.5, 3.0, 20.0, 50.0, 200.0, 450.0};
    realtime first_rises[2] = '{3.5, 10.0};
    // every case is counted, so the run goes on past the usual error limit
    error_limit = 200;
    watchdog_cycles = cycle + 100000;
    read_register(ADDR_CONFIG, shadow_config);

    foreach (widths[w])
      clock_stop_case(widths[w], first_rises[w % 2], 1'b1);
    foreach (widths[w])
      clock_stop_case(widths[w], first_rises[(w + 1) % 2], 1'b0);

    // ordinary accesses afterwards
    write_register(ADDR_BIN_ENABLE, 32'h0000_A5C3);
    expect_register(ADDR_BIN_ENABLE, 32'h0000_A5C3, "BIN_ENABLE written after the run");
    write_register(ADDR_THRESHOLDS, 32'h0504_0302);
    expect_register(ADDR_THRESHOLDS, 32'h0504_0302, "THRESHOLDS written after the run");
    expect_register(ADDR_VERSION, version_value, "VERSION after the run");

    $display("clock_stop_reset: %0d cases, %0d with a miss (ready with rst_n low %0d, ready at the restart %0d, response %0d, registers %0d), %0d ready checks",
             clock_stop_cases, clock_stop_cases_missed, ready_in_reset_missed,
             ready_at_restart_missed, response_missed, registers_missed, stopped_ready_checks);
  endtask

  // Two watchdogs: one on the length of the run, and one on any hit taken, road word
  // given or register access answered.
  longint watchdog_cycles = 200000;
  bit watchdog_compare = 1'b1;

  always @(posedge clk)
    if (cycle > watchdog_cycles || cycle - last_progress > STALL_CYCLES) begin
      $display("ERROR cycle %0d: watchdog expired (%s), words in %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d, %0d words out",
               cycle, (cycle > watchdog_cycles) ? "run too long" : "no progress",
               accepted[0], accepted[1], accepted[2], accepted[3], accepted[4], accepted[5],
               accepted[6], accepted[7], got_words.size());
      if (watchdog_compare)
        compare_words("words out before the watchdog", 0, got_words.size(), expected_words, 1'b1);
      $display("BENCH FAIL: %s, watchdog", test_name);
      $finish;
    end

  // The straight track at x = 27, y = 45 of the specification's example
  function automatic void check_bench_model();
    bit [31:0] example[$] = '{32'h08AE_7FF0, 32'h8000_0001};
    model.clear_streams();
    for (int p = 0; p < 8; p++) begin
      model.stream[p].push_back({1'b1, 3'd7, 12'h000});
      model.stream[p].push_back({1'b0, 3'd0, 6'd45, 6'd27});
      model.stream[p].push_back({1'b1, 3'd0, 12'h000});
    end
    model.thresholds = THRESHOLDS_RESET;
    model.bin_enable = BIN_ENABLE_RESET;
    model.run();
    if (model.words != example)
      error("bench model fails the straight-track example");
  endfunction

  // Both resets fall 1 ns after time zero, in test mode, where each comes straight from its
  // port. A two-state simulator clears a flop with asynchronous reset only on a falling reset
  // edge or a clock edge, and a synchronized reset that powers up at 0 never falls, so without
  // this the map flops behind closed clock gates would keep their power-up values.
  initial begin
    #1.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
  end

  // main
  initial begin
    #2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, core clock %0.2f ns", test_name, period_ns);
    check_bench_model();
    read_version();
    case (test_name)
      "workload":            test_workload();
      "full_load":           test_full_load();
      "latency":             test_latency();
      "cases":               test_cases();
      "level2_priority":     test_level2_priority();
      "tracks":              test_plain_case("tracks");
      "buffer_reuse":        test_plain_case("buffer_reuse");
      "tags":                test_plain_case("tags");
      "heavy_queues":        test_heavy_queues();
      "random_backpressure": test_random_backpressure();
      "reset_core":          test_reset_core();
      "reset_axi":           test_reset_axi();
      "csr":                 test_csr();
      "merge_cache":         test_merge_cache();
      "test_mode_reset":     test_test_mode_reset();
      "short_reset":         test_short_reset();
      "gates_open":          test_gates_open();
      "clock_stop_reset":    test_clock_stop_reset();
      default:               error({"unknown run ", test_name});
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  end

endmodule
