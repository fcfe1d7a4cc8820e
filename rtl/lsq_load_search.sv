// Store queue search of one load pipe, from its port register to the forwarding decision.
module lsq_load_search
  import lsq_pkg::*;
#(
  parameter int LQ_DEPTH = 44
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          ld_valid,
  output logic                          ld_ready,
  input  logic [6:0]                    ld_lq_index,
  input  logic [ADDRESS_WIDTH-1:0]      ld_addr,
  input  logic [7:0]                    ld_mask,

  input  logic                          room_next,            // result buffer can take another load
  output logic                          accept,
  input  logic                          forward_enable,
  input  logic                          kill_valid,           // squash from kill_index to the tail
  input  logic [6:0]                    kill_index,

  input  logic [6:0]                    sq_head,
  input  logic [SQ_DEPTH*ADDRESS_WIDTH-1:0] sq_addr,
  input  logic [SQ_DEPTH*8-1:0]         sq_mask,
  input  logic [SQ_DEPTH-1:0]           sq_addr_valid,
  input  logic [SQ_DEPTH-1:0]           sq_data_valid,
  input  logic [LQ_DEPTH*7-1:0]         lq_boundary,

  output logic                          exec_valid,           // mark the LQ entry executed
  output logic [5:0]                    exec_entry,
  output logic [ADDRESS_WIDTH-1:0]      exec_addr,
  output logic [7:0]                    exec_mask,

  output logic                          decision_valid,       // decision register, alive or killed
  output logic                          decision_alive,       // alive after this edge
  output logic [6:0]                    decision_lq_index,
  output logic                          decision_forward,
  output logic                          decision_replay,
  output logic [7:0]                    decision_lanes,
  output logic [6:0]                    decision_store
);

  // PORT REGISTER
  logic                     port_valid;
  logic                     port_kill;
  logic                     port_clk;
  logic [6:0]               port_lq_index;
  logic [ADDRESS_WIDTH-1:0] port_addr;
  logic [7:0]               port_mask;

  // COMPARE STAGE
  logic                     compare_valid;
  logic                     compare_alive;
  logic                     compare_kill;
  logic                     compare_clk;
  logic [6:0]               compare_lq_index;
  logic                     compare_boundary_wrap;
  logic [SQ_DEPTH-1:0]      compare_hit;
  logic [SQ_DEPTH-1:0]      compare_hit_lower;        // hits below the boundary position
  logic [7:0]               compare_covered;          // load lanes that some older store writes

  logic [6:0]               boundary;
  logic [SQ_DEPTH-1:0]      hit;
  logic [SQ_DEPTH-1:0]      hit_lower;
  logic [7:0]               covered;

  // DECISION STAGE
  logic                     decision_stage_alive;
  logic                     decision_kill;
  logic                     decision_clk;
  logic [63:0]              youngest;
  logic [7:0]               youngest_mask;
  logic                     youngest_data_valid;
  logic [6:0]               youngest_index;
  logic                     any_hit;
  logic                     forward;

  // PORT
  always_ff @(posedge clk) begin
    ld_ready <= rst_n & (rst | room_next);
  end

  assign accept = ld_valid & ld_ready;

  lsq_clock_gate port_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_lq_index <= ld_lq_index;
    port_addr <= ld_addr;
    port_mask <= ld_mask;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  assign port_kill = kill_valid & ~older(port_lq_index, kill_index);

  // EXECUTED MARK
  assign exec_valid = port_valid & ~port_kill;
  assign exec_entry = port_lq_index[5:0];
  assign exec_addr = port_addr;
  assign exec_mask = port_mask;

  // COMPARE
  always_comb begin
    boundary = '0;
    for (int k = 0; k < LQ_DEPTH; k++) begin
      if (port_lq_index[5:0] == 6'(k))
        boundary = lq_boundary[7*k +: 7];
    end
  end

  always_comb begin
    covered = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      hit[i] = in_range(6'(i), sq_head, boundary)
             & sq_addr_valid[i]
             & (sq_addr[ADDRESS_WIDTH*i +: ADDRESS_WIDTH] == port_addr)
             & |(sq_mask[8*i +: 8] & port_mask);
      hit_lower[i] = hit[i] & (6'(i) < boundary[5:0]);
      if (hit[i])
        covered = covered | sq_mask[8*i +: 8];
    end
    covered = covered & port_mask;
  end

  lsq_clock_gate compare_gate (
    .clk(clk),
    .enable(port_valid),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_lq_index <= port_lq_index;
    compare_boundary_wrap <= boundary[6];
    compare_hit <= hit;
    compare_hit_lower <= hit_lower;
    compare_covered <= covered;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_alive <= 1'b0;
    end
    else begin
      compare_valid <= port_valid;
      compare_alive <= port_valid & ~port_kill;
    end
  end

  assign compare_kill = kill_valid & ~older(compare_lq_index, kill_index);

  // YOUNGEST OLDER STORE
  // Hits below the boundary's position are in its lap and younger than those at or above it.
  // The split is registered in the compare stage, so the position compare stays out of this one.
  always_comb begin
    if (|compare_hit_lower)
      youngest = last_set(64'(compare_hit_lower));
    else
      youngest = last_set(64'(compare_hit));
    youngest_mask = '0;
    youngest_data_valid = 1'b0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (youngest[i]) begin
        youngest_mask = youngest_mask | sq_mask[8*i +: 8];
        youngest_data_valid = youngest_data_valid | sq_data_valid[i];
      end
    end
    youngest_index = {compare_boundary_wrap ~^ (|compare_hit_lower), encode(youngest)};
  end

  // FORWARD DECISION
  // Every covered lane must come from the youngest store, or some lane needs an older one.
  assign any_hit = |compare_hit;
  assign forward = any_hit & ~|(compare_covered & ~youngest_mask) & youngest_data_valid & forward_enable;

  lsq_clock_gate decision_gate (
    .clk(clk),
    .enable(compare_valid),
    .scan_en(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_lq_index <= compare_lq_index;
    decision_forward <= forward;
    decision_replay <= any_hit & ~forward;
    decision_lanes <= forward ? compare_covered : 8'b0;
    decision_store <= youngest_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_stage_alive <= 1'b0;
    end
    else begin
      decision_valid <= compare_valid;
      decision_stage_alive <= compare_alive & ~compare_kill;
    end
  end

  assign decision_kill = kill_valid & ~older(decision_lq_index, kill_index);
  assign decision_alive = decision_stage_alive & ~decision_kill;

endmodule
