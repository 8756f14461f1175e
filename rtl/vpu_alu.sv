// Element arithmetic, compare-into-mask and permute pipe.
module vpu_alu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // START (I+1)
  input  logic        start_valid,
  input  logic [1:0]  start_thread,
  input  logic [5:0]  start_opcode,
  input  logic [2:0]  start_vd,
  input  logic [4:0]  start_vl,
  input  logic [15:0] start_elem_en,
  input  logic [63:0] start_scalar,

  // BEAT IN (S0)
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

  // RESULT BUS
  output logic        res_valid,
  output logic [7:0]  res_wtag,
  output logic [1:0]  res_we,
  output logic [63:0] res_data,

  // MASK WRITE
  output logic        mask_valid,
  output logic [1:0]  mask_thread,
  output logic        mask_sel,
  output logic [15:0] mask_value,

  output logic        busy_beat,
  output logic        busy
);

  // OPCODES
  localparam logic [5:0] OP_VADD   = 6'h10;
  localparam logic [5:0] OP_VSUB   = 6'h11;
  localparam logic [5:0] OP_VCONJ  = 6'h12;
  localparam logic [5:0] OP_VSPLAT = 6'h13;
  localparam logic [5:0] OP_VSHR   = 6'h14;
  localparam logic [5:0] OP_VCMPLT = 6'h15;
  localparam logic [5:0] OP_VCMPEQ = 6'h16;
  localparam logic [5:0] OP_VPERM  = 6'h17;

  function automatic logic is_compare(input logic [5:0] opcode);
    is_compare = opcode == OP_VCMPLT || opcode == OP_VCMPEQ;
  endfunction

  // ELEMENT ARITHMETIC
  function automatic logic [15:0] sat16(input logic [16:0] sum);
    if (sum[16] != sum[15]) begin
      sat16 = sum[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      sat16 = sum[15:0];
    end
  endfunction

  function automatic logic [15:0] add_sat(input logic [15:0] a, input logic [15:0] b);
    add_sat = sat16({a[15], a} + {b[15], b});
  endfunction

  function automatic logic [15:0] sub_sat(input logic [15:0] a, input logic [15:0] b);
    sub_sat = sat16({a[15], a} - {b[15], b});
  endfunction

  // rnd(x, k) is formed as p = x >>> (k-1) followed by (p + 1) >>> 1, which equals
  // (p >>> 1) + p[0] and cannot overflow.
  function automatic logic [15:0] round_shift(input logic [15:0] x, input logic [3:0] k);
    logic signed [15:0] value;
    logic signed [15:0] partial;
    value = x;
    partial = value >>> (k - 4'd1);
    round_shift = (k == 4'd0) ? x : 16'(partial >>> 1) + 16'(partial[0]);
  endfunction

  function automatic logic [31:0] element_result(input logic [5:0] opcode, input logic [31:0] a,
                                                 input logic [31:0] b, input logic [3:0] shift);
    case (opcode)
      OP_VADD: element_result = {add_sat(a[31:16], b[31:16]), add_sat(a[15:0], b[15:0])};
      OP_VSUB: element_result = {sub_sat(a[31:16], b[31:16]), sub_sat(a[15:0], b[15:0])};
      OP_VCONJ: element_result = {sub_sat(16'd0, a[31:16]), a[15:0]};
      OP_VSHR: element_result = {round_shift(a[31:16], shift), round_shift(a[15:0], shift)};
      default: element_result = b;                 // VSPLAT
    endcase
  endfunction

  function automatic logic element_condition(input logic [5:0] opcode, input logic [31:0] a,
                                             input logic [31:0] b);
    logic signed [15:0] a_re;
    logic signed [15:0] b_re;
    a_re = a[15:0];
    b_re = b[15:0];
    element_condition = (opcode == OP_VCMPLT) ? a_re < b_re : a == b;
  endfunction

  // BEAT DECODE
  logic beat_element;
  logic beat_compare;
  logic beat_permute;

  always_comb begin
    beat_element = 1'b0;
    case (beat_opcode)
      OP_VADD, OP_VSUB, OP_VCONJ, OP_VSPLAT, OP_VSHR: beat_element = beat_valid;
      default: beat_element = 1'b0;
    endcase
  end

  assign beat_compare = beat_valid && is_compare(beat_opcode);
  assign beat_permute = beat_valid && beat_opcode == OP_VPERM;

  // MASK SELECT QUEUE
  // Up to three compares can be started before the first one's last beat, because a start
  // record comes three cycles ahead of the op's first beat.
  logic [2:0] select_full;                // thermometer, bit 0 is the oldest
  logic [2:0] select_bit;
  logic       select_push;
  logic       select_pop;

  assign select_push = start_valid && is_compare(start_opcode);
  assign select_pop = beat_compare && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_full <= 3'b000;
    end else if (select_push && !select_pop) begin
      select_full <= {select_full[1:0], 1'b1};
    end else if (select_pop && !select_push) begin
      select_full <= {1'b0, select_full[2:1]};
    end
  end

  // A new bit is written into every free entry, which leaves the held ones untouched.
  always_ff @(posedge clk) begin
    if (select_pop) begin
      select_bit[0] <= (select_push && !select_full[1]) ? start_vd[0] : select_bit[1];
      select_bit[1] <= (select_push && !select_full[2]) ? start_vd[0] : select_bit[2];
      select_bit[2] <= start_vd[0];
    end else if (select_push) begin
      for (int i = 0; i < 3; i++) begin
        if (!select_full[i]) begin
          select_bit[i] <= start_vd[0];
        end
      end
    end
  end

  // COMPARE INTO MASK
  // The mask builds up in mask_value, which is read in the cycle after the last beat.
  logic [1:0] compare_bits;

  assign compare_bits[0] = beat_elem_en[0] && element_condition(beat_opcode, beat_a[31:0], beat_b[31:0]);
  assign compare_bits[1] = beat_elem_en[1] && element_condition(beat_opcode, beat_a[63:32], beat_b[63:32]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= select_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_compare) begin
      mask_thread <= beat_thread;
      mask_sel <= select_bit[0];
      for (int b = 0; b < 8; b++) begin
        if (beat_index == 3'(b)) begin
          mask_value[2*b +: 2] <= compare_bits;
        end else if (beat_first) begin
          mask_value[2*b +: 2] <= 2'b00;
        end
      end
    end
  end

  // PERMUTE RECORD
  // The next permute's record arrives while the previous one still writes its last beats,
  // so it waits in its own register until its first source beat.
  logic        pending_clk;
  logic [1:0]  pending_thread;
  logic [2:0]  pending_vd;
  logic [3:0]  pending_last;              // VL - 1
  logic [15:0] pending_elem_en;
  logic [63:0] pending_scalar;

  vpu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (start_valid && start_opcode == OP_VPERM),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_thread <= start_thread;
    pending_vd <= start_vd;
    pending_last <= 4'(start_vl - 5'd1);
    pending_elem_en <= start_elem_en;
    pending_scalar <= start_scalar;
  end

  logic        permute_start;
  logic        permute_clk;
  logic [1:0]  permute_thread;
  logic [2:0]  permute_vd;
  logic [3:0]  permute_last;
  logic [15:0] permute_elem_en;

  assign permute_start = beat_permute && beat_first;

  vpu_clock_gate u_permute_gate (
    .clk         (clk),
    .enable      (permute_start),
    .test_enable (scan_en),
    .gated_clk   (permute_clk)
  );

  always_ff @(posedge permute_clk) begin
    permute_thread <= pending_thread;
    permute_vd <= pending_vd;
    permute_last <= pending_last;
    permute_elem_en <= pending_elem_en;
  end

  // PERMUTE BUFFER
  logic [63:0] permute_buffer [8];

  for (genvar b = 0; b < 8; b++) begin : g_buffer
    logic        buffer_clk;
    logic [63:0] beat;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_permute && beat_index == 3'(b)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      beat <= beat_a;
    end

    assign permute_buffer[b] = beat;
  end

  // PERMUTE SEQUENCE
  // step counts cycles from the first source beat, and output beat b is formed at step 8+b,
  // so it is on the result bus at I+13+b.
  logic       permute_active;
  logic [3:0] permute_step;
  logic       permute_output;
  logic [2:0] permute_beat;
  logic       permute_done;

  assign permute_output = permute_active && permute_step[3];
  assign permute_beat = permute_step[2:0];
  assign permute_done = permute_output && permute_beat == permute_last[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permute_active <= 1'b0;
      permute_step <= 4'd0;
    end else if (permute_start) begin
      permute_active <= 1'b1;
      permute_step <= 4'd1;
    end else if (permute_done) begin
      permute_active <= 1'b0;
    end else if (permute_active) begin
      permute_step <= permute_step + 4'd1;
    end
  end

  function automatic logic [31:0] source_element(input logic [3:0] index);
    logic [63:0] beat;
    beat = permute_buffer[index[3:1]];
    if (index > permute_last) begin
      source_element = 32'd0;
    end else begin
      source_element = index[0] ? beat[63:32] : beat[31:0];
    end
  endfunction

  // PERMUTE ORDER
  // The index pair of the next output beat sits in the low byte of a shift register, so the
  // scalar's byte select stays off the path to the result bus.
  logic [63:0] permute_order;
  logic        order_clk;

  vpu_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (permute_start || permute_output),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (permute_start) begin
      permute_order <= pending_scalar;
    end else begin
      permute_order <= permute_order >> 8;
    end
  end

  logic [7:0]  permute_indices;
  logic [63:0] permute_data;
  logic [1:0]  permute_bank;

  assign permute_indices = permute_order[7:0];
  assign permute_data = {source_element(permute_indices[7:4]), source_element(permute_indices[3:0])};
  assign permute_bank = permute_vd[1:0] + permute_thread;

  // RESULT BUS
  logic result_load;
  logic result_clk;

  assign result_load = beat_element || permute_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  vpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (permute_output) begin
      res_wtag <= {permute_bank, permute_thread, permute_vd[2], permute_beat};
      res_we <= permute_elem_en[2*permute_beat +: 2];
      res_data <= permute_data;
    end else begin
      res_wtag <= beat_wtag;
      res_we <= beat_elem_en;
      res_data[31:0] <= element_result(beat_opcode, beat_a[31:0], beat_b[31:0], beat_b[3:0]);
      res_data[63:32] <= element_result(beat_opcode, beat_a[63:32], beat_b[63:32], beat_b[3:0]);
    end
  end

  // BUSY
  // At most three ALU ops are outstanding, from the start record to the last result. A beat
  // goes to ALU_BEATS in the cycle in which it enters the pipe.
  assign busy_beat = beat_valid;

  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic       op_done;

  assign op_done = (beat_valid && beat_last && !beat_permute) || permute_done;
  assign outstanding_next = outstanding + 2'(start_valid) - 2'(op_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      busy <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      busy <= outstanding_next != 2'd0 || result_load || select_pop;
    end
  end

endmodule
