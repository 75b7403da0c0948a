// Oldest-first choice among the ingress queues, with a waiting mask write ahead of every flit.
module cre_leaf_arbiter (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready,
  input  logic [3:0]   arrive,
  input  logic [27:0]  head_tag,
  input  logic [19:0]  head_count,
  input  logic [511:0] head_data,
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_tag,
  input  logic [3:0]   cfg_mask,
  input  logic         loop_busy,
  input  logic         forward_room,
  output logic [3:0]   pop,
  output logic         cfg_pending,
  output logic         issue_valid,
  output logic         issue_cfg,
  output logic [1:0]   issue_port,
  output logic [6:0]   issue_tag,
  output logic [4:0]   issue_count,
  output logic [3:0]   issue_mask,
  output logic [127:0] issue_data
);

  logic [15:0][1:0] order_port;       // local port of every queued flit, oldest first
  logic [4:0]       order_count;

  logic [15:0][1:0] order_kept;
  logic [15:0][1:0] order_popped;
  logic [4:0]       count_kept;
  logic [4:0]       count_popped;
  logic [3:0][2:0]  arrive_rank;
  logic [2:0]       arrive_total;

  logic [6:0] cfg_pending_tag;
  logic [3:0] cfg_pending_mask;

  logic       slot_open;
  logic       take_cfg;
  logic       take_flit;

  // SLOT
  assign slot_open = ready && !loop_busy && forward_room;
  assign take_cfg = slot_open && cfg_pending;
  assign take_flit = slot_open && !cfg_pending && order_count != 5'd0;

  // ARRIVAL RANKS
  // Flits of one cycle enter the order in local port order, so ties go to the lower port.
  always_comb begin
    arrive_total = 3'd0;
    for (int p = 0; p < 4; p++) begin
      arrive_rank[p] = arrive_total;
      arrive_total = arrive_total + 3'(arrive[p]);
    end
  end

  // ORDER UPDATE
  // Both outcomes of the slot are prepared from registers, so the take decision only selects.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      order_kept[e] = order_port[e];
      order_popped[e] = (e < 15) ? order_port[(e+1)%16] : 2'd0;
      for (int p = 0; p < 4; p++) begin
        if (arrive[p] && 5'(e) == order_count + 5'(arrive_rank[p])) begin
          order_kept[e] = 2'(p);
        end
        if (arrive[p] && 5'(e + 1) == order_count + 5'(arrive_rank[p])) begin
          order_popped[e] = 2'(p);
        end
      end
    end
  end

  assign count_kept = order_count + 5'(arrive_total);
  assign count_popped = count_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
    end else begin
      order_count <= take_flit ? count_popped : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    order_port <= take_flit ? order_popped : order_kept;
  end

  // PENDING MASK WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_pending <= 1'b0;
    end else if (cfg_valid) begin
      cfg_pending <= 1'b1;
    end else if (take_cfg) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_pending_tag <= cfg_tag;
      cfg_pending_mask <= cfg_mask;
    end
  end

  // ISSUE
  assign issue_valid = take_cfg || take_flit;
  assign issue_cfg = take_cfg;
  assign issue_port = order_port[0];
  assign issue_tag = take_cfg ? cfg_pending_tag : head_tag[7*order_port[0] +: 7];
  assign issue_count = head_count[5*order_port[0] +: 5];
  assign issue_mask = cfg_pending_mask;
  assign issue_data = head_data[128*order_port[0] +: 128];
  assign pop = take_flit ? 4'b0001 << order_port[0] : 4'b0000;

endmodule
