// Load-store unit with unit, strided and indexed addressing, data banks, fill and drain.
module vpu_lsu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // START (I+1)
  // Only the low opcode bits differ within the LSU group, and the scalar holds base and stride.
  input  logic        start_valid,
  input  logic [1:0]  start_thread,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  start_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  start_vd,
  input  logic [4:0]  start_vl,
  input  logic [15:0] start_elem_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] start_scalar,
  /* verilator lint_on UNUSEDSIGNAL */

  // BEAT IN (S0): store data in beat_a, index in beat_b
  // The unit keeps its own op state from the start record, so the other beat fields go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        beat_valid,
  input  logic [1:0]  beat_thread,
  input  logic [5:0]  beat_opcode,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [2:0]  beat_index,
  input  logic [1:0]  beat_elem_en,
  input  logic [7:0]  beat_wtag,
  input  logic [63:0] beat_a,
  input  logic [63:0] beat_b,
  /* verilator lint_on UNUSEDSIGNAL */

  // ISSUE
  output logic        ready,

  // RESULT BUS
  output logic        res_valid,
  output logic [7:0]  res_wtag,
  output logic [1:0]  res_we,
  output logic [63:0] res_data,

  // FILL
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [9:0]  fill_addr,
  input  logic [63:0] fill_data,

  // DRAIN
  input  logic        drain_req_valid,
  output logic        drain_req_ready,
  input  logic [9:0]  drain_req_addr,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [63:0] drain_data,

  input  logic [7:0]  fill_limit,
  output logic        busy
);

  // START DECODE
  logic        start_store;
  logic        start_indexed;
  logic        start_strided;
  logic [10:0] start_base;
  logic [10:0] start_stride;
  logic [9:0]  start_word_step;
  logic        start_same_word;
  logic        start_split;
  logic [2:0]  start_last;
  logic [4:0]  start_count;

  assign start_store = start_opcode[2];
  assign start_indexed = start_opcode[1];
  assign start_strided = start_opcode[0];
  assign start_base = start_scalar[10:0];
  assign start_stride = start_strided ? start_scalar[26:16] : 11'd1;

  // Word distance between the two elements of a beat, modulo 1024
  assign start_word_step = start_stride[10:1] + {9'd0, start_stride[0] & start_base[0]};
  assign start_same_word = start_word_step == 10'd0;
  assign start_split = start_strided & (start_word_step[1:0] == 2'd0) & !start_same_word;

  // Last beat index, ceil(VL/2) - 1
  assign start_last = 3'((start_vl - 5'd1) >> 1);

  // Cycles from I+2 to the last result of a load, inclusive
  always_comb begin
    start_count = {2'd0, start_last} + 5'd5;
    if (start_indexed) begin
      start_count = {1'b0, start_last, 1'b0} + 5'd8;
    end else if (start_split) begin
      start_count = {1'b0, start_last, 1'b0} + 5'd6;
    end
  end

  // OP STATE
  logic        mode_store_q;
  logic        mode_indexed_q;
  logic        mode_paired_q;   // load with one element per bank slot
  logic        mode_combined_q; // store beat that fills one word
  logic        mode_aligned_q;  // unit-stride store at an odd base
  logic        mode_pair_q;     // strided store with its elements in two banks
  logic        mode_serial_q;   // store whose odd element follows two cycles later
  logic        op_clk;
  logic [10:0] op_base_q;
  logic [10:0] op_step_q;
  logic [1:0]  op_thread_q;
  logic [2:0]  op_vd_q;
  logic [2:0]  op_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_store_q <= 1'b0;
      mode_indexed_q <= 1'b0;
      mode_paired_q <= 1'b0;
      mode_combined_q <= 1'b0;
      mode_aligned_q <= 1'b0;
      mode_pair_q <= 1'b0;
      mode_serial_q <= 1'b0;
    end else if (start_valid) begin
      mode_store_q <= start_store;
      mode_indexed_q <= start_indexed;
      mode_paired_q <= !start_store & (start_indexed | start_split);
      mode_combined_q <= start_store & !start_indexed & start_same_word;
      mode_aligned_q <= start_store & !start_indexed & !start_strided & !start_same_word;
      mode_pair_q <= start_store & start_strided & !start_same_word & !start_split;
      mode_serial_q <= start_store & (start_indexed | start_split);
    end
  end

  vpu_clock_gate u_gate_op (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_base_q <= start_base;
    op_step_q <= {start_stride[9:0], 1'b0};
    op_thread_q <= start_thread;
    op_vd_q <= start_vd;
    op_last_q <= start_last;
  end

  // SEQUENCE
  logic        ld_run_q;     // unit or strided load still issuing slots
  logic        ld_phase_q;   // second slot of a paired beat
  logic        beats_open_q; // op still expects beats in S0
  logic        beat_in;
  logic        store_beat;
  logic        index_beat;
  logic        slot_unit;
  logic        slot_first;
  logic        slot_second;
  logic        advance;
  logic        last_beat;
  logic        gen_clk;
  logic [10:0] gen_even_q;
  logic [10:0] gen_odd_q;
  logic [15:0] gen_en_q;
  logic [2:0]  gen_beat_q;
  logic [10:0] index_even;
  logic [10:0] index_odd;
  logic [10:0] even_addr;

  assign beat_in = beat_valid & beats_open_q;
  assign store_beat = beat_in & mode_store_q;
  assign index_beat = beat_in & !mode_store_q;
  assign slot_unit = ld_run_q & !mode_paired_q;
  assign slot_first = (ld_run_q & mode_paired_q & !ld_phase_q) | index_beat;
  assign slot_second = ld_phase_q;
  assign advance = slot_unit | slot_first | store_beat;
  assign last_beat = gen_beat_q == op_last_q;

  assign index_even = op_base_q + beat_b[10:0];
  assign index_odd = op_base_q + beat_b[42:32];
  assign even_addr = mode_indexed_q ? index_even : gen_even_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_run_q <= 1'b0;
      ld_phase_q <= 1'b0;
      beats_open_q <= 1'b0;
    end else begin
      ld_phase_q <= slot_first;
      if (start_valid) begin
        ld_run_q <= !start_store & !start_indexed;
        beats_open_q <= start_store | start_indexed;
      end else begin
        if (advance & last_beat) begin
          ld_run_q <= 1'b0;
        end
        if (beat_in & last_beat) begin
          beats_open_q <= 1'b0;
        end
      end
    end
  end

  // Element addresses of the current beat
  vpu_clock_gate u_gate_gen (
    .clk         (clk),
    .enable      (start_valid | advance),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  always_ff @(posedge gen_clk) begin
    if (start_valid) begin
      gen_even_q <= start_base;
      gen_odd_q <= start_base + start_stride;
      gen_en_q <= start_elem_en;
      gen_beat_q <= 3'd0;
    end else begin
      gen_even_q <= gen_even_q + op_step_q;
      gen_odd_q <= gen_odd_q + op_step_q;
      gen_en_q <= {2'b00, gen_en_q[15:2]};
      gen_beat_q <= gen_beat_q + 3'd1;
    end
  end

  // Odd element held for the second slot of a paired load or a serial store
  logic        pend_clk;
  logic        pend_load;
  logic [10:0] pend_addr_q;
  logic [1:0]  pend_en_q;
  logic [2:0]  pend_beat_q;
  logic [31:0] pend_data_q;
  logic        pend_wait_q;
  logic        pend_store_q;

  assign pend_load = slot_first | (store_beat & mode_serial_q);

  vpu_clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (pend_load),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_addr_q <= mode_indexed_q ? index_odd : gen_odd_q;
    pend_en_q <= gen_en_q[1:0];
    pend_beat_q <= gen_beat_q;
    pend_data_q <= beat_a[63:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_wait_q <= 1'b0;
      pend_store_q <= 1'b0;
    end else begin
      pend_wait_q <= store_beat & mode_serial_q;
      pend_store_q <= pend_wait_q;
    end
  end

  // Alignment register: the odd element of a beat joins the even element of the next
  logic        align_clk;
  logic        align_en_q;
  logic        flush_q;
  logic [31:0] align_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_en_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= store_beat & mode_aligned_q & last_beat;
      if (start_valid) begin
        align_en_q <= 1'b0;
      end else if (store_beat & mode_aligned_q) begin
        align_en_q <= gen_en_q[1];
      end
    end
  end

  vpu_clock_gate u_gate_align (
    .clk         (clk),
    .enable      (store_beat & mode_aligned_q),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_data_q <= beat_a[63:32];
  end

  // LOAD SLOTS
  logic [10:0] load_odd_addr;
  logic        load_even_req;
  logic        load_odd_req;
  logic [1:0]  load_even_bank;
  logic [1:0]  load_odd_bank;
  logic [7:0]  load_even_row;
  logic [7:0]  load_odd_row;

  assign load_odd_addr = slot_second ? pend_addr_q : gen_odd_q;
  assign load_even_req = (slot_unit | slot_first) & gen_en_q[0];
  assign load_odd_req = (slot_unit & gen_en_q[1]) | (slot_second & pend_en_q[1]);
  assign load_even_bank = even_addr[2:1];
  assign load_even_row = even_addr[10:3];
  assign load_odd_bank = load_odd_addr[2:1];
  assign load_odd_row = load_odd_addr[10:3];

  // STORE WORDS
  // Lane 0 takes the word of a unit-stride beat, the even element or the held odd element.
  // Lane 1 takes the odd element of a strided store whose two elements lie in two banks.
  logic [31:0] beat_even;
  logic [31:0] beat_odd;
  logic        en_even;
  logic        en_odd;
  logic [9:0]  even_addr_word;
  logic        even_half;
  logic        odd_half;
  logic [9:0]  pend_word;
  logic        pend_half;
  logic        pend_odd_en;
  logic [9:0]  word0;
  logic        word0_lo_en;
  logic        word0_hi_en;
  logic [31:0] word0_lo_data;
  logic [31:0] word0_hi_data;
  logic        word0_full;
  logic [1:0]  part_valid;
  logic [1:0]  part_bank [2];
  logic [7:0]  part_row [2];
  logic        part_half [2];
  logic [31:0] part_data [2];

  assign beat_even = beat_a[31:0];
  assign beat_odd = beat_a[63:32];
  assign en_even = gen_en_q[0];
  assign en_odd = gen_en_q[1];
  assign even_addr_word = even_addr[10:1];
  assign even_half = even_addr[0];
  assign odd_half = gen_odd_q[0];
  assign pend_word = pend_addr_q[10:1];
  assign pend_half = pend_addr_q[0];
  assign pend_odd_en = pend_en_q[1];

  always_comb begin
    word0 = even_addr_word;
    word0_lo_en = 1'b0;
    word0_hi_en = 1'b0;
    word0_lo_data = beat_even;
    word0_hi_data = beat_even;
    if (pend_store_q) begin
      word0 = pend_word;
      word0_lo_en = pend_odd_en & !pend_half;
      word0_hi_en = pend_odd_en & pend_half;
      word0_lo_data = pend_data_q;
      word0_hi_data = pend_data_q;
    end else if (flush_q) begin
      word0_lo_en = align_en_q;
      word0_lo_data = align_data_q;
    end else if (store_beat & mode_aligned_q) begin
      word0_lo_en = align_en_q;
      word0_hi_en = en_even;
      word0_lo_data = align_data_q;
    end else if (store_beat & mode_combined_q) begin
      // Both elements in one word, the odd one last when they share a half
      word0_lo_en = (en_even & !even_half) | (en_odd & !odd_half);
      word0_hi_en = (en_even & even_half) | (en_odd & odd_half);
      if (en_odd & !odd_half) begin
        word0_lo_data = beat_odd;
      end
      if (en_odd & odd_half) begin
        word0_hi_data = beat_odd;
      end
    end else if (store_beat) begin
      word0_lo_en = en_even & !even_half;
      word0_hi_en = en_even & even_half;
    end
  end

  assign word0_full = word0_lo_en & word0_hi_en;
  assign part_valid[0] = word0_lo_en ^ word0_hi_en;
  assign part_bank[0] = word0[1:0];
  assign part_row[0] = word0[9:2];
  assign part_half[0] = word0_hi_en;
  assign part_data[0] = word0_hi_en ? word0_hi_data : word0_lo_data;

  assign part_valid[1] = store_beat & mode_pair_q & en_odd;
  assign part_bank[1] = gen_odd_q[2:1];
  assign part_row[1] = gen_odd_q[10:3];
  assign part_half[1] = odd_half;
  assign part_data[1] = beat_odd;

  // READ-MODIFY-WRITE LANES
  // A partial word created in C is read in C+1, registered in C+2, merged in C+3 and written
  // in C+4. Words of one store reach a bank at most every two cycles, so a read can come one
  // cycle before the write of the same word. Such a read takes its base word from the bank's
  // write-data register instead, and the bank lock keeps fills out of that register.
  logic [1:0]  rmw1_valid;
  logic [1:0]  rmw2_valid;
  logic [1:0]  rmw3_valid;
  logic [1:0]  rmw1_bank [2];
  logic [1:0]  rmw2_bank [2];
  logic [1:0]  rmw3_bank [2];
  logic [7:0]  rmw2_row [2];
  logic [7:0]  rmw3_row [2];
  logic        rmw3_half [2];
  logic        rmw3_forward [2];
  logic [31:0] rmw3_data [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        forward;
    logic        valid1_q;
    logic        valid2_q;
    logic        valid3_q;
    logic        stage1_clk;
    logic        stage2_clk;
    logic        stage3_clk;
    logic [1:0]  bank1_q;
    logic [1:0]  bank2_q;
    logic [1:0]  bank3_q;
    logic [7:0]  row1_q;
    logic [7:0]  row2_q;
    logic [7:0]  row3_q;
    logic        half1_q;
    logic        half2_q;
    logic        half3_q;
    logic        forward1_q;
    logic        forward2_q;
    logic        forward3_q;
    logic [31:0] data1_q;
    logic [31:0] data2_q;
    logic [31:0] data3_q;

    assign forward = (rmw2_valid[0] & (rmw2_bank[0] == part_bank[lane]) & (rmw2_row[0] == part_row[lane]))
                   | (rmw2_valid[1] & (rmw2_bank[1] == part_bank[lane]) & (rmw2_row[1] == part_row[lane]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid1_q <= 1'b0;
        valid2_q <= 1'b0;
        valid3_q <= 1'b0;
      end else begin
        valid1_q <= part_valid[lane];
        valid2_q <= valid1_q;
        valid3_q <= valid2_q;
      end
    end

    vpu_clock_gate u_gate_stage1 (
      .clk         (clk),
      .enable      (part_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    vpu_clock_gate u_gate_stage2 (
      .clk         (clk),
      .enable      (valid1_q),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    vpu_clock_gate u_gate_stage3 (
      .clk         (clk),
      .enable      (valid2_q),
      .test_enable (scan_en),
      .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage1_clk) begin
      bank1_q <= part_bank[lane];
      row1_q <= part_row[lane];
      half1_q <= part_half[lane];
      forward1_q <= forward;
      data1_q <= part_data[lane];
    end

    always_ff @(posedge stage2_clk) begin
      bank2_q <= bank1_q;
      row2_q <= row1_q;
      half2_q <= half1_q;
      forward2_q <= forward1_q;
      data2_q <= data1_q;
    end

    always_ff @(posedge stage3_clk) begin
      bank3_q <= bank2_q;
      row3_q <= row2_q;
      half3_q <= half2_q;
      forward3_q <= forward2_q;
      data3_q <= data2_q;
    end

    assign rmw1_valid[lane] = valid1_q;
    assign rmw2_valid[lane] = valid2_q;
    assign rmw3_valid[lane] = valid3_q;
    assign rmw1_bank[lane] = bank1_q;
    assign rmw2_bank[lane] = bank2_q;
    assign rmw3_bank[lane] = bank3_q;
    assign rmw2_row[lane] = row2_q;
    assign rmw3_row[lane] = row3_q;
    assign rmw3_half[lane] = half3_q;
    assign rmw3_forward[lane] = forward3_q;
    assign rmw3_data[lane] = data3_q;
  end

  // FILL QUEUE
  logic        fill_ready_q;
  logic        fill_push;
  logic        fill_grant;
  logic [1:0]  fill_count_q;
  logic [1:0]  fill_count_d;
  logic        fill_wptr_q;
  logic        fill_rptr_q;
  logic [9:0]  fill_addr_q [2];
  logic [63:0] fill_data_q [2];
  logic        fill_head_valid;
  logic [9:0]  fill_head_addr;
  logic [63:0] fill_head_data;

  assign fill_push = fill_valid & fill_ready_q;
  assign fill_head_valid = fill_count_q != 2'd0;
  assign fill_head_addr = fill_addr_q[fill_rptr_q];
  assign fill_head_data = fill_data_q[fill_rptr_q];
  assign fill_count_d = fill_count_q + {1'b0, fill_push} - {1'b0, fill_grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fill_count_q <= 2'd0;
      fill_wptr_q <= 1'b0;
      fill_rptr_q <= 1'b0;
    end else begin
      fill_ready_q <= port_rst_n & (fill_count_d != 2'd2);
      fill_count_q <= fill_count_d;
      if (fill_push) begin
        fill_wptr_q <= !fill_wptr_q;
      end
      if (fill_grant) begin
        fill_rptr_q <= !fill_rptr_q;
      end
    end
  end

  // Port registers stay on the ungated clock. The free entry takes the port whenever
  // fill_ready is high, so fill_valid steers only the count and the pointer.
  for (genvar entry = 0; entry < 2; entry++) begin : g_fill_entry
    always_ff @(posedge clk) begin
      if (fill_ready_q & (fill_wptr_q == entry[0])) begin
        fill_addr_q[entry] <= fill_addr;
        fill_data_q[entry] <= fill_data;
      end
    end
  end

  // DRAIN REQUEST QUEUE
  logic        drain_req_ready_q;
  logic        drain_push;
  logic        drain_grant;
  logic [1:0]  drain_count_q;
  logic [1:0]  drain_count_d;
  logic        drain_wptr_q;
  logic        drain_rptr_q;
  logic [9:0]  drain_addr_q [2];
  logic        drain_head_valid;
  logic [9:0]  drain_head_addr;
  logic [2:0]  outstanding_q;
  logic [2:0]  outstanding_d;
  logic        drain_take;

  assign drain_push = drain_req_valid & drain_req_ready_q;
  assign drain_head_valid = drain_count_q != 2'd0;
  assign drain_head_addr = drain_addr_q[drain_rptr_q];
  assign drain_count_d = drain_count_q + {1'b0, drain_push} - {1'b0, drain_grant};
  assign outstanding_d = outstanding_q + {2'd0, drain_push} - {2'd0, drain_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req_ready_q <= 1'b0;
      drain_count_q <= 2'd0;
      drain_wptr_q <= 1'b0;
      drain_rptr_q <= 1'b0;
      outstanding_q <= 3'd0;
    end else begin
      drain_req_ready_q <= port_rst_n & (drain_count_d != 2'd2) & (outstanding_d != 3'd4);
      drain_count_q <= drain_count_d;
      outstanding_q <= outstanding_d;
      if (drain_push) begin
        drain_wptr_q <= !drain_wptr_q;
      end
      if (drain_grant) begin
        drain_rptr_q <= !drain_rptr_q;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_drain_entry
    always_ff @(posedge clk) begin
      if (drain_req_ready_q & (drain_wptr_q == entry[0])) begin
        drain_addr_q[entry] <= drain_req_addr;
      end
    end
  end

  // DATA BANKS
  logic [3:0]  bank_free;
  logic [63:0] bank_word [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        read_even;
    logic        read_odd;
    logic        read_part0;
    logic        read_part1;
    logic        write_full0;
    logic        write_merge0;
    logic        write_merge1;
    logic        write_fill;
    logic        fill_here;
    logic        read_drain;
    logic        lsu_use;
    logic        locked;
    logic        enable_d;
    logic        write_d;
    logic        wdata_load;
    logic [7:0]  addr_d;
    logic        merge_half;
    logic        merge_forward;
    logic [31:0] merge_data;
    logic [63:0] merge_base;
    logic [63:0] merged;
    logic [63:0] wdata_d;
    logic        enable_q;
    logic        write_q;
    logic        read_done_q;
    logic        addr_clk;
    logic        wdata_clk;
    logic        rdata_clk;
    logic [7:0]  addr_q;
    logic [63:0] wdata_q;
    logic [63:0] rdata;
    logic [63:0] rdata_q;

    // Requests for the next cycle
    assign read_even = load_even_req & (load_even_bank == bank);
    assign read_odd = load_odd_req & (load_odd_bank == bank);
    assign read_part0 = part_valid[0] & (part_bank[0] == bank);
    assign read_part1 = part_valid[1] & (part_bank[1] == bank);
    assign write_full0 = word0_full & (part_bank[0] == bank);
    assign write_merge0 = rmw3_valid[0] & (rmw3_bank[0] == bank);
    assign write_merge1 = rmw3_valid[1] & (rmw3_bank[1] == bank);
    assign lsu_use = read_even | read_odd | read_part0 | read_part1 | write_full0 | write_merge0 | write_merge1;

    // A bank with a read-modify-write between its read and its write is closed to fill and drain
    assign locked = (rmw1_valid[0] & (rmw1_bank[0] == bank))
                  | (rmw2_valid[0] & (rmw2_bank[0] == bank))
                  | (rmw1_valid[1] & (rmw1_bank[1] == bank))
                  | (rmw2_valid[1] & (rmw2_bank[1] == bank));
    assign bank_free[bank] = !lsu_use & !locked;

    assign fill_here = fill_head_valid & (fill_head_addr[1:0] == bank);
    assign write_fill = fill_grant & (fill_head_addr[1:0] == bank);
    assign read_drain = drain_grant & (drain_head_addr[1:0] == bank);

    assign enable_d = lsu_use | write_fill | read_drain;
    assign write_d = write_full0 | write_merge0 | write_merge1 | write_fill;
    assign addr_d = ({8{read_even}} & load_even_row)
                  | ({8{read_odd}} & load_odd_row)
                  | ({8{read_part0 | write_full0}} & part_row[0])
                  | ({8{read_part1}} & part_row[1])
                  | ({8{write_merge0}} & rmw3_row[0])
                  | ({8{write_merge1}} & rmw3_row[1])
                  | ({8{write_fill}} & fill_head_addr[9:2])
                  | ({8{read_drain}} & drain_head_addr[9:2]);

    // Merge
    assign merge_half = write_merge1 ? rmw3_half[1] : rmw3_half[0];
    assign merge_forward = write_merge1 ? rmw3_forward[1] : rmw3_forward[0];
    assign merge_data = write_merge1 ? rmw3_data[1] : rmw3_data[0];
    assign merge_base = merge_forward ? wdata_q : rdata_q;
    assign merged = merge_half ? {merge_data, merge_base[31:0]} : {merge_base[63:32], merge_data};

    // The fill word is loaded whenever a fill waits for an unlocked bank, so the grant
    // reaches only the enable, write and address pins. A locked bank keeps its write data
    // for the read-modify-write that takes its base word from it.
    assign wdata_load = write_full0 | write_merge0 | write_merge1 | (fill_here & !locked);
    assign wdata_d = write_full0 ? {word0_hi_data, word0_lo_data}
                   : (write_merge0 | write_merge1) ? merged
                   : fill_head_data;

    // Macro pin registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        read_done_q <= 1'b0;
      end else begin
        enable_q <= enable_d;
        write_q <= write_d;
        read_done_q <= enable_q & !write_q;
      end
    end

    vpu_clock_gate u_gate_addr (
      .clk         (clk),
      .enable      (enable_d),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    vpu_clock_gate u_gate_wdata (
      .clk         (clk),
      .enable      (wdata_load),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    vpu_clock_gate u_gate_rdata (
      .clk         (clk),
      .enable      (read_done_q),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= addr_d;
    end

    always_ff @(posedge wdata_clk) begin
      wdata_q <= wdata_d;
    end

    vpu_data_bank u_bank (
      .clk    (clk),
      .enable (enable_q),
      .write  (write_q),
      .addr   (addr_q),
      .wdata  (wdata_q),
      .rdata  (rdata)
    );

    // The macro output arrives late in the cycle, so it is registered before any select
    always_ff @(posedge rdata_clk) begin
      rdata_q <= rdata;
    end

    assign bank_word[bank] = rdata_q;
  end

  logic [7:0] fill_wait_q;
  logic [7:0] drain_wait_q;

  // FILL AND DRAIN GRANT
  // The vector LSU goes first, then fill, then drain, each in a free and unlocked bank. A
  // drain that has waited fill_limit cycles, and longer than the fill, takes a shared bank
  // first, since a stream of fills would otherwise win every slot that the hold frees.
  // Fills and drains of one word keep the order in which the ports accepted them, the fill
  // first when both came in one cycle: each entry marks the entries of the other queue that
  // hold its word and came before it, and waits until they are granted.
  logic       fill_bank_free;
  logic       drain_bank_free;
  logic       same_bank;
  logic       drain_first;
  logic [1:0] fill_entry_valid;
  logic [1:0] drain_entry_valid;
  logic [1:0] fill_after_q [2];
  logic [1:0] drain_after_q [2];
  logic       fill_blocked;
  logic       drain_blocked;

  for (genvar entry = 0; entry < 2; entry++) begin : g_order
    // Entries that stay in their queue past this cycle
    assign fill_entry_valid[entry] = ((fill_count_q == 2'd2) | ((fill_count_q == 2'd1) & (fill_rptr_q == entry[0])))
                                   & !(fill_grant & (fill_rptr_q == entry[0]));
    assign drain_entry_valid[entry] = ((drain_count_q == 2'd2) | ((drain_count_q == 2'd1) & (drain_rptr_q == entry[0])))
                                    & !(drain_grant & (drain_rptr_q == entry[0]));
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_order_mark
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_after_q[entry] <= 2'b00;
        drain_after_q[entry] <= 2'b00;
      end else begin
        for (int other = 0; other < 2; other++) begin
          if (fill_push & (fill_wptr_q == entry[0])) begin
            fill_after_q[entry][other] <= drain_entry_valid[other] & (drain_addr_q[other] == fill_addr);
          end else if (drain_grant & (drain_rptr_q == other[0])) begin
            fill_after_q[entry][other] <= 1'b0;
          end
          if (drain_push & (drain_wptr_q == entry[0])) begin
            drain_after_q[entry][other] <= (fill_entry_valid[other] & (fill_addr_q[other] == drain_req_addr))
                                         | (fill_push & (fill_wptr_q == other[0]) & (fill_addr == drain_req_addr));
          end else if (fill_grant & (fill_rptr_q == other[0])) begin
            drain_after_q[entry][other] <= 1'b0;
          end
        end
      end
    end
  end

  assign fill_blocked = |fill_after_q[fill_rptr_q];
  assign drain_blocked = |drain_after_q[drain_rptr_q];
  assign fill_bank_free = bank_free[fill_head_addr[1:0]];
  assign drain_bank_free = bank_free[drain_head_addr[1:0]];
  assign same_bank = fill_head_addr[1:0] == drain_head_addr[1:0];
  assign drain_first = drain_head_valid & !drain_blocked & (drain_wait_q >= fill_limit) & (drain_wait_q > fill_wait_q);
  assign fill_grant = fill_head_valid & !fill_blocked & fill_bank_free & !(drain_first & drain_bank_free & same_bank);
  assign drain_grant = drain_head_valid & !drain_blocked & drain_bank_free & !(fill_grant & same_bank);

  // LOAD RESULT PIPE
  // Stage A is the bank access, B registers the macro output, C selects the elements.
  logic        ld_a_beat_q;
  logic        ld_a_hold_q;
  logic        ld_b_beat_q;
  logic        ld_b_hold_q;
  logic        ld_c_beat_q;
  logic        ld_c_hold_q;
  logic [6:0]  ld_select_d;
  logic [6:0]  ld_a_select_q;
  logic [6:0]  ld_b_select_q;
  logic [6:0]  ld_c_select_q;
  logic [1:0]  ld_we_d;
  logic [1:0]  ld_a_we_q;
  logic [1:0]  ld_b_we_q;
  logic [1:0]  ld_c_we_q;
  logic [2:0]  ld_index;
  logic [7:0]  ld_tag_d;
  logic [7:0]  ld_a_tag_q;
  logic [7:0]  ld_b_tag_q;
  logic [7:0]  ld_c_tag_q;

  // Select: {from hold, odd bank, odd half, even bank, even half}
  assign ld_select_d = {slot_second, load_odd_bank, load_odd_addr[0], load_even_bank, even_addr[0]};
  assign ld_we_d = slot_second ? pend_en_q : gen_en_q[1:0];
  assign ld_index = slot_second ? pend_beat_q : gen_beat_q;
  assign ld_tag_d = {op_vd_q[1:0] + op_thread_q, op_thread_q, op_vd_q[2], ld_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_a_beat_q <= 1'b0;
      ld_a_hold_q <= 1'b0;
      ld_b_beat_q <= 1'b0;
      ld_b_hold_q <= 1'b0;
      ld_c_beat_q <= 1'b0;
      ld_c_hold_q <= 1'b0;
    end else begin
      ld_a_beat_q <= slot_unit | slot_second;
      ld_a_hold_q <= slot_first;
      ld_b_beat_q <= ld_a_beat_q;
      ld_b_hold_q <= ld_a_hold_q;
      ld_c_beat_q <= ld_b_beat_q;
      ld_c_hold_q <= ld_b_hold_q;
    end
  end

  always_ff @(posedge clk) begin
    ld_a_select_q <= ld_select_d;
    ld_a_we_q <= ld_we_d;
    ld_a_tag_q <= ld_tag_d;
    ld_b_select_q <= ld_a_select_q;
    ld_b_we_q <= ld_a_we_q;
    ld_b_tag_q <= ld_a_tag_q;
    ld_c_select_q <= ld_b_select_q;
    ld_c_we_q <= ld_b_we_q;
    ld_c_tag_q <= ld_b_tag_q;
  end

  // Element select
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [31:0] even_elem;
  logic [31:0] odd_elem;
  logic        hold_clk;
  logic        res_clk;
  logic [31:0] hold_q;
  logic        res_valid_q;
  logic [7:0]  res_wtag_q;
  logic [1:0]  res_we_q;
  logic [63:0] res_data_q;

  assign even_word = bank_word[ld_c_select_q[2:1]];
  assign odd_word = bank_word[ld_c_select_q[5:4]];
  assign even_elem = ld_c_select_q[0] ? even_word[63:32] : even_word[31:0];
  assign odd_elem = ld_c_select_q[3] ? odd_word[63:32] : odd_word[31:0];

  vpu_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (ld_c_hold_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= even_elem;
  end

  vpu_clock_gate u_gate_res (
    .clk         (clk),
    .enable      (ld_c_beat_q),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_wtag_q <= ld_c_tag_q;
    res_we_q <= ld_c_we_q;
    res_data_q <= {odd_elem, ld_c_select_q[6] ? hold_q : even_elem};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= ld_c_beat_q;
    end
  end

  assign res_valid = res_valid_q;
  assign res_wtag = res_wtag_q;
  assign res_we = res_we_q;
  assign res_data = res_data_q;

  // DRAIN ANSWERS
  // Every answer enters a three-entry queue, and the output register takes the queue head.
  // Four answers are held at most, so the queue cannot overflow, and drain_ready reaches
  // only the pointers and the final data select.
  logic        drain_a_q;
  logic        drain_b_q;
  logic        drain_c_q;
  logic [1:0]  drain_a_bank_q;
  logic [1:0]  drain_b_bank_q;
  logic [1:0]  drain_c_bank_q;
  logic [63:0] answer;
  logic        out_free;
  logic        queue_pop;
  logic [1:0]  queue_count_q;
  logic [1:0]  queue_wptr_q;
  logic [1:0]  queue_rptr_q;
  logic [63:0] queue_data [3];
  logic [63:0] queue_head;
  logic [63:0] kept_word;
  logic        drain_valid_q;
  logic [63:0] drain_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_a_q <= 1'b0;
      drain_b_q <= 1'b0;
      drain_c_q <= 1'b0;
    end else begin
      drain_a_q <= drain_grant;
      drain_b_q <= drain_a_q;
      drain_c_q <= drain_b_q;
    end
  end

  always_ff @(posedge clk) begin
    drain_a_bank_q <= drain_head_addr[1:0];
    drain_b_bank_q <= drain_a_bank_q;
    drain_c_bank_q <= drain_b_bank_q;
  end

  assign answer = bank_word[drain_c_bank_q];
  assign drain_take = drain_valid_q & drain_ready;
  assign out_free = !drain_valid_q | drain_ready;
  assign queue_pop = out_free & (queue_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      queue_wptr_q <= 2'd0;
      queue_rptr_q <= 2'd0;
      drain_valid_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + {1'b0, drain_c_q} - {1'b0, queue_pop};
      if (drain_c_q) begin
        queue_wptr_q <= (queue_wptr_q == 2'd2) ? 2'd0 : queue_wptr_q + 2'd1;
      end
      if (queue_pop) begin
        queue_rptr_q <= (queue_rptr_q == 2'd2) ? 2'd0 : queue_rptr_q + 2'd1;
      end
      drain_valid_q <= port_rst_n & (queue_pop | !out_free);
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry_q;

    vpu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (drain_c_q & (queue_wptr_q == entry[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= answer;
    end

    assign queue_data[entry] = entry_q;
  end

  assign queue_head = queue_data[queue_rptr_q];
  assign kept_word = drain_valid_q ? drain_data_q : queue_head;

  always_ff @(posedge clk) begin
    drain_data_q <= drain_ready ? queue_head : kept_word;
  end

  assign fill_ready = fill_ready_q;
  assign drain_req_ready = drain_req_ready_q;
  assign drain_valid = drain_valid_q;
  assign drain_data = drain_data_q;

  // FILL LIMIT
  // A request that has waited fill_limit cycles holds back the next issue slot. The gap
  // then frees every bank three cycles later, and no second hold follows for two cycles.
  logic [7:0] fill_wait_d;
  logic [7:0] drain_wait_d;
  logic       fill_expired_d;
  logic       drain_expired_d;
  logic       hold_wanted_q;
  logic       hold_now;
  logic       hold_last_q;

  assign fill_wait_d = (fill_head_valid & !fill_grant) ? fill_wait_q + {7'd0, fill_wait_q != 8'hFF} : 8'd0;
  assign drain_wait_d = (drain_head_valid & !drain_grant) ? drain_wait_q + {7'd0, drain_wait_q != 8'hFF} : 8'd0;
  assign fill_expired_d = (fill_count_d != 2'd0) & (fill_wait_d >= fill_limit);
  assign drain_expired_d = (drain_count_d != 2'd0) & (drain_wait_d >= fill_limit);

  // ISSUE READY
  // ready_q assumes that no LSU op was granted in the cycle before, and start_valid says
  // whether one was. count_q runs down to the last write of a store or the last result of
  // a load, which comes three cycles after its last bank access.
  logic       ready_q;
  logic       ready_d;
  logic [4:0] count_q;
  logic [4:0] count_d;
  logic       store_d;
  logic       beats_open_d;
  logic       busy_q;

  assign hold_now = ready_q & !start_valid & hold_wanted_q;
  assign ready = ready_q & !start_valid & !hold_wanted_q;

  always_comb begin
    count_d = count_q - {4'd0, count_q != 5'd0};
    if (start_valid & !start_store) begin
      count_d = start_count;
    end else if (store_beat & last_beat) begin
      count_d = 5'd4;
      if (mode_aligned_q) begin
        count_d = 5'd5;
      end
      if (mode_serial_q) begin
        count_d = 5'd6;
      end
    end
  end

  assign store_d = start_valid ? start_store : mode_store_q;
  assign beats_open_d = start_valid ? (start_store | start_indexed) : (beats_open_q & !(beat_in & last_beat));
  assign ready_d = !(beats_open_d & store_d) & (count_d <= (store_d ? 5'd3 : 5'd6));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait_q <= 8'd0;
      drain_wait_q <= 8'd0;
      hold_wanted_q <= 1'b0;
      hold_last_q <= 1'b0;
      count_q <= 5'd0;
      ready_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      fill_wait_q <= fill_wait_d;
      drain_wait_q <= drain_wait_d;
      hold_wanted_q <= (fill_expired_d | drain_expired_d) & !hold_now & !hold_last_q;
      hold_last_q <= hold_now;
      count_q <= count_d;
      ready_q <= ready_d;
      busy_q <= beats_open_d | (count_d != 5'd0);
    end
  end

  assign busy = busy_q;

endmodule
