// Done messages to the leaves: result completions and a short queue of dropped partials.
module cre_spine_done (
  input  logic       core_clk,
  input  logic       reset,
  input  logic       phase_a,
  input  logic       drop_valid,           // phase A
  input  logic [1:0] drop_leaf,
  input  logic [6:0] drop_tag,
  input  logic       partial_in_flight,
  input  logic       egress_valid,         // phase B
  input  logic [3:0] egress_leaves,
  input  logic [6:0] egress_tag,
  output logic       partial_room,
  output logic       drop_waiting,
  output logic [3:0] fwd_done_valid,
  output logic [6:0] fwd_done_tag
);

  localparam int DEPTH = 4;

  // DROP QUEUE
  logic [1:0] queue_leaf [DEPTH];
  logic [6:0] queue_tag [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic       pop;

  always_ff @(posedge core_clk) begin
    if (drop_valid) begin
      queue_leaf[write_pointer] <= drop_leaf;
      queue_tag[write_pointer] <= drop_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (drop_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(drop_valid) - 3'(pop);
    end
  end

  // The arbiter decides in phase B. A partial then in stage 1 pushes at the end of the next
  // cycle and the new one two slots later, before any pop can be counted on.
  assign partial_room = queue_count + 3'(partial_in_flight) < 3'(DEPTH);

  // DONE CHANNEL
  // Messages load only at the end of phase B, so the channel is busy in at most every other
  // cycle. A result's message takes the slot of its res_valid, and drops wait for a free one.
  // The egress starts no result while a drop waits, so a stream of results cannot starve them.
  assign drop_waiting = queue_count != 3'd0;
  assign pop = !phase_a && !egress_valid && queue_count != 3'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fwd_done_valid <= '0;
      fwd_done_tag <= '0;
    end else if (egress_valid) begin
      fwd_done_valid <= egress_leaves;
      fwd_done_tag <= egress_tag;
    end else if (pop) begin
      fwd_done_valid <= 4'b0001 << queue_leaf[read_pointer];
      fwd_done_tag <= queue_tag[read_pointer];
    end else begin
      fwd_done_valid <= '0;
    end
  end

endmodule
