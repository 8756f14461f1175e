package vpu_tb_pkg;

  // OPCODES
  localparam bit [5:0] SETVL   = 6'h01;
  localparam bit [5:0] SETMASK = 6'h02;
  localparam bit [5:0] VADD    = 6'h10;
  localparam bit [5:0] VSUB    = 6'h11;
  localparam bit [5:0] VCONJ   = 6'h12;
  localparam bit [5:0] VSPLAT  = 6'h13;
  localparam bit [5:0] VSHR    = 6'h14;
  localparam bit [5:0] VCMPLT  = 6'h15;
  localparam bit [5:0] VCMPEQ  = 6'h16;
  localparam bit [5:0] VPERM   = 6'h17;
  localparam bit [5:0] VMUL    = 6'h20;
  localparam bit [5:0] VMULC   = 6'h21;
  localparam bit [5:0] VMAC    = 6'h22;
  localparam bit [5:0] VMACC   = 6'h23;
  localparam bit [5:0] VMACZ   = 6'h24;
  localparam bit [5:0] VMACCZ  = 6'h25;
  localparam bit [5:0] ACCRET  = 6'h28;
  localparam bit [5:0] ACCRETS = 6'h29;
  localparam bit [5:0] ACCWR   = 6'h2A;
  localparam bit [5:0] ACCWRS  = 6'h2B;
  localparam bit [5:0] VLD     = 6'h30;
  localparam bit [5:0] VLDS    = 6'h31;
  localparam bit [5:0] VLDX    = 6'h32;
  localparam bit [5:0] VST     = 6'h34;
  localparam bit [5:0] VSTS    = 6'h35;
  localparam bit [5:0] VSTX    = 6'h36;

  // CONTROL REGISTERS
  localparam bit [11:0] REG_CONTROL       = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_ERROR         = 12'h008;
  localparam bit [11:0] REG_FILL_LIMIT    = 12'h00C;
  localparam bit [11:0] REG_CYCLES        = 12'h010;
  localparam bit [11:0] REG_MAC_BEATS     = 12'h014;
  localparam bit [11:0] REG_ALU_BEATS     = 12'h018;
  localparam bit [11:0] REG_LSU_BUSY      = 12'h01C;
  localparam bit [11:0] REG_OPS           = 12'h020;
  localparam bit [11:0] REG_STALLS        = 12'h024;
  localparam bit [11:0] REG_CHAIN_LATENCY = 12'h028;
  localparam bit [11:0] REG_ID            = 12'h03C;

  localparam bit [31:0] ID_VALUE = 32'h5650_5501;
  localparam bit [1:0]  OKAY     = 2'b00;
  localparam bit [1:0]  SLVERR   = 2'b10;

  typedef bit [95:0] op_t;

  typedef struct {
    bit [63:0] data;
    bit        known;
    op_t       op;
    int        serial;
  } ret_t;

  typedef struct {
    int        word;
    bit        half;
    bit [31:0] value;
  } elem_write_t;

  // OP WORD
  function automatic op_t make_op(input int thread, input bit [5:0] opcode, input int vd, input int vs1,
                                  input int vs2, input bit mask_en, input bit mask_sel, input bit [63:0] scalar);
    op_t op;
    op = '0;
    op[95:94] = 2'(thread);
    op[93:88] = opcode;
    op[87:85] = 3'(vd);
    op[84:82] = 3'(vs1);
    op[81:79] = 3'(vs2);
    op[78] = mask_en;
    op[77] = mask_sel;
    op[63:0] = scalar;
    return op;
  endfunction

  function automatic bit [63:0] lsu_scalar(input int base, input int stride);
    bit [63:0] scalar;
    scalar = '0;
    scalar[10:0] = 11'(base);
    scalar[26:16] = 11'(stride);
    return scalar;
  endfunction

  function automatic bit legal_opcode(input bit [5:0] opcode);
    case (opcode)
      SETVL, SETMASK, VADD, VSUB, VCONJ, VSPLAT, VSHR, VCMPLT, VCMPEQ, VPERM,
      VMUL, VMULC, VMAC, VMACC, VMACZ, VMACCZ, ACCRET, ACCRETS, ACCWR, ACCWRS,
      VLD, VLDS, VLDX, VST, VSTS, VSTX: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_store(input bit [5:0] opcode);
    return opcode == VST || opcode == VSTS || opcode == VSTX;
  endfunction

  function automatic bit is_mac_beat_op(input bit [5:0] opcode);
    return opcode inside {VMUL, VMULC, VMAC, VMACC, VMACZ, VMACCZ};
  endfunction

  // ARITHMETIC
  function automatic longint sat16(input longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return x;
  endfunction

  // floor((x + 2^(k-1)) / 2^k), with rnd(x, 0) = x
  function automatic longint rnd(input longint x, input int k);
    longint half;
    if (k == 0) return x;
    half = longint'(1) <<< (k - 1);
    return (x + half) >>> k;
  endfunction

  function automatic longint part_re(input bit [31:0] element);
    return longint'($signed(element[15:0]));
  endfunction

  function automatic longint part_im(input bit [31:0] element);
    return longint'($signed(element[31:16]));
  endfunction

  function automatic bit [31:0] pack_elem(input longint re, input longint im);
    bit [63:0] re_bits;
    bit [63:0] im_bits;
    re_bits = re;
    im_bits = im;
    return {im_bits[15:0], re_bits[15:0]};
  endfunction

  function automatic longint sext40(input bit [39:0] x);
    return longint'($signed(x));
  endfunction

  function automatic bit [39:0] wrap40(input longint x);
    bit [63:0] bits;
    bits = x;
    return bits[39:0];
  endfunction

  function automatic bit [15:0] readout_part(input bit [39:0] x);
    longint value;
    bit [63:0] bits;
    value = sext40(x);
    value = (value + 16384) >>> 15;
    bits = sat16(value);
    return bits[15:0];
  endfunction

  function automatic bit [31:0] readout(input bit [39:0] re, input bit [39:0] im);
    return {readout_part(im), readout_part(re)};
  endfunction

  function automatic void cmul(input bit [31:0] a, input bit [31:0] b, input bit conjugate,
                               output longint re, output longint im);
    longint ar;
    longint ai;
    longint br;
    longint bi;
    ar = part_re(a);
    ai = part_im(a);
    br = part_re(b);
    bi = part_im(b);
    if (conjugate) bi = -bi;
    re = ar * br - ai * bi;
    im = ar * bi + ai * br;
  endfunction

  // ARCHITECTURAL REFERENCE MODEL
  class vpu_ref;
    bit [31:0]   vreg[4][8][16];
    bit          vknown[4][8][16];
    int          vl[4];
    bit [15:0]   mask[4][2];
    bit [39:0]   acc_re[4][2];    // [thread][0 even, 1 odd]
    bit [39:0]   acc_im[4][2];
    bit          acc_known[4];
    bit [63:0]   mem[1024];
    bit [1:0]    mem_known[1024]; // one bit an element
    int          mem_writer[1024];
    bit          illegal;
    bit [1:0]    illegal_thread;
    int          serial;
    bit          logging;
    elem_write_t write_log[$];
    bit [63:0]   last_ret_data;
    bit          last_ret_known;
    bit          last_has_ret;

    function new();
      power_on();
    endfunction

    function void power_on();
      reset_core();
      serial = 0;
      logging = 0;
    endfunction

    // A core reset leaves registers and memory undefined for checking.
    function void reset_core();
      for (int t = 0; t < 4; t++) begin
        vl[t] = 16;
        mask[t][0] = 16'hFFFF;
        mask[t][1] = 16'hFFFF;
        acc_re[t][0] = '0;
        acc_re[t][1] = '0;
        acc_im[t][0] = '0;
        acc_im[t][1] = '0;
        acc_known[t] = 1'b1;
        for (int v = 0; v < 8; v++) begin
          for (int e = 0; e < 16; e++) begin
            vreg[t][v][e] = '0;
            vknown[t][v][e] = 1'b0;
          end
        end
      end
      for (int w = 0; w < 1024; w++) begin
        mem[w] = '0;
        mem_known[w] = 2'b00;
        mem_writer[w] = -1;
      end
      illegal = 1'b0;
      illegal_thread = '0;
    endfunction

    function void fill(input int word, input bit [63:0] data);
      mem[word & 1023] = data;
      mem_known[word & 1023] = 2'b11;
      mem_writer[word & 1023] = -1;
    endfunction

    function bit [31:0] mem_elem(input int address);
      int a;
      a = address & 2047;
      return a[0] ? mem[a >> 1][63:32] : mem[a >> 1][31:0];
    endfunction

    function bit mem_elem_known(input int address);
      int a;
      a = address & 2047;
      return mem_known[a >> 1][a[0]];
    endfunction

    function void mem_write_elem(input int address, input bit [31:0] value, input bit known);
      int a;
      int w;
      a = address & 2047;
      w = a >> 1;
      if (a[0]) mem[w][63:32] = value;
      else mem[w][31:0] = value;
      mem_known[w][a[0]] = known;
      mem_writer[w] = serial;
      if (logging) write_log.push_back('{word: w, half: a[0], value: value});
    endfunction

    function bit enabled(input int thread, input int e, input bit mask_en, input bit mask_sel);
      if (e >= vl[thread]) return 1'b0;
      if (mask_en && !mask[thread][mask_sel][e]) return 1'b0;
      return 1'b1;
    endfunction

    function void set_elem(input int thread, input int v, input int e, input bit [31:0] value, input bit known);
      vreg[thread][v][e] = value;
      vknown[thread][v][e] = known;
    endfunction

    // Executes one op in its thread's order and returns 1 when it produces a return beat.
    function bit execute(input op_t op);
      int        t;
      bit [5:0]  opcode;
      int        vd;
      int        vs1;
      int        vs2;
      bit        mask_en;
      bit        mask_sel;
      bit [63:0] s;
      bit [31:0] a[16];
      bit        a_known[16];
      bit [31:0] b[16];
      bit        b_known[16];
      bit        en[16];
      longint    re;
      longint    im;
      int        address;
      int        base;
      int        stride;
      bit [15:0] new_mask;
      bit [39:0] sum_re;
      bit [39:0] sum_im;
      int        beat;

      t = op[95:94];
      opcode = op[93:88];
      vd = op[87:85];
      vs1 = op[84:82];
      vs2 = op[81:79];
      mask_en = op[78];
      mask_sel = op[77];
      s = op[63:0];
      base = s[10:0];
      stride = s[26:16];
      serial++;
      last_has_ret = 1'b0;

      for (int e = 0; e < 16; e++) begin
        a[e] = vreg[t][vs1][e];
        a_known[e] = vknown[t][vs1][e];
        b[e] = vreg[t][vs2][e];
        b_known[e] = vknown[t][vs2][e];
        en[e] = enabled(t, e, mask_en, mask_sel);
      end

      case (opcode)
        SETVL: vl[t] = s[3:0] + 1;
        SETMASK: mask[t][mask_sel] = s[15:0];

        VADD, VSUB: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) begin
              if (opcode == VADD) begin
                re = sat16(part_re(a[e]) + part_re(b[e]));
                im = sat16(part_im(a[e]) + part_im(b[e]));
              end else begin
                re = sat16(part_re(a[e]) - part_re(b[e]));
                im = sat16(part_im(a[e]) - part_im(b[e]));
              end
              set_elem(t, vd, e, pack_elem(re, im), a_known[e] && b_known[e]);
            end
          end
        end

        VCONJ: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) set_elem(t, vd, e, pack_elem(part_re(a[e]), sat16(-part_im(a[e]))), a_known[e]);
          end
        end

        VSPLAT: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) set_elem(t, vd, e, s[31:0], 1'b1);
          end
        end

        VSHR: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) set_elem(t, vd, e, pack_elem(rnd(part_re(a[e]), s[3:0]), rnd(part_im(a[e]), s[3:0])), a_known[e]);
          end
        end

        VCMPLT, VCMPEQ: begin
          new_mask = '0;
          for (int e = 0; e < 16; e++) begin
            if (en[e]) begin
              if (opcode == VCMPLT) new_mask[e] = part_re(a[e]) < part_re(b[e]);
              else new_mask[e] = a[e] == b[e];
            end
          end
          mask[t][vd & 1] = new_mask;
        end

        VPERM: begin
          for (int e = 0; e < 16; e++) begin
            int index;
            index = s[4*e +: 4];
            if (en[e]) begin
              if (index < vl[t]) set_elem(t, vd, e, a[index], a_known[index]);
              else set_elem(t, vd, e, '0, 1'b1);
            end
          end
        end

        VMUL, VMULC: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) begin
              cmul(a[e], b[e], opcode == VMULC, re, im);
              set_elem(t, vd, e, pack_elem(sat16(rnd(re, 15)), sat16(rnd(im, 15))), a_known[e] && b_known[e]);
            end
          end
        end

        VMAC, VMACC, VMACZ, VMACCZ: begin
          if (opcode == VMACZ || opcode == VMACCZ) begin
            for (int p = 0; p < 2; p++) begin
              acc_re[t][p] = '0;
              acc_im[t][p] = '0;
            end
            acc_known[t] = 1'b1;
          end
          for (int e = 0; e < 16; e++) begin
            if (en[e]) begin
              cmul(a[e], b[e], opcode == VMACC || opcode == VMACCZ, re, im);
              acc_re[t][e & 1] = wrap40(sext40(acc_re[t][e & 1]) + re);
              acc_im[t][e & 1] = wrap40(sext40(acc_im[t][e & 1]) + im);
              if (!(a_known[e] && b_known[e])) acc_known[t] = 1'b0;
            end
          end
        end

        ACCRET, ACCRETS, ACCWR, ACCWRS: begin
          bit [63:0] beat_data;
          if (opcode == ACCRET || opcode == ACCWR) begin
            beat_data = {readout(acc_re[t][1], acc_im[t][1]), readout(acc_re[t][0], acc_im[t][0])};
          end else begin
            sum_re = wrap40(sext40(acc_re[t][0]) + sext40(acc_re[t][1]));
            sum_im = wrap40(sext40(acc_im[t][0]) + sext40(acc_im[t][1]));
            beat_data = {32'h0, readout(sum_re, sum_im)};
          end
          if (opcode == ACCRET || opcode == ACCRETS) begin
            last_has_ret = 1'b1;
            last_ret_data = beat_data;
            last_ret_known = acc_known[t];
          end else begin
            beat = s[2:0];
            set_elem(t, vd, 2 * beat, beat_data[31:0], acc_known[t]);
            set_elem(t, vd, 2 * beat + 1, beat_data[63:32], acc_known[t]);
          end
        end

        VLD, VLDS, VLDX: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) begin
              if (opcode == VLD) address = base + e;
              else if (opcode == VLDS) address = base + e * stride;
              else address = base + int'(b[e][10:0]);
              set_elem(t, vd, e, mem_elem(address), mem_elem_known(address) && (opcode != VLDX || b_known[e]));
            end
          end
        end

        VST, VSTS, VSTX: begin
          for (int e = 0; e < 16; e++) begin
            if (en[e]) begin
              if (opcode == VST) address = base + e;
              else if (opcode == VSTS) address = base + e * stride;
              else address = base + int'(b[e][10:0]);
              mem_write_elem(address, a[e], a_known[e] && (opcode != VSTX || b_known[e]));
            end
          end
        end

        default: begin
          if (!illegal) illegal_thread = 2'(t);
          illegal = 1'b1;
        end
      endcase
      return last_has_ret;
    endfunction
  endclass

endpackage
