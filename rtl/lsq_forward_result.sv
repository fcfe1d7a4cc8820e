// Store data read, byte merge and forward result port of one load pipe.
module lsq_forward_result
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accept,                 // load taken in on the pipe
  output logic        room_next,
  input  logic        kill_valid,
  input  logic [6:0]  kill_index,

  input  logic        decision_valid,
  input  logic        decision_alive,
  input  logic [6:0]  decision_lq_index,
  input  logic        decision_forward,
  input  logic        decision_replay,
  input  logic [7:0]  decision_lanes,
  input  logic [5:0]  decision_entry,

  output logic        read_valid,             // to the pipe's store-data copy
  output logic [5:0]  read_entry,
  input  logic [63:0] read_data,

  output logic        fwd_valid,
  input  logic        fwd_ready,
  output logic [6:0]  fwd_lq_index,
  output logic [63:0] fwd_data,
  output logic [7:0]  fwd_mask,
  output logic        fwd_replay,

  output logic        event_forward,          // a result with forwarded bytes transferred
  output logic        event_replay            // a replay transferred
);

  localparam int WIDTH = 80;
  localparam int SKID = 5;

  logic                 stage_valid;
  logic                 stage_alive;
  logic                 stage_kill;
  logic                 stage_clk;
  logic [6:0]           stage_lq_index;
  logic [7:0]           stage_lanes;
  logic                 stage_replay;
  logic [63:0]          lane_bits;
  logic [WIDTH-1:0]     merged;
  logic [SKID*WIDTH-1:0] skid_payload;
  logic [SKID-1:0]      skid_kill;
  logic                 out_kill;
  logic [WIDTH-1:0]     out_payload;

  // STORE DATA READ
  assign read_valid = decision_alive & decision_forward;
  assign read_entry = decision_entry;

  lsq_clock_gate stage_gate (
    .clk(clk),
    .enable(decision_valid),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_lq_index <= decision_lq_index;
    stage_lanes <= decision_lanes;
    stage_replay <= decision_replay;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_alive <= 1'b0;
    end
    else begin
      stage_valid <= decision_valid;
      stage_alive <= decision_alive;
    end
  end

  assign stage_kill = kill_valid & ~older(stage_lq_index, kill_index);

  // BYTE MERGE
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_bits[8*lane +: 8] = {8{stage_lanes[lane]}};
  end

  assign merged = {stage_lq_index, read_data & lane_bits, stage_lanes, stage_replay};

  // RESULT BUFFER
  always_comb begin
    for (int k = 0; k < SKID; k++)
      skid_kill[k] = kill_valid & ~older(skid_payload[WIDTH*k + 73 +: 7], kill_index);
  end

  assign out_kill = kill_valid & ~older(out_payload[73 +: 7], kill_index);

  lsq_output_buffer #(
    .WIDTH(WIDTH),
    .SKID(SKID),
    .RESET_MASK(WIDTH'(9'h1ff))                       // mask and replay
  ) buffer (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .room_next(room_next),
    .in_valid(stage_valid),
    .in_alive(stage_alive & ~stage_kill),
    .in_payload(merged),
    .skid_payload(skid_payload),
    .skid_kill(skid_kill),
    .out_kill(out_kill),
    .out_valid(fwd_valid),
    .out_ready(fwd_ready),
    .out_payload(out_payload)
  );

  assign fwd_lq_index = out_payload[73 +: 7];
  assign fwd_data = out_payload[9 +: 64];
  assign fwd_mask = out_payload[1 +: 8];
  assign fwd_replay = out_payload[0];

  // EVENTS
  assign event_forward = fwd_valid & fwd_ready & |fwd_mask;
  assign event_replay = fwd_valid & fwd_ready & fwd_replay;

endmodule
