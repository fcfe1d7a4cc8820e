// Store queue entries in flops, the store-address and store-data ports, and the queue pointers.
module lsq_store_queue
  import lsq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          sta_valid,
  output logic                          sta_ready,
  input  logic [5:0]                    sta_entry,
  input  logic [ADDRESS_WIDTH-1:0]      sta_addr,
  input  logic [7:0]                    sta_mask,
  output logic                          sta_accept,

  input  logic                          std_valid,
  output logic                          std_ready,
  input  logic [5:0]                    std_entry,
  input  logic [63:0]                   std_data,
  input  logic [7:0]                    std_mask,

  output logic                          data_write_valid,     // to the three store-data copies
  output logic [5:0]                    data_write_entry,
  output logic [63:0]                   data_write_data,
  output logic [7:0]                    data_write_mask,

  input  logic [3:0]                    alloc_store,          // slot holds a store being allocated
  input  logic [7:0]                    alloc_offset,         // stores in earlier slots, per slot
  input  logic [2:0]                    alloc_count,
  input  logic [43:0]                   alloc_pred_index,
  input  logic [27:0]                   alloc_boundary,       // LQ tail at the slot

  input  logic [1:0]                    retire_count,
  input  logic                          squash_valid,
  input  logic [6:0]                    squash_index,
  input  logic                          drain_done,
  input  logic [SQ_DEPTH-1:0]           check_clear,

  output logic [6:0]                    head,
  output logic [6:0]                    retire_pointer,       // oldest store not retired
  output logic [6:0]                    tail,
  output logic [SQ_DEPTH*ADDRESS_WIDTH-1:0] entry_addr,
  output logic [SQ_DEPTH*8-1:0]         entry_mask,
  output logic [SQ_DEPTH-1:0]           entry_addr_valid,
  output logic [SQ_DEPTH-1:0]           entry_data_valid,
  output logic [SQ_DEPTH*11-1:0]        entry_pred_index,

  output logic                          blocking_valid,       // some store is unresolved or still checked
  output logic [6:0]                    blocking_boundary     // LQ tail at the oldest such store
);

  localparam logic [6:0] DEPTH = 7'(SQ_DEPTH);

  logic              std_accept;
  logic              std_clk;
  logic [6:0]        head_advanced;
  logic [6:0]        head_next;
  logic [6:0]        tail_next;
  logic [6:0]        alloc_end;
  logic [10:0]       lane_pred_index [4];
  logic [6:0]        lane_boundary [4];
  logic [SQ_DEPTH-1:0] entry_check_pending;
  logic [SQ_DEPTH*7-1:0] entry_boundary;
  logic                head_clk;
  logic [SQ_DEPTH-1:0] entry_upper;                 // entry at or above the head position
  logic [SQ_DEPTH-1:0] entry_below_tail;            // entry below the tail position
  logic                same_lap;                    // head and tail wrap bits equal
  logic [SQ_DEPTH-1:0] upper_drained;
  logic [SQ_DEPTH-1:0] live;
  logic [SQ_DEPTH-1:0] blocking;
  logic [SQ_DEPTH-1:0] blocking_upper;
  logic [63:0]       blocking_pick;

  // PORTS
  always_ff @(posedge clk) begin
    sta_ready <= rst_n;
    std_ready <= rst_n;
  end

  assign sta_accept = sta_valid & sta_ready;
  assign std_accept = std_valid & std_ready;

  // STORE DATA REGISTER
  lsq_clock_gate std_gate (
    .clk(clk),
    .enable(std_accept),
    .scan_en(scan_en),
    .gated_clk(std_clk)
  );

  always_ff @(posedge std_clk) begin
    data_write_entry <= std_entry;
    data_write_data <= std_data;
    data_write_mask <= std_mask;
  end

  always_ff @(posedge clk) begin
    if (rst)
      data_write_valid <= 1'b0;
    else
      data_write_valid <= std_accept;
  end

  // POINTERS
  assign alloc_end = advance(tail, alloc_count, DEPTH);
  assign head_advanced = advance(head, 3'd1, DEPTH);
  assign head_next = drain_done ? head_advanced : head;
  assign tail_next = squash_valid ? squash_index : alloc_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      retire_pointer <= '0;
      tail <= '0;
    end
    else begin
      head <= head_next;
      retire_pointer <= advance(retire_pointer, {1'b0, retire_count}, DEPTH);
      tail <= tail_next;
    end
  end

  // LIVE ENTRIES
  // The head and tail positions are kept as registered thermometers, so the load limit starts
  // from flops and not from the pointer compares. The head moves by one entry at most, so its
  // mask only shifts, and the late drain handshake drives just the clock gate.
  assign upper_drained = entry_upper[SQ_DEPTH-2] ? {entry_upper[SQ_DEPTH-2:0], 1'b0} : '1;

  lsq_clock_gate head_gate (
    .clk(clk),
    .enable(drain_done | rst),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst)
      entry_upper <= '1;
    else
      entry_upper <= upper_drained;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_below_tail <= '0;
      same_lap <= 1'b1;
    end
    else begin
      for (int k = 0; k < SQ_DEPTH; k++)
        entry_below_tail[k] <= 6'(k) < tail_next[5:0];
      same_lap <= head_next[6] == tail_next[6];
    end
  end

  // ALLOCATION LANES
  // The depth is a multiple of 4, so entry k always takes the store that lands on lane k mod 4.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_pred_index[m] = '0;
      lane_boundary[m] = '0;
      for (int s = 0; s < 4; s++) begin
        if (alloc_store[s] && 2'(tail[1:0] + alloc_offset[2*s +: 2]) == 2'(m)) begin
          lane_pred_index[m] = lane_pred_index[m] | alloc_pred_index[11*s +: 11];
          lane_boundary[m] = lane_boundary[m] | alloc_boundary[7*s +: 7];
        end
      end
    end
  end

  // ENTRIES
  generate
    for (genvar k = 0; k < SQ_DEPTH; k++) begin : entry
      logic allocate;
      logic address_write;
      logic data_write;
      logic alloc_clk;
      logic address_clk;
      logic [10:0] pred_index;
      logic [6:0] boundary;
      logic [ADDRESS_WIDTH-1:0] addr;
      logic [7:0] mask;

      assign allocate = in_range(6'(k), tail, alloc_end);
      assign address_write = sta_accept & (sta_entry == 6'(k));
      assign data_write = data_write_valid & (data_write_entry == 6'(k));

      lsq_clock_gate alloc_gate (
        .clk(clk),
        .enable(allocate),
        .scan_en(scan_en),
        .gated_clk(alloc_clk)
      );

      lsq_clock_gate address_gate (
        .clk(clk),
        .enable(address_write),
        .scan_en(scan_en),
        .gated_clk(address_clk)
      );

      always_ff @(posedge alloc_clk) begin
        pred_index <= lane_pred_index[k % 4];
        boundary <= lane_boundary[k % 4];
      end

      // The address is written straight from the pins, so loads see it from the transfer edge.
      always_ff @(posedge address_clk) begin
        addr <= sta_addr;
        mask <= sta_mask;
      end

      assign entry_pred_index[11*k +: 11] = pred_index;
      assign entry_boundary[7*k +: 7] = boundary;
      assign entry_addr[ADDRESS_WIDTH*k +: ADDRESS_WIDTH] = addr;
      assign entry_mask[8*k +: 8] = mask;

      // STATUS
      // Allocation clears every flag before the entry becomes valid, so they need no reset.
      always_ff @(posedge clk) begin
        if (allocate) begin
          entry_addr_valid[k] <= 1'b0;
          entry_check_pending[k] <= 1'b0;
        end
        else if (address_write) begin
          entry_addr_valid[k] <= 1'b1;
          entry_check_pending[k] <= 1'b1;
        end
        else if (check_clear[k]) begin
          entry_check_pending[k] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (allocate)
          entry_data_valid[k] <= 1'b0;
        else if (data_write)
          entry_data_valid[k] <= 1'b1;
      end

      assign live[k] = same_lap ? entry_upper[k] & entry_below_tail[k] : entry_upper[k] | entry_below_tail[k];
      assign blocking[k] = live[k] & (~entry_addr_valid[k] | entry_check_pending[k]);
      assign blocking_upper[k] = blocking[k] & entry_upper[k];
    end
  endgenerate

  // OLDEST BLOCKING STORE
  always_comb begin
    if (|blocking_upper)
      blocking_pick = first_set(64'(blocking_upper));
    else
      blocking_pick = first_set(64'(blocking));
    blocking_boundary = '0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      if (blocking_pick[k])
        blocking_boundary = blocking_boundary | entry_boundary[7*k +: 7];
    end
  end

  assign blocking_valid = |blocking;

endmodule
