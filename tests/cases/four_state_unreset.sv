// Top with the ports of vpu whose write response valid comes from a register without reset.
module vpu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [95:0] op_data,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [1:0]  ret_thread,
  output logic [63:0] ret_data,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [9:0]  fill_addr,
  input  logic [63:0] fill_data,
  input  logic        drain_req_valid,
  output logic        drain_req_ready,
  input  logic [9:0]  drain_req_addr,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [63:0] drain_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_ready;
  logic axi_ready;
  logic write_response;

  always_ff @(posedge clk) begin
    core_ready <= rst_n;
  end

  always_ff @(posedge s_axi_aclk) begin
    axi_ready <= s_axi_aresetn && rst_n;
    if (s_axi_awvalid && s_axi_wvalid && axi_ready) begin
      write_response <= 1'b1;
    end else if (s_axi_bready && write_response) begin
      write_response <= 1'b0;
    end
  end

  assign op_ready = core_ready;
  assign fill_ready = core_ready;
  assign drain_req_ready = core_ready;
  assign ret_valid = 1'b0;
  assign ret_thread = 2'd0;
  assign ret_data = 64'd0;
  assign drain_valid = 1'b0;
  assign drain_data = 64'd0;
  assign s_axi_awready = axi_ready;
  assign s_axi_wready = axi_ready;
  assign s_axi_arready = axi_ready;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = 32'd0;
  assign s_axi_rresp = 2'b00;
  assign scan_out = 8'd0;

endmodule
