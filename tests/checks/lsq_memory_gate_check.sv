`timescale 1ns/1ps

module lsq_memory_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       ld0_valid,
  input logic       ld0_ready,
  input logic [6:0] ld0_lq_index,
  input logic       ld1_valid,
  input logic       ld1_ready,
  input logic [6:0] ld1_lq_index,
  input logic       std_valid,
  input logic       std_ready,
  input logic [6:0] std_sq_index,
  input logic       disp_valid,
  input logic       disp_ready,
  input logic       ret_valid,
  input logic       ret_ready,
  input logic [1:0] ret_stores,
  input logic       ret_squash,
  input logic [6:0] ret_squash_lq_index,
  input logic       flush_valid,
  input logic       flush_ready,
  input logic       train_disable,      // CONTROL bit 2, on cfg_clk
  input logic       drain_valid,
  input logic       drain_ready
);

  localparam int SQ_DEPTH = 48;
  localparam int COPIES = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int TRAINING_EDGES = 4;

  localparam string COPY_NAME [COPIES] = '{"data0", "data1", "drain_data_copy"};
  localparam string MACRO_NAME [4] = '{"lower_low", "lower_high", "upper_low", "upper_high"};

  // INDEX RULES

  function automatic logic [6:0] step(logic [6:0] index, int count, int depth);
    int position;
    position = int'(index[5:0]) + count;
    if (position >= depth)
      return {~index[6], 6'(position - depth)};
    return {index[6], 6'(position)};
  endfunction

  function automatic logic at_or_after(logic [6:0] index, logic [6:0] first);
    if (index[6] == first[6])
      return index[5:0] >= first[5:0];
    return index[5:0] < first[5:0];
  endfunction

  // MACRO CLOCK PINS
  // Macro m of a copy sits in bank m / 2 (entries 32 to 47 in bank 1).

  logic [COPIES-1:0][3:0] read_clock;
  logic [COPIES-1:0][3:0] write_clock;
  logic                   predictor_clock;

  assign read_clock[0] = {data0.upper_high.u_macro.rclk, data0.upper_low.u_macro.rclk,
                          data0.lower_high.u_macro.rclk, data0.lower_low.u_macro.rclk};
  assign read_clock[1] = {data1.upper_high.u_macro.rclk, data1.upper_low.u_macro.rclk,
                          data1.lower_high.u_macro.rclk, data1.lower_low.u_macro.rclk};
  assign read_clock[2] = {drain_data_copy.upper_high.u_macro.rclk, drain_data_copy.upper_low.u_macro.rclk,
                          drain_data_copy.lower_high.u_macro.rclk, drain_data_copy.lower_low.u_macro.rclk};
  assign write_clock[0] = {data0.upper_high.u_macro.wclk, data0.upper_low.u_macro.wclk,
                           data0.lower_high.u_macro.wclk, data0.lower_low.u_macro.wclk};
  assign write_clock[1] = {data1.upper_high.u_macro.wclk, data1.upper_low.u_macro.wclk,
                           data1.lower_high.u_macro.wclk, data1.lower_low.u_macro.wclk};
  assign write_clock[2] = {drain_data_copy.upper_high.u_macro.wclk, drain_data_copy.upper_low.u_macro.wclk,
                           drain_data_copy.lower_high.u_macro.wclk, drain_data_copy.lower_low.u_macro.wclk};
  assign predictor_clock = store_set.u_predictor_ram.u_macro.clk;

  // RESET
  // The model resets at the same edges as the block, from its own registered copy of rst_n.

  logic   reset;
  logic   known = 1'b0;
  logic   checking = 1'b0;
  longint edges = 0;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    edges <= edges + 1;
    if (reset)
      known <= 1'b1;
    checking <= known;
  end

  // PORT EVENTS AT THIS EDGE

  logic [1:0] load_transfer;
  logic       std_transfer;
  logic       dispatch_transfer;
  logic       flush_transfer;
  logic       drain_load_out;

  assign load_transfer = {ld1_valid & ld1_ready, ld0_valid & ld0_ready};
  assign std_transfer = std_valid & std_ready;
  assign dispatch_transfer = disp_valid & disp_ready;
  assign flush_transfer = flush_valid & flush_ready;
  assign drain_load_out = ~drain_valid | drain_ready;

  // RETIRE PORT
  // Retired stores and a squash that transfer at R0 apply at R1.

  logic       retire_held;
  logic [1:0] retire_stores;
  logic       retire_squash;
  logic [6:0] squash_lq_index;
  logic       squash;

  always_ff @(posedge clk) begin
    retire_held <= ~reset & ret_valid & ret_ready;
    retire_stores <= ret_stores;
    retire_squash <= ret_squash;
    squash_lq_index <= ret_squash_lq_index;
  end

  assign squash = retire_held & retire_squash;

  function automatic logic killed(logic [6:0] index);
    return squash & at_or_after(index, squash_lq_index);
  endfunction

  // LOAD PIPES
  // A load that is still alive at E3 reads its copy when the decision at E2 forwards. The
  // forwarding store comes from the decision register, since the search is the bench's to check.

  logic [1:0]      port_held;
  logic [1:0][6:0] port_index;
  logic [1:0]      compare_alive;
  logic [1:0][6:0] compare_index;
  logic [1:0]      decision_alive;
  logic [1:0][6:0] decision_index;
  logic [1:0]      decision_forward;
  logic [1:0]      decision_upper;

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      port_held[pipe] <= ~reset & load_transfer[pipe];
      port_index[pipe] <= pipe == 0 ? ld0_lq_index : ld1_lq_index;
      compare_alive[pipe] <= ~reset & port_held[pipe] & ~killed(port_index[pipe]);
      compare_index[pipe] <= port_index[pipe];
      decision_alive[pipe] <= ~reset & compare_alive[pipe] & ~killed(compare_index[pipe]);
      decision_index[pipe] <= compare_index[pipe];
    end
  end

  assign decision_forward = {search1.decision_forward, search0.decision_forward};
  assign decision_upper = {search1.decision_store[5], search0.decision_store[5]};

  // STORE DATA WRITE

  logic       write_held;
  logic       write_upper;

  always_ff @(posedge clk) begin
    write_held <= ~reset & std_transfer;
    write_upper <= std_sq_index[5];
  end

  // DRAIN READ
  // Each retired store is read once, in order, at an edge at which the read stage is empty or
  // its store enters the drain output register.

  logic [6:0] retired_end;
  logic [6:0] read_next;
  logic       read_stage_full;
  logic       drain_read;

  assign drain_read = (read_next != retired_end) & (~read_stage_full | drain_load_out);

  always_ff @(posedge clk) begin
    if (reset) begin
      retired_end <= '0;
      read_next <= '0;
      read_stage_full <= 1'b0;
    end
    else begin
      if (retire_held)
        retired_end <= step(retired_end, int'(retire_stores), SQ_DEPTH);
      if (drain_read)
        read_next <= step(read_next, 1, SQ_DEPTH);
      read_stage_full <= drain_read | (read_stage_full & ~drain_load_out);
    end
  end

  // PREDICTOR
  // A group reads its row at D1 unless a squash applies there. A training starts at the edge at
  // which the predictor takes the training register, and holds the macro for the next four edges.
  // A flush asks for a training only while CONTROL bit 2 is clear. The bit is taken from its
  // cfg_clk register and carried one clk edge, as in the block.

  logic group_held;
  logic lookup;
  logic training_off;
  logic training_pending;
  logic training_start;
  int   training_left;

  assign lookup = group_held & ~squash;
  assign training_start = store_set.train_valid & store_set.train_ready;

  always_ff @(posedge clk) begin
    training_off <= train_disable;
  end

  always_ff @(posedge clk) begin
    group_held <= ~reset & dispatch_transfer;
    if (reset) begin
      training_pending <= 1'b0;
      training_left <= 0;
    end
    else begin
      training_pending <= (flush_transfer & ~training_off) | (training_pending & ~training_start);
      if (training_start)
        training_left <= TRAINING_EDGES;
      else if (training_left != 0)
        training_left <= training_left - 1;
    end
  end

  // EXPECTED OPENINGS
  // The rule for an edge is formed from the state before it and judged at the next falling edge,
  // once every gated clock has risen or stayed low.

  logic [COPIES-1:0][1:0] read_rule;
  logic [1:0]             write_rule;
  logic                   predictor_rule;
  logic [COPIES-1:0][1:0] read_due;
  logic [1:0]             write_due;
  logic                   predictor_due;
  logic                   judging = 1'b0;
  longint                 edge_due;

  always_comb begin
    read_rule = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (decision_alive[pipe] && !killed(decision_index[pipe]) && decision_forward[pipe])
        read_rule[pipe][decision_upper[pipe]] = 1'b1;
    end
    if (drain_read)
      read_rule[2][read_next[5]] = 1'b1;

    write_rule = '0;
    if (write_held)
      write_rule[write_upper] = 1'b1;

    predictor_rule = lookup | (training_left != 0);

    if (scan_en) begin
      read_rule = '1;
      write_rule = '1;
      predictor_rule = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_due <= read_rule;
    write_due <= write_rule;
    predictor_due <= predictor_rule;
    judging <= checking;
    edge_due <= edges;
  end

  // CHECKS

  int     errors = 0;
  longint openings [4] = '{default: 0};

  function automatic void judge(string gate, int opened, logic rule);
    if (opened == int'(rule))
      return;
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    if (opened == 0)
      $error("memory clock gate edge %0d: %s stays closed, the rule opens it", edge_due, gate);
    else if (opened > 1)
      $error("memory clock gate edge %0d: %s opens %0d times", edge_due, gate, opened);
    else
      $error("memory clock gate edge %0d: %s opens, the rule keeps it closed", edge_due, gate);
  endfunction

  // Each pin counts its own rising edges, and the falling clock edge takes the difference.
  for (genvar copy = 0; copy < COPIES; copy++) begin : copy_pins
    for (genvar macro = 0; macro < 4; macro++) begin : macro_pins
      int read_rises = 0;
      int write_rises = 0;
      int read_judged = 0;
      int write_judged = 0;

      always @(posedge read_clock[copy][macro])
        read_rises++;

      always @(posedge write_clock[copy][macro])
        write_rises++;

      always @(negedge clk) begin
        if (judging) begin
          judge({COPY_NAME[copy], ".", MACRO_NAME[macro], " read gate"}, read_rises - read_judged,
                read_due[copy][macro / 2]);
          judge({COPY_NAME[copy], ".", MACRO_NAME[macro], " write gate"}, write_rises - write_judged,
                write_due[macro / 2]);
        end
        read_judged = read_rises;
        write_judged = write_rises;
      end
    end
  end

  int predictor_rises = 0;
  int predictor_judged = 0;

  always @(posedge predictor_clock)
    predictor_rises++;

  always @(negedge clk) begin
    if (judging) begin
      judge("store_set.u_predictor_ram gate", predictor_rises - predictor_judged, predictor_due);
      openings[0] <= openings[0] + $countones(read_due[1:0]);
      openings[1] <= openings[1] + $countones(read_due[2]);
      openings[2] <= openings[2] + $countones(write_due);
      openings[3] <= openings[3] + int'(predictor_due);
    end
    predictor_judged = predictor_rises;
  end

  // A training starts only for a flush that transferred while bit 2 was clear, with the dispatch
  // port register empty and disp_ready low, so that no lookup can meet it.
  always @(posedge clk) begin
    if (checking && !reset && training_start && !(training_pending && !group_held && !disp_ready)) begin
      errors++;
      if (errors <= ERROR_LIMIT)
        $error("memory clock gate edge %0d: a predictor training starts with pending %b, group %b, disp_ready %b",
               edges, training_pending, group_held, disp_ready);
    end
  end

  final begin
    $display("memory gates: %0d edges, bank openings for pipe-copy reads %0d, drain-copy reads %0d, writes %0d; predictor %0d",
             edges, openings[0], openings[1], openings[2], openings[3]);
    if (!checking)
      $error("memory gates: the core reset was never seen, nothing was checked");
    if (errors == 0 && checking)
      $display("MEMORY GATE CHECK PASS");
    else
      $display("MEMORY GATE CHECK FAIL: %0d mismatches", errors);
  end

endmodule

