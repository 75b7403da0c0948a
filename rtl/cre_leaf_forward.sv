// Forward queue toward the spine, its credit counter and the forward output registers.
module cre_leaf_forward (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         partial_valid,
  input  logic [6:0]   partial_tag,
  input  logic [6:0]   partial_count,
  input  logic [3:0]   partial_ports,
  input  logic [255:0] partial_data,
  input  logic [2:0]   forwards_in_flight,
  input  logic         credit_return,
  output logic         room,
  output logic         fwd_valid,
  output logic [6:0]   fwd_tag,
  output logic [6:0]   fwd_count,
  output logic [3:0]   fwd_ports,
  output logic [255:0] fwd_data
);

  localparam int ENTRY_BITS = 274;
  localparam logic [1:0] QUEUE_DEPTH = 2'd2;
  localparam logic [1:0] SPINE_DEPTH = 2'd2;     // spine input buffer entries of this leaf

  logic [1:0]            credit_count;
  logic [1:0]            queue_count;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [ENTRY_BITS-1:0] entry [2];
  logic [ENTRY_BITS-1:0] partial_word;

  logic                  credit_held;
  logic                  queue_empty;
  logic                  send;
  logic                  enqueue;
  logic                  dequeue;

  // SEND
  // A partial goes straight to the output register when nothing waits and a credit is held.
  assign credit_held = credit_count != 2'd0;
  assign queue_empty = queue_count == 2'd0;
  assign send = credit_held && (!queue_empty || partial_valid);
  assign enqueue = partial_valid && !(queue_empty && credit_held);
  assign dequeue = send && !queue_empty;

  // ROOM FOR ONE MORE OPERATION
  // Every partial that may still appear needs a credit or a queue entry.
  assign room = 4'(forwards_in_flight) + 4'(queue_count) + 4'd1 <= 4'(QUEUE_DEPTH) + 4'(credit_count);

  // CREDITS AND POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= SPINE_DEPTH;
      queue_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      credit_count <= credit_count + 2'(credit_return) - 2'(send);
      queue_count <= queue_count + 2'(enqueue) - 2'(dequeue);
      if (enqueue) begin
        write_pointer <= !write_pointer;
      end
      if (dequeue) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // QUEUE ENTRIES
  assign partial_word = {partial_tag, partial_count, partial_ports, partial_data};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_word;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= partial_word;
    end

    assign entry[e] = entry_word;
  end

  // OUTPUT REGISTERS
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= send;
    end
  end

  cre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {fwd_tag, fwd_count, fwd_ports, fwd_data} <= queue_empty ? partial_word : entry[read_pointer];
  end

endmodule
