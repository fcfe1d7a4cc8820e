// Retire and squash port, and the limit on load retirement.
module lsq_retire
  import lsq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_n,

  input  logic       ret_valid,
  output logic       ret_ready,
  input  logic [1:0] ret_loads,
  input  logic [1:0] ret_stores,
  input  logic       ret_squash,
  input  logic [6:0] ret_squash_lq_index,
  input  logic [6:0] ret_squash_sq_index,
  output logic [6:0] ret_load_limit,

  output logic [1:0] retire_loads,
  output logic [1:0] retire_stores,
  output logic       squash_valid,
  output logic [6:0] squash_lq_index,
  output logic [6:0] squash_sq_index,

  input  logic [6:0] lq_tail,
  input  logic       blocking_valid,            // oldest unresolved or unchecked store
  input  logic [6:0] blocking_boundary,
  input  logic       held_valid,                // load in the flush register
  input  logic [6:0] held_index
);

  logic       port_valid;
  logic [1:0] port_loads;
  logic [1:0] port_stores;
  logic       port_squash;
  logic       held_before_tail;
  logic       held_before_boundary;
  logic [6:0] limit;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    ret_ready <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= ret_valid & ret_ready;
  end

  always_ff @(posedge clk) begin
    port_loads <= ret_loads;
    port_stores <= ret_stores;
    port_squash <= ret_squash;
    squash_lq_index <= ret_squash_lq_index;
    squash_sq_index <= ret_squash_sq_index;
  end

  assign retire_loads = port_valid ? port_loads : 2'd0;
  assign retire_stores = port_valid ? port_stores : 2'd0;
  assign squash_valid = port_valid & port_squash;

  // LOAD LIMIT
  // The flush register's load is compared with both candidates in parallel, so only the selects
  // follow the search for the oldest blocking store.
  assign held_before_tail = held_valid & older(held_index, lq_tail);
  assign held_before_boundary = held_valid & older(held_index, blocking_boundary);

  always_comb begin
    if (blocking_valid)
      limit = held_before_boundary ? held_index : blocking_boundary;
    else
      limit = held_before_tail ? held_index : lq_tail;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ret_load_limit <= '0;
    else
      ret_load_limit <= limit;
  end

endmodule
