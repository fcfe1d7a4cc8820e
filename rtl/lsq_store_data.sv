// One copy of the store data buffer, 48 entries of 64 data bits and 8 byte valids.
module lsq_store_data (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [5:0]  write_entry,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,

  input  logic        read_valid,
  input  logic [5:0]  read_entry,
  output logic [63:0] read_data,
  output logic [7:0]  read_mask
);

  // Entries 0 to 31 sit in the lower bank and 32 to 47 in the upper, each bank split into
  // byte lanes 0 to 3 and 4 to 7 with their valids. Bits 45:36 of every word are spare.
  logic [45:0] low_word;
  logic [45:0] high_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] lower_low_data;
  logic [45:0] lower_high_data;
  logic [45:0] upper_low_data;
  logic [45:0] upper_high_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        lower_write;
  logic        upper_write;
  logic        lower_read;
  logic        upper_read;
  logic        read_upper;                            // bank of the last read

  assign low_word = {10'b0, write_mask[3:0], write_data[31:0]};
  assign high_word = {10'b0, write_mask[7:4], write_data[63:32]};

  // BANK ENABLES
  assign lower_write = write_valid & ~write_entry[5];
  assign upper_write = write_valid & write_entry[5];
  assign lower_read = read_valid & ~read_entry[5];
  assign upper_read = read_valid & read_entry[5];

  // MACROS
  lsq_sram_2p_32x46 lower_low (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(lower_read),
    .read_address(read_entry[4:0]),
    .read_data(lower_low_data),
    .write_enable(lower_write),
    .write_address(write_entry[4:0]),
    .write_data(low_word)
  );

  lsq_sram_2p_32x46 lower_high (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(lower_read),
    .read_address(read_entry[4:0]),
    .read_data(lower_high_data),
    .write_enable(lower_write),
    .write_address(write_entry[4:0]),
    .write_data(high_word)
  );

  lsq_sram_2p_32x46 upper_low (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(upper_read),
    .read_address(read_entry[4:0]),
    .read_data(upper_low_data),
    .write_enable(upper_write),
    .write_address(write_entry[4:0]),
    .write_data(low_word)
  );

  lsq_sram_2p_32x46 upper_high (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(upper_read),
    .read_address(read_entry[4:0]),
    .read_data(upper_high_data),
    .write_enable(upper_write),
    .write_address(write_entry[4:0]),
    .write_data(high_word)
  );

  // BANK SELECT
  // The unread bank holds its last word, so the select follows the bank of the last read.
  always_ff @(posedge clk) begin
    if (read_valid)
      read_upper <= read_entry[5];
  end

  assign read_data = read_upper ? {upper_high_data[31:0], upper_low_data[31:0]} : {lower_high_data[31:0], lower_low_data[31:0]};
  assign read_mask = read_upper ? {upper_high_data[35:32], upper_low_data[35:32]} : {lower_high_data[35:32], lower_low_data[35:32]};

endmodule
