// Drain of retired stores to the L1 in program order.
module lsq_drain
  import lsq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [6:0]                    retire_pointer,       // oldest store not retired
  input  logic [SQ_DEPTH*ADDRESS_WIDTH-1:0] sq_addr,

  output logic                          read_valid,           // to the drain's store-data copy
  output logic [5:0]                    read_entry,
  input  logic [63:0]                   read_data,
  input  logic [7:0]                    read_mask,

  output logic                          drain_valid,
  input  logic                          drain_ready,
  output logic [ADDRESS_WIDTH-1:0]      drain_addr,
  output logic [63:0]                   drain_data,
  output logic [7:0]                    drain_mask,
  output logic                          drain_done            // the SQ head moves on
);

  localparam logic [6:0] DEPTH = 7'(SQ_DEPTH);

  logic [6:0]               issue_pointer;            // next retired store to read
  logic                     stage_valid;              // macro output holds a read store
  logic [5:0]               stage_entry;
  logic                     load_out;
  logic                     out_clk;
  logic [ADDRESS_WIDTH-1:0] stage_addr;

  // READ
  // While the output register is full and drain_ready is low, no new read is issued and the
  // macro keeps the last word on its outputs, so the read stage needs no skid register.
  assign load_out = ~drain_valid | drain_ready;
  assign read_valid = (issue_pointer != retire_pointer) & (~stage_valid | load_out);
  assign read_entry = issue_pointer[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pointer <= '0;
      stage_valid <= 1'b0;
    end
    else begin
      if (read_valid)
        issue_pointer <= advance(issue_pointer, 3'd1, DEPTH);
      stage_valid <= read_valid | (stage_valid & ~load_out);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      stage_entry <= issue_pointer[5:0];
  end

  // ADDRESS SELECT
  always_comb begin
    stage_addr = '0;
    for (int k = 0; k < SQ_DEPTH; k++) begin
      if (stage_entry == 6'(k))
        stage_addr = sq_addr[ADDRESS_WIDTH*k +: ADDRESS_WIDTH];
    end
  end

  // OUTPUT REGISTER
  lsq_clock_gate out_gate (
    .clk(clk),
    .enable(load_out & stage_valid),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    drain_addr <= stage_addr;
    drain_data <= read_data;
    drain_mask <= read_mask;
  end

  always_ff @(posedge clk) begin
    if (load_out)
      drain_valid <= rst_n & ~rst & stage_valid;
    else
      drain_valid <= rst_n & ~rst;
  end

  assign drain_done = drain_valid & drain_ready;

endmodule
