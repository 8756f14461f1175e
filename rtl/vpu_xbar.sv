// Operand crossbar from the register-file banks to the pipes, with their beat and start records.
module vpu_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ISSUE RECORD (I+1)
  input  logic             rec_readout,
  input  logic             rec_alu,
  input  logic             rec_lsu,
  input  logic [1:0]       rec_thread,
  input  logic [5:0]       rec_opcode,
  input  logic [2:0]       rec_vd,
  input  logic [4:0]       rec_vl,
  input  logic [15:0]      rec_elem_en,
  input  logic [63:0]      rec_scalar,

  // READ DATA
  input  logic [3:0][63:0] bank_data,
  input  logic [3:0][7:0]  bank_route,

  // BEATS IN THE READ SLOT: MAC, ALU, LSU
  input  logic [2:0]       slot_valid,
  input  logic [2:0][1:0]  slot_thread,
  input  logic [2:0][5:0]  slot_opcode,
  input  logic [2:0]       slot_first,
  input  logic [2:0]       slot_last,
  input  logic [2:0][2:0]  slot_index,
  input  logic [2:0][1:0]  slot_elem_en,
  input  logic [2:0][7:0]  slot_wtag,
  input  logic [31:0]      slot_scalar,

  // BEATS IN S0: MAC, ALU, LSU
  output logic [2:0]       beat_valid,
  output logic [2:0][1:0]  beat_thread,
  output logic [2:0][5:0]  beat_opcode,
  output logic [2:0]       beat_first,
  output logic [2:0]       beat_last,
  output logic [2:0][2:0]  beat_index,
  output logic [2:0][1:0]  beat_elem_en,
  output logic [2:0][7:0]  beat_wtag,
  output logic [2:0][63:0] beat_a,
  output logic [2:0][63:0] beat_b,

  // MAC READ-OUT (I+4)
  output logic             rd_valid,
  output logic [1:0]       rd_thread,
  output logic [5:0]       rd_opcode,
  output logic [7:0]       rd_wtag,

  // ALU AND LSU START (I+1)
  output logic             alu_start_valid,
  output logic             lsu_start_valid,
  output logic [1:0]       start_thread,
  output logic [5:0]       start_opcode,
  output logic [2:0]       start_vd,
  output logic [4:0]       start_vl,
  output logic [15:0]      start_elem_en,
  output logic [63:0]      start_scalar
);

  localparam logic [5:0] OP_VSPLAT = 6'h13;
  localparam logic [5:0] OP_VSHR   = 6'h14;

  // START RECORDS
  assign alu_start_valid = rec_alu;
  assign lsu_start_valid = rec_lsu;
  assign start_thread = rec_thread;
  assign start_opcode = rec_opcode;
  assign start_vd = rec_vd;
  assign start_vl = rec_vl;
  assign start_elem_en = rec_elem_en;
  assign start_scalar = rec_scalar;

  // BEAT RECORDS: READ SLOT, DATA CYCLE, S0
  logic        alu_data_valid;
  logic [5:0]  alu_data_opcode;
  logic [31:0] data_scalar;
  logic        scalar_load;

  for (genvar p = 0; p < 3; p++) begin : g_beat
    logic       data_clk;
    logic       s0_clk;
    logic       data_valid_q;
    logic [1:0] data_thread_q;
    logic [5:0] data_opcode_q;
    logic       data_first_q;
    logic       data_last_q;
    logic [2:0] data_index_q;
    logic [1:0] data_elem_en_q;
    logic [7:0] data_wtag_q;
    logic       s0_valid_q;
    logic [1:0] s0_thread_q;
    logic [5:0] s0_opcode_q;
    logic       s0_first_q;
    logic       s0_last_q;
    logic [2:0] s0_index_q;
    logic [1:0] s0_elem_en_q;
    logic [7:0] s0_wtag_q;

    vpu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (slot_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    vpu_clock_gate u_s0_gate (
      .clk         (clk),
      .enable      (data_valid_q),
      .test_enable (scan_en),
      .gated_clk   (s0_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid_q <= 1'b0;
        s0_valid_q <= 1'b0;
      end else begin
        data_valid_q <= slot_valid[p];
        s0_valid_q <= data_valid_q;
      end
    end

    always_ff @(posedge data_clk) begin
      data_thread_q <= slot_thread[p];
      data_opcode_q <= slot_opcode[p];
      data_first_q <= slot_first[p];
      data_last_q <= slot_last[p];
      data_index_q <= slot_index[p];
      data_elem_en_q <= slot_elem_en[p];
      data_wtag_q <= slot_wtag[p];
    end

    always_ff @(posedge s0_clk) begin
      s0_thread_q <= data_thread_q;
      s0_opcode_q <= data_opcode_q;
      s0_first_q <= data_first_q;
      s0_last_q <= data_last_q;
      s0_index_q <= data_index_q;
      s0_elem_en_q <= data_elem_en_q;
      s0_wtag_q <= data_wtag_q;
    end

    if (p == 1) begin : g_alu
      assign alu_data_valid = data_valid_q;
      assign alu_data_opcode = data_opcode_q;
    end
    assign beat_valid[p] = s0_valid_q;
    assign beat_thread[p] = s0_thread_q;
    assign beat_opcode[p] = s0_opcode_q;
    assign beat_first[p] = s0_first_q;
    assign beat_last[p] = s0_last_q;
    assign beat_index[p] = s0_index_q;
    assign beat_elem_en[p] = s0_elem_en_q;
    assign beat_wtag[p] = s0_wtag_q;
  end

  logic scalar_clk;

  vpu_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (slot_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    data_scalar <= slot_scalar;
  end

  // VSPLAT and VSHR take the scalar in place of vs2.
  assign scalar_load = alu_data_valid && (alu_data_opcode == OP_VSPLAT || alu_data_opcode == OP_VSHR);

  // MAC FIRST OPERAND HOLD
  logic        hold_capture;
  logic        hold_clk;
  logic        from_hold;
  logic [63:0] hold_selected;
  logic [63:0] hold_q;

  always_comb begin
    hold_capture = 1'b0;
    from_hold = 1'b0;
    hold_selected = '0;
    for (int k = 0; k < 4; k++) begin
      hold_capture = hold_capture | bank_route[k][6];
      from_hold = from_hold | bank_route[k][7];
      hold_selected = hold_selected | ({64{bank_route[k][6]}} & bank_data[k]);
    end
  end

  vpu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= hold_selected;
  end

  // OPERAND REGISTERS
  // Operand o of pipe o/2 is a when o is even and b when odd. A register holds its word
  // until the next read routed to it, which keeps vs1 of the ALU and LSU while a shared
  // bank reads vs2.
  for (genvar o = 0; o < 6; o++) begin : g_operand
    logic        capture;
    logic        load;
    logic        operand_clk;
    logic [63:0] selected;
    logic [63:0] operand_q;

    always_comb begin
      capture = 1'b0;
      selected = '0;
      for (int k = 0; k < 4; k++) begin
        capture = capture | bank_route[k][o];
        selected = selected | ({64{bank_route[k][o]}} & bank_data[k]);
      end
    end

    if (o == 0) begin : g_hold
      assign load = capture || from_hold;
    end else if (o == 3) begin : g_scalar
      assign load = capture || scalar_load;
    end else begin : g_bank_only
      assign load = capture;
    end

    vpu_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    if (o == 0) begin : g_mac_a
      always_ff @(posedge operand_clk) begin
        operand_q <= from_hold ? hold_q : selected;
      end
    end else if (o == 3) begin : g_alu_b
      always_ff @(posedge operand_clk) begin
        operand_q <= capture ? selected : {data_scalar, data_scalar};
      end
    end else begin : g_register
      always_ff @(posedge operand_clk) begin
        operand_q <= selected;
      end
    end

    if (o % 2 == 0) begin : g_a
      assign beat_a[o / 2] = operand_q;
    end else begin : g_b
      assign beat_b[o / 2] = operand_q;
    end
  end

  // MAC READ-OUT RECORD, I+1 TO I+4
  logic [2:0]      readout_valid_q;
  logic [2:0][1:0] readout_thread_q;
  logic [2:0][5:0] readout_opcode_q;
  logic [2:0][7:0] readout_wtag_q;
  logic            readout_clk;

  // One gate serves all three stages, since read-outs are sparse and short.
  vpu_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (rec_readout || |readout_valid_q[1:0]),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid_q <= '0;
    end else begin
      readout_valid_q <= {readout_valid_q[1:0], rec_readout};
    end
  end

  always_ff @(posedge readout_clk) begin
    readout_thread_q <= {readout_thread_q[1:0], rec_thread};
    readout_opcode_q <= {readout_opcode_q[1:0], rec_opcode};
    readout_wtag_q <= {readout_wtag_q[1:0], {rec_vd[1:0] + rec_thread, rec_thread, rec_vd[2], rec_scalar[2:0]}};
  end

  assign rd_valid = readout_valid_q[2];
  assign rd_thread = readout_thread_q[2];
  assign rd_opcode = readout_opcode_q[2];
  assign rd_wtag = readout_wtag_q[2];

endmodule
