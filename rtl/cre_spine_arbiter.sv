// Slot arbiter of the spine: a pending mask write first, else the oldest buffered partial.
module cre_spine_arbiter (
  input  logic            core_clk,
  input  logic            reset,
  input  logic            decide,             // the next cycle starts a slot
  input  logic            partial_room,       // the drop queue can take one more partial
  input  logic            cfg_valid,
  input  logic [6:0]      cfg_tag,
  input  logic [15:0]     cfg_mask,
  input  logic [3:0]      write_valid,
  input  logic [3:0]      write_slot,
  input  logic [3:0]      head_valid,
  input  logic [3:0]      head_slot,
  input  logic [3:0][6:0] head_tag,
  input  logic [3:0][6:0] head_count,
  input  logic [3:0][3:0] head_ports,
  output logic [3:0]      take,
  output logic            issue_valid,
  output logic            issue_mask_write,
  output logic [1:0]      issue_leaf,
  output logic            issue_slot,
  output logic [6:0]      issue_tag,
  output logic [6:0]      issue_count,
  output logic [3:0]      issue_ports,
  output logic [15:0]     issue_mask
);

  // PENDING MASK WRITE
  logic        pending;
  logic [6:0]  pending_tag;
  logic [15:0] pending_mask;
  logic        take_mask_write;

  assign take_mask_write = decide && pending;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
    end else if (take_mask_write) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      pending_tag <= cfg_tag;
      pending_mask <= cfg_mask;
    end
  end

  // ARRIVAL ORDER
  // older[i][j] is set when entry i (leaf i/2, slot i%2) arrived before entry j.
  // Entries written in one cycle are ordered by leaf index.
  logic [7:0] entry_write;
  logic [7:0] older [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry_write
    assign entry_write[entry] = write_valid[entry / 2] && write_slot[entry / 2] == 1'(entry % 2);
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i != j) begin
          if (entry_write[i] && entry_write[j]) begin
            older[i][j] <= (i / 2) < (j / 2);
          end else if (entry_write[i]) begin
            older[i][j] <= 1'b0;
          end else if (entry_write[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // OLDEST HEAD
  logic [3:0] oldest;

  always_comb begin
    for (int leaf = 0; leaf < 4; leaf++) begin
      oldest[leaf] = head_valid[leaf];
      for (int other = 0; other < 4; other++) begin
        if (other != leaf && head_valid[other]
            && !older[2 * leaf + int'(head_slot[leaf])][2 * other + int'(head_slot[other])]) begin
          oldest[leaf] = 1'b0;
        end
      end
    end
  end

  // ISSUE
  logic take_partial;

  assign take_partial = decide && !pending && partial_room && (|head_valid);
  assign take = take_partial ? oldest : 4'b0;

  always_comb begin
    issue_valid = take_mask_write || take_partial;
    issue_mask_write = take_mask_write;
    issue_mask = pending_mask;
    issue_leaf = '0;
    issue_slot = 1'b0;
    issue_tag = pending_tag;
    issue_count = '0;
    issue_ports = '0;
    for (int leaf = 0; leaf < 4; leaf++) begin
      if (!take_mask_write && oldest[leaf]) begin
        issue_leaf = 2'(leaf);
        issue_slot = head_slot[leaf];
        issue_tag = head_tag[leaf];
        issue_count = head_count[leaf];
        issue_ports = head_ports[leaf];
      end
    end
  end

endmodule
