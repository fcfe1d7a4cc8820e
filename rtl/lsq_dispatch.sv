// Dispatch port with queue allocation, predictor lookup and the dispatch response.
module lsq_dispatch
  import lsq_pkg::*;
#(
  parameter int LQ_DEPTH = 44
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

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

  input  logic [6:0]  lq_head,
  input  logic [6:0]  lq_tail,
  input  logic [6:0]  sq_head,
  input  logic [6:0]  sq_tail,
  input  logic [1:0]  retire_loads,
  input  logic        drain_done,

  output logic [3:0]  alloc_load,
  output logic [7:0]  alloc_load_offset,
  output logic [2:0]  alloc_load_count,
  output logic [3:0]  alloc_store,
  output logic [7:0]  alloc_store_offset,
  output logic [2:0]  alloc_store_count,
  output logic [31:0] alloc_rob_tag,
  output logic [43:0] alloc_pred_index,
  output logic [27:0] alloc_sq_position,          // SQ tail at each slot
  output logic [27:0] alloc_lq_position,          // LQ tail at each slot

  input  logic        kill_valid,                 // squash
  input  logic [6:0]  kill_lq_index,
  input  logic [6:0]  kill_sq_index,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [7:0]  lookup_row,
  output logic [3:0]  lookup_slot_valid,
  output logic [3:0]  lookup_slot_store,
  output logic [11:0] lookup_slot_column,
  output logic [27:0] lookup_slot_sq_index,
  input  logic        result_valid,
  input  logic [3:0]  result_wait,
  input  logic [27:0] result_wait_sq_index,

  input  logic        train_pending_next,
  input  logic        train_valid,
  input  logic        train_ready,
  output logic        train_allowed
);

  localparam int LOOKUP_EDGES = 3;                // predictor result follows the lookup by 3 edges
  localparam int WIDTH = 68;
  localparam int SKID = 5;
  localparam logic [6:0] LQ_SIZE = 7'(LQ_DEPTH);
  localparam logic [6:0] SQ_SIZE = 7'(SQ_DEPTH);

  // PORT REGISTER
  logic        accept;
  logic        port_valid;
  logic        port_clk;
  logic [3:0]  port_slot_valid;
  logic [3:0]  port_slot_store;
  logic [7:0]  port_row;
  logic [11:0] port_slot_column;
  logic [31:0] port_slot_rob_tag;

  // ALLOCATION
  logic        allocate;
  logic [3:0]  is_load;
  logic [3:0]  is_store;
  logic [1:0]  loads_before [4];
  logic [1:0]  stores_before [4];
  logic [2:0]  load_count;
  logic [2:0]  store_count;
  logic [6:0]  lq_position [4];
  logic [6:0]  sq_position [4];
  logic [27:0] slot_index;
  logic [7:0]  group_tag;                         // oldest slot as {store, index}

  // LOOKUP PIPE
  logic        stage_valid [LOOKUP_EDGES];
  logic        stage_alive [LOOKUP_EDGES];
  logic        stage_kill [LOOKUP_EDGES];
  logic        stage_clk [LOOKUP_EDGES];
  logic [7:0]  stage_tag [LOOKUP_EDGES];
  logic [27:0] stage_slot_index [LOOKUP_EDGES];

  // RESPONSE BUFFER
  logic                  room_next;
  logic [SKID*WIDTH-1:0] skid_payload;
  logic [SKID-1:0]       skid_kill;
  logic                  out_kill;
  logic [WIDTH-1:0]      out_payload;

  // TRAINING AND READY
  logic        training;                          // predictor macro taken by a training
  logic        training_next;
  logic        lookup_blocked;                    // lookup_ready seen low since the training began
  logic [6:0]  lq_used;                           // live entries in the state after the last edge
  logic [6:0]  sq_used;
  logic [6:0]  lq_used_next;
  logic [6:0]  sq_used_kept;                      // SQ entries after this edge, not counting a drain
  logic        lq_room;
  logic        sq_room;

  // A group is discarded with its oldest slot
  function automatic logic discarded(input logic [7:0] tag, input logic squash, input logic [6:0] lq_from, input logic [6:0] sq_from);
    return squash & ~older(tag[6:0], tag[7] ? sq_from : lq_from);
  endfunction

  // PORT
  assign accept = disp_valid & disp_ready;

  lsq_clock_gate port_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_slot_valid <= disp_slot_valid;
    port_slot_store <= disp_slot_store;
    port_row <= disp_row;
    port_slot_column <= disp_slot_column;
    port_slot_rob_tag <= disp_slot_rob_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // SLOT INDICES
  // A squash discards a group that is not yet allocated, since it is younger than every entry.
  assign allocate = port_valid & ~kill_valid;
  assign is_load = port_slot_valid & ~port_slot_store;
  assign is_store = port_slot_valid & port_slot_store;

  always_comb begin
    loads_before[0] = 2'd0;
    stores_before[0] = 2'd0;
    for (int s = 1; s < 4; s++) begin
      loads_before[s] = loads_before[s-1] + {1'b0, is_load[s-1]};
      stores_before[s] = stores_before[s-1] + {1'b0, is_store[s-1]};
    end
    load_count = {1'b0, loads_before[3]} + {2'b0, is_load[3]};
    store_count = {1'b0, stores_before[3]} + {2'b0, is_store[3]};
    for (int s = 0; s < 4; s++) begin
      lq_position[s] = advance(lq_tail, {1'b0, loads_before[s]}, LQ_SIZE);
      sq_position[s] = advance(sq_tail, {1'b0, stores_before[s]}, SQ_SIZE);
      slot_index[7*s +: 7] = port_slot_store[s] ? sq_position[s] : lq_position[s];
    end
    group_tag = {1'b0, lq_tail};
    for (int s = 3; s >= 0; s--) begin
      if (port_slot_valid[s])
        group_tag = {port_slot_store[s], slot_index[7*s +: 7]};
    end
  end

  // ALLOCATION
  assign alloc_load = allocate ? is_load : 4'b0;
  assign alloc_store = allocate ? is_store : 4'b0;
  assign alloc_load_count = allocate ? load_count : 3'd0;
  assign alloc_store_count = allocate ? store_count : 3'd0;
  assign alloc_rob_tag = port_slot_rob_tag;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      alloc_load_offset[2*s +: 2] = loads_before[s];
      alloc_store_offset[2*s +: 2] = stores_before[s];
      alloc_pred_index[11*s +: 11] = {port_row, port_slot_column[3*s +: 3]};
      alloc_sq_position[7*s +: 7] = sq_position[s];
      alloc_lq_position[7*s +: 7] = lq_position[s];
    end
  end

  // LOOKUP
  assign lookup_valid = allocate;
  assign lookup_row = port_row;
  assign lookup_slot_valid = port_slot_valid;
  assign lookup_slot_store = port_slot_store;
  assign lookup_slot_column = port_slot_column;
  assign lookup_slot_sq_index = alloc_sq_position;

  // LOOKUP PIPE
  // The group waits here for its predictor result, which cannot be held back.
  generate
    for (genvar i = 0; i < LOOKUP_EDGES; i++) begin : stage
      logic       previous_valid;
      logic       previous_alive;
      logic [7:0] previous_tag;
      logic [27:0] previous_slot_index;
      logic [7:0]  tag;
      logic [27:0] slot_index_value;

      if (i == 0) begin : first
        assign previous_valid = port_valid;
        assign previous_alive = allocate;
        assign previous_tag = group_tag;
        assign previous_slot_index = slot_index;
      end
      else begin : later
        assign previous_valid = stage_valid[i-1];
        assign previous_alive = stage_alive[i-1] & ~stage_kill[i-1];
        assign previous_tag = stage_tag[i-1];
        assign previous_slot_index = stage_slot_index[i-1];
      end

      lsq_clock_gate gate (
        .clk(clk),
        .enable(previous_valid),
        .scan_en(scan_en),
        .gated_clk(stage_clk[i])
      );

      always_ff @(posedge stage_clk[i]) begin
        tag <= previous_tag;
        slot_index_value <= previous_slot_index;
      end

      assign stage_tag[i] = tag;
      assign stage_slot_index[i] = slot_index_value;

      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid[i] <= 1'b0;
          stage_alive[i] <= 1'b0;
        end
        else begin
          stage_valid[i] <= previous_valid;
          stage_alive[i] <= previous_alive;
        end
      end

      assign stage_kill[i] = discarded(stage_tag[i], kill_valid, kill_lq_index, kill_sq_index);
    end
  endgenerate

  // RESPONSE BUFFER
  always_comb begin
    for (int k = 0; k < SKID; k++)
      skid_kill[k] = discarded(skid_payload[WIDTH*k + 60 +: 8], kill_valid, kill_lq_index, kill_sq_index);
  end

  assign out_kill = discarded(out_payload[60 +: 8], kill_valid, kill_lq_index, kill_sq_index);

  lsq_output_buffer #(
    .WIDTH(WIDTH),
    .SKID(SKID),
    .RESET_MASK(WIDTH'(4'hf) << 28)                   // wait bits
  ) buffer (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .room_next(room_next),
    .in_valid(stage_valid[LOOKUP_EDGES-1]),
    .in_alive(stage_alive[LOOKUP_EDGES-1] & ~stage_kill[LOOKUP_EDGES-1] & result_valid),
    .in_payload({stage_tag[LOOKUP_EDGES-1], stage_slot_index[LOOKUP_EDGES-1], result_wait, result_wait_sq_index}),
    .skid_payload(skid_payload),
    .skid_kill(skid_kill),
    .out_kill(out_kill),
    .out_valid(disp_resp_valid),
    .out_ready(disp_resp_ready),
    .out_payload(out_payload)
  );

  assign disp_resp_slot_index = out_payload[32 +: 28];
  assign disp_resp_wait = out_payload[28 +: 4];
  assign disp_resp_wait_sq_index = out_payload[0 +: 28];

  // TRAINING
  // Training takes the predictor macro while lookup_ready is low. It starts only when no group is
  // in the port register and none can transfer, and dispatch stays closed until lookup_ready returns.
  assign train_allowed = ~port_valid & ~disp_ready & ~training;
  assign training_next = (train_valid & train_ready) | (training & ~(lookup_blocked & lookup_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      training <= 1'b0;
      lookup_blocked <= 1'b0;
    end
    else begin
      training <= training_next;
      lookup_blocked <= training_next & (lookup_blocked | (training & ~lookup_ready));
    end
  end

  // OCCUPANCY
  // Retired loads and drained stores are always older than a squash point.
  always_comb begin
    if (kill_valid) begin
      lq_used_next = occupancy(lq_head, kill_lq_index, LQ_SIZE) - {5'd0, retire_loads};
      sq_used_kept = occupancy(sq_head, kill_sq_index, SQ_SIZE);
    end
    else begin
      lq_used_next = lq_used + {4'd0, alloc_load_count} - {5'd0, retire_loads};
      sq_used_kept = sq_used + {4'd0, alloc_store_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lq_used <= '0;
      sq_used <= '0;
    end
    else begin
      lq_used <= lq_used_next;
      sq_used <= sq_used_kept - {6'd0, drain_done};
    end
  end

  // READY
  // A group that transfers now is allocated at the next edge, so it is counted as four of each.
  // The transfer and the drain handshake come late and only pick one of the compares.
  assign lq_room = accept ? (lq_used_next <= LQ_SIZE - 7'd8) : (lq_used_next <= LQ_SIZE - 7'd4);

  always_comb begin
    case ({accept, drain_done})
      2'b00:   sq_room = (sq_used_kept <= SQ_SIZE - 7'd4);
      2'b01:   sq_room = (sq_used_kept <= SQ_SIZE - 7'd3);
      2'b10:   sq_room = (sq_used_kept <= SQ_SIZE - 7'd8);
      default: sq_room = (sq_used_kept <= SQ_SIZE - 7'd7);
    endcase
  end

  always_ff @(posedge clk) begin
    disp_ready <= rst_n & (rst | (lq_room & sq_room & room_next & ~train_pending_next & ~training_next));
  end

endmodule
