// Store address check against executed younger loads, and the flush register.
module lsq_violation_check
  import lsq_pkg::*;
#(
  parameter int LQ_DEPTH = 44
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          sta_accept,
  input  logic [6:0]                    sta_sq_index,
  input  logic [ADDRESS_WIDTH-1:0]      sta_addr,
  input  logic [7:0]                    sta_mask,

  input  logic                          kill_valid,           // squash from kill_index to the tail
  input  logic [6:0]                    kill_index,

  input  logic [6:0]                    lq_head,
  input  logic [LQ_DEPTH-1:0]           lq_valid,
  input  logic [LQ_DEPTH-1:0]           lq_executed,
  input  logic [LQ_DEPTH-1:0]           lq_forward_known,
  input  logic [LQ_DEPTH*ADDRESS_WIDTH-1:0] lq_addr,
  input  logic [LQ_DEPTH*8-1:0]         lq_mask,
  input  logic [LQ_DEPTH*7-1:0]         lq_boundary,
  input  logic [LQ_DEPTH*8-1:0]         lq_forward_mask,
  input  logic [LQ_DEPTH*7-1:0]         lq_forward_store,
  input  logic [LQ_DEPTH*8-1:0]         lq_rob_tag,
  input  logic [LQ_DEPTH*11-1:0]        lq_pred_index,
  input  logic [SQ_DEPTH*11-1:0]        sq_pred_index,

  output logic                          store_resolved_valid,
  output logic [6:0]                    store_resolved_sq_index,
  output logic [SQ_DEPTH-1:0]           check_clear,          // these stores have finished their check

  output logic                          flush_valid,
  input  logic                          flush_ready,
  output logic [7:0]                    flush_rob_tag,
  output logic [6:0]                    flush_lq_index,
  output logic                          held_valid,           // flush register holds a load, sent or not

  input  logic                          train_allowed,        // no dispatch lookup can meet the training
  input  logic                          train_disable,        // CONTROL bit 2, on cfg_clk
  output logic                          train_pending_next,
  output logic                          train_valid,
  input  logic                          train_ready,
  output logic [10:0]                   train_load_pred_index,
  output logic [10:0]                   train_store_pred_index,

  output logic                          event_flush
);

  // PORT REGISTER
  logic                     port_valid;
  logic                     port_clk;
  logic [6:0]               port_index;
  logic [ADDRESS_WIDTH-1:0] port_addr;
  logic [7:0]               port_mask;

  // MATCH REGISTER
  logic                     check_valid;
  logic                     check_clk;
  logic [5:0]               check_entry;
  logic [10:0]              check_pred_index;
  logic [LQ_DEPTH-1:0]      check_match;

  logic [10:0]              store_pred_index;
  logic [LQ_DEPTH-1:0]      match;

  // OLDEST MATCH
  logic [LQ_DEPTH-1:0]      match_upper;
  logic [63:0]              oldest;
  logic [6:0]               oldest_index;
  logic [7:0]               oldest_rob_tag;
  logic [10:0]              oldest_pred_index;

  // SELECT REGISTER
  logic                     select_valid;
  logic                     select_found;
  logic                     select_clk;
  logic [6:0]               select_index;
  logic [7:0]               select_rob_tag;
  logic [10:0]              select_load_pred_index;
  logic [10:0]              select_store_pred_index;
  logic [5:0]               select_store;

  // FLUSH REGISTER
  logic                     held;
  logic                     pending;
  logic                     held_clk;
  logic [10:0]              held_load_pred_index;
  logic [10:0]              held_store_pred_index;
  logic [5:0]               held_store;
  logic                     held_kill;
  logic                     held_alive;
  logic                     found;
  logic                     take;
  logic                     transfer;
  logic                     pending_next;
  logic                     clear_check;
  logic                     clear_held;

  // TRAINING REGISTER
  logic                     train_pending;
  logic                     train_clk;
  logic                     train_off;               // CONTROL bit 2, carried to clk

  // PORT
  lsq_clock_gate port_gate (
    .clk(clk),
    .enable(sta_accept),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_index <= sta_sq_index;
    port_addr <= sta_addr;
    port_mask <= sta_mask;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= sta_accept;
  end

  assign store_resolved_valid = port_valid;
  assign store_resolved_sq_index = port_index;

  // COMPARE
  // Bytes that the load took from this store or a younger one are safe. Until its forwarding
  // fields are known, a load counts as having read every byte from the cache.
  always_comb begin
    for (int j = 0; j < LQ_DEPTH; j++) begin
      logic       protect;
      logic [7:0] exposed;
      protect = lq_forward_known[j] & ~older(lq_forward_store[7*j +: 7], port_index);
      exposed = lq_mask[8*j +: 8] & port_mask & ~(protect ? lq_forward_mask[8*j +: 8] : 8'b0);
      match[j] = lq_valid[j]
               & (~kill_valid | in_range(6'(j), lq_head, kill_index))
               & lq_executed[j]
               & older(port_index, lq_boundary[7*j +: 7])
               & (lq_addr[ADDRESS_WIDTH*j +: ADDRESS_WIDTH] == port_addr)
               & |exposed;
    end
  end

  always_comb begin
    store_pred_index = '0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      if (port_index[5:0] == 6'(k))
        store_pred_index = sq_pred_index[11*k +: 11];
    end
  end

  lsq_clock_gate check_gate (
    .clk(clk),
    .enable(port_valid),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_entry <= port_index[5:0];
    check_pred_index <= store_pred_index;
    check_match <= match;
  end

  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= port_valid;
  end

  // OLDEST MATCH
  // Matches that a squash discards are younger than those it keeps, so the oldest match is
  // taken first and dropped afterwards if it is discarded.
  always_comb begin
    for (int j = 0; j < LQ_DEPTH; j++)
      match_upper[j] = check_match[j] & (6'(j) >= lq_head[5:0]);
    if (|match_upper)
      oldest = first_set(64'(match_upper));
    else
      oldest = first_set(64'(check_match));
    oldest_rob_tag = '0;
    oldest_pred_index = '0;
    for (int j = 0; j < LQ_DEPTH; j++) begin
      if (oldest[j]) begin
        oldest_rob_tag = oldest_rob_tag | lq_rob_tag[8*j +: 8];
        oldest_pred_index = oldest_pred_index | lq_pred_index[11*j +: 11];
      end
    end
    oldest_index = {lq_head[6] ~^ (|match_upper), encode(oldest)};
  end

  lsq_clock_gate select_gate (
    .clk(clk),
    .enable(check_valid),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_index <= oldest_index;
    select_rob_tag <= oldest_rob_tag;
    select_load_pred_index <= oldest_pred_index;
    select_store_pred_index <= check_pred_index;
    select_store <= check_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_found <= 1'b0;
    end
    else begin
      select_valid <= check_valid;
      select_found <= check_valid & |check_match & ~(kill_valid & ~older(oldest_index, kill_index));
    end
  end

  // FLUSH REGISTER
  // A sent flush stays held as a fence until a squash discards its load, and only older matches replace it.
  assign found = select_found & ~(kill_valid & ~older(select_index, kill_index));
  assign held_kill = kill_valid & ~older(flush_lq_index, kill_index);
  assign held_alive = held & ~held_kill;
  assign take = found & (~held_alive | older(select_index, flush_lq_index));
  assign transfer = flush_valid & flush_ready;
  assign pending_next = take | (pending & held_alive & ~transfer);

  // The reset opens the gate, so the flush port fields are known after reset.
  lsq_clock_gate held_gate (
    .clk(clk),
    .enable(take | rst),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      flush_lq_index <= '0;
      flush_rob_tag <= '0;
    end
    else begin
      flush_lq_index <= select_index;
      flush_rob_tag <= select_rob_tag;
    end
  end

  always_ff @(posedge held_clk) begin
    held_load_pred_index <= select_load_pred_index;
    held_store_pred_index <= select_store_pred_index;
    held_store <= select_store;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      pending <= 1'b0;
    end
    else begin
      held <= take | held_alive;
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    flush_valid <= rst_n & ~rst & pending_next & ~train_pending_next;
  end

  assign held_valid = held;

  // CHECK FINISH
  // A check ends when its match merges or is dropped, or when the flush it holds is sent or replaced.
  assign clear_check = select_valid & ~take;
  assign clear_held = held & pending & (take | transfer | held_kill);

  always_comb begin
    for (int k = 0; k < SQ_DEPTH; k++)
      check_clear[k] = (clear_check & (select_store == 6'(k))) | (clear_held & (held_store == 6'(k)));
  end

  // TRAINING REGISTER
  // One training per sent flush, unless CONTROL bit 2 is set when the flush transfers. A new flush
  // is not offered while a training waits.
  always_ff @(posedge clk) begin
    train_off <= train_disable;
  end

  assign train_valid = train_pending & train_allowed;
  assign train_pending_next = (transfer & ~train_off) | (train_pending & ~(train_valid & train_ready));

  lsq_clock_gate train_gate (
    .clk(clk),
    .enable(transfer),
    .scan_en(scan_en),
    .gated_clk(train_clk)
  );

  always_ff @(posedge train_clk) begin
    train_load_pred_index <= held_load_pred_index;
    train_store_pred_index <= held_store_pred_index;
  end

  always_ff @(posedge clk) begin
    if (rst)
      train_pending <= 1'b0;
    else
      train_pending <= train_pending_next;
  end

  // EVENTS
  assign event_flush = transfer;

endmodule
