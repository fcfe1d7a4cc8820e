// Load-store queue of the server core.
module ancona_lsq
  import lsq_pkg::*;
#(
  parameter int LQ_DEPTH = 44
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  // Chains are stitched in layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  // LOAD ISSUE AND FORWARD RESULT
  // Address bits 2:0 are covered by the byte mask.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ld0_valid,
  output logic        ld0_ready,
  input  logic [6:0]  ld0_lq_index,
  input  logic [39:0] ld0_addr,
  input  logic [7:0]  ld0_mask,
  input  logic        ld1_valid,
  output logic        ld1_ready,
  input  logic [6:0]  ld1_lq_index,
  input  logic [39:0] ld1_addr,
  input  logic [7:0]  ld1_mask,
  // verilator lint_on UNUSEDSIGNAL
  output logic        fwd0_valid,
  input  logic        fwd0_ready,
  output logic [6:0]  fwd0_lq_index,
  output logic [63:0] fwd0_data,
  output logic [7:0]  fwd0_mask,
  output logic        fwd0_replay,
  output logic        fwd1_valid,
  input  logic        fwd1_ready,
  output logic [6:0]  fwd1_lq_index,
  output logic [63:0] fwd1_data,
  output logic [7:0]  fwd1_mask,
  output logic        fwd1_replay,

  // STORE ADDRESS AND DATA
  // verilator lint_off UNUSEDSIGNAL
  input  logic        sta_valid,
  output logic        sta_ready,
  input  logic [6:0]  sta_sq_index,
  input  logic [39:0] sta_addr,
  input  logic [7:0]  sta_mask,
  input  logic        std_valid,
  output logic        std_ready,
  input  logic [6:0]  std_sq_index,
  input  logic [63:0] std_data,
  input  logic [7:0]  std_mask,
  // verilator lint_on UNUSEDSIGNAL

  // DISPATCH
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [3:0]  disp_slot_valid,
  input  logic [3:0]  disp_slot_store,
  input  logic [7:0]  disp_row,
  input  logic [11:0] disp_slot_column,
  input  logic [31:0] disp_slot_rob_tag,
  output logic        disp_resp_valid,
  input  logic        disp_resp_ready,
  output logic [27:0] disp_resp_slot_index,
  output logic [3:0]  disp_resp_wait,
  output logic [27:0] disp_resp_wait_sq_index,

  // RETIRE, FLUSH AND DRAIN
  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [1:0]  ret_loads,
  input  logic [1:0]  ret_stores,
  input  logic        ret_squash,
  input  logic [6:0]  ret_squash_lq_index,
  input  logic [6:0]  ret_squash_sq_index,
  output logic [6:0]  ret_load_limit,
  output logic        flush_valid,
  input  logic        flush_ready,
  output logic [7:0]  flush_rob_tag,
  output logic [6:0]  flush_lq_index,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [36:0] drain_addr,
  output logic [63:0] drain_data,
  output logic [7:0]  drain_mask,

  // CONFIGURATION
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  // CORE RESET
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  assign scan_out = '0;

  // LOAD QUEUE
  logic [6:0]                        lq_head;
  logic [6:0]                        lq_tail;
  logic [LQ_DEPTH-1:0]               lq_valid;
  logic [LQ_DEPTH-1:0]               lq_executed;
  logic [LQ_DEPTH-1:0]               lq_forward_known;
  logic [LQ_DEPTH*ADDRESS_WIDTH-1:0] lq_addr;
  logic [LQ_DEPTH*8-1:0]             lq_mask;
  logic [LQ_DEPTH*7-1:0]             lq_boundary;
  logic [LQ_DEPTH*8-1:0]             lq_forward_mask;
  logic [LQ_DEPTH*7-1:0]             lq_forward_store;
  logic [LQ_DEPTH*8-1:0]             lq_rob_tag;
  logic [LQ_DEPTH*11-1:0]            lq_pred_index;

  // STORE QUEUE
  logic                              sta_accept;
  logic [6:0]                        sq_head;
  logic [6:0]                        sq_retire_pointer;
  logic [6:0]                        sq_tail;
  logic [SQ_DEPTH*ADDRESS_WIDTH-1:0] sq_addr;
  logic [SQ_DEPTH*8-1:0]             sq_mask;
  logic [SQ_DEPTH-1:0]               sq_addr_valid;
  logic [SQ_DEPTH-1:0]               sq_data_valid;
  logic [SQ_DEPTH*11-1:0]            sq_pred_index;
  logic [SQ_DEPTH-1:0]               check_clear;
  logic                              blocking_valid;
  logic [6:0]                        blocking_boundary;
  logic                              data_write_valid;
  logic [5:0]                        data_write_entry;
  logic [63:0]                       data_write_data;
  logic [7:0]                        data_write_mask;

  // DISPATCH
  logic [3:0]                        alloc_load;
  logic [7:0]                        alloc_load_offset;
  logic [2:0]                        alloc_load_count;
  logic [3:0]                        alloc_store;
  logic [7:0]                        alloc_store_offset;
  logic [2:0]                        alloc_store_count;
  logic [31:0]                       alloc_rob_tag;
  logic [43:0]                       alloc_pred_index;
  logic [27:0]                       alloc_sq_position;
  logic [27:0]                       alloc_lq_position;
  logic                              lookup_valid;
  logic                              lookup_ready;
  logic [7:0]                        lookup_row;
  logic [3:0]                        lookup_slot_valid;
  logic [3:0]                        lookup_slot_store;
  logic [11:0]                       lookup_slot_column;
  logic [27:0]                       lookup_slot_sq_index;
  logic                              result_valid;
  logic [3:0]                        result_wait;
  logic [27:0]                       result_wait_sq_index;

  // RETIRE AND SQUASH
  logic [1:0]                        retire_loads;
  logic [1:0]                        retire_stores;
  logic                              squash_valid;
  logic [6:0]                        squash_lq_index;
  logic [6:0]                        squash_sq_index;

  // LOAD PIPES
  logic [1:0]                        load_accept;
  logic [1:0]                        load_room_next;
  logic [1:0]                        exec_valid;
  logic [11:0]                       exec_entry;
  logic [2*ADDRESS_WIDTH-1:0]        exec_addr;
  logic [15:0]                       exec_mask;
  logic [1:0]                        decision_valid;
  logic [1:0]                        decision_alive;
  logic [13:0]                       decision_lq_index;
  logic [1:0]                        decision_forward;
  logic [1:0]                        decision_replay;
  logic [15:0]                       decision_lanes;
  logic [13:0]                       decision_store;
  logic [1:0]                        forward_read_valid;
  logic [11:0]                       forward_read_entry;
  logic [127:0]                      forward_read_data;
  logic [1:0]                        event_forward;
  logic [1:0]                        event_replay;

  // VIOLATION CHECK AND PREDICTOR
  logic                              store_resolved_valid;
  logic [6:0]                        store_resolved_sq_index;
  logic                              held_valid;
  logic                              train_allowed;
  logic                              train_pending_next;
  logic                              train_valid;
  logic                              train_ready;
  logic [10:0]                       train_load_pred_index;
  logic [10:0]                       train_store_pred_index;
  logic                              event_flush;
  logic [2:0]                        event_wait_count;
  logic                              event_train;
  logic                              forward_enable;
  logic                              predictor_enable;
  logic                              train_disable;

  // DRAIN
  logic                              drain_read_valid;
  logic [5:0]                        drain_read_entry;
  logic [63:0]                       drain_read_data;
  logic [7:0]                        drain_read_mask;
  logic                              drain_done;

  // QUEUES
  lsq_load_queue #(
    .LQ_DEPTH(LQ_DEPTH)
  ) load_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc_load(alloc_load),
    .alloc_offset(alloc_load_offset),
    .alloc_count(alloc_load_count),
    .alloc_rob_tag(alloc_rob_tag),
    .alloc_pred_index(alloc_pred_index),
    .alloc_boundary(alloc_sq_position),
    .retire_count(retire_loads),
    .squash_valid(squash_valid),
    .squash_index(squash_lq_index),
    .exec_valid(exec_valid),
    .exec_entry(exec_entry),
    .exec_addr(exec_addr),
    .exec_mask(exec_mask),
    .forward_valid(decision_alive),
    .forward_entry({decision_lq_index[7 +: 6], decision_lq_index[0 +: 6]}),
    .forward_mask(decision_lanes),
    .forward_store(decision_store),
    .forward_replay(decision_replay),
    .head(lq_head),
    .tail(lq_tail),
    .entry_valid(lq_valid),
    .entry_executed(lq_executed),
    .entry_forward_known(lq_forward_known),
    .entry_addr(lq_addr),
    .entry_mask(lq_mask),
    .entry_boundary(lq_boundary),
    .entry_forward_mask(lq_forward_mask),
    .entry_forward_store(lq_forward_store),
    .entry_rob_tag(lq_rob_tag),
    .entry_pred_index(lq_pred_index)
  );

  lsq_store_queue store_queue (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sta_valid(sta_valid),
    .sta_ready(sta_ready),
    .sta_entry(sta_sq_index[5:0]),
    .sta_addr(sta_addr[39:3]),
    .sta_mask(sta_mask),
    .sta_accept(sta_accept),
    .std_valid(std_valid),
    .std_ready(std_ready),
    .std_entry(std_sq_index[5:0]),
    .std_data(std_data),
    .std_mask(std_mask),
    .data_write_valid(data_write_valid),
    .data_write_entry(data_write_entry),
    .data_write_data(data_write_data),
    .data_write_mask(data_write_mask),
    .alloc_store(alloc_store),
    .alloc_offset(alloc_store_offset),
    .alloc_count(alloc_store_count),
    .alloc_pred_index(alloc_pred_index),
    .alloc_boundary(alloc_lq_position),
    .retire_count(retire_stores),
    .squash_valid(squash_valid),
    .squash_index(squash_sq_index),
    .drain_done(drain_done),
    .check_clear(check_clear),
    .head(sq_head),
    .retire_pointer(sq_retire_pointer),
    .tail(sq_tail),
    .entry_addr(sq_addr),
    .entry_mask(sq_mask),
    .entry_addr_valid(sq_addr_valid),
    .entry_data_valid(sq_data_valid),
    .entry_pred_index(sq_pred_index),
    .blocking_valid(blocking_valid),
    .blocking_boundary(blocking_boundary)
  );

  // LOAD PIPES
  lsq_load_search #(
    .LQ_DEPTH(LQ_DEPTH)
  ) search0 (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ld_valid(ld0_valid),
    .ld_ready(ld0_ready),
    .ld_lq_index(ld0_lq_index),
    .ld_addr(ld0_addr[39:3]),
    .ld_mask(ld0_mask),
    .room_next(load_room_next[0]),
    .accept(load_accept[0]),
    .forward_enable(forward_enable),
    .kill_valid(squash_valid),
    .kill_index(squash_lq_index),
    .sq_head(sq_head),
    .sq_addr(sq_addr),
    .sq_mask(sq_mask),
    .sq_addr_valid(sq_addr_valid),
    .sq_data_valid(sq_data_valid),
    .lq_boundary(lq_boundary),
    .exec_valid(exec_valid[0]),
    .exec_entry(exec_entry[0 +: 6]),
    .exec_addr(exec_addr[0 +: ADDRESS_WIDTH]),
    .exec_mask(exec_mask[0 +: 8]),
    .decision_valid(decision_valid[0]),
    .decision_alive(decision_alive[0]),
    .decision_lq_index(decision_lq_index[0 +: 7]),
    .decision_forward(decision_forward[0]),
    .decision_replay(decision_replay[0]),
    .decision_lanes(decision_lanes[0 +: 8]),
    .decision_store(decision_store[0 +: 7])
  );

  lsq_load_search #(
    .LQ_DEPTH(LQ_DEPTH)
  ) search1 (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ld_valid(ld1_valid),
    .ld_ready(ld1_ready),
    .ld_lq_index(ld1_lq_index),
    .ld_addr(ld1_addr[39:3]),
    .ld_mask(ld1_mask),
    .room_next(load_room_next[1]),
    .accept(load_accept[1]),
    .forward_enable(forward_enable),
    .kill_valid(squash_valid),
    .kill_index(squash_lq_index),
    .sq_head(sq_head),
    .sq_addr(sq_addr),
    .sq_mask(sq_mask),
    .sq_addr_valid(sq_addr_valid),
    .sq_data_valid(sq_data_valid),
    .lq_boundary(lq_boundary),
    .exec_valid(exec_valid[1]),
    .exec_entry(exec_entry[6 +: 6]),
    .exec_addr(exec_addr[ADDRESS_WIDTH +: ADDRESS_WIDTH]),
    .exec_mask(exec_mask[8 +: 8]),
    .decision_valid(decision_valid[1]),
    .decision_alive(decision_alive[1]),
    .decision_lq_index(decision_lq_index[7 +: 7]),
    .decision_forward(decision_forward[1]),
    .decision_replay(decision_replay[1]),
    .decision_lanes(decision_lanes[8 +: 8]),
    .decision_store(decision_store[7 +: 7])
  );

  // STORE DATA COPIES
  // The pipe copies' byte valids repeat the forwarding lanes and are not read.
  // verilator lint_off PINCONNECTEMPTY
  lsq_store_data data0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(data_write_valid),
    .write_entry(data_write_entry),
    .write_data(data_write_data),
    .write_mask(data_write_mask),
    .read_valid(forward_read_valid[0]),
    .read_entry(forward_read_entry[0 +: 6]),
    .read_data(forward_read_data[0 +: 64]),
    .read_mask()
  );

  lsq_store_data data1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(data_write_valid),
    .write_entry(data_write_entry),
    .write_data(data_write_data),
    .write_mask(data_write_mask),
    .read_valid(forward_read_valid[1]),
    .read_entry(forward_read_entry[6 +: 6]),
    .read_data(forward_read_data[64 +: 64]),
    .read_mask()
  );

  lsq_store_data drain_data_copy (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(data_write_valid),
    .write_entry(data_write_entry),
    .write_data(data_write_data),
    .write_mask(data_write_mask),
    .read_valid(drain_read_valid),
    .read_entry(drain_read_entry),
    .read_data(drain_read_data),
    .read_mask(drain_read_mask)
  );

  // verilator lint_on PINCONNECTEMPTY

  // FORWARD RESULTS
  lsq_forward_result result0 (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(load_accept[0]),
    .room_next(load_room_next[0]),
    .kill_valid(squash_valid),
    .kill_index(squash_lq_index),
    .decision_valid(decision_valid[0]),
    .decision_alive(decision_alive[0]),
    .decision_lq_index(decision_lq_index[0 +: 7]),
    .decision_forward(decision_forward[0]),
    .decision_replay(decision_replay[0]),
    .decision_lanes(decision_lanes[0 +: 8]),
    .decision_entry(decision_store[0 +: 6]),
    .read_valid(forward_read_valid[0]),
    .read_entry(forward_read_entry[0 +: 6]),
    .read_data(forward_read_data[0 +: 64]),
    .fwd_valid(fwd0_valid),
    .fwd_ready(fwd0_ready),
    .fwd_lq_index(fwd0_lq_index),
    .fwd_data(fwd0_data),
    .fwd_mask(fwd0_mask),
    .fwd_replay(fwd0_replay),
    .event_forward(event_forward[0]),
    .event_replay(event_replay[0])
  );

  lsq_forward_result result1 (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(load_accept[1]),
    .room_next(load_room_next[1]),
    .kill_valid(squash_valid),
    .kill_index(squash_lq_index),
    .decision_valid(decision_valid[1]),
    .decision_alive(decision_alive[1]),
    .decision_lq_index(decision_lq_index[7 +: 7]),
    .decision_forward(decision_forward[1]),
    .decision_replay(decision_replay[1]),
    .decision_lanes(decision_lanes[8 +: 8]),
    .decision_entry(decision_store[7 +: 6]),
    .read_valid(forward_read_valid[1]),
    .read_entry(forward_read_entry[6 +: 6]),
    .read_data(forward_read_data[64 +: 64]),
    .fwd_valid(fwd1_valid),
    .fwd_ready(fwd1_ready),
    .fwd_lq_index(fwd1_lq_index),
    .fwd_data(fwd1_data),
    .fwd_mask(fwd1_mask),
    .fwd_replay(fwd1_replay),
    .event_forward(event_forward[1]),
    .event_replay(event_replay[1])
  );

  // VIOLATION CHECK
  lsq_violation_check #(
    .LQ_DEPTH(LQ_DEPTH)
  ) violation_check (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sta_accept(sta_accept),
    .sta_sq_index(sta_sq_index),
    .sta_addr(sta_addr[39:3]),
    .sta_mask(sta_mask),
    .kill_valid(squash_valid),
    .kill_index(squash_lq_index),
    .lq_head(lq_head),
    .lq_valid(lq_valid),
    .lq_executed(lq_executed),
    .lq_forward_known(lq_forward_known),
    .lq_addr(lq_addr),
    .lq_mask(lq_mask),
    .lq_boundary(lq_boundary),
    .lq_forward_mask(lq_forward_mask),
    .lq_forward_store(lq_forward_store),
    .lq_rob_tag(lq_rob_tag),
    .lq_pred_index(lq_pred_index),
    .sq_pred_index(sq_pred_index),
    .store_resolved_valid(store_resolved_valid),
    .store_resolved_sq_index(store_resolved_sq_index),
    .check_clear(check_clear),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_rob_tag(flush_rob_tag),
    .flush_lq_index(flush_lq_index),
    .held_valid(held_valid),
    .train_allowed(train_allowed),
    .train_disable(train_disable),
    .train_pending_next(train_pending_next),
    .train_valid(train_valid),
    .train_ready(train_ready),
    .train_load_pred_index(train_load_pred_index),
    .train_store_pred_index(train_store_pred_index),
    .event_flush(event_flush)
  );

  // DISPATCH
  lsq_dispatch #(
    .LQ_DEPTH(LQ_DEPTH)
  ) dispatch (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_slot_valid(disp_slot_valid),
    .disp_slot_store(disp_slot_store),
    .disp_row(disp_row),
    .disp_slot_column(disp_slot_column),
    .disp_slot_rob_tag(disp_slot_rob_tag),
    .disp_resp_valid(disp_resp_valid),
    .disp_resp_ready(disp_resp_ready),
    .disp_resp_slot_index(disp_resp_slot_index),
    .disp_resp_wait(disp_resp_wait),
    .disp_resp_wait_sq_index(disp_resp_wait_sq_index),
    .lq_head(lq_head),
    .lq_tail(lq_tail),
    .sq_head(sq_head),
    .sq_tail(sq_tail),
    .retire_loads(retire_loads),
    .drain_done(drain_done),
    .alloc_load(alloc_load),
    .alloc_load_offset(alloc_load_offset),
    .alloc_load_count(alloc_load_count),
    .alloc_store(alloc_store),
    .alloc_store_offset(alloc_store_offset),
    .alloc_store_count(alloc_store_count),
    .alloc_rob_tag(alloc_rob_tag),
    .alloc_pred_index(alloc_pred_index),
    .alloc_sq_position(alloc_sq_position),
    .alloc_lq_position(alloc_lq_position),
    .kill_valid(squash_valid),
    .kill_lq_index(squash_lq_index),
    .kill_sq_index(squash_sq_index),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_row(lookup_row),
    .lookup_slot_valid(lookup_slot_valid),
    .lookup_slot_store(lookup_slot_store),
    .lookup_slot_column(lookup_slot_column),
    .lookup_slot_sq_index(lookup_slot_sq_index),
    .result_valid(result_valid),
    .result_wait(result_wait),
    .result_wait_sq_index(result_wait_sq_index),
    .train_pending_next(train_pending_next),
    .train_valid(train_valid),
    .train_ready(train_ready),
    .train_allowed(train_allowed)
  );

  // PREDICTOR
  // The store-set IDs of the result are not needed here, since training reads them back from the table.
  // verilator lint_off PINCONNECTEMPTY
  lsq_store_set store_set (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_row(lookup_row),
    .lookup_slot_valid(lookup_slot_valid),
    .lookup_slot_store(lookup_slot_store),
    .lookup_slot_column(lookup_slot_column),
    .lookup_slot_sq_index(lookup_slot_sq_index),
    .result_valid(result_valid),
    .result_wait(result_wait),
    .result_wait_sq_index(result_wait_sq_index),
    .result_slot_set_valid(),
    .result_slot_set_id(),
    .store_resolved_valid(store_resolved_valid),
    .store_resolved_sq_index(store_resolved_sq_index),
    .squash(squash_valid),
    .train_valid(train_valid),
    .train_ready(train_ready),
    .train_load_pred_index(train_load_pred_index),
    .train_store_pred_index(train_store_pred_index),
    .predictor_enable(predictor_enable),
    .event_wait_count(event_wait_count),
    .event_train(event_train)
  );

  // verilator lint_on PINCONNECTEMPTY

  // RETIRE AND SQUASH
  lsq_retire retire (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_loads(ret_loads),
    .ret_stores(ret_stores),
    .ret_squash(ret_squash),
    .ret_squash_lq_index(ret_squash_lq_index),
    .ret_squash_sq_index(ret_squash_sq_index),
    .ret_load_limit(ret_load_limit),
    .retire_loads(retire_loads),
    .retire_stores(retire_stores),
    .squash_valid(squash_valid),
    .squash_lq_index(squash_lq_index),
    .squash_sq_index(squash_sq_index),
    .lq_tail(lq_tail),
    .blocking_valid(blocking_valid),
    .blocking_boundary(blocking_boundary),
    .held_valid(held_valid),
    .held_index(flush_lq_index)
  );

  // DRAIN
  lsq_drain drain (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .retire_pointer(sq_retire_pointer),
    .sq_addr(sq_addr),
    .read_valid(drain_read_valid),
    .read_entry(drain_read_entry),
    .read_data(drain_read_data),
    .read_mask(drain_read_mask),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_mask(drain_mask),
    .drain_done(drain_done)
  );

  // CONFIGURATION
  lsq_config #(
    .LQ_DEPTH(LQ_DEPTH)
  ) config_registers (
    .cfg_clk(cfg_clk),
    .cfg_rst_n_raw(cfg_rst_n),
    .clk(clk),
    .rst(rst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .forward_enable(forward_enable),
    .predictor_enable(predictor_enable),
    .train_disable(train_disable),
    .event_flush(event_flush),
    .event_replay_count({1'b0, event_replay[0]} + {1'b0, event_replay[1]}),
    .event_forward_count({1'b0, event_forward[0]} + {1'b0, event_forward[1]}),
    .event_wait_count(event_wait_count),
    .event_train(event_train)
  );

endmodule
