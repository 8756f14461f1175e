`timescale 1ns / 1ps

// Shift-mode flush of the netlist's scan chains from a stimulus file, printing scan_out each cycle.
module scan_flush_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axi_aclk = 1'b0;
  logic        s_axi_aresetn = 1'b1;
  logic        op_valid = 1'b0;
  logic        op_ready;
  logic [95:0] op_data = '0;
  logic        ret_valid;
  logic        ret_ready = 1'b0;
  logic [1:0]  ret_thread;
  logic [63:0] ret_data;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [9:0]  fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        drain_req_valid = 1'b0;
  logic        drain_req_ready;
  logic [9:0]  drain_req_addr = '0;
  logic        drain_valid;
  logic        drain_ready = 1'b0;
  logic [63:0] drain_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vpu dut (.*);

  logic [7:0] stimulus [MAX_CYCLES];

  // SHIFT
  // 100 MHz on the selected clocks, with scan_in set after the falling edge and scan_out
  // sampled just before the rising edge.
  initial begin
    string path;
    int cycles;
    int core_clock;
    int axi_clock;
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("core_clock=%d", core_clock) || !$value$plusargs("axi_clock=%d", axi_clock)) begin
      $display("FLUSH error: plusargs stimulus, cycles, core_clock and axi_clock are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FLUSH error: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(path, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $display("FLUSH %0d %02h", cycle, scan_out);
      #1;
      clk = core_clock != 0;
      s_axi_aclk = axi_clock != 0;
      #5;
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
    $display("FLUSH done %0d", cycles);
    $finish;
  end

endmodule
