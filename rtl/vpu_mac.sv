// Complex multiply-accumulate pipe with per-thread 40-bit accumulators and read-out.
module vpu_mac #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT IN (S0)
  input  logic        beat_valid,
  input  logic [1:0]  beat_thread,
  input  logic [5:0]  beat_opcode,
  input  logic        beat_first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        beat_last,
  input  logic [2:0]  beat_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  beat_elem_en,
  input  logic [7:0]  beat_wtag,
  input  logic [63:0] beat_a,
  input  logic [63:0] beat_b,

  // READ-OUT IN (R0, I+4)
  input  logic        rd_valid,
  input  logic [1:0]  rd_thread,
  input  logic [5:0]  rd_opcode,
  input  logic [7:0]  rd_wtag,

  // RESULT BUS
  output logic        res_valid,
  output logic [7:0]  res_wtag,
  output logic [1:0]  res_we,
  output logic [63:0] res_data,

  // RETURN
  output logic        ret_valid,
  output logic [1:0]  ret_thread,
  output logic [63:0] ret_data,

  output logic        busy_beat
);

  localparam logic [5:0] OP_VMUL    = 6'h20;
  localparam logic [5:0] OP_VMULC   = 6'h21;
  localparam logic [5:0] OP_VMACC   = 6'h23;
  localparam logic [5:0] OP_VMACZ   = 6'h24;
  localparam logic [5:0] OP_VMACCZ  = 6'h25;
  localparam logic [5:0] OP_ACCRETS = 6'h29;
  localparam logic [5:0] OP_ACCWR   = 6'h2A;
  localparam logic [5:0] OP_ACCWRS  = 6'h2B;

  localparam bit TWO_LANES = MAC_LANES == 2;

  // Adding 2^14 in 41 bits and shifting right by 15 leaves value[39:15] plus bit 14, kept
  // one bit wider so that the largest positive value saturates. Bits 13 to 0 play no part.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [15:0] round_saturate(input logic [39:0] value);
    logic [25:0] rounded;
    rounded = {value[39], value[39:15]} + 26'(value[14]);
    if (rounded[25:15] == '0 || rounded[25:15] == '1) begin
      return rounded[15:0];
    end
    return rounded[25] ? 16'h8000 : 16'h7FFF;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // S0 OPERANDS
  logic                       odd_phase;
  logic [MAC_LANES-1:0][31:0] s0_a;
  logic [MAC_LANES-1:0][31:0] s0_b;
  logic                       s0_active;
  logic                       s0_conj;

  // With one lane the beat stays two cycles in S0 and the lane takes the even element,
  // then the odd one. The beat is held by the operand register, and beat_valid in the
  // second cycle is ignored.
  if (TWO_LANES) begin : g_two_lanes
    assign odd_phase = 1'b0;
    assign s0_a = beat_a;
    assign s0_b = beat_b;
  end else begin : g_one_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        odd_phase <= 1'b0;
      end else begin
        odd_phase <= beat_valid && !odd_phase;
      end
    end
    assign s0_a = odd_phase ? beat_a[63:32] : beat_a[31:0];
    assign s0_b = odd_phase ? beat_b[63:32] : beat_b[31:0];
  end

  assign s0_active = beat_valid || odd_phase;
  assign s0_conj = beat_opcode == OP_VMULC || beat_opcode == OP_VMACC || beat_opcode == OP_VMACCZ;
  assign busy_beat = s0_active;

  // S1 CONTROL
  logic       s1_clk;
  logic       s1_valid;
  logic [1:0] s1_thread;
  logic       s1_mul;
  logic       s1_clear;
  logic       s1_odd;
  logic [1:0] s1_elem_en;
  logic [7:0] s1_wtag;

  vpu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_active),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_active;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_thread <= beat_thread;
    s1_mul <= beat_opcode == OP_VMUL || beat_opcode == OP_VMULC;
    s1_clear <= beat_first && (beat_opcode == OP_VMACZ || beat_opcode == OP_VMACCZ);
    s1_odd <= odd_phase;
    s1_elem_en <= beat_elem_en;
    s1_wtag <= beat_wtag;
  end

  // S2 CONTROL
  logic                 s2_clk;
  logic                 s2_mul_valid;
  logic                 s2_write_even;
  logic                 s2_write_odd;
  logic                 s1_even_slot;
  logic                 s1_odd_slot;
  logic [MAC_LANES-1:0] s1_lane_en;
  logic [1:0]           s2_thread;
  logic                 s2_odd;
  logic [1:0]           s2_elem_en;
  logic [7:0]           s2_wtag;
  logic [3:0]           s2_select_even;  // one-hot thread, zero on a clear
  logic [3:0]           s2_select_odd;

  assign s1_even_slot = TWO_LANES || !s1_odd;
  assign s1_odd_slot = TWO_LANES || s1_odd;

  if (TWO_LANES) begin : g_two_lane_enables
    assign s1_lane_en = s1_elem_en;
  end else begin : g_one_lane_enables
    assign s1_lane_en = s1_odd ? s1_elem_en[1] : s1_elem_en[0];
  end

  vpu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // A clear opens the gate even when both elements are disabled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_mul_valid <= 1'b0;
      s2_write_even <= 1'b0;
      s2_write_odd <= 1'b0;
    end else begin
      s2_mul_valid <= s1_valid && s1_mul;
      s2_write_even <= s1_valid && !s1_mul && s1_even_slot && (s1_elem_en[0] || s1_clear);
      s2_write_odd <= s1_valid && !s1_mul && s1_odd_slot && (s1_elem_en[1] || s1_clear);
    end
  end

  // The clear is folded into the thread select, so the loop sees no extra gate.
  always_ff @(posedge s2_clk) begin
    s2_thread <= s1_thread;
    s2_odd <= s1_odd;
    s2_elem_en <= s1_elem_en;
    s2_wtag <= s1_wtag;
    for (int t = 0; t < 4; t++) begin
      s2_select_even[t] <= s1_thread == 2'(t) && !s1_clear && s1_even_slot;
      s2_select_odd[t] <= s1_thread == 2'(t) && !s1_clear && s1_odd_slot;
    end
  end

  // Radix-4 Booth rows of one 16 x 16 signed product, negated when asked. Rows 0 to 7 are
  // the partial products with their sign extension folded into an inverted sign bit. Row 8
  // holds the +1 of every negated row and the constant that completes the sign extension.
  function automatic logic [8:0][32:0] booth_rows(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier,
    input logic        negate
  );
    logic [8:0][32:0] rows;
    logic [16:0]      recode;
    logic [16:0]      single;
    logic [16:0]      double;
    logic [16:0]      magnitude;
    logic [2:0]       digit;
    logic             one;
    logic             two;
    logic             negative;

    recode = {multiplier, 1'b0};
    single = {multiplicand[15], multiplicand};
    double = {multiplicand, 1'b0};
    rows = '0;
    rows[8] = 33'h155560000;  // -(sum of 2^(17+2j)) modulo 2^33
    for (int j = 0; j < 8; j++) begin
      digit = recode[2*j +: 3];
      one = digit[1] ^ digit[0];
      two = digit == 3'b011 || digit == 3'b100;
      negative = digit[2] ^ negate;
      magnitude = ({17{one}} & single) | ({17{two}} & double);
      rows[j][2*j +: 18] = {~(magnitude[16] ^ negative), magnitude ^ {17{negative}}};
      rows[8][2*j] = negative;
    end
    return rows;
  endfunction

  // Three rows into two, modulo 2^33.
  function automatic logic [1:0][32:0] carry_save(
    input logic [32:0] first,
    input logic [32:0] second,
    input logic [32:0] third
  );
    logic [31:0] carry;

    carry = (first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]);
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  // Reduces 18 rows to a sum and a carry row through six carry-save levels.
  function automatic logic [1:0][32:0] reduce_rows(input logic [17:0][32:0] rows);
    logic [11:0][32:0] level1;
    logic [7:0][32:0]  level2;
    logic [5:0][32:0]  level3;
    logic [3:0][32:0]  level4;
    logic [2:0][32:0]  level5;

    for (int g = 0; g < 6; g++) begin
      level1[2*g +: 2] = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2*g +: 2] = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level3[1:0] = carry_save(level2[0], level2[1], level2[2]);
    level3[3:2] = carry_save(level2[3], level2[4], level2[5]);
    level3[5:4] = level2[7:6];
    level4[1:0] = carry_save(level3[0], level3[1], level3[2]);
    level4[3:2] = carry_save(level3[3], level3[4], level3[5]);
    level5[1:0] = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  // LANES
  logic [32:0] s2_product_re [MAC_LANES];
  logic [32:0] s2_product_im [MAC_LANES];

  for (genvar l = 0; l < MAC_LANES; l++) begin : g_lane
    logic [15:0]       a_re;
    logic [15:0]       a_im;
    logic [15:0]       b_re;
    logic [15:0]       b_im;
    logic [17:0][32:0] rows_re;
    logic [17:0][32:0] rows_im;
    logic [1:0][32:0]  s1_re;  // carry-save sum and carry
    logic [1:0][32:0]  s1_im;
    logic [32:0]       product_re;
    logic [32:0]       product_im;
    logic [32:0]       s2_re;
    logic [32:0]       s2_im;

    assign a_re = s0_a[l][15:0];
    assign a_im = s0_a[l][31:16];
    assign b_re = s0_b[l][15:0];
    assign b_im = s0_b[l][31:16];

    // S0 partial products, the conjugate moves the negation from re to im
    assign rows_re = {booth_rows(a_im, b_im, !s0_conj), booth_rows(a_re, b_re, 1'b0)};
    assign rows_im = {booth_rows(a_re, b_im, s0_conj), booth_rows(a_im, b_re, 1'b0)};

    always_ff @(posedge s1_clk) begin
      s1_re <= reduce_rows(rows_re);
      s1_im <= reduce_rows(rows_im);
    end

    // S1 carry-propagate add
    assign product_re = s1_re[0] + s1_re[1];
    assign product_im = s1_im[0] + s1_im[1];

    // A disabled element adds nothing
    always_ff @(posedge s2_clk) begin
      s2_re <= s1_lane_en[l] ? product_re : '0;
      s2_im <= s1_lane_en[l] ? product_im : '0;
    end

    assign s2_product_re[l] = s2_re;
    assign s2_product_im[l] = s2_im;
  end

  // S2 ACCUMULATE
  logic [39:0] acc_even_re_q [4];
  logic [39:0] acc_even_im_q [4];
  logic [39:0] acc_odd_re_q [4];
  logic [39:0] acc_odd_im_q [4];
  logic [39:0] base_even_re;
  logic [39:0] base_even_im;
  logic [39:0] base_odd_re;
  logic [39:0] base_odd_im;
  logic [39:0] sum_even_re;
  logic [39:0] sum_even_im;
  logic [39:0] sum_odd_re;
  logic [39:0] sum_odd_im;

  always_comb begin
    base_even_re = '0;
    base_even_im = '0;
    base_odd_re = '0;
    base_odd_im = '0;
    for (int t = 0; t < 4; t++) begin
      base_even_re = base_even_re | ({40{s2_select_even[t]}} & acc_even_re_q[t]);
      base_even_im = base_even_im | ({40{s2_select_even[t]}} & acc_even_im_q[t]);
      base_odd_re = base_odd_re | ({40{s2_select_odd[t]}} & acc_odd_re_q[t]);
      base_odd_im = base_odd_im | ({40{s2_select_odd[t]}} & acc_odd_im_q[t]);
    end
  end

  if (TWO_LANES) begin : g_two_lane_sums
    assign sum_even_re = base_even_re + {{7{s2_product_re[0][32]}}, s2_product_re[0]};
    assign sum_even_im = base_even_im + {{7{s2_product_im[0][32]}}, s2_product_im[0]};
    assign sum_odd_re = base_odd_re + {{7{s2_product_re[1][32]}}, s2_product_re[1]};
    assign sum_odd_im = base_odd_im + {{7{s2_product_im[1][32]}}, s2_product_im[1]};
  end else begin : g_one_lane_sums
    logic [39:0] sum_re;
    logic [39:0] sum_im;

    // Only one parity is selected in a cycle, so the two bases merge with an OR.
    assign sum_re = (base_even_re | base_odd_re) + {{7{s2_product_re[0][32]}}, s2_product_re[0]};
    assign sum_im = (base_even_im | base_odd_im) + {{7{s2_product_im[0][32]}}, s2_product_im[0]};
    assign sum_even_re = sum_re;
    assign sum_even_im = sum_im;
    assign sum_odd_re = sum_re;
    assign sum_odd_im = sum_im;
  end

  // ACCUMULATORS
  // Reset opens every accumulator gate, because the synchronous reset needs a clock edge.
  for (genvar t = 0; t < 4; t++) begin : g_thread
    logic        even_clk;
    logic        odd_clk;
    logic [39:0] acc_even_re;
    logic [39:0] acc_even_im;
    logic [39:0] acc_odd_re;
    logic [39:0] acc_odd_im;

    vpu_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (!rst_n || (s2_write_even && s2_thread == 2'(t))),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    vpu_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (!rst_n || (s2_write_odd && s2_thread == 2'(t))),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      if (!rst_n) begin
        acc_even_re <= '0;
        acc_even_im <= '0;
      end else begin
        acc_even_re <= sum_even_re;
        acc_even_im <= sum_even_im;
      end
    end

    always_ff @(posedge odd_clk) begin
      if (!rst_n) begin
        acc_odd_re <= '0;
        acc_odd_im <= '0;
      end else begin
        acc_odd_re <= sum_odd_re;
        acc_odd_im <= sum_odd_im;
      end
    end

    assign acc_even_re_q[t] = acc_even_re;
    assign acc_even_im_q[t] = acc_even_im;
    assign acc_odd_re_q[t] = acc_odd_re;
    assign acc_odd_im_q[t] = acc_odd_im;
  end

  // R0 SELECT
  logic        r1_clk;
  logic        r1_valid;
  logic        r1_sum;
  logic        r1_write;
  logic [1:0]  r1_thread;
  logic [7:0]  r1_wtag;
  logic [39:0] r1_even_re;
  logic [39:0] r1_even_im;
  logic [39:0] r1_odd_re;
  logic [39:0] r1_odd_im;

  vpu_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rd_valid;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_sum <= rd_opcode == OP_ACCRETS || rd_opcode == OP_ACCWRS;
    r1_write <= rd_opcode == OP_ACCWR || rd_opcode == OP_ACCWRS;
    r1_thread <= rd_thread;
    r1_wtag <= rd_wtag;
    r1_even_re <= acc_even_re_q[rd_thread];
    r1_even_im <= acc_even_im_q[rd_thread];
    r1_odd_re <= acc_odd_re_q[rd_thread];
    r1_odd_im <= acc_odd_im_q[rd_thread];
  end

  // R1 EVEN AND ODD SUM
  logic        r2_clk;
  logic        r2_valid;
  logic        r2_sum;
  logic        r2_write;
  logic [1:0]  r2_thread;
  logic [7:0]  r2_wtag;
  logic [39:0] r2_low_re;  // the sum, or the even accumulator
  logic [39:0] r2_low_im;
  logic [39:0] r2_high_re;
  logic [39:0] r2_high_im;

  vpu_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_sum <= r1_sum;
    r2_write <= r1_write;
    r2_thread <= r1_thread;
    r2_wtag <= r1_wtag;
    r2_low_re <= r1_sum ? r1_even_re + r1_odd_re : r1_even_re;
    r2_low_im <= r1_sum ? r1_even_im + r1_odd_im : r1_even_im;
    r2_high_re <= r1_odd_re;
    r2_high_im <= r1_odd_im;
  end

  // R2 ROUND AND S2 VMUL ROUND
  logic [63:0] readout_data;
  logic [31:0] mul_low_data;
  logic [31:0] mul_high_data;
  logic        readout_write;
  logic        mul_low_load;
  logic        mul_high_load;
  logic        res_low_load;
  logic        res_high_load;
  logic        ret_load;

  assign readout_data[15:0] = round_saturate(r2_low_re);
  assign readout_data[31:16] = round_saturate(r2_low_im);
  assign readout_data[47:32] = r2_sum ? 16'd0 : round_saturate(r2_high_re);
  assign readout_data[63:48] = r2_sum ? 16'd0 : round_saturate(r2_high_im);

  assign mul_low_data[15:0] = round_saturate({{7{s2_product_re[0][32]}}, s2_product_re[0]});
  assign mul_low_data[31:16] = round_saturate({{7{s2_product_im[0][32]}}, s2_product_im[0]});
  assign mul_high_data[15:0] = round_saturate({{7{s2_product_re[MAC_LANES-1][32]}}, s2_product_re[MAC_LANES-1]});
  assign mul_high_data[31:16] = round_saturate({{7{s2_product_im[MAC_LANES-1][32]}}, s2_product_im[MAC_LANES-1]});

  // Issue keeps a register write-back from meeting a VMUL beat on the result bus.
  assign readout_write = r2_valid && r2_write;
  assign mul_low_load = s2_mul_valid && (TWO_LANES || !s2_odd);
  assign mul_high_load = s2_mul_valid && (TWO_LANES || s2_odd);
  assign res_low_load = mul_low_load || readout_write;
  assign res_high_load = mul_high_load || readout_write;
  assign ret_load = r2_valid && !r2_write;

  // RESULT BUS
  logic        res_low_clk;
  logic        res_high_clk;
  logic [31:0] res_low_data;
  logic [31:0] res_high_data;

  vpu_clock_gate u_res_low_gate (
    .clk         (clk),
    .enable      (res_low_load),
    .test_enable (scan_en),
    .gated_clk   (res_low_clk)
  );

  if (TWO_LANES) begin : g_two_lane_result
    assign res_high_clk = res_low_clk;
  end else begin : g_one_lane_result
    vpu_clock_gate u_res_high_gate (
      .clk         (clk),
      .enable      (res_high_load),
      .test_enable (scan_en),
      .gated_clk   (res_high_clk)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= res_high_load;
    end
  end

  always_ff @(posedge res_low_clk) begin
    res_low_data <= readout_write ? readout_data[31:0] : mul_low_data;
  end

  always_ff @(posedge res_high_clk) begin
    res_high_data <= readout_write ? readout_data[63:32] : mul_high_data;
    res_wtag <= readout_write ? r2_wtag : s2_wtag;
    res_we <= readout_write ? 2'b11 : s2_elem_en;
  end

  assign res_data = {res_high_data, res_low_data};

  // RETURN
  logic ret_clk;

  vpu_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_load),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_load;
    end
  end

  always_ff @(posedge ret_clk) begin
    ret_thread <= r2_thread;
    ret_data <= readout_data;
  end

endmodule
