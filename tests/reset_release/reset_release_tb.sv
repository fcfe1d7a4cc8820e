`timescale 1ns/1ps

module reset_release_tb;

  localparam int SQ_DEPTH = 48;
  localparam int EDGE_LIMIT = 4000;
  localparam int ERROR_LIMIT = 40;
  localparam int WAIT_LIMIT = 40;          // steps allowed for one handshake
  localparam int TRANSFER_LIMIT = 64;      // transfers kept per port

  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;

  localparam logic [31:0] CONTROL_RESET = 32'h3;     // forward_enable, predictor_enable
  localparam logic [31:0] CONTROL_BEFORE = 32'h4;    // train_disable alone
  localparam logic [31:0] CONTROL_AFTER = 32'h6;

  localparam logic [39:0] ADDRESS_A = 40'h20_0000_0040;
  localparam logic [39:0] ADDRESS_B = 40'h20_0000_0080;
  localparam logic [39:0] ADDRESS_C = 40'h20_0000_00C0;
  localparam logic [39:0] ADDRESS_D = 40'h20_0000_0100;
  localparam logic [39:0] ADDRESS_E = 40'h20_0000_0140;
  localparam logic [63:0] OLD_DATA = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] NEW_DATA = 64'hFEDC_BA98_7654_3210;

  // PORT NUMBERS

  localparam int LD0 = 0;
  localparam int LD1 = 1;
  localparam int STA = 2;
  localparam int STD = 3;
  localparam int DISP = 4;
  localparam int RET = 5;
  localparam int INPUTS = 6;

  localparam int FWD0 = 0;
  localparam int FWD1 = 1;
  localparam int RESP = 2;
  localparam int FLUSH = 3;
  localparam int DRAIN = 4;
  localparam int OUTPUTS = 5;

  localparam int AXI_AW = 0;
  localparam int AXI_W = 1;
  localparam int AXI_B = 2;
  localparam int AXI_AR = 3;
  localparam int AXI_R = 4;
  localparam int CHANNELS = 5;

  string input_name [INPUTS] = '{"ld0", "ld1", "sta", "std", "disp", "ret"};
  string output_name [OUTPUTS] = '{"fwd0", "fwd1", "disp_resp", "flush", "drain"};
  string channel_name [CHANNELS] = '{"AW", "W", "B", "AR", "R"};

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
  logic        ld1_valid = 1'b0;
  logic [6:0]  ld1_lq_index = '0;
  logic [39:0] ld1_addr = '0;
  logic [7:0]  ld1_mask = '0;
  logic        fwd0_ready = 1'b1;
  logic        fwd1_ready = 1'b1;
  logic        sta_valid = 1'b0;
  logic [6:0]  sta_sq_index = '0;
  logic [39:0] sta_addr = '0;
  logic [7:0]  sta_mask = '0;
  logic        std_valid = 1'b0;
  logic [6:0]  std_sq_index = '0;
  logic [63:0] std_data = '0;
  logic [7:0]  std_mask = '0;
  logic        disp_valid = 1'b0;
  logic [3:0]  disp_slot_valid = '0;
  logic [3:0]  disp_slot_store = '0;
  logic [7:0]  disp_row = '0;
  logic [11:0] disp_slot_column = '0;
  logic [31:0] disp_slot_rob_tag = '0;
  logic        disp_resp_ready = 1'b1;
  logic        ret_valid = 1'b0;
  logic [1:0]  ret_loads = '0;
  logic [1:0]  ret_stores = '0;
  logic        ret_squash = 1'b0;
  logic [6:0]  ret_squash_lq_index = '0;
  logic [6:0]  ret_squash_sq_index = '0;
  logic        flush_ready = 1'b1;
  logic        drain_ready = 1'b1;

  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_rready = 1'b1;

  // OUTPUTS

  logic        ld0_ready;
  logic        ld1_ready;
  logic        fwd0_valid;
  logic [6:0]  fwd0_lq_index;
  logic [63:0] fwd0_data;
  logic [7:0]  fwd0_mask;
  logic        fwd0_replay;
  logic        fwd1_valid;
  logic [6:0]  fwd1_lq_index;
  logic [63:0] fwd1_data;
  logic [7:0]  fwd1_mask;
  logic        fwd1_replay;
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
  logic [36:0] drain_addr;
  logic [63:0] drain_data;
  logic [7:0]  drain_mask;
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
    .ld1_valid                (ld1_valid),
    .ld1_ready                (ld1_ready),
    .ld1_lq_index             (ld1_lq_index),
    .ld1_addr                 (ld1_addr),
    .ld1_mask                 (ld1_mask),
    .fwd0_valid               (fwd0_valid),
    .fwd0_ready               (fwd0_ready),
    .fwd0_lq_index            (fwd0_lq_index),
    .fwd0_data                (fwd0_data),
    .fwd0_mask                (fwd0_mask),
    .fwd0_replay              (fwd0_replay),
    .fwd1_valid               (fwd1_valid),
    .fwd1_ready               (fwd1_ready),
    .fwd1_lq_index            (fwd1_lq_index),
    .fwd1_data                (fwd1_data),
    .fwd1_mask                (fwd1_mask),
    .fwd1_replay              (fwd1_replay),
    .sta_valid                (sta_valid),
    .sta_ready                (sta_ready),
    .sta_sq_index             (sta_sq_index),
    .sta_addr                 (sta_addr),
    .sta_mask                 (sta_mask),
    .std_valid                (std_valid),
    .std_ready                (std_ready),
    .std_sq_index             (std_sq_index),
    .std_data                 (std_data),
    .std_mask                 (std_mask),
    .disp_valid               (disp_valid),
    .disp_ready               (disp_ready),
    .disp_slot_valid          (disp_slot_valid),
    .disp_slot_store          (disp_slot_store),
    .disp_row                 (disp_row),
    .disp_slot_column         (disp_slot_column),
    .disp_slot_rob_tag        (disp_slot_rob_tag),
    .disp_resp_valid          (disp_resp_valid),
    .disp_resp_ready          (disp_resp_ready),
    .disp_resp_slot_index     (disp_resp_slot_index),
    .disp_resp_wait           (disp_resp_wait),
    .disp_resp_wait_sq_index  (disp_resp_wait_sq_index),
    .ret_valid                (ret_valid),
    .ret_ready                (ret_ready),
    .ret_loads                (ret_loads),
    .ret_stores               (ret_stores),
    .ret_squash               (ret_squash),
    .ret_squash_lq_index      (ret_squash_lq_index),
    .ret_squash_sq_index      (ret_squash_sq_index),
    .ret_load_limit           (ret_load_limit),
    .flush_valid              (flush_valid),
    .flush_ready              (flush_ready),
    .flush_rob_tag            (flush_rob_tag),
    .flush_lq_index           (flush_lq_index),
    .drain_valid              (drain_valid),
    .drain_ready              (drain_ready),
    .drain_addr               (drain_addr),
    .drain_data               (drain_data),
    .drain_mask               (drain_mask),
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
    .axi_rready               (axi_rready),
    .axi_rdata                (axi_rdata),
    .axi_rresp                (axi_rresp)
  );

  // REPORTING

  int errors = 0;
  bit finishing = 0;
  int edge_count = 0;

  function automatic void check_at(int edge_number, bit condition, string message);
    if (condition)
      return;
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edge_number, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_at(edge_count, condition, message);
  endfunction

  // CORE PORT MONITOR
  // Everything is sampled at each rising edge before the block's registers move, so entry e holds
  // the outputs in the cycle that ends at edge e. Result contents are kept as one vector per port.

  logic [INPUTS-1:0]  ready_seen [EDGE_LIMIT + 1];
  logic [INPUTS-1:0]  taken_seen [EDGE_LIMIT + 1];
  logic [OUTPUTS-1:0] valid_seen [EDGE_LIMIT + 1];
  logic [111:0]       content_seen [OUTPUTS][EDGE_LIMIT + 1];
  int                 in_count [INPUTS];
  int                 in_edge [INPUTS];
  int                 out_count [OUTPUTS];
  int                 out_taken [OUTPUTS];           // transfers the bench has looked at
  int                 out_edge [OUTPUTS][TRANSFER_LIMIT];
  bit                 core_reset_held = 0;
  int                 reset_edge = 0;                // R
  int                 release_edge = 0;              // X

  always @(posedge clk) begin
    logic [OUTPUTS-1:0] sent;
    edge_count++;
    ready_seen[edge_count] = {ret_ready, disp_ready, std_ready, sta_ready, ld1_ready, ld0_ready};
    taken_seen[edge_count] = {ret_valid, disp_valid, std_valid, sta_valid, ld1_valid, ld0_valid}
                             & ready_seen[edge_count];
    valid_seen[edge_count] = {drain_valid, flush_valid, disp_resp_valid, fwd1_valid, fwd0_valid};
    sent = valid_seen[edge_count] & {drain_ready, flush_ready, disp_resp_ready, fwd1_ready, fwd0_ready};
    content_seen[FWD0][edge_count] = 112'({fwd0_lq_index, fwd0_mask, fwd0_data, fwd0_replay});
    content_seen[FWD1][edge_count] = 112'({fwd1_lq_index, fwd1_mask, fwd1_data, fwd1_replay});
    content_seen[RESP][edge_count] = 112'({disp_resp_slot_index, disp_resp_wait, disp_resp_wait_sq_index});
    content_seen[FLUSH][edge_count] = 112'({flush_lq_index, flush_rob_tag});
    content_seen[DRAIN][edge_count] = 112'({drain_addr, drain_data, drain_mask});
    for (int port = 0; port < INPUTS; port++) begin
      if (taken_seen[edge_count][port]) begin
        in_count[port]++;
        in_edge[port] = edge_count;
      end
    end
    for (int port = 0; port < OUTPUTS; port++) begin
      if (sent[port]) begin
        if (out_count[port] < TRANSFER_LIMIT)
          out_edge[port][out_count[port]] = edge_count;
        out_count[port]++;
      end
    end
    if (!rst_n && !core_reset_held) begin
      core_reset_held = 1;
      reset_edge = edge_count;
    end
    if (rst_n && core_reset_held) begin
      core_reset_held = 0;
      release_edge = edge_count;
    end
    if (edge_count >= EDGE_LIMIT)
      finish_run("watchdog: the run did not end");
  end

  function automatic string describe(int port, logic [111:0] value);
    case (port)
      FWD0, FWD1:
        return $sformatf("lq index %h, mask %h, data %h, replay %b", value[79:73], value[72:65], value[64:1],
                         value[0]);
      RESP:
        return $sformatf("slot indexes %h, waits %b, wait indexes %h", value[59:32], value[31:28], value[27:0]);
      FLUSH:
        return $sformatf("lq index %h, rob tag %h", value[14:8], value[7:0]);
      default:
        return $sformatf("address %h, data %h, mask %h", value[108:72], value[71:8], value[7:0]);
    endcase
  endfunction

  // AXI MONITOR
  // Counted in cfg_clk edges. cfg_clk_edge maps each one to the clk edge that it falls on.

  logic [CHANNELS-1:0] axi_valid_seen [EDGE_LIMIT + 1];
  logic [CHANNELS-1:0] axi_ready_seen [EDGE_LIMIT + 1];
  logic [CHANNELS-1:0] axi_taken_seen [EDGE_LIMIT + 1];
  logic [31:0]         rdata_seen [EDGE_LIMIT + 1];
  int                  cfg_clk_edge [EDGE_LIMIT + 1];
  int                  cfg_edge_count = 0;
  int                  axi_count [CHANNELS];
  int                  axi_edge [CHANNELS];
  bit                  cfg_reset_held = 0;
  int                  cfg_reset_edge = 0;           // K
  int                  cfg_release_edge = 0;         // Y

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    cfg_clk_edge[cfg_edge_count] = edge_count;
    axi_valid_seen[cfg_edge_count] = {axi_rvalid, axi_arvalid, axi_bvalid, axi_wvalid, axi_awvalid};
    axi_ready_seen[cfg_edge_count] = {axi_rready, axi_arready, axi_bready, axi_wready, axi_awready};
    axi_taken_seen[cfg_edge_count] = axi_valid_seen[cfg_edge_count] & axi_ready_seen[cfg_edge_count];
    rdata_seen[cfg_edge_count] = axi_rdata;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (axi_taken_seen[cfg_edge_count][channel]) begin
        axi_count[channel]++;
        axi_edge[channel] = cfg_edge_count;
      end
    end
    if (axi_bvalid && axi_bready)
      check(axi_bresp == 2'b00, "write response is not OKAY");
    if (axi_rvalid && axi_rready)
      check(axi_rresp == 2'b00, "read response is not OKAY");
    if (!cfg_rst_n && !cfg_reset_held) begin
      cfg_reset_held = 1;
      cfg_reset_edge = cfg_edge_count;
    end
    if (cfg_rst_n && cfg_reset_held) begin
      cfg_reset_held = 0;
      cfg_release_edge = cfg_edge_count;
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

  // The control point in the cycle after the next cfg_clk edge.
  task automatic cfg_step();
    @(posedge cfg_clk);
    step();
  endtask

  task automatic cfg_steps(int count);
    repeat (count) cfg_step();
  endtask

  // CORE HANDSHAKES

  function automatic void set_valid(int port, logic value);
    case (port)
      LD0: ld0_valid = value;
      LD1: ld1_valid = value;
      STA: sta_valid = value;
      STD: std_valid = value;
      DISP: disp_valid = value;
      default: ret_valid = value;
    endcase
  endfunction

  // Offers every port in the set at once and drops each valid as its transfer happens.
  task automatic offer(logic [INPUTS-1:0] ports, string what);
    int first [INPUTS];
    logic [INPUTS-1:0] waiting;
    waiting = ports;
    for (int port = 0; port < INPUTS; port++) begin
      first[port] = in_count[port];
      if (waiting[port])
        set_valid(port, 1'b1);
    end
    for (int count = 0; waiting != '0; count++) begin
      if (count == WAIT_LIMIT) begin
        for (int port = 0; port < INPUTS; port++) begin
          if (waiting[port]) begin
            check(1'b0, $sformatf("%s: %s_ready stayed low for %0d cycles", what, input_name[port], WAIT_LIMIT));
            set_valid(port, 1'b0);
          end
        end
        return;
      end
      step();
      for (int port = 0; port < INPUTS; port++) begin
        if (waiting[port] && in_count[port] != first[port]) begin
          waiting[port] = 1'b0;
          set_valid(port, 1'b0);
        end
      end
    end
  endtask

  // Waits for the next transfer on an output that the bench has not looked at yet.
  task automatic take_output(int port, string what, output int transfer_edge);
    transfer_edge = 0;
    for (int count = 0; out_count[port] <= out_taken[port]; count++) begin
      if (count == WAIT_LIMIT) begin
        check(1'b0, $sformatf("%s: no %s transfer within %0d cycles", what, output_name[port], WAIT_LIMIT));
        return;
      end
      step();
    end
    transfer_edge = out_edge[port][out_taken[port]];
    out_taken[port]++;
  endtask

  task automatic expect_output(int port, logic [111:0] value, logic [111:0] care, string what,
                               output int transfer_edge);
    logic [111:0] seen;
    take_output(port, what, transfer_edge);
    if (transfer_edge == 0)
      return;
    seen = content_seen[port][transfer_edge];
    check_at(transfer_edge, ((seen ^ value) & care) == '0,
             $sformatf("%s: %s carries %s, expected %s", what, output_name[port], describe(port, seen),
                       describe(port, value)));
  endtask

  task automatic wait_valid(int port, string what);
    for (int count = 0; count < WAIT_LIMIT; count++) begin
      if (valid_now(port))
        return;
      step();
    end
    check(1'b0, $sformatf("%s: %s_valid did not rise within %0d cycles", what, output_name[port], WAIT_LIMIT));
  endtask

  function automatic bit valid_now(int port);
    case (port)
      FWD0: return fwd0_valid;
      FWD1: return fwd1_valid;
      RESP: return disp_resp_valid;
      FLUSH: return flush_valid;
      default: return drain_valid;
    endcase
  endfunction

  // QUEUES

  int         lq_depth = 44;
  int         lq_tail = 0;
  int         sq_tail = 0;
  logic [7:0] next_tag = 8'd0;

  function automatic logic [6:0] index_of(int position, int depth);
    return {1'((position / depth) % 2), 6'(position % depth)};
  endfunction

  function automatic logic [6:0] lq_index(int position);
    return index_of(position, lq_depth);
  endfunction

  // DISPATCH

  typedef struct {
    logic [3:0]  slot_valid;
    logic [3:0]  slot_store;
    logic [7:0]  row;
    logic [11:0] columns;
    logic [31:0] tags;
    logic [27:0] slot_index;               // expected, valid slots only
    logic [27:0] slot_care;
    int          transfer_edge;
  } group_t;

  function automatic group_t plan_group(logic [3:0] slot_valid, logic [3:0] slot_store, logic [7:0] row,
                                        logic [11:0] columns);
    group_t group;
    group.slot_valid = slot_valid;
    group.slot_store = slot_store & slot_valid;
    group.row = row;
    group.columns = columns;
    group.slot_index = '0;
    group.slot_care = '0;
    group.transfer_edge = 0;
    for (int slot = 0; slot < 4; slot++) begin
      group.tags[8*slot +: 8] = next_tag;
      next_tag++;
      if (!slot_valid[slot])
        continue;
      group.slot_care[7*slot +: 7] = 7'h7F;
      if (slot_store[slot]) begin
        group.slot_index[7*slot +: 7] = index_of(sq_tail, SQ_DEPTH);
        sq_tail++;
      end
      else begin
        group.slot_index[7*slot +: 7] = lq_index(lq_tail);
        lq_tail++;
      end
    end
    return group;
  endfunction

  function automatic void drive_group(group_t group);
    disp_slot_valid = group.slot_valid;
    disp_slot_store = group.slot_store;
    disp_row = group.row;
    disp_slot_column = group.columns;
    disp_slot_rob_tag = group.tags;
  endfunction

  task automatic dispatch(inout group_t group, input string what);
    drive_group(group);
    offer(1 << DISP, what);
    group.transfer_edge = in_edge[DISP];
  endtask

  // No load waits here. Every predictor entry looked up is untouched or cleared by the core reset.
  function automatic logic [111:0] response_value(group_t group);
    return 112'({group.slot_index, 4'b0000, 28'd0});
  endfunction

  function automatic logic [111:0] response_care(group_t group);
    return 112'({group.slot_care, 4'hF, {28{1'b1}}});
  endfunction

  task automatic expect_response(group_t group, string what);
    int transfer_edge;
    expect_output(RESP, response_value(group), response_care(group), what, transfer_edge);
  endtask

  // LOADS, STORES AND RETIRE

  function automatic void drive_load(int pipe, logic [6:0] index, logic [39:0] address, logic [7:0] mask);
    if (pipe == 0) begin
      ld0_lq_index = index;
      ld0_addr = address;
      ld0_mask = mask;
    end
    else begin
      ld1_lq_index = index;
      ld1_addr = address;
      ld1_mask = mask;
    end
  endfunction

  task automatic load(int pipe, logic [6:0] index, logic [39:0] address, string what);
    drive_load(pipe, index, address, 8'hFF);
    offer(1 << (LD0 + pipe), what);
  endtask

  function automatic void drive_store(logic [6:0] index, logic [39:0] address, logic [63:0] data,
                                      logic [7:0] mask);
    sta_sq_index = index;
    sta_addr = address;
    sta_mask = mask;
    std_sq_index = index;
    std_data = data;
    std_mask = mask;
  endfunction

  function automatic void drive_retire(logic [1:0] stores, bit squash, logic [6:0] squash_lq_index,
                                       logic [6:0] squash_sq_index);
    ret_loads = 2'd0;
    ret_stores = stores;
    ret_squash = squash;
    ret_squash_lq_index = squash_lq_index;
    ret_squash_sq_index = squash_sq_index;
  endfunction

  function automatic logic [111:0] forward_value(logic [6:0] index, logic [7:0] mask, logic [63:0] data,
                                                 bit replay);
    return 112'({index, mask, data, replay});
  endfunction

  localparam logic [111:0] FORWARD_ALL = 112'({80{1'b1}});
  localparam logic [111:0] FORWARD_INDEX = 112'({7'h7F, 73'd0});
  localparam logic [111:0] DRAIN_ALL = 112'({109{1'b1}});

  // AXI ACCESSES

  task automatic axi_offer(logic [CHANNELS-1:0] channels, string what);
    int first [CHANNELS];
    logic [CHANNELS-1:0] waiting;
    waiting = channels;
    for (int channel = 0; channel < CHANNELS; channel++)
      first[channel] = axi_count[channel];
    axi_awvalid = waiting[AXI_AW];
    axi_wvalid = waiting[AXI_W];
    axi_arvalid = waiting[AXI_AR];
    for (int count = 0; waiting != '0; count++) begin
      if (count == 2 * WAIT_LIMIT) begin
        check(1'b0, $sformatf("%s: channels %b not taken within %0d cycles", what, waiting, 2 * WAIT_LIMIT));
        break;
      end
      step();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (axi_count[channel] != first[channel])
          waiting[channel] = 1'b0;
      end
      axi_awvalid = axi_awvalid & waiting[AXI_AW];
      axi_wvalid = axi_wvalid & waiting[AXI_W];
      axi_arvalid = axi_arvalid & waiting[AXI_AR];
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  endtask

  // Only a response that transfers after the call counts.
  task automatic axi_response(int channel, string what);
    int first;
    first = axi_count[channel];
    for (int count = 0; axi_count[channel] == first; count++) begin
      if (count == 2 * WAIT_LIMIT) begin
        check(1'b0, $sformatf("%s: no %s transfer within %0d cycles", what, channel_name[channel], 2 * WAIT_LIMIT));
        return;
      end
      step();
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_araddr = address;
    axi_offer(1 << AXI_AR, $sformatf("read of %h", address));
    axi_response(AXI_R, $sformatf("read of %h", address));
    data = rdata_seen[axi_edge[AXI_R]];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", what, value, expected));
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
    expect_read(REG_CONTROL, CONTROL_RESET, "CONTROL after the configuration reset");
  endtask

  // CORE RESET
  // Every output register and skid buffer holds a result, a training runs and pipe 0 is full when
  // rst_n goes low. Results due after the reset are listed with their exact edges, and any other
  // valid from R+1 on is an error.

  typedef struct {
    int           port;
    int           due;
    logic [111:0] value;
    logic [111:0] care;
    string        what;
  } result_t;

  result_t results_due [$];

  function automatic void expect_result(int port, int due, logic [111:0] value, logic [111:0] care, string what);
    result_t result;
    result.port = port;
    result.due = due;
    result.value = value;
    result.care = care;
    result.what = what;
    results_due.push_back(result);
  endfunction

  function automatic int result_at(int port, int edge_number);
    foreach (results_due[k]) begin
      if (results_due[k].port == port && results_due[k].due == edge_number)
        return k;
    end
    return -1;
  endfunction

  function automatic string after(string base, int offset);
    return offset == 0 ? base : $sformatf("%s+%0d", base, offset);
  endfunction

  task automatic test_core_reset(int low_edges);
    group_t      stores;
    group_t      loads;
    group_t      more_loads;
    group_t      last_loads;
    group_t      held [2];
    group_t      first_group;
    group_t      next_group;
    logic [6:0]  store_a;
    logic [6:0]  store_b;
    logic [6:0]  load_b;
    logic [6:0]  load_a;
    logic [7:0]  tag_a;
    int          transfer_edge;
    int          store_edge;
    int          load_edge;
    int          retire_edge;
    int          last_edge;

    // groups for every load and store below
    stores = plan_group(4'b1111, 4'b1111, 8'd1, {3'd3, 3'd2, 3'd1, 3'd0});
    loads = plan_group(4'b1111, 4'b0000, 8'd1, {3'd7, 3'd6, 3'd5, 3'd4});
    more_loads = plan_group(4'b1111, 4'b0000, 8'd2, {3'd3, 3'd2, 3'd1, 3'd0});
    last_loads = plan_group(4'b0011, 4'b0000, 8'd2, {3'd0, 3'd0, 3'd5, 3'd4});
    store_a = stores.slot_index[20:14];
    store_b = stores.slot_index[27:21];
    load_b = loads.slot_index[6:0];
    load_a = loads.slot_index[13:7];
    tag_a = loads.tags[15:8];
    dispatch(stores, "stores");
    dispatch(loads, "loads");
    dispatch(more_loads, "loads");
    dispatch(last_loads, "loads");
    expect_response(stores, "stores");
    expect_response(loads, "loads");
    expect_response(more_loads, "loads");
    expect_response(last_loads, "loads");

    // Two retired stores, so that one waits in the drain register and the next in the read stage.
    drive_store(stores.slot_index[6:0], ADDRESS_C, OLD_DATA, 8'hFF);
    offer((1 << STA) | (1 << STD), "first retired store");
    drive_store(stores.slot_index[13:7], ADDRESS_E, ~OLD_DATA, 8'hFF);
    offer((1 << STA) | (1 << STD), "second retired store");
    drain_ready = 1'b0;
    drive_retire(2'd2, 1'b0, 7'd0, 7'd0);
    offer(1 << RET, "retire of two stores");
    wait_valid(DRAIN, "retired stores");

    // loads that the store addresses will find, from the cache
    load(1, load_b, ADDRESS_B, "load B");
    load(1, load_a, ADDRESS_A, "load A");
    expect_output(FWD1, forward_value(load_b, 8'h00, 64'd0, 1'b0), FORWARD_ALL, "load B", transfer_edge);
    expect_output(FWD1, forward_value(load_a, 8'h00, 64'd0, 1'b0), FORWARD_ALL, "load A", transfer_edge);

    // two dispatch responses held
    disp_resp_ready = 1'b0;
    for (int k = 0; k < 2; k++) begin
      held[k] = plan_group(4'b0001, 4'b0000, 8'd3, 12'(k));
      dispatch(held[k], "held group");
    end
    wait_valid(RESP, "held group");

    // six results held on pipe 0, which fills it, and two on pipe 1
    fwd0_ready = 1'b0;
    load(0, loads.slot_index[20:14], ADDRESS_C, "held load on pipe 0");
    load(0, loads.slot_index[27:21], ADDRESS_C, "held load on pipe 0");
    for (int slot = 0; slot < 4; slot++)
      load(0, more_loads.slot_index[7*slot +: 7], ADDRESS_C, "held load on pipe 0");
    check(!ld0_ready, "set-up: ld0_ready high with six loads outstanding, expected low");
    fwd1_ready = 1'b0;
    load(1, last_loads.slot_index[6:0], ADDRESS_C, "held load on pipe 1");
    load(1, last_loads.slot_index[13:7], ADDRESS_C, "held load on pipe 1");
    wait_valid(FWD0, "held loads");
    wait_valid(FWD1, "held loads");

    // flush of load A, which trains, then load B held pending
    sta_sq_index = store_a;
    sta_addr = ADDRESS_A;
    sta_mask = 8'hFF;
    offer(1 << STA, "store A");
    store_edge = in_edge[STA];
    step();
    sta_sq_index = store_b;
    sta_addr = ADDRESS_B;
    offer(1 << STA, "store B");
    expect_output(FLUSH, 112'({load_a, tag_a}), 112'(15'h7FFF), "flush of load A", transfer_edge);
    flush_ready = 1'b0;
    check_at(transfer_edge, transfer_edge == store_edge + 4,
             $sformatf("flush of load A at edge %0d, expected S4 at %0d", transfer_edge, store_edge + 4));
    for (int count = 0; !(flush_valid && !disp_ready); count++) begin
      if (count == WAIT_LIMIT) begin
        check(1'b0, "flush of load B not pending while the training runs");
        break;
      end
      step();
    end

    // RESET
    // The first requests are offered from the control point before X, so that they meet the low
    // readies at X as well.
    rst_n = 1'b0;
    steps(low_edges);
    rst_n = 1'b1;
    lq_tail = 0;
    sq_tail = 0;
    first_group = plan_group(4'b0111, 4'b0001, 8'd1, {3'd0, 3'd6, 3'd5, 3'd2});
    drive_group(first_group);
    drive_load(0, first_group.slot_index[13:7], ADDRESS_D, 8'hFF);
    drive_load(1, first_group.slot_index[20:14], ADDRESS_D, 8'hFF);
    drive_store(first_group.slot_index[6:0], ADDRESS_D, OLD_DATA, 8'hFF);
    drive_retire(2'd0, 1'b0, 7'd0, 7'd0);
    offer('1, "first requests after the core reset");
    check(release_edge == reset_edge + low_edges,
          $sformatf("rst_n sampled low from %0d to %0d, expected %0d edges", reset_edge, release_edge - 1, low_edges));

    // Entries are not live before D1, so only the index of the X+1 loads' results is defined.
    expect_result(FWD0, release_edge + 6, forward_value(first_group.slot_index[13:7], 8'h00, 64'd0, 1'b0),
                  FORWARD_INDEX, "load at X+1");
    expect_result(FWD1, release_edge + 6, forward_value(first_group.slot_index[20:14], 8'h00, 64'd0, 1'b0),
                  FORWARD_INDEX, "load at X+1");
    expect_result(RESP, release_edge + 6, response_value(first_group), response_care(first_group),
                  "group at X+1 on the trained entries");

    // neighbours ready again
    wait_edge(release_edge + 2);
    fwd0_ready = 1'b1;
    fwd1_ready = 1'b1;
    disp_resp_ready = 1'b1;
    flush_ready = 1'b1;
    drain_ready = 1'b1;

    // squash of everything the X+1 requests made
    wait_edge(release_edge + 8);
    drive_retire(2'd0, 1'b1, lq_index(0), index_of(0, SQ_DEPTH));
    offer(1 << RET, "squash");
    lq_tail = 0;
    sq_tail = 0;
    steps(2);

    // new traffic: a store forwards to a load on each pipe and drains
    next_group = plan_group(4'b0111, 4'b0001, 8'd4, {3'd0, 3'd2, 3'd1, 3'd0});
    dispatch(next_group, "group after the squash");
    expect_result(RESP, next_group.transfer_edge + 5, response_value(next_group), response_care(next_group),
                  "group after the squash");
    wait_edge(next_group.transfer_edge + 5);
    drive_store(next_group.slot_index[6:0], ADDRESS_C, NEW_DATA, 8'h0F);
    offer((1 << STA) | (1 << STD), "new store");
    drive_load(0, next_group.slot_index[13:7], ADDRESS_C, 8'hFF);
    drive_load(1, next_group.slot_index[20:14], ADDRESS_C, 8'hFF);
    offer((1 << LD0) | (1 << LD1), "new loads");
    load_edge = in_edge[LD0];
    check(in_edge[LD1] == load_edge, "new loads not taken at one edge");
    expect_result(FWD0, load_edge + 5,
                  forward_value(next_group.slot_index[13:7], 8'h0F, NEW_DATA & 64'hFFFF_FFFF, 1'b0),
                  FORWARD_ALL, "new load forwarding the new store");
    expect_result(FWD1, load_edge + 5,
                  forward_value(next_group.slot_index[20:14], 8'h0F, NEW_DATA & 64'hFFFF_FFFF, 1'b0),
                  FORWARD_ALL, "new load forwarding the new store");
    drive_retire(2'd1, 1'b0, 7'd0, 7'd0);
    offer(1 << RET, "retire of the new store");
    retire_edge = in_edge[RET];
    expect_result(DRAIN, retire_edge + 4, 112'({ADDRESS_C[39:3], NEW_DATA, 8'h0F}), DRAIN_ALL, "new store");
    last_edge = retire_edge + 12;
    wait_edge(last_edge);

    check_core_reset(last_edge);
  endtask

  task automatic check_core_reset(int last_edge);
    int           reset_at;
    int           release_at;
    int           slot;
    logic [111:0] seen;
    string        when;
    reset_at = reset_edge;
    release_at = release_edge;

    // set-up held at R
    for (int port = 0; port < OUTPUTS; port++)
      check_at(reset_at, valid_seen[reset_at][port],
               $sformatf("set-up: %s_valid low at R, expected a result waiting", output_name[port]));
    check_at(reset_at, !ready_seen[reset_at][LD0], "set-up: ld0_ready high at R, expected six loads outstanding");
    check_at(reset_at, !ready_seen[reset_at][DISP], "set-up: disp_ready high at R, expected a training running");

    for (int e = reset_at + 1; e <= last_edge; e++) begin
      when = e <= release_at ? after("R", e - reset_at) : after("X", e - release_at);

      // readies low in reset, high at X+1
      for (int port = 0; port < INPUTS; port++) begin
        if (e <= release_at) begin
          check_at(e, !ready_seen[e][port],
                   $sformatf("%s_ready high at %s, expected low from R+1 to X", input_name[port], when));
          check_at(e, !taken_seen[e][port],
                   $sformatf("%s transfer at %s, expected none from R+1 to X", input_name[port], when));
        end
        else if (e == release_at + 1) begin
          check_at(e, ready_seen[e][port],
                   $sformatf("%s_ready low at X+1, expected high in the cycle after X", input_name[port]));
          check_at(e, taken_seen[e][port],
                   $sformatf("%s request offered from X not taken at X+1", input_name[port]));
        end
      end

      // valids only for the new requests' results, at their edges
      for (int port = 0; port < OUTPUTS; port++) begin
        slot = result_at(port, e);
        seen = content_seen[port][e];
        if (slot < 0) begin
          check_at(e, !valid_seen[e][port],
                   $sformatf("%s_valid high at %s with %s, expected low until a new request gives a result",
                             output_name[port], when, describe(port, seen)));
          continue;
        end
        check_at(e, valid_seen[e][port],
                 $sformatf("%s_valid low at %s, expected the result of the %s", output_name[port], when,
                           results_due[slot].what));
        if (valid_seen[e][port])
          check_at(e, ((seen ^ results_due[slot].value) & results_due[slot].care) == '0,
                   $sformatf("%s at %s carries %s, expected %s (%s)", output_name[port], when, describe(port, seen),
                             describe(port, results_due[slot].value), results_due[slot].what));
      end
    end
    $display("core reset: R at edge %0d, X at edge %0d, checked to edge %0d, %0d results due", reset_at, release_at,
             last_edge, results_due.size());
  endtask

  // CONFIGURATION RESET
  // A write and a read of CONTROL wait in B and R when cfg_rst_n goes low. bready and rready rise
  // for K+1, where a response kept over the reset would transfer. The next write and read are
  // offered from K+1 and must go at Y+1.

  task automatic test_cfg_reset();
    int          reset_at;
    int          release_at;
    int          clk_edge;
    logic [CHANNELS-1:0] taken;
    string       when;

    // responses left waiting
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = REG_CONTROL;
    axi_wdata = CONTROL_BEFORE;
    axi_wstrb = 4'hF;
    axi_offer((1 << AXI_AW) | (1 << AXI_W), "write before the reset");
    for (int count = 0; !axi_bvalid && count < 2 * WAIT_LIMIT; count++)
      step();
    axi_araddr = REG_CONTROL;
    axi_offer(1 << AXI_AR, "read before the reset");
    for (int count = 0; !axi_rvalid && count < 2 * WAIT_LIMIT; count++)
      step();
    check(axi_bvalid && axi_rvalid, "set-up: B and R not both waiting");
    check(axi_rdata == CONTROL_BEFORE, $sformatf("set-up: read of CONTROL holds %h, expected %h", axi_rdata,
                                                 CONTROL_BEFORE));
    cfg_steps(2);

    // reset for six cfg_clk edges
    cfg_rst_n = 1'b0;
    cfg_step();
    reset_at = cfg_edge_count;
    check(cfg_reset_edge == reset_at, $sformatf("cfg_rst_n first sampled low at cfg_clk edge %0d, expected %0d",
                                                cfg_reset_edge, reset_at));
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = REG_CONTROL;
    axi_wdata = CONTROL_AFTER;
    axi_araddr = REG_CONTROL;
    fork
      axi_offer((1 << AXI_AW) | (1 << AXI_W) | (1 << AXI_AR), "write and read offered in the reset");
      begin
        cfg_steps(5);
        cfg_rst_n = 1'b1;
      end
    join
    release_at = cfg_release_edge;
    check(release_at == reset_at + 6, $sformatf("cfg_rst_n released at cfg_clk edge %0d, expected %0d", release_at,
                                                reset_at + 6));
    for (int count = 0; count < 2 * WAIT_LIMIT; count++) begin
      if (axi_edge[AXI_B] > release_at && axi_edge[AXI_R] > release_at)
        break;
      step();
    end
    expect_read(REG_CONTROL, CONTROL_AFTER, "CONTROL after the write that followed the reset");

    // edge by edge from K+1 to Y+3
    check_at(cfg_clk_edge[reset_at], axi_valid_seen[reset_at][AXI_B] && axi_valid_seen[reset_at][AXI_R],
             "set-up: axi_bvalid or axi_rvalid low at K, expected both responses waiting");
    for (int e = reset_at + 1; e <= release_at + 3; e++) begin
      clk_edge = cfg_clk_edge[e];
      taken = axi_taken_seen[e];
      when = e <= release_at ? after("K", e - reset_at) : after("Y", e - release_at);
      if (e <= release_at) begin
        check_at(clk_edge, !axi_valid_seen[e][AXI_B], $sformatf("axi_bvalid high at %s, expected low from K+1 to Y",
                                                                when));
        check_at(clk_edge, !axi_valid_seen[e][AXI_R], $sformatf("axi_rvalid high at %s, expected low from K+1 to Y",
                                                                when));
        check_at(clk_edge, !axi_ready_seen[e][AXI_AW], $sformatf("axi_awready high at %s, expected low", when));
        check_at(clk_edge, !axi_ready_seen[e][AXI_W], $sformatf("axi_wready high at %s, expected low", when));
        check_at(clk_edge, !axi_ready_seen[e][AXI_AR], $sformatf("axi_arready high at %s, expected low", when));
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (e == release_at + 1 && channel != AXI_B && channel != AXI_R)
          check_at(clk_edge, taken[channel],
                   $sformatf("%s offered from K+1 not taken at Y+1, expected the first edge after Y",
                             channel_name[channel]));
        else if (e == release_at + 2 && channel == AXI_R)
          check_at(clk_edge, taken[channel], "no R transfer at Y+2, one edge after AR");
        else if (e == release_at + 3 && channel == AXI_B)
          check_at(clk_edge, taken[channel], "no B transfer at Y+3, two edges after AW and W");
        else if (channel == AXI_R)
          check_at(clk_edge, !taken[channel],
                   $sformatf("R transfer at %s with %h, expected none until Y+2", when, rdata_seen[e]));
        else
          check_at(clk_edge, !taken[channel], $sformatf("%s transfer at %s, expected none", channel_name[channel],
                                                        when));
      end
      if (e == release_at + 2 && taken[AXI_R])
        check_at(clk_edge, rdata_seen[e] == CONTROL_RESET,
                 $sformatf("read of CONTROL at Y+2 returns %h, expected the reset value %h", rdata_seen[e],
                           CONTROL_RESET));
    end
    $display("configuration reset: K at edge %0d, Y at edge %0d", cfg_clk_edge[reset_at], cfg_clk_edge[release_at]);
  endtask

  // RUN

  string test = "";

  initial begin
    void'($value$plusargs("test=%s", test));
    #1;
    start();
    case (test)
      "core_reset": test_core_reset(1);
      "core_reset_long": test_core_reset(2);
      "cfg_reset": test_cfg_reset();
      default: check(1'b0, {"unknown test ", test});
    endcase
    finish_run("");
  end

  task automatic finish_run(string reason);
    if (finishing)
      return;
    finishing = 1;
    check(reason == "", reason);
    $display("edges %0d, AXI writes %0d, reads %0d", edge_count, axi_count[AXI_B], axi_count[AXI_R]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
