// Scalar return FIFO and port.
module vpu_ret (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_thread,
  input  logic [63:0] in_data,

  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [1:0]  ret_thread,
  output logic [63:0] ret_data,

  output logic        credit_return,
  output logic        empty
);

  // The port register holds one beat and the ring the other seven of the eight credits.
  localparam int RING = 7;

  // RESET PIN COPY
  // ret_valid must stay low on the two edges before the tree reset arrives, even after a
  // one-cycle pulse, so the raw pin is kept for one more cycle.
  logic port_rst_seen_n;

  always_ff @(posedge clk) begin
    port_rst_seen_n <= port_rst_n;
  end

  // RING
  logic [65:0] ring_entry [RING];
  logic [2:0]  ring_count;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        ring_push;
  logic        ring_pop;
  logic        taken;
  logic        port_free;
  logic        bypass;
  logic [2:0]  ring_count_next;

  assign taken = ret_valid && ret_ready;
  assign port_free = !ret_valid || taken;
  assign bypass = in_valid && port_free && ring_count == 3'd0;
  assign ring_push = in_valid && !bypass;
  assign ring_pop = port_free && ring_count != 3'd0;
  assign ring_count_next = ring_count + 3'(ring_push) - 3'(ring_pop);

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    next_pointer = (pointer == 3'(RING - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      ring_count <= ring_count_next;
      if (ring_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (ring_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
    end
  end

  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_push && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_thread, in_data};
    end

    assign ring_entry[i] = entry;
  end

  // PORT REGISTER
  logic ret_valid_next;

  assign ret_valid_next = (ret_valid && !taken) || ring_pop || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_valid_next && port_rst_n && port_rst_seen_n;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_pop) begin
      {ret_thread, ret_data} <= ring_entry[read_pointer];
    end else if (bypass) begin
      {ret_thread, ret_data} <= {in_thread, in_data};
    end
  end

  // CREDIT AND EMPTY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      empty <= 1'b1;
    end else begin
      credit_return <= taken;
      empty <= !ret_valid_next && ring_count_next == 3'd0;
    end
  end

endmodule
