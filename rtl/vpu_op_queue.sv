// Op input buffer of one entry and one four-entry queue per thread.
module vpu_op_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             op_valid,
  output logic             op_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]      op_data,       // reserved bits [76:64] are not stored
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]       head_valid,
  output logic [3:0][95:0] head_op,
  input  logic [3:0]       pop,

  output logic             empty
);

  localparam int STORED = 83;            // op word without the reserved field

  typedef logic [STORED-1:0] stored_op_t;

  // RESET PIN COPY
  // The raw pin and its registered copy together cover the two edges before the tree reset
  // arrives, so a one-cycle pulse on rst_n cannot let an op in that the tree then drops.
  logic port_rst_seen_n;

  always_ff @(posedge clk) begin
    port_rst_seen_n <= port_rst_n;
  end

  // INPUT BUFFER
  // One entry. op_ready is registered and is raised only when the entry is empty at the next
  // edge or its op moves to a queue that is not full, so an accepted op always finds the entry
  // free or leaving.
  logic        buffer_full;
  stored_op_t  buffer_op;
  stored_op_t  incoming;
  logic [1:0]  buffer_thread;
  logic        accept;
  logic        move;
  logic [3:0]  queue_blocked;
  logic        buffer_full_next;

  assign incoming = {op_data[95:77], op_data[63:0]};
  assign buffer_thread = buffer_op[STORED-1:STORED-2];
  assign accept = op_valid && op_ready;
  assign move = buffer_full && !queue_blocked[buffer_thread];
  assign buffer_full_next = accept || (buffer_full && !move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_op <= incoming;
    end
  end

  // THREAD QUEUES
  logic [3:0][3:0]  queue_full;           // thermometer per thread, bit 0 is the head
  logic [3:0]       full_after;           // queue of thread t is full after this edge
  logic [3:0]       occupied_after;       // queue of thread t holds an op after this edge
  stored_op_t       queue_op [4][4];
  logic [3:0]       push;
  logic [3:0]       take;

  for (genvar t = 0; t < 4; t++) begin : g_thread
    logic [3:0] full;
    logic [3:0] full_next;
    logic [3:0] load_incoming;
    logic [3:0] shift;

    assign push[t] = move && buffer_thread == t;
    assign take[t] = pop[t] && full[0];
    assign queue_blocked[t] = full[3];

    always_comb begin
      full_next = full;
      if (push[t] && !take[t]) begin
        full_next = {full[2:0], 1'b1};
      end
      if (take[t] && !push[t]) begin
        full_next = {1'b0, full[3:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 4'b0000;
      end else begin
        full <= full_next;
      end
    end

    assign queue_full[t] = full;
    assign full_after[t] = full_next[3];
    assign occupied_after[t] = full_next[0];

    // On a pop the entries move one place toward the head, so the head is always entry 0.
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic       last_valid;
      logic       first_free;
      logic       entry_clk;
      stored_op_t entry;

      if (i < 3) begin : g_inner
        assign last_valid = queue_full[t][i] && !queue_full[t][i+1];
        assign shift[i] = take[t] && queue_full[t][i+1];
      end else begin : g_outer
        assign last_valid = queue_full[t][i];
        assign shift[i] = 1'b0;
      end

      if (i > 0) begin : g_upper
        assign first_free = !queue_full[t][i] && queue_full[t][i-1];
      end else begin : g_lower
        assign first_free = !queue_full[t][i];
      end

      assign load_incoming[i] = push[t] && (take[t] ? last_valid : first_free);

      vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_incoming[i] || shift[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (i < 3) begin : g_shift
        always_ff @(posedge entry_clk) begin
          entry <= load_incoming[i] ? buffer_op : queue_op[t][i+1];
        end
      end else begin : g_last
        always_ff @(posedge entry_clk) begin
          entry <= buffer_op;
        end
      end

      assign queue_op[t][i] = entry;
    end

    assign head_valid[t] = queue_full[t][0];
    assign head_op[t] = {queue_op[t][0][STORED-1:64], 13'b0, queue_op[t][0][63:0]};
  end

  // READY
  // Acceptance stops while the op in the buffer waits for a full queue.
  logic [1:0] head_next_thread;
  logic       ready_next;

  assign head_next_thread = (move || !buffer_full) ? op_data[95:94] : buffer_thread;
  assign ready_next = !buffer_full_next || !full_after[head_next_thread];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= ready_next && port_rst_n && port_rst_seen_n;
    end
  end

  // EMPTY
  logic empty_next;

  assign empty_next = !buffer_full_next && occupied_after == 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

endmodule
