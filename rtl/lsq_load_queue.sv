// Load queue entries in flops, with the head and tail pointers.
module lsq_load_queue
  import lsq_pkg::*;
#(
  parameter int LQ_DEPTH = 44
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [3:0]                    alloc_load,           // slot holds a load being allocated
  input  logic [7:0]                    alloc_offset,         // loads in earlier slots, per slot
  input  logic [2:0]                    alloc_count,
  input  logic [31:0]                   alloc_rob_tag,
  input  logic [43:0]                   alloc_pred_index,
  input  logic [27:0]                   alloc_boundary,       // SQ tail at the slot

  input  logic [1:0]                    retire_count,
  input  logic                          squash_valid,
  input  logic [6:0]                    squash_index,

  input  logic [1:0]                    exec_valid,           // load compared against the SQ, per pipe
  input  logic [11:0]                   exec_entry,
  input  logic [2*ADDRESS_WIDTH-1:0]    exec_addr,
  input  logic [15:0]                   exec_mask,

  input  logic [1:0]                    forward_valid,        // forwarding decision, per pipe
  input  logic [11:0]                   forward_entry,
  input  logic [15:0]                   forward_mask,
  input  logic [13:0]                   forward_store,
  input  logic [1:0]                    forward_replay,

  output logic [6:0]                    head,
  output logic [6:0]                    tail,
  output logic [LQ_DEPTH-1:0]           entry_valid,
  output logic [LQ_DEPTH-1:0]           entry_executed,
  output logic [LQ_DEPTH-1:0]           entry_forward_known,
  output logic [LQ_DEPTH*ADDRESS_WIDTH-1:0] entry_addr,
  output logic [LQ_DEPTH*8-1:0]         entry_mask,
  output logic [LQ_DEPTH*7-1:0]         entry_boundary,
  output logic [LQ_DEPTH*8-1:0]         entry_forward_mask,
  output logic [LQ_DEPTH*7-1:0]         entry_forward_store,
  output logic [LQ_DEPTH*8-1:0]         entry_rob_tag,
  output logic [LQ_DEPTH*11-1:0]        entry_pred_index
);

  localparam logic [6:0] DEPTH = 7'(LQ_DEPTH);

  logic [6:0]  head_next;
  logic [6:0]  tail_next;
  logic [6:0]  alloc_end;
  logic [3:0]  lane_select [4];
  logic [7:0]  lane_rob_tag [4];
  logic [10:0] lane_pred_index [4];
  logic [6:0]  lane_boundary [4];

  // POINTERS
  assign alloc_end = advance(tail, alloc_count, DEPTH);
  assign head_next = advance(head, {1'b0, retire_count}, DEPTH);
  assign tail_next = squash_valid ? squash_index : alloc_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end
    else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // ALLOCATION LANES
  // Consecutive entries take consecutive loads, so entry k takes the load that lands on lane k mod 4
  // and only one set of four multiplexers is needed.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_rob_tag[m] = '0;
      lane_pred_index[m] = '0;
      lane_boundary[m] = '0;
      for (int s = 0; s < 4; s++) begin
        lane_select[m][s] = alloc_load[s] & (2'(tail[1:0] + alloc_offset[2*s +: 2]) == 2'(m));
        if (lane_select[m][s]) begin
          lane_rob_tag[m] = lane_rob_tag[m] | alloc_rob_tag[8*s +: 8];
          lane_pred_index[m] = lane_pred_index[m] | alloc_pred_index[11*s +: 11];
          lane_boundary[m] = lane_boundary[m] | alloc_boundary[7*s +: 7];
        end
      end
    end
  end

  // ENTRIES
  generate
    for (genvar k = 0; k < LQ_DEPTH; k++) begin : entry
      logic        allocate;
      logic [1:0]  exec_hit;
      logic [1:0]  forward_hit;
      logic        alloc_clk;
      logic        exec_clk;
      logic        forward_clk;
      logic [7:0]  new_rob_tag;
      logic [10:0] new_pred_index;
      logic [6:0]  new_boundary;
      logic [7:0]  rob_tag;
      logic [10:0] pred_index;
      logic [6:0]  boundary;
      logic [ADDRESS_WIDTH-1:0] addr;
      logic [7:0]  mask;
      logic [7:0]  forward_mask_value;
      logic [6:0]  forward_store_value;

      assign allocate = in_range(6'(k), tail, alloc_end);
      assign entry_valid[k] = in_range(6'(k), head, tail);

      for (genvar p = 0; p < 2; p++) begin : pipe
        assign exec_hit[p] = exec_valid[p] & (exec_entry[6*p +: 6] == 6'(k));
        assign forward_hit[p] = forward_valid[p] & (forward_entry[6*p +: 6] == 6'(k));
      end

      // Past the last entry the lanes no longer line up unless the depth is a multiple of 4,
      // so the first three entries then pick their slot by its target.
      if (LQ_DEPTH % 4 != 0 && k < 3) begin : wrapped
        always_comb begin
          new_rob_tag = '0;
          new_pred_index = '0;
          new_boundary = '0;
          for (int s = 0; s < 4; s++) begin
            logic [6:0] target;
            target = advance(tail, {1'b0, alloc_offset[2*s +: 2]}, DEPTH);
            if (alloc_load[s] && (target & 7'h3f) == 7'(k)) begin
              new_rob_tag = new_rob_tag | alloc_rob_tag[8*s +: 8];
              new_pred_index = new_pred_index | alloc_pred_index[11*s +: 11];
              new_boundary = new_boundary | alloc_boundary[7*s +: 7];
            end
          end
        end
      end
      else begin : aligned
        assign new_rob_tag = lane_rob_tag[k % 4];
        assign new_pred_index = lane_pred_index[k % 4];
        assign new_boundary = lane_boundary[k % 4];
      end

      // CLOCK GATES
      lsq_clock_gate alloc_gate (
        .clk(clk),
        .enable(allocate),
        .scan_en(scan_en),
        .gated_clk(alloc_clk)
      );

      lsq_clock_gate exec_gate (
        .clk(clk),
        .enable(|exec_hit),
        .scan_en(scan_en),
        .gated_clk(exec_clk)
      );

      lsq_clock_gate forward_gate (
        .clk(clk),
        .enable(|forward_hit),
        .scan_en(scan_en),
        .gated_clk(forward_clk)
      );

      // FIELDS
      always_ff @(posedge alloc_clk) begin
        rob_tag <= new_rob_tag;
        pred_index <= new_pred_index;
        boundary <= new_boundary;
      end

      always_ff @(posedge exec_clk) begin
        if (exec_hit[1]) begin
          addr <= exec_addr[ADDRESS_WIDTH +: ADDRESS_WIDTH];
          mask <= exec_mask[8 +: 8];
        end
        else begin
          addr <= exec_addr[0 +: ADDRESS_WIDTH];
          mask <= exec_mask[0 +: 8];
        end
      end

      always_ff @(posedge forward_clk) begin
        if (forward_hit[1]) begin
          forward_mask_value <= forward_mask[8 +: 8];
          forward_store_value <= forward_store[7 +: 7];
        end
        else begin
          forward_mask_value <= forward_mask[0 +: 8];
          forward_store_value <= forward_store[0 +: 7];
        end
      end

      assign entry_rob_tag[8*k +: 8] = rob_tag;
      assign entry_pred_index[11*k +: 11] = pred_index;
      assign entry_boundary[7*k +: 7] = boundary;
      assign entry_addr[ADDRESS_WIDTH*k +: ADDRESS_WIDTH] = addr;
      assign entry_mask[8*k +: 8] = mask;
      assign entry_forward_mask[8*k +: 8] = forward_mask_value;
      assign entry_forward_store[7*k +: 7] = forward_store_value;

      // STATUS
      // Allocation clears executed, and forward_known is read only while executed is set,
      // so neither flag needs a reset.
      always_ff @(posedge clk) begin
        if (allocate)
          entry_executed[k] <= 1'b0;
        else if (|exec_hit)
          entry_executed[k] <= 1'b1;
        else if (forward_hit[1])
          entry_executed[k] <= ~forward_replay[1] & entry_executed[k];
        else if (forward_hit[0])
          entry_executed[k] <= ~forward_replay[0] & entry_executed[k];
      end

      always_ff @(posedge clk) begin
        if (|exec_hit)
          entry_forward_known[k] <= 1'b0;
        else if (|forward_hit)
          entry_forward_known[k] <= 1'b1;
      end
    end
  endgenerate

endmodule
