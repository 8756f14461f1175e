`timescale 1ns/1ps

module vpu_tb;
  import vpu_tb_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns;
  logic   clk;
  logic   s_axi_aclk;
  logic   rst_n;
  logic   s_axi_aresetn;
  longint cycle;

  // DUT PORTS
  logic        op_valid;
  logic        op_ready;
  logic [95:0] op_data;
  logic        ret_valid;
  logic        ret_ready;
  logic [1:0]  ret_thread;
  logic [63:0] ret_data;
  logic        fill_valid;
  logic        fill_ready;
  logic [9:0]  fill_addr;
  logic [63:0] fill_data;
  logic        drain_req_valid;
  logic        drain_req_ready;
  logic [9:0]  drain_req_addr;
  logic        drain_valid;
  logic        drain_ready;
  logic [63:0] drain_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  vpu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_thread      (ret_thread),
    .ret_data        (ret_data),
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
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The AXI clock toggles on every rising edge of clk, so its rising edges coincide with clk's.
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // CHECKS
  vpu_ref model;
  string  test_name;
  int     checks_passed;
  int     checks_failed;
  int     failures_shown;
  bit     finished;
  longint watchdog_limit;
  bit     protocol_on;
  op_t    op_log[$];

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (failures_shown < 60) $display("FAIL cycle %0d: %s", cycle, what);
      failures_shown++;
    end
  endfunction

  function automatic void note(input string what);
    $display("NOTE cycle %0d: %s", cycle, what);
  endfunction

  function automatic string op_text(input op_t op);
    return $sformatf("%024h (thread %0d opcode %02h vd %0d vs1 %0d vs2 %0d mask_en %0d mask_sel %0d scalar %016h)",
                     op, op[95:94], op[93:88], op[87:85], op[84:82], op[81:79], op[78], op[77], op[63:0]);
  endfunction

  function automatic string writer_text(input int serial);
    if (serial <= 0 || serial > op_log.size()) return "fill";
    return $sformatf("op #%0d %s", serial, op_text(op_log[serial - 1]));
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      @(posedge clk);
      #(period_ns / 4.0);
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      if (checks_failed == 0 && checks_passed > 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (!finished && cycle > watchdog_limit) begin
      $display("FAIL cycle %0d: watchdog expired in test %s", cycle, test_name);
      checks_failed++;
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // RANDOM DATA
  function automatic bit [31:0] rand_elem(input int amplitude);
    int re;
    int im;
    re = int'($urandom_range(2 * amplitude - 1)) - amplitude;
    im = int'($urandom_range(2 * amplitude - 1)) - amplitude;
    return pack_elem(re, im);
  endfunction

  function automatic bit [63:0] rand_word(input int amplitude);
    return {rand_elem(amplitude), rand_elem(amplitude)};
  endfunction

  function automatic bit [63:0] rand64();
    return {$urandom(), $urandom()};
  endfunction

  // OP DRIVER
  op_t    op_pending[$];
  bit     op_taken;
  bit     op_flush;
  bit     op_hold;
  int     op_gap_pct;
  longint op_start_cycle;
  longint ops_accepted;
  longint op_taken_edge;    // clk edge of the latest transfer

  always @(negedge clk) begin
    if (op_flush) begin
      op_pending.delete();
      op_valid = 1'b0;
      op_taken = 1'b0;
      op_flush = 1'b0;
    end
    if (op_taken) begin
      void'(op_pending.pop_front());
      op_valid = 1'b0;
      op_taken = 1'b0;
    end
    if (!op_valid) op_data = {$urandom(), $urandom(), $urandom()};
    if (!op_valid && op_pending.size() != 0 && cycle >= op_start_cycle && !op_hold
        && (op_gap_pct == 0 || int'($urandom_range(99)) >= op_gap_pct)) begin
      op_valid = 1'b1;
      op_data = op_pending[0];
    end
    if (op_valid && op_ready) begin
      op_taken = 1'b1;
      ops_accepted++;
      op_taken_edge = cycle + 1;
    end
  end

  // Runs the op in the reference model and queues it for the port.
  ret_t ret_expected[4][$];

  function automatic void model_op(input op_t op);
    ret_t entry;
    op_log.push_back(op);
    if (model.execute(op)) begin
      entry.data = model.last_ret_data;
      entry.known = model.last_ret_known;
      entry.op = op;
      entry.serial = model.serial;
      ret_expected[op[95:94]].push_back(entry);
    end
  endfunction

  function automatic void send(input op_t op);
    model_op(op);
    op_pending.push_back(op);
  endfunction

  function automatic void send_op(input int thread, input bit [5:0] opcode, input int vd, input int vs1,
                                  input int vs2, input bit mask_en, input bit mask_sel, input bit [63:0] scalar);
    send(make_op(thread, opcode, vd, vs1, vs2, mask_en, mask_sel, scalar));
  endfunction

  // Per-thread op lists, sent one op of each thread in turn.
  op_t thread_ops[4][$];

  function automatic void queue_op(input int thread, input bit [5:0] opcode, input int vd, input int vs1,
                                   input int vs2, input bit mask_en, input bit mask_sel, input bit [63:0] scalar);
    op_t op;
    op = make_op(thread, opcode, vd, vs1, vs2, mask_en, mask_sel, scalar);
    model_op(op);
    thread_ops[thread].push_back(op);
  endfunction

  function automatic void send_interleaved();
    bit any;
    do begin
      any = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (thread_ops[t].size() != 0) begin
          op_pending.push_back(thread_ops[t].pop_front());
          any = 1'b1;
        end
      end
    end while (any);
  endfunction

  // RETURN MONITOR
  int        ret_ready_pct;
  bit        ret_hold;
  longint    returns_seen;
  longint    returns_by_thread[4];
  bit        ret_stalled;
  bit [1:0]  ret_last_thread;
  bit [63:0] ret_last_data;
  longint    ret_taken_edge;  // edge that took the latest beat
  longint    ret_first_edge;  // edge that took the first beat since it was set to -1

  always @(negedge clk) begin
    if (!finished) begin
      if (protocol_on && ret_stalled) begin
        check(ret_valid === 1'b1 && ret_thread == ret_last_thread && ret_data == ret_last_data,
              $sformatf("return beat changed before it was taken: thread %0d data %016h, now valid %0d thread %0d data %016h",
                        ret_last_thread, ret_last_data, ret_valid, ret_thread, ret_data));
      end
      ret_ready = !ret_hold && (ret_ready_pct >= 100 || int'($urandom_range(99)) < ret_ready_pct);
      ret_stalled = ret_valid && !ret_ready;
      ret_last_thread = ret_thread;
      ret_last_data = ret_data;
      if (ret_valid && ret_ready && cycle > 0) begin
        ret_t expected;
        int   t;
        t = ret_thread;
        returns_seen++;
        ret_taken_edge = cycle + 1;
        if (ret_first_edge < 0) ret_first_edge = cycle + 1;
        returns_by_thread[t]++;
        if (ret_expected[t].size() == 0) begin
          check(1'b0, $sformatf("return on thread %0d with none expected: %016h", t, ret_data));
        end else begin
          expected = ret_expected[t].pop_front();
          if (expected.known) begin
            check(ret_data == expected.data,
                  $sformatf("return %0d of thread %0d from op #%0d %s: expected %016h, seen %016h",
                            returns_by_thread[t], t, expected.serial, op_text(expected.op), expected.data, ret_data));
          end
        end
      end
    end
  end

  // FILL DRIVER
  typedef struct {
    bit [9:0]  address;
    bit [63:0] data;
  } fill_t;

  typedef struct {
    bit [9:0]  address;
    bit [63:0] data;
    longint    accepted;  // edge that took the fill
  } fill_record_t;

  fill_t        fill_q[$];
  fill_record_t fill_log[$];
  bit           fill_taken;
  bit           fill_flush;
  int           fill_gap_pct;
  longint       fill_start_cycle;
  longint       fills_accepted;
  longint       fill_wait;
  longint       fill_wait_max;

  always @(negedge clk) begin
    if (fill_flush) begin
      fill_q.delete();
      fill_log.delete();
      fill_valid = 1'b0;
      fill_taken = 1'b0;
      fill_flush = 1'b0;
    end
    if (fill_taken) begin
      fill_valid = 1'b0;
      fill_taken = 1'b0;
    end
    if (!fill_valid) begin
      fill_addr = 10'($urandom());
      fill_data = rand64();
    end
    if (!fill_valid && fill_q.size() != 0 && cycle >= fill_start_cycle
        && (fill_gap_pct == 0 || int'($urandom_range(99)) >= fill_gap_pct)) begin
      fill_t next;
      next = fill_q.pop_front();
      fill_valid = 1'b1;
      fill_addr = next.address;
      fill_data = next.data;
      fill_wait = 0;
    end
    if (fill_valid) begin
      if (fill_ready) begin
        fill_taken = 1'b1;
        fills_accepted++;
        fill_log.push_back('{address: fill_addr, data: fill_data, accepted: cycle + 1});
      end else begin
        fill_wait++;
        if (fill_wait > fill_wait_max) fill_wait_max = fill_wait;
      end
    end
  end

  function automatic void fill_word(input int word, input bit [63:0] data);
    model.fill(word, data);
    fill_q.push_back('{address: 10'(word), data: data});
  endfunction

  function automatic void fill_random(input int word, input int count, input int amplitude);
    for (int i = 0; i < count; i++) fill_word(word + i, rand_word(amplitude));
  endfunction

  // DRAIN DRIVER
  typedef struct {
    bit [9:0]  address;
    bit [63:0] data;
    longint    cycle;
    longint    accepted;  // edge that took the request
  } drain_answer_t;

  bit [9:0]      drain_q[$];
  bit [9:0]      drain_outstanding[$];
  longint        drain_accepted_at[$];
  longint        drain_last_answer;
  longint        drain_service_max;
  drain_answer_t drain_answers[$];
  bit            drain_req_taken;
  bit            drain_flush;
  int            drain_ready_pct;
  longint        drain_start_cycle;
  longint        drains_accepted;
  longint        drain_wait;
  longint        drain_wait_max;
  bit            drain_stalled;
  bit [63:0]     drain_last_data;

  always @(negedge clk) begin
    bit flushing;
    flushing = drain_flush;
    if (drain_flush) begin
      drain_q.delete();
      drain_outstanding.delete();
      drain_accepted_at.delete();
      drain_req_valid = 1'b0;
      drain_req_taken = 1'b0;
      drain_flush = 1'b0;
    end
    if (drain_req_taken) begin
      drain_req_valid = 1'b0;
      drain_req_taken = 1'b0;
    end
    if (!drain_req_valid) drain_req_addr = 10'($urandom());
    if (!drain_req_valid && drain_q.size() != 0 && cycle >= drain_start_cycle) begin
      drain_req_valid = 1'b1;
      drain_req_addr = drain_q.pop_front();
      drain_wait = 0;
    end

    if (!finished && protocol_on && drain_stalled) begin
      check(drain_valid === 1'b1 && drain_data == drain_last_data,
            $sformatf("drain word changed before it was taken: %016h, now valid %0d data %016h",
                      drain_last_data, drain_valid, drain_data));
    end
    drain_ready = drain_ready_pct >= 100 || int'($urandom_range(99)) < drain_ready_pct;
    drain_stalled = drain_valid && !drain_ready;
    drain_last_data = drain_data;
    // The ports are defined only from the first edge that samples rst_n low, so a word shown
    // before it (a gate-level netlist starts from a random state) is not a transfer.
    if (drain_valid && drain_ready && !finished && cycle > 0) begin
      // A word taken at the edge that samples rst_n low answers a request from before the reset,
      // whose record the flush in this same slot has already dropped.
      if (drain_outstanding.size() == 0) begin
        if (!flushing) check(1'b0, $sformatf("drain word %016h with no request outstanding", drain_data));
      end else begin
        longint accepted;
        accepted = drain_accepted_at.pop_front();
        if (cycle - (accepted > drain_last_answer ? accepted : drain_last_answer) > drain_service_max) begin
          drain_service_max = cycle - (accepted > drain_last_answer ? accepted : drain_last_answer);
        end
        drain_last_answer = cycle;
        drain_answers.push_back('{address: drain_outstanding.pop_front(), data: drain_data, cycle: cycle,
                                  accepted: accepted + 1});
      end
    end

    if (drain_req_valid) begin
      if (drain_req_ready) begin
        drain_req_taken = 1'b1;
        drains_accepted++;
        drain_outstanding.push_back(drain_req_addr);
        drain_accepted_at.push_back(cycle);
        if (drain_outstanding.size() > 4 && !finished) begin
          check(1'b0, $sformatf("drain port took a fifth request (word %0d) with four answers outstanding", drain_req_addr));
        end
      end else begin
        drain_wait++;
        if (drain_wait > drain_wait_max) drain_wait_max = drain_wait;
      end
    end
  end

  // CORE RESET PORT CHECKS
  localparam longint NEVER = 64'h1000_0000_0000_0000;

  longint core_reset_edge;
  longint core_release_edge;

  // The AXI domain sees a core reset at the first aclk edge at or after the edge that samples
  // rst_n low, and its readies may rise again from the first aclk edge after the edge that samples
  // it high. Edges are counted from the first rising edge of clk, so aclk edges are the odd ones.
  function automatic longint reset_seen_edge();
    return core_reset_edge[0] ? core_reset_edge : core_reset_edge + 1;
  endfunction

  function automatic longint reset_open_edge();
    if (core_release_edge == NEVER) return NEVER;
    return core_release_edge[0] ? core_release_edge + 2 : core_release_edge + 1;
  endfunction

  always @(negedge clk) begin
    if (!finished && cycle >= core_reset_edge && cycle <= core_release_edge + 1) begin
      check(op_ready === 1'b0 && fill_ready === 1'b0 && drain_req_ready === 1'b0 && ret_valid === 1'b0 && drain_valid === 1'b0,
            $sformatf("core reset (sampled low at edge %0d): op_ready %0d fill_ready %0d drain_req_ready %0d ret_valid %0d drain_valid %0d",
                      core_reset_edge, op_ready, fill_ready, drain_req_ready, ret_valid, drain_valid));
    end
  end

  // AXI MASTER
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_delay;
    int        data_delay;
    int        response_delay;
    int        id;
  } axi_request_t;

  localparam int AXI_IDS = 1024;

  axi_request_t axi_write_q[$];
  axi_request_t axi_read_q[$];
  bit           axi_done[AXI_IDS];
  bit           axi_aborted[AXI_IDS];
  bit [1:0]     axi_resp[AXI_IDS];
  bit [31:0]    axi_rdata[AXI_IDS];
  longint       axi_accept_edge[AXI_IDS];
  longint       axi_answer_edge[AXI_IDS];
  int           axi_next_id;
  int           axi_timeout_slots;
  bit           axi_reset_level;
  longint       axi_reset_edge;
  longint       axi_release_edge;
  longint       axi_slverr_count;
  longint       axi_start_cycle;

  axi_request_t wr_req;
  bit           wr_active;
  bit           wr_aw_done;
  bit           wr_w_done;
  bit           wr_aw_fire;
  bit           wr_w_fire;
  bit           wr_b_fire;
  int           wr_slots;
  int           wr_b_slots;
  bit           wr_b_stalled;
  bit [1:0]     wr_b_last;

  axi_request_t rd_req;
  bit           rd_active;
  bit           rd_ar_done;
  bit           rd_ar_fire;
  bit           rd_r_fire;
  int           rd_slots;
  int           rd_r_slots;
  bit           rd_r_stalled;
  bit [1:0]     rd_r_last_resp;
  bit [31:0]    rd_r_last_data;

  function automatic void axi_abort_all();
    if (wr_active) begin
      axi_done[wr_req.id] = 1'b1;
      axi_aborted[wr_req.id] = 1'b1;
    end
    if (rd_active) begin
      axi_done[rd_req.id] = 1'b1;
      axi_aborted[rd_req.id] = 1'b1;
    end
    wr_active = 1'b0;
    rd_active = 1'b0;
    wr_aw_fire = 1'b0;
    wr_w_fire = 1'b0;
    wr_b_fire = 1'b0;
    rd_ar_fire = 1'b0;
    rd_r_fire = 1'b0;
    wr_b_stalled = 1'b0;
    rd_r_stalled = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // What the port shows after aclk edge 'aclk_edge' while a reset holds it.
  function automatic void axi_reset_checks(input longint aclk_edge);
    bit axi_quiet;
    bit core_quiet;
    axi_quiet = aclk_edge >= axi_reset_edge && aclk_edge < axi_release_edge;
    core_quiet = aclk_edge >= reset_seen_edge() && aclk_edge < reset_open_edge();
    if (axi_quiet) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            $sformatf("AXI reset (sampled low at edge %0d): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d at edge %0d",
                      axi_reset_edge, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, aclk_edge));
    end else if (core_quiet) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready,
            $sformatf("core reset (sampled low at edge %0d): awready %0d wready %0d arready %0d at aclk edge %0d",
                      core_reset_edge, s_axi_awready, s_axi_wready, s_axi_arready, aclk_edge));
      // A response offered before the reset was seen is kept. A write taken at the edge that also
      // raises its SLVERR answer is still marked as firing here.
      if (s_axi_bvalid && !wr_b_stalled) begin
        check(s_axi_bresp == SLVERR && wr_active && (wr_aw_done || wr_aw_fire) && (wr_w_done || wr_w_fire),
              $sformatf("core reset: bvalid with bresp %0d for a write %s", s_axi_bresp,
                        (wr_active && (wr_aw_done || wr_aw_fire) && (wr_w_done || wr_w_fire)) ? "taken before the reset" : "not taken"));
      end
      if (s_axi_rvalid && !rd_r_stalled) begin
        check(s_axi_rresp == SLVERR && s_axi_rdata == 0 && rd_active && (rd_ar_done || rd_ar_fire),
              $sformatf("core reset: rvalid with rresp %0d rdata %08h for a read %s", s_axi_rresp, s_axi_rdata,
                        (rd_active && (rd_ar_done || rd_ar_fire)) ? "taken before the reset" : "not taken"));
      end
    end
  endfunction

  // AXI HANDSHAKES AROUND A CORE RESET
  // A handshake at the aclk edge that first sees a core reset was set up before it, and is
  // answered with SLVERR. Until the readies may rise again no channel takes a transfer, since the
  // control registers are held in reset. This runs after the master has driven its valids for
  // the next edge.
  longint axi_handshakes_in_reset;

  function automatic void core_reset_handshakes();
    longint edge_next;
    longint seen_edge;
    bit     aw;
    bit     w;
    bit     ar;
    edge_next = cycle + 1;
    seen_edge = reset_seen_edge();
    if (finished || core_reset_edge <= 3 || edge_next <= seen_edge || edge_next > reset_open_edge()) return;
    aw = s_axi_awvalid && s_axi_awready;
    w = s_axi_wvalid && s_axi_wready;
    ar = s_axi_arvalid && s_axi_arready;
    if (aw || w || ar) axi_handshakes_in_reset++;
    check(!(aw || w || ar),
          $sformatf("AXI handshake taken at edge %0d (awready %0d wready %0d arready %0d), core reset sampled low at edge %0d and seen at aclk edge %0d",
                    edge_next, aw, w, ar, core_reset_edge, seen_edge));
  endfunction

  function automatic void axi_master_slot();
    bit     releasing;
    longint aclk_edge;
    aclk_edge = cycle - 1;
    releasing = 1'b0;

    if (wr_b_fire) begin
      axi_done[wr_req.id] = 1'b1;
      wr_active = 1'b0;
      wr_b_fire = 1'b0;
      s_axi_bready = 1'b0;
    end
    if (rd_r_fire) begin
      axi_done[rd_req.id] = 1'b1;
      rd_active = 1'b0;
      rd_r_fire = 1'b0;
      s_axi_rready = 1'b0;
    end

    if (!finished) axi_reset_checks(aclk_edge);

    if (!finished && protocol_on && wr_b_stalled) begin
      check(s_axi_bvalid && s_axi_bresp == wr_b_last,
            $sformatf("write response changed before it was taken: bvalid %0d bresp %0d", s_axi_bvalid, s_axi_bresp));
    end
    if (!finished && protocol_on && rd_r_stalled) begin
      check(s_axi_rvalid && s_axi_rresp == rd_r_last_resp && s_axi_rdata == rd_r_last_data,
            $sformatf("read response changed before it was taken: rvalid %0d rresp %0d rdata %08h",
                      s_axi_rvalid, s_axi_rresp, s_axi_rdata));
    end

    if (s_axi_aresetn !== axi_reset_level) begin
      s_axi_aresetn = axi_reset_level;
      if (!axi_reset_level) begin
        axi_reset_edge = cycle + 1;
        axi_release_edge = NEVER;
      end else begin
        axi_release_edge = cycle + 1;
        releasing = 1'b1;
      end
    end
    if (!s_axi_aresetn) begin
      axi_abort_all();
      return;
    end

    // write channel
    if (wr_aw_fire) begin
      s_axi_awvalid = 1'b0;
      wr_aw_done = 1'b1;
      wr_aw_fire = 1'b0;
    end
    if (wr_w_fire) begin
      s_axi_wvalid = 1'b0;
      wr_w_done = 1'b1;
      wr_w_fire = 1'b0;
    end
    if (!wr_active && !releasing && cycle >= axi_start_cycle && axi_write_q.size() != 0) begin
      wr_req = axi_write_q.pop_front();
      wr_active = 1'b1;
      wr_aw_done = 1'b0;
      wr_w_done = 1'b0;
      wr_slots = 0;
      wr_b_slots = 0;
    end
    wr_b_stalled = 1'b0;
    if (wr_active) begin
      if (!finished && protocol_on && wr_aw_done && wr_w_done) begin
        check(!s_axi_awready && !s_axi_wready,
              $sformatf("awready %0d wready %0d while a write to %03h waits for its response",
                        s_axi_awready, s_axi_wready, wr_req.address));
      end
      if (!wr_aw_done && !s_axi_awvalid && wr_slots >= wr_req.address_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = wr_req.address;
      end
      if (!wr_w_done && !s_axi_wvalid && wr_slots >= wr_req.data_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = wr_req.data;
        s_axi_wstrb = wr_req.strobe;
      end
      if (wr_aw_done && wr_w_done) begin
        s_axi_bready = wr_b_slots >= wr_req.response_delay;
        wr_b_slots++;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        wr_aw_fire = 1'b1;
        axi_accept_edge[wr_req.id] = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) wr_w_fire = 1'b1;
      if (s_axi_bvalid) begin
        if (!(wr_aw_done && wr_w_done)) begin
          check(1'b0, $sformatf("bvalid before the write to %03h was taken", wr_req.address));
        end else if (s_axi_bready) begin
          wr_b_fire = 1'b1;
          axi_resp[wr_req.id] = s_axi_bresp;
          axi_answer_edge[wr_req.id] = cycle + 1;
          if (s_axi_bresp == SLVERR) axi_slverr_count++;
        end else begin
          wr_b_stalled = 1'b1;
          wr_b_last = s_axi_bresp;
        end
      end
      wr_slots++;
      if (wr_slots > axi_timeout_slots) begin
        check(1'b0, $sformatf("AXI write to %03h not answered after %0d aclk cycles", wr_req.address, axi_timeout_slots));
        axi_done[wr_req.id] = 1'b1;
        axi_aborted[wr_req.id] = 1'b1;
        wr_active = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        wr_aw_fire = 1'b0;
        wr_w_fire = 1'b0;
      end
    end else if (s_axi_bvalid && protocol_on && !finished) begin
      check(1'b0, "bvalid with no write outstanding");
    end
    if (!s_axi_awvalid) s_axi_awaddr = 12'($urandom());
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom();
      s_axi_wstrb = 4'($urandom());
    end

    // read channel
    if (rd_ar_fire) begin
      s_axi_arvalid = 1'b0;
      rd_ar_done = 1'b1;
      rd_ar_fire = 1'b0;
    end
    if (!rd_active && !releasing && cycle >= axi_start_cycle && axi_read_q.size() != 0) begin
      rd_req = axi_read_q.pop_front();
      rd_active = 1'b1;
      rd_ar_done = 1'b0;
      rd_slots = 0;
      rd_r_slots = 0;
    end
    rd_r_stalled = 1'b0;
    if (rd_active) begin
      if (!finished && protocol_on && rd_ar_done) begin
        check(!s_axi_arready, $sformatf("arready high while a read of %03h waits for its data", rd_req.address));
      end
      if (!rd_ar_done && !s_axi_arvalid && rd_slots >= rd_req.address_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = rd_req.address;
      end
      if (rd_ar_done) begin
        s_axi_rready = rd_r_slots >= rd_req.response_delay;
        rd_r_slots++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        rd_ar_fire = 1'b1;
        axi_accept_edge[rd_req.id] = cycle + 1;
      end
      if (s_axi_rvalid) begin
        if (!rd_ar_done) begin
          check(1'b0, $sformatf("rvalid before the read of %03h was taken", rd_req.address));
        end else begin
          if (s_axi_rresp == SLVERR && !finished) begin
            check(s_axi_rdata == 0, $sformatf("SLVERR read of %03h with data %08h", rd_req.address, s_axi_rdata));
          end
          if (s_axi_rready) begin
            rd_r_fire = 1'b1;
            axi_resp[rd_req.id] = s_axi_rresp;
            axi_answer_edge[rd_req.id] = cycle + 1;
            axi_rdata[rd_req.id] = s_axi_rdata;
            if (s_axi_rresp == SLVERR) axi_slverr_count++;
          end else begin
            rd_r_stalled = 1'b1;
            rd_r_last_resp = s_axi_rresp;
            rd_r_last_data = s_axi_rdata;
          end
        end
      end
      rd_slots++;
      if (rd_slots > axi_timeout_slots) begin
        check(1'b0, $sformatf("AXI read of %03h not answered after %0d aclk cycles", rd_req.address, axi_timeout_slots));
        axi_done[rd_req.id] = 1'b1;
        axi_aborted[rd_req.id] = 1'b1;
        rd_active = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        rd_ar_fire = 1'b0;
      end
    end else if (s_axi_rvalid && protocol_on && !finished) begin
      check(1'b0, "rvalid with no read outstanding");
    end
    if (!s_axi_arvalid) s_axi_araddr = 12'($urandom());
    core_reset_handshakes();
  endfunction

  // Inputs change in the middle of the low phase of s_axi_aclk.
  always @(negedge clk) begin
    if (s_axi_aclk == 1'b0) axi_master_slot();
  end

  function automatic int axi_new_id();
    int id;
    id = axi_next_id;
    axi_next_id = (axi_next_id + 1) % AXI_IDS;
    axi_done[id] = 1'b0;
    axi_aborted[id] = 1'b0;
    axi_resp[id] = 2'b11;
    axi_rdata[id] = '0;
    axi_accept_edge[id] = -1;
    axi_answer_edge[id] = -1;
    return id;
  endfunction

  function automatic int axi_post_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                        input int address_delay, input int data_delay, input int response_delay);
    int id;
    id = axi_new_id();
    axi_write_q.push_back('{address: address, data: data, strobe: strobe, address_delay: address_delay,
                            data_delay: data_delay, response_delay: response_delay, id: id});
    return id;
  endfunction

  function automatic int axi_post_read(input bit [11:0] address, input int address_delay, input int response_delay);
    int id;
    id = axi_new_id();
    axi_read_q.push_back('{address: address, data: '0, strobe: '0, address_delay: address_delay,
                           data_delay: 0, response_delay: response_delay, id: id});
    return id;
  endfunction

  task automatic axi_wait(input int id);
    while (!axi_done[id]) @(negedge clk);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response);
    int id;
    id = axi_post_write(address, data, 4'hF, 0, 0, 0);
    axi_wait(id);
    response = axi_aborted[id] ? 2'b11 : axi_resp[id];
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    int id;
    id = axi_post_read(address, 0, 0);
    axi_wait(id);
    data = axi_rdata[id];
    response = axi_aborted[id] ? 2'b11 : axi_resp[id];
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, response);
    check(response == OKAY, $sformatf("write of %08h to %03h answered %0d", data, address, response));
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read_reg(address, data);
    check(data == expected, $sformatf("%s: register %03h expected %08h, seen %08h", what, address, expected, data));
  endtask

  // SEQUENCING
  task automatic wait_sent(input int timeout = 20000);
    int waited;
    waited = 0;
    while ((op_pending.size() != 0 || op_valid) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(waited < timeout, $sformatf("%0d ops still not taken after %0d cycles, next %s", op_pending.size(), timeout,
                                       op_pending.size() != 0 ? op_text(op_pending[0]) : "none"));
  endtask

  function automatic int returns_pending();
    return ret_expected[0].size() + ret_expected[1].size() + ret_expected[2].size() + ret_expected[3].size();
  endfunction

  task automatic wait_returns(input int timeout = 20000);
    int waited;
    waited = 0;
    while (returns_pending() != 0 && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(waited < timeout, $sformatf("returns missing after %0d cycles: %0d %0d %0d %0d per thread", timeout,
                                       ret_expected[0].size(), ret_expected[1].size(), ret_expected[2].size(),
                                       ret_expected[3].size()));
  endtask

  task automatic wait_idle(input int timeout = 20000);
    bit [31:0] status;
    int        polls;
    wait_sent(timeout);
    wait_returns(timeout);
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    check(status[0], $sformatf("STATUS.IDLE still 0 (STATUS %08h) after %0d polls", status, polls));
  endtask

  task automatic wait_fills(input int timeout = 20000);
    int waited;
    waited = 0;
    while ((fill_q.size() != 0 || fill_valid) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(waited < timeout, $sformatf("%0d fills still not taken after %0d cycles", fill_q.size(), timeout));
    wait_cycles(8);
  endtask

  task automatic drain_words(input int word, input int count, input int timeout = 20000);
    int waited;
    drain_answers.delete();
    for (int i = 0; i < count; i++) drain_q.push_back(10'(word + i));
    waited = 0;
    while (drain_answers.size() < count && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(waited < timeout, $sformatf("%0d of %0d drain answers after %0d cycles", drain_answers.size(), count, timeout));
  endtask

  // Drains words and compares every element that the model knows.
  task automatic check_memory(input int word, input int count, input string what);
    int mismatches;
    int compared;
    drain_words(word, count);
    mismatches = 0;
    compared = 0;
    foreach (drain_answers[i]) begin
      int        w;
      bit [63:0] expected;
      bit [63:0] care;
      w = drain_answers[i].address;
      check(w == ((word + i) & 1023), $sformatf("drain answer %0d for word %0d, expected word %0d", i, w, (word + i) & 1023));
      expected = model.mem[w];
      care = {{32{model.mem_known[w][1]}}, {32{model.mem_known[w][0]}}};
      if (care != 0) begin
        compared++;
        if (((drain_answers[i].data ^ expected) & care) != 0) begin
          mismatches++;
          check(1'b0, $sformatf("%s: word %0d expected %016h, seen %016h (last written by %s)", what, w,
                                expected & care, drain_answers[i].data & care, writer_text(model.mem_writer[w])));
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d words differ", what, mismatches, compared));
  endtask

  // REGISTER HELPERS
  function automatic void init_registers(input int thread, input int element);
    for (int v = 0; v < 8; v++) send_op(thread, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(element + 16 * v, 0));
  endfunction

  function automatic void dump_registers(input int thread, input int element);
    send_op(thread, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    for (int v = 0; v < 8; v++) send_op(thread, VST, 0, v, 0, 1'b0, 1'b0, lsu_scalar(element + 16 * v, 0));
  endfunction

  // RESETS
  function automatic void flush_ports();
    op_flush = 1'b1;
    fill_flush = 1'b1;
    drain_flush = 1'b1;
    for (int t = 0; t < 4; t++) ret_expected[t].delete();
    thread_ops[0].delete();
    thread_ops[1].delete();
    thread_ops[2].delete();
    thread_ops[3].delete();
  endfunction

  // Called at a negedge. The pin is sampled low at the next edge.
  task automatic core_reset_assert();
    protocol_on = 1'b0;
    rst_n = 1'b0;
    core_reset_edge = cycle + 1;
    core_release_edge = NEVER;
    flush_ports();
    drain_answers.delete();
    model.reset_core();
  endtask

  // Releases rst_n at an edge that is (1) or is not (0) an aclk edge, and returns at the negedge before
  // that edge. Traffic queued before the next negedge is offered in the first cycle after the reset.
  task automatic core_reset_release(input bit on_aclk_edge);
    @(negedge clk);
    while ((s_axi_aclk == 1'b0) != on_aclk_edge) @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    op_start_cycle = cycle + 1;
    fill_start_cycle = cycle + 1;
    drain_start_cycle = cycle + 1;
    axi_start_cycle = cycle + 1;
  endtask

  task automatic core_reset(input int length, input bit on_aclk_edge);
    core_reset_assert();
    wait_cycles(length);
    core_reset_release(on_aclk_edge);
    wait_cycles(2);
    protocol_on = 1'b1;
  endtask

  task automatic wait_op_ready(input int timeout);
    int waited;
    waited = 0;
    while (op_ready !== 1'b1 && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(op_ready === 1'b1, $sformatf("op_ready not raised %0d cycles after reset", timeout));
  endtask

  // Both resets from time zero. Outputs are judged from the third edge, once the reset has acted.
  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_reset_level = 1'b0;
    s_axi_aresetn = 1'b0;
    core_reset_edge = 3;
    core_release_edge = NEVER;
    axi_reset_edge = 3;
    axi_release_edge = NEVER;
    wait_cycles(12);
    axi_reset_level = 1'b1;
    wait_cycles(2);
    while (s_axi_aclk != 1'b0) @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    wait_cycles(2);
    protocol_on = 1'b1;
    wait_op_ready(40);
  endtask

  task automatic restore_defaults();
    op_gap_pct = 0;
    fill_gap_pct = 0;
    ret_ready_pct = 100;
    drain_ready_pct = 100;
    ret_hold = 1'b0;
    op_hold = 1'b0;
  endtask

  // SHARED TRAFFIC
  bit axi_background_stop;
  bit axi_background_running;
  bit axi_background_writes;

  // Thread t loads from words 256t to 256t+55, keeps coefficients at 256t+64, stores to 256t+128
  // to 256t+191 and dumps its registers at 256t+192. Background fills go to 256t+248 and up.
  task automatic traffic_setup();
    for (int t = 0; t < 4; t++) fill_random(256 * t, 72, 4096);
    wait_fills();
    for (int t = 0; t < 4; t++) send_op(t, VLD, 4, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 128, 0));
  endtask

  function automatic void traffic_ops(input int iterations);
    for (int k = 0; k < iterations; k++) begin
      for (int t = 0; t < 4; t++) begin
        int w;
        w = k % 4;
        send_op(t, VLD, w, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + (k * 7) % 96, 0));
        send_op(t, VMACZ, 0, w, 4, 1'b0, 1'b0, 64'd0);
        send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        send_op(t, VADD, 5, w, 4, 1'b0, 1'b0, 64'd0);
        send_op(t, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 256 + 16 * (k % 8), 0));
      end
    end
  endfunction

  function automatic void traffic_fills(input int count);
    for (int i = 0; i < count; i++) fill_word(256 * (i % 4) + 248 + (i / 4) % 8, rand64());
  endfunction

  function automatic void traffic_drains(input int count);
    for (int i = 0; i < count; i++) drain_q.push_back(10'(256 * (i % 4) + (i / 4) % 56));
  endfunction

  function automatic void check_drain_answers(input string what);
    int mismatches;
    mismatches = 0;
    foreach (drain_answers[i]) begin
      int        w;
      bit [63:0] care;
      w = drain_answers[i].address;
      care = {{32{model.mem_known[w][1]}}, {32{model.mem_known[w][0]}}};
      if (((drain_answers[i].data ^ model.mem[w]) & care) != 0) begin
        mismatches++;
        check(1'b0, $sformatf("%s: drain of word %0d expected %016h, seen %016h", what, w, model.mem[w] & care,
                              drain_answers[i].data & care));
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d drain answers differ", what, mismatches, drain_answers.size()));
  endfunction

  task automatic axi_background();
    bit [31:0] data;
    bit [1:0]  response;
    int        step;
    axi_background_running = 1'b1;
    step = 0;
    while (!axi_background_stop) begin
      case (step % 4)
        0: begin
          axi_read(REG_ID, data, response);
          if (response == OKAY) check(data == ID_VALUE, $sformatf("background read of ID gave %08h", data));
        end
        1: begin
          if (axi_background_writes) axi_write(REG_CONTROL, 32'h3, response);
          else axi_read(REG_CONTROL, data, response);
        end
        2: axi_read(REG_STATUS, data, response);
        default: begin
          if (axi_background_writes) axi_write(REG_ERROR, 32'h0, response);
          else axi_read(REG_FILL_LIMIT, data, response);
        end
      endcase
      check(response == OKAY || (response == SLVERR && core_reset_edge > 3) || (response == 2'b11 && axi_reset_edge > 3),
            $sformatf("background AXI access %0d answered %0d", step, response));
      step++;
    end
    axi_background_running = 1'b0;
  endtask

  task automatic stop_axi_background();
    int waited;
    axi_background_stop = 1'b1;
    waited = 0;
    while (axi_background_running && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    check(!axi_background_running, "background AXI accesses did not finish");
  endtask

  task automatic quick_program(input string what);
    traffic_setup();
    traffic_ops(4);
    for (int t = 0; t < 4; t++) dump_registers(t, 512 * t + 384);
    wait_idle();
    check_memory(0, 1024, what);
  endtask

  // WORKLOAD
  // Threads 0 and 1 run a 16-tap complex FIR over a sliding window, one output per load. Threads 2 and 3
  // correlate each window against three sequences held in registers. The MAC share is measured from the
  // COUNT_CLEAR write to a write that stops the counters, both while ops keep flowing, and both counters
  // are then read.
  task automatic test_workload();
    int        rounds;
    longint    first_op;
    int        total_ops;
    bit [31:0] cycles;
    bit [31:0] mac_beats;
    bit [31:0] stalls;
    bit [31:0] ops;
    bit [31:0] chain;
    real       busy;
    watchdog_limit = 30000;
    rounds = 48;

    for (int t = 0; t < 4; t++) begin
      fill_random(256 * t, 48, 4096);
      fill_random(256 * t + 128, 24, 4096);
    end
    wait_fills();

    first_op = ops_accepted;
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 3; c++) send_op(t, VLD, 4 + c, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 256 + 16 * c, 0));
    end
    // Windows never share a bank with the coefficients, since such an op would run at half rate.
    for (int k = 0; k < rounds; k++) begin
      for (int t = 0; t < 4; t++) begin
        if (t < 2) begin
          send_op(t, VLD, 1 + k % 3, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + k, 0));
          send_op(t, VMACZ, 0, 1 + k % 3, 4, 1'b0, 1'b0, 64'd0);
          send_op(t, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        end else begin
          int window;
          int code;
          window = k / 3;
          code = k % 3;
          if (code == 0) send_op(t, VLD, window % 2 ? 7 : 3, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + window, 0));
          send_op(t, VMACCZ, 0, window % 2 ? 7 : 3, 4 + code, 1'b0, 1'b0, 64'd0);
          send_op(t, code == 2 ? ACCRET : ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        end
      end
    end
    total_ops = op_pending.size();

    while (ops_accepted < first_op + total_ops / 8) @(negedge clk);
    write_reg(REG_CONTROL, 32'h7);
    while (ops_accepted < first_op + total_ops * 7 / 8) @(negedge clk);
    check(op_pending.size() != 0, "workload ops ran out before the measuring window closed");
    write_reg(REG_CONTROL, 32'h1);
    read_reg(REG_CYCLES, cycles);
    read_reg(REG_MAC_BEATS, mac_beats);
    read_reg(REG_STALLS, stalls);
    read_reg(REG_OPS, ops);
    write_reg(REG_CONTROL, 32'h3);

    check(cycles > 500, $sformatf("measuring window of %0d cycles is too short", cycles));
    check(mac_beats <= cycles, $sformatf("MAC_BEATS %0d above CYCLES %0d", mac_beats, cycles));
    busy = cycles == 0 ? 0.0 : 100.0 * real'(mac_beats) / real'(cycles);
    $display("workload window: CYCLES %0d MAC_BEATS %0d OPS %0d STALLS %0d", cycles, mac_beats, ops, stalls);
    $display("FIGURE mac_busy_pct %0.1f", busy);
    check(busy >= 85.0, $sformatf("MAC busy %0.1f%% below 85%%", busy));

    wait_idle();
    read_reg(REG_CHAIN_LATENCY, chain);
    note($sformatf("CHAIN_LATENCY %0d after the workload", chain));
    check(returns_seen == 4 * rounds, $sformatf("%0d returns seen, %0d expected", returns_seen, 4 * rounds));
  endtask

  // CHAIN
  task automatic read_chain_latency(output int latency);
    bit [31:0] data;
    read_reg(REG_CHAIN_LATENCY, data);
    check(data[31:5] == 0, $sformatf("CHAIN_LATENCY upper bits set: %08h", data));
    latency = data[4:0];
  endtask

  task automatic test_chain();
    int latency;
    watchdog_limit = 80000;

    // Thread t: data at words 256t to 256t+63 with an index table at 256t+56, stores at 256t+128,
    // register dump at 256t+192.
    for (int t = 0; t < 4; t++) begin
      fill_random(256 * t, 56, 8192);
      for (int i = 0; i < 8; i++) fill_word(256 * t + 56 + i, {16'($urandom()), 16'($urandom_range(63)), 16'($urandom()), 16'($urandom_range(63))});
    end
    wait_fills();
    for (int t = 0; t < 4; t++) begin
      send_op(t, VLD, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 64, 0));
      send_op(t, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'd0);
      send_op(t, VLD, 7, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 112, 0));
    end
    wait_idle();

    // latency figure: a load and its consumer back to back on an idle block
    send_op(0, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(0, 0));
    send_op(0, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    wait_idle();
    read_chain_latency(latency);
    $display("FIGURE load_chain_cycles %0d", latency);
    check(latency != 0, "CHAIN_LATENCY is 0 after a load with a consumer issued behind it");
    check(latency >= 6 && latency <= 8, $sformatf("load-to-chain latency %0d outside 6 to 8", latency));

    for (int t = 0; t < 4; t++) begin
      send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 2, 0));
      send_op(t, VADD, 3, 1, 2, 1'b0, 1'b0, 64'd0);
      wait_idle();
      read_chain_latency(latency);
      note($sformatf("thread %0d load to VADD chain latency %0d", t, latency));
      check(latency >= 6 && latency <= 8, $sformatf("thread %0d load to VADD latency %0d outside 6 to 8", t, latency));
      send_op(t, VLDS, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 4, 3));
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      read_chain_latency(latency);
      note($sformatf("thread %0d strided load to VMACZ chain latency %0d", t, latency));
      check(latency <= 8, $sformatf("thread %0d strided load latency %0d above 8", t, latency));
    end

    // producers with masks or short vector lengths, each with its consumer right behind it
    for (int t = 0; t < 4; t++) begin
      int data;
      int store;
      data = 512 * t;
      store = 512 * t + 256;

      send_op(t, SETMASK, 0, 0, 0, 1'b0, 1'b0, 64'h00FF);
      send_op(t, SETMASK, 0, 0, 0, 1'b0, 1'b1, 64'hA5A5);
      send_op(t, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      send_op(t, VLD, 1, 0, 0, 1'b1, 1'b0, lsu_scalar(data + 1, 0));
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, VADD, 5, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(store, 0));
      wait_idle();

      send_op(t, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'h0123_4567_0003_FFFD);
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd7);
      wait_idle();
      send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 3, 0));
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();

      send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 5, 0));
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd5);
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      wait_idle();

      send_op(t, VADD, 3, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, VMACZ, 0, 3, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();

      send_op(t, VSPLAT, 3, 0, 0, 1'b0, 1'b0, 64'h7FFF_8000);
      wait_idle();
      send_op(t, VSUB, 3, 2, 1, 1'b1, 1'b1, 64'd0);
      send_op(t, VMACCZ, 0, 3, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();

      send_op(t, VMUL, 4, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, VADD, 5, 4, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(store + 16, 0));
      wait_idle();

      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd3);
      send_op(t, VMUL, 4, 2, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      send_op(t, VADD, 6, 4, 1, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(store + 32, 0));
      wait_idle();

      send_op(t, VPERM, 6, 2, 0, 1'b0, 1'b0, 64'h0F1E_2D3C_4B5A_6978 ^ {32'h0, $urandom()});
      send_op(t, VMACZ, 0, 6, 1, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();

      send_op(t, VLDS, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 7, 3));
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      send_op(t, VLDS, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data, 8));
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      send_op(t, VLDX, 1, 0, 7, 1'b0, 1'b0, lsu_scalar(data + 9, 0));
      send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();

      send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 9, 0));
      send_op(t, VMACZ, 0, 1, 2, 1'b1, 1'b0, 64'd0);
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();

      send_op(t, VSPLAT, 4, 0, 0, 1'b1, 1'b1, {32'h0, $urandom()});
      send_op(t, VADD, 5, 4, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(store + 48, 0));
      wait_idle();

      send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 11, 0));
      send_op(t, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(store + 64, 0));
      wait_idle();
      send_op(t, VLD, 1, 0, 0, 1'b1, 1'b0, lsu_scalar(data + 13, 0));
      send_op(t, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(store + 80, 0));
      wait_idle();
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd2);
      send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 15, 0));
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      send_op(t, VSUB, 3, 1, 2, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(store + 96, 0));
      wait_idle();
    end

    for (int t = 0; t < 4; t++) dump_registers(t, 512 * t + 384);
    wait_idle();
    check_memory(0, 1024, "chain results");

    for (int t = 0; t < 4; t++) slow_consumers(t);
    check_memory(0, 1024, "consumers slower than their producers");

    for (int t = 0; t < 4; t++) chain_rules(t);
  endtask

  // Chained consumers that read slower than their producers write. A stride of 8 elements puts
  // the two elements of a beat in different words of one bank, so the store is split and runs
  // at rate 4, with a read-modify-write for every element. With one MAC lane a multiply chained
  // to a load runs at rate 2. Thread t reads words 64t to 64t+63 and stores to words 512+64t
  // to 575+64t and 768+64t to 831+64t, where a second strided store fills the other halves.
  task automatic slow_consumers(input int t);
    int data;
    int first;
    int second;
    int latency;
    data = 128 * t;
    first = 1024 + 128 * t;
    second = 1536 + 128 * t;

    fill_random(64 * t, 64, 8192);
    fill_random(512 + 64 * t, 64, 8192);
    fill_random(768 + 64 * t, 64, 8192);
    wait_fills();
    send_op(t, VLD, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(data, 0));
    send_op(t, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 16, 0));
    send_op(t, VLD, 5, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 32, 0));
    wait_idle();

    send_op(t, VADD, 1, 2, 3, 1'b0, 1'b0, 64'd0);
    send_op(t, VSTS, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(first + 1, 8));
    wait_idle();

    send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 5, 0));
    send_op(t, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
    send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    wait_idle();
    read_chain_latency(latency);
    check(latency >= 6 && latency <= 8, $sformatf("thread %0d: one-lane VMACZ behind a load, chain latency %0d", t, latency));

    send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 7, 0));
    send_op(t, VMUL, 4, 1, 3, 1'b0, 1'b0, 64'd0);
    send_op(t, VSTS, 0, 4, 0, 1'b0, 1'b0, lsu_scalar(first, 8));
    wait_idle();
    read_chain_latency(latency);
    check(latency >= 6 && latency <= 8, $sformatf("thread %0d: one-lane VMUL behind a load, chain latency %0d", t, latency));

    send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 9, 0));
    send_op(t, VMACZ, 0, 1, 5, 1'b0, 1'b0, 64'd0);
    send_op(t, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    wait_idle();

    send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 3, 0));
    send_op(t, VSTS, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(second + 1, 8));
    wait_idle();

    send_op(t, VPERM, 6, 3, 0, 1'b0, 1'b0, 64'h0F1E_2D3C_4B5A_6978);
    send_op(t, VSTS, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(second, 8));
    send_op(t, VSUB, 1, 3, 2, 1'b0, 1'b0, 64'd0);
    send_op(t, VSTS, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(second + 2, 16));
    wait_idle();
  endtask

  // Every register of thread t in turn as a producer that must not chain and as a load with a
  // chained consumer. Sources come from words 64t to 127+64t, results go to words 512+128t to
  // 639+128t.
  task automatic chain_rules(input int t);
    int data;
    int result;
    int latency;
    data = 128 * t;
    result = 1024 + 256 * t;

    fill_random(64 * t, 128, 8192);
    wait_fills();
    for (int v = 0; v < 8; v++) send_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 16 * v, 0));
    wait_idle();

    // producers that must not chain, each with a store of its register right behind
    for (int v = 0; v < 8; v++) begin
      // ACCWR puts its one beat on the bus at I+7, after a chained consumer would have read beat 0
      send_op(t, VMACZ, 0, (v + 1) % 8, (v + 2) % 8, 1'b0, 1'b0, 64'd0);
      send_op(t, ACCWR, v, 0, 0, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, v, 0, 1'b0, 1'b0, lsu_scalar(result + 16 * v, 0));
      wait_idle();

      // a permute of VL 2 is chainable, but not to a consumer of VL 16
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd1);
      send_op(t, VPERM, v, (v + 3) % 8, 0, 1'b0, 1'b0, rand64());
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      send_op(t, VST, 0, v, 0, 1'b0, 1'b0, lsu_scalar(result + 128 + 16 * v, 0));
      wait_idle();
    end
    check_memory(512 + 128 * t, 128, $sformatf("thread %0d: consumers of producers that must not chain", t));

    // Load to chain per register, with two consumers that give different latencies. With VL 6 the
    // load writes its bank at I+6 to I+8, so a consumer that writes the same bank can start no
    // earlier than I+4, which gives 7. A consumer that writes another bank starts at I+3, which
    // gives 6.
    for (int v = 0; v < 8; v++) begin
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd5);
      send_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 16 * ((v + 1) % 8), 0));
      send_op(t, VADD, v ^ 4, v, v ^ 1, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, v ^ 4, 0, 1'b0, 1'b0, lsu_scalar(result + 16 * v, 0));
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      wait_idle();
      read_chain_latency(latency);
      check(latency == 7, $sformatf("thread %0d: VL 6, VADD into the bank of the VLD of v%0d, chain latency %0d, expected 7",
                                    t, v, latency));

      send_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 16 * ((v + 5) % 8), 0));
      send_op(t, VADD, v ^ 2, v, v ^ 1, 1'b0, 1'b0, 64'd0);
      send_op(t, VST, 0, v ^ 2, 0, 1'b0, 1'b0, lsu_scalar(result + 128 + 16 * v, 0));
      wait_idle();
      read_chain_latency(latency);
      check(latency == 6, $sformatf("thread %0d: VADD right behind the VLD of v%0d, chain latency %0d, expected 6", t, v, latency));
    end
    check_memory(512 + 128 * t, 128, $sformatf("thread %0d: consumers chained to loads", t));
  endtask

  // CORE RESET
  task automatic test_core_reset();
    longint    mark;
    longint    release_edge;
    int        first_read;
    bit [31:0] data;
    watchdog_limit = 40000;

    traffic_setup();
    write_reg(REG_FILL_LIMIT, 32'h33);
    send_op(1, 6'h3F, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    wait_idle();
    expect_reg(REG_ERROR, 32'h11, "illegal op before the reset");

    // mid-traffic
    ret_ready_pct = 70;
    drain_ready_pct = 70;
    traffic_ops(12);
    traffic_fills(200);
    traffic_drains(200);
    axi_background_stop = 1'b0;
    axi_background_writes = 1'b1;
    fork
      axi_background();
    join_none
    mark = ops_accepted;
    while (ops_accepted < mark + 60 || returns_seen < 4 || fills_accepted < 40 || drains_accepted < 40) begin
      @(negedge clk);
      if (cycle > watchdog_limit - 100) break;
    end
    check(ops_accepted >= mark + 60 && returns_seen >= 4 && fills_accepted >= 40 && drains_accepted >= 40,
          $sformatf("traffic before the reset: %0d ops %0d returns %0d fills %0d drains", ops_accepted - mark,
                    returns_seen, fills_accepted, drains_accepted));
    check(op_pending.size() != 0 && fill_q.size() != 0 && drain_q.size() != 0, "traffic ran out before the reset");
    check_drain_answers("drains before the reset");

    core_reset_assert();
    axi_background_writes = 1'b0;
    wait_cycles(12);
    core_reset_release(1'b0);
    release_edge = cycle + 1;

    // offered in the first cycle after the reset
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    fill_word(300, 64'hFEED_0001_C0DE_0002);
    drain_q.push_back(10'd300);
    first_read = axi_post_read(REG_CONTROL, 0, 0);
    wait_cycles(3);
    protocol_on = 1'b1;
    wait_sent(100);
    while (drain_answers.size() == 0 && cycle < release_edge + 200) @(negedge clk);
    check(drain_answers.size() == 1 && drain_answers[0].data == 64'hFEED_0001_C0DE_0002,
          $sformatf("drain in the first cycle after the reset: %0d answers, data %016h, expected the filled word",
                    drain_answers.size(), drain_answers.size() != 0 ? drain_answers[0].data : 64'h0));
    axi_wait(first_read);
    check(!axi_aborted[first_read] && axi_resp[first_read] == OKAY && axi_rdata[first_read] == 32'h3,
          $sformatf("AXI read of CONTROL in the first cycle after the reset: resp %0d data %08h",
                    axi_resp[first_read], axi_rdata[first_read]));
    check(axi_accept_edge[first_read] > release_edge, "AXI read taken before the core reset ended");
    wait_returns(200);
    stop_axi_background();

    expect_reg(REG_FILL_LIMIT, 32'h10, "FILL_LIMIT after the core reset");
    expect_reg(REG_ERROR, 32'h0, "ERROR after the core reset");
    expect_reg(REG_OPS, 32'h1, "OPS after the core reset, one op issued since");
    expect_reg(REG_MAC_BEATS, 32'h0, "MAC_BEATS after the core reset");
    expect_reg(REG_CHAIN_LATENCY, 32'h0, "CHAIN_LATENCY after the core reset");
    read_reg(REG_CYCLES, data);
    check(data > 0 && data < cycle - release_edge + 4,
          $sformatf("CYCLES %0d read %0d cycles after the core reset", data, cycle - release_edge));
    restore_defaults();

    // state after reset: VL 16, masks all ones, accumulators 0
    send_op(2, VSPLAT, 0, 0, 0, 1'b0, 1'b0, 64'h0001_0002);
    send_op(2, VSPLAT, 0, 0, 0, 1'b1, 1'b1, 64'h0003_0004);
    send_op(2, VMAC, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(2, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(2, VST, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * 2 + 200, 0));
    wait_idle();
    check_memory(256 * 2 + 100, 8, "registers after the core reset");

    quick_program("traffic after the core reset");

    // light traffic, so the readies are high when the pin is sampled low
    op_gap_pct = 70;
    fill_gap_pct = 60;
    traffic_setup();
    traffic_ops(8);
    traffic_fills(100);
    traffic_drains(100);
    wait_cycles(40);
    mark = cycle + 200;
    while (!(op_ready && fill_ready && drain_req_ready) && cycle < mark) @(negedge clk);
    check(op_ready && fill_ready && drain_req_ready, "readies never all high together under light traffic");
    core_reset_assert();
    restore_defaults();
    wait_cycles(5);
    core_reset_release(1'b1);
    send_op(3, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    fill_word(301, 64'h0123_4567_89AB_CDEF);
    drain_q.push_back(10'd301);
    wait_cycles(3);
    protocol_on = 1'b1;
    wait_returns(200);
    while (drain_answers.size() == 0 && cycle < core_release_edge + 200) @(negedge clk);
    check(drain_answers.size() == 1 && drain_answers[0].data == 64'h0123_4567_89AB_CDEF,
          $sformatf("drain offered with a fill of its word in the first cycle after the second reset: %0d answers, first %016h",
                    drain_answers.size(), drain_answers.size() != 0 ? drain_answers[0].data : 64'h0));
    wait_idle();

    // AXI accesses cut off by a core reset at every offset
    for (int offset = 0; offset < 12; offset++) begin
      int read_id;
      int write_id;
      write_reg(REG_FILL_LIMIT, 32'h44);
      @(negedge clk);
      while (s_axi_aclk != 1'b0) @(negedge clk);
      read_id = axi_post_read(REG_FILL_LIMIT, 0, offset % 3);
      write_id = axi_post_write(REG_FILL_LIMIT, 32'h55, 4'hF, 0, 0, offset % 2);
      wait_cycles(offset);
      core_reset_assert();
      wait_cycles(4 + offset % 3);
      core_reset_release(offset % 2);
      wait_cycles(3);
      protocol_on = 1'b1;
      axi_wait(read_id);
      axi_wait(write_id);
      check(!axi_aborted[read_id] && !axi_aborted[write_id], $sformatf("offset %0d: AXI access lost in a core reset", offset));
      check((axi_resp[read_id] == OKAY && axi_rdata[read_id] inside {32'h44, 32'h55, 32'h10})
            || (axi_resp[read_id] == SLVERR && axi_rdata[read_id] == 0),
            $sformatf("offset %0d: read cut by a core reset answered %0d with %08h", offset, axi_resp[read_id], axi_rdata[read_id]));
      check(axi_resp[write_id] == OKAY || axi_resp[write_id] == SLVERR,
            $sformatf("offset %0d: write cut by a core reset answered %0d", offset, axi_resp[write_id]));
      read_reg(REG_FILL_LIMIT, data);
      check(data == 32'h10 || (data == 32'h55 && axi_accept_edge[write_id] > core_release_edge),
            $sformatf("offset %0d: FILL_LIMIT %08h after a core reset, write taken at edge %0d, reset released at edge %0d",
                      offset, data, axi_accept_edge[write_id], core_release_edge));
    end
    check(axi_slverr_count == 0 || core_reset_edge > 3, "SLVERR without a core reset");
    note($sformatf("%0d AXI accesses answered SLVERR around core resets", axi_slverr_count));

    // a write offered at the edge that samples the reset, or one aclk cycle later, with resets of
    // one and six cycles starting on and between aclk edges
    for (int length = 1; length <= 6; length += 5) begin
      for (int on_edge = 0; on_edge < 2; on_edge++) begin
        for (int slot = 0; slot < 3; slot++) axi_reset_offer(length, on_edge, slot);
      end
    end

    // one-cycle resets in a stream of accesses
    for (int lead = 0; lead < 12; lead++) begin
      axi_stream_pulse(lead, 1'b1);
      axi_stream_pulse(lead, 1'b0);
    end
    note($sformatf("%0d AXI handshakes taken while the core was held in reset", axi_handshakes_in_reset));
  endtask

  // Judges FILL_LIMIT accesses around one core reset that the AXI domain sees at aclk edge
  // seen_edge. Kind 0 is a write of value, 1 a read of FILL_LIMIT and 2 a read of ID. A write taken
  // up to seen_edge has its effect, if any, before the reset, which then sets 0x10. A write taken
  // later takes effect exactly when it is answered OKAY. Returns the value that FILL_LIMIT must hold.
  function automatic bit [31:0] judge_accesses(input int ids[$], input int kinds[$], input bit [31:0] values[$],
                                               input longint seen_edge, input bit [31:0] initial_value,
                                               input string what);
    int        order[$];
    bit [31:0] current;
    bit        wiped;

    foreach (ids[i]) begin
      int place;
      place = order.size();
      for (int j = 0; j < order.size(); j++) begin
        longint mine;
        longint theirs;
        mine = axi_accept_edge[ids[i]];
        theirs = axi_accept_edge[ids[order[j]]];
        if (mine < theirs || (mine == theirs && kinds[i] == 0 && kinds[order[j]] != 0)) begin
          place = j;
          break;
        end
      end
      order.insert(place, i);
    end

    current = initial_value;
    wiped = 1'b0;
    foreach (order[n]) begin
      int     i;
      int     id;
      longint taken;
      i = order[n];
      id = ids[i];
      taken = axi_accept_edge[id];
      check(!axi_aborted[id] && axi_done[id] && taken >= 0,
            $sformatf("%s: %s never answered", what, kinds[i] == 0 ? "write" : "read"));
      if (!wiped && taken > seen_edge) begin
        current = 32'h10;
        wiped = 1'b1;
      end
      if (kinds[i] == 0) begin
        check(axi_resp[id] == OKAY || axi_resp[id] == SLVERR,
              $sformatf("%s: write of %02h taken at edge %0d answered %0d", what, values[i], taken, axi_resp[id]));
        if (axi_resp[id] == OKAY) current = values[i];
      end else begin
        bit [31:0] expected;
        expected = kinds[i] == 1 ? current : ID_VALUE;
        if (axi_resp[id] == SLVERR) begin
          check(axi_rdata[id] == 0, $sformatf("%s: read taken at edge %0d answered SLVERR with %08h", what, taken, axi_rdata[id]));
        end else begin
          check(axi_resp[id] == OKAY && axi_rdata[id] == expected,
                $sformatf("%s: read of %s taken at edge %0d answered %0d with %08h, expected %08h (reset seen at aclk edge %0d)",
                          what, kinds[i] == 1 ? "FILL_LIMIT" : "ID", taken, axi_resp[id], axi_rdata[id], expected, seen_edge));
        end
      end
    end
    return wiped ? current : 32'h10;
  endfunction

  // rst_n is sampled low at an aclk edge (on_edge 1) or between two, a write and a read are first
  // offered 'slot' aclk cycles after that edge, and an access follows in the first cycle after the
  // reset ends.
  task automatic axi_reset_offer(input int length, input bit on_edge, input int slot);
    int        ids[$];
    int        kinds[$];
    bit [31:0] values[$];
    bit [31:0] final_value;
    bit [31:0] data;
    bit [31:0] value;
    string     what;

    what = $sformatf("reset of %0d cycles sampled %s, access offered %0d aclk cycles later", length,
                     on_edge ? "on an aclk edge" : "between aclk edges", slot);
    value = 32'h70 + 8 * length + 2 * slot + on_edge;
    write_reg(REG_FILL_LIMIT, 32'h44);
    wait_cycles(4);
    while ((s_axi_aclk == 1'b0) != on_edge) @(negedge clk);
    core_reset_assert();
    axi_start_cycle = cycle + 2 * slot;
    ids.push_back(axi_post_write(REG_FILL_LIMIT, value, 4'hF, 0, 0, 0));
    kinds.push_back(0);
    values.push_back(value);
    ids.push_back(axi_post_read(REG_FILL_LIMIT, 0, 0));
    kinds.push_back(1);
    values.push_back(0);
    repeat (length - 1) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    ids.push_back(axi_post_write(REG_FILL_LIMIT, value + 1, 4'hF, 0, 0, 0));
    kinds.push_back(0);
    values.push_back(value + 1);
    ids.push_back(axi_post_read(REG_FILL_LIMIT, 0, 0));
    kinds.push_back(1);
    values.push_back(0);
    wait_cycles(2);
    protocol_on = 1'b1;
    foreach (ids[i]) axi_wait(ids[i]);
    axi_start_cycle = 0;
    final_value = judge_accesses(ids, kinds, values, reset_seen_edge(), 32'h44, what);
    check(axi_resp[ids[2]] == OKAY && axi_resp[ids[3]] == OKAY && axi_rdata[ids[3]] == value + 1,
          $sformatf("%s: write and read offered in the first cycle after the reset answered %0d and %0d with %08h, expected %08h",
                    what, axi_resp[ids[2]], axi_resp[ids[3]], axi_rdata[ids[3]], value + 1));
    read_reg(REG_FILL_LIMIT, data);
    check(data == final_value, $sformatf("%s: FILL_LIMIT %08h afterwards, expected %08h", what, data, final_value));
  endtask

  // rst_n is low for one cycle, sampled on an aclk edge or between two, while FILL_LIMIT is written
  // and read back in turn with ID reads between.
  task automatic axi_stream_pulse(input int lead, input bit on_edge);
    int        ids[$];
    int        kinds[$];
    bit [31:0] values[$];
    bit        stream_done;
    bit [31:0] final_value;
    bit [31:0] data;
    string     what;

    what = $sformatf("one-cycle reset sampled %s after %0d cycles of accesses", on_edge ? "on an aclk edge" : "between aclk edges", lead);
    write_reg(REG_FILL_LIMIT, 32'h44);
    stream_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          bit [31:0] value;
          value = 32'h80 + 8 * (lead % 8) + i;
          ids.push_back(axi_post_write(REG_FILL_LIMIT, value, 4'hF, 0, 0, 0));
          kinds.push_back(0);
          values.push_back(value);
          axi_wait(ids[$]);
          ids.push_back(axi_post_read(REG_FILL_LIMIT, 0, 0));
          kinds.push_back(1);
          values.push_back(0);
          axi_wait(ids[$]);
          ids.push_back(axi_post_read(REG_ID, 0, 0));
          kinds.push_back(2);
          values.push_back(0);
          axi_wait(ids[$]);
        end
        stream_done = 1'b1;
      end
    join_none
    wait_cycles(8 + lead);
    while ((s_axi_aclk == 1'b0) != on_edge) @(negedge clk);
    core_reset_assert();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    wait_cycles(2);
    protocol_on = 1'b1;
    while (!stream_done) @(negedge clk);
    final_value = judge_accesses(ids, kinds, values, reset_seen_edge(), 32'h44, what);
    read_reg(REG_FILL_LIMIT, data);
    check(data == final_value, $sformatf("%s: FILL_LIMIT %08h after the stream, expected %08h", what, data, final_value));
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    longint    mark_ops;
    longint    mark_returns;
    int        id_first;
    int        id_before;
    int        id_after;
    int        id_control;
    int        id_limit;
    longint    release_edge;
    watchdog_limit = 40000;

    traffic_setup();
    write_reg(REG_FILL_LIMIT, 32'h5A);
    send_op(2, 6'h00, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    wait_idle();
    expect_reg(REG_ERROR, 32'h21, "illegal op before the AXI reset");

    ret_ready_pct = 80;
    drain_ready_pct = 80;
    traffic_ops(12);
    traffic_fills(120);
    traffic_drains(120);
    axi_background_stop = 1'b0;
    axi_background_writes = 1'b1;
    fork
      axi_background();
    join_none
    wait_cycles(80);
    id_before = axi_post_read(REG_CYCLES, 0, 0);
    axi_wait(id_before);
    wait_cycles(7);

    // AXI reset alone while the core runs
    axi_reset_level = 1'b0;
    axi_background_stop = 1'b1;
    wait_cycles(4);
    mark_ops = ops_accepted;
    mark_returns = returns_seen;
    wait_cycles(24);
    check(!axi_background_running, "background AXI accesses still waiting in the AXI reset");
    check(ops_accepted > mark_ops && returns_seen > mark_returns,
          $sformatf("core stopped during the AXI reset: %0d ops and %0d returns", ops_accepted - mark_ops,
                    returns_seen - mark_returns));
    axi_reset_level = 1'b1;
    id_first = axi_post_read(REG_FILL_LIMIT, 0, 0);
    while (axi_release_edge == NEVER) @(negedge clk);
    release_edge = axi_release_edge;
    axi_wait(id_first);
    check(!axi_aborted[id_first] && axi_resp[id_first] == OKAY && axi_rdata[id_first] == 32'h5A,
          $sformatf("FILL_LIMIT read in the first cycle after the AXI reset: resp %0d data %08h, expected 0000005a",
                    axi_resp[id_first], axi_rdata[id_first]));
    check(axi_accept_edge[id_first] > release_edge,
          $sformatf("first read taken at edge %0d, reset released at edge %0d", axi_accept_edge[id_first], release_edge));
    note($sformatf("AXI reset released at edge %0d, first read taken at edge %0d", release_edge, axi_accept_edge[id_first]));
    id_after = axi_post_read(REG_CYCLES, 0, 0);
    axi_wait(id_after);
    check(axi_rdata[id_after] - axi_rdata[id_before] == 32'(axi_accept_edge[id_after] - axi_accept_edge[id_before]),
          $sformatf("CYCLES moved by %0d over %0d cycles across the AXI reset", axi_rdata[id_after] - axi_rdata[id_before],
                    axi_accept_edge[id_after] - axi_accept_edge[id_before]));
    expect_reg(REG_ERROR, 32'h21, "ERROR after the AXI reset");
    expect_reg(REG_CONTROL, 32'h3, "CONTROL after the AXI reset");
    wait_idle();
    check_drain_answers("drains across the AXI reset");
    check_memory(0, 1024, "traffic across the AXI reset");
    restore_defaults();

    // a write offered while only the core is in reset waits for the reset to end
    core_reset_assert();
    wait_cycles(4);
    id_control = axi_post_write(REG_CONTROL, 32'h1, 4'hF, 0, 0, 0);
    id_limit = axi_post_write(REG_FILL_LIMIT, 32'h42, 4'hF, 0, 0, 0);
    wait_cycles(20);
    check(!axi_done[id_control], "AXI write answered while the core was in reset");
    core_reset_release(1'b1);
    release_edge = cycle + 1;
    wait_cycles(2);
    protocol_on = 1'b1;
    axi_wait(id_control);
    axi_wait(id_limit);
    check(axi_resp[id_control] == OKAY && axi_resp[id_limit] == OKAY && !axi_aborted[id_control],
          $sformatf("writes offered during the core reset answered %0d and %0d", axi_resp[id_control], axi_resp[id_limit]));
    check(axi_accept_edge[id_control] > release_edge,
          $sformatf("write offered during the core reset taken at edge %0d, reset released at edge %0d",
                    axi_accept_edge[id_control], release_edge));
    expect_reg(REG_CONTROL, 32'h1, "CONTROL written during the core reset");
    expect_reg(REG_FILL_LIMIT, 32'h42, "FILL_LIMIT written during the core reset");
    write_reg(REG_CONTROL, 32'h3);
    quick_program("traffic after both resets");
  endtask

  // AXI
  task automatic expect_response(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                 input bit [1:0] expected, input string what);
    int id;
    if (write) id = axi_post_write(address, data, strobe, 0, 0, 0);
    else id = axi_post_read(address, 0, 0);
    axi_wait(id);
    check(!axi_aborted[id] && axi_resp[id] == expected,
          $sformatf("%s: %s of %03h answered %0d, expected %0d", what, write ? "write" : "read", address, axi_resp[id], expected));
  endtask

  task automatic write_strobed(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe);
    int id;
    id = axi_post_write(address, data, strobe, 0, 0, 0);
    axi_wait(id);
    check(axi_resp[id] == OKAY, $sformatf("strobed write of %03h answered %0d", address, axi_resp[id]));
  endtask

  task automatic axi_register_checks();
    bit [31:0] data;
    bit [11:0] unmapped[8];

    expect_reg(REG_CONTROL, 32'h3, "CONTROL reset value");
    expect_reg(REG_STATUS, 32'h1, "STATUS reset value");
    expect_reg(REG_ERROR, 32'h0, "ERROR reset value");
    expect_reg(REG_FILL_LIMIT, 32'h10, "FILL_LIMIT reset value");
    expect_reg(REG_MAC_BEATS, 32'h0, "MAC_BEATS reset value");
    expect_reg(REG_ALU_BEATS, 32'h0, "ALU_BEATS reset value");
    expect_reg(REG_LSU_BUSY, 32'h0, "LSU_BUSY reset value");
    expect_reg(REG_OPS, 32'h0, "OPS reset value");
    expect_reg(REG_STALLS, 32'h0, "STALLS reset value");
    expect_reg(REG_CHAIN_LATENCY, 32'h0, "CHAIN_LATENCY reset value");
    expect_reg(REG_ID, ID_VALUE, "ID");
    read_reg(REG_CYCLES, data);
    check(data > 0 && data < cycle, $sformatf("CYCLES %0d after %0d cycles", data, cycle));

    // address bits [1:0] are ignored
    expect_reg(12'h03D, ID_VALUE, "ID at 03D");
    expect_reg(12'h03E, ID_VALUE, "ID at 03E");
    expect_reg(12'h03F, ID_VALUE, "ID at 03F");
    write_reg(12'h00F, 32'h21);
    expect_reg(REG_FILL_LIMIT, 32'h21, "FILL_LIMIT written at 00F");

    // addresses without a register
    unmapped = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_response(1'b0, unmapped[i], 0, 4'hF, SLVERR, "unmapped read");
      expect_response(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    end
    expect_reg(REG_FILL_LIMIT, 32'h21, "FILL_LIMIT after unmapped writes");
    expect_reg(REG_CONTROL, 32'h3, "CONTROL after unmapped writes");

    // fields
    write_reg(REG_CONTROL, 32'hFFFF_FFF8);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL with only unlisted bits written");
    write_reg(REG_CONTROL, 32'h3);
    write_reg(REG_FILL_LIMIT, 32'hFFFF_FF00);
    expect_reg(REG_FILL_LIMIT, 32'h0, "FILL_LIMIT upper bits");
    write_reg(REG_FILL_LIMIT, 32'h1234_56A5);
    expect_reg(REG_FILL_LIMIT, 32'hA5, "FILL_LIMIT field");

    // strobes
    write_strobed(REG_FILL_LIMIT, 32'h3C, 4'h0);
    expect_reg(REG_FILL_LIMIT, 32'hA5, "FILL_LIMIT write with no strobe");
    write_strobed(REG_FILL_LIMIT, 32'h3C3C_3C3C, 4'hE);
    expect_reg(REG_FILL_LIMIT, 32'hA5, "FILL_LIMIT write without byte 0");
    write_strobed(REG_FILL_LIMIT, 32'hFFFF_FF3C, 4'h1);
    expect_reg(REG_FILL_LIMIT, 32'h3C, "FILL_LIMIT write of byte 0");
    write_strobed(REG_CONTROL, 32'h0, 4'hE);
    expect_reg(REG_CONTROL, 32'h3, "CONTROL write without byte 0");
    write_strobed(REG_CONTROL, 32'h0000_0001, 4'h1);
    expect_reg(REG_CONTROL, 32'h1, "CONTROL write of byte 0");
    write_reg(REG_CONTROL, 32'h3);

    // read-only registers take writes and ignore them
    foreach (unmapped[i]) unmapped[i] = 12'h0;
    expect_response(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "write to STATUS");
    expect_response(1'b1, REG_ID, 32'h0, 4'hF, OKAY, "write to ID");
    expect_response(1'b1, REG_CHAIN_LATENCY, 32'hFFFF_FFFF, 4'hF, OKAY, "write to CHAIN_LATENCY");
    expect_response(1'b1, REG_OPS, 32'hFFFF_FFFF, 4'hF, OKAY, "write to OPS");
    expect_response(1'b1, REG_CYCLES, 32'h0, 4'hF, OKAY, "write to CYCLES");
    expect_reg(REG_STATUS, 32'h1, "STATUS after a write");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_CHAIN_LATENCY, 32'h0, "CHAIN_LATENCY after a write");
    expect_reg(REG_OPS, 32'h0, "OPS after a write");
    read_reg(REG_CYCLES, data);
    check(data > 100, $sformatf("CYCLES %0d after a write of 0", data));

    // address and data apart, and slow response takers
    begin
      int id;
      id = axi_post_write(REG_FILL_LIMIT, 32'h31, 4'hF, 0, 3, 0);
      axi_wait(id);
      check(axi_resp[id] == OKAY, "write with data three cycles after the address");
      expect_reg(REG_FILL_LIMIT, 32'h31, "FILL_LIMIT written with late data");
      id = axi_post_write(REG_FILL_LIMIT, 32'h32, 4'hF, 4, 0, 5);
      axi_wait(id);
      check(axi_resp[id] == OKAY, "write with the address four cycles after the data");
      expect_reg(REG_FILL_LIMIT, 32'h32, "FILL_LIMIT written with a late address");
      id = axi_post_read(REG_FILL_LIMIT, 2, 6);
      axi_wait(id);
      check(axi_resp[id] == OKAY && axi_rdata[id] == 32'h32, $sformatf("read with a slow taker gave %08h", axi_rdata[id]));
    end
  endtask

  task automatic axi_write_and_read(input bit [11:0] write_address, input bit [31:0] data, input bit [11:0] read_address,
                                    output bit [31:0] read_data, output longint write_edge, output longint read_edge);
    int write_id;
    int read_id;
    write_id = axi_post_write(write_address, data, 4'hF, 0, 0, 0);
    read_id = axi_post_read(read_address, 0, 0);
    axi_wait(write_id);
    axi_wait(read_id);
    check(axi_resp[write_id] == OKAY && axi_resp[read_id] == OKAY, "write and read together answered with an error");
    read_data = axi_rdata[read_id];
    write_edge = axi_accept_edge[write_id];
    read_edge = axi_accept_edge[read_id];
  endtask

  // Reads that the AXI clock phase or a double-acting strobe would disturb.
  task automatic axi_phase_checks(input string phase);
    bit [31:0] data;
    longint    write_edge;
    longint    read_edge;
    int        first;
    int        second;
    int        ids[$];
    bit [31:0] last;

    // CYCLES counts every cycle
    for (int gap = 0; gap < 4; gap++) begin
      first = axi_post_read(REG_CYCLES, 0, 0);
      second = axi_post_read(REG_CYCLES, gap, 0);
      axi_wait(second);
      check(axi_rdata[second] - axi_rdata[first] == 32'(axi_accept_edge[second] - axi_accept_edge[first]),
            $sformatf("%s: CYCLES moved by %0d between reads taken %0d cycles apart", phase,
                      axi_rdata[second] - axi_rdata[first], axi_accept_edge[second] - axi_accept_edge[first]));
    end

    // COUNT_CLEAR acts once
    axi_write_and_read(REG_CONTROL, 32'h7, REG_CYCLES, data, write_edge, read_edge);
    check(write_edge == read_edge, $sformatf("%s: write and read offered together were taken at edges %0d and %0d",
                                             phase, write_edge, read_edge));
    check(data == 0, $sformatf("%s: CYCLES read together with COUNT_CLEAR gave %0d", phase, data));
    second = axi_post_read(REG_CYCLES, 1, 0);
    axi_wait(second);
    // The counter is 0 at the end of the clear's cycle, and a read returns the value at the
    // start of the cycle in which it is performed.
    check(axi_rdata[second] == 32'(axi_accept_edge[second] - read_edge - 1),
          $sformatf("%s: CYCLES %0d, %0d cycles after COUNT_CLEAR", phase, axi_rdata[second],
                    axi_accept_edge[second] - read_edge));
    expect_reg(REG_CONTROL, 32'h3, $sformatf("%s: CONTROL after COUNT_CLEAR", phase));

    // write and read together
    for (int i = 0; i < 6; i++) begin
      axi_write_and_read(REG_FILL_LIMIT, 32'h40 + i, REG_FILL_LIMIT, data, write_edge, read_edge);
      check(data == 32'h40 + i, $sformatf("%s: FILL_LIMIT read with its write gave %08h, expected %08h", phase, data, 32'h40 + i));
    end
    axi_write_and_read(REG_CONTROL, 32'h1, REG_CONTROL, data, write_edge, read_edge);
    check(data == 32'h1, $sformatf("%s: CONTROL read with its write gave %08h", phase, data));
    axi_write_and_read(REG_CONTROL, 32'h3, REG_CONTROL, data, write_edge, read_edge);
    check(data == 32'h3, $sformatf("%s: CONTROL read with its write gave %08h", phase, data));

    // back to back
    ids.delete();
    for (int i = 0; i < 12; i++) ids.push_back(axi_post_read(i % 3 == 0 ? REG_ID : (i % 3 == 1 ? REG_CONTROL : REG_STATUS), 0, 0));
    foreach (ids[i]) begin
      bit [31:0] expected;
      axi_wait(ids[i]);
      expected = i % 3 == 0 ? ID_VALUE : (i % 3 == 1 ? 32'h3 : 32'h1);
      check(axi_resp[ids[i]] == OKAY && axi_rdata[ids[i]] == expected,
            $sformatf("%s: back-to-back read %0d gave %08h, expected %08h", phase, i, axi_rdata[ids[i]], expected));
      if (i > 0) check(axi_accept_edge[ids[i]] > axi_accept_edge[ids[i - 1]], "back-to-back reads out of order");
    end
    ids.delete();
    for (int i = 1; i <= 12; i++) begin
      void'(axi_post_write(REG_FILL_LIMIT, i, 4'hF, 0, 0, 0));
      ids.push_back(axi_post_read(REG_FILL_LIMIT, 0, 0));
    end
    last = 0;
    foreach (ids[i]) begin
      axi_wait(ids[i]);
      check(axi_rdata[ids[i]] >= last && axi_rdata[ids[i]] <= 12 && (axi_rdata[ids[i]] != 0 || i == 0),
            $sformatf("%s: read %0d in a stream of writes gave %0d after %0d", phase, i, axi_rdata[ids[i]], last));
      last = axi_rdata[ids[i]];
    end
    wait_cycles(8);
    expect_reg(REG_FILL_LIMIT, 32'd12, $sformatf("%s: FILL_LIMIT after a stream of writes", phase));
    write_reg(REG_FILL_LIMIT, 32'h10);

    error_race_sweep(phase);
  endtask

  // The write-one-to-clear of ERROR and a new illegal op of thread 2 are offered at every offset between
  // -10 and +16 cycles, with thread 1's error pending. Each outcome is one order or the other, and the
  // new error wins from some offset on. Where both meet in one cycle ILLEGAL_OP stays set and THREAD
  // may keep thread 1, because the bit was never 0.
  task automatic error_race_sweep(input string phase);
    bit [31:0] data;
    int        first_set;
    bit        seen_set;
    longint    base;
    int        id;
    first_set = 99;
    seen_set = 1'b0;
    for (int offset = -10; offset <= 16; offset++) begin
      send_op(1, 6'h3F, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      expect_reg(REG_ERROR, 32'h11, $sformatf("%s: ERROR armed by thread 1", phase));
      @(negedge clk);
      while (s_axi_aclk != 1'b0) @(negedge clk);
      base = cycle + 14;
      axi_start_cycle = base;
      op_start_cycle = base + offset;
      id = axi_post_write(REG_ERROR, 32'h1, 4'hF, 0, 0, 0);
      send_op(2, 6'h3F, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      axi_wait(id);
      wait_idle();
      axi_start_cycle = 0;
      op_start_cycle = 0;
      read_reg(REG_ERROR, data);
      check(data == 32'h0 || data == 32'h11 || data == 32'h21,
            $sformatf("%s: offset %0d: ERROR %08h, expected 0, 11 or 21", phase, offset, data));
      if (seen_set) begin
        check(data == 32'h21, $sformatf("%s: offset %0d: ERROR %08h after the new error stayed set from offset %0d",
                                        phase, offset, data, first_set));
      end else if (data[0]) begin
        seen_set = 1'b1;
        first_set = offset;
      end
      if (offset == -10) check(data == 32'h0, $sformatf("%s: illegal op 10 cycles before the clear survived it", phase));
      if (offset == 16) check(data == 32'h21, $sformatf("%s: illegal op 16 cycles after the clear was lost", phase));
      write_reg(REG_ERROR, 32'h1);
      model.illegal = 1'b0;
    end
    note($sformatf("%s: a new illegal op outlives the clear from offset %0d", phase, first_set));
  endtask

  task automatic axi_counter_checks();
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] ops;
    bit [31:0] mac;
    bit [31:0] alu;
    bit [31:0] lsu;
    bit [31:0] cycles;
    bit [31:0] status;
    int        sent;
    int        id1;
    int        id2;
    longint    mark;

    // COUNT_EN stops the counters
    write_reg(REG_CONTROL, 32'h1);
    read_reg(REG_CYCLES, first);
    wait_cycles(20);
    read_reg(REG_CYCLES, second);
    check(first == second, $sformatf("CYCLES moved from %0d to %0d with COUNT_EN 0", first, second));
    write_reg(REG_CONTROL, 32'h3);

    // exact event counts
    fill_random(0, 64, 4096);
    wait_fills();
    write_reg(REG_CONTROL, 32'h7);
    sent = op_pending.size();
    send_op(0, VLD, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(0, 0));
    send_op(0, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(16, 0));
    send_op(0, VLD, 4, 0, 0, 1'b0, 1'b0, lsu_scalar(32, 0));
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd4);
    send_op(0, VMUL, 2, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    send_op(0, VMACZ, 0, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(0, VMACZ, 0, 0, 4, 1'b0, 1'b0, 64'd0);
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(0, VADD, 3, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd2);
    send_op(0, VSPLAT, 5, 0, 0, 1'b0, 1'b0, 64'h1234_5678);
    send_op(0, SETMASK, 0, 0, 0, 1'b0, 1'b0, 64'hFFFF);
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    send_op(0, VCMPLT, 0, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(1, VLD, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(48, 0));
    send_op(1, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(1, VMAC, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(1, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(1, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    sent = op_pending.size() - sent;
    wait_idle();
    read_reg(REG_OPS, ops);
    read_reg(REG_MAC_BEATS, mac);
    read_reg(REG_ALU_BEATS, alu);
    read_reg(REG_LSU_BUSY, lsu);
    read_reg(REG_CYCLES, cycles);
    check(ops == sent, $sformatf("OPS %0d after %0d ops", ops, sent));
    // The block is built with one MAC lane, so each of the 20 beats counts in two cycles.
    check(mac == 40, $sformatf("MAC_BEATS %0d, expected 2 x (3 + 8 + 8 + 1) = 40", mac));
    check(alu == 18, $sformatf("ALU_BEATS %0d, expected 8 + 2 + 8 = 18", alu));
    check(lsu >= 32 && lsu < cycles, $sformatf("LSU_BUSY %0d for four 8-beat loads in %0d cycles", lsu, cycles));

    // STALLS and STATUS.QUEUED with issue stopped
    write_reg(REG_CONTROL, 32'h2);
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    send_op(2, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    wait_cycles(12);
    expect_reg(REG_STATUS, 32'h50, "STATUS with threads 0 and 2 queued and RUN 0");
    id1 = axi_post_read(REG_STALLS, 0, 0);
    id2 = axi_post_read(REG_STALLS, 2, 0);
    axi_wait(id2);
    check(axi_rdata[id2] - axi_rdata[id1] == 32'(axi_accept_edge[id2] - axi_accept_edge[id1]) && axi_rdata[id1] != 0,
          $sformatf("STALLS went from %0d to %0d over %0d cycles with ops queued and RUN 0", axi_rdata[id1], axi_rdata[id2],
                    axi_accept_edge[id2] - axi_accept_edge[id1]));
    write_reg(REG_CONTROL, 32'h3);
    wait_idle();

    id1 = axi_post_read(REG_STALLS, 0, 0);
    id2 = axi_post_read(REG_STALLS, 2, 0);
    axi_wait(id2);
    check(axi_rdata[id2] == axi_rdata[id1], $sformatf("STALLS moved from %0d to %0d with nothing queued", axi_rdata[id1], axi_rdata[id2]));
    expect_reg(REG_OPS, ops + 2, "OPS after RUN returned to 1");

    // a full queue at the head of the input buffer stops acceptance for every thread
    write_reg(REG_CONTROL, 32'h2);
    mark = ops_accepted;
    for (int i = 0; i < 5; i++) send_op(0, VADD, 3, i % 2, 1, 1'b0, 1'b0, 64'd0);
    send_op(1, VSPLAT, 2, 0, 0, 1'b0, 1'b0, 64'h1357_2468);
    send_op(2, VSPLAT, 2, 0, 0, 1'b0, 1'b0, 64'h1111_2222);
    send_op(3, VSPLAT, 2, 0, 0, 1'b0, 1'b0, 64'h3333_4444);
    wait_cycles(30);
    check(ops_accepted - mark inside {5, 6} && op_valid,
          $sformatf("%0d ops taken with thread 0's queue full and issue stopped, expected 5 or 6", ops_accepted - mark));
    read_reg(REG_STATUS, status);
    check(status == 32'h10 || status == 32'h30, $sformatf("STATUS %08h with thread 0 queued, thread 1 in the input buffer and RUN 0", status));
    write_reg(REG_CONTROL, 32'h3);
    wait_idle();
    send_op(1, VST, 0, 2, 0, 1'b0, 1'b0, lsu_scalar(192, 0));
    send_op(2, VST, 0, 2, 0, 1'b0, 1'b0, lsu_scalar(208, 0));
    send_op(3, VST, 0, 2, 0, 1'b0, 1'b0, lsu_scalar(224, 0));
    wait_idle();
    check_memory(96, 24, "ops held behind a full queue");

    // busy bits
    for (int pipe = 0; pipe < 3; pipe++) begin
      mark = ops_accepted;
      for (int i = 0; i < 16; i++) begin
        if (pipe == 0) send_op(0, VMACZ, 0, 0, 1, 1'b0, 1'b0, 64'd0);
        else if (pipe == 1) send_op(0, VADD, 3, 0, 1, 1'b0, 1'b0, 64'd0);
        else send_op(0, VLD, 5, 0, 0, 1'b0, 1'b0, lsu_scalar(2 * i, 0));
      end
      while (ops_accepted < mark + 4) @(negedge clk);
      read_reg(REG_STATUS, status);
      check(status[0] == 1'b0 && status[8 + pipe] == 1'b1,
            $sformatf("STATUS %08h while pipe %0d runs 16 ops", status, pipe));
      wait_idle();
    end
    expect_reg(REG_STATUS, 32'h1, "STATUS when idle");

    count_clear_stop();
    count_clear_beats();
  endtask

  // A COUNT_CLEAR that also writes RUN 0 while every thread has SETVL ops queued. The clear is
  // performed in cycle c and RUN 0 reaches issue in cycle c + 2, so OPS afterwards holds at most
  // the op of cycle c + 1, and every cycle from c + 1 on is an issue or a stall. An op issued in
  // cycle c or earlier was counted before the clear and must not appear after it.
  task automatic count_clear_stop();
    bit [31:0] ops;
    bit [31:0] stalls;
    longint    cycles;
    int        clear_id;
    int        read_id;

    for (int trial = 0; trial < 4; trial++) begin
      write_reg(REG_CONTROL, 32'h2);
      for (int k = 0; k < 8; k++) begin
        for (int t = 0; t < 4; t++) queue_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      end
      send_interleaved();
      wait_cycles(40);
      write_reg(REG_CONTROL, 32'h3);
      wait_cycles(trial);
      clear_id = axi_post_write(REG_CONTROL, 32'h6, 4'hF, 0, 0, 0);
      read_id = axi_post_read(REG_STALLS, 3, 0);
      axi_wait(clear_id);
      axi_wait(read_id);
      read_reg(REG_OPS, ops);
      stalls = axi_rdata[read_id];
      cycles = axi_accept_edge[read_id] - axi_accept_edge[clear_id];
      note($sformatf("clear trial %0d: OPS %0d, STALLS %0d read %0d cycles after the clear", trial, ops, stalls, cycles));
      check(axi_resp[clear_id] == OKAY && axi_resp[read_id] == OKAY && cycles >= 2,
            $sformatf("clear trial %0d: clear and STALLS read answered %0d and %0d, %0d cycles apart", trial,
                      axi_resp[clear_id], axi_resp[read_id], cycles));
      check(ops <= 1, $sformatf("clear trial %0d: OPS %0d after a COUNT_CLEAR with RUN 0, at most 1 expected", trial, ops));
      check(64'(ops) + 64'(stalls) == cycles - 1,
            $sformatf("clear trial %0d: OPS %0d and STALLS %0d read %0d cycles after the clear, expected a sum of %0d",
                      trial, ops, stalls, cycles, cycles - 1));
      write_reg(REG_CONTROL, 32'h3);
      wait_idle();
    end
  endtask

  // BEATS AROUND A COUNT_CLEAR
  // A write taken at shared edge X is performed in cycle X+1, so the clear keeps only the events
  // of cycle X+2 and later. An op taken at edge k on an idle block is granted in cycle k+2 and
  // its first beat enters the pipe in cycle k+6. With VL 4 the ALU takes its two beats in k+6
  // and k+7, and the single MAC lane holds each beat for two cycles, counted in k+6 to k+9.
  task automatic count_clear_beats();
    bit [5:0]  opcodes[2];
    bit [11:0] counters[2];
    int        spans[2];
    string     names[2];

    opcodes = '{VADD, VMUL};
    counters = '{REG_ALU_BEATS, REG_MAC_BEATS};
    spans = '{2, 4};
    names = '{"ALU_BEATS", "MAC_BEATS"};
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd3);
    wait_idle();

    foreach (opcodes[p]) begin
      string figures;
      figures = "";
      for (int lead = -10; lead <= 2; lead++) begin
        bit [31:0] beats;
        int        clear_id;
        longint    base;
        longint    offset;
        int        expected;

        // clear at X = base + 13, op at k = X + lead
        while (s_axi_aclk != 1'b0) @(negedge clk);
        base = cycle;
        axi_start_cycle = base + 12;
        op_start_cycle = base + 12 + lead;
        clear_id = axi_post_write(REG_CONTROL, 32'h7, 4'hF, 0, 0, 0);
        send_op(0, opcodes[p], 1, 2, 3, 1'b0, 1'b0, 64'd0);
        axi_wait(clear_id);
        wait_idle();
        axi_start_cycle = 0;
        op_start_cycle = 0;
        read_reg(counters[p], beats);

        offset = op_taken_edge - axi_accept_edge[clear_id];
        expected = 0;
        for (int c = 0; c < spans[p]; c++) if (offset + 6 + c >= 2) expected++;
        figures = {figures, $sformatf(" %0d", beats)};
        check(axi_resp[clear_id] == OKAY && offset == lead,
              $sformatf("%s sweep: clear answered %0d, op taken %0d cycles from the clear's edge, %0d intended",
                        names[p], axi_resp[clear_id], offset, lead));
        check(beats == expected,
              $sformatf("%s %0d with the op taken %0d edges from the COUNT_CLEAR's shared edge, expected %0d",
                        names[p], beats, offset, expected));
        @(negedge clk);
      end
      note($sformatf("%s after a COUNT_CLEAR, op taken at X-10 to X+2:%s", names[p], figures));
    end

    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    wait_idle();
  endtask

  // RUN TIMING
  // RUN reaches issue in the cycle before bvalid rises at the latest, and a read-out's beat is
  // offered 8 cycles after its grant. With bready high before bvalid and ret_ready held high, the
  // last beat granted under RUN 0 is taken within 5 edges of the edge that takes the response,
  // and the first beat after RUN 1 within 6, since a staged read-out with a free credit starts at once.
  task automatic run_timing_checks();
    bit [31:0] ops_stopped;
    bit [31:0] ops_later;
    bit [31:0] status;
    longint    response_edge;
    longint    mark;
    longint    accepted;
    longint    returned;
    int        sent;
    int        id;

    for (int t = 0; t < 4; t++) begin
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      send_op(t, VSPLAT, 7, 0, 0, 1'b0, 1'b0, {32'h0, rand_elem(8192)});
      send_op(t, VMACZ, 0, 7, 7, 1'b0, 1'b0, 64'd0);
    end
    wait_idle();

    for (int trial = 0; trial < 6; trial++) begin
      write_reg(REG_CONTROL, 32'h7);
      for (int k = 0; k < 24; k++) begin
        for (int t = 0; t < 4; t++) queue_op(t, (k + t) % 3 == 0 ? ACCRETS : ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      end
      sent = op_pending.size();
      send_interleaved();
      sent = op_pending.size() - sent;

      // stop in mid-stream
      mark = ops_accepted;
      while (ops_accepted < mark + 30 + 5 * trial) @(negedge clk);
      id = axi_post_write(REG_CONTROL, 32'h2, 4'hF, 0, 0, 0);
      axi_wait(id);
      check(axi_resp[id] == OKAY, "write of RUN 0 answered with an error");
      response_edge = axi_answer_edge[id];
      read_reg(REG_OPS, ops_stopped);
      wait_cycles(24);
      accepted = ops_accepted;
      returned = returns_seen;
      read_reg(REG_STATUS, status);
      read_reg(REG_OPS, ops_later);
      wait_cycles(24);
      note($sformatf("run trial %0d: RUN 0 response taken at edge %0d, last beat taken at edge %0d, OPS %0d",
                     trial, response_edge, ret_taken_edge, ops_stopped));
      check(ret_taken_edge <= response_edge + 5,
            $sformatf("run trial %0d: beat taken at edge %0d, %0d edges after the response of RUN 0, bound 5",
                      trial, ret_taken_edge, ret_taken_edge - response_edge));
      check(status[7:4] == 4'hF && ops_later == ops_stopped && ops_stopped < 32'(sent),
            $sformatf("run trial %0d: STATUS %08h, OPS %0d after the response and %0d later, %0d ops sent with RUN 0",
                      trial, status, ops_stopped, ops_later, sent));
      check(ops_accepted == accepted && op_valid && returns_seen == returned,
            $sformatf("run trial %0d: %0d ops taken and %0d beats returned over 24 cycles with RUN 0 and full queues",
                      trial, ops_accepted - accepted, returns_seen - returned));

      // start again
      ret_first_edge = -1;
      id = axi_post_write(REG_CONTROL, 32'h3, 4'hF, 0, 0, 0);
      axi_wait(id);
      check(axi_resp[id] == OKAY, "write of RUN 1 answered with an error");
      wait_cycles(16);
      note($sformatf("run trial %0d: RUN 1 response taken at edge %0d, first beat taken at edge %0d",
                     trial, axi_answer_edge[id], ret_first_edge));
      check(ret_first_edge >= 0 && ret_first_edge <= axi_answer_edge[id] + 6,
            $sformatf("run trial %0d: first beat after RUN 1 taken at edge %0d, response taken at edge %0d, bound 6 edges",
                      trial, ret_first_edge, axi_answer_edge[id]));
      wait_idle();
      expect_reg(REG_OPS, sent, $sformatf("run trial %0d: OPS after the queued read-outs", trial));
    end
  endtask

  task automatic axi_error_checks();
    bit [5:0] illegal[10];
    illegal = '{6'h00, 6'h03, 6'h0F, 6'h18, 6'h26, 6'h27, 6'h2C, 6'h33, 6'h37, 6'h3F};
    foreach (illegal[i]) begin
      int thread;
      thread = i % 4;
      send_op(thread, illegal[i], 1, 2, 3, 1'b0, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
      wait_idle();
      expect_reg(REG_ERROR, {26'h0, 2'(thread), 4'h1}, $sformatf("ERROR after illegal opcode %02h", illegal[i]));
      send_op((thread + 1) % 4, illegal[(i + 1) % 10], 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      expect_reg(REG_ERROR, {26'h0, 2'(thread), 4'h1}, "ERROR.THREAD keeps the first thread");
      write_strobed(REG_ERROR, 32'h1, 4'h0);
      expect_reg(REG_ERROR, {26'h0, 2'(thread), 4'h1}, "ERROR after a write with no strobe");
      write_reg(REG_ERROR, 32'h30);
      expect_reg(REG_ERROR, {26'h0, 2'(thread), 4'h1}, "ERROR after a write of 0 to ILLEGAL_OP");
      write_reg(REG_ERROR, 32'h1);
      expect_reg(REG_ERROR, 32'h0, "ERROR after write-one-to-clear");
      model.illegal = 1'b0;
    end

    // an illegal op changes nothing in its thread
    fill_random(64, 16, 4096);
    wait_fills();
    send_op(3, VLD, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(128, 0));
    send_op(3, VMACZ, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(3, 6'h2D, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(3, 6'h04, 0, 0, 0, 1'b1, 1'b1, 64'd0);
    send_op(3, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(3, 6'h38, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(3, VADD, 1, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(3, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(160, 0));
    wait_idle();
    check_memory(80, 8, "results around illegal ops");
    expect_reg(REG_ERROR, 32'h31, "ERROR after illegal ops of thread 3");
    write_reg(REG_ERROR, 32'h1);
    model.illegal = 1'b0;
  endtask

  task automatic test_axi();
    watchdog_limit = 60000;
    axi_register_checks();
    axi_counter_checks();
    run_timing_checks();
    axi_error_checks();
    axi_phase_checks("rst_n released on an aclk edge");
    core_reset(10, 1'b0);
    axi_phase_checks("rst_n released between aclk edges");
    axi_reset_level = 1'b0;
    wait_cycles(10);
    axi_reset_level = 1'b1;
    wait_cycles(4);
    axi_phase_checks("after an AXI reset");
  endtask

  // STORES
  typedef struct {
    bit [5:0] opcode;
    int       vl;
    int       offset;
    int       stride;
    bit       mask_en;
    bit       mask_sel;
  } store_case_t;

  // Whether a word can hold 'value' given its initial word, the store's element writes to it in order,
  // and a racing fill. A store write may fall before or after the fill, and a drain may see any point.
  function automatic bit word_legal(input bit [63:0] value, input bit [63:0] initial_word, input bit [63:0] fill,
                                    input elem_write_t writes[$], input bit final_only);
    bit [63:0] state;
    int        n;
    n = writes.size();
    for (int i = 0; i <= n; i++) begin
      state = fill;
      for (int j = i; j < n; j++) begin
        if (writes[j].half) state[63:32] = writes[j].value;
        else state[31:0] = writes[j].value;
        if (!final_only && value == state) return 1'b1;
      end
      if (value == state) return 1'b1;
    end
    if (!final_only) begin
      state = initial_word;
      if (value == state) return 1'b1;
      for (int j = 0; j < n; j++) begin
        if (writes[j].half) state[63:32] = writes[j].value;
        else state[31:0] = writes[j].value;
        if (value == state) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic op_t store_op(input store_case_t c, input int source, input int base);
    return make_op(0, c.opcode, 0, source, 7, c.mask_en, c.mask_sel, lsu_scalar(base, c.stride));
  endfunction

  function automatic int store_span(input store_case_t c);
    if (c.opcode == VSTX) return 48;
    if (c.opcode == VSTS) return (c.vl - 1) * c.stride + 1;
    return c.vl;
  endfunction

  task automatic test_stores();
    store_case_t cases[$];
    store_case_t races[$];
    int          element;
    int          index_values[16];
    watchdog_limit = 80000;

    // thread 0 sources: v1 and v2 from words 0 to 15, index register v7 from words 32 to 39
    index_values = '{0, 1, 5, 4, 9, 9, 12, 3, 3, 20, 21, 30, 31, 31, 7, 40};
    fill_random(0, 32, 32768);
    for (int i = 0; i < 8; i++) begin
      fill_word(32 + i, {16'($urandom()), 16'(index_values[2 * i + 1]), 16'($urandom()), 16'(index_values[2 * i])});
    end
    fill_random(128, 896, 32768);
    wait_fills();
    send_op(0, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(0, 0));
    send_op(0, VLD, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(16, 0));
    send_op(0, VLD, 7, 0, 0, 1'b0, 1'b0, lsu_scalar(64, 0));
    send_op(0, SETMASK, 0, 0, 0, 1'b0, 1'b0, 64'h5A5A);
    send_op(0, SETMASK, 0, 0, 0, 1'b0, 1'b1, 64'h8001);
    send_op(1, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(32, 0));
    wait_idle();

    // alone, back to back
    cases = '{
      '{VST, 4, 1, 0, 1'b0, 1'b0}, '{VST, 4, 2, 0, 1'b0, 1'b0}, '{VST, 5, 3, 0, 1'b0, 1'b0},
      '{VST, 16, 1, 0, 1'b0, 1'b0}, '{VST, 16, 0, 0, 1'b0, 1'b0}, '{VST, 1, 7, 0, 1'b0, 1'b0},
      '{VST, 2, 1, 0, 1'b0, 1'b0}, '{VST, 3, 0, 0, 1'b0, 1'b0}, '{VST, 16, 5, 0, 1'b1, 1'b0},
      '{VST, 16, 0, 0, 1'b1, 1'b1}, '{VST, 15, 1, 0, 1'b1, 1'b0}, '{VSTS, 16, 1, 2, 1'b0, 1'b0},
      '{VSTS, 16, 0, 3, 1'b0, 1'b0}, '{VSTS, 8, 2, 8, 1'b0, 1'b0}, '{VSTS, 16, 3, 1, 1'b0, 1'b0},
      '{VSTS, 16, 1, 5, 1'b1, 1'b0}, '{VSTX, 16, 9, 0, 1'b0, 1'b0}, '{VSTX, 16, 2, 0, 1'b1, 1'b0},
      '{VSTS, 9, 0, 7, 1'b0, 1'b0}, '{VST, 7, 1, 0, 1'b1, 1'b1}
    };
    element = 256;
    foreach (cases[i]) begin
      send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'(cases[i].vl - 1));
      send(store_op(cases[i], 1 + i % 2, element + cases[i].offset));
      element += cases[i].offset + store_span(cases[i]) + 3;
    end
    // overlapping stores of one thread land in op order
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd3);
    send_op(0, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(element + 1, 0));
    send_op(0, VST, 0, 2, 0, 1'b0, 1'b0, lsu_scalar(element + 3, 0));
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd4);
    send_op(0, VSTS, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(element, 2));
    send_op(0, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(element + 1, 0));
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    send_op(0, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(element + 40, 0));
    element += 60;
    check(element < 2048, "store cases overflow the store area");
    wait_idle();
    check_memory(128, 896, "stores alone");

    // two threads on one word: the later one to issue wins on every word
    begin
      bit [63:0] first_order[9];
      bit [63:0] second_order[9];
      bit        all_first;
      bit        all_second;
      int        word;
      word = 600;
      for (int i = 0; i < 9; i++) begin
        first_order[i] = model.mem[word + i];
        second_order[i] = model.mem[word + i];
      end
      for (int e = 0; e < 16; e++) begin
        if (e % 2 == 1) first_order[e / 2][63:32] = model.vreg[0][1][e];
        else first_order[e / 2][31:0] = model.vreg[0][1][e];
      end
      for (int e = 1; e < 17; e++) begin
        if (e % 2 == 1) first_order[e / 2][63:32] = model.vreg[1][1][e - 1];
        else first_order[e / 2][31:0] = model.vreg[1][1][e - 1];
        if (e % 2 == 1) second_order[e / 2][63:32] = model.vreg[1][1][e - 1];
        else second_order[e / 2][31:0] = model.vreg[1][1][e - 1];
      end
      for (int e = 0; e < 16; e++) begin
        if (e % 2 == 1) second_order[e / 2][63:32] = model.vreg[0][1][e];
        else second_order[e / 2][31:0] = model.vreg[0][1][e];
      end
      send_op(0, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(2 * word, 0));
      send_op(1, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(2 * word + 1, 0));
      wait_idle();
      drain_words(word, 9);
      all_first = 1'b1;
      all_second = 1'b1;
      foreach (drain_answers[i]) begin
        if (drain_answers[i].data != first_order[i]) all_first = 1'b0;
        if (drain_answers[i].data != second_order[i]) all_second = 1'b0;
        model.mem[word + i] = drain_answers[i].data;
      end
      check(all_first || all_second, "stores of two threads to the same words are mixed, not in one issue order");
    end

    // racing fill and drain on the same words
    races = '{
      '{VST, 4, 1, 0, 1'b0, 1'b0}, '{VST, 16, 3, 0, 1'b0, 1'b0}, '{VSTS, 8, 0, 2, 1'b0, 1'b0},
      '{VSTX, 16, 1, 0, 1'b0, 1'b0}, '{VST, 16, 0, 0, 1'b1, 1'b0}, '{VST, 16, 0, 0, 1'b0, 1'b0}
    };
    foreach (races[c]) begin
      send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'(races[c].vl - 1));
      wait_idle();
      for (int offset = 0; offset < 14; offset++) begin
        int            region;
        longint        base;
        int            words[$];
        bit [63:0]     initial_words[40];
        bit [63:0]     fills[$];
        drain_answer_t race_answers[$];
        elem_write_t   writes[$];
        op_t           op;

        region = 704;
        fill_random(region, 40, 32768);
        wait_fills();
        for (int k = 0; k < 40; k++) initial_words[k] = model.mem[region + k];

        base = cycle + 6;
        op_start_cycle = base;
        fill_start_cycle = base + offset;
        drain_start_cycle = base + offset;
        model.write_log.delete();
        model.logging = 1'b1;
        op = store_op(races[c], 1, 2 * region + races[c].offset);
        send(op);
        model.logging = 1'b0;
        foreach (model.write_log[i]) begin
          bit seen;
          seen = 1'b0;
          foreach (words[j]) if (words[j] == model.write_log[i].word) seen = 1'b1;
          if (!seen) words.push_back(model.write_log[i].word);
        end
        drain_answers.delete();
        foreach (words[i]) begin
          fills.push_back(rand64());
          fill_q.push_back('{address: 10'(words[i]), data: fills[i]});
          drain_q.push_back(10'(words[i]));
        end
        wait_sent(200);
        wait_fills(200);
        while (drain_answers.size() < words.size() && cycle < base + 400) @(negedge clk);
        check(drain_answers.size() == words.size(), "drains racing a store not answered");
        wait_idle();
        race_answers = drain_answers;
        op_start_cycle = 0;
        fill_start_cycle = 0;
        drain_start_cycle = 0;

        foreach (race_answers[j]) begin
          int index;
          index = -1;
          foreach (words[i]) if (words[i] == race_answers[j].address) index = i;
          writes.delete();
          foreach (model.write_log[k]) if (model.write_log[k].word == race_answers[j].address) writes.push_back(model.write_log[k]);
          check(index >= 0 && word_legal(race_answers[j].data, initial_words[race_answers[j].address - region], fills[index], writes, 1'b0),
                $sformatf("store %s with a drain at offset %0d: word %0d drained as %016h, initial %016h, fill %016h",
                          op_text(op), offset, race_answers[j].address, race_answers[j].data,
                          initial_words[race_answers[j].address - region], index >= 0 ? fills[index] : 64'h0));
        end

        drain_words(region, 40);
        foreach (drain_answers[k]) begin
          int        index;
          int        w;
          bit [63:0] data;
          w = region + k;
          data = drain_answers[k].data;
          index = -1;
          foreach (words[i]) if (words[i] == w) index = i;
          if (index >= 0) begin
            writes.delete();
            foreach (model.write_log[j]) if (model.write_log[j].word == w) writes.push_back(model.write_log[j]);
            check(word_legal(data, initial_words[k], fills[index], writes, 1'b1),
                  $sformatf("store %s with a fill at offset %0d: word %0d holds %016h, initial %016h, fill %016h, store alone %016h",
                            op_text(op), offset, w, data, initial_words[k], fills[index], model.mem[w]));
            model.mem[w] = data;
          end else begin
            check(data == model.mem[w], $sformatf("store %s at offset %0d: untouched word %0d expected %016h, seen %016h",
                                                   op_text(op), offset, w, model.mem[w], data));
          end
        end
      end
    end
  endtask

  // FILL AND DRAIN AGAINST VECTOR TRAFFIC
  // Fills and drains wait longest for bank 0, which strided loads with a stride of four words hold for
  // 16 cycles each. Thread t loads from words 96t to 96t+95 with its coefficients at 96t+88. Fills go
  // to the bank 0 words among 384 to 767, and drains read the bank 0 words among 768 to 1023.
  task automatic fill_round(input int limit, input int round, input bit chained, input bit with_fills);
    int    strides[3];
    int    fill_base;
    string traffic;
    strides = '{2, 3, 5};
    traffic = chained ? "strided and chained loads" : "strided loads";
    if (!with_fills) traffic = {traffic, ", drains alone"};
    fill_wait_max = 0;
    drain_wait_max = 0;
    drain_service_max = 0;
    drain_answers.delete();
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < 4; t++) begin
        send_op(t, VLDS, 5, 0, 0, 1'b0, 1'b0, lsu_scalar(192 * t + 8 * ((k + t) % 8), 8));
        if (chained) begin
          send_op(t, VLD, k % 4, 0, 0, 1'b0, 1'b0, lsu_scalar(192 * t + 3 * k, 0));
          send_op(t, VMACZ, 0, k % 4, 4, 1'b0, 1'b0, 64'd0);
          send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
          send_op(t, VLDS, 6, 0, 0, 1'b0, 1'b0, lsu_scalar(192 * t + 5 * k + 1, strides[(k + t) % 3]));
          send_op(t, VMACC, 0, 6, 4, 1'b0, 1'b0, 64'd0);
          send_op(t, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        end
      end
    end
    fill_base = 384 + 4 * (24 * round + (chained ? 12 : 0));
    if (with_fills) for (int i = 0; i < 12; i++) fill_word(fill_base + 4 * i, rand64());
    for (int i = 0; i < 16; i++) drain_q.push_back(10'(768 + 4 * ((7 * i + round) % 64)));
    wait_idle();
    wait_fills();
    while (drain_answers.size() < 16 && drain_q.size() + drain_outstanding.size() != 0) @(negedge clk);
    note($sformatf("FILL_LIMIT %0d, %s: longest fill wait %0d cycles, longest drain wait %0d cycles, longest drain at the head of its queue %0d cycles",
                   limit, traffic, fill_wait_max, drain_wait_max, drain_service_max));
    check(fill_wait_max <= limit + 56, $sformatf("FILL_LIMIT %0d, %s: a fill waited %0d cycles", limit, traffic, fill_wait_max));
    check(drain_service_max <= limit + 56, $sformatf("FILL_LIMIT %0d, %s: the oldest drain waited %0d cycles for its word",
                                                     limit, traffic, drain_service_max));
    check(drain_answers.size() == 16, $sformatf("FILL_LIMIT %0d: %0d of 16 drains answered", limit, drain_answers.size()));
    check_drain_answers($sformatf("drains with FILL_LIMIT %0d", limit));
    drain_answers.delete();
    for (int i = 0; i < (with_fills ? 12 : 0); i++) begin
      drain_words(fill_base + 4 * i, 1);
      check(drain_answers[0].data == model.mem[fill_base + 4 * i],
            $sformatf("FILL_LIMIT %0d: filled word %0d holds %016h, expected %016h", limit, fill_base + 4 * i,
                      drain_answers[0].data, model.mem[fill_base + 4 * i]));
    end
  endtask

  // FILL AND DRAIN ORDER ON ONE WORD
  // Thread t keeps the LSU busy with loads and stores on words 128t to 128t+127, and fills and
  // drains go to words 600 to 999. Each case offers a burst of fills and a burst of drains of
  // other words, then a fill and a drain of one word, the drain offered from two cycles before
  // to two cycles after the fill. Queued bursts and busy banks then set the order of grants.
  int order_ops_sent;
  int order_serial;

  function automatic void order_lsu_op();
    int t;
    int step;
    t = order_ops_sent % 4;
    step = order_ops_sent / 4;
    case (step % 3)
      0: send_op(t, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(256 * t + 16 * (step % 8), 0));
      1: send_op(t, VLDS, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(256 * t + step % 16, 3));
      default: send_op(t, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(256 * t + 128 + 16 * (step % 8), 0));
    endcase
    order_ops_sent++;
  endfunction

  function automatic bit [63:0] order_data();
    order_serial++;
    return {32'(order_serial) * 32'h9E37_79B9, ~32'(order_serial) * 32'h85EB_CA6B};
  endfunction

  // Keeps four LSU ops waiting at the op port while a cycle passes.
  task automatic order_step();
    while (op_pending.size() < 4) order_lsu_op();
    @(negedge clk);
  endtask

  task automatic order_round(input int limit, input int cases);
    int        leads[6];
    bit [63:0] start_words[1024];
    int        drains_sent;
    int        waited;
    int        pairs[3];
    int        pair_failures[3];
    int        mismatches;
    string     kinds[3];

    leads = '{0, 1, 0, -1, 2, -2};
    kinds = '{"at the fill's edge", "1 to 4 cycles after the fill", "1 to 4 cycles before the fill"};
    write_reg(REG_FILL_LIMIT, limit);
    wait_fills();
    for (int w = 0; w < 1024; w++) start_words[w] = model.mem[w];
    fill_log.delete();
    drain_answers.delete();
    drains_sent = 0;

    for (int i = 0; i < cases; i++) begin
      int     fill_burst;
      int     drain_burst;
      int     shift;
      int     word;
      longint base;

      fill_burst = i % 6;
      drain_burst = (i / 6) % 4;
      shift = fill_burst - drain_burst + leads[(i / 24) % 6];
      word = 600 + (37 * i) % 400;
      while (fill_q.size() != 0 || fill_valid || drain_q.size() != 0 || drain_req_valid || drain_outstanding.size() != 0) begin
        order_step();
      end

      // burst, then the pair
      base = cycle + 2;
      fill_start_cycle = base + (shift < 0 ? -shift : 0);
      drain_start_cycle = base + (shift > 0 ? shift : 0);
      for (int k = 0; k < fill_burst; k++) fill_word(600 + (37 * i + 8 * k + 8 + (i + k) % 4) % 400, order_data());
      fill_word(word, order_data());
      for (int k = 0; k < drain_burst; k++) drain_q.push_back(10'(600 + (37 * i + 8 * k + 200 + (i + 2 * k + 1) % 4) % 400));
      drain_q.push_back(10'(word));
      drains_sent += drain_burst + 1;
      order_step();
    end

    waited = 0;
    while (drain_answers.size() < drains_sent && waited < 2000) begin
      order_step();
      waited++;
    end
    check(drain_answers.size() == drains_sent,
          $sformatf("FILL_LIMIT %0d: %0d of %0d drains answered", limit, drain_answers.size(), drains_sent));

    // expected word from the port order
    pairs = '{0, 0, 0};
    pair_failures = '{0, 0, 0};
    mismatches = 0;
    foreach (drain_answers[i]) begin
      int        w;
      bit [63:0] expected;
      longint    nearest;
      int        kind;
      string     neighbour;
      w = drain_answers[i].address;
      expected = start_words[w];
      nearest = NEVER;
      foreach (fill_log[f]) begin
        if (fill_log[f].address == w) begin
          longint distance;
          if (fill_log[f].accepted <= drain_answers[i].accepted) expected = fill_log[f].data;
          distance = drain_answers[i].accepted - fill_log[f].accepted;
          if ((distance < 0 ? -distance : distance) < (nearest < 0 ? -nearest : nearest)) nearest = distance;
        end
      end
      kind = nearest == 0 ? 0 : (nearest >= 1 && nearest <= 4) ? 1 : (nearest >= -4 && nearest <= -1) ? 2 : -1;
      if (kind >= 0) pairs[kind]++;
      if (drain_answers[i].data != expected) begin
        mismatches++;
        if (kind >= 0) pair_failures[kind]++;
        if (nearest == NEVER) neighbour = "no fill of the word in this round";
        else neighbour = $sformatf("nearest fill of the word taken at edge %0d", drain_answers[i].accepted - nearest);
        check(1'b0, $sformatf("FILL_LIMIT %0d: drain of word %0d taken at edge %0d returned %016h, expected %016h, %s",
                              limit, w, drain_answers[i].accepted, drain_answers[i].data, expected, neighbour));
      end
    end
    note($sformatf("FILL_LIMIT %0d: %0d drains in %0d cases, %0d differ; drain %s %0d (%0d differ), %s %0d (%0d differ), %s %0d (%0d differ)",
                   limit, drain_answers.size(), cases, mismatches, kinds[0], pairs[0], pair_failures[0], kinds[1], pairs[1],
                   pair_failures[1], kinds[2], pairs[2], pair_failures[2]));
    foreach (pairs[kind]) begin
      check(pairs[kind] >= 8, $sformatf("FILL_LIMIT %0d: only %0d drains %s", limit, pairs[kind], kinds[kind]));
    end
  endtask

  task automatic fill_drain_order();
    int limits[4];
    limits = '{0, 1, 16, 64};
    fill_random(600, 400, 32768);
    wait_fills();
    order_ops_sent = 0;
    order_serial = 0;
    foreach (limits[r]) order_round(limits[r], 144);
    wait_idle();
    wait_fills();
    fill_start_cycle = 0;
    drain_start_cycle = 0;
    check_memory(600, 400, "words filled around drains");
    write_reg(REG_FILL_LIMIT, 32'h10);
  endtask

  task automatic test_fill();
    int limits[4];
    watchdog_limit = 60000;
    limits = '{0, 1, 16, 255};

    fill_random(0, 384, 4096);
    fill_random(768, 256, 4096);
    wait_fills();
    for (int t = 0; t < 4; t++) send_op(t, VLD, 4, 0, 0, 1'b0, 1'b0, lsu_scalar(192 * t + 176, 0));
    wait_idle();

    foreach (limits[r]) begin
      write_reg(REG_FILL_LIMIT, limits[r]);
      fill_round(limits[r], r, 1'b0, 1'b0);
      fill_round(limits[r], r, 1'b0, 1'b1);
      fill_round(limits[r], r, 1'b1, 1'b1);
    end
    write_reg(REG_FILL_LIMIT, 32'h10);

    // a load racing fills of the words that it reads takes each word whole, old or new
    for (int offset = 0; offset < 12; offset++) begin
      bit [63:0] old_words[8];
      bit [63:0] new_words[8];
      longint    base;
      fill_random(1000, 8, 32768);
      wait_fills();
      for (int i = 0; i < 8; i++) begin
        old_words[i] = model.mem[1000 + i];
        new_words[i] = rand64();
      end
      base = cycle + 6;
      op_start_cycle = base;
      fill_start_cycle = base + offset;
      send_op(0, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(2000, 0));
      for (int i = 0; i < 8; i++) fill_q.push_back('{address: 10'(1000 + i), data: new_words[i]});
      wait_idle();
      wait_fills();
      op_start_cycle = 0;
      fill_start_cycle = 0;
      for (int i = 0; i < 8; i++) model.fill(1000 + i, new_words[i]);
      for (int e = 0; e < 16; e++) model.vknown[0][1][e] = 1'b0;
      send_op(0, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(1800, 0));
      wait_idle();
      drain_words(900, 8);
      foreach (drain_answers[i]) begin
        check(drain_answers[i].data == old_words[i] || drain_answers[i].data == new_words[i],
              $sformatf("load racing a fill at offset %0d: word %0d loaded as %016h, old %016h, new %016h", offset,
                        1000 + i, drain_answers[i].data, old_words[i], new_words[i]));
        model.fill(900 + i, drain_answers[i].data);
      end
    end

    // a fill and a drain of one word in one cycle, and a drain right behind a fill
    for (int i = 0; i < 16; i++) begin
      bit [63:0] value;
      longint    base;
      value = rand64();
      base = cycle + 3;
      fill_start_cycle = base;
      drain_start_cycle = base + (i % 2);
      drain_answers.delete();
      fill_word(1008 + i % 8, value);
      drain_q.push_back(10'(1008 + i % 8));
      while (drain_answers.size() == 0 && cycle < base + 100) @(negedge clk);
      check(drain_answers.size() == 1 && drain_answers[0].data == value,
            $sformatf("drain %s a fill of word %0d returned %016h, expected %016h", i % 2 ? "behind" : "with",
                      1008 + i % 8, drain_answers.size() ? drain_answers[0].data : 64'h0, value));
    end
    fill_start_cycle = 0;
    drain_start_cycle = 0;

    fill_drain_order();
  endtask

  // HAZARDS
  function automatic void hazard_round(input int thread, input int round);
    int data;
    int slot;
    data = 512 * thread;
    slot = data + 128;
    for (int v = 0; v < 7; v++) queue_op(thread, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 16 * v + round, 0));
    queue_op(thread, VLD, 7, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 112, 0));
    queue_op(thread, SETMASK, 0, 0, 0, 1'b0, 1'b1, 64'h0F0F);
    if (round == 0) begin
      // write after write across pipes
      queue_op(thread, VMACZ, 0, 0, 1, 1'b0, 1'b0, 64'd0);
      queue_op(thread, ACCWR, 3, 0, 0, 1'b0, 1'b0, 64'd2);
      queue_op(thread, VADD, 3, 4, 5, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot, 0));
      queue_op(thread, VADD, 3, 4, 5, 1'b0, 1'b0, 64'd0);
      queue_op(thread, ACCWR, 3, 0, 0, 1'b0, 1'b0, 64'd5);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 16, 0));
      queue_op(thread, VLDX, 3, 0, 7, 1'b0, 1'b0, lsu_scalar(data + 3, 0));
      queue_op(thread, VADD, 3, 0, 1, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 32, 0));
      queue_op(thread, VPERM, 3, 4, 0, 1'b0, 1'b0, 64'h0123_4567_89AB_CDEF);
      queue_op(thread, VSPLAT, 3, 0, 0, 1'b0, 1'b0, 64'h1111_2222);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 48, 0));
      queue_op(thread, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 17, 0));
      queue_op(thread, VSPLAT, 3, 0, 0, 1'b1, 1'b1, 64'h3333_4444);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 64, 0));
      queue_op(thread, VMUL, 3, 0, 1, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 21, 0));
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 80, 0));
      queue_op(thread, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 25, 0));
      queue_op(thread, ACCWRS, 3, 0, 0, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 96, 0));
      queue_op(thread, VMUL, 3, 0, 1, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VCONJ, 3, 2, 0, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 112, 0));
    end else begin
      // write after read, with readers slowed by bank conflicts
      queue_op(thread, VMUL, 3, 2, 6, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VLD, 6, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 40, 0));
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot, 0));
      queue_op(thread, VMACZ, 0, 0, 4, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VLD, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 50, 0));
      queue_op(thread, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VSTS, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(slot + 16, 2));
      queue_op(thread, VSPLAT, 5, 0, 0, 1'b0, 1'b0, 64'h5555_6666);
      queue_op(thread, VPERM, 3, 5, 0, 1'b0, 1'b0, 64'hFEDC_BA98_7654_3210);
      queue_op(thread, VLD, 5, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 60, 0));
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 48, 0));
      queue_op(thread, VADD, 3, 1, 5, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VSUB, 1, 3, 1, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(slot + 64, 0));
      // read after write through masks, VL and the accumulators
      queue_op(thread, VCMPLT, 1, 0, 2, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VADD, 3, 4, 2, 1'b1, 1'b1, 64'd0);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 80, 0));
      queue_op(thread, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd2);
      queue_op(thread, VADD, 3, 1, 2, 1'b0, 1'b0, 64'd0);
      queue_op(thread, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      queue_op(thread, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(slot + 96, 0));
      // bank conflicts and a source read twice
      queue_op(thread, VMACZ, 0, 1, 5, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VMACC, 0, 2, 2, 1'b0, 1'b0, 64'd0);
      queue_op(thread, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VSUB, 2, 0, 4, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VMUL, 6, 2, 2, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VADD, 4, 4, 4, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
      queue_op(thread, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      queue_op(thread, VMAC, 0, 3, 4, 1'b0, 1'b0, 64'd0);
      queue_op(thread, ACCWR, 3, 0, 0, 1'b0, 1'b0, 64'd7);
      queue_op(thread, VLD, 7, 0, 0, 1'b0, 1'b0, lsu_scalar(data + 112, 0));
      queue_op(thread, VLDX, 5, 0, 7, 1'b0, 1'b0, lsu_scalar(data + 5, 0));
      queue_op(thread, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(slot + 112, 0));
    end
    queue_op(thread, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    for (int v = 0; v < 8; v++) queue_op(thread, VST, 0, v, 0, 1'b0, 1'b0, lsu_scalar(data + 384 + 16 * v, 0));
  endfunction

  task automatic test_hazards();
    watchdog_limit = 40000;
    // thread t: data at words 256t to 256t+63 (index table at 256t+56), results at 256t+64,
    // register dump at 256t+192
    for (int t = 0; t < 4; t++) begin
      fill_random(256 * t, 56, 32768);
      for (int i = 0; i < 8; i++) fill_word(256 * t + 56 + i, {16'($urandom()), 16'($urandom_range(60)), 16'($urandom()), 16'($urandom_range(60))});
    end
    wait_fills();
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 4; t++) hazard_round(t, round);
      send_interleaved();
      wait_idle();
      check_memory(0, 1024, $sformatf("hazard round %0d", round));
    end

    indexed_slots(16, 1'b0, 128);
    indexed_slots(15, 1'b1, 132);
    issue_wait();

    for (int t = 0; t < 4; t++) slow_readers(t);
  endtask

  // Write after read per register, one thread at a time, with the writer right behind a slow
  // reader. A split strided store reads a beat every four cycles and a one-lane VMACZ every two,
  // so a VSPLAT or VLD that issued too early would overwrite beats not yet read. Thread t loads
  // from words 64t to 64t+63 and stores to words 768 to 831.
  task automatic slow_readers(input int t);
    fill_random(64 * t, 64, 8192);
    fill_random(768, 64, 8192);
    wait_fills();
    for (int v = 0; v < 8; v++) send_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(128 * t + 16 * v, 0));
    wait_idle();
    for (int v = 0; v < 8; v++) begin
      send_op(t, VSTS, 0, v, 0, 1'b0, 1'b0, lsu_scalar(1536 + v, 8));
      send_op(t, VSPLAT, v, 0, 0, 1'b0, 1'b0, {32'h0, $urandom()});
      send_op(t, VMACZ, 0, v, (v + 1) % 8, 1'b0, 1'b0, 64'd0);
      send_op(t, VSPLAT, v, 0, 0, 1'b0, 1'b0, {32'h0, $urandom()});
      send_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      send_op(t, VMACZ, 0, (v + 1) % 8, v, 1'b0, 1'b0, 64'd0);
      send_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(128 * t + 16 * ((v + 3) % 8), 0));
      send_op(t, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
      wait_idle();
      check_memory(768, 64, $sformatf("thread %0d: split strided store of v%0d with a VSPLAT of v%0d behind it", t, v, v));
    end
  endtask

  // Indexed access with every beat split: each pair of indices selects two words of one data bank.
  // Thread 0's VLDX into v0 (bank 0) has its write slots reserved at issue for I+9+2b. Thread 1's
  // one-lane VMUL into v3 (also bank 0) takes the slots between them, and ALU ops of threads 1 to 3
  // into bank 0 take the slots after them, so a beat that comes late meets another write. Then a
  // VSTX with the same indices is followed by ops that read its register banks, and by loads of
  // the words that it writes. Words 64 to 127 hold the loaded data, 128 to 255 the sources, 512
  // to 575 the stored words and 600 to 607 the index table. Registers are dumped at 640 + 64t.
  task automatic indexed_slots(input int vl, input bit masked, input int base);
    fill_random(64, 64, 32768);
    fill_random(128, 128, 32768);
    fill_random(512, 64, 32768);
    for (int b = 0; b < 8; b++) begin
      int even_index;
      int odd_index;
      even_index = 16 * b + b % 2;
      odd_index = 16 * b + 8 + (b / 2) % 2;
      fill_word(600 + b, {16'($urandom()), 16'(odd_index), 16'($urandom()), 16'(even_index)});
    end
    wait_fills();
    for (int t = 0; t < 4; t++) begin
      for (int v = 0; v < 7; v++) send_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(256 + 32 * t + 16 * v + t, 0));
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'(vl - 1));
    end
    send_op(0, VLD, 7, 0, 0, 1'b0, 1'b0, lsu_scalar(1200, 0));
    send_op(0, SETMASK, 0, 0, 0, 1'b0, 1'b1, 64'hB6DB);
    wait_idle();

    send_op(0, VLDX, 0, 0, 7, masked, 1'b1, lsu_scalar(base, 0));
    send_op(1, VMUL, 3, 1, 2, 1'b0, 1'b0, 64'd0);
    send_op(2, VADD, 2, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(3, VSUB, 1, 2, 3, 1'b0, 1'b0, 64'd0);
    send_op(1, VADD, 3, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(0, VADD, 4, 0, 5, 1'b0, 1'b0, 64'd0);
    send_op(2, VCONJ, 2, 3, 0, 1'b0, 1'b0, 64'd0);
    wait_idle();

    send_op(0, VSTX, 0, 1, 7, masked, 1'b1, lsu_scalar(1024 + base % 8, 0));
    send_op(1, VADD, 4, 0, 2, 1'b0, 1'b0, 64'd0);
    send_op(2, VADD, 4, 3, 5, 1'b0, 1'b0, 64'd0);
    send_op(0, VLD, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(1024, 0));
    send_op(0, VLDX, 5, 0, 7, 1'b0, 1'b0, lsu_scalar(1024 + base % 8, 0));
    send_op(3, VMACZ, 0, 2, 6, 1'b0, 1'b0, 64'd0);
    send_op(3, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    for (int t = 0; t < 4; t++) dump_registers(t, 1280 + 128 * t);
    wait_idle();
    check_memory(0, 1024, $sformatf("indexed access with split beats, VL %0d", vl));
  endtask

  // Thread 0's VADD of v0 and v1 needs banks 0 and 1 and the ALU. Thread 1 streams one-lane VMACs
  // of v3 and v2 (banks 0 and 3), which read bank 0 every second cycle. Beside them thread 2
  // streams unit-stride stores of v3 (bank 1), or VCONJs of v3 (bank 1), or thread 2 streams the
  // stores and thread 3 VCONJs of v2 (bank 1). STATUS.QUEUED shows when the VADD enters and
  // leaves its queue. The Issue section of the microarchitecture note bounds the wait at 97
  // cycles when no other op is urgent.
  task automatic issue_wait();
    fill_random(128, 128, 8192);
    wait_fills();
    send_op(0, VLD, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(256, 0));
    send_op(0, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(272, 0));
    send_op(1, VLD, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(288, 0));
    send_op(1, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(304, 0));
    send_op(2, VLD, 3, 0, 0, 1'b0, 1'b0, lsu_scalar(320, 0));
    send_op(3, VLD, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(336, 0));
    wait_idle();
    for (int round = 0; round < 3; round++) issue_wait_round(round);
  endtask

  task automatic issue_wait_round(input int round);
    longint offered;
    longint queued_at;
    longint issued_by;
    longint mark;
    int     position;
    int     polls;
    string  what;

    what = round == 0 ? "streams of VMACs and stores" : round == 1 ? "streams of VMACs and VCONJs"
                                                     : "streams of VMACs, stores and VCONJs";
    mark = ops_accepted;
    position = -1;
    send_op(1, VMACZ, 0, 3, 2, 1'b0, 1'b0, 64'd0);
    for (int i = 0; i < 24; i++) begin
      send_op(1, VMAC, 0, 3, 2, 1'b0, 1'b0, 64'd0);
      if (round == 1) begin
        send_op(2, VCONJ, 5, 3, 0, 1'b0, 1'b0, 64'd0);
        send_op(2, VCONJ, 6, 3, 0, 1'b0, 1'b0, 64'd0);
      end else begin
        send_op(2, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(1536 + 16 * (i % 4), 0));
        if (i % 2 == 1) send_op(2, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(1600 + 16 * (i % 4), 0));
      end
      if (round == 2) begin
        send_op(3, VCONJ, 5, 2, 0, 1'b0, 1'b0, 64'd0);
        send_op(3, VCONJ, 6, 2, 0, 1'b0, 1'b0, 64'd0);
      end
      if (i == 3) begin
        position = op_pending.size();
        send_op(0, VADD, 2, 0, 1, 1'b0, 1'b0, 64'd0);
      end
    end
    send_op(1, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);

    // An op that leaves its queue before the first read counts from its acceptance at the port.
    while (ops_accepted < mark + position + 1) @(negedge clk);
    offered = cycle;
    queued_at = -1;
    issued_by = -1;
    polls = 0;
    while (issued_by < 0 && cycle < offered + 1500) begin
      int id;
      id = axi_post_read(REG_STATUS, 0, 0);
      axi_wait(id);
      polls++;
      if (axi_rdata[id][4]) begin
        if (queued_at < 0) queued_at = axi_accept_edge[id];
      end else begin
        if (queued_at < 0) queued_at = offered;
        issued_by = axi_accept_edge[id];
      end
    end
    note($sformatf("%s: VADD of thread 0 taken at cycle %0d, seen queued at edge %0d and issued by edge %0d, %0d reads",
                   what, offered, queued_at, issued_by, polls));
    check(issued_by >= 0 && issued_by - queued_at <= 97,
          $sformatf("VADD of thread 0 beside %s: %s, bound 97 cycles", what,
                    issued_by < 0 ? "still queued 1500 cycles after it was taken"
                                  : $sformatf("queued for up to %0d cycles", issued_by - queued_at)));
    send_op(0, VST, 0, 2, 0, 1'b0, 1'b0, lsu_scalar(1664 + 16 * round, 0));
    if (round != 0) begin
      send_op(round == 1 ? 2 : 3, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(1712, 0));
      send_op(round == 1 ? 2 : 3, VST, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(1728, 0));
    end
    wait_idle();
    check_memory(768, 128, $sformatf("%s beside a waiting VADD", what));
  endtask

  // RETURN LATENCY
  // Edges are counted from the one that takes the op to the first one that samples ret_valid high.
  task automatic return_latency(input int thread, input bit [5:0] opcode);
    longint mark;
    longint taken_edge;
    int     waited;
    string  name;
    string  what;

    name = "ACCRET";
    if (opcode == ACCRETS) name = "ACCRETS";
    what = $sformatf("%s of thread %0d on an idle block", name, thread);
    wait_idle();
    mark = ops_accepted;
    send_op(thread, opcode, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    while (ops_accepted == mark) @(negedge clk);
    taken_edge = op_taken_edge;

    waited = 0;
    while (ret_valid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (ret_valid !== 1'b1) begin
      check(1'b0, $sformatf("%s: taken at edge %0d, no return offered 40 cycles later", what, taken_edge));
    end else begin
      note($sformatf("%s: taken at edge %0d, ret_valid first sampled high at edge %0d", what, taken_edge, cycle + 1));
      check(cycle + 1 - taken_edge == 11 && ret_thread == 2'(thread),
            $sformatf("%s: offered on thread %0d %0d edges after it was taken, expected thread %0d after 11 edges",
                      what, ret_thread, cycle + 1 - taken_edge, thread));
    end
  endtask

  // RETURN PORT HELD
  task automatic test_ret();
    longint mark;
    bit [31:0] status;
    int expected_returns;
    watchdog_limit = 40000;

    for (int t = 0; t < 4; t++) fill_random(256 * t, 64, 4096);
    wait_fills();
    for (int t = 0; t < 4; t++) init_registers(t, 512 * t);
    wait_idle();

    // latency on an idle block
    send_op(0, VMACZ, 0, 1, 2, 1'b0, 1'b0, 64'd0);
    send_op(3, VMACCZ, 0, 0, 5, 1'b0, 1'b0, 64'd0);
    return_latency(0, ACCRET);
    return_latency(0, ACCRETS);
    return_latency(3, ACCRET);
    wait_idle();

    // thread 3 has no returns and keeps running while the others wait for return credits
    mark = returns_seen;
    ret_hold = 1'b1;
    for (int k = 0; k < 8; k++) begin
      send_op(3, VADD, 5, k % 4, 4, 1'b0, 1'b0, 64'd0);
      send_op(3, VMUL, 6, 5, 1, 1'b0, 1'b0, 64'd0);
      send_op(3, VST, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(512 * 3 + 256 + 16 * k, 0));
    end
    expected_returns = 0;
    for (int k = 0; k < 10; k++) begin
      for (int t = 0; t < 3; t++) begin
        queue_op(t, VMACZ, 0, k % 4, 4 + k % 3, 1'b0, 1'b0, 64'd0);
        queue_op(t, k % 2 ? ACCRETS : ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        if (k % 3 == 0) queue_op(t, VADD, 5, 5, k % 4, 1'b0, 1'b0, 64'd0);
        expected_returns++;
      end
    end
    send_interleaved();
    wait_cycles(400);
    check(returns_seen == mark && ret_valid === 1'b1,
          $sformatf("ret_ready low: %0d returns taken, ret_valid %0d", returns_seen - mark, ret_valid));
    check_memory(256 * 3 + 128, 64, "thread 3 while returns wait");
    read_reg(REG_STATUS, status);
    check(status[0] == 1'b0, $sformatf("STATUS %08h with returns waiting", status));

    // slow taker
    ret_hold = 1'b0;
    ret_ready_pct = 25;
    wait_idle();
    check(returns_seen - mark == expected_returns,
          $sformatf("%0d returns, %0d expected", returns_seen - mark, expected_returns));

    // bursts of returns against a taker that stops for long stretches
    ret_ready_pct = 100;
    mark = returns_seen;
    for (int k = 0; k < 12; k++) begin
      for (int t = 0; t < 4; t++) begin
        queue_op(t, VMACCZ, 0, (k + t) % 4, 4, 1'b0, 1'b0, 64'd0);
        queue_op(t, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        queue_op(t, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
        queue_op(t, VMAC, 0, 1, 2, 1'b0, 1'b0, 64'd0);
        queue_op(t, ACCWR, 6, 0, 0, 1'b0, 1'b0, 64'(k % 8));
      end
    end
    send_interleaved();
    fork
      begin
        for (int burst = 0; burst < 12; burst++) begin
          ret_hold = burst % 2 == 0;
          wait_cycles(7 + 13 * (burst % 3));
        end
        ret_hold = 1'b0;
      end
    join_none
    wait_idle();
    ret_hold = 1'b0;
    check(returns_seen - mark == 96, $sformatf("%0d returns in the bursts, 96 expected", returns_seen - mark));
    for (int t = 0; t < 4; t++) dump_registers(t, 512 * t + 384);
    wait_idle();
    check_memory(0, 1024, "return test");
  endtask

  // REFERENCE MODEL CASES
  op_t       case_ops[4096];
  bit [63:0] case_init[1024];
  bit [63:0] case_final[1024];
  bit [67:0] case_ret[1024];

  task automatic run_case(input string name, input bit release_on_aclk_edge);
    int        op_count;
    int        ret_count;
    bit        init_read;
    bit        final_read;
    int        mismatches;
    int        disagreements;
    bit [63:0] model_rets[4][$];
    bit        model_known[4][$];

    core_reset(8, release_on_aclk_edge);
    restore_defaults();
    foreach (case_ops[i]) case_ops[i] = '1;
    foreach (case_init[i]) case_init[i] = '1;
    foreach (case_final[i]) case_final[i] = '1;
    foreach (case_ret[i]) case_ret[i] = '1;
    $readmemh({"tests/cases/", name, ".ops"}, case_ops);
    $readmemh({"tests/cases/", name, ".init"}, case_init);
    $readmemh({"tests/cases/", name, ".final"}, case_final);
    $readmemh({"tests/cases/", name, ".ret"}, case_ret);

    op_count = 0;
    while (op_count < 4096 && case_ops[op_count] != '1) op_count++;
    ret_count = 0;
    while (ret_count < 1024 && case_ret[ret_count][67:64] != 4'hF) ret_count++;
    init_read = 1'b0;
    final_read = 1'b0;
    foreach (case_init[i]) if (case_init[i] != '1) init_read = 1'b1;
    foreach (case_final[i]) if (case_final[i] != '1) final_read = 1'b1;
    check(op_count > 0, $sformatf("case %s: no ops read from tests/cases/%s.ops", name, name));
    check(init_read && final_read, $sformatf("case %s: init or final memory missing", name));
    note($sformatf("case %s: %0d ops, %0d returns", name, op_count, ret_count));

    for (int w = 0; w < 1024; w++) fill_word(w, case_init[w]);
    wait_fills();

    for (int i = 0; i < ret_count; i++) begin
      int t;
      t = case_ret[i][65:64];
      check(case_ret[i][67:66] == 2'b00, $sformatf("case %s: return line %0d names thread %0h", name, i + 1, case_ret[i][67:64]));
      ret_expected[t].push_back('{data: case_ret[i][63:0], known: 1'b1, op: '0, serial: -(i + 1)});
    end

    // the bench's own reference runs the same ops
    for (int i = 0; i < op_count; i++) begin
      op_log.push_back(case_ops[i]);
      if (model.execute(case_ops[i])) begin
        model_rets[case_ops[i][95:94]].push_back(model.last_ret_data);
        model_known[case_ops[i][95:94]].push_back(model.last_ret_known);
      end
      op_pending.push_back(case_ops[i]);
    end
    disagreements = 0;
    for (int t = 0; t < 4; t++) begin
      int index;
      index = 0;
      for (int i = 0; i < ret_count; i++) begin
        if (case_ret[i][65:64] == t) begin
          if (index >= model_rets[t].size()) disagreements++;
          else if (model_known[t][index] && model_rets[t][index] != case_ret[i][63:0]) disagreements++;
          index++;
        end
      end
      if (index != model_rets[t].size()) disagreements++;
    end
    for (int w = 0; w < 1024; w++) begin
      bit [63:0] care;
      care = {{32{model.mem_known[w][1]}}, {32{model.mem_known[w][0]}}};
      if (((model.mem[w] ^ case_final[w]) & care) != 0) disagreements++;
    end
    check(disagreements == 0, $sformatf("case %s: the bench reference and the case files differ in %0d places", name, disagreements));

    wait_idle();
    drain_words(0, 1024);
    mismatches = 0;
    foreach (drain_answers[i]) begin
      if (drain_answers[i].data != case_final[drain_answers[i].address]) begin
        mismatches++;
        if (mismatches <= 8) begin
          check(1'b0, $sformatf("case %s: word %0d expected %016h, seen %016h", name, drain_answers[i].address,
                                case_final[drain_answers[i].address], drain_answers[i].data));
        end
      end
    end
    check(mismatches == 0, $sformatf("case %s: %0d of 1024 words differ from the final memory", name, mismatches));
  endtask

  task automatic test_model();
    string names[6];
    watchdog_limit = 80000;
    names = '{"fir", "corr", "alu_mix", "lsu_mix", "limits", "random"};
    foreach (names[i]) run_case(names[i], i % 2 == 1);
  endtask

  // RANDOM
  // Thread t works in words 256t to 256t+191, keeps index values at 256t+176, and dumps its registers
  // at 256t+192. Register v7 holds the indices and is only loaded once.
  function automatic void random_op(input int thread);
    int        region;
    int        pick;
    int        vd;
    int        vs1;
    int        vs2;
    bit        mask_en;
    bit        mask_sel;
    bit [63:0] scalar;
    int        stride;
    bit [5:0]  opcode;
    op_t       op;

    region = 512 * thread;
    pick = $urandom_range(99);
    vd = $urandom_range(6);
    vs1 = $urandom_range(7);
    vs2 = $urandom_range(7);
    mask_en = $urandom_range(3) == 0;
    mask_sel = $urandom_range(1);
    scalar = rand64();

    if (pick < 5) begin
      opcode = SETVL;
      if ($urandom_range(1)) scalar[3:0] = 4'hF;
    end else if (pick < 9) begin
      opcode = SETMASK;
    end else if (pick < 28) begin
      bit [5:0] alu[5];
      alu = '{VADD, VSUB, VCONJ, VSPLAT, VSHR};
      opcode = alu[$urandom_range(4)];
    end else if (pick < 32) begin
      opcode = $urandom_range(1) ? VCMPLT : VCMPEQ;
      vd = $urandom_range(7);
    end else if (pick < 35) begin
      opcode = VPERM;
    end else if (pick < 43) begin
      opcode = $urandom_range(1) ? VMUL : VMULC;
    end else if (pick < 57) begin
      bit [5:0] mac[4];
      mac = '{VMAC, VMACC, VMACZ, VMACCZ};
      opcode = mac[$urandom_range(3)];
    end else if (pick < 63) begin
      opcode = $urandom_range(1) ? ACCRET : ACCRETS;
    end else if (pick < 66) begin
      opcode = $urandom_range(1) ? ACCWR : ACCWRS;
    end else begin
      bit store;
      int kind;
      store = pick >= 81;
      kind = $urandom_range(2);
      if (kind == 0) begin
        opcode = store ? VST : VLD;
        scalar[10:0] = 11'(region + $urandom_range(383 - 15));
      end else if (kind == 1) begin
        opcode = store ? VSTS : VLDS;
        stride = store ? $urandom_range(1, 24) : $urandom_range(24);
        scalar[26:16] = 11'(stride);
        scalar[10:0] = 11'(region + $urandom_range(383 - 15 * stride));
      end else begin
        opcode = store ? VSTX : VLDX;
        vs2 = 7;
        scalar[10:0] = 11'(region + $urandom_range(383 - 63));
      end
    end
    op = make_op(thread, opcode, vd, vs1, vs2, mask_en, mask_sel, scalar);
    op[76:64] = 13'($urandom());
    model_op(op);
    thread_ops[thread].push_back(op);
  endfunction

  task automatic test_random(input int seed);
    int amplitudes[3];
    watchdog_limit = 60000;
    amplitudes = '{512, 8192, 32768};
    op_gap_pct = 15;
    ret_ready_pct = 80;
    drain_ready_pct = 75;
    fill_gap_pct = 10;

    for (int w = 0; w < 1024; w++) fill_word(w, rand_word(amplitudes[$urandom_range(2)]));
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) fill_word(256 * t + 176 + i, {16'($urandom()), 16'($urandom_range(63)), 16'($urandom()), 16'($urandom_range(63))});
    end
    wait_fills();
    for (int t = 0; t < 4; t++) begin
      for (int v = 0; v < 7; v++) queue_op(t, VLD, v, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + $urandom_range(383 - 15), 0));
      queue_op(t, VLD, 7, 0, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 352, 0));
      for (int i = 0; i < 300; i++) random_op(t);
      queue_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      for (int v = 0; v < 8; v++) queue_op(t, VST, 0, v, 0, 1'b0, 1'b0, lsu_scalar(512 * t + 384 + 16 * v, 0));
    end
    send_interleaved();
    wait_idle(40000);
    check_memory(0, 1024, $sformatf("random ops, seed %0d", seed));
  endtask

  // LIMITS
  function automatic void expect_model_return(input int thread, input bit [63:0] value, input string what);
    check(ret_expected[thread].size() != 0 && ret_expected[thread][$].data == value,
          $sformatf("reference model %s: %016h, hand value %016h", what,
                    ret_expected[thread].size() != 0 ? ret_expected[thread][$].data : 64'h0, value));
  endfunction

  task automatic test_limits();
    watchdog_limit = 40000;
    fill_random(0, 1024, 8192);
    wait_fills();

    // accumulator wrap and read-out saturation
    send_op(0, VSPLAT, 0, 0, 0, 1'b0, 1'b0, 64'h8000_8000);
    send_op(0, VMACCZ, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    for (int i = 0; i < 30; i++) send_op(0, VMACC, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(0, 64'h0000_7FFF_0000_7FFF, "248 products of 2^31");
    send_op(0, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(0, 64'h0000_0000_0000_8000, "even and odd sum wrapped to -2^35");
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd13);
    send_op(0, VMACC, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(0, 64'h0000_7FFF_0000_7FFF, "2^39 - 2^31");
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd1);
    send_op(0, VMACC, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(0, 64'h0000_8000_0000_8000, "2^39 wrapped to -2^39");
    send_op(0, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'h0000_0001);
    send_op(0, VSPLAT, 2, 0, 0, 1'b0, 1'b0, 64'h0000_FFFF);
    send_op(0, VMAC, 0, 1, 2, 1'b0, 1'b0, 64'd0);
    send_op(0, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(0, 64'h0000_7FFF_0000_7FFF, "-2^39 - 1 wrapped to 2^39 - 1");
    send_op(0, ACCRETS, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(0, 64'h0000_0000_0000_0000, "sum of two 2^39 - 1 wrapped to -2");
    send_op(0, ACCWR, 5, 0, 0, 1'b0, 1'b0, 64'd3);
    send_op(0, ACCWRS, 5, 0, 0, 1'b0, 1'b0, 64'd4);
    send_op(0, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    send_op(0, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(1170, 0));

    // rounding half up
    send_op(1, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd1);
    send_op(1, VSPLAT, 0, 0, 0, 1'b0, 1'b0, 64'h0000_0080);
    send_op(1, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'h0000_007F);
    send_op(1, VSPLAT, 2, 0, 0, 1'b0, 1'b0, 64'h0000_FF80);
    send_op(1, VSPLAT, 3, 0, 0, 1'b0, 1'b0, 64'h0000_0081);
    send_op(1, VMACZ, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(1, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(1, 64'h0000_0001_0000_0001, "2^14 rounds up to 1");
    send_op(1, VMACZ, 0, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(1, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(1, 64'h0000_0000_0000_0000, "2^14 - 128 rounds to 0");
    send_op(1, VMACZ, 0, 0, 2, 1'b0, 1'b0, 64'd0);
    send_op(1, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(1, 64'h0000_0000_0000_0000, "-2^14 rounds to 0");
    send_op(1, VMACZ, 0, 3, 2, 1'b0, 1'b0, 64'd0);
    send_op(1, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(1, 64'h0000_FFFF_0000_FFFF, "-16512 rounds to -1");
    send_op(1, VMACZ, 0, 0, 0, 1'b1, 1'b0, 64'd0);
    send_op(1, SETMASK, 0, 0, 0, 1'b0, 1'b0, 64'h0000);
    send_op(1, VMACZ, 0, 0, 0, 1'b1, 1'b0, 64'd0);
    send_op(1, ACCRET, 0, 0, 0, 1'b0, 1'b0, 64'd0);
    expect_model_return(1, 64'h0, "VMACZ with every element masked off clears");
    send_op(1, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'h1F);

    // element saturation
    send_op(2, VSPLAT, 0, 0, 0, 1'b0, 1'b0, 64'h8000_7FFF);
    send_op(2, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'hFFFF_0001);
    send_op(2, VSPLAT, 2, 0, 0, 1'b0, 1'b0, 64'h0000_8000);
    send_op(2, VSPLAT, 3, 0, 0, 1'b0, 1'b0, 64'h8000_0000);
    send_op(2, VADD, 4, 0, 1, 1'b0, 1'b0, 64'd0);
    send_op(2, VSUB, 5, 2, 0, 1'b0, 1'b0, 64'd0);
    send_op(2, VCONJ, 6, 0, 0, 1'b0, 1'b0, 64'd0);
    send_op(2, VST, 0, 4, 0, 1'b0, 1'b0, lsu_scalar(1024, 0));
    send_op(2, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(1040, 0));
    send_op(2, VST, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(1056, 0));
    send_op(2, VMUL, 4, 2, 2, 1'b0, 1'b0, 64'd0);
    send_op(2, VMULC, 5, 3, 3, 1'b0, 1'b0, 64'd0);
    send_op(2, VMUL, 6, 3, 3, 1'b0, 1'b0, 64'd0);
    send_op(2, VST, 0, 4, 0, 1'b0, 1'b0, lsu_scalar(1072, 0));
    send_op(2, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(1088, 0));
    send_op(2, VST, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(1104, 0));
    send_op(2, VSPLAT, 0, 0, 0, 1'b0, 1'b0, 64'hFFFD_FFFF);
    send_op(2, VSPLAT, 1, 0, 0, 1'b0, 1'b0, 64'h8000_7FFF);
    send_op(2, VSHR, 4, 0, 0, 1'b0, 1'b0, 64'hFFFF_FFFF_FFFF_FFF1);
    send_op(2, VSHR, 5, 1, 0, 1'b0, 1'b0, 64'd15);
    send_op(2, VSHR, 6, 1, 0, 1'b0, 1'b0, 64'd0);
    send_op(2, VST, 0, 4, 0, 1'b0, 1'b0, lsu_scalar(1120, 0));
    send_op(2, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(1136, 0));
    send_op(2, VST, 0, 6, 0, 1'b0, 1'b0, lsu_scalar(1152, 0));
    wait_idle();
    check(model.mem[512] == 64'h8000_7FFF_8000_7FFF, $sformatf("reference model VADD saturation %016h", model.mem[512]));
    check(model.mem[520] == 64'h7FFF_8000_7FFF_8000, $sformatf("reference model VSUB saturation %016h", model.mem[520]));
    check(model.mem[528] == 64'h7FFF_7FFF_7FFF_7FFF, $sformatf("reference model VCONJ of -32768 %016h", model.mem[528]));
    check(model.mem[536] == 64'h0000_7FFF_0000_7FFF, $sformatf("reference model VMUL of -1 by -1 %016h", model.mem[536]));
    check(model.mem[544] == 64'h0000_7FFF_0000_7FFF, $sformatf("reference model VMULC of -j by -j %016h", model.mem[544]));
    check(model.mem[552] == 64'h0000_8000_0000_8000, $sformatf("reference model VMUL of -j by -j %016h", model.mem[552]));
    check(model.mem[560] == 64'hFFFF_0000_FFFF_0000, $sformatf("reference model VSHR by 1 of -1 and -3 %016h", model.mem[560]));
    check(model.mem[568] == 64'hFFFF_0001_FFFF_0001, $sformatf("reference model VSHR by 15 %016h", model.mem[568]));

    // vector length and permute limits, address wrap
    send_op(3, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'hFFFF_FFFF_FFFF_FFF0);
    send_op(3, VLD, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(2040, 0));
    send_op(3, VST, 0, 0, 0, 1'b0, 1'b0, lsu_scalar(1200, 0));
    send_op(3, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'h1F);
    send_op(3, VLD, 1, 0, 0, 1'b0, 1'b0, lsu_scalar(2045, 0));
    send_op(3, VST, 0, 1, 0, 1'b0, 1'b0, lsu_scalar(2043, 0));
    send_op(3, VLDS, 2, 0, 0, 1'b0, 1'b0, lsu_scalar(1210, 1500));
    send_op(3, VSTS, 0, 2, 0, 1'b0, 1'b0, lsu_scalar(1260, 2047));
    send_op(3, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd9);
    send_op(3, VPERM, 3, 2, 0, 1'b0, 1'b0, 64'h0123_4567_89AB_CDEF);
    send_op(3, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
    send_op(3, VST, 0, 3, 0, 1'b0, 1'b0, lsu_scalar(1280, 0));
    send_op(3, VSPLAT, 4, 0, 0, 1'b0, 1'b0, 64'h0000_07FF);
    send_op(3, VLDX, 5, 0, 4, 1'b0, 1'b0, lsu_scalar(1, 0));
    send_op(3, VST, 0, 5, 0, 1'b0, 1'b0, lsu_scalar(1296, 0));
    send_op(3, VSTX, 0, 3, 4, 1'b0, 1'b0, lsu_scalar(1310, 0));
    wait_idle();
    check(model.vreg[3][3][0] == 0 && model.vreg[3][3][9] == model.vreg[3][2][6] && model.vreg[3][3][5] == 0,
          "reference model VPERM of elements beyond VL");
    check_memory(0, 1024, "limits");

    queued_permutes();
  endtask

  // Permutes of VL 16 wait in every entry of every thread's queue while RUN is 0, so that each
  // index field, element 15's s[63:60] included, passes through every queue entry.
  task automatic queued_permutes();
    bit [31:0] status;
    for (int t = 0; t < 4; t++) begin
      send_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
      for (int k = 0; k < 4; k++) send_op(t, VLD, k, 0, 0, 1'b0, 1'b0, lsu_scalar(256 * t + 64 * k, 0));
    end
    wait_idle();

    write_reg(REG_CONTROL, 32'h2);
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 4; k++) send_op(t, VPERM, 4 + k, k, 0, 1'b0, 1'b0, rand64());
    end
    wait_sent();
    read_reg(REG_STATUS, status);
    check(status[7:4] == 4'hF, $sformatf("STATUS %08h with four permutes queued per thread and RUN 0", status));
    write_reg(REG_CONTROL, 32'h3);
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 4; k++) send_op(t, VST, 0, 4 + k, 0, 1'b0, 1'b0, lsu_scalar(1408 + 64 * t + 16 * k, 0));
    end
    wait_idle();
    check_memory(704, 128, "permutes from every queue entry");
  endtask

  // MAIN
  initial begin
    int seed;
    model = new();
    finished = 1'b0;
    checks_passed = 0;
    checks_failed = 0;
    failures_shown = 0;
    protocol_on = 1'b0;
    watchdog_limit = 60000;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    op_taken = 1'b0;
    op_flush = 1'b0;
    op_start_cycle = 0;
    ops_accepted = 0;
    op_taken_edge = 0;
    ret_ready = 1'b0;
    returns_seen = 0;
    ret_taken_edge = 0;
    ret_first_edge = 0;
    ret_stalled = 1'b0;
    for (int t = 0; t < 4; t++) returns_by_thread[t] = 0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    fill_taken = 1'b0;
    fill_flush = 1'b0;
    fill_start_cycle = 0;
    fills_accepted = 0;
    fill_wait = 0;
    fill_wait_max = 0;
    drain_req_valid = 1'b0;
    drain_req_addr = '0;
    drain_ready = 1'b0;
    drain_req_taken = 1'b0;
    drain_flush = 1'b0;
    drain_start_cycle = 0;
    drains_accepted = 0;
    drain_wait = 0;
    drain_wait_max = 0;
    drain_service_max = 0;
    drain_last_answer = 0;
    drain_stalled = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    axi_next_id = 0;
    axi_timeout_slots = 400;
    axi_slverr_count = 0;
    axi_handshakes_in_reset = 0;
    axi_start_cycle = 0;
    wr_active = 1'b0;
    rd_active = 1'b0;
    wr_aw_fire = 1'b0;
    wr_w_fire = 1'b0;
    wr_b_fire = 1'b0;
    rd_ar_fire = 1'b0;
    rd_r_fire = 1'b0;
    wr_b_stalled = 1'b0;
    rd_r_stalled = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    restore_defaults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    power_on_reset();
    case (test_name)
      "workload":   test_workload();
      "chain":      test_chain();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "axi":        test_axi();
      "stores":     test_stores();
      "fill":       test_fill();
      "hazards":    test_hazards();
      "ret":        test_ret();
      "model":      test_model();
      "random":     test_random(seed);
      "limits":     test_limits();
      default:      check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
