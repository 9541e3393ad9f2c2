// Road finder: hit binning into quad-tree maps and coarse-to-fine road search.
// Eight planes bin hits into double-buffered occupancy maps while the previous
// event is searched by the seed lanes and three refinement engines, which pass
// roads through SRAM queues to the output FIFO. Registers sit behind an
// AXI4-Lite slave on its own clock.
module road_finder #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // hit receiver
  input  logic [127:0] hit_data,
  input  logic [7:0]   hit_valid,
  output logic [7:0]   hit_ready,

  // fitter
  output logic [31:0]  road_data,
  output logic         road_valid,
  input  logic         road_ready,

  // AXI4-Lite
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  logic             core_rst_n;
  logic             axi_sync_rst_n;
  logic             axi_core_rst_n;

  logic             request;
  logic             request_write;
  logic [9:0]       request_addr;
  logic [31:0]      request_wdata;
  logic [3:0]       request_wstrb;
  logic             acknowledge;
  logic             core_ready;
  logic [31:0]      read_data;

  logic             access_valid;
  logic             access_write;
  logic [9:0]       access_addr;
  logic [31:0]      access_wdata;
  logic [3:0]       access_wstrb;
  logic [31:0]      access_rdata;

  logic [3:0]       seed_threshold;
  logic [3:0]       level1_threshold;
  logic [3:0]       level2_threshold;
  logic [3:0]       level3_threshold;
  logic [15:0]      bin_enable;
  logic [9:0]       l2_queue_roads;
  logic [3:0]       hit_binned;
  logic             tag_error;
  logic             seed_pushed;
  logic             fetch_granted;
  logic             road_written;
  logic             event_written;

  logic             search_start;
  logic             search_buffer;
  logic [2:0]       search_tag;
  logic [7:0][63:0] search_level0;
  logic             search_ready;
  logic             lanes_busy;
  logic             l1_read_valid;
  logic             l1_read_buffer;
  logic [7:0][6:0]  l1_read_tile;
  logic [7:0][3:0]  l1_read_bits;
  logic             release_valid;
  logic             release_buffer;
  logic             level1_release_valid;
  logic             level1_release_buffer;
  logic             level2_release_valid;
  logic             level2_release_buffer;
  logic [1:0]       half_written;

  logic [7:0]       map_p0_en;
  logic [7:0]       map_p0_we;
  logic [7:0][8:0]  map_p0_addr;
  logic [7:0][31:0] map_p0_wdata;
  logic [7:0][31:0] map_p0_rdata;
  logic [7:0]       map_p1_en;
  logic [7:0][8:0]  map_p1_addr;
  logic [7:0][31:0] map_p1_rdata;

  logic [3:0]       queue_p0_en;
  logic [3:0]       queue_p0_we;
  logic [3:0][8:0]  queue_p0_addr;
  logic [3:0][31:0] queue_p0_wdata;
  logic [3:0]       queue_p1_en;
  logic [3:0][8:0]  queue_p1_addr;
  logic [3:0][31:0] queue_p1_rdata;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_port (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n_port (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n      (axi_sync_rst_n)
  );

  // Either reset, in axi_clk: the register slave's view of the core's state
  // is cleared at once by every core reset, however short.
  reset_sync u_axi_core_reset (
    .clk        (axi_clk),
    .rst_n_port (rst_n & axi_rst_n),
    .test_mode  (test_mode),
    .rst_n      (axi_core_rst_n)
  );

  // register access
  axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_sync_rst_n),
    .core_rst_n    (axi_core_rst_n),
    .scan_en       (scan_en),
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
    .s_axi_rready  (s_axi_rready),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_wstrb (request_wstrb),
    .acknowledge   (acknowledge),
    .core_ready    (core_ready),
    .read_data     (read_data)
  );

  csr_crossing u_csr_crossing (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_wstrb (request_wstrb),
    .acknowledge   (acknowledge),
    .core_ready    (core_ready),
    .read_data     (read_data),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_rdata  (access_rdata)
  );

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_rdata     (access_rdata),
    .seed_threshold   (seed_threshold),
    .level1_threshold (level1_threshold),
    .level2_threshold (level2_threshold),
    .level3_threshold (level3_threshold),
    .bin_enable       (bin_enable),
    .l2_queue_roads   (l2_queue_roads),
    .hit_binned       (hit_binned),
    .tag_error        (tag_error),
    .seed_pushed      (seed_pushed),
    .fetch_granted    (fetch_granted),
    .road_written     (road_written),
    .event_written    (event_written)
  );

  // binning
  map_frontend u_map_frontend (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hit_data       (hit_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .map_p0_en      (map_p0_en),
    .map_p0_we      (map_p0_we),
    .map_p0_addr    (map_p0_addr),
    .map_p0_wdata   (map_p0_wdata),
    .map_p0_rdata   (map_p0_rdata),
    .search_start   (search_start),
    .search_buffer  (search_buffer),
    .search_tag     (search_tag),
    .search_level0  (search_level0),
    .search_ready   (search_ready),
    .lanes_busy     (lanes_busy),
    .l1_read_valid  (l1_read_valid),
    .l1_read_buffer (l1_read_buffer),
    .l1_read_tile   (l1_read_tile),
    .l1_read_bits   (l1_read_bits),
    .release_valid  (level1_release_valid),
    .release_buffer (level1_release_buffer),
    .half_release_valid   (release_valid),
    .half_release_buffer  (release_buffer),
    .half_written         (half_written),
    .written_clear_valid  (level2_release_valid),
    .written_clear_buffer (level2_release_buffer),
    .hit_binned     (hit_binned),
    .tag_error      (tag_error)
  );

  // search
  road_search #(
    .LANES (LANES)
  ) u_road_search (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .search_start     (search_start),
    .search_buffer    (search_buffer),
    .search_tag       (search_tag),
    .search_level0    (search_level0),
    .search_ready     (search_ready),
    .lanes_busy       (lanes_busy),
    .l1_read_valid    (l1_read_valid),
    .l1_read_buffer   (l1_read_buffer),
    .l1_read_tile     (l1_read_tile),
    .l1_read_bits     (l1_read_bits),
    .map_p1_en        (map_p1_en),
    .map_p1_addr      (map_p1_addr),
    .map_p1_rdata     (map_p1_rdata),
    .queue_p0_en      (queue_p0_en),
    .queue_p0_we      (queue_p0_we),
    .queue_p0_addr    (queue_p0_addr),
    .queue_p0_wdata   (queue_p0_wdata),
    .queue_p1_en      (queue_p1_en),
    .queue_p1_addr    (queue_p1_addr),
    .queue_p1_rdata   (queue_p1_rdata),
    .level1_release_valid  (level1_release_valid),
    .level1_release_buffer (level1_release_buffer),
    .level2_release_valid  (level2_release_valid),
    .level2_release_buffer (level2_release_buffer),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .half_written     (half_written),
    .road_data        (road_data),
    .road_valid       (road_valid),
    .road_ready       (road_ready),
    .seed_threshold   (seed_threshold),
    .level1_threshold (level1_threshold),
    .level2_threshold (level2_threshold),
    .level3_threshold (level3_threshold),
    .bin_enable       (bin_enable),
    .l2_queue_roads   (l2_queue_roads),
    .seed_pushed      (seed_pushed),
    .fetch_granted    (fetch_granted),
    .road_written     (road_written),
    .event_written    (event_written)
  );

  // map SRAMs, one per plane
  sram_512x32 u_map_ram_0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[0]),
    .p0_we    (map_p0_we[0]),
    .p0_addr  (map_p0_addr[0]),
    .p0_wdata (map_p0_wdata[0]),
    .p0_rdata (map_p0_rdata[0]),
    .p1_en    (map_p1_en[0]),
    .p1_addr  (map_p1_addr[0]),
    .p1_rdata (map_p1_rdata[0])
  );

  sram_512x32 u_map_ram_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[1]),
    .p0_we    (map_p0_we[1]),
    .p0_addr  (map_p0_addr[1]),
    .p0_wdata (map_p0_wdata[1]),
    .p0_rdata (map_p0_rdata[1]),
    .p1_en    (map_p1_en[1]),
    .p1_addr  (map_p1_addr[1]),
    .p1_rdata (map_p1_rdata[1])
  );

  sram_512x32 u_map_ram_2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[2]),
    .p0_we    (map_p0_we[2]),
    .p0_addr  (map_p0_addr[2]),
    .p0_wdata (map_p0_wdata[2]),
    .p0_rdata (map_p0_rdata[2]),
    .p1_en    (map_p1_en[2]),
    .p1_addr  (map_p1_addr[2]),
    .p1_rdata (map_p1_rdata[2])
  );

  sram_512x32 u_map_ram_3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[3]),
    .p0_we    (map_p0_we[3]),
    .p0_addr  (map_p0_addr[3]),
    .p0_wdata (map_p0_wdata[3]),
    .p0_rdata (map_p0_rdata[3]),
    .p1_en    (map_p1_en[3]),
    .p1_addr  (map_p1_addr[3]),
    .p1_rdata (map_p1_rdata[3])
  );

  sram_512x32 u_map_ram_4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[4]),
    .p0_we    (map_p0_we[4]),
    .p0_addr  (map_p0_addr[4]),
    .p0_wdata (map_p0_wdata[4]),
    .p0_rdata (map_p0_rdata[4]),
    .p1_en    (map_p1_en[4]),
    .p1_addr  (map_p1_addr[4]),
    .p1_rdata (map_p1_rdata[4])
  );

  sram_512x32 u_map_ram_5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[5]),
    .p0_we    (map_p0_we[5]),
    .p0_addr  (map_p0_addr[5]),
    .p0_wdata (map_p0_wdata[5]),
    .p0_rdata (map_p0_rdata[5]),
    .p1_en    (map_p1_en[5]),
    .p1_addr  (map_p1_addr[5]),
    .p1_rdata (map_p1_rdata[5])
  );

  sram_512x32 u_map_ram_6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[6]),
    .p0_we    (map_p0_we[6]),
    .p0_addr  (map_p0_addr[6]),
    .p0_wdata (map_p0_wdata[6]),
    .p0_rdata (map_p0_rdata[6]),
    .p1_en    (map_p1_en[6]),
    .p1_addr  (map_p1_addr[6]),
    .p1_rdata (map_p1_rdata[6])
  );

  sram_512x32 u_map_ram_7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (map_p0_en[7]),
    .p0_we    (map_p0_we[7]),
    .p0_addr  (map_p0_addr[7]),
    .p0_wdata (map_p0_wdata[7]),
    .p0_rdata (map_p0_rdata[7]),
    .p1_en    (map_p1_en[7]),
    .p1_addr  (map_p1_addr[7]),
    .p1_rdata (map_p1_rdata[7])
  );

  // queue SRAMs, written on port 0 and read on port 1
  sram_512x32 u_queue_ram_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (queue_p0_en[0]),
    .p0_we    (queue_p0_we[0]),
    .p0_addr  (queue_p0_addr[0]),
    .p0_wdata (queue_p0_wdata[0]),
    .p0_rdata (),
    .p1_en    (queue_p1_en[0]),
    .p1_addr  (queue_p1_addr[0]),
    .p1_rdata (queue_p1_rdata[0])
  );

  sram_512x32 u_queue_ram_2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (queue_p0_en[1]),
    .p0_we    (queue_p0_we[1]),
    .p0_addr  (queue_p0_addr[1]),
    .p0_wdata (queue_p0_wdata[1]),
    .p0_rdata (),
    .p1_en    (queue_p1_en[1]),
    .p1_addr  (queue_p1_addr[1]),
    .p1_rdata (queue_p1_rdata[1])
  );

  sram_512x32 u_queue_ram_3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (queue_p0_en[2]),
    .p0_we    (queue_p0_we[2]),
    .p0_addr  (queue_p0_addr[2]),
    .p0_wdata (queue_p0_wdata[2]),
    .p0_rdata (),
    .p1_en    (queue_p1_en[2]),
    .p1_addr  (queue_p1_addr[2]),
    .p1_rdata (queue_p1_rdata[2])
  );

  sram_512x32 u_queue_ram_out (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .p0_en    (queue_p0_en[3]),
    .p0_we    (queue_p0_we[3]),
    .p0_addr  (queue_p0_addr[3]),
    .p0_wdata (queue_p0_wdata[3]),
    .p0_rdata (),
    .p1_en    (queue_p1_en[3]),
    .p1_addr  (queue_p1_addr[3]),
    .p1_rdata (queue_p1_rdata[3])
  );

endmodule
