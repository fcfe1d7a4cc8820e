// Wrapper for the 256x64 single-port RAM macro.
// The macro's clock is gated with its enable, so that it is clocked only at
// an edge that reads or writes. scan_en opens the gate in shift mode.
module lsq_sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // CLOCK GATE
  lsq_clock_gate macro_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
