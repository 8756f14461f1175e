// Op decode, hazard checks and round-robin issue of the four threads.
module vpu_issue #(
  parameter int MAC_LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // QUEUE HEADS
  input  logic [3:0]       head_valid,
  input  logic [3:0][95:0] head_op,
  output logic [3:0]       pop,

  // CONTROL
  input  logic             run,
  input  logic             lsu_ready,
  input  logic             credit_return,

  // MASK WRITE
  input  logic             mask_valid,
  input  logic [1:0]       mask_thread,
  input  logic             mask_sel,
  input  logic [15:0]      mask_value,

  // ISSUE RECORD (I+1)
  output logic             rec_mac,      // multiply or multiply-accumulate
  output logic             rec_readout,
  output logic             rec_alu,
  output logic             rec_lsu,
  output logic [1:0]       rec_thread,
  output logic [5:0]       rec_opcode,
  output logic [2:0]       rec_vd,
  output logic [2:0]       rec_vs1,
  output logic [2:0]       rec_vs2,
  output logic [4:0]       rec_vl,
  output logic [2:0]       rec_last,     // beats minus one
  output logic [1:0]       rec_rate,     // rate minus one: 0, 1 or 3
  output logic             rec_delay,
  output logic             rec_read1,
  output logic             rec_read2,
  output logic             rec_beats,
  output logic [15:0]      rec_elem_en,
  output logic [63:0]      rec_scalar,

  // STATUS
  input  logic             queue_empty,
  input  logic             ret_empty,
  input  logic             alu_busy,
  input  logic             lsu_busy,
  output logic             idle,
  output logic [3:0]       queued,
  output logic             mac_active,
  output logic             alu_active,
  output logic             lsu_active,

  // EVENTS
  output logic             ev_op_issued,
  output logic             ev_stall,
  output logic             ev_illegal,
  output logic [1:0]       ev_illegal_thread,
  output logic             ev_chain,
  output logic [4:0]       ev_chain_latency
);

  localparam logic [5:0] OP_SETVL   = 6'h01;
  localparam logic [5:0] OP_SETMASK = 6'h02;
  localparam logic [5:0] OP_VADD    = 6'h10;
  localparam logic [5:0] OP_VSUB    = 6'h11;
  localparam logic [5:0] OP_VCONJ   = 6'h12;
  localparam logic [5:0] OP_VSPLAT  = 6'h13;
  localparam logic [5:0] OP_VSHR    = 6'h14;
  localparam logic [5:0] OP_VCMPLT  = 6'h15;
  localparam logic [5:0] OP_VCMPEQ  = 6'h16;
  localparam logic [5:0] OP_VPERM   = 6'h17;
  localparam logic [5:0] OP_VMUL    = 6'h20;
  localparam logic [5:0] OP_VMULC   = 6'h21;
  localparam logic [5:0] OP_VMAC    = 6'h22;
  localparam logic [5:0] OP_VMACC   = 6'h23;
  localparam logic [5:0] OP_VMACZ   = 6'h24;
  localparam logic [5:0] OP_VMACCZ  = 6'h25;
  localparam logic [5:0] OP_ACCRET  = 6'h28;
  localparam logic [5:0] OP_ACCRETS = 6'h29;
  localparam logic [5:0] OP_ACCWR   = 6'h2A;
  localparam logic [5:0] OP_ACCWRS  = 6'h2B;
  localparam logic [5:0] OP_VLD     = 6'h30;
  localparam logic [5:0] OP_VLDS    = 6'h31;
  localparam logic [5:0] OP_VLDX    = 6'h32;
  localparam logic [5:0] OP_VST     = 6'h34;
  localparam logic [5:0] OP_VSTS    = 6'h35;
  localparam logic [5:0] OP_VSTX    = 6'h36;

  localparam bit ONE_LANE = MAC_LANES == 1;

  // Table bits from these up sit behind the far-reservation clock gate.
  localparam int FAR_READ = 16;
  localparam int FAR_WRITE = 14;

  typedef struct packed {
    logic illegal;
    logic setvl;
    logic setmask;
    logic mac_mult;  // VMUL, VMULC and the multiply-accumulates
    logic vmul;
    logic accum;
    logic readout;
    logic accwr;
    logic accret;
    logic alu;
    logic perm;
    logic compare;
    logic lsu;
    logic load;      // VLD, VLDS
    logic strided;
    logic indexed;
    logic read1;
    logic read2;
    logic write;     // vector register vd
    logic beats;     // takes beats from the crossbar
  } op_class_t;

  typedef struct packed {
    op_class_t   cls;
    logic [2:0]  last;
    logic [1:0]  rate;
    logic        delay;
    logic        chainable;
    logic        chain_load;
    logic        far_reach;         // slots in the gated part of a table at VL 16
    logic [3:0][31:2] read_slots;   // per bank
    logic [3:0][23:5] write_slots;
    logic [4:0]  wr_left;
    logic [4:0]  rd_left;
    logic [4:0]  acc_left;
    logic [4:0]  mask_left;
    logic [4:0]  pipe_left;
    logic [4:0]  vmul_left;
    logic [4:0]  busy_left;
    logic [3:0]  banks;             // read or written
  } stage_t;

  typedef struct packed {
    op_class_t  cls;
    logic       shared;       // vs1 != vs2 in one bank, so d = 1
    logic       single_read;  // vs1 = vs2 read once
    logic       split;
    logic       mask_en;
    logic [2:0] last;
    logic [1:0] rate;
    logic [1:0] wstep;        // write spacing minus one
    logic [3:0] first_write;  // L
    logic [1:0] bank1;
    logic [1:0] bank2;
    logic [1:0] bankw;
  } head_info_t;

  function automatic op_class_t classify(input logic [5:0] opcode);
    op_class_t c;
    c = '0;
    case (opcode)
      OP_SETVL: begin
        c.setvl = 1'b1;
      end
      OP_SETMASK: begin
        c.setmask = 1'b1;
      end
      OP_VADD, OP_VSUB: begin
        c.alu = 1'b1;
        c.read1 = 1'b1;
        c.read2 = 1'b1;
        c.write = 1'b1;
      end
      OP_VCONJ, OP_VSHR: begin
        c.alu = 1'b1;
        c.read1 = 1'b1;
        c.write = 1'b1;
      end
      OP_VSPLAT: begin
        c.alu = 1'b1;
        c.write = 1'b1;
      end
      OP_VCMPLT, OP_VCMPEQ: begin
        c.alu = 1'b1;
        c.compare = 1'b1;
        c.read1 = 1'b1;
        c.read2 = 1'b1;
      end
      OP_VPERM: begin
        c.alu = 1'b1;
        c.perm = 1'b1;
        c.read1 = 1'b1;
        c.write = 1'b1;
      end
      OP_VMUL, OP_VMULC: begin
        c.mac_mult = 1'b1;
        c.vmul = 1'b1;
        c.read1 = 1'b1;
        c.read2 = 1'b1;
        c.write = 1'b1;
      end
      OP_VMAC, OP_VMACC, OP_VMACZ, OP_VMACCZ: begin
        c.mac_mult = 1'b1;
        c.accum = 1'b1;
        c.read1 = 1'b1;
        c.read2 = 1'b1;
      end
      OP_ACCRET, OP_ACCRETS: begin
        c.readout = 1'b1;
        c.accret = 1'b1;
      end
      OP_ACCWR, OP_ACCWRS: begin
        c.readout = 1'b1;
        c.accwr = 1'b1;
        c.write = 1'b1;
      end
      OP_VLD: begin
        c.lsu = 1'b1;
        c.load = 1'b1;
        c.write = 1'b1;
      end
      OP_VLDS: begin
        c.lsu = 1'b1;
        c.load = 1'b1;
        c.strided = 1'b1;
        c.write = 1'b1;
      end
      OP_VLDX: begin
        c.lsu = 1'b1;
        c.indexed = 1'b1;
        c.read2 = 1'b1;
        c.write = 1'b1;
      end
      OP_VST: begin
        c.lsu = 1'b1;
        c.read1 = 1'b1;
      end
      OP_VSTS: begin
        c.lsu = 1'b1;
        c.strided = 1'b1;
        c.read1 = 1'b1;
      end
      OP_VSTX: begin
        c.lsu = 1'b1;
        c.indexed = 1'b1;
        c.read1 = 1'b1;
        c.read2 = 1'b1;
      end
      default: begin
        c.illegal = 1'b1;
      end
    endcase
    c.beats = c.alu || c.mac_mult || (c.lsu && c.read1) || (c.lsu && c.read2);
    return c;
  endfunction

  // Slot offsets r*b for beats 0 to last; step is the rate minus one.
  function automatic logic [31:0] beat_slots(input logic [1:0] step, input logic [2:0] last);
    logic [31:0] slots;
    slots = '0;
    for (int b = 0; b < 8; b++) begin
      if (3'(b) <= last) begin
        case (step)
          2'd0: slots[b] = 1'b1;
          2'd1: slots[2 * b] = 1'b1;
          default: slots[4 * b] = 1'b1;
        endcase
      end
    end
    return slots;
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] count);
    return (count == 5'd0) ? 5'd0 : count - 5'd1;
  endfunction

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  // THREAD STATE
  logic [3:0][4:0]       vl_q;
  logic [3:0][1:0][15:0] mask_q;
  logic [3:0]            st_valid;
  stage_t [3:0]          st;
  logic [3:0]            regs_ok_q;
  logic [3:0]            chained_q;
  logic [3:0][4:0]       latency_q;

  // SCOREBOARD
  logic [3:0][7:0][4:0]  wr_left_q;
  logic [3:0][7:0]       chain_ok_q;
  logic [3:0][7:0]       chain_load_q;
  logic [3:0][4:0]       reads_left_q;
  logic [3:0][7:0]       read_pending_q;
  logic [3:0][4:0]       acc_left_q;
  logic [3:0][1:0][4:0]  mask_left_q;

  // PIPE STATE
  logic [4:0]            mac_left_q;
  logic [4:0]            vmul_left_q;
  logic [4:0]            alu_left_q;
  logic [4:0]            mac_busy_q;
  logic [3:0]            credits_q;
  logic [3:0][30:2]      rtab_q;
  logic [3:0][22:5]      wtab_q;

  // HEAD PREDECODE
  // Every head is decoded in parallel with the load select, which keeps the select off the
  // decoder's longest path.
  head_info_t [3:0] head;
  op_class_t [3:0]  head_cls;

  for (genvar t = 0; t < 4; t++) begin : g_head
    op_class_t  cls;
    logic [1:0] vd;
    logic [2:0] vs1;
    logic [2:0] vs2;
    logic [9:0] word_step;
    logic       shared;
    logic       split;

    assign cls = classify(head_op[t][93:88]);
    assign vd = head_op[t][86:85];
    assign vs1 = head_op[t][84:82];
    assign vs2 = head_op[t][81:79];

    // A strided beat is split when its two elements fall in one bank but different words.
    assign word_step = 10'((head_op[t][26:16] + 11'(head_op[t][0])) >> 1);
    assign split = cls.strided && word_step[1:0] == 2'd0 && word_step != 10'd0;
    assign shared = cls.read1 && cls.read2 && vs1 != vs2 && vs1[1:0] == vs2[1:0];

    // rate of the reads, and spacing and first offset of the writes
    always_comb begin
      head[t] = '0;
      head[t].cls = cls;
      head[t].shared = shared;
      head[t].single_read = cls.read1 && cls.read2 && vs1 == vs2;
      head[t].split = split;
      head[t].mask_en = head_op[t][78];
      head[t].last = 3'((vl_q[t] - 5'd1) >> 1);
      head[t].bank1 = vs1[1:0] + 2'(t);
      head[t].bank2 = vs2[1:0] + 2'(t);
      head[t].bankw = vd + 2'(t);
      if (cls.alu) begin
        head[t].rate = shared ? 2'd1 : 2'd0;
        head[t].wstep = shared ? 2'd1 : 2'd0;
        head[t].first_write = cls.perm ? 4'd13 : 4'd5 + 4'(shared);
      end
      if (cls.mac_mult) begin
        head[t].rate = (ONE_LANE || shared) ? 2'd1 : 2'd0;
        head[t].wstep = (ONE_LANE || shared) ? 2'd1 : 2'd0;
        head[t].first_write = 4'd7 + 4'(shared) + 4'(ONE_LANE);
      end
      if (cls.accwr) begin
        head[t].first_write = 4'd7;
      end
      if (cls.lsu) begin
        if (cls.load) begin
          head[t].wstep = split ? 2'd1 : 2'd0;
          head[t].first_write = split ? 4'd7 : 4'd6;
        end else if (cls.indexed && !cls.read1) begin
          head[t].rate = 2'd1;
          head[t].wstep = 2'd1;
          head[t].first_write = 4'd9;
        end else if (cls.indexed) begin
          head[t].rate = 2'd3;
        end else if (cls.strided) begin
          head[t].rate = split ? 2'd3 : 2'd1;
        end
      end
    end

    assign head_cls[t] = cls;
  end

  // STAGE LOAD
  // One shared decoder fills the stage of one thread a cycle, in rotating order. A thread
  // issues at most every second cycle, so one load a cycle keeps up with the grants. Thread
  // t is loaded when no thread from the pointer up to t wants a load.
  logic [1:0]  load_ptr_q;
  logic [3:0]  load_want;
  logic [3:0]  load_sel;
  logic [1:0]  load_thread;
  logic        load_any;
  head_info_t  info;

  assign load_want = head_valid & ~st_valid;

  for (genvar t = 0; t < 4; t++) begin : g_load
    logic [3:0] ahead;

    for (genvar u = 0; u < 4; u++) begin : g_ahead
      assign ahead[u] = 2'(2'(u) - load_ptr_q) < 2'(2'(t) - load_ptr_q);
    end

    assign load_sel[t] = load_want[t] && !(|(load_want & ahead));
  end

  assign load_any = |load_want;
  assign load_thread = {load_sel[3] || load_sel[2], load_sel[3] || load_sel[1]};

  always_comb begin
    info = '0;
    for (int t = 0; t < 4; t++) begin
      info = info | ({$bits(head_info_t){load_sel[t]}} & head[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ptr_q <= '0;
    end else if (load_any) begin
      load_ptr_q <= load_thread + 2'd1;
    end
  end

  // DECODE
  stage_t      dec;
  logic [1:0]  rate_shift;
  logic [4:0]  r_last;
  logic [4:0]  r_beats;
  logic [2:0]  last_write;
  logic [31:0] read_pattern;
  logic [31:2] slot1;
  logic [31:2] slot2;
  logic [23:5] slotw;
  logic [4:0]  last_read_slot;
  logic [4:0]  last_write_slot;

  always_comb begin
    dec = '0;
    dec.cls = info.cls;
    dec.last = info.last;
    dec.rate = info.rate;
    dec.delay = info.shared;

    // chaining
    dec.chainable = !info.mask_en && info.wstep == 2'd0 && (info.cls.alu || info.cls.vmul || info.cls.load)
                 && !info.cls.compare;
    dec.chain_load = info.cls.load && !info.split;

    // slots of each bank, bit k for cycle I+k
    read_pattern = beat_slots(info.rate, info.last);
    last_write = info.cls.accwr ? 3'd0 : info.last;
    slot1 = '0;
    slot2 = '0;
    slotw = '0;
    if (info.cls.read1) begin
      slot1 = 30'(read_pattern);
    end
    if (info.cls.read2 && !info.single_read) begin
      slot2 = 30'(read_pattern << info.shared);
    end
    if (info.cls.write) begin
      slotw = 19'(beat_slots(info.wstep, last_write) << (info.first_write - 4'd5));
    end
    for (int k = 0; k < 4; k++) begin
      dec.read_slots[k] = ({30{info.bank1 == 2'(k)}} & slot1) | ({30{info.bank2 == 2'(k)}} & slot2);
      dec.write_slots[k] = {19{info.bankw == 2'(k)}} & slotw;
      dec.banks[k] = (info.cls.read1 && info.bank1 == 2'(k))
                  || (info.cls.read2 && info.bank2 == 2'(k))
                  || (info.cls.write && info.bankw == 2'(k));
    end

    // counters loaded at issue
    rate_shift = (info.rate == 2'd3) ? 2'd2 : {1'b0, info.rate[0]};
    r_last = 5'(info.last) << rate_shift;
    r_beats = r_last + (5'd1 << rate_shift);
    dec.wr_left = 5'(info.first_write) + (5'(last_write) << info.wstep[0]);
    dec.rd_left = (r_last + 5'(info.shared) > 5'd2) ? r_last + 5'(info.shared) - 5'd2 : 5'd0;
    dec.acc_left = r_beats + 5'(info.shared) + 5'd1;
    dec.mask_left = r_last + 5'(info.shared) + 5'd5;
    dec.pipe_left = info.cls.perm ? 5'(info.last) + 5'd8 : r_beats - 5'd1;

    // A one-lane MAC holds the last beat of a shared-bank op in S0 until I+2n+4, so the
    // next multiply waits one cycle more than r*n, in case its first beat has d = 0.
    if (info.cls.mac_mult && ONE_LANE && info.shared) begin
      dec.pipe_left = r_beats;
    end
    dec.vmul_left = r_last + 5'(info.shared) + 5'(ONE_LANE);
    if (info.cls.readout) begin
      dec.busy_left = 5'd7;
    end else if (info.cls.accum) begin
      dec.busy_left = r_last + 5'(info.shared) + 5'(ONE_LANE) + 5'd6;
    end else begin
      dec.busy_left = r_last + 5'(info.first_write);
    end

    // The far flag takes the last slots at VL 16 and not at the thread's VL, so that it covers
    // the op whatever VL is in force at its grant.
    last_read_slot = 5'd2 + (5'd7 << rate_shift) + 5'(info.shared);
    last_write_slot = 5'(info.first_write) + ((info.cls.accwr ? 5'd0 : 5'd7) << info.wstep[0]);
    dec.far_reach = ((info.cls.read1 || info.cls.read2) && last_read_slot > 5'(FAR_READ))
                 || (info.cls.write && last_write_slot > 5'(FAR_WRITE));
  end

  // STAGE
  for (genvar t = 0; t < 4; t++) begin : g_stage
    logic   stage_clk;
    stage_t stage_q;

    vpu_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load_sel[t]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= dec;
    end

    assign st[t] = stage_q;
  end

  // REGISTER HAZARDS, ONE CYCLE AHEAD
  // The check for the next cycle uses the counters as they will be then. Only a grant of
  // the same thread reloads them, and that grant also empties the stage.
  for (genvar t = 0; t < 4; t++) begin : g_hazard
    // verilator lint_off UNUSEDSIGNAL
    op_class_t  cls;  // only the source, destination and mask fields are read here
    // verilator lint_on UNUSEDSIGNAL
    logic [2:0] vd;
    logic [2:0] vs1;
    logic [2:0] vs2;
    logic       mask_en;
    logic       mask_use;
    logic [4:0] vl;
    logic [4:0] wr1;
    logic [4:0] wr2;
    logic [4:0] wr_dst;
    logic       rd_dst;
    logic [4:0] beats;
    logic       src1_ok;
    logic       src2_ok;
    logic       dst_ok;
    logic       acc_ok;
    logic       mask_ok;
    logic       chain1;
    logic       chain2;

    assign cls = head_cls[t];
    assign vd = head_op[t][87:85];
    assign vs1 = head_op[t][84:82];
    assign vs2 = head_op[t][81:79];
    assign mask_en = head_op[t][78];
    assign mask_use = mask_en && (cls.alu || cls.mac_mult || cls.lsu);
    assign vl = vl_q[t];

    assign wr1 = count_down(wr_left_q[t][vs1]);
    assign wr2 = count_down(wr_left_q[t][vs2]);
    assign wr_dst = count_down(wr_left_q[t][vd]);
    assign rd_dst = read_pending_q[t][vd] && count_down(reads_left_q[t]) != 5'd0;
    assign beats = (vl + 5'd1) >> 1;

    // A chained consumer issues at least L-3 cycles after its producer, which is when at
    // most n+3 cycles of the producer's writes remain. A chain flag is only set while the
    // producer's VL is still the thread's VL.
    assign src1_ok = !cls.read1 || wr1 == 5'd0 || (chain_ok_q[t][vs1] && wr1 <= beats + 5'd3);
    assign src2_ok = !cls.read2 || wr2 == 5'd0 || (chain_ok_q[t][vs2] && wr2 <= beats + 5'd3);
    assign dst_ok = !cls.write || (wr_dst == 5'd0 && !rd_dst);
    assign acc_ok = !cls.readout || count_down(acc_left_q[t]) == 5'd0;
    assign mask_ok = (!mask_use || count_down(mask_left_q[t][head_op[t][77]]) == 5'd0)
                  && (!cls.setmask || count_down(mask_left_q[t][head_op[t][77]]) == 5'd0)
                  && (!cls.compare || count_down(mask_left_q[t][vd[0]]) == 5'd0);

    assign chain1 = cls.read1 && wr1 != 5'd0 && chain_load_q[t][vs1];
    assign chain2 = cls.read2 && wr2 != 5'd0 && chain_load_q[t][vs2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        regs_ok_q[t] <= 1'b0;
        chained_q[t] <= 1'b0;
      end else begin
        regs_ok_q[t] <= src1_ok && src2_ok && dst_ok && acc_ok && mask_ok;
        chained_q[t] <= chain1 || chain2;
      end
    end

    // The load's first beat enters the consumer's operand register at I_C+3, and
    // I_C+3-I_P = 9+n-w for a load with w cycles of writes left.
    always_ff @(posedge clk) begin
      latency_q[t] <= beats + 5'd9 - (chain1 ? wr1 : wr2);
    end
  end

  // WAIT LIMIT
  // A head op whose own hazards are clear counts the cycles it waits. After WAIT_LIMIT cycles
  // it may become the urgent op, which is registered with the banks and pipe it needs. Until
  // it starts, no other thread starts an op that uses any of them, and the round robin starts
  // from its thread. Only one op is urgent at a time, so two urgent ops never block each other.
  localparam int WAIT_LIMIT = 64;

  logic [3:0][6:0] wait_q;
  logic [3:0]      expired;
  logic [3:0]      urgent_pick;
  logic [1:0]      urgent_next;
  logic            urgent_q;
  logic [1:0]      urgent_thread_q;
  logic [3:0]      claim_banks_q;
  logic            claim_mac_q;
  logic            claim_vmul_q;
  logic            claim_credit_q;
  logic            claim_alu_q;
  logic            claim_lsu_q;
  logic [3:0]      blocked;

  // RUN REGISTER
  // The control register sits by the AXI port at the far edge, so RUN is registered here,
  // beside the grant logic, and takes effect one cycle after it is written.
  logic run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b1;
    end else begin
      run_q <= run;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n || load_sel[t]) begin
        wait_q[t] <= '0;
      end else if (st_valid[t] && run_q && regs_ok_q[t] && wait_q[t] != 7'(WAIT_LIMIT)) begin
        wait_q[t] <= wait_q[t] + 7'd1;
      end
    end

    assign expired[t] = st_valid[t] && wait_q[t] == 7'(WAIT_LIMIT);
  end

  // The next urgent op is taken in turn from the thread after the last one.
  for (genvar t = 0; t < 4; t++) begin : g_urgent
    logic [3:0] ahead;

    for (genvar u = 0; u < 4; u++) begin : g_ahead
      assign ahead[u] = 2'(2'(u) - urgent_thread_q - 2'd1) < 2'(2'(t) - urgent_thread_q - 2'd1);
    end

    assign urgent_pick[t] = expired[t] && !(|(expired & ahead));
  end

  assign urgent_next = {urgent_pick[3] || urgent_pick[2], urgent_pick[3] || urgent_pick[1]};

  // The urgent op is released in the cycle after its grant, when its stage is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= 1'b0;
      urgent_thread_q <= 2'd0;
    end else if (urgent_q) begin
      urgent_q <= st_valid[urgent_thread_q];
    end else if (|urgent_pick) begin
      urgent_q <= 1'b1;
      urgent_thread_q <= urgent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!urgent_q && |urgent_pick) begin
      claim_banks_q <= st[urgent_next].banks;
      claim_mac_q <= st[urgent_next].cls.mac_mult;
      claim_vmul_q <= st[urgent_next].cls.accwr;
      claim_credit_q <= st[urgent_next].cls.accret;
      claim_alu_q <= st[urgent_next].cls.alu;
      claim_lsu_q <= st[urgent_next].cls.lsu;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_blocked
    logic uses_claim;

    assign uses_claim = |(st[t].banks & claim_banks_q)
                     || (claim_mac_q && st[t].cls.mac_mult)
                     || (claim_vmul_q && st[t].cls.vmul)
                     || (claim_credit_q && st[t].cls.accret)
                     || (claim_alu_q && st[t].cls.alu)
                     || (claim_lsu_q && st[t].cls.lsu);
    assign blocked[t] = urgent_q && urgent_thread_q != 2'(t) && uses_claim;
  end

  // GRANT
  logic [1:0] grant_ptr_q;
  logic [1:0] priority_ptr;
  logic [3:0] conflict;
  logic [3:0] pipe_ok;
  logic [3:0] can;
  logic [3:0] grant;
  logic [1:0] grant_thread;
  logic       take;
  logic       mac_free;
  logic       vmul_free;
  logic       alu_free;
  logic       lsu_free;
  logic       credit_free;

  assign mac_free = mac_left_q == 5'd0;
  assign vmul_free = vmul_left_q == 5'd0;
  assign alu_free = alu_left_q == 5'd0;
  assign lsu_free = lsu_ready;
  assign credit_free = credits_q != 4'd0;

  // Nothing issued earlier can hold the last slot of a table, so that bit is not checked.
  for (genvar t = 0; t < 4; t++) begin : g_can
    logic [3:0][30:2] reads;
    logic [3:0][22:5] writes;

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign reads[k] = st[t].read_slots[k][30:2];
      assign writes[k] = st[t].write_slots[k][22:5];
    end

    assign conflict[t] = |(rtab_q & reads) || |(wtab_q & writes);

    always_comb begin
      pipe_ok[t] = 1'b1;
      if (st[t].cls.mac_mult) begin
        pipe_ok[t] = mac_free;
      end
      if (st[t].cls.accwr) begin
        pipe_ok[t] = vmul_free;
      end
      if (st[t].cls.accret) begin
        pipe_ok[t] = credit_free;
      end
      if (st[t].cls.alu) begin
        pipe_ok[t] = alu_free;
      end
      if (st[t].cls.lsu) begin
        pipe_ok[t] = lsu_free;
      end
    end

    assign can[t] = st_valid[t] && run_q && regs_ok_q[t] && pipe_ok[t] && !conflict[t] && !blocked[t];
  end

  // Thread t wins when it can start and no thread from the pointer up to t can.
  assign priority_ptr = urgent_q ? urgent_thread_q : grant_ptr_q;

  for (genvar t = 0; t < 4; t++) begin : g_grant
    logic [3:0] ahead;

    for (genvar u = 0; u < 4; u++) begin : g_ahead
      assign ahead[u] = 2'(2'(u) - priority_ptr) < 2'(2'(t) - priority_ptr);
    end

    assign grant[t] = can[t] && !(|(can & ahead));
  end

  assign take = |grant;
  assign grant_thread = {grant[3] || grant[2], grant[3] || grant[1]};

  assign pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ptr_q <= '0;
    end else if (take) begin
      grant_ptr_q <= grant_thread + 2'd1;
    end
  end

  // GRANTED OP
  stage_t           granted;
  logic [95:0]      granted_op;
  logic [4:0]       granted_vl;
  logic [15:0]      granted_elem_en;
  logic [3:0][15:0] elem_en;

  for (genvar t = 0; t < 4; t++) begin : g_enables
    logic [15:0] length_en;
    logic [15:0] mask_en;

    for (genvar e = 0; e < 16; e++) begin : g_element
      assign length_en[e] = 5'(e) < vl_q[t];
    end

    assign mask_en = head_op[t][78] ? mask_q[t][head_op[t][77]] : 16'hFFFF;
    assign elem_en[t] = length_en & mask_en;
  end

  always_comb begin
    granted = '0;
    granted_op = '0;
    granted_vl = '0;
    granted_elem_en = '0;
    for (int t = 0; t < 4; t++) begin
      granted = granted | ({$bits(stage_t){grant[t]}} & st[t]);
      granted_op = granted_op | ({96{grant[t]}} & head_op[t]);
      granted_vl = granted_vl | ({5{grant[t]}} & vl_q[t]);
      granted_elem_en = granted_elem_en | ({16{grant[t]}} & elem_en[t]);
    end
  end

  // STAGE VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= '0;
    end else begin
      st_valid <= (st_valid & ~grant) | load_sel;
    end
  end

  // VECTOR LENGTH AND MASKS
  // The mask, write and far gate enables are formed from registers and never from grant or
  // take, because the grant path already ends at the op-queue gate enables.
  logic [3:0][4:0]       vl_next;
  logic [3:0][1:0][15:0] mask_next;
  logic [3:0][1:0][4:0]  mask_left_next;
  logic [3:0]            mask_staged;
  logic                  mask_clock_enable;
  logic                  mask_clk;

  for (genvar t = 0; t < 4; t++) begin : g_mask_staged
    assign mask_staged[t] = st_valid[t] && (st[t].cls.setvl || st[t].cls.setmask || st[t].cls.compare);
  end

  // The reset term is needed here because 16 and 0xFFFF differ from the held values.
  assign mask_clock_enable = !rst_n || mask_valid || |mask_left_q || |mask_staged;

  vpu_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  // The ALU's mask write never meets a SETMASK of the same mask, which waits for it.
  always_comb begin
    vl_next = vl_q;
    mask_next = mask_q;
    for (int t = 0; t < 4; t++) begin
      if (grant[t] && st[t].cls.setvl) begin
        vl_next[t] = {1'b0, head_op[t][3:0]} + 5'd1;
      end
      for (int m = 0; m < 2; m++) begin
        if (grant[t] && st[t].cls.setmask && head_op[t][77] == 1'(m)) begin
          mask_next[t][m] = head_op[t][15:0];
        end else if (mask_valid && mask_thread == 2'(t) && mask_sel == 1'(m)) begin
          mask_next[t][m] = mask_value;
        end
      end
    end
  end

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        vl_q[t] <= 5'd16;
        mask_q[t][0] <= 16'hFFFF;
        mask_q[t][1] <= 16'hFFFF;
      end
    end else begin
      vl_q <= vl_next;
      mask_q <= mask_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!mask_clock_enable) begin
      assert (vl_next == vl_q && mask_next == mask_q && mask_left_next == mask_left_q)
        else $error("mask gate closed while VL, a mask or a mask counter changes");
    end
  end
`endif

  // SCOREBOARD UPDATE
  // Pending reads are kept per thread as one count and a flag per source register. A later
  // writer's first beat is at least 5 cycles after its issue, so it may issue 4 cycles before
  // the last read of its destination without being forwarded to it. A SETVL clears the
  // chain flags, so a chained consumer always has its producer's VL.
  for (genvar t = 0; t < 4; t++) begin : g_score
    logic [2:0]      vd;
    logic [2:0]      vs1;
    logic [2:0]      vs2;
    logic [4:0]      reads_next;
    logic [7:0]      pending_next;
    logic [7:0][4:0] wr_left_next;
    logic [7:0]      chain_ok_next;
    logic [7:0]      chain_load_next;
    logic [7:0][4:0] thread_wr_left_q;
    logic [7:0]      thread_chain_ok_q;
    logic [7:0]      thread_chain_load_q;
    logic [7:0]      write_busy;
    logic            write_clock_enable;
    logic            write_clk;

    assign vd = head_op[t][87:85];
    assign vs1 = head_op[t][84:82];
    assign vs2 = head_op[t][81:79];

    always_comb begin
      reads_next = count_down(reads_left_q[t]);
      pending_next = (reads_next == 5'd0) ? 8'd0 : read_pending_q[t];
      if (grant[t] && (st[t].cls.read1 || st[t].cls.read2)) begin
        reads_next = larger(reads_next, st[t].rd_left);
      end
      if (grant[t] && st[t].cls.read1) begin
        pending_next[vs1] = 1'b1;
      end
      if (grant[t] && st[t].cls.read2) begin
        pending_next[vs2] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reads_left_q[t] <= '0;
        read_pending_q[t] <= '0;
        acc_left_q[t] <= '0;
      end else begin
        reads_left_q[t] <= reads_next;
        read_pending_q[t] <= pending_next;
        if (grant[t] && st[t].cls.accum) begin
          acc_left_q[t] <= st[t].acc_left;
        end else begin
          acc_left_q[t] <= count_down(acc_left_q[t]);
        end
      end
    end

    // mask counters
    always_comb begin
      for (int m = 0; m < 2; m++) begin
        if (grant[t] && st[t].cls.compare && vd[0] == 1'(m)) begin
          mask_left_next[t][m] = st[t].mask_left;
        end else begin
          mask_left_next[t][m] = count_down(mask_left_q[t][m]);
        end
      end
    end

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        mask_left_q[t] <= '0;
      end else begin
        mask_left_q[t] <= mask_left_next[t];
      end
    end

    // write counters and chain flags
    always_comb begin
      for (int v = 0; v < 8; v++) begin
        if (grant[t] && st[t].cls.write && vd == 3'(v)) begin
          wr_left_next[v] = st[t].wr_left;
          chain_ok_next[v] = st[t].chainable;
          chain_load_next[v] = st[t].chainable && st[t].chain_load;
        end else begin
          wr_left_next[v] = count_down(wr_left_q[t][v]);
          chain_ok_next[v] = chain_ok_q[t][v];
          chain_load_next[v] = chain_load_q[t][v];
          if (grant[t] && st[t].cls.setvl) begin
            chain_ok_next[v] = 1'b0;
            chain_load_next[v] = 1'b0;
          end
        end
      end
    end

    for (genvar v = 0; v < 8; v++) begin : g_busy
      assign write_busy[v] = wr_left_q[t][v] != 5'd0;
    end

    // The gate has no reset or SETVL term. While it is closed every write counter of the
    // thread is zero, and a chain flag is read only while its counter is not, so a flag
    // that misses a reset or a SETVL is rewritten by the next grant of its vd before use.
    assign write_clock_enable = |write_busy || (st_valid[t] && st[t].cls.write);

    vpu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        thread_wr_left_q <= '0;
        thread_chain_ok_q <= '0;
        thread_chain_load_q <= '0;
      end else begin
        thread_wr_left_q <= wr_left_next;
        thread_chain_ok_q <= chain_ok_next;
        thread_chain_load_q <= chain_load_next;
      end
    end

    assign wr_left_q[t] = thread_wr_left_q;
    assign chain_ok_q[t] = thread_chain_ok_q;
    assign chain_load_q[t] = thread_chain_load_q;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!write_clock_enable) begin
        assert (wr_left_q[t] == (rst_n ? wr_left_next : '0)
                && (!rst_n || (grant[t] && st[t].cls.setvl)
                    || (chain_ok_next == chain_ok_q[t] && chain_load_next == chain_load_q[t])))
          else $error("write gate of thread %0d closed while its scoreboard changes", t);
      end
    end
`endif
  end

  // PIPE COUNTERS AND RETURN CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_left_q <= '0;
      vmul_left_q <= '0;
      alu_left_q <= '0;
      mac_busy_q <= '0;
      credits_q <= 4'd8;
    end else begin
      mac_left_q <= (take && granted.cls.mac_mult) ? granted.pipe_left : count_down(mac_left_q);
      vmul_left_q <= (take && granted.cls.vmul) ? granted.vmul_left : count_down(vmul_left_q);
      alu_left_q <= (take && granted.cls.alu) ? granted.pipe_left : count_down(alu_left_q);
      if (take && (granted.cls.mac_mult || granted.cls.readout)) begin
        mac_busy_q <= larger(count_down(mac_busy_q), granted.busy_left);
      end else begin
        mac_busy_q <= count_down(mac_busy_q);
      end
      credits_q <= credits_q - 4'(take && granted.cls.accret) + 4'(credit_return);
    end
  end

  // RESERVATION TABLES
  // Bit k of a table marks the slot k cycles ahead, so the tables shift down every cycle.
  // Only strided, indexed, permute, shared-bank and one-lane VMUL ops reach the far part.
  logic [3:0][30:2] rtab_next;
  logic [3:0][22:5] wtab_next;
  logic [3:0]       far_staged;
  logic             far_busy;
  logic             far_clock_enable;
  logic             far_clk;

  for (genvar t = 0; t < 4; t++) begin : g_far_staged
    assign far_staged[t] = st_valid[t] && st[t].far_reach;
  end

  always_comb begin
    far_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      far_busy = far_busy || |rtab_q[k][30:FAR_READ] || |wtab_q[k][22:FAR_WRITE];
    end
  end

  // No reset term, because a closed gate holds an all-zero far part, its reset value.
  assign far_clock_enable = far_busy || |far_staged;

  vpu_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (far_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_table
    logic [FAR_READ - 1:2]  read_near_q;
    logic [30:FAR_READ]     read_far_q;
    logic [FAR_WRITE - 1:5] write_near_q;
    logic [22:FAR_WRITE]    write_far_q;

    assign rtab_next[k] = {granted.read_slots[k][31], rtab_q[k][30:3] | granted.read_slots[k][30:3]};
    assign wtab_next[k] = {granted.write_slots[k][23], wtab_q[k][22:6] | granted.write_slots[k][22:6]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_near_q <= '0;
        write_near_q <= '0;
      end else begin
        read_near_q <= rtab_next[k][FAR_READ - 1:2];
        write_near_q <= wtab_next[k][FAR_WRITE - 1:5];
      end
    end

    always_ff @(posedge far_clk) begin
      if (!rst_n) begin
        read_far_q <= '0;
        write_far_q <= '0;
      end else begin
        read_far_q <= rtab_next[k][30:FAR_READ];
        write_far_q <= wtab_next[k][22:FAR_WRITE];
      end
    end

    assign rtab_q[k] = {read_far_q, read_near_q};
    assign wtab_q[k] = {write_far_q, write_near_q};

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!far_clock_enable) begin
        assert (read_far_q == (rst_n ? rtab_next[k][30:FAR_READ] : '0)
                && write_far_q == (rst_n ? wtab_next[k][22:FAR_WRITE] : '0))
          else $error("far gate closed while bank %0d's far reservations change", k);
      end
    end
`endif
  end

  // ISSUE RECORD
  logic record_clk;

  vpu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_mac <= 1'b0;
      rec_readout <= 1'b0;
      rec_alu <= 1'b0;
      rec_lsu <= 1'b0;
    end else begin
      rec_mac <= take && granted.cls.mac_mult;
      rec_readout <= take && granted.cls.readout;
      rec_alu <= take && granted.cls.alu;
      rec_lsu <= take && granted.cls.lsu;
    end
  end

  always_ff @(posedge record_clk) begin
    rec_thread <= grant_thread;
    rec_opcode <= granted_op[93:88];
    rec_vd <= granted_op[87:85];
    rec_vs1 <= granted_op[84:82];
    rec_vs2 <= granted_op[81:79];
    rec_vl <= granted_vl;
    rec_last <= granted.last;
    rec_rate <= granted.rate;
    rec_delay <= granted.delay;
    rec_read1 <= granted.cls.read1;
    rec_read2 <= granted.cls.read2;
    rec_beats <= granted.cls.beats;
    rec_elem_en <= granted_elem_en;
    rec_scalar <= granted_op[63:0];
  end

  // EVENTS
  // The issue and stall events reach the counters in their own cycle.
  logic issued;

  assign issued = take && !granted.cls.illegal;
  assign ev_op_issued = issued;
  assign ev_stall = |head_valid && !issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_illegal <= 1'b0;
      ev_chain <= 1'b0;
    end else begin
      ev_illegal <= take && granted.cls.illegal;
      ev_chain <= take && |(grant & chained_q);
    end
  end

  always_ff @(posedge record_clk) begin
    ev_illegal_thread <= grant_thread;
    ev_chain_latency <= latency_q[grant_thread];
  end

  // STATUS
  // The ALU and LSU raise their busy flags in the cycle after the start record, so the
  // record covers the gap.
  assign queued = head_valid;
  assign mac_active = mac_busy_q != 5'd0;
  assign alu_active = alu_busy || rec_alu;
  assign lsu_active = lsu_busy || rec_lsu;
  assign idle = queue_empty && ret_empty && !mac_active && !alu_active && !lsu_active;

endmodule
