// AXI4-Lite slave in the s_axi_aclk domain.
module vpu_axi (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,       // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,       // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE CROSSING
  output logic        axi_toggle,
  output logic        axi_in_reset,
  output logic        wr_req_toggle,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_ack_toggle,
  input  logic        wr_ack_error,
  output logic        rd_req_toggle,
  output logic [9:0]  rd_addr,
  input  logic        rd_ack_toggle,
  input  logic [31:0] rd_ack_data,
  input  logic        rd_ack_error
);

  // RESET
  logic aresetn_pin;
  logic aresetn_tree;
  logic axi_reset;
  logic port_blocked;
  logic response_blocked;

  always_ff @(posedge s_axi_aclk) begin
    aresetn_pin <= s_axi_aresetn;
    aresetn_tree <= aresetn_pin;
  end

  assign axi_reset = !aresetn_tree;

  // The readies fall at the edge that samples either reset, ahead of the tree reset.
  assign response_blocked = !s_axi_aresetn || !aresetn_pin;
  assign port_blocked = response_blocked || axi_reset || core_in_reset;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
    axi_in_reset <= axi_reset;
  end

  // WRITE
  logic aw_held;
  logic w_held;
  logic write_waiting;
  logic bresp_error;
  logic aw_fire;
  logic w_fire;
  logic write_start;
  logic write_answer;
  logic aw_held_next;
  logic w_held_next;
  logic write_waiting_next;
  logic bvalid_next;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign write_start = (aw_held || aw_fire) && (w_held || w_fire);
  assign write_answer = write_waiting && wr_ack_toggle == wr_req_toggle;

  always_comb begin
    aw_held_next = (aw_held || aw_fire) && !write_start;
    w_held_next = (w_held || w_fire) && !write_start;
    write_waiting_next = write_waiting;
    bvalid_next = s_axi_bvalid && !s_axi_bready;
    if (core_in_reset) begin
      write_waiting_next = 1'b0;
      bvalid_next = bvalid_next || write_waiting || write_start;
    end else if (write_start) begin
      write_waiting_next = 1'b1;
    end else if (write_answer) begin
      write_waiting_next = 1'b0;
      bvalid_next = 1'b1;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_waiting <= 1'b0;
      wr_req_toggle <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      write_waiting <= write_waiting_next;
      if (core_in_reset) begin
        wr_req_toggle <= 1'b0;
      end else if (write_start) begin
        wr_req_toggle <= !wr_req_toggle;
      end
      s_axi_awready <= !port_blocked && !aw_held_next && !write_waiting_next && !bvalid_next;
      s_axi_wready <= !port_blocked && !w_held_next && !write_waiting_next && !bvalid_next;
      s_axi_bvalid <= bvalid_next && !response_blocked;
      if (core_in_reset && (write_waiting || write_start)) begin
        bresp_error <= 1'b1;
      end else if (!core_in_reset && write_answer) begin
        bresp_error <= wr_ack_error;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (aw_fire) begin
      wr_addr <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
  end

  assign s_axi_bresp = {bresp_error, 1'b0};

  // READ
  logic read_waiting;
  logic rresp_error;
  logic ar_fire;
  logic read_answer;
  logic read_waiting_next;
  logic rvalid_next;

  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign read_answer = read_waiting && rd_ack_toggle == rd_req_toggle;

  always_comb begin
    read_waiting_next = read_waiting;
    rvalid_next = s_axi_rvalid && !s_axi_rready;
    if (core_in_reset) begin
      read_waiting_next = 1'b0;
      rvalid_next = rvalid_next || read_waiting || ar_fire;
    end else if (ar_fire) begin
      read_waiting_next = 1'b1;
    end else if (read_answer) begin
      read_waiting_next = 1'b0;
      rvalid_next = 1'b1;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      read_waiting <= 1'b0;
      rd_req_toggle <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      read_waiting <= read_waiting_next;
      if (core_in_reset) begin
        rd_req_toggle <= 1'b0;
      end else if (ar_fire) begin
        rd_req_toggle <= !rd_req_toggle;
      end
      s_axi_arready <= !port_blocked && !read_waiting_next && !rvalid_next;
      s_axi_rvalid <= rvalid_next && !response_blocked;
      if (core_in_reset && (read_waiting || ar_fire)) begin
        rresp_error <= 1'b1;
      end else if (!core_in_reset && read_answer) begin
        rresp_error <= rd_ack_error;
      end
    end
  end

  // A transfer cut off by a core reset returns 0 with SLVERR.
  always_ff @(posedge s_axi_aclk) begin
    if (core_in_reset && (read_waiting || ar_fire)) begin
      s_axi_rdata <= 32'd0;
    end else if (!core_in_reset && read_answer) begin
      s_axi_rdata <= rd_ack_data;
    end
    if (ar_fire) begin
      rd_addr <= s_axi_araddr[11:2];
    end
  end

  assign s_axi_rresp = {rresp_error, 1'b0};

endmodule
