`timescale 1ps / 1ps

// Four-state reset check of the top: every control output must be 0 or 1 once a reset has acted.
module four_state_tb;

  localparam int CLK_PS = 1250;
  localparam int SETTLE_CYCLES = 8;      // clk cycles of reset before the first sample
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 40;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  logic        op_valid = 1'b0;
  logic        op_ready;
  logic [95:0] op_data;
  logic        ret_valid;
  logic        ret_ready = 1'b1;
  logic [1:0]  ret_thread;
  logic [63:0] ret_data;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [9:0]  fill_addr = '0;
  logic [63:0] fill_data;
  logic        drain_req_valid = 1'b0;
  logic        drain_req_ready;
  logic [9:0]  drain_req_addr = '0;
  logic        drain_valid;
  logic        drain_ready = 1'b1;
  logic [63:0] drain_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h00C;  // FILL_LIMIT
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h20;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h004;  // STATUS
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vpu dut (.*);

  // CLOCKS
  // Every rising edge of s_axi_aclk falls on a rising edge of clk. Inputs change at the falling
  // edges of clk, which never meet an edge of s_axi_aclk.
  always #(CLK_PS / 2) clk = !clk;

  initial begin
    #(CLK_PS / 2);
    forever begin
      s_axi_aclk = 1'b1;
      #(CLK_PS);
      s_axi_aclk = 1'b0;
      #(CLK_PS);
    end
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"op_ready", "ret_valid", "fill_ready", "drain_req_ready", "drain_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "scan_out"};

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(op_ready);
    unknown[1] = $isunknown(ret_valid);
    unknown[2] = $isunknown(fill_ready);
    unknown[3] = $isunknown(drain_req_ready);
    unknown[4] = $isunknown(drain_valid);
    unknown[5] = $isunknown(s_axi_awready);
    unknown[6] = $isunknown(s_axi_wready);
    unknown[7] = $isunknown(s_axi_arready);
    unknown[8] = $isunknown(s_axi_bvalid);
    unknown[9] = $isunknown(s_axi_rvalid);
    unknown[10] = $isunknown(scan_out);
    return unknown;
  endfunction

  // SAMPLING
  string phase = "power-up";
  bit    sampling = 1'b0;
  int    samples = 0;
  int    unknown_samples = 0;

  always @(negedge clk) begin
    if (sampling) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          unknown_samples++;
          $display("FOURSTATE unknown %s %0t %s", phase, $time, names[i]);
        end
      end
    end
  end

  // TRAFFIC
  // Every port offers transfers while traffic is on, and keeps offering through a reset. Each
  // accepted op is a VSPLAT of the next thread.
  bit traffic = 1'b0;
  int ops = 0;
  int fills = 0;
  int drains = 0;
  int axi_reads = 0;
  int axi_writes = 0;

  assign op_data = {2'(ops), 6'h13, 3'(ops), 3'd0, 3'd0, 2'b00, 13'd0, 32'd0, 32'(ops)};
  assign fill_data = {2{22'(ops), fill_addr}};

  always @(negedge clk) begin
    op_valid <= traffic;
    fill_valid <= traffic;
    drain_req_valid <= traffic;
    s_axi_arvalid <= traffic;
    s_axi_awvalid <= traffic;
    s_axi_wvalid <= traffic;
  end

  always @(posedge clk) begin
    if (op_valid && op_ready) ops <= ops + 1;
    if (fill_valid && fill_ready) begin
      fill_addr <= fill_addr + 10'd1;
      fills <= fills + 1;
    end
    if (drain_req_valid && drain_req_ready) begin
      drain_req_addr <= drain_req_addr + 10'd3;
      drains <= drains + 1;
    end
  end

  always @(posedge s_axi_aclk) begin
    if (s_axi_arvalid && s_axi_arready) axi_reads <= axi_reads + 1;
    if (s_axi_awvalid && s_axi_awready) axi_writes <= axi_writes + 1;
  end

  // PHASES
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic release_and_run(input string name, input int first_sample, input int first_unknown);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    cycles(RUN_CYCLES);
    $display("FOURSTATE phase %s samples %0d unknown %0d", name, samples - first_sample, unknown_samples - first_unknown);
  endtask

  task automatic reset_phase(input string name, input bit core, input bit axi);
    int first_sample = samples;
    int first_unknown = unknown_samples;
    phase = name;
    @(negedge clk);
    rst_n = !core;
    s_axi_aresetn = !axi;
    cycles(RESET_CYCLES);
    release_and_run(name, first_sample, first_unknown);
  endtask

  initial begin
    // Both resets from a start where every register and memory word is X. Sampling starts
    // once the reset trees have had time to act.
    phase = "power-up";
    cycles(SETTLE_CYCLES);
    sampling = 1'b1;
    cycles(RESET_CYCLES);
    release_and_run(phase, 0, 0);

    // Each reset alone and both together, in mid-traffic.
    phase = "traffic";
    traffic = 1'b1;
    cycles(RUN_CYCLES);
    reset_phase("rst_n", 1'b1, 1'b0);
    reset_phase("s_axi_aresetn", 1'b0, 1'b1);
    reset_phase("both", 1'b1, 1'b1);
    traffic = 1'b0;
    phase = "idle";
    cycles(RUN_CYCLES);

    $display("FOURSTATE traffic ops %0d fills %0d drains %0d axi_reads %0d axi_writes %0d", ops, fills, drains, axi_reads, axi_writes);
    $display("FOURSTATE done samples %0d unknown %0d", samples, unknown_samples);
    $finish(0);
  end

endmodule
