// Vector register file: read sequencing, bank write path and result forwarding.
module vpu_rf (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ISSUE RECORD (I+1)
  input  logic                 rec_mac,
  input  logic                 rec_alu,
  input  logic                 rec_lsu,
  input  logic [1:0]           rec_thread,
  input  logic [5:0]           rec_opcode,
  input  logic [2:0]           rec_vd,
  input  logic [2:0]           rec_vs1,
  input  logic [2:0]           rec_vs2,
  input  logic [2:0]           rec_last,
  input  logic [1:0]           rec_rate,
  input  logic                 rec_delay,
  input  logic                 rec_read1,
  input  logic                 rec_read2,
  input  logic                 rec_beats,
  input  logic [15:0]          rec_elem_en,
  input  logic [31:0]          rec_scalar,

  // RESULT BUSES: MAC, ALU, LSU
  input  logic [2:0]           res_valid,
  input  logic [2:0][7:0]      res_wtag,
  input  logic [2:0][1:0]      res_we,
  input  logic [2:0][63:0]     res_data,

  // READ DATA, THE CYCLE AFTER THE READ SLOT
  output logic [3:0][63:0]     bank_data,
  output logic [3:0][7:0]      bank_route,  // {MAC a from hold, MAC hold, LSU b, LSU a, ALU b, ALU a, MAC b, MAC a}

  // BEATS, IN THE READ SLOT OF THEIR LAST OPERAND: MAC, ALU, LSU
  output logic [2:0]           slot_valid,
  output logic [2:0][1:0]      slot_thread,
  output logic [2:0][5:0]      slot_opcode,
  output logic [2:0]           slot_first,
  output logic [2:0]           slot_last,
  output logic [2:0][2:0]      slot_index,
  output logic [2:0][1:0]      slot_elem_en,
  output logic [2:0][7:0]      slot_wtag,
  output logic [31:0]          slot_scalar  // ALU
);

  // READ SEQUENCERS
  // Each pipe steps through its op's beats: vs1 is read in phase 0 and vs2 in phase d of
  // every r cycles, and the beat leaves in phase d, three cycles before it enters S0.
  logic [2:0]      start;
  logic [2:0]      read1_valid;
  logic [2:0][1:0] read1_bank;
  logic [2:0][5:0] read1_addr;
  logic [2:0][7:0] read1_route;
  logic [2:0]      read2_valid;
  logic [2:0][1:0] read2_bank;
  logic [2:0][5:0] read2_addr;
  logic [2:0][7:0] read2_route;
  logic [2:0]      emit;
  logic [2:0][2:0] emit_index;
  logic [2:0][1:0] emit_elem_en;
  logic [2:0][7:0] emit_wtag;
  logic [2:0][1:0] emit_thread;
  logic [2:0][5:0] emit_opcode;
  logic [2:0]      emit_last;

  assign start = {rec_lsu && rec_beats, rec_alu, rec_mac};

  for (genvar p = 0; p < 3; p++) begin : g_seq
    logic        op_clk;
    logic        active_q;
    logic [2:0]  beat_q;
    logic [1:0]  phase_q;
    logic [1:0]  thread_q;
    logic [5:0]  opcode_q;
    logic [2:0]  vd_q;
    logic [2:0]  vs1_q;
    logic [2:0]  vs2_q;
    logic [2:0]  last_q;
    logic [1:0]  rate_q;
    logic        delay_q;
    logic        read1_q;
    logic        read2_q;
    logic [15:0] elem_en_q;

    logic        active;
    logic [2:0]  beat;
    logic [1:0]  phase;
    logic [1:0]  thread;
    logic [2:0]  vd;
    logic [2:0]  vs1;
    logic [2:0]  vs2;
    logic [2:0]  last;
    logic [1:0]  rate;
    logic        delay;
    logic        read1;
    logic        read2;
    logic        same;
    logic [15:0] elem_en;
    logic        phase_end;

    vpu_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (start[p]),
      .test_enable (scan_en),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      thread_q <= rec_thread;
      opcode_q <= rec_opcode;
      vd_q <= rec_vd;
      vs1_q <= rec_vs1;
      vs2_q <= rec_vs2;
      last_q <= rec_last;
      rate_q <= rec_rate;
      delay_q <= rec_delay;
      read1_q <= rec_read1;
      read2_q <= rec_read2;
      elem_en_q <= rec_elem_en;
    end

    // The first beat is stepped straight from the record.
    assign active = start[p] || active_q;
    assign beat = start[p] ? 3'd0 : beat_q;
    assign phase = start[p] ? 2'd0 : phase_q;
    assign thread = start[p] ? rec_thread : thread_q;
    assign vd = start[p] ? rec_vd : vd_q;
    assign vs1 = start[p] ? rec_vs1 : vs1_q;
    assign vs2 = start[p] ? rec_vs2 : vs2_q;
    assign last = start[p] ? rec_last : last_q;
    assign rate = start[p] ? rec_rate : rate_q;
    assign delay = start[p] ? rec_delay : delay_q;
    assign read1 = start[p] ? rec_read1 : read1_q;
    assign read2 = start[p] ? rec_read2 : read2_q;
    assign elem_en = start[p] ? rec_elem_en : elem_en_q;
    assign same = read1 && read2 && vs1 == vs2;
    assign phase_end = phase == rate;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        beat_q <= '0;
        phase_q <= '0;
      end else if (active) begin
        if (phase_end) begin
          active_q <= beat != last;
          beat_q <= beat + 3'd1;
          phase_q <= 2'd0;
        end else begin
          active_q <= 1'b1;
          beat_q <= beat;
          phase_q <= phase + 2'd1;
        end
      end
    end

    // An op with vs1 = vs2 reads once and feeds both operands.
    assign read1_valid[p] = active && read1 && phase == 2'd0;
    assign read1_bank[p] = vs1[1:0] + thread;
    assign read1_addr[p] = {thread, vs1[2], beat};

    // With both sources in one bank the MAC's vs1 waits in a hold register and joins vs2,
    // because a one-lane MAC keeps a beat in S0 for two cycles.
    if (p == 0) begin : g_hold
      assign read1_route[p] = delay ? 8'b0100_0000 : 8'(same ? 2'b11 : 2'b01);
      assign read2_route[p] = delay ? 8'b1000_0010 : 8'b0000_0010;
    end else begin : g_direct
      assign read1_route[p] = 8'(same ? 2'b11 : 2'b01) << (2 * p);
      assign read2_route[p] = 8'(2'b10) << (2 * p);
    end
    assign read2_valid[p] = active && read2 && !same && phase == 2'(delay);
    assign read2_bank[p] = vs2[1:0] + thread;
    assign read2_addr[p] = {thread, vs2[2], beat};

    assign emit[p] = active && phase == 2'(delay);
    assign emit_index[p] = beat;
    assign emit_elem_en[p] = elem_en[2 * beat +: 2];
    assign emit_wtag[p] = {vd[1:0] + thread, thread, vd[2], beat};
    assign emit_thread[p] = thread;
    assign emit_opcode[p] = start[p] ? rec_opcode : opcode_q;
    assign emit_last[p] = beat == last;
  end

  // BEAT RECORD IN THE READ SLOT
  for (genvar p = 0; p < 3; p++) begin : g_slot
    logic       slot_clk;
    logic       valid_q;
    logic [1:0] thread_q;
    logic [5:0] opcode_q;
    logic       first_q;
    logic       last_q;
    logic [2:0] index_q;
    logic [1:0] elem_en_q;
    logic [7:0] wtag_q;

    vpu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (emit[p]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= emit[p];
      end
    end

    always_ff @(posedge slot_clk) begin
      thread_q <= emit_thread[p];
      opcode_q <= emit_opcode[p];
      first_q <= emit_index[p] == 3'd0;
      last_q <= emit_last[p];
      index_q <= emit_index[p];
      elem_en_q <= emit_elem_en[p];
      wtag_q <= emit_wtag[p];
    end

    assign slot_valid[p] = valid_q;
    assign slot_thread[p] = thread_q;
    assign slot_opcode[p] = opcode_q;
    assign slot_first[p] = first_q;
    assign slot_last[p] = last_q;
    assign slot_index[p] = index_q;
    assign slot_elem_en[p] = elem_en_q;
    assign slot_wtag[p] = wtag_q;
  end

  // The splat and shift scalar follows the ALU op to its beats.
  logic        scalar_op_clk;
  logic        scalar_slot_clk;
  logic [31:0] scalar_q;

  vpu_clock_gate u_scalar_op_gate (
    .clk         (clk),
    .enable      (start[1]),
    .test_enable (scan_en),
    .gated_clk   (scalar_op_clk)
  );

  vpu_clock_gate u_scalar_slot_gate (
    .clk         (clk),
    .enable      (emit[1]),
    .test_enable (scan_en),
    .gated_clk   (scalar_slot_clk)
  );

  always_ff @(posedge scalar_op_clk) begin
    scalar_q <= rec_scalar;
  end

  always_ff @(posedge scalar_slot_clk) begin
    slot_scalar <= start[1] ? rec_scalar : scalar_q;
  end

  // BANKS
  // The reservation table in issue leaves at most one read and one result-bus write per
  // bank in a cycle, so the requests and buses merge with AND-OR selects.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [5:0]  read_addr;
    logic [7:0]  read_route;
    logic [7:0]  read_route_q;
    logic [5:0]  read_addr_q;
    logic [5:0]  data_addr_q;
    logic [7:0]  data_route_q;
    logic        bus_valid;
    logic [5:0]  bus_addr;
    logic [1:0]  bus_we;
    logic [63:0] bus_data;
    logic        write_clk;
    logic        older_clk;
    logic        write_valid_q;
    logic [5:0]  write_addr_q;
    logic [1:0]  write_we_q;
    logic [63:0] write_data_q;
    logic        older_valid_q;
    logic [5:0]  older_addr_q;
    logic [1:0]  older_we_q;
    logic [63:0] older_data_q;
    logic [63:0] macro_data;

    // read request
    always_comb begin
      read_addr = '0;
      read_route = '0;
      for (int p = 0; p < 3; p++) begin
        if (read1_valid[p] && read1_bank[p] == 2'(k)) begin
          read_addr = read_addr | read1_addr[p];
          read_route = read_route | read1_route[p];
        end
        if (read2_valid[p] && read2_bank[p] == 2'(k)) begin
          read_addr = read_addr | read2_addr[p];
          read_route = read_route | read2_route[p];
        end
      end
    end

    // read slot and data cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_route_q <= '0;
        data_route_q <= '0;
      end else begin
        read_route_q <= read_route;
        data_route_q <= read_route_q;
      end
    end

    always_ff @(posedge clk) begin
      read_addr_q <= read_addr;
      data_addr_q <= read_addr_q;
    end

    assign bank_route[k] = data_route_q;

    // result bus owning this bank's write slot
    always_comb begin
      bus_valid = 1'b0;
      bus_addr = '0;
      bus_we = '0;
      bus_data = '0;
      for (int p = 0; p < 3; p++) begin
        if (res_valid[p] && res_wtag[p][7:6] == 2'(k)) begin
          bus_valid = 1'b1;
          bus_addr = bus_addr | res_wtag[p][5:0];
          bus_we = bus_we | res_we[p];
          bus_data = bus_data | res_data[p];
        end
      end
    end

    // write register and its older copy
    vpu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (bus_valid),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    vpu_clock_gate u_older_gate (
      .clk         (clk),
      .enable      (write_valid_q),
      .test_enable (scan_en),
      .gated_clk   (older_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid_q <= 1'b0;
        older_valid_q <= 1'b0;
      end else begin
        write_valid_q <= bus_valid;
        older_valid_q <= write_valid_q;
      end
    end

    always_ff @(posedge write_clk) begin
      write_addr_q <= bus_addr;
      write_we_q <= bus_we;
      write_data_q <= bus_data;
    end

    always_ff @(posedge older_clk) begin
      older_addr_q <= write_addr_q;
      older_we_q <= write_we_q;
      older_data_q <= write_data_q;
    end

    vpu_rf_bank u_bank (
      .clk   (clk),
      .read  (|read_route_q),
      .raddr (read_addr_q),
      .rdata (macro_data),
      .write (write_valid_q),
      .waddr (write_addr_q),
      .wmask ({{32{write_we_q[1]}}, {32{write_we_q[0]}}}),
      .wdata (write_data_q)
    );

    // FORWARDING
    // The newest write of each element wins: the result bus, then the write register,
    // then the older copy, whose macro write met this read on the same edge.
    for (genvar e = 0; e < 2; e++) begin : g_element
      logic from_bus;
      logic from_write;
      logic from_older;

      assign from_bus = bus_valid && bus_we[e] && bus_addr == data_addr_q;
      assign from_write = write_valid_q && write_we_q[e] && write_addr_q == data_addr_q;
      assign from_older = older_valid_q && older_we_q[e] && older_addr_q == data_addr_q;

      assign bank_data[k][32 * e +: 32] = from_bus ? bus_data[32 * e +: 32]
                                        : from_write ? write_data_q[32 * e +: 32]
                                        : from_older ? older_data_q[32 * e +: 32]
                                        : macro_data[32 * e +: 32];
    end
  end

endmodule
