`timescale 1ns/1ps

module train_disable_tb;

  localparam int SQ_DEPTH = 48;
  localparam int EDGE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam int TRAINING_EDGES = 16;      // a flush transfer to disp_ready high again, training included
  localparam int QUIET_EDGES = 10;         // a counter read is exact after eight quiet cycles

  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_VIOLATIONS = 12'h010;
  localparam logic [11:0] REG_TRAININGS = 12'h020;

  localparam logic [31:0] TRAIN_ON = 32'h3;          // forward_enable, predictor_enable
  localparam logic [31:0] TRAIN_OFF = 32'h7;         // the same with train_disable

  // CLOCKS AND RESETS

  real period_ns = 1.25;
  real cfg_delay_ns = 0.02;                // cfg_clk edges trail clk edges by 0 to 50 ps
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    #(cfg_delay_ns);
    cfg_clk = ~cfg_clk;
  end

  // DRIVEN INPUTS

  logic        ld0_valid = 1'b0;
  logic [6:0]  ld0_lq_index = '0;
  logic [39:0] ld0_addr = '0;
  logic [7:0]  ld0_mask = '0;
  logic        sta_valid = 1'b0;
  logic [6:0]  sta_sq_index = '0;
  logic [39:0] sta_addr = '0;
  logic [7:0]  sta_mask = '0;
  logic        disp_valid = 1'b0;
  logic [3:0]  disp_slot_valid = '0;
  logic [3:0]  disp_slot_store = '0;
  logic [7:0]  disp_row = '0;
  logic [11:0] disp_slot_column = '0;
  logic [31:0] disp_slot_rob_tag = '0;
  logic        ret_valid = 1'b0;
  logic [6:0]  ret_squash_lq_index = '0;
  logic [6:0]  ret_squash_sq_index = '0;
  logic        flush_ready = 1'b1;

  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;

  // OUTPUTS

  logic        ld0_ready;
  logic        ld1_ready;
  logic        fwd0_valid;
  logic [6:0]  fwd0_lq_index;
  logic [63:0] fwd0_data;
  logic [7:0]  fwd0_mask;
  logic        fwd0_replay;
  logic        fwd1_valid;
  logic        sta_ready;
  logic        std_ready;
  logic        disp_ready;
  logic        disp_resp_valid;
  logic [27:0] disp_resp_slot_index;
  logic [3:0]  disp_resp_wait;
  logic [27:0] disp_resp_wait_sq_index;
  logic        ret_ready;
  logic [6:0]  ret_load_limit;
  logic        flush_valid;
  logic [7:0]  flush_rob_tag;
  logic [6:0]  flush_lq_index;
  logic        drain_valid;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  ancona_lsq dut (
    .clk                      (clk),
    .cfg_clk                  (cfg_clk),
    .rst_n                    (rst_n),
    .cfg_rst_n                (cfg_rst_n),
    .scan_en                  (1'b0),
    .scan_in                  (16'h0000),
    .scan_out                 (),
    .ld0_valid                (ld0_valid),
    .ld0_ready                (ld0_ready),
    .ld0_lq_index             (ld0_lq_index),
    .ld0_addr                 (ld0_addr),
    .ld0_mask                 (ld0_mask),
    .ld1_valid                (1'b0),
    .ld1_ready                (ld1_ready),
    .ld1_lq_index             (7'd0),
    .ld1_addr                 (40'd0),
    .ld1_mask                 (8'd0),
    .fwd0_valid               (fwd0_valid),
    .fwd0_ready               (1'b1),
    .fwd0_lq_index            (fwd0_lq_index),
    .fwd0_data                (fwd0_data),
    .fwd0_mask                (fwd0_mask),
    .fwd0_replay              (fwd0_replay),
    .fwd1_valid               (fwd1_valid),
    .fwd1_ready               (1'b1),
    .fwd1_lq_index            (),
    .fwd1_data                (),
    .fwd1_mask                (),
    .fwd1_replay              (),
    .sta_valid                (sta_valid),
    .sta_ready                (sta_ready),
    .sta_sq_index             (sta_sq_index),
    .sta_addr                 (sta_addr),
    .sta_mask                 (sta_mask),
    .std_valid                (1'b0),
    .std_ready                (std_ready),
    .std_sq_index             (7'd0),
    .std_data                 (64'd0),
    .std_mask                 (8'd0),
    .disp_valid               (disp_valid),
    .disp_ready               (disp_ready),
    .disp_slot_valid          (disp_slot_valid),
    .disp_slot_store          (disp_slot_store),
    .disp_row                 (disp_row),
    .disp_slot_column         (disp_slot_column),
    .disp_slot_rob_tag        (disp_slot_rob_tag),
    .disp_resp_valid          (disp_resp_valid),
    .disp_resp_ready          (1'b1),
    .disp_resp_slot_index     (disp_resp_slot_index),
    .disp_resp_wait           (disp_resp_wait),
    .disp_resp_wait_sq_index  (disp_resp_wait_sq_index),
    .ret_valid                (ret_valid),
    .ret_ready                (ret_ready),
    .ret_loads                (2'd0),
    .ret_stores               (2'd0),
    .ret_squash               (1'b1),
    .ret_squash_lq_index      (ret_squash_lq_index),
    .ret_squash_sq_index      (ret_squash_sq_index),
    .ret_load_limit           (ret_load_limit),
    .flush_valid              (flush_valid),
    .flush_ready              (flush_ready),
    .flush_rob_tag            (flush_rob_tag),
    .flush_lq_index           (flush_lq_index),
    .drain_valid              (drain_valid),
    .drain_ready              (1'b1),
    .drain_addr               (),
    .drain_data               (),
    .drain_mask               (),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_awaddr               (axi_awaddr),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .axi_bresp                (axi_bresp),
    .axi_arvalid              (axi_arvalid),
    .axi_arready              (axi_arready),
    .axi_araddr               (axi_araddr),
    .axi_rvalid               (axi_rvalid),
    .axi_rready               (1'b1),
    .axi_rdata                (axi_rdata),
    .axi_rresp                (axi_rresp)
  );

  // REPORTING

  int errors = 0;
  bit finishing = 0;
  int edge_count = 0;

  function automatic void check(bit condition, string message);
    if (condition)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // CORE PORT MONITOR
  // Transfers are taken at each rising edge, before the block's registers move. ready_seen[e] and
  // flush_seen[e] hold the outputs in the cycle that ends at edge e.

  typedef struct packed {
    logic [27:0] slot_index;
    logic [3:0]  wait_slots;
    logic [27:0] wait_sq_index;
  } response_t;

  bit         ready_seen [EDGE_LIMIT + 1];
  bit         flush_seen [EDGE_LIMIT + 1];
  bit         dispatched = 0;
  bit         loaded = 0;
  bit         resolved = 0;
  bit         squashed = 0;
  int         first_dispatch_edge = 0;         // first dispatch since the bench cleared it
  int         resolve_edge = 0;
  int         flush_count = 0;
  int         flush_edge [$];
  logic [6:0] flush_index [$];
  logic [7:0] flush_tag [$];
  response_t  responses [$];
  int         results = 0;
  logic [6:0] result_index;
  logic [7:0] result_mask;
  logic       result_replay;

  always @(posedge clk) begin
    edge_count++;
    ready_seen[edge_count] = disp_ready;
    flush_seen[edge_count] = flush_valid;
    dispatched = disp_valid & disp_ready;
    loaded = ld0_valid & ld0_ready;
    resolved = sta_valid & sta_ready;
    squashed = ret_valid & ret_ready;
    if (dispatched && first_dispatch_edge == 0)
      first_dispatch_edge = edge_count;
    if (resolved)
      resolve_edge = edge_count;
    if (flush_valid && flush_ready) begin
      flush_count++;
      flush_edge.push_back(edge_count);
      flush_index.push_back(flush_lq_index);
      flush_tag.push_back(flush_rob_tag);
    end
    if (disp_resp_valid)
      responses.push_back({disp_resp_slot_index, disp_resp_wait, disp_resp_wait_sq_index});
    if (fwd0_valid) begin
      results++;
      result_index = fwd0_lq_index;
      result_mask = fwd0_mask;
      result_replay = fwd0_replay;
    end
    if (edge_count >= EDGE_LIMIT)
      finish_run("watchdog: the run did not end");
  end

  // AXI MONITOR
  // Edges are counted in clk edges, since every cfg_clk edge follows one.

  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  int          aw_edge = 0;
  int          w_edge = 0;
  int          b_edge = 0;
  int          ar_edge = 0;
  bit          b_waiting = 0;
  logic [31:0] read_data;
  bit          cfg_reset_held = 0;
  int          cfg_reset_edge = 0;                  // K
  int          cfg_release_edge = 0;                // Y

  always @(posedge cfg_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_count++;
      aw_edge = edge_count;
    end
    if (axi_wvalid && axi_wready) begin
      w_count++;
      w_edge = edge_count;
    end
    b_waiting = axi_bvalid;
    if (axi_bvalid && axi_bready) begin
      b_count++;
      b_edge = edge_count;
      check(axi_bresp == 2'b00, "write response is not OKAY");
    end
    if (axi_arvalid && axi_arready) begin
      ar_count++;
      ar_edge = edge_count;
    end
    if (axi_rvalid) begin
      r_count++;
      read_data = axi_rdata;
      check(axi_rresp == 2'b00, "read response is not OKAY");
    end
    if (!cfg_rst_n && !cfg_reset_held) begin
      cfg_reset_held = 1;
      cfg_reset_edge = edge_count;
    end
    if (cfg_rst_n && cfg_reset_held) begin
      cfg_reset_held = 0;
      cfg_release_edge = edge_count;
    end
  end

  // CONTROL POINTS
  // The bench acts just after a falling clk edge, so that its inputs reach the block at the next
  // rising edge of either clock.

  task automatic step();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic wait_edge(int last);
    while (edge_count < last)
      step();
  endtask

  // AXI ACCESSES

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int address_delay = 0, int data_delay = 0, int response_delay = 0);
    int aw_first;
    int w_first;
    int b_first;
    aw_first = aw_count;
    w_first = w_count;
    b_first = b_count;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = response_delay == 0;
    fork
      begin
        steps(address_delay);
        axi_awvalid = 1'b1;
        while (aw_count == aw_first)
          step();
        axi_awvalid = 1'b0;
      end
      begin
        steps(data_delay);
        axi_wvalid = 1'b1;
        while (w_count == w_first)
          step();
        axi_wvalid = 1'b0;
      end
    join
    if (response_delay > 0) begin
      while (!b_waiting)
        step();
      steps(response_delay);
      axi_bready = 1'b1;
    end
    while (b_count == b_first)
      step();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int ar_first;
    int r_first;
    ar_first = ar_count;
    r_first = r_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (ar_count == ar_first)
      step();
    axi_arvalid = 1'b0;
    while (r_count == r_first)
      step();
    data = read_data;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // Counters are read once the last event is eight cycles old.
  task automatic expect_counter(logic [11:0] address, int expected, string what);
    steps(QUIET_EDGES);
    expect_read(address, 32'(expected), what);
  endtask

  // QUEUES
  // Only squashes free entries, so the tails go back to the first entry of each scenario.

  int         lq_depth = 44;
  int         lq_tail = 0;
  int         sq_tail = 0;
  logic [7:0] next_tag = 8'd0;

  function automatic logic [6:0] index_of(int position, int depth);
    return {1'((position / depth) % 2), 6'(position % depth)};
  endfunction

  task automatic dispatch_one(bit store, logic [10:0] entry, output logic [6:0] index, output logic [7:0] tag,
                              output response_t response);
    index = store ? index_of(sq_tail, SQ_DEPTH) : index_of(lq_tail, lq_depth);
    tag = next_tag;
    next_tag++;
    disp_slot_valid = 4'b0001;
    disp_slot_store = {3'b000, store};
    disp_row = entry[10:3];
    disp_slot_column = {9'd0, entry[2:0]};
    disp_slot_rob_tag = {24'd0, tag};
    disp_valid = 1'b1;
    step();
    while (!dispatched)
      step();
    disp_valid = 1'b0;
    if (store)
      sq_tail++;
    else
      lq_tail++;
    while (responses.size() == 0)
      step();
    response = responses.pop_front();
    check(response.slot_index[6:0] == index,
          $sformatf("dispatch response names %h, expected %h", response.slot_index[6:0], index));
  endtask

  task automatic issue_load(logic [6:0] index, logic [39:0] address);
    int first;
    first = results;
    ld0_lq_index = index;
    ld0_addr = address;
    ld0_mask = 8'hFF;
    ld0_valid = 1'b1;
    step();
    while (!loaded)
      step();
    ld0_valid = 1'b0;
    while (results == first)
      step();
    check(result_index == index && result_mask == 8'h00 && !result_replay,
          $sformatf("load %h returns index %h, mask %h, replay %b with no resolved store", index, result_index,
                    result_mask, result_replay));
  endtask

  task automatic resolve_store(logic [6:0] index, logic [39:0] address);
    sta_sq_index = index;
    sta_addr = address;
    sta_mask = 8'hFF;
    sta_valid = 1'b1;
    step();
    while (!resolved)
      step();
    sta_valid = 1'b0;
  endtask

  task automatic squash_to(int lq_position, int sq_position);
    ret_squash_lq_index = index_of(lq_position, lq_depth);
    ret_squash_sq_index = index_of(sq_position, SQ_DEPTH);
    ret_valid = 1'b1;
    step();
    while (!squashed)
      step();
    ret_valid = 1'b0;
    lq_tail = lq_position;
    sq_tail = sq_position;
    steps(2);
  endtask

  // PREDICTOR ENTRIES
  // Every pair takes two entries that no earlier training touched.

  typedef struct packed {
    logic [10:0] store_entry;
    logic [10:0] load_entry;
  } pair_t;

  int pairs_used = 0;

  function automatic pair_t pair_of(logic [10:0] store_entry, logic [10:0] load_entry);
    return {store_entry, load_entry};
  endfunction

  // The pair that takes set ID id in the lap of the set counter, in a row of its own from 128 on.
  function automatic pair_t lap_pair(int id);
    return pair_of({8'(128 + id), 3'd0}, {8'(128 + id), 3'd1});
  endfunction

  function automatic pair_t fresh_pair();
    pair_t pair;
    pair.store_entry = 11'(2 * pairs_used);
    pair.load_entry = 11'(2 * pairs_used + 1);
    pairs_used++;
    return pair;
  endfunction

  // FLUSHES
  // A store and a younger load in groups of their own. The load reads the cache, and the store's
  // address then finds it.

  typedef struct {
    pair_t       pair;
    int          store_position;
    int          load_position;
    logic [6:0]  store_index;
    logic [6:0]  load_index;
    logic [7:0]  load_tag;
    logic [39:0] address;
    int          transfer_edge;
  } flush_t;

  logic [39:0] next_address = 40'h10_0000_0000;

  task automatic set_up_flush(pair_t pair, bit hold, output flush_t flush);
    logic [7:0] tag;
    response_t  response;
    flush.pair = pair;
    flush.address = next_address;
    next_address += 40'h40;
    flush.store_position = sq_tail;
    dispatch_one(1'b1, pair.store_entry, flush.store_index, tag, response);
    flush.load_position = lq_tail;
    dispatch_one(1'b0, pair.load_entry, flush.load_index, flush.load_tag, response);
    check(response.wait_slots == 4'b0000, "a load that is about to be flushed was told to wait");
    issue_load(flush.load_index, flush.address);
    steps(2);
    if (hold)
      flush_ready = 1'b0;
    resolve_store(flush.store_index, flush.address);
    if (hold) begin
      while (!flush_valid)
        step();
    end
  endtask

  task automatic take_flush(inout flush_t flush);
    while (flush_edge.size() == 0)
      step();
    flush.transfer_edge = flush_edge.pop_front();
    check(flush_index.pop_front() == flush.load_index,
          $sformatf("flush names LQ entry other than %h", flush.load_index));
    check(flush_tag.pop_front() == flush.load_tag, $sformatf("flush carries a ROB tag other than %h", flush.load_tag));
  endtask

  // One flush on its own, squashed once it has transferred.
  task automatic single_flush(pair_t pair, output flush_t flush);
    set_up_flush(pair, 1'b0, flush);
    take_flush(flush);
    squash_to(flush.load_position, flush.store_position);
  endtask

  // A training is pending from the flush transfer, so disp_ready is low in the cycle after it. With
  // none, disp_ready stays high.
  task automatic training_seen(int transfer_edge, output bit trained);
    wait_edge(transfer_edge + TRAINING_EDGES);
    trained = !ready_seen[transfer_edge + 1];
    if (trained) begin
      check(ready_seen[transfer_edge + TRAINING_EDGES],
            $sformatf("disp_ready still low %0d edges after a training began", TRAINING_EDGES));
      return;
    end
    for (int offset = 1; offset <= TRAINING_EDGES; offset++)
      check(ready_seen[transfer_edge + offset],
            $sformatf("disp_ready low %0d edges after a flush that started no training", offset));
  endtask

  task automatic expect_training(int transfer_edge, bit expected, string what);
    bit    trained;
    string outcome;
    training_seen(transfer_edge, trained);
    outcome = "started a training";
    if (expected)
      outcome = "started no training";
    check(trained == expected, $sformatf("%s: the flush at edge %0d %s", what, transfer_edge, outcome));
  endtask

  // PROBES
  // A store group and then a load group. The load waits for the store exactly when both entries
  // are valid with one ID, since the squash before left the last-fetched-store table empty.

  task automatic probe_wait(logic [10:0] store_entry, logic [10:0] load_entry, string what, output bit waited);
    int         store_position;
    int         load_position;
    logic [6:0] store_index;
    logic [6:0] load_index;
    logic [7:0] tag;
    response_t  response;
    store_position = sq_tail;
    dispatch_one(1'b1, store_entry, store_index, tag, response);
    load_position = lq_tail;
    dispatch_one(1'b0, load_entry, load_index, tag, response);
    waited = response.wait_slots[0];
    if (waited)
      check(response.wait_slots == 4'b0001 && response.wait_sq_index == {21'd0, store_index},
            $sformatf("%s: load %h waits %b for %h, the store is %h", what, load_entry, response.wait_slots,
                      response.wait_sq_index[6:0], store_index));
    else
      check(response.wait_slots == 4'b0000 && response.wait_sq_index == 28'd0,
            $sformatf("%s: load %h waits %b for %h", what, load_entry, response.wait_slots,
                      response.wait_sq_index[6:0]));
    squash_to(load_position, store_position);
  endtask

  task automatic probe(logic [10:0] store_entry, logic [10:0] load_entry, bit expected, string what);
    bit    waited;
    string outcome;
    probe_wait(store_entry, load_entry, what, waited);
    outcome = "does not wait";
    if (waited)
      outcome = "waits";
    check(waited == expected, $sformatf("%s: load %h %s for store %h", what, load_entry, outcome, store_entry));
  endtask

  // A store and a load in one group, so that the same-set compare within the group decides. Both
  // entries lie in one row.
  task automatic probe_group(logic [10:0] store_entry, logic [10:0] load_entry, bit expected, string what);
    int         store_position;
    int         load_position;
    logic [6:0] store_index;
    logic [6:0] load_index;
    response_t  response;
    check(store_entry[10:3] == load_entry[10:3], $sformatf("%s: entries %h and %h in different rows", what,
                                                           store_entry, load_entry));
    store_position = sq_tail;
    load_position = lq_tail;
    store_index = index_of(sq_tail, SQ_DEPTH);
    load_index = index_of(lq_tail, lq_depth);
    disp_slot_valid = 4'b0011;
    disp_slot_store = 4'b0001;
    disp_row = store_entry[10:3];
    disp_slot_column = {6'd0, load_entry[2:0], store_entry[2:0]};
    disp_slot_rob_tag = {16'd0, next_tag + 8'd1, next_tag};
    next_tag += 8'd2;
    disp_valid = 1'b1;
    step();
    while (!dispatched)
      step();
    disp_valid = 1'b0;
    sq_tail++;
    lq_tail++;
    while (responses.size() == 0)
      step();
    response = responses.pop_front();
    check(response.slot_index[13:0] == {load_index, store_index},
          $sformatf("%s: group response names %h, expected %h", what, response.slot_index[13:0],
                    {load_index, store_index}));
    if (expected)
      check(response.wait_slots == 4'b0010 && response.wait_sq_index == {14'd0, store_index, 7'd0},
            $sformatf("%s: slots wait %b for %h, expected the load to wait for slot 0", what, response.wait_slots,
                      response.wait_sq_index[13:0]));
    else
      check(response.wait_slots == 4'b0000 && response.wait_sq_index == 28'd0,
            $sformatf("%s: slots wait %b for %h, expected no wait", what, response.wait_slots,
                      response.wait_sq_index[13:0]));
    squash_to(load_position, store_position);
  endtask

  // START
  // Both resets together, the configuration reset released first.

  task automatic start();
    logic [31:0] info;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    steps(6);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    steps(2);
    rst_n = 1'b1;
    steps(4);
    axi_read(REG_INFO, info);
    lq_depth = int'(info[7:0]);
    check(lq_depth >= 40 && lq_depth <= 64, $sformatf("INFO reads %h", info));
    expect_read(REG_CONTROL, TRAIN_ON, "CONTROL after the configuration reset");
  endtask

  // APPLICATION OF A CONTROL WRITE
  // A flush held pending is released at a swept edge around a write of bit 2. Flushes before the
  // later of AW and W take the old value, those at or after B the new one, and those in between
  // either, as long as disp_ready, TRAININGS and the table all agree.

  int rule_before = 0;
  int rule_between = 0;
  int rule_between_trained = 0;
  int rule_after = 0;

  task automatic apply_point(bit turn_off, int release_delay, int address_delay, int data_delay, int response_delay);
    flush_t      flush;
    logic [31:0] trainings_before;
    logic [31:0] trainings_after;
    int          write_edge;
    bit          old_training;
    bit          trained;
    old_training = turn_off;
    axi_write(REG_CONTROL, turn_off ? TRAIN_ON : TRAIN_OFF);
    set_up_flush(fresh_pair(), 1'b1, flush);
    steps(QUIET_EDGES);
    axi_read(REG_TRAININGS, trainings_before);

    fork
      begin
        steps(4);
        axi_write(REG_CONTROL, turn_off ? TRAIN_OFF : TRAIN_ON, 4'hF, address_delay, data_delay, response_delay);
      end
      begin
        steps(release_delay);
        flush_ready = 1'b1;
        while (flush_edge.size() == 0)
          step();
      end
    join
    take_flush(flush);
    squash_to(flush.load_position, flush.store_position);
    training_seen(flush.transfer_edge, trained);

    write_edge = aw_edge > w_edge ? aw_edge : w_edge;
    if (flush.transfer_edge < write_edge) begin
      rule_before++;
      check(trained == old_training, $sformatf("flush at %0d before the write at %0d took the new value",
                                              flush.transfer_edge, write_edge));
    end
    else if (flush.transfer_edge >= b_edge) begin
      rule_after++;
      check(trained != old_training, $sformatf("flush at %0d at or after B at %0d took the old value",
                                              flush.transfer_edge, b_edge));
    end
    else begin
      rule_between++;
      rule_between_trained += int'(trained);
    end

    steps(QUIET_EDGES);
    axi_read(REG_TRAININGS, trainings_after);
    check(trainings_after - trainings_before == 32'(trained),
          $sformatf("TRAININGS went from %0d to %0d, disp_ready shows %0d trainings", trainings_before, trainings_after,
                    trained));
    probe(flush.pair.store_entry, flush.pair.load_entry, trained, "table after a swept flush");
  endtask

  task automatic test_apply();
    int delays [3][3] = '{'{0, 0, 0}, '{0, 3, 4}, '{3, 0, 1}};   // AW, W and B, in steps
    for (int turn_off = 1; turn_off >= 0; turn_off--) begin
      for (int variant = 0; variant < 3; variant++) begin
        for (int release_delay = 0; release_delay < 21; release_delay++)
          apply_point(turn_off[0], release_delay, delays[variant][0], delays[variant][1], delays[variant][2]);
      end
    end
    $display("apply: flushes before the write %0d, in between %0d (%0d trained), at or after B %0d", rule_before,
             rule_between, rule_between_trained, rule_after);
    check(rule_before > 0 && rule_between > 0 && rule_after > 0, "the sweep missed one side of the rule");
  endtask

  // TRAINING STOPPED AND RESUMED

  int trainings = 0;
  int new_sets = 0;                        // trainings that took an ID from the set counter
  int violations = 0;
  int chain_trained = 0;

  task automatic train_pair(pair_t pair, bit expected, bit new_set, string what);
    flush_t flush;
    single_flush(pair, flush);
    expect_training(flush.transfer_edge, expected, what);
    violations++;
    trainings += int'(expected);
    new_sets += int'(expected && new_set);
  endtask

  // Two flushes on consecutive edges: the younger load's store resolves first, and the older
  // load's match then replaces the sent flush at its S3.
  task automatic double_flush(pair_t older, pair_t younger, bit expected);
    flush_t first;
    flush_t second;
    logic [7:0] tag;
    response_t response;
    int store_edge;
    first.pair = older;
    second.pair = younger;
    first.address = next_address;
    second.address = next_address + 40'h40;
    next_address += 40'h80;
    first.store_position = sq_tail;
    dispatch_one(1'b1, older.store_entry, first.store_index, tag, response);
    second.store_position = sq_tail;
    dispatch_one(1'b1, younger.store_entry, second.store_index, tag, response);
    first.load_position = lq_tail;
    dispatch_one(1'b0, older.load_entry, first.load_index, first.load_tag, response);
    second.load_position = lq_tail;
    dispatch_one(1'b0, younger.load_entry, second.load_index, second.load_tag, response);
    issue_load(first.load_index, first.address);
    issue_load(second.load_index, second.address);
    steps(2);

    sta_mask = 8'hFF;
    sta_sq_index = second.store_index;
    sta_addr = second.address;
    sta_valid = 1'b1;
    step();
    check(resolved, "store address not taken");
    store_edge = resolve_edge;
    sta_sq_index = first.store_index;
    sta_addr = first.address;
    step();
    check(resolved && resolve_edge == store_edge + 1, "store addresses not taken on consecutive edges");
    sta_valid = 1'b0;

    take_flush(second);
    take_flush(first);
    squash_to(first.load_position, first.store_position);
    check(second.transfer_edge == store_edge + 4, $sformatf("younger load flushed at %0d, S4 is %0d",
                                                            second.transfer_edge, store_edge + 4));
    if (expected) begin
      check(!flush_seen[store_edge + 5], "flush_valid high while a training waits");
      check(first.transfer_edge > store_edge + 5, "older load flushed while a training waits");
    end
    else begin
      check(first.transfer_edge == store_edge + 5, $sformatf("older load flushed at %0d, S4 is %0d",
                                                             first.transfer_edge, store_edge + 5));
    end
    expect_training(second.transfer_edge, expected, "first of two flushes");
    expect_training(first.transfer_edge, expected, "second of two flushes");
    if (!expected) begin
      for (int edge_number = store_edge; edge_number <= store_edge + 8; edge_number++)
        check(ready_seen[edge_number], "disp_ready low around two flushes that started no training");
    end
    violations += 2;
    trainings += expected ? 2 : 0;
    new_sets += expected ? 2 : 0;
  endtask

  // Three flushes in a row, youngest load first, while a write sets bit 2. The sweep puts the
  // later flushes before, between and after the write, so that a training can be pending when the
  // bit lands. A flush that started no training must not hold back the next one.
  task automatic chain_flush(int write_delay);
    flush_t      chain [3];
    flush_t      flush;
    int          store_edge [3];
    bit          trained [3];
    bit          waited;
    logic [6:0]  index;
    logic [7:0]  tag;
    response_t   response;
    logic [31:0] trainings_before;
    logic [31:0] trainings_after;
    int          write_edge;
    int          due;

    axi_write(REG_CONTROL, TRAIN_ON);
    for (int link = 0; link < 3; link++) begin
      chain[link].pair = fresh_pair();
      chain[link].address = next_address;
      next_address += 40'h40;
    end
    for (int link = 0; link < 3; link++) begin
      chain[link].store_position = sq_tail;
      dispatch_one(1'b1, chain[link].pair.store_entry, index, tag, response);
      chain[link].store_index = index;
    end
    for (int link = 0; link < 3; link++) begin
      chain[link].load_position = lq_tail;
      dispatch_one(1'b0, chain[link].pair.load_entry, index, tag, response);
      chain[link].load_index = index;
      chain[link].load_tag = tag;
    end
    for (int link = 0; link < 3; link++)
      issue_load(chain[link].load_index, chain[link].address);
    steps(QUIET_EDGES);
    axi_read(REG_TRAININGS, trainings_before);

    fork
      begin
        for (int link = 2; link >= 0; link--) begin
          sta_sq_index = chain[link].store_index;
          sta_addr = chain[link].address;
          sta_mask = 8'hFF;
          sta_valid = 1'b1;
          step();
          check(resolved, "store address not taken");
          store_edge[link] = resolve_edge;
          sta_valid = 1'b0;
          if (link == 1)
            steps(2);
        end
      end
      begin
        steps(write_delay);
        axi_write(REG_CONTROL, TRAIN_OFF);
      end
    join
    for (int link = 2; link >= 0; link--) begin
      flush = chain[link];
      take_flush(flush);
      chain[link] = flush;
    end
    squash_to(chain[0].load_position, chain[0].store_position);
    wait_edge(chain[0].transfer_edge + 2 * TRAINING_EDGES);
    steps(QUIET_EDGES);
    axi_read(REG_TRAININGS, trainings_after);
    for (int link = 0; link < 3; link++) begin
      probe_wait(chain[link].pair.store_entry, chain[link].pair.load_entry, "flush chain", waited);
      trained[link] = waited;
    end

    write_edge = aw_edge > w_edge ? aw_edge : w_edge;
    for (int link = 0; link < 3; link++) begin
      if (chain[link].transfer_edge < write_edge)
        check(trained[link], $sformatf("flush at %0d before the write at %0d started no training",
                                       chain[link].transfer_edge, write_edge));
      if (chain[link].transfer_edge >= b_edge)
        check(!trained[link], $sformatf("flush at %0d at or after B at %0d started a training",
                                        chain[link].transfer_edge, b_edge));
    end
    check(trainings_after - trainings_before == 32'(int'(trained[0]) + int'(trained[1]) + int'(trained[2])),
          $sformatf("TRAININGS went from %0d to %0d, the table shows %b", trainings_before, trainings_after,
                    {trained[2], trained[1], trained[0]}));
    for (int link = 2; link > 0; link--) begin
      due = store_edge[link - 1] + 4;
      if (due < chain[link].transfer_edge + 1)
        due = chain[link].transfer_edge + 1;
      if (trained[link])
        check(!flush_seen[chain[link].transfer_edge + 1], "flush_valid high while a training waits");
      else
        check(chain[link - 1].transfer_edge == due,
              $sformatf("flush at %0d after one that started no training, due at %0d", chain[link - 1].transfer_edge,
                        due));
    end
    violations += 3;
    trainings += int'(trained[0]) + int'(trained[1]) + int'(trained[2]);
    new_sets += int'(trained[0]) + int'(trained[1]) + int'(trained[2]);
    chain_trained += int'(trained[0]) + int'(trained[1]) + int'(trained[2]);
  endtask

  task automatic test_training();
    pair_t first;
    pair_t second;
    pair_t fresh;
    pair_t extra;
    pair_t later;
    pair_t last;
    pair_t mixed;
    int    lap_start;
    int    set_id;
    logic [10:0] copy;

    // training on, two sets
    first = fresh_pair();
    second = fresh_pair();
    train_pair(first, 1'b1, 1'b1, "training on");
    train_pair(second, 1'b1, 1'b1, "training on");
    probe(first.store_entry, first.load_entry, 1'b1, "trained pair");
    probe(second.store_entry, first.load_entry, 1'b0, "two sets");
    expect_counter(REG_TRAININGS, trainings, "TRAININGS with training on");

    // training off: new set, merge of two sets, one valid entry
    axi_write(REG_CONTROL, TRAIN_OFF);
    expect_read(REG_CONTROL, TRAIN_OFF, "CONTROL");
    fresh = fresh_pair();
    train_pair(fresh, 1'b0, 1'b0, "training off, new set");
    train_pair(pair_of(second.store_entry, first.load_entry), 1'b0, 1'b0,
               "training off, two valid entries");
    mixed = fresh_pair();
    train_pair(pair_of(first.store_entry, mixed.load_entry), 1'b0, 1'b0,
               "training off, one valid entry");
    expect_counter(REG_TRAININGS, trainings, "TRAININGS with training off");
    expect_read(REG_VIOLATIONS, 32'(violations), "VIOLATIONS with training off");
    probe(fresh.store_entry, fresh.load_entry, 1'b0, "untrained pair");
    probe(second.store_entry, first.load_entry, 1'b0, "sets kept apart");
    probe(second.store_entry, second.load_entry, 1'b1, "set kept");
    probe(first.store_entry, first.load_entry, 1'b1, "set kept");
    probe(first.store_entry, mixed.load_entry, 1'b0, "entry kept invalid");

    // no training wait for disp_ready or flush_valid
    double_flush(fresh_pair(), fresh_pair(), 1'b0);
    expect_counter(REG_TRAININGS, trainings, "TRAININGS after two flushes with training off");
    expect_read(REG_VIOLATIONS, 32'(violations), "VIOLATIONS after two flushes with training off");

    // training on again, with its waits
    axi_write(REG_CONTROL, TRAIN_ON);
    extra = fresh_pair();
    later = fresh_pair();
    double_flush(extra, later, 1'b1);
    probe(extra.store_entry, extra.load_entry, 1'b1, "trained again");
    probe(later.store_entry, later.load_entry, 1'b1, "trained again");

    // trainings pending or running when the bit is set still complete
    for (int write_delay = 0; write_delay < 12; write_delay++)
      chain_flush(write_delay);
    expect_counter(REG_TRAININGS, trainings, "TRAININGS after the flush chains");
    axi_write(REG_CONTROL, TRAIN_ON);

    // the merges that were skipped
    train_pair(pair_of(second.store_entry, first.load_entry), 1'b1, 1'b0,
               "two valid entries");
    probe(second.store_entry, first.load_entry, 1'b1, "sets merged");
    train_pair(pair_of(first.store_entry, mixed.load_entry), 1'b1, 1'b0, "one valid entry");
    probe(first.store_entry, mixed.load_entry, 1'b1, "entry joined");

    // predictor_enable keeps its meaning
    axi_write(REG_CONTROL, 32'h5);
    fresh = fresh_pair();
    train_pair(fresh, 1'b0, 1'b0, "predictor off, training off");
    axi_write(REG_CONTROL, 32'h1);
    extra = fresh_pair();
    train_pair(extra, 1'b1, 1'b1, "predictor off, training on");
    probe(extra.store_entry, extra.load_entry, 1'b0, "predictor off");
    axi_write(REG_CONTROL, TRAIN_ON);
    probe(extra.store_entry, extra.load_entry, 1'b1, "predictor on");
    probe(fresh.store_entry, fresh.load_entry, 1'b0, "predictor on");

    // The set counter wraps at 128. A new set after a whole lap gets the ID of the first pair,
    // which it would miss if a flush without training had moved the counter.
    lap_start = new_sets % 128;
    check(lap_start <= 38, $sformatf("the lap starts at set %0d, past the sets that the compare needs", lap_start));
    while (new_sets % 128 != 0)
      train_pair(lap_pair(new_sets % 128), 1'b1, 1'b1, "set counter lap");
    last = fresh_pair();
    train_pair(last, 1'b1, 1'b1, "set counter lap");
    probe(first.store_entry, last.load_entry, 1'b1, "set counter after a lap");
    probe(first.store_entry, fresh.load_entry, 1'b0, "untrained pair after a lap");

    // Same-set compare on each ID bit. A fresh entry beside set 96 + b takes, through a training with
    // one valid entry, the ID that differs from it in bit b.
    for (int id_bit = 0; id_bit < 7; id_bit++) begin
      set_id = 96 + id_bit;
      copy = {8'(128 + set_id), 3'd2};
      train_pair(pair_of(lap_pair(set_id ^ (1 << id_bit)).store_entry, copy), 1'b1, 1'b0, "ID copied");
      probe_group(lap_pair(set_id).store_entry, copy, 1'b0, $sformatf("sets differing in bit %0d", id_bit));
      probe_group(lap_pair(set_id).store_entry, lap_pair(set_id).load_entry, 1'b1, "one set in one group");
    end
    expect_counter(REG_TRAININGS, trainings, "TRAININGS");
    expect_read(REG_VIOLATIONS, 32'(violations), "VIOLATIONS");
    $display("training: %0d flushes, %0d trainings, %0d new sets", violations, trainings, new_sets);
    $display("training: %0d of 36 flushes in chains trained", chain_trained);
  endtask

  // RESETS

  task automatic test_reset();
    flush_t      flush;
    logic [31:0] value;
    int          release_edge;
    int          split_edge;
    int          early = 0;
    int          late = 0;

    // read back
    axi_write(REG_CONTROL, 32'h4);
    expect_read(REG_CONTROL, 32'h4, "CONTROL");
    axi_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_read(REG_CONTROL, TRAIN_OFF, "CONTROL");
    axi_write(REG_CONTROL, 32'h0000_0003, 4'hE);
    expect_read(REG_CONTROL, TRAIN_OFF, "CONTROL after a write without strobe 0");
    axi_write(REG_CONTROL, 32'hFFFF_FFFB);
    expect_read(REG_CONTROL, TRAIN_ON, "CONTROL");
    axi_write(REG_CONTROL, TRAIN_OFF);

    // A core reset with a flush pending keeps the bit. Dispatch transfers at X+1.
    set_up_flush(fresh_pair(), 1'b1, flush);
    rst_n = 1'b0;
    steps(6);
    expect_read(REG_CONTROL, TRAIN_OFF, "CONTROL in a core reset");
    expect_read(REG_VIOLATIONS, 32'h0, "VIOLATIONS in a core reset");
    check(!flush_valid, "flush_valid high in a core reset");
    flush_edge.delete();
    flush_index.delete();
    flush_tag.delete();
    responses.delete();
    lq_tail = 0;
    sq_tail = 0;
    flush_ready = 1'b1;
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    first_dispatch_edge = 0;
    set_up_flush(fresh_pair(), 1'b0, flush);
    check(first_dispatch_edge == release_edge + 1,
          $sformatf("dispatch at %0d after a core reset released at %0d", first_dispatch_edge, release_edge));
    take_flush(flush);
    squash_to(flush.load_position, flush.store_position);
    expect_training(flush.transfer_edge, 1'b0, "after a core reset");
    expect_read(REG_CONTROL, TRAIN_OFF, "CONTROL after a core reset");
    expect_counter(REG_TRAININGS, 0, "TRAININGS after a core reset");
    expect_read(REG_VIOLATIONS, 32'h1, "VIOLATIONS after a core reset");
    probe(flush.pair.store_entry, flush.pair.load_entry, 1'b0, "after a core reset");

    // A configuration reset in mid-traffic, with a flush released at a swept edge around it.
    // Bit 2 is 0 at K+1 and applies to flushes from K+2 on. An AXI read transfers at Y+1.
    for (int release_delay = 0; release_delay < 8; release_delay++) begin
      axi_write(REG_CONTROL, TRAIN_OFF);
      set_up_flush(fresh_pair(), 1'b1, flush);
      cfg_rst_n = 1'b0;
      steps(release_delay);
      flush_ready = 1'b1;
      take_flush(flush);
      squash_to(flush.load_position, flush.store_position);
      split_edge = cfg_reset_edge + 4;
      if (flush.transfer_edge < split_edge)
        early++;
      else
        late++;
      expect_training(flush.transfer_edge, flush.transfer_edge >= split_edge,
                      $sformatf("configuration reset at %0d", cfg_reset_edge));
      wait_edge(cfg_reset_edge + 12);
      check(!axi_awready && !axi_wready && !axi_arready, "AXI ready in a configuration reset");
      @(negedge cfg_clk);
      #(period_ns / 8.0);
      cfg_rst_n = 1'b1;
      axi_read(REG_CONTROL, value);
      check(ar_edge == cfg_release_edge + 2, $sformatf("AXI read at %0d, Y is %0d", ar_edge, cfg_release_edge));
      check(value == TRAIN_ON, $sformatf("CONTROL reads %h after a configuration reset", value));
      probe(flush.pair.store_entry, flush.pair.load_entry, flush.transfer_edge >= split_edge,
            "configuration reset");
    end
    $display("reset: flushes around a configuration reset, %0d before K+2 and %0d from K+2 on", early, late);
    check(early > 0 && late > 0, "the sweep missed one side of K+2");
  endtask

  // RUN

  string test = "";

  initial begin
    void'($value$plusargs("test=%s", test));
    #1;
    start();
    case (test)
      "apply": test_apply();
      "training": test_training();
      "reset": test_reset();
      default: check(1'b0, {"unknown test ", test});
    endcase
    finish_run("");
  end

  task automatic finish_run(string reason);
    if (finishing)
      return;
    finishing = 1;
    check(reason == "", reason);
    $display("edges %0d, flushes %0d, AXI writes %0d, reads %0d", edge_count, flush_count, b_count, r_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
