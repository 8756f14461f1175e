// Unit testbench of the MAC pipe, checked cycle by cycle against reference functions.
module vpu_mac_tb;

  parameter int MAC_LANES = 2;

  localparam int BEAT_CYCLES = MAC_LANES == 2 ? 1 : 2;  // cycles a beat stays in S0
  localparam int MUL_LATENCY = MAC_LANES == 2 ? 3 : 4;  // S0 to the result bus
  localparam int READ_LATENCY = 3;                      // R0 to the result bus or return
  localparam int READ_GAP = BEAT_CYCLES + 2;            // last S0 of a thread to its R0

  localparam logic [5:0] VMUL    = 6'h20;
  localparam logic [5:0] VMULC   = 6'h21;
  localparam logic [5:0] VMAC    = 6'h22;
  localparam logic [5:0] VMACC   = 6'h23;
  localparam logic [5:0] VMACZ   = 6'h24;
  localparam logic [5:0] VMACCZ  = 6'h25;
  localparam logic [5:0] ACCRET  = 6'h28;
  localparam logic [5:0] ACCRETS = 6'h29;
  localparam logic [5:0] ACCWR   = 6'h2A;
  localparam logic [5:0] ACCWRS  = 6'h2B;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        beat_valid = 1'b0;
  logic [1:0]  beat_thread = '0;
  logic [5:0]  beat_opcode = '0;
  logic        beat_first = 1'b0;
  logic        beat_last = 1'b0;
  logic [2:0]  beat_index = '0;
  logic [1:0]  beat_elem_en = '0;
  logic [7:0]  beat_wtag = '0;
  logic [63:0] beat_a = '0;
  logic [63:0] beat_b = '0;
  logic        rd_valid = 1'b0;
  logic [1:0]  rd_thread = '0;
  logic [5:0]  rd_opcode = '0;
  logic [7:0]  rd_wtag = '0;
  logic        res_valid;
  logic [7:0]  res_wtag;
  logic [1:0]  res_we;
  logic [63:0] res_data;
  logic        ret_valid;
  logic [1:0]  ret_thread;
  logic [63:0] ret_data;
  logic        busy_beat;

  vpu_mac #(
    .MAC_LANES (MAC_LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_thread  (beat_thread),
    .beat_opcode  (beat_opcode),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_index   (beat_index),
    .beat_elem_en (beat_elem_en),
    .beat_wtag    (beat_wtag),
    .beat_a       (beat_a),
    .beat_b       (beat_b),
    .rd_valid     (rd_valid),
    .rd_thread    (rd_thread),
    .rd_opcode    (rd_opcode),
    .rd_wtag      (rd_wtag),
    .res_valid    (res_valid),
    .res_wtag     (res_wtag),
    .res_we       (res_we),
    .res_data     (res_data),
    .ret_valid    (ret_valid),
    .ret_thread   (ret_thread),
    .ret_data     (ret_data),
    .busy_beat    (busy_beat)
  );

  // The clock stops after the summary, so the simulation ends with the verdict as its last line.
  bit running = 1'b1;

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  // REFERENCE FUNCTIONS
  function automatic longint real_part(logic [31:0] element);
    return longint'($signed(element[15:0]));
  endfunction

  function automatic longint imag_part(logic [31:0] element);
    return longint'($signed(element[31:16]));
  endfunction

  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // floor((x + 2^(k-1)) / 2^k), rounding half up
  function automatic longint rnd(longint value, int k);
    return (value + (longint'(1) <<< (k - 1))) >>> k;
  endfunction

  // R(x) of a 40-bit part: 64-bit arithmetic holds the 41-bit rounding add exactly.
  function automatic logic [15:0] read_round(longint value);
    return 16'(sat16(rnd(wrap40(value), 15)));
  endfunction

  function automatic void complex_product(
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  bit          conj,
    output longint      re,
    output longint      im
  );
    longint b_im;

    b_im = conj ? -imag_part(b) : imag_part(b);
    re = real_part(a) * real_part(b) - imag_part(a) * b_im;
    im = real_part(a) * b_im + imag_part(a) * real_part(b);
  endfunction

  function automatic logic [31:0] element(int re, int im);
    return {16'(im), 16'(re)};
  endfunction

  // MODEL STATE
  typedef struct packed {
    logic [7:0]  wtag;
    logic [1:0]  we;
    logic [63:0] data;
  } result_t;

  typedef struct packed {
    logic [1:0]  thread;
    logic [63:0] data;
  } return_t;

  longint  acc_even_re [4];
  longint  acc_even_im [4];
  longint  acc_odd_re [4];
  longint  acc_odd_im [4];
  result_t expected_res [int];
  return_t expected_ret [int];
  bit      expected_busy [int];
  int      last_beat [4];
  int      last_mul_start = -100;
  int      last_write_read = -100;
  int      cycle = 0;
  int      s0_free = 0;  // first cycle in which S0 can take a new beat
  int      passed = 0;
  int      failed = 0;
  int      reported = 0;

  task automatic fail(input string message);
    failed++;
    if (reported < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    reported++;
  endtask

  function automatic bit result_slot_free(int at);
    return !expected_res.exists(at);
  endfunction

  function automatic bit thread_readable(int thread);
    return cycle >= last_beat[thread] + READ_GAP;
  endfunction

  // Issue holds a register read-out until every VMUL beat before it has left the result
  // bus, and a later VMUL beat enters S0 after the read-out's R0.
  function automatic bit read_allowed(int thread, logic [5:0] opcode);
    if (opcode == ACCWR || opcode == ACCWRS) begin
      return thread_readable(thread) && last_mul_start + MUL_LATENCY < cycle + READ_LATENCY;
    end
    return thread_readable(thread);
  endfunction

  function automatic bit beat_allowed(logic [5:0] opcode);
    if (opcode == VMUL || opcode == VMULC) begin
      return cycle > last_write_read && result_slot_free(cycle + MUL_LATENCY);
    end
    return 1'b1;
  endfunction

  // DRIVERS
  task automatic drive_beat(
    input int          thread,
    input logic [5:0]  opcode,
    input bit          first,
    input logic [1:0]  enable,
    input logic [7:0]  wtag,
    input logic [63:0] a,
    input logic [63:0] b
  );
    logic [63:0] data;
    longint      re;
    longint      im;
    bit          conj;

    if (cycle < s0_free || !beat_allowed(opcode)) begin
      fail("testbench broke an issue rule with a beat");
    end
    beat_valid = 1'b1;
    beat_thread = 2'(thread);
    beat_opcode = opcode;
    beat_first = first;
    beat_elem_en = enable;
    beat_wtag = wtag;
    beat_a = a;
    beat_b = b;
    s0_free = cycle + BEAT_CYCLES;
    for (int i = 0; i < BEAT_CYCLES; i++) begin
      expected_busy[cycle + i] = 1'b1;
    end
    last_beat[thread] = cycle;

    conj = opcode == VMULC || opcode == VMACC || opcode == VMACCZ;
    if (opcode == VMUL || opcode == VMULC) begin
      for (int e = 0; e < 2; e++) begin
        complex_product(a[32*e +: 32], b[32*e +: 32], conj, re, im);
        data[32*e +: 32] = {16'(sat16(rnd(im, 15))), 16'(sat16(rnd(re, 15)))};
      end
      last_mul_start = cycle;
      expected_res[cycle + MUL_LATENCY] = '{wtag: wtag, we: enable, data: data};
    end else begin
      if (first && (opcode == VMACZ || opcode == VMACCZ)) begin
        acc_even_re[thread] = 0;
        acc_even_im[thread] = 0;
        acc_odd_re[thread] = 0;
        acc_odd_im[thread] = 0;
      end
      if (enable[0]) begin
        complex_product(a[31:0], b[31:0], conj, re, im);
        acc_even_re[thread] = wrap40(acc_even_re[thread] + re);
        acc_even_im[thread] = wrap40(acc_even_im[thread] + im);
      end
      if (enable[1]) begin
        complex_product(a[63:32], b[63:32], conj, re, im);
        acc_odd_re[thread] = wrap40(acc_odd_re[thread] + re);
        acc_odd_im[thread] = wrap40(acc_odd_im[thread] + im);
      end
    end
  endtask

  task automatic drive_read(input int thread, input logic [5:0] opcode, input logic [7:0] wtag);
    logic [63:0] data;
    bit          sum;

    if (!read_allowed(thread, opcode)) begin
      fail("testbench broke an issue rule with a read-out");
    end
    rd_valid = 1'b1;
    rd_thread = 2'(thread);
    rd_opcode = opcode;
    rd_wtag = wtag;

    sum = opcode == ACCRETS || opcode == ACCWRS;
    if (sum) begin
      data[15:0] = read_round(acc_even_re[thread] + acc_odd_re[thread]);
      data[31:16] = read_round(acc_even_im[thread] + acc_odd_im[thread]);
      data[63:32] = '0;
    end else begin
      data[15:0] = read_round(acc_even_re[thread]);
      data[31:16] = read_round(acc_even_im[thread]);
      data[47:32] = read_round(acc_odd_re[thread]);
      data[63:48] = read_round(acc_odd_im[thread]);
    end

    if (opcode == ACCWR || opcode == ACCWRS) begin
      last_write_read = cycle;
      expected_res[cycle + READ_LATENCY] = '{wtag: wtag, we: 2'b11, data: data};
    end else begin
      expected_ret[cycle + READ_LATENCY] = '{thread: 2'(thread), data: data};
    end
  endtask

  // CYCLE STEP AND CHECKS
  task automatic check_outputs();
    result_t     result;
    return_t     ret;
    logic [63:0] mask;

    if (expected_res.exists(cycle)) begin
      result = expected_res[cycle];
      mask = {{32{result.we[1]}}, {32{result.we[0]}}};
      if (!res_valid) begin
        fail("result beat missing");
      end else if (res_wtag !== result.wtag || res_we !== result.we
                   || (res_data & mask) !== (result.data & mask)) begin
        fail($sformatf("result tag %h we %b data %h, expected tag %h we %b data %h",
                       res_wtag, res_we, res_data & mask, result.wtag, result.we,
                       result.data & mask));
      end else begin
        passed++;
      end
      expected_res.delete(cycle);
    end else if (res_valid) begin
      fail("unexpected result beat");
    end

    if (expected_ret.exists(cycle)) begin
      ret = expected_ret[cycle];
      if (!ret_valid) begin
        fail("return beat missing");
      end else if (ret_thread !== ret.thread || ret_data !== ret.data) begin
        fail($sformatf("return thread %0d data %h, expected thread %0d data %h",
                       ret_thread, ret_data, ret.thread, ret.data));
      end else begin
        passed++;
      end
      expected_ret.delete(cycle);
    end else if (ret_valid) begin
      fail("unexpected return beat");
    end
  endtask

  // Inputs set after a step belong to the current cycle and are taken at the next edge.
  // Idle beat inputs carry noise, and with one lane beat_valid is noise in the second
  // S0 cycle, because the pipe must ignore both.
  task automatic step();
    #1;
    if (busy_beat !== expected_busy.exists(cycle)) begin
      fail($sformatf("busy_beat %b", busy_beat));
    end
    expected_busy.delete(cycle);
    @(posedge clk);
    cycle++;
    #1;
    check_outputs();
    rd_valid = 1'b0;
    rd_thread = 2'($urandom);
    rd_opcode = 6'($urandom);
    if (cycle < s0_free) begin
      beat_valid = 1'($urandom);
    end else begin
      beat_valid = 1'b0;
      beat_thread = 2'($urandom);
      beat_opcode = 6'($urandom);
      beat_first = 1'($urandom);
      beat_elem_en = 2'($urandom);
      beat_a = {$urandom, $urandom};
      beat_b = {$urandom, $urandom};
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic beat_step(
    input int          thread,
    input logic [5:0]  opcode,
    input bit          first,
    input logic [1:0]  enable,
    input logic [63:0] a,
    input logic [63:0] b
  );
    drive_beat(thread, opcode, first, enable, 8'($urandom), a, b);
    idle(BEAT_CYCLES);
  endtask

  task automatic read_step(input int thread, input logic [5:0] opcode);
    while (!read_allowed(thread, opcode)) begin
      step();
    end
    drive_read(thread, opcode, 8'($urandom));
    step();
  endtask

  task automatic read_all(input int thread);
    read_step(thread, ACCRET);
    read_step(thread, ACCRETS);
    read_step(thread, ACCWR);
    read_step(thread, ACCWRS);
  endtask

  task automatic apply_reset(input int cycles);
    int stale [$];

    rst_n = 1'b0;
    foreach (expected_res[key]) begin
      if (key > cycle) begin
        stale.push_back(key);
      end
    end
    foreach (stale[i]) begin
      expected_res.delete(stale[i]);
    end
    stale.delete();
    foreach (expected_ret[key]) begin
      if (key > cycle) begin
        stale.push_back(key);
      end
    end
    foreach (stale[i]) begin
      expected_ret.delete(stale[i]);
    end
    stale.delete();
    foreach (expected_busy[key]) begin
      if (key > cycle) begin
        stale.push_back(key);
      end
    end
    foreach (stale[i]) begin
      expected_busy.delete(stale[i]);
    end
    for (int t = 0; t < 4; t++) begin
      acc_even_re[t] = 0;
      acc_even_im[t] = 0;
      acc_odd_re[t] = 0;
      acc_odd_im[t] = 0;
    end
    s0_free = cycle + 1;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // STIMULUS VALUES
  function automatic logic [15:0] random_part();
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'h0001;
      4: return 16'hFFFF;
      5: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_part(), random_part(), random_part(), random_part()};
  endfunction

  function automatic logic [5:0] random_multiply();
    case ($urandom_range(0, 5))
      0: return VMUL;
      1: return VMULC;
      2: return VMAC;
      3: return VMACC;
      4: return VMACZ;
      default: return VMACCZ;
    endcase
  endfunction

  function automatic logic [1:0] random_enable();
    return $urandom_range(0, 3) == 0 ? 2'($urandom) : 2'b11;
  endfunction

  // DIRECTED TESTS
  task automatic test_latency();
    int start;
    int seen_res;
    int seen_ret;

    idle(READ_GAP);
    start = cycle;
    drive_beat(0, VMUL, 1'b1, 2'b11, 8'h5A, {element(100, 200), element(300, 400)},
               {element(-500, 600), element(700, -800)});
    drive_read(1, ACCRET, 8'h00);
    seen_res = -1;
    seen_ret = -1;
    repeat (8) begin
      step();
      if (res_valid && seen_res < 0) begin
        seen_res = cycle;
      end
      if (ret_valid && seen_ret < 0) begin
        seen_ret = cycle;
      end
    end
    if (seen_res - start == MUL_LATENCY) begin
      passed++;
    end else begin
      fail($sformatf("VMUL result %0d cycles after S0, expected %0d", seen_res - start, MUL_LATENCY));
    end
    if (seen_ret - start == READ_LATENCY) begin
      passed++;
    end else begin
      fail($sformatf("return %0d cycles after R0, expected %0d", seen_ret - start, READ_LATENCY));
    end
    $display("latency: VMUL S0 to result bus %0d, R0 to return %0d", seen_res - start,
             seen_ret - start);
  endtask

  task automatic test_vmul_limits();
    logic [31:0] left [$];
    logic [31:0] right [$];

    // -32768 x -32768, saturation and the rounding boundaries of rnd(p, 15)
    left = '{element(-32768, -32768), element(-32768, 0), element(-32768, 0),
             element(-32768, -32768), element(128, 0), element(128, 1), element(127, 0),
             element(-128, 0), element(128, 1), element(128, 0), element(-128, 0),
             element(-32768, 128), element(-32768, 0), element(32767, 32767),
             element(-32768, 32767), element(0, 128)};
    right = '{element(-32768, -32768), element(-32768, 0), element(32767, 0),
              element(32767, -32768), element(128, 0), element(128, -1), element(129, 0),
              element(128, 0), element(-128, 1), element(384, 0), element(384, 0),
              element(-32767, -128), element(-32767, 0), element(32767, -32768),
              element(-32768, -32768), element(128, 0)};
    for (int i = 0; i < left.size(); i += 2) begin
      beat_step(0, VMUL, i == 0, 2'b11, {left[i+1], left[i]}, {right[i+1], right[i]});
      beat_step(1, VMULC, 1'b1, 2'b11, {left[i+1], left[i]}, {right[i+1], right[i]});
      beat_step(2, VMUL, 1'b0, 2'(i / 2), {left[i+1], left[i]}, {right[i+1], right[i]});
    end
    idle(MUL_LATENCY + 1);
  endtask

  task automatic test_exact_products();
    logic [63:0] minimum;

    minimum = {element(-32768, -32768), element(-32768, -32768)};
    beat_step(1, VMACCZ, 1'b1, 2'b11, minimum, minimum);
    read_all(1);
    beat_step(1, VMAC, 1'b1, 2'b11, {2{element(-32768, 0)}}, {2{element(32767, 0)}});
    beat_step(1, VMAC, 1'b0, 2'b11, {2{element(-32768, 0)}}, {2{element(32767, 0)}});
    read_all(1);
    beat_step(1, VMAC, 1'b0, 2'b11, minimum, minimum);
    beat_step(1, VMACC, 1'b0, 2'b01, minimum, minimum);
    read_all(1);
  endtask

  task automatic test_round_half();
    beat_step(2, VMACZ, 1'b1, 2'b01, {element(5, 5), element(128, 0)},
              {element(5, 5), element(128, 0)});
    read_all(2);
    beat_step(2, VMACZ, 1'b1, 2'b11, {element(127, 0), element(-128, 0)},
              {element(129, 0), element(128, 0)});
    read_all(2);
    beat_step(2, VMACZ, 1'b1, 2'b11, {element(-128, 0), element(128, 0)},
              {element(384, 0), element(384, 0)});
    read_all(2);
    beat_step(2, VMACZ, 1'b1, 2'b11, {element(128, 1), element(127, 0)},
              {element(-128, 1), element(129, 0)});
    read_all(2);
    beat_step(2, VMACZ, 1'b1, 2'b11, {element(0, -128), element(0, 128)},
              {element(128, 0), element(128, 0)});
    read_all(2);
  endtask

  // 128 products of 2^31 bring each accumulator to 2^38, whose even and odd sum wraps
  // to -2^39. 128 more wrap each accumulator to -2^39, and -1 more to 2^39 - 1. The last
  // step takes about 2^30 off one accumulator, which still saturates.
  task automatic test_wrap_saturate();
    logic [63:0] minimum;

    minimum = {element(-32768, -32768), element(-32768, -32768)};
    for (int i = 0; i < 128; i++) begin
      beat_step(3, VMACCZ, i == 0, 2'b11, minimum, minimum);
      beat_step(0, VMACZ, i == 0, 2'b11, minimum, minimum);
    end
    read_all(3);
    read_all(0);
    for (int i = 0; i < 128; i++) begin
      beat_step(3, VMACC, 1'b0, 2'b11, minimum, minimum);
      beat_step(0, VMAC, 1'b0, 2'b11, minimum, minimum);
    end
    read_all(3);
    read_all(0);
    beat_step(3, VMAC, 1'b0, 2'b11, {2{element(1, 0)}}, {2{element(-1, 0)}});
    beat_step(0, VMAC, 1'b0, 2'b11, {2{element(0, 1)}}, {2{element(-1, 0)}});
    read_all(3);
    read_all(0);
    beat_step(3, VMAC, 1'b0, 2'b01, {2{element(-32768, 0)}}, {2{element(32767, 0)}});
    beat_step(0, VMAC, 1'b0, 2'b10, {2{element(0, -32768)}}, {2{element(32767, 0)}});
    read_all(3);
    read_all(0);
  endtask

  task automatic test_clear_disabled();
    beat_step(2, VMAC, 1'b0, 2'b11, random_beat(), random_beat());
    read_step(2, ACCRET);
    beat_step(2, VMACZ, 1'b1, 2'b00, random_beat(), random_beat());
    read_all(2);
    beat_step(2, VMAC, 1'b0, 2'b11, random_beat(), random_beat());
    beat_step(2, VMACCZ, 1'b1, 2'b00, random_beat(), random_beat());
    beat_step(2, VMACC, 1'b0, 2'b10, random_beat(), random_beat());
    beat_step(2, VMACC, 1'b0, 2'b01, random_beat(), random_beat());
    beat_step(2, VMACCZ, 1'b0, 2'b00, random_beat(), random_beat());
    read_all(2);
  endtask

  // Every beat slot carries a beat, and threads change from one beat to the next.
  task automatic test_back_to_back();
    for (int i = 0; i < 64; i++) begin
      beat_step(i % 4, i < 4 ? VMACZ : random_multiply(), i < 4, random_enable(),
                random_beat(), random_beat());
    end
    for (int i = 0; i < 32; i++) begin
      beat_step((i / 2) % 4, i % 3 == 0 ? VMACC : VMAC, 1'b0, random_enable(), random_beat(),
                random_beat());
    end
    for (int t = 0; t < 4; t++) begin
      read_all(t);
    end
  endtask

  // One thread accumulates in every beat slot while the others are read, and a return
  // meets a VMUL result in the same cycle.
  task automatic test_concurrent_read();
    logic [5:0] read_ops [4];

    read_ops = '{ACCRET, ACCRETS, ACCWR, ACCWRS};
    for (int i = 0; i < 48; i++) begin
      if (i % BEAT_CYCLES == 0) begin
        drive_beat(0, i == 0 ? VMACCZ : VMACC, i == 0, random_enable(), 8'($urandom),
                   random_beat(), random_beat());
      end
      drive_read(1 + i % 3, read_ops[i % 4], 8'($urandom));
      step();
    end
    idle(READ_GAP);
    for (int i = 0; i < 24; i++) begin
      if (i % BEAT_CYCLES == 0) begin
        drive_beat(2, i % 4 == 0 ? VMULC : VMUL, 1'b0, random_enable(), 8'($urandom),
                   random_beat(), random_beat());
      end
      drive_read(i % 2 == 0 ? 0 : 3, i % 2 == 0 ? ACCRET : ACCRETS, 8'($urandom));
      step();
    end
    read_all(0);
  endtask

  // Read-out at the earliest cycle after the last accumulate, and a clearing beat of the
  // same thread in the cycle of the read-out.
  task automatic test_tight_read();
    for (int i = 0; i < 8; i++) begin
      drive_beat(1, VMACZ, 1'b1, 2'b11, 8'($urandom), random_beat(), random_beat());
      idle(READ_GAP);
      drive_read(1, i % 2 == 0 ? ACCRET : ACCWRS, 8'($urandom));
      drive_beat(1, VMACCZ, 1'b1, 2'(i), 8'($urandom), random_beat(), random_beat());
      idle(READ_GAP);
      drive_read(1, ACCRETS, 8'($urandom));
      step();
    end
  endtask

  task automatic random_cycle();
    int         thread;
    logic [5:0] opcode;
    logic [5:0] read_op;

    if ($urandom_range(0, 3) == 0) begin
      thread = $urandom_range(0, 3);
      case ($urandom_range(0, 3))
        0: read_op = ACCRET;
        1: read_op = ACCRETS;
        2: read_op = ACCWR;
        default: read_op = ACCWRS;
      endcase
      if (read_allowed(thread, read_op)) begin
        drive_read(thread, read_op, 8'($urandom));
      end
    end
    if (cycle >= s0_free && $urandom_range(0, 9) < 8) begin
      thread = $urandom_range(0, 3);
      opcode = random_multiply();
      if (beat_allowed(opcode)) begin
        drive_beat(thread, opcode, $urandom_range(0, 4) == 0, random_enable(), 8'($urandom),
                   random_beat(), random_beat());
      end
    end
    step();
  endtask

  task automatic test_random(input int cycles);
    repeat (cycles) begin
      random_cycle();
    end
  endtask

  // Reset in mid-traffic clears the accumulators and drops every beat in flight, and a
  // beat in the first cycle after the reset is taken normally.
  task automatic test_reset();
    test_random(40);
    apply_reset(3);
    beat_step(2, VMACC, 1'b0, 2'b11, random_beat(), random_beat());
    test_random(30);
    apply_reset(1);
    for (int t = 0; t < 4; t++) begin
      read_step(t, ACCRET);
    end
    test_random(200);
  endtask

  initial begin
    for (int t = 0; t < 4; t++) begin
      last_beat[t] = -100;
    end
    apply_reset(4);
    idle(2);

    $display("cycle %0d: test_latency", cycle);
    test_latency();
    $display("cycle %0d: test_vmul_limits", cycle);
    test_vmul_limits();
    $display("cycle %0d: test_exact_products", cycle);
    test_exact_products();
    $display("cycle %0d: test_round_half", cycle);
    test_round_half();
    $display("cycle %0d: test_wrap_saturate", cycle);
    test_wrap_saturate();
    $display("cycle %0d: test_clear_disabled", cycle);
    test_clear_disabled();
    $display("cycle %0d: test_back_to_back", cycle);
    test_back_to_back();
    $display("cycle %0d: test_concurrent_read", cycle);
    test_concurrent_read();
    $display("cycle %0d: test_tight_read", cycle);
    test_tight_read();
    $display("cycle %0d: test_random", cycle);
    test_random(6000);
    $display("cycle %0d: test_reset", cycle);
    test_reset();
    idle(12);

    if (expected_res.num() != 0 || expected_ret.num() != 0) begin
      fail("results still expected at the end");
    end
    $display("MAC_LANES=%0d", MAC_LANES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  end

endmodule
