// Unit testbench for the op input buffer and thread queues.
`timescale 1ps/1ps

module tb_vpu_op_queue;

  logic clk = 1'b0;
  always #625 clk = !clk;

  // RESET AS THE TOP BUILDS IT
  logic rst_pin = 1'b0;
  logic rst_pin_q;
  logic rst_tree;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_pin;
    rst_tree <= rst_pin_q;
  end

  // DUT
  logic             op_valid = 1'b0;
  logic             op_ready;
  logic [95:0]      op_data = 96'd0;
  logic [3:0]       head_valid;
  logic [3:0][95:0] head_op;
  logic [3:0]       pop = 4'd0;
  logic             empty;

  vpu_op_queue dut (
    .clk        (clk),
    .rst_n      (rst_tree),
    .port_rst_n (rst_pin),
    .scan_en    (1'b0),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .head_valid (head_valid),
    .head_op    (head_op),
    .pop        (pop),
    .empty      (empty)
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
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // The reserved field [76:64] is ignored, so it is left out of every comparison.
  localparam logic [95:0] COMPARED = ~(96'h1FFF << 64);

  // REFERENCE MODEL
  // Ops enter the input buffer in order. The head moves to its thread's queue at an edge
  // when that queue holds fewer than four ops, and the queue's head leaves on pop. op_ready
  // for the next cycle is high when the buffer will be empty, or will hold one op whose
  // queue has room.
  logic [95:0] buffer [$];
  logic [95:0] queue [4][$];
  bit          model_ready = 1'b0;
  bit          in_reset = 1'b1;
  int          reset_edges = 0;         // edges since the pin was sampled low, while low

  // STIMULUS SETTINGS
  int   offer_rate = 0;                 // percent of cycles with op_valid
  int   pop_rate [4] = '{0, 0, 0, 0};
  int   thread_weight [4] = '{1, 1, 1, 1};
  bit   fixed_thread_on = 1'b0;
  int   fixed_thread = 0;
  bit   four_each = 1'b0;               // four ops of thread 0, then four of thread 1, ...
  bit   hold_offer = 1'b0;              // keep offering one op until it is taken
  int   accepted = 0;
  int   popped = 0;
  int   lost = 0;
  int   count_before = 0;
  int   ready_cycles = 0;
  int   cycle = 0;
  int   pin_low_edges = 0;

  function automatic logic [95:0] random_op();
    logic [95:0] op;
    int          total;
    int          pick;
    op = {$urandom, $urandom, $urandom};
    if (four_each) begin
      op[95:94] = 2'((accepted - count_before) / 4);
    end else if (fixed_thread_on) begin
      op[95:94] = 2'(fixed_thread);
    end else begin
      total = thread_weight[0] + thread_weight[1] + thread_weight[2] + thread_weight[3];
      pick = $urandom_range(total - 1);
      op[95:94] = 2'd0;
      for (int t = 0; t < 4; t++) begin
        if (pick >= 0 && pick < thread_weight[t]) begin
          op[95:94] = 2'(t);
        end
        pick -= thread_weight[t];
      end
    end
    return op;
  endfunction

  bit last_accept = 1'b0;

  always @(negedge clk) begin
    bit          accept;
    bit          move;
    logic [95:0] moving;
    bit          ready_before;
    cycle++;

    // compare with the state after the last rising edge
    if (!in_reset) begin
      check(op_ready == model_ready, "op_ready matches the model");
      check(empty == (buffer.size() == 0 && queue[0].size() == 0 && queue[1].size() == 0 &&
                      queue[2].size() == 0 && queue[3].size() == 0), "empty matches the model");
      for (int t = 0; t < 4; t++) begin
        check(head_valid[t] == (queue[t].size() != 0), "head_valid matches the model");
        if (head_valid[t] && queue[t].size() != 0) begin
          check((head_op[t] & COMPARED) == (queue[t][0] & COMPARED), "head_op is the oldest op of its thread");
          check(head_op[t][76:64] == 13'd0, "the reserved field reads as 0");
        end
      end
    end

    // stimulus for the coming edge
    ready_before = op_ready;
    if (!(hold_offer && op_valid && !last_accept)) begin
      op_valid = $urandom_range(99) < offer_rate;
      op_data = random_op();
    end
    for (int t = 0; t < 4; t++) begin
      pop[t] = head_valid[t] && $urandom_range(99) < pop_rate[t];
    end
    #1;
    check(op_ready == ready_before, "op_ready does not follow op_valid in the same cycle");

    // model update at the coming edge
    accept = op_valid && op_ready;
    last_accept = accept;
    if (op_ready) begin
      ready_cycles++;
    end
    if (in_reset) begin
      lost += buffer.size();
      buffer.delete();
      for (int t = 0; t < 4; t++) begin
        lost += queue[t].size();
        queue[t].delete();
      end
      model_ready = 1'b0;
    end else begin
      move = buffer.size() != 0 && queue[buffer[0][95:94]].size() < 4;
      for (int t = 0; t < 4; t++) begin
        if (pop[t]) begin
          void'(queue[t].pop_front());
          popped++;
        end
      end
      if (move) begin
        moving = buffer.pop_front();
        queue[moving[95:94]].push_back(moving);
      end
      if (accept) begin
        buffer.push_back(op_data);
        accepted++;
      end
      model_ready = buffer.size() == 0 || (buffer.size() == 1 && queue[buffer[0][95:94]].size() < 4);
    end
  end

  // SEQUENCE HELPERS
  // Settings change just after a rising edge, clear of the falling edge at which the model acts.
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic drain_all();
    offer_rate = 0;
    hold_offer = 1'b0;
    pop_rate = '{100, 100, 100, 100};
    run_cycles(40);
    check(empty && buffer.size() == 0, "every accepted op is popped");
  endtask

  // RESET
  // The pin is sampled low at edge k for low_edges edges. op_ready must be low from k, the
  // state is reset at k+2, and the ready may rise again from m+2, m being the edge that
  // samples the pin high.
  task automatic apply_reset(input int low_edges);
    rst_pin = 1'b0;
    for (int edge_count = 0; edge_count < low_edges; edge_count++) begin
      @(posedge clk);
      #1;
      in_reset = 1'b1;
      check(!op_ready, "op_ready is low from the edge at which the pin is sampled low");
    end
    rst_pin = 1'b1;
    @(posedge clk);
    #1;
    check(!op_ready, "op_ready is low at the edge that samples the pin high");
    @(posedge clk);
    #1;
    check(!op_ready && empty && head_valid == 4'd0, "the tree reset has emptied the unit");
    in_reset = 1'b0;
  endtask

  initial begin
    int low_seen;

    run_cycles(4);
    rst_pin = 1'b1;
    run_cycles(2);
    in_reset = 1'b0;
    run_cycles(1);
    check(op_ready && empty, "ready and empty after reset");

    // one op a cycle while there is room
    pop_rate = '{100, 100, 100, 100};
    offer_rate = 100;
    run_cycles(10);
    count_before = accepted;
    low_seen = 0;
    for (int i = 0; i < 300; i++) begin
      run_cycles(1);
      if (!op_ready) begin
        low_seen++;
      end
    end
    check(accepted - count_before == 300 && low_seen == 0, "one op accepted every cycle");
    drain_all();

    // every queue full, then a thread 0 op waits at the head of the buffer
    pop_rate = '{0, 0, 0, 0};
    offer_rate = 100;
    hold_offer = 1'b1;
    count_before = accepted;
    four_each = 1'b1;
    run_cycles(60);
    check(accepted - count_before == 17, "sixteen ops fill the queues and one waits in the buffer");
    check(!op_ready, "acceptance stops with the queues full");
    check(head_valid == 4'b1111, "every thread has a head");
    check(queue[0].size() == 4 && queue[3].size() == 4 && buffer.size() == 1, "four ops in each queue");
    four_each = 1'b0;
    drain_all();

    // head of line: thread 0 is not popped and its ops block the others
    for (int t = 0; t < 4; t++) begin
      pop_rate = '{100, 100, 100, 100};
      pop_rate[t] = 0;
      offer_rate = 100;
      hold_offer = 1'b1;
      fixed_thread_on = 1'b1;
      fixed_thread = t;
      run_cycles(12);
      check(queue[t].size() == 4 && !op_ready, "a full queue stops acceptance");
      fixed_thread_on = 1'b0;
      thread_weight = '{1, 1, 1, 1};
      count_before = accepted;
      run_cycles(30);
      check(accepted == count_before, "ops of other threads wait behind the blocked head");
      for (int other = 0; other < 4; other++) begin
        if (other != t) begin
          check(!head_valid[other], "no op passes the blocked head");
        end
      end
      pop_rate[t] = 100;
      run_cycles(20);
      check(accepted > count_before, "acceptance resumes once the queue has room");
      drain_all();
    end

    // random traffic with uneven pops
    for (int pass = 0; pass < 8; pass++) begin
      offer_rate = 20 + 10 * pass;
      hold_offer = pass[0];
      thread_weight = '{1 + pass % 3, 1, 2, 1 + pass % 2};
      for (int t = 0; t < 4; t++) begin
        pop_rate[t] = 10 + $urandom_range(80);
      end
      run_cycles(2000);
      drain_all();
    end

    // reset in mid-traffic, with an op offered in the first cycle after it
    for (int length = 1; length <= 4; length++) begin
      offer_rate = 100;
      hold_offer = 1'b1;
      pop_rate = (length < 3) ? '{90, 90, 90, 90} : '{30, 50, 20, 0};
      run_cycles(25 + 3 * length);
      if (length < 3) begin
        check(op_ready, "traffic is flowing when the reset comes");
      end
      apply_reset(length);
      count_before = accepted;
      pop_rate = '{0, 0, 0, 0};
      run_cycles(1);
      check(op_ready && op_valid, "the ready rises two edges after the pin is sampled high");
      run_cycles(1);
      check(accepted == count_before + 1, "the op offered in the first cycle after reset is accepted");
      drain_all();
    end

    $display("%0d ops accepted, %0d popped, %0d dropped by resets", accepted, popped, lost);
    check(accepted == popped + lost, "every op accepted is popped or dropped by a reset");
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
