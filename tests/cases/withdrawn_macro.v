module withdrawn_macro (
  input  wire        clk,
  input  wire [5:0]  address,
  output wire [63:0] data
);

  fakeregfile_64x64 store_data (
    .clk(clk),
    .addr_in(address),
    .rd_out(data)
  );

endmodule
