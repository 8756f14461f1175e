// Self-checking unit testbench of the load-store unit against its own memory reference.
module tb_vpu_lsu;

  // OPCODES
  localparam logic [5:0] VLD = 6'h30;
  localparam logic [5:0] VLDS = 6'h31;
  localparam logic [5:0] VLDX = 6'h32;
  localparam logic [5:0] VST = 6'h34;
  localparam logic [5:0] VSTS = 6'h35;
  localparam logic [5:0] VSTX = 6'h36;

  // CLOCK AND RESET TREE
  // The core reset is registered at its pin and fanned out through one more stage.
  logic clk = 1'b0;
  logic rst_pin = 1'b0;
  logic rst_stage_q = 1'b0;
  logic rst_n = 1'b0;
  int   cyc = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    rst_stage_q <= rst_pin;
    rst_n <= rst_stage_q;
    cyc <= cyc + 1;
  end

  // DUT
  logic        start_valid = 1'b0;
  logic [1:0]  start_thread = '0;
  logic [5:0]  start_opcode = '0;
  logic [2:0]  start_vd = '0;
  logic [4:0]  start_vl = '0;
  logic [15:0] start_elem_en = '0;
  logic [63:0] start_scalar = '0;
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
  logic        ready;
  logic        res_valid;
  logic [7:0]  res_wtag;
  logic [1:0]  res_we;
  logic [63:0] res_data;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [9:0]  fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        drain_req_valid = 1'b0;
  logic        drain_req_ready;
  logic [9:0]  drain_req_addr = '0;
  logic        drain_valid;
  logic        drain_ready = 1'b1;
  logic [63:0] drain_data;
  logic [7:0]  fill_limit = 8'h10;
  logic        busy;

  vpu_lsu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (rst_pin),
    .scan_en         (1'b0),
    .start_valid     (start_valid),
    .start_thread    (start_thread),
    .start_opcode    (start_opcode),
    .start_vd        (start_vd),
    .start_vl        (start_vl),
    .start_elem_en   (start_elem_en),
    .start_scalar    (start_scalar),
    .beat_valid      (beat_valid),
    .beat_thread     (beat_thread),
    .beat_opcode     (beat_opcode),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_index      (beat_index),
    .beat_elem_en    (beat_elem_en),
    .beat_wtag       (beat_wtag),
    .beat_a          (beat_a),
    .beat_b          (beat_b),
    .ready           (ready),
    .res_valid       (res_valid),
    .res_wtag        (res_wtag),
    .res_we          (res_we),
    .res_data        (res_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .drain_req_valid (drain_req_valid),
    .drain_req_ready (drain_req_ready),
    .drain_req_addr  (drain_req_addr),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .fill_limit      (fill_limit),
    .busy            (busy)
  );

  // BENCH STATE
  typedef struct packed {
    logic [5:0]        opcode;
    logic [1:0]        thread;
    logic [2:0]        vd;
    logic [4:0]        vl;
    logic [15:0]       en;
    logic [10:0]       base;
    logic [10:0]       stride;
    logic              same_bank;
    logic [15:0][31:0] vs1;
    logic [15:0][31:0] vs2;
  } op_t;

  typedef struct packed {
    logic [7:0]  wtag;
    logic [1:0]  we;
    logic [1:0]  known;
    logic [63:0] data;
  } result_t;

  typedef struct packed {
    logic [5:0]  opcode;
    logic [1:0]  thread;
    logic        first;
    logic        last;
    logic [2:0]  index;
    logic [1:0]  elem_en;
    logic [7:0]  wtag;
    logic [63:0] a;
    logic [63:0] b;
  } beat_t;

  typedef struct packed {
    logic [9:0]  addr;
    logic [63:0] data;
    logic        track;
    logic [31:0] not_before;
  } fill_t;

  typedef struct packed {
    logic [9:0]       addr;
    logic [1:0]       mode;    // 0 the reference word, 1 any, 2 a race outcome
    logic             update;  // the answer becomes the reference word
    logic [63:0]      expected;
    logic [31:0]      not_before;
  } drain_t;

  logic [63:0] ref_mem [1024];
  logic        ref_known [1024];
  op_t         issue_queue [$];
  int          issue_not_before = 0;
  int          issue_log [$];
  result_t     expect_result [int];
  beat_t       beat_plan [int];
  fill_t       fill_queue [$];
  int          fill_log [$];
  drain_t      drain_queue [$];
  drain_t      answer_queue [$];
  logic [63:0] race_outcomes [$];
  int          outstanding = 0;
  int          drain_policy = 0;  // 0 always ready, 1 held low, 2 random
  logic        reset_request = 1'b0;
  logic [2:0]  pin_history = 3'b000;
  bit          check_results = 1'b1;
  int          errors = 0;
  int          tests_passed = 0;
  int          tests_failed = 0;
  int          test_errors = 0;
  string       test_name = "";

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0d [%s]: %s", cyc, test_name, text);
    end
  endtask

  // REFERENCE
  function automatic logic [10:0] elem_addr(input op_t op, input int e);
    logic [10:0] offset;
    case (op.opcode)
      VLD, VST: offset = 11'(e);
      VLDS, VSTS: offset = 11'(e * int'(op.stride));
      default: offset = op.vs2[e][10:0];
    endcase
    return op.base + offset;
  endfunction

  function automatic int beat_count(input op_t op);
    return (int'(op.vl) + 1) / 2;
  endfunction

  function automatic bit is_split(input op_t op);
    logic [11:0] span;
    logic [9:0]  step;
    span = {1'b0, op.stride} + {11'd0, op.base[0]};
    step = span[10:1];
    return (step[1:0] == 2'd0) && (step != 10'd0);
  endfunction

  function automatic logic [63:0] store_on_word(input op_t op, input int word, input logic [63:0] value);
    logic [10:0] a;
    for (int e = 0; e < int'(op.vl); e++) begin
      if (op.en[e]) begin
        a = elem_addr(op, e);
        if (int'(a[10:1]) == word) begin
          if (a[0]) begin
            value[63:32] = op.vs1[e];
          end else begin
            value[31:0] = op.vs1[e];
          end
        end
      end
    end
    return value;
  endfunction

  function automatic bit store_touches(input op_t op, input int word);
    logic [10:0] a;
    for (int e = 0; e < int'(op.vl); e++) begin
      a = elem_addr(op, e);
      if (op.en[e] && int'(a[10:1]) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Words that a drain may see while a store and a fill meet on one word. Each element write
  // of the store is atomic, so the fill may fall between two writes of the same word.
  function automatic void race_states(input op_t op, input int word, input logic [63:0] old_word,
                                      input logic [63:0] fill_word, input bit with_fill, input bit final_only);
    logic [10:0] a;
    logic [63:0] value;
    logic [31:0] data [$];
    bit          high [$];
    int          m;
    data.delete();
    high.delete();
    for (int e = 0; e < int'(op.vl); e++) begin
      a = elem_addr(op, e);
      if (op.en[e] && int'(a[10:1]) == word) begin
        data.push_back(op.vs1[e]);
        high.push_back(a[0]);
      end
    end
    m = data.size();
    race_outcomes.delete();
    value = old_word;
    for (int j = 0; j <= m; j++) begin
      if (j > 0) begin
        if (high[j - 1]) begin
          value[63:32] = data[j - 1];
        end else begin
          value[31:0] = data[j - 1];
        end
      end
      if (!final_only || (!with_fill && j == m)) begin
        race_outcomes.push_back(value);
      end
    end
    if (with_fill) begin
      for (int p = 0; p <= m; p++) begin
        value = fill_word;
        for (int j = p; j <= m; j++) begin
          if (j > p) begin
            if (high[j - 1]) begin
              value[63:32] = data[j - 1];
            end else begin
              value[31:0] = data[j - 1];
            end
          end
          if (!final_only || j == m) begin
            race_outcomes.push_back(value);
          end
        end
      end
    end
  endfunction

  task automatic push_drain_race(input int addr, input int not_before, input bit update);
    drain_t q;
    q = '0;
    q.addr = 10'(addr);
    q.mode = 2'd2;
    q.update = update;
    q.not_before = 32'(not_before);
    drain_queue.push_back(q);
  endtask

  // Plan the results or beats of an op issued in cycle i, and apply it to the reference
  task automatic plan_op(input op_t op, input int i);
    int          n;
    int          t;
    int          d;
    int          r;
    logic [10:0] a;
    result_t     res;
    beat_t       bt;
    n = beat_count(op);
    if (op.opcode == VLDX) begin
      for (int b = 0; b < n; b++) begin
        bt.opcode = op.opcode;
        bt.thread = op.thread;
        bt.first = b == 0;
        bt.last = b == n - 1;
        bt.index = 3'(b);
        bt.elem_en = op.en[2 * b +: 2];
        bt.wtag = '0;
        bt.a = {$urandom, $urandom};
        bt.b = {op.vs2[2 * b + 1], op.vs2[2 * b]};
        t = i + 4 + 2 * b;
        if (beat_plan.exists(t) != 0) begin
          fail("bench beat plan collision");
        end
        beat_plan[t] = bt;
      end
    end
    if (op.opcode == VLD || op.opcode == VLDS || op.opcode == VLDX) begin
      for (int b = 0; b < n; b++) begin
        res.wtag = {op.vd[1:0] + op.thread, op.thread, op.vd[2], 3'(b)};
        res.we = op.en[2 * b +: 2];
        res.known = 2'b00;
        res.data = '0;
        for (int h = 0; h < 2; h++) begin
          a = elem_addr(op, 2 * b + h);
          if (ref_known[a[10:1]]) begin
            res.known[h] = 1'b1;
            res.data[32 * h +: 32] = a[0] ? ref_mem[a[10:1]][63:32] : ref_mem[a[10:1]][31:0];
          end
        end
        if (op.opcode == VLD) begin
          t = i + 6 + b;
        end else if (op.opcode == VLDS) begin
          t = is_split(op) ? i + 7 + 2 * b : i + 6 + b;
        end else begin
          t = i + 9 + 2 * b;
        end
        if (expect_result.exists(t) != 0) begin
          fail("bench result plan collision");
        end
        expect_result[t] = res;
      end
    end else begin
      d = (op.opcode == VSTX && op.same_bank) ? 1 : 0;
      if (op.opcode == VST) begin
        r = 1;
      end else if (op.opcode == VSTS) begin
        r = is_split(op) ? 4 : 2;
      end else begin
        r = 4;
      end
      for (int b = 0; b < n; b++) begin
        bt.opcode = op.opcode;
        bt.thread = op.thread;
        bt.first = b == 0;
        bt.last = b == n - 1;
        bt.index = 3'(b);
        bt.elem_en = op.en[2 * b +: 2];
        bt.wtag = '0;
        bt.a = {op.vs1[2 * b + 1], op.vs1[2 * b]};
        bt.b = {op.vs2[2 * b + 1], op.vs2[2 * b]};
        t = i + 4 + d + r * b;
        if (beat_plan.exists(t) != 0) begin
          fail("bench beat plan collision");
        end
        beat_plan[t] = bt;
      end
      for (int e = 0; e < int'(op.vl); e++) begin
        if (op.en[e]) begin
          a = elem_addr(op, e);
          if (a[0]) begin
            ref_mem[a[10:1]][63:32] = op.vs1[e];
          end else begin
            ref_mem[a[10:1]][31:0] = op.vs1[e];
          end
        end
      end
    end
  endtask

  // DRIVER AND MONITORS
  // Every process samples the DUT at the rising edge that ends cycle c and drives cycle c+1.
  always @(posedge clk) begin : driver
    int      c;
    int      next;
    beat_t   bt;
    op_t     op;
    fill_t   f;
    drain_t  q;
    drain_t  answer;
    result_t res;
    bit      ok;
    c = cyc;

    // Reset pin, and port handshakes low for three cycles after it was low
    rst_pin <= reset_request;
    if (pin_history != 3'b111 && (fill_ready || drain_req_ready || drain_valid)) begin
      fail("port handshake high within three cycles of the reset pin");
    end
    pin_history <= {pin_history[1:0], rst_pin};

    // Result bus
    if (check_results) begin
      if (expect_result.exists(c) != 0) begin
        res = expect_result[c];
        expect_result.delete(c);
        if (!res_valid) begin
          fail($sformatf("missing result beat, tag %02h", res.wtag));
        end else if (res_wtag != res.wtag || res_we != res.we) begin
          fail($sformatf("result tag %02h we %b, expected %02h %b", res_wtag, res_we, res.wtag, res.we));
        end else begin
          for (int h = 0; h < 2; h++) begin
            if (res.we[h] && res.known[h] && res_data[32 * h +: 32] != res.data[32 * h +: 32]) begin
              fail($sformatf("result tag %02h element %0d is %08h, expected %08h", res_wtag, h, res_data[32 * h +: 32], res.data[32 * h +: 32]));
            end
          end
        end
      end else if (res_valid) begin
        fail($sformatf("unexpected result beat, tag %02h", res_wtag));
      end
    end

    // Issue
    if (ready && rst_pin && issue_queue.size() != 0 && c >= issue_not_before) begin
      op = issue_queue.pop_front();
      issue_log.push_back(c);
      plan_op(op, c);
      start_valid <= 1'b1;
      start_thread <= op.thread;
      start_opcode <= op.opcode;
      start_vd <= op.vd;
      start_vl <= op.vl;
      start_elem_en <= op.en;
      start_scalar <= {$urandom, 5'($urandom), op.stride, 5'($urandom), op.base};
    end else begin
      start_valid <= 1'b0;
      start_scalar <= {$urandom, $urandom};
    end

    // Beats in S0
    next = c + 1;
    if (beat_plan.exists(next) != 0) begin
      bt = beat_plan[next];
      beat_plan.delete(next);
      beat_valid <= 1'b1;
      beat_thread <= bt.thread;
      beat_opcode <= bt.opcode;
      beat_first <= bt.first;
      beat_last <= bt.last;
      beat_index <= bt.index;
      beat_elem_en <= bt.elem_en;
      beat_wtag <= bt.wtag;
      beat_a <= bt.a;
      beat_b <= bt.b;
    end else begin
      beat_valid <= 1'b0;
      beat_a <= {$urandom, $urandom};
      beat_b <= {$urandom, $urandom};
    end

    // Fill port
    if (fill_valid && fill_ready) begin
      f = fill_queue.pop_front();
      fill_log.push_back(c);
      if (f.track) begin
        ref_mem[f.addr] = f.data;
        ref_known[f.addr] = 1'b1;
      end
    end
    if (fill_queue.size() != 0 && int'(fill_queue[0].not_before) <= c + 1) begin
      fill_valid <= 1'b1;
      fill_addr <= fill_queue[0].addr;
      fill_data <= fill_queue[0].data;
    end else begin
      fill_valid <= 1'b0;
      fill_addr <= 10'($urandom);
      fill_data <= {$urandom, $urandom};
    end

    // Drain answers, in request order
    if (outstanding >= 4 && drain_req_ready) begin
      fail("drain_req_ready high with four requests outstanding");
    end
    if (drain_valid && drain_ready) begin
      if (answer_queue.size() == 0) begin
        fail("drain answer without a request");
      end else begin
        answer = answer_queue.pop_front();
        outstanding--;
        if (answer.mode == 2'd0 && drain_data != answer.expected) begin
          fail($sformatf("drain of word %0d gave %016h, expected %016h", answer.addr, drain_data, answer.expected));
        end
        if (answer.mode == 2'd2) begin
          ok = 1'b0;
          foreach (race_outcomes[k]) begin
            if (drain_data == race_outcomes[k]) begin
              ok = 1'b1;
            end
          end
          if (!ok) begin
            fail($sformatf("drain of word %0d gave %016h, which no order of the store and fill gives", answer.addr, drain_data));
          end
        end
        if (answer.update) begin
          ref_mem[answer.addr] = drain_data;
          ref_known[answer.addr] = 1'b1;
        end
      end
    end

    // Drain requests
    if (drain_req_valid && drain_req_ready) begin
      q = drain_queue.pop_front();
      if (q.mode == 2'd0) begin
        if (ref_known[q.addr]) begin
          q.expected = ref_mem[q.addr];
        end else begin
          q.mode = 2'd1;
        end
      end
      answer_queue.push_back(q);
      outstanding++;
    end
    if (drain_queue.size() != 0 && int'(drain_queue[0].not_before) <= c + 1) begin
      drain_req_valid <= 1'b1;
      drain_req_addr <= drain_queue[0].addr;
    end else begin
      drain_req_valid <= 1'b0;
      drain_req_addr <= 10'($urandom);
    end
    case (drain_policy)
      0: drain_ready <= 1'b1;
      1: drain_ready <= 1'b0;
      default: drain_ready <= 1'($urandom);
    endcase
  end

  // HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 12) begin
      @(posedge clk);
      limit++;
      if (issue_queue.size() == 0 && beat_plan.size() == 0 && expect_result.size() == 0
          && fill_queue.size() == 0 && drain_queue.size() == 0 && answer_queue.size() == 0
          && !busy && !start_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (limit > 20000) begin
        fail("time-out waiting for the unit to go idle");
        issue_queue.delete();
        fill_queue.delete();
        drain_queue.delete();
        answer_queue.delete();
        beat_plan.delete();
        expect_result.delete();
        quiet = 12;
      end
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  task automatic push_fill(input int addr, input logic [63:0] data, input bit track, input int not_before);
    fill_t f;
    f.addr = 10'(addr);
    f.data = data;
    f.track = track;
    f.not_before = 32'(not_before);
    fill_queue.push_back(f);
  endtask

  task automatic push_drain(input int addr, input int not_before);
    drain_t q;
    q = '0;
    q.addr = 10'(addr);
    q.mode = 2'd0;
    q.not_before = 32'(not_before);
    drain_queue.push_back(q);
  endtask

  task automatic fill_all();
    for (int w = 0; w < 1024; w++) begin
      push_fill(w, {$urandom, $urandom}, 1'b1, 0);
    end
    wait_idle();
  endtask

  task automatic drain_all();
    for (int w = 0; w < 1024; w++) begin
      push_drain(w, 0);
    end
    wait_idle();
  endtask

  function automatic logic [15:0] random_en(input int vl, input bit masked);
    logic [15:0] en;
    en = 16'((32'd1 << vl) - 1);
    if (masked) begin
      en = en & 16'($urandom);
    end
    return en;
  endfunction

  function automatic op_t make_op(input logic [5:0] opcode, input int base, input int stride, input int vl, input bit masked);
    op_t op;
    op.opcode = opcode;
    op.thread = 2'($urandom);
    op.vd = 3'($urandom);
    op.vl = 5'(vl);
    op.en = random_en(vl, masked);
    op.base = 11'(base);
    op.stride = 11'(stride);
    op.same_bank = 1'($urandom);
    for (int e = 0; e < 16; e++) begin
      op.vs1[e] = $urandom;
      op.vs2[e] = $urandom;
    end
    return op;
  endfunction

  function automatic op_t with_indices(input op_t op, input int spread);
    for (int e = 0; e < 16; e++) begin
      op.vs2[e][10:0] = 11'($urandom_range(spread - 1, 0));
    end
    return op;
  endfunction

  // Verify the whole memory through unit-stride loads
  task automatic load_all();
    for (int a = 0; a < 2048; a += 16) begin
      issue_queue.push_back(make_op(VLD, a, 1, 16, 1'b0));
    end
    wait_idle();
  endtask

  // RESET
  task automatic apply_reset(input int low_cycles);
    int  rise;
    bit  fill_up;
    bit  drain_up;
    @(posedge clk);
    #1;
    check_results = 1'b0;
    reset_request = 1'b0;
    wait_cycles(low_cycles + 2);
    #1;
    issue_queue.delete();
    beat_plan.delete();
    expect_result.delete();
    fill_queue.delete();
    drain_queue.delete();
    answer_queue.delete();
    outstanding = 0;
    for (int w = 0; w < 1024; w++) begin
      ref_known[w] = 1'b0;
    end
    check_results = 1'b1;
    reset_request = 1'b1;
    // An op and requests offered in the first cycle after the reset wait for the readies
    issue_queue.push_back(make_op(VLDS, 17, 8, 16, 1'b1));
    push_fill(5, 64'h0123_4567_89ab_cdef, 1'b1, 0);
    push_drain(6, 0);
    fill_up = 1'b0;
    drain_up = 1'b0;
    rise = 0;
    while (!(fill_up && drain_up) && rise < 10) begin
      @(posedge clk);
      rise++;
      fill_up = fill_up | fill_ready;
      drain_up = drain_up | drain_req_ready;
    end
    if (!(fill_up && drain_up)) begin
      fail("port readies did not rise after the reset");
    end
  endtask

  // TESTS
  task automatic test_reset();
    op_t op;
    begin_test("reset_ports");
    fill_all();
    // Loads, stores, fills and held drain answers in flight
    drain_policy = 1;
    for (int k = 0; k < 6; k++) begin
      push_drain(k * 7, 0);
    end
    for (int k = 0; k < 4; k++) begin
      issue_queue.push_back(make_op(VLDS, $urandom, $urandom, 16, 1'b0));
      issue_queue.push_back(make_op(VST, $urandom, 1, 16, 1'b1));
    end
    for (int k = 0; k < 6; k++) begin
      push_fill($urandom_range(1023, 0), {$urandom, $urandom}, 1'b1, 0);
    end
    wait_cycles(14);
    apply_reset(5);
    drain_policy = 0;
    // Memory filled again, then loads and drains
    fill_all();
    op = make_op(VLD, 9, 1, 16, 1'b0);
    issue_queue.push_back(op);
    push_drain(5, 0);
    push_drain(4, 0);
    wait_idle();
    // A reset of one cycle, and an op and requests in the first cycle after it
    apply_reset(1);
    push_drain(5, 0);
    wait_idle();
    fill_all();
    issue_queue.push_back(make_op(VLDX, 100, 0, 16, 1'b1));
    issue_queue.push_back(make_op(VST, 3, 1, 7, 1'b0));
    issue_queue.push_back(make_op(VLD, 3, 1, 16, 1'b0));
    wait_idle();
    end_test();
  endtask

  task automatic test_unit_loads();
    begin_test("unit_loads");
    for (int vl = 1; vl <= 16; vl++) begin
      for (int k = 0; k < 6; k++) begin
        issue_queue.push_back(make_op(VLD, (k < 4) ? (2040 + k + vl) : $urandom, 1, vl, k[0]));
      end
    end
    wait_idle();
    end_test();
  endtask

  task automatic test_back_to_back();
    int gap_bad;
    int kind;
    begin_test("back_to_back");
    // Full-length unit loads keep the result bus busy every cycle
    issue_log.delete();
    for (int k = 0; k < 12; k++) begin
      issue_queue.push_back(make_op(VLD, $urandom, 1, 16, 1'b0));
    end
    wait_idle();
    gap_bad = 0;
    for (int k = 1; k < issue_log.size(); k++) begin
      if (issue_log[k] - issue_log[k - 1] != 8) begin
        gap_bad++;
      end
    end
    if (gap_bad != 0) begin
      fail($sformatf("%0d full-length unit loads did not follow eight cycles apart", gap_bad));
    end
    // Short ops of every kind, issued at the first ready
    for (int k = 0; k < 300; k++) begin
      kind = $urandom_range(5, 0);
      case (kind)
        0: issue_queue.push_back(make_op(VLD, $urandom, 1, $urandom_range(4, 1), 1'($urandom)));
        1: issue_queue.push_back(make_op(VLDS, $urandom, $urandom, $urandom_range(4, 1), 1'($urandom)));
        2: issue_queue.push_back(with_indices(make_op(VLDX, $urandom, 0, $urandom_range(4, 1), 1'($urandom)), 16));
        3: issue_queue.push_back(make_op(VST, $urandom_range(40, 0), 1, $urandom_range(5, 1), 1'($urandom)));
        4: issue_queue.push_back(make_op(VSTS, $urandom_range(40, 0), $urandom_range(9, 0), $urandom_range(5, 1), 1'($urandom)));
        default: issue_queue.push_back(with_indices(make_op(VSTX, $urandom_range(40, 0), 0, $urandom_range(5, 1), 1'($urandom)), 24));
      endcase
    end
    wait_idle();
    load_all();
    end_test();
  endtask

  task automatic test_strided_loads();
    int strides [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 16, 511, 512, 513, 1023, 1024, 1025, 1535, 2044, 2045, 2046, 2047};
    begin_test("strided_loads");
    foreach (strides[s]) begin
      for (int k = 0; k < 4; k++) begin
        issue_queue.push_back(make_op(VLDS, (k < 2) ? k : $urandom, strides[s], (k == 3) ? $urandom_range(16, 1) : 16, k[0]));
      end
    end
    for (int k = 0; k < 200; k++) begin
      issue_queue.push_back(make_op(VLDS, $urandom, $urandom, $urandom_range(16, 1), 1'($urandom)));
    end
    wait_idle();
    end_test();
  endtask

  task automatic test_indexed_loads();
    op_t op;
    begin_test("indexed_loads");
    for (int k = 0; k < 150; k++) begin
      op = make_op(VLDX, $urandom, 0, $urandom_range(16, 1), 1'($urandom));
      case (k % 3)
        0: op = with_indices(op, 2048);
        1: op = with_indices(op, 4);
        default: op = with_indices(op, 1);
      endcase
      issue_queue.push_back(op);
    end
    wait_idle();
    end_test();
  endtask

  task automatic test_unit_stores();
    op_t op;
    begin_test("unit_stores");
    // Four elements at element address 1: partial end words and one whole word between them
    op = make_op(VST, 1, 1, 4, 1'b0);
    issue_queue.push_back(op);
    issue_queue.push_back(make_op(VLD, 0, 1, 8, 1'b0));
    for (int base = 0; base < 4; base++) begin
      for (int vl = 1; vl <= 16; vl++) begin
        issue_queue.push_back(make_op(VST, 64 * vl + base, 1, vl, 1'b0));
        issue_queue.push_back(make_op(VLD, 64 * vl + base - 1, 1, 16, 1'b0));
        issue_queue.push_back(make_op(VST, 1100 + 40 * vl + base, 1, vl, 1'b1));
        issue_queue.push_back(make_op(VLD, 1100 + 40 * vl + base, 1, vl, 1'b0));
      end
    end
    for (int k = 0; k < 120; k++) begin
      issue_queue.push_back(make_op(VST, $urandom, 1, $urandom_range(16, 1), 1'($urandom)));
    end
    wait_idle();
    load_all();
    drain_all();
    end_test();
  endtask

  task automatic test_strided_stores();
    int strides [$] = '{0, 1, 2, 3, 4, 5, 8, 12, 512, 1023, 1024, 1025, 1536, 2046, 2047};
    begin_test("strided_stores");
    foreach (strides[s]) begin
      for (int k = 0; k < 4; k++) begin
        issue_queue.push_back(make_op(VSTS, (k < 2) ? k : $urandom, strides[s], (k == 3) ? $urandom_range(16, 1) : 16, k[0]));
        issue_queue.push_back(make_op(VLDS, $urandom, strides[s], 16, 1'b0));
      end
    end
    for (int k = 0; k < 150; k++) begin
      issue_queue.push_back(make_op(VSTS, $urandom, $urandom, $urandom_range(16, 1), 1'($urandom)));
      if (k % 4 == 0) begin
        issue_queue.push_back(make_op(VLD, $urandom, 1, 16, 1'b0));
      end
    end
    wait_idle();
    load_all();
    end_test();
  endtask

  task automatic test_indexed_stores();
    op_t op;
    begin_test("indexed_stores");
    for (int k = 0; k < 200; k++) begin
      op = make_op(VSTX, $urandom, 0, $urandom_range(16, 1), 1'($urandom));
      case (k % 4)
        0: op = with_indices(op, 2048);
        1: op = with_indices(op, 8);
        2: op = with_indices(op, 2);
        default: op = with_indices(op, 1);
      endcase
      issue_queue.push_back(op);
      if (k % 3 == 0) begin
        issue_queue.push_back(with_indices(make_op(VLDX, int'(op.base), 0, 16, 1'b0), 8));
      end
    end
    wait_idle();
    load_all();
    end_test();
  endtask

  // A store and a fill or drain on the same word, at every offset around the store. The
  // fourth case fills another word of the same bank while read-modify-writes chain.
  task automatic test_races();
    op_t         op;
    int          word;
    int          other;
    int          kind;
    int          t0;
    int          offset;
    logic [63:0] old_word;
    logic [63:0] fill_word;
    int          words [$];
    begin_test("store_fill_drain_races");
    fill_all();
    for (int k = 0; k < 800; k++) begin
      kind = k % 4;
      if (kind == 3) begin
        case ((k / 4) % 3)
          0: op = with_indices(make_op(VSTX, $urandom, 0, 16, 1'($urandom)), 2);
          1: op = make_op(VSTS, 2 * $urandom_range(1000, 0) + 1, 1, 16, 1'($urandom));
          default: op = make_op(VSTS, $urandom, 0, 16, 1'($urandom));
        endcase
      end else begin
        case (k % 5)
          0: op = make_op(VST, 1 + 64 * $urandom_range(20, 0), 1, 4, 1'b0);
          1: op = make_op(VST, $urandom, 1, $urandom_range(16, 1), 1'b1);
          2: op = make_op(VSTS, $urandom, $urandom_range(12, 0), $urandom_range(16, 1), 1'($urandom));
          3: op = with_indices(make_op(VSTX, $urandom, 0, $urandom_range(16, 1), 1'($urandom)), 6);
          default: op = make_op(VSTS, $urandom, 1024, 16, 1'b0);
        endcase
      end
      words.delete();
      for (int e = 0; e < int'(op.vl); e++) begin
        if (op.en[e]) begin
          words.push_back(int'(elem_addr(op, e)) / 2);
        end
      end
      if (words.size() == 0) begin
        continue;
      end
      word = words[$urandom_range(words.size() - 1, 0)];
      old_word = ref_mem[word];
      fill_word = {$urandom, $urandom};
      offset = $urandom_range(22, 0) - 4;
      t0 = cyc + 1;
      issue_queue.push_back(op);
      if (kind == 3) begin
        other = word;
        while (store_touches(op, other)) begin
          other = (other + 4 * $urandom_range(255, 1)) % 1024;
        end
        push_fill(other, fill_word, 1'b1, t0 + offset);
        race_states(op, word, old_word, fill_word, 1'b0, 1'b0);
        push_drain_race(word, t0 + offset + $urandom_range(3, 0) - 1, 1'b0);
        wait_idle();
        push_drain(word, 0);
        push_drain(other, 0);
        wait_idle();
        continue;
      end
      if (kind != 2) begin
        push_fill(word, fill_word, 1'b0, t0 + offset);
      end
      if (kind != 0) begin
        race_states(op, word, old_word, fill_word, kind != 2, 1'b0);
        push_drain_race(word, t0 + offset + $urandom_range(3, 0) - 1, 1'b0);
      end
      wait_idle();
      // The final word comes from one order of the element writes and the fill
      race_states(op, word, old_word, fill_word, kind != 2, 1'b1);
      push_drain_race(word, 0, 1'b1);
      wait_idle();
    end
    load_all();
    end_test();
  endtask

  // Loads that hold banks 0 and 2 every cycle starve a fill or drain to bank 0
  task automatic starve(input int limit, input int ops, input bit use_fill, input bit use_drain, output int holds, output int first_hold, output int request_cycle);
    int fill_index;
    holds = 0;
    first_hold = -1;
    fill_limit = 8'(limit);
    issue_log.delete();
    fill_log.delete();
    for (int k = 0; k < ops; k++) begin
      issue_queue.push_back(make_op(VLDS, 8 * $urandom_range(60, 0), 4, 16, 1'b0));
    end
    wait_cycles(20);
    request_cycle = cyc + 1;
    fill_index = fill_log.size();
    if (use_fill) begin
      push_fill(512 + 4 * $urandom_range(100, 0), {$urandom, $urandom}, 1'b1, 0);
    end
    if (use_drain) begin
      push_drain(768 + 4 * $urandom_range(60, 0), 0);
    end
    wait_idle();
    if (use_fill && fill_log.size() > fill_index) begin
      request_cycle = fill_log[fill_index] + 1;
    end
    for (int k = 1; k < issue_log.size(); k++) begin
      if (issue_log[k] - issue_log[k - 1] == 9) begin
        holds++;
        if (first_hold < 0) begin
          first_hold = issue_log[k] - 1;
        end
      end else if (issue_log[k] - issue_log[k - 1] != 8) begin
        fail($sformatf("issue gap of %0d cycles in a stream of strided loads", issue_log[k] - issue_log[k - 1]));
      end
    end
  endtask

  task automatic test_fill_limit();
    int holds;
    int first_hold;
    int request;
    int limits [$] = '{0, 1, 16, 40};
    begin_test("fill_limit_hold");
    fill_all();
    foreach (limits[k]) begin
      starve(limits[k], 14, 1'b1, 1'b0, holds, first_hold, request);
      if (holds != 1) begin
        fail($sformatf("fill limit %0d: %0d held issue slots, expected one", limits[k], holds));
      end else if (first_hold < request + limits[k] || first_hold > request + limits[k] + 12) begin
        fail($sformatf("fill limit %0d: slot held %0d cycles after the request", limits[k], first_hold - request));
      end
      starve(limits[k], 14, 1'b0, 1'b1, holds, first_hold, request);
      if (holds != 1) begin
        fail($sformatf("drain limit %0d: %0d held issue slots, expected one", limits[k], holds));
      end else if (first_hold < request + limits[k] || first_hold > request + limits[k] + 12) begin
        fail($sformatf("drain limit %0d: slot held %0d cycles after the request", limits[k], first_hold - request));
      end
      starve(limits[k], 14, 1'b1, 1'b1, holds, first_hold, request);
      if (holds < 1 || holds > 2) begin
        fail($sformatf("fill and drain limit %0d: %0d held issue slots", limits[k], holds));
      end
    end
    // A limit longer than the stream holds nothing back
    starve(255, 20, 1'b1, 1'b1, holds, first_hold, request);
    if (holds != 0) begin
      fail($sformatf("limit 255: %0d held issue slots in a stream of 160 cycles", holds));
    end
    fill_limit = 8'h10;
    load_all();
    end_test();
  endtask

  task automatic test_drain_order();
    int accepted;
    begin_test("drain_order");
    fill_all();
    // Answers held by drain_ready: four requests outstanding at most
    drain_policy = 1;
    for (int k = 0; k < 7; k++) begin
      push_drain(3 * k + 1, 0);
    end
    wait_cycles(30);
    accepted = 7 - drain_queue.size();
    if (accepted != 4) begin
      fail($sformatf("%0d drain requests accepted with drain_ready low, expected four", accepted));
    end
    drain_policy = 0;
    wait_idle();
    // Random drain_ready with loads and stores in other words
    drain_policy = 2;
    for (int k = 0; k < 300; k++) begin
      push_drain(1012 + $urandom_range(11, 0), 0);
      if (k % 10 == 0) begin
        push_fill(1000 + $urandom_range(11, 0), {$urandom, $urandom}, 1'b1, 0);
      end
      if (k % 8 == 0) begin
        issue_queue.push_back(make_op(VST, $urandom_range(1900, 0), 1, 16, 1'($urandom)));
        issue_queue.push_back(make_op(VLDS, $urandom_range(900, 0), $urandom_range(60, 0), 16, 1'b0));
      end
    end
    wait_idle();
    drain_policy = 0;
    // Fill and drain of one word in one cycle: the drain sees the filled word
    for (int k = 0; k < 20; k++) begin
      push_fill(200 + k, {$urandom, $urandom}, 1'b1, cyc + 4);
      push_drain(200 + k, cyc + 4);
      wait_idle();
    end
    end_test();
  endtask

  // Every op kind with background fill and drain traffic in words 1000 to 1023
  task automatic test_random_mix();
    op_t op;
    int  vl;
    int  base;
    int  kind;
    begin_test("random_mix");
    fill_all();
    drain_policy = 2;
    for (int k = 0; k < 1500; k++) begin
      vl = $urandom_range(16, 1);
      base = $urandom_range(1900, 0);
      kind = $urandom_range(5, 0);
      case (kind)
        0: op = make_op(VLD, base, 1, vl, 1'($urandom));
        1: op = make_op(VLDS, base, $urandom_range((1999 - base) / 16, 0), vl, 1'($urandom));
        2: op = with_indices(make_op(VLDX, base, 0, vl, 1'($urandom)), 2000 - base);
        3: op = make_op(VST, base, 1, vl, 1'($urandom));
        4: op = make_op(VSTS, base, $urandom_range((1999 - base) / 16, 0), vl, 1'($urandom));
        default: op = with_indices(make_op(VSTX, base, 0, vl, 1'($urandom)), 2000 - base);
      endcase
      issue_queue.push_back(op);
      if ($urandom_range(2, 0) == 0) begin
        push_fill(1000 + $urandom_range(11, 0), {$urandom, $urandom}, 1'b1, 0);
      end
      if ($urandom_range(2, 0) == 0) begin
        push_drain(1012 + $urandom_range(11, 0), 0);
      end
      if (k % 100 == 99) begin
        wait_idle();
      end
    end
    wait_idle();
    drain_policy = 0;
    load_all();
    drain_all();
    end_test();
  endtask

  // SEQUENCE
  initial begin : sequence_run
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int w = 0; w < 1024; w++) begin
      ref_mem[w] = '0;
      ref_known[w] = 1'b0;
    end
    wait_cycles(5);
    #1;
    reset_request = 1'b1;
    wait_cycles(6);
    fill_all();
    test_unit_loads();
    test_back_to_back();
    test_strided_loads();
    test_indexed_loads();
    test_unit_stores();
    test_strided_stores();
    test_indexed_stores();
    test_races();
    test_fill_limit();
    test_drain_order();
    test_random_mix();
    test_reset();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed == 0 && errors == 0 && tests_passed == 12) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
