// Wrapper for the 32x46 two-port register file macro.
// The macro's Liberty view charges every edge of each clock pin, whatever the
// enables, so each port's clock is gated with that port's enable: the read
// clock opens only at an edge that reads, the write clock only at one that
// writes. scan_en opens both in shift mode, as it does every other gate.
module lsq_sram_2p_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  lsq_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  lsq_clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // MACRO
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
