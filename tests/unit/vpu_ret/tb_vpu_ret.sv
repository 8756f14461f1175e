// Unit testbench for the scalar return FIFO.
`timescale 1ps/1ps

module tb_vpu_ret;

  localparam int CREDITS = 8;
  localparam int LATENCY = 6;             // issue to in_valid, as for ACCRET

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
  logic        in_valid = 1'b0;
  logic [1:0]  in_thread = 2'd0;
  logic [63:0] in_data = 64'd0;
  logic        ret_valid;
  logic        ret_ready = 1'b0;
  logic [1:0]  ret_thread;
  logic [63:0] ret_data;
  logic        credit_return;
  logic        empty;

  vpu_ret dut (
    .clk           (clk),
    .rst_n         (rst_tree),
    .port_rst_n    (rst_pin),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_thread     (in_thread),
    .in_data       (in_data),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_thread    (ret_thread),
    .ret_data      (ret_data),
    .credit_return (credit_return),
    .empty         (empty)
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

  // ISSUE MODEL
  // Issue takes a credit for each return and the beat reaches in_valid LATENCY cycles later.
  int          credits = CREDITS;
  int          issue_rate = 0;            // percent of cycles that try to issue
  int          ready_rate = 100;          // percent of cycles with ret_ready high
  bit          hold_ready_low = 1'b0;
  int          cycle = 0;
  int          launch [$];                // cycle at which each issued beat reaches in_valid
  logic [65:0] expected [$];
  logic [65:0] last_offered;
  bit          offered_not_taken = 1'b0;
  bit          taken_at_edge = 1'b0;
  bit          in_reset = 1'b1;
  int          beats_out = 0;
  int          credit_pulses = 0;
  int          max_level = 0;
  int          stall_cycles = 0;
  bit          inject_first = 1'b0;     // a beat in the first cycle after a reset

  // Everything is driven and checked at the falling edge, from the values that the
  // registers took at the rising edge before.
  always @(negedge clk) begin
    cycle++;

    // credit and hold checks against the previous edge
    if (!in_reset) begin
      check(credit_return == taken_at_edge, "credit_return pulses once, one cycle after each take");
      if (offered_not_taken) begin
        check(ret_valid && {ret_thread, ret_data} == last_offered, "a beat holds until it is taken");
      end
      check(empty == (expected.size() == 0), "empty matches the FIFO content");
    end
    if (credit_return && !in_reset) begin
      credits++;
      credit_pulses++;
    end

    // take at the coming edge
    ret_ready = !hold_ready_low && $urandom_range(99) < ready_rate;
    taken_at_edge = ret_valid && ret_ready;
    offered_not_taken = ret_valid && !ret_ready;
    last_offered = {ret_thread, ret_data};
    if (taken_at_edge) begin
      if (expected.size() == 0) begin
        check(1'b0, "a beat leaves that was never put in");
      end else begin
        check({ret_thread, ret_data} == expected[0], "beats leave in order with their thread");
        void'(expected.pop_front());
        beats_out++;
      end
    end

    // beats that reach the FIFO at the coming edge
    in_valid = 1'b0;
    if (launch.size() != 0 && launch[0] == cycle) begin
      void'(launch.pop_front());
      in_valid = 1'b1;
      in_thread = 2'($urandom);
      in_data = {$urandom, $urandom};
      expected.push_back({in_thread, in_data});
      if (expected.size() > max_level) begin
        max_level = expected.size();
      end
    end

    if (inject_first && !in_reset) begin
      inject_first = 1'b0;
      credits--;
      in_valid = 1'b1;
      in_thread = 2'($urandom);
      in_data = {$urandom, $urandom};
      expected.push_back({in_thread, in_data});
    end

    // issue
    if (!in_reset && credits > 0 && $urandom_range(99) < issue_rate) begin
      credits--;
      launch.push_back(cycle + LATENCY);
    end
    if (credits == 0) begin
      stall_cycles++;
    end
  end

  // RESET SEQUENCE
  // The pin is driven at a falling edge, so it is sampled at the next rising edge k.
  // ret_valid must be low from k, and the tree reset at k+2 empties the FIFO.
  task automatic apply_reset(input int low_cycles);
    rst_pin = 1'b0;
    in_reset = 1'b1;
    for (int edge_count = 0; edge_count < low_cycles; edge_count++) begin
      @(posedge clk);
      #1;
      check(!ret_valid, "ret_valid is low from the edge at which the pin is sampled low");
    end
    rst_pin = 1'b1;
    @(posedge clk);
    #1;
    check(!ret_valid, "ret_valid is low at the edge that samples the pin high");
    @(posedge clk);
    #1;
    check(!ret_valid && empty, "the tree reset has emptied the FIFO");
    launch.delete();
    expected.delete();
    credits = CREDITS;
    taken_at_edge = 1'b0;
    offered_not_taken = 1'b0;
    inject_first = 1'b1;
    in_reset = 1'b0;
  endtask

  // The sequence changes its settings just after a rising edge, clear of the falling edge
  // at which the models act.
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic drain_all();
    issue_rate = 0;
    ready_rate = 100;
    hold_ready_low = 1'b0;
    run_cycles(40);
    check(expected.size() == 0 && empty && credits == CREDITS, "FIFO drains and every credit returns");
  endtask

  initial begin
    int out_before;

    rst_pin = 1'b0;
    run_cycles(4);
    rst_pin = 1'b1;
    run_cycles(3);
    in_reset = 1'b0;
    check(empty && !ret_valid, "empty after reset");

    // single beat, bypass into the port register
    issue_rate = 100;
    run_cycles(1);
    issue_rate = 0;
    run_cycles(LATENCY);
    check(ret_valid && {ret_thread, ret_data} == expected[0], "a single beat reaches the port one cycle after in_valid");
    drain_all();

    // ret_ready held low: eight beats fill the FIFO, then issue stops on credits
    hold_ready_low = 1'b1;
    issue_rate = 100;
    run_cycles(80);
    check(expected.size() == CREDITS, "eight beats are held with ret_ready low");
    check(credits == 0, "issue has no credit left");
    check(ret_valid, "the oldest beat is offered");
    out_before = beats_out;
    hold_ready_low = 1'b0;
    run_cycles(CREDITS);
    check(beats_out - out_before == CREDITS, "eight held beats leave in eight cycles");
    drain_all();

    // full rate
    issue_rate = 100;
    ready_rate = 100;
    out_before = beats_out;
    run_cycles(200);
    check(beats_out - out_before >= 190, "one beat a cycle with ret_ready high");
    drain_all();

    // random traffic at several ready densities
    for (int pass = 0; pass < 6; pass++) begin
      issue_rate = 30 + 14 * pass;
      ready_rate = 10 + 18 * pass;
      run_cycles(1500);
      drain_all();
    end
    check(max_level == CREDITS, "the FIFO was filled to eight beats");

    // core reset in mid-traffic, then a beat in the first cycle after it
    for (int length = 1; length <= 4; length++) begin
      issue_rate = 70;
      ready_rate = 40;
      run_cycles(30 + length);
      issue_rate = 0;
      ready_rate = 100;
      apply_reset(length);
      out_before = beats_out;
      run_cycles(1);
      check(ret_valid && beats_out == out_before, "a beat put in the first cycle after reset is offered next cycle");
      run_cycles(1);
      check(beats_out == out_before + 1, "and taken");
      drain_all();
    end

    // reset while the FIFO is full and ret_ready is low
    hold_ready_low = 1'b1;
    issue_rate = 100;
    run_cycles(60);
    issue_rate = 0;
    apply_reset(3);
    out_before = beats_out;
    check(empty, "a full FIFO is emptied by reset");
    hold_ready_low = 1'b0;
    ready_rate = 100;
    run_cycles(20);
    check(beats_out == out_before + 1, "only the beat put in after reset appears");
    drain_all();

    $display("%0d beats returned, %0d credit pulses, %0d cycles without credit", beats_out,
             credit_pulses, stall_cycles);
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
