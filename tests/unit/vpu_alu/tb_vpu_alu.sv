// Unit testbench for the ALU and permute pipe.
`timescale 1ps/1ps

module tb_vpu_alu;

  localparam int VADD   = 'h10;
  localparam int VSUB   = 'h11;
  localparam int VCONJ  = 'h12;
  localparam int VSPLAT = 'h13;
  localparam int VSHR   = 'h14;
  localparam int VCMPLT = 'h15;
  localparam int VCMPEQ = 'h16;
  localparam int VPERM  = 'h17;

  logic clk = 1'b0;
  always #625 clk = !clk;

  logic rst_n = 1'b0;

  // DUT
  logic        start_valid = 1'b0;
  logic [1:0]  start_thread;
  logic [5:0]  start_opcode;
  logic [2:0]  start_vd;
  logic [4:0]  start_vl;
  logic [15:0] start_elem_en;
  logic [63:0] start_scalar;
  logic        beat_valid = 1'b0;
  logic [1:0]  beat_thread;
  logic [5:0]  beat_opcode;
  logic        beat_first;
  logic        beat_last;
  logic [2:0]  beat_index;
  logic [1:0]  beat_elem_en;
  logic [7:0]  beat_wtag;
  logic [63:0] beat_a;
  logic [63:0] beat_b;
  logic        res_valid;
  logic [7:0]  res_wtag;
  logic [1:0]  res_we;
  logic [63:0] res_data;
  logic        mask_valid;
  logic [1:0]  mask_thread;
  logic        mask_sel;
  logic [15:0] mask_value;
  logic        busy_beat;
  logic        busy;

  vpu_alu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start_valid   (start_valid),
    .start_thread  (start_thread),
    .start_opcode  (start_opcode),
    .start_vd      (start_vd),
    .start_vl      (start_vl),
    .start_elem_en (start_elem_en),
    .start_scalar  (start_scalar),
    .beat_valid    (beat_valid),
    .beat_thread   (beat_thread),
    .beat_opcode   (beat_opcode),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_index    (beat_index),
    .beat_elem_en  (beat_elem_en),
    .beat_wtag     (beat_wtag),
    .beat_a        (beat_a),
    .beat_b        (beat_b),
    .res_valid     (res_valid),
    .res_wtag      (res_wtag),
    .res_we        (res_we),
    .res_data      (res_data),
    .mask_valid    (mask_valid),
    .mask_thread   (mask_thread),
    .mask_sel      (mask_sel),
    .mask_value    (mask_value),
    .busy_beat     (busy_beat),
    .busy          (busy)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // REFERENCE ARITHMETIC
  function automatic int part(input logic [31:0] element, input int high);
    logic signed [15:0] value;
    value = (high != 0) ? element[31:16] : element[15:0];
    return int'(value);
  endfunction

  function automatic int sat16(input int x);
    if (x > 32767) begin
      saturated++;
      return 32767;
    end
    if (x < -32768) begin
      saturated++;
      return -32768;
    end
    return x;
  endfunction

  function automatic int rnd(input int x, input int k);
    if (k == 0) begin
      return x;
    end
    return (x + (1 << (k - 1))) >>> k;
  endfunction

  function automatic logic [31:0] pack(input int re, input int im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic logic [31:0] element_of(input logic [511:0] vector, input int e);
    return vector[32*e +: 32];
  endfunction

  // OPS
  typedef struct {
    int           opcode;
    int           thread;
    int           vd;
    int           vl;
    logic [15:0]  enable;
    logic [63:0]  scalar;
    logic [511:0] vs1;
    logic [511:0] vs2;
    int           rate;
    int           delay;
    int           issue;
  } op_t;

  op_t ops [$];

  function automatic int beats_of(input op_t op);
    return (op.vl + 1) / 2;
  endfunction

  function automatic logic [31:0] expected_element(input op_t op, input int e);
    logic [31:0] a;
    logic [31:0] b;
    int          index;
    a = element_of(op.vs1, e);
    b = element_of(op.vs2, e);
    case (op.opcode)
      VADD: return pack(sat16(part(a, 0) + part(b, 0)), sat16(part(a, 1) + part(b, 1)));
      VSUB: return pack(sat16(part(a, 0) - part(b, 0)), sat16(part(a, 1) - part(b, 1)));
      VCONJ: return pack(part(a, 0), sat16(-part(a, 1)));
      VSPLAT: return op.scalar[31:0];
      VSHR: return pack(rnd(part(a, 0), int'(op.scalar[3:0])), rnd(part(a, 1), int'(op.scalar[3:0])));
      VPERM: begin
        index = int'(op.scalar[4*e +: 4]);
        if (index >= op.vl) begin
          zero_reads++;
          return 32'd0;
        end
        return element_of(op.vs1, index);
      end
      default: return 32'hX;
    endcase
  endfunction

  function automatic bit expected_condition(input op_t op, input int e);
    logic [31:0] a;
    logic [31:0] b;
    a = element_of(op.vs1, e);
    b = element_of(op.vs2, e);
    if (op.opcode == VCMPLT) begin
      return part(a, 0) < part(b, 0);
    end
    return a == b;
  endfunction

  // SCHEDULE
  // Everything is keyed by cycle: a start record in I+1, beats in S0, and the outputs that
  // must appear in each cycle.
  int          cycle = 0;
  int          start_at [int];
  int          beat_op [int];
  int          beat_number [int];
  logic [73:0] result_at [int];           // {wtag, we, data}
  logic [18:0] mask_at [int];             // {thread, sel, value}
  bit          busy_at [int];
  int          saturated = 0;
  int          zero_reads = 0;
  int          back_to_back = 0;
  int          half_rate = 0;
  int          opcode_count [int];
  int          last_cycle = 0;

  function automatic logic [7:0] write_tag(input op_t op, input int b);
    return {2'((op.vd + op.thread) % 4), 2'(op.thread), 1'(op.vd >> 2), 3'(b)};
  endfunction

  task automatic schedule(input op_t op);
    int n;
    int index;
    int beat_cycle;
    int out_cycle;
    int last_out;
    logic [31:0] even;
    logic [31:0] odd;
    logic [15:0] mask;

    n = beats_of(op);
    index = ops.size();
    ops.push_back(op);
    opcode_count[op.opcode] = opcode_count.exists(op.opcode) ? opcode_count[op.opcode] + 1 : 1;
    if (op.rate == 2) begin
      half_rate++;
    end

    if (start_at.exists(op.issue + 1)) begin
      $display("bench error: two start records in cycle %0d", op.issue + 1);
      failed++;
    end
    start_at[op.issue + 1] = index;

    mask = 16'd0;
    for (int b = 0; b < n; b++) begin
      beat_cycle = op.issue + 4 + op.delay + op.rate * b;
      if (beat_op.exists(beat_cycle)) begin
        $display("bench error: two beats in cycle %0d", beat_cycle);
        failed++;
      end
      beat_op[beat_cycle] = index;
      beat_number[beat_cycle] = b;
      if (op.opcode == VPERM) begin
        out_cycle = op.issue + 13 + b;
      end else begin
        out_cycle = beat_cycle + 1;
      end
      if (op.opcode == VCMPLT || op.opcode == VCMPEQ) begin
        for (int e = 2 * b; e < 2 * b + 2; e++) begin
          mask[e] = op.enable[e] && expected_condition(op, e);
        end
      end else begin
        even = expected_element(op, 2 * b);
        odd = expected_element(op, 2 * b + 1);
        if (result_at.exists(out_cycle)) begin
          $display("bench error: two results in cycle %0d", out_cycle);
          failed++;
        end
        result_at[out_cycle] = {write_tag(op, b), op.enable[2*b +: 2], odd, even};
      end
    end

    if (op.opcode == VPERM) begin
      last_out = op.issue + 12 + n;
    end else begin
      last_out = op.issue + 5 + op.delay + op.rate * (n - 1);
    end
    if (op.opcode == VCMPLT || op.opcode == VCMPEQ) begin
      mask_at[last_out] = {2'(op.thread), 1'(op.vd), mask};
    end
    for (int c = op.issue + 2; c <= last_out; c++) begin
      busy_at[c] = 1'b1;
    end
    if (last_out > last_cycle) begin
      last_cycle = last_out;
    end
  endtask

  // OP GENERATION
  int next_issue = 20;

  function automatic logic [31:0] random_element(input int edge_share);
    logic [15:0] limits [9] = '{16'h0000, 16'h0001, 16'hFFFF, 16'h7FFF, 16'h8000, 16'h7FFE,
                                16'h8001, 16'h4000, 16'hC000};
    logic [15:0] re;
    logic [15:0] im;
    re = ($urandom_range(99) < edge_share) ? limits[$urandom_range(8)] : 16'($urandom);
    im = ($urandom_range(99) < edge_share) ? limits[$urandom_range(8)] : 16'($urandom);
    return {im, re};
  endfunction

  task automatic add_op(input int opcode, input int vl, input int gap, input int edge_share,
                        input int shift = -1);
    op_t op;
    bit  mask_en;
    op.opcode = opcode;
    op.thread = $urandom_range(3);
    op.vd = $urandom_range(7);
    op.vl = vl;
    mask_en = 1'($urandom_range(1));
    op.enable = 16'd0;
    for (int e = 0; e < 16; e++) begin
      op.enable[e] = e < vl && (!mask_en || $urandom_range(3) != 0);
    end
    op.scalar = {$urandom, $urandom};
    for (int e = 0; e < 16; e++) begin
      op.vs1[32*e +: 32] = random_element(edge_share);
      op.vs2[32*e +: 32] = ($urandom_range(3) == 0) ? op.vs1[32*e +: 32] : random_element(edge_share);
    end
    if (opcode == VSPLAT) begin
      op.scalar[31:0] = random_element(edge_share);
    end
    if (shift >= 0) begin
      op.scalar[3:0] = 4'(shift);
    end
    op.rate = 1;
    op.delay = 0;
    if ((opcode == VADD || opcode == VSUB || opcode == VCMPLT || opcode == VCMPEQ) && $urandom_range(2) == 0) begin
      op.rate = 2;
      op.delay = 1;
    end
    op.issue = next_issue + gap;
    if (gap == 0 && op.issue > 20) begin
      back_to_back++;
    end
    schedule(op);
    if (opcode == VPERM) begin
      next_issue = op.issue + 8 + beats_of(op);
    end else begin
      next_issue = op.issue + op.rate * beats_of(op);
    end
  endtask

  function automatic int random_gap();
    return ($urandom_range(1) == 0) ? 0 : $urandom_range(1, 12);
  endfunction

  // DRIVE AND COMPARE
  // Inputs for cycle c are driven at the falling edge inside c and outputs for cycle c are
  // compared there too.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  bit beat_before = 1'b0;

  always @(negedge clk) begin
    op_t op;
    int  b;
    int  n;

    if (rst_n) begin
      check(busy_beat == beat_before, "busy_beat follows a beat into S0");
      check(busy == busy_at.exists(cycle), "busy covers the start record to the last output");
      check(res_valid == result_at.exists(cycle), "a result is on the bus exactly in its write slot");
      if (res_valid && result_at.exists(cycle)) begin
        check(res_wtag == result_at[cycle][73:66], "result write tag");
        check(res_we == result_at[cycle][65:64], "result element write enables");
        for (int lane = 0; lane < 2; lane++) begin
          if (res_we[lane]) begin
            check(res_data[32*lane +: 32] == result_at[cycle][32*lane +: 32], "result element");
            if (res_data[32*lane +: 32] != result_at[cycle][32*lane +: 32] && failed < 20) begin
              $display("  lane %0d got %h expected %h", lane, res_data[32*lane +: 32], result_at[cycle][32*lane +: 32]);
            end
          end
        end
      end
      check(mask_valid == mask_at.exists(cycle), "a mask is written exactly after the last compare beat");
      if (mask_valid && mask_at.exists(cycle)) begin
        check({mask_thread, mask_sel, mask_value} == mask_at[cycle], "mask thread, register and value");
      end
    end

    // start record, with noise on the fields while start_valid is low
    start_valid = 1'b0;
    start_thread = 2'($urandom);
    start_opcode = 6'($urandom);
    start_vd = 3'($urandom);
    start_vl = 5'($urandom);
    start_elem_en = 16'($urandom);
    start_scalar = {$urandom, $urandom};
    if (start_at.exists(cycle)) begin
      op = ops[start_at[cycle]];
      start_valid = 1'b1;
      start_thread = 2'(op.thread);
      start_opcode = 6'(op.opcode);
      start_vd = 3'(op.vd);
      start_vl = 5'(op.vl);
      start_elem_en = op.enable;
      start_scalar = op.scalar;
    end

    // beat in S0
    beat_valid = 1'b0;
    beat_thread = 2'($urandom);
    beat_opcode = 6'($urandom);
    beat_first = 1'($urandom);
    beat_last = 1'($urandom);
    beat_index = 3'($urandom);
    beat_elem_en = 2'($urandom);
    beat_wtag = 8'($urandom);
    beat_a = {$urandom, $urandom};
    beat_b = {$urandom, $urandom};
    if (beat_op.exists(cycle)) begin
      op = ops[beat_op[cycle]];
      b = beat_number[cycle];
      n = beats_of(op);
      beat_valid = 1'b1;
      beat_thread = 2'(op.thread);
      beat_opcode = 6'(op.opcode);
      beat_first = b == 0;
      beat_last = b == n - 1;
      beat_index = 3'(b);
      beat_elem_en = op.enable[2*b +: 2];
      beat_wtag = write_tag(op, b);
      beat_a = op.vs1[64*b +: 64];
      if (op.opcode == VSPLAT || op.opcode == VSHR) begin
        beat_b = {op.scalar[31:0], op.scalar[31:0]};
      end else if (op.opcode != VCONJ && op.opcode != VPERM) begin
        beat_b = op.vs2[64*b +: 64];
      end
    end
    beat_before = beat_valid;
  end

  // SEQUENCE
  initial begin
    static int opcodes [8] = '{VADD, VSUB, VCONJ, VSPLAT, VSHR, VCMPLT, VCMPEQ, VPERM};

    // every op at every vector length, half of the elements at their limits
    for (int vl = 1; vl <= 16; vl++) begin
      foreach (opcodes[i]) begin
        add_op(opcodes[i], vl, random_gap(), 50);
      end
    end

    // every shift count at the limits
    for (int k = 0; k < 16; k++) begin
      add_op(VSHR, 16, 0, 80, k);
    end

    // back-to-back single-beat ops, which keep three start records in flight
    for (int i = 0; i < 40; i++) begin
      add_op(opcodes[$urandom_range(6)], $urandom_range(1, 2), 0, 30);
    end

    // permutes back to back and between element ops
    for (int i = 0; i < 60; i++) begin
      add_op(VPERM, $urandom_range(1, 16), 0, 0);
      add_op(opcodes[$urandom_range(7)], $urandom_range(1, 16), 0, 20);
    end

    // random mix
    for (int i = 0; i < 4000; i++) begin
      add_op(opcodes[$urandom_range(7)], $urandom_range(1, 16), random_gap(), 25);
    end

    repeat (6) @(posedge clk);
    #1;
    check(!res_valid && !mask_valid && !busy, "outputs are idle in reset");
    rst_n = 1'b1;

    wait (cycle > last_cycle + 10);
    @(negedge clk);

    foreach (opcodes[i]) begin
      check(opcode_count.exists(opcodes[i]), "every opcode was run");
    end
    check(saturated > 100, "results saturated at the limits");
    check(zero_reads > 100, "permutes read elements beyond VL as 0");
    check(back_to_back > 100, "ops issued back to back");
    check(half_rate > 100, "ops ran at half rate");
    $display("%0d ops, %0d back to back, %0d at half rate, %0d saturated parts, %0d zero reads",
             ops.size(), back_to_back, half_rate, saturated, zero_reads);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
