// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [127:0] hit_data;
  logic [7:0]   hit_valid;
  logic [7:0]   hit_ready;
  logic [31:0]  road_data;
  logic         road_valid;
  logic         road_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  int           errors;

  road_finder dut (.*);

  // clocks, unrelated phases
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #3;
    forever #10 axi_clk = ~axi_clk;
  end

  // Data inputs stay unknown throughout, so that only the valid and ready
  // controls decide what the block does after reset.
  initial begin
    hit_data = 'x;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    scan_in = 'x;
    hit_valid = '0;
    road_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    errors = 0;

    #200;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // sample every control output for a while after release
    repeat (200) begin
      @(negedge clk);
      if ($isunknown({hit_ready, road_valid})) begin
        $display("X on a core control output at %0t: hit_ready=%b road_valid=%b", $time, hit_ready, road_valid);
        errors++;
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        $display("X on an AXI control output at %0t", $time);
        errors++;
      end
      if ($isunknown(scan_out)) begin
        $display("X on scan_out at %0t", $time);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("RESET X CHECK PASS");
      $finish;
    end
    $display("RESET X CHECK FAIL: %0d samples with unknown control outputs", errors);
    $fatal(1);
  end

endmodule
