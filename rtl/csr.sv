// Control and status registers in the core clock domain
module csr #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access, one cycle per request
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic [31:0] access_rdata,

  // settings
  output logic [3:0]  seed_threshold,
  output logic [3:0]  level1_threshold,
  output logic [3:0]  level2_threshold,
  output logic [3:0]  level3_threshold,
  output logic [15:0] bin_enable,

  // status and events
  input  logic [9:0]  l2_queue_roads,
  input  logic [3:0]  hit_binned,
  input  logic        tag_error,
  input  logic        seed_pushed,
  input  logic        fetch_granted,
  input  logic        road_written,
  input  logic        event_written
);

  // word addresses
  localparam logic [9:0] ADDR_VERSION = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_THRESHOLDS = 10'h004;
  localparam logic [9:0] ADDR_BIN_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_EVENTS = 10'h00C;
  localparam logic [9:0] ADDR_ROADS = 10'h00D;
  localparam logic [9:0] ADDR_HITS = 10'h00E;
  localparam logic [9:0] ADDR_SEEDS = 10'h00F;
  localparam logic [9:0] ADDR_FETCHES = 10'h010;
  localparam logic [9:0] ADDR_TAG_ERRORS = 10'h011;
  localparam logic [9:0] ADDR_L2_QUEUE_ROADS = 10'h012;

  localparam logic [31:0] VERSION = 32'h5246_0100;
  localparam logic [4:0] LANES_FIELD = 5'(LANES);

  logic        write;
  logic        any_strobe;
  logic [3:0]  hit_pulse;
  logic        tag_error_pulse;
  logic        seed_pulse;
  logic        fetch_pulse;
  logic        road_pulse;
  logic        event_pulse;
  logic        status_tag_error;

  assign write = access_valid & access_write;
  assign any_strobe = |access_wstrb;

  // Increment pulses are registered once because they come from units at
  // the far end of the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_pulse <= '0;
      tag_error_pulse <= 1'b0;
      seed_pulse <= 1'b0;
      fetch_pulse <= 1'b0;
      road_pulse <= 1'b0;
      event_pulse <= 1'b0;
    end else begin
      hit_pulse <= hit_binned;
      tag_error_pulse <= tag_error;
      seed_pulse <= seed_pushed;
      fetch_pulse <= fetch_granted;
      road_pulse <= road_written;
      event_pulse <= event_written;
    end
  end

  // settings, written per byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_threshold <= 4'd6;
      level1_threshold <= 4'd6;
      level2_threshold <= 4'd6;
      level3_threshold <= 4'd6;
    end else if (write) begin
      if (access_addr == ADDR_THRESHOLDS) begin
        if (access_wstrb[0]) begin
          seed_threshold <= access_wdata[3:0];
        end
        if (access_wstrb[1]) begin
          level1_threshold <= access_wdata[11:8];
        end
        if (access_wstrb[2]) begin
          level2_threshold <= access_wdata[19:16];
        end
        if (access_wstrb[3]) begin
          level3_threshold <= access_wdata[27:24];
        end
      end
    end
  end

  // bin enables, on a clock gated by a write of either byte
  logic bin_enable_load;
  logic bin_enable_clk;

  assign bin_enable_load = write && access_addr == ADDR_BIN_ENABLE && (access_wstrb[0] || access_wstrb[1]);

  clock_gate u_bin_enable_gate (
    .clk       (clk),
    .enable    (bin_enable_load),
    .scan_en   (scan_en),
    .gated_clk (bin_enable_clk)
  );

  always_ff @(posedge bin_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_enable <= 16'hFFFF;
    end else if (write) begin
      if (access_addr == ADDR_BIN_ENABLE) begin
        if (access_wstrb[0]) begin
          bin_enable[7:0] <= access_wdata[7:0];
        end
        if (access_wstrb[1]) begin
          bin_enable[15:8] <= access_wdata[15:8];
        end
      end
    end
  end

  // status, a new error wins over a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_tag_error <= 1'b0;
    end else if (tag_error_pulse) begin
      status_tag_error <= 1'b1;
    end else if (write && access_addr == ADDR_STATUS && access_wstrb[0] && access_wdata[0]) begin
      status_tag_error <= 1'b0;
    end
  end

  // counters, a clearing write wins over an increment
  //
  // Each counter is built of bytes, and a flag register per upper byte marks
  // it 0xFF. The carry into every byte then comes from the low byte's sum and
  // these flags, which keeps long carry chains out of the counters while all
  // bytes still change in the same cycle, so a read is always exact.
  localparam int COUNTERS = 6;
  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_ROADS = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_SEEDS = 3;
  localparam int COUNT_FETCHES = 4;
  localparam int COUNT_TAG_ERRORS = 5;

  logic [COUNTERS-1:0][9:0]  count_addr;
  logic [COUNTERS-1:0][3:0]  count_step;
  logic [COUNTERS-1:0][31:0] count_value;
  logic                      tag_errors_full;

  assign count_addr[COUNT_EVENTS] = ADDR_EVENTS;
  assign count_addr[COUNT_ROADS] = ADDR_ROADS;
  assign count_addr[COUNT_HITS] = ADDR_HITS;
  assign count_addr[COUNT_SEEDS] = ADDR_SEEDS;
  assign count_addr[COUNT_FETCHES] = ADDR_FETCHES;
  assign count_addr[COUNT_TAG_ERRORS] = ADDR_TAG_ERRORS;

  assign count_step[COUNT_EVENTS] = {3'd0, event_pulse};
  assign count_step[COUNT_ROADS] = {3'd0, road_pulse};
  assign count_step[COUNT_HITS] = hit_pulse;
  assign count_step[COUNT_SEEDS] = {3'd0, seed_pulse};
  assign count_step[COUNT_FETCHES] = {3'd0, fetch_pulse};
  assign count_step[COUNT_TAG_ERRORS] = {3'd0, tag_error_pulse && !tag_errors_full};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam int BYTES = (k == COUNT_TAG_ERRORS) ? 2 : 4;

    logic                    clear;
    logic [7:0]              low_byte;
    logic [BYTES-1:1][7:0]   bytes;
    logic [BYTES-1:1]        ones;
    logic [BYTES-1:1]        carry;
    logic [8:0]              low_sum;
    logic                    upper_load;
    logic                    upper_clk;

    assign clear = write && any_strobe && access_addr == count_addr[k];
    assign low_sum = {1'b0, low_byte} + 9'(count_step[k]);

    always_comb begin
      carry[1] = low_sum[8];
      for (int b = 2; b < BYTES; b++) begin
        carry[b] = carry[b - 1] & ones[b - 1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_byte <= '0;
      end else if (clear) begin
        low_byte <= '0;
      end else begin
        low_byte <= low_sum[7:0];
      end
    end

    // The upper bytes change only on a clear or a carry out of the low byte,
    // so they are clocked through a gate opened by that. The two-byte
    // counter has too few upper flops to pay for a gate.
    assign upper_load = clear || carry[1];

    if (BYTES == 4) begin : g_gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (upper_load),
        .scan_en   (scan_en),
        .gated_clk (upper_clk)
      );
    end else begin : g_free
      assign upper_clk = clk;
    end

    always_ff @(posedge upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        bytes <= '0;
        ones <= '0;
      end else if (clear) begin
        bytes <= '0;
        ones <= '0;
      end else begin
        for (int b = 1; b < BYTES; b++) begin
          if (carry[b]) begin
            bytes[b] <= bytes[b] + 8'd1;
            ones[b] <= bytes[b] == 8'hFE;
          end
        end
      end
    end

    assign count_value[k] = 32'({bytes, low_byte});
  end

  assign tag_errors_full = count_value[COUNT_TAG_ERRORS][15:0] == 16'hFFFF;

  // read mux, unmapped addresses read 0
  always_comb begin
    case (access_addr)
      ADDR_VERSION: access_rdata = VERSION;
      ADDR_CONFIG: access_rdata = {27'd0, LANES_FIELD};
      ADDR_THRESHOLDS: access_rdata = {4'd0, level3_threshold, 4'd0, level2_threshold, 4'd0, level1_threshold, 4'd0, seed_threshold};
      ADDR_BIN_ENABLE: access_rdata = {16'd0, bin_enable};
      ADDR_STATUS: access_rdata = {31'd0, status_tag_error};
      ADDR_EVENTS: access_rdata = count_value[COUNT_EVENTS];
      ADDR_ROADS: access_rdata = count_value[COUNT_ROADS];
      ADDR_HITS: access_rdata = count_value[COUNT_HITS];
      ADDR_SEEDS: access_rdata = count_value[COUNT_SEEDS];
      ADDR_FETCHES: access_rdata = count_value[COUNT_FETCHES];
      ADDR_TAG_ERRORS: access_rdata = count_value[COUNT_TAG_ERRORS];
      ADDR_L2_QUEUE_ROADS: access_rdata = {22'd0, l2_queue_roads};
      default: access_rdata = '0;
    endcase
  end

endmodule
