// AXI4-Lite registers for control and event counters.
module lsq_config #(
  parameter int LQ_DEPTH = 44
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_raw,
  input  logic        clk,
  input  logic        rst,

  // The register map leaves some address, data and strobe bits unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  // verilator lint_on UNUSEDSIGNAL

  output logic        forward_enable,
  output logic        predictor_enable,
  output logic        train_disable,

  input  logic        event_flush,
  input  logic [1:0]  event_replay_count,
  input  logic [1:0]  event_forward_count,
  input  logic [2:0]  event_wait_count,
  input  logic        event_train
);

  localparam logic [9:0] INFO_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] COUNTER_CLEAR_WORD = 10'h002;
  localparam logic [9:0] COUNTER_WORD = 10'h004;      // first of five
  localparam int COUNTERS = 5;

  // CONFIGURATION RESET
  logic cfg_rst;

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n_raw;
  end

  // WRITE CHANNELS
  logic       aw_fire;
  logic       w_fire;
  logic       write_fire;
  logic       aw_held;
  logic       aw_held_next;
  logic       aw_control;
  logic       aw_counter_clear;
  logic       w_held;
  logic       w_held_next;
  logic [4:0] w_bits;
  logic       w_byte0;
  logic       bvalid_next;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign write_fire = aw_held & w_held;

  always_comb begin
    aw_held_next = aw_held | aw_fire;
    w_held_next = w_held | w_fire;
    bvalid_next = axi_bvalid & ~axi_bready;
    if (write_fire) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b1;
    end
    if (cfg_rst) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b0;
    end
  end

  // The ready and valid flops take the reset pin itself, so no transfer
  // happens while the logic behind them is in reset.
  always_ff @(posedge cfg_clk) begin
    aw_held <= aw_held_next;
    w_held <= w_held_next;
    axi_bvalid <= cfg_rst_n_raw & bvalid_next;
    axi_awready <= cfg_rst_n_raw & ~aw_held_next & ~bvalid_next;
    axi_wready <= cfg_rst_n_raw & ~w_held_next & ~bvalid_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      aw_control <= axi_awaddr[11:2] == CONTROL_WORD;
      aw_counter_clear <= axi_awaddr[11:2] == COUNTER_CLEAR_WORD;
    end
    if (w_fire) begin
      w_bits <= axi_wdata[4:0];
      w_byte0 <= axi_wstrb[0];
    end
  end

  assign axi_bresp = 2'b00;

  // CONTROL REGISTER
  logic [COUNTERS-1:0] clear_request;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      forward_enable <= 1'b1;
      predictor_enable <= 1'b1;
    end
    else if (write_fire && aw_control && w_byte0) begin
      forward_enable <= w_bits[0];
      predictor_enable <= w_bits[1];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      train_disable <= 1'b0;
    end
    else if (write_fire && aw_control && w_byte0) begin
      train_disable <= w_bits[2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_request <= '0;
    end
    else if (write_fire && aw_counter_clear && w_byte0) begin
      clear_request <= w_bits;
    end
    else begin
      clear_request <= '0;
    end
  end

  // EVENT COUNTERS
  // A clear request spans two clk edges. Only the first clears, so no event
  // between them is lost.
  logic [COUNTERS-1:0] clear_seen;
  logic [COUNTERS-1:0] clear_now;
  logic                event_flush_kept;
  logic [1:0]          event_replay_kept;
  logic [1:0]          event_forward_kept;
  logic [2:0]          event_wait_kept;
  logic                event_train_kept;
  logic [31:0]         counter [COUNTERS];
  logic [2:0]          increment [COUNTERS];

  assign clear_now = clear_request & ~clear_seen;

  // Carry-select increment in bytes. Each upper byte takes its own +1 when every byte below it
  // carries, so the carry does not ripple through all 32 bits.
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [2:0] step);
    logic [8:0]  low;
    logic        carry;
    logic [31:0] result;
    low = {1'b0, value[7:0]} + {6'd0, step};
    result[7:0] = low[7:0];
    carry = low[8];
    for (int section = 1; section < 4; section++) begin
      result[8*section +: 8] = carry ? value[8*section +: 8] + 8'd1 : value[8*section +: 8];
      carry = carry & (&value[8*section +: 8]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= '0;
      event_flush_kept <= 1'b0;
      event_replay_kept <= 2'd0;
      event_forward_kept <= 2'd0;
      event_wait_kept <= 3'd0;
      event_train_kept <= 1'b0;
    end
    else begin
      clear_seen <= clear_request;
      event_flush_kept <= event_flush;
      event_replay_kept <= event_replay_count;
      event_forward_kept <= event_forward_count;
      event_wait_kept <= event_wait_count;
      event_train_kept <= event_train;
    end
  end

  assign increment[0] = {2'd0, event_flush_kept};
  assign increment[1] = {1'b0, event_replay_kept};
  assign increment[2] = {1'b0, event_forward_kept};
  assign increment[3] = event_wait_kept;
  assign increment[4] = {2'd0, event_train_kept};

  // Events of the clearing cycle are counted after the clear.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counter[index] <= 32'd0;
      end
      else if (clear_now[index]) begin
        counter[index] <= {29'd0, increment[index]};
      end
      else begin
        counter[index] <= count_up(counter[index], increment[index]);
      end
    end
  end

  // READ CHANNELS
  // Counters are read straight from clk flops, which is safe because every
  // cfg_clk edge coincides with a clk edge. They read zero in a core reset.
  logic        ar_fire;
  logic        rvalid_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign ar_fire = axi_arvalid & axi_arready;
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    if (read_word == INFO_WORD) begin
      read_value = {8'd0, 8'd128, 8'd48, 8'(LQ_DEPTH)};
    end
    if (read_word == CONTROL_WORD) begin
      read_value = {29'd0, train_disable, predictor_enable, forward_enable};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst && read_word == COUNTER_WORD + 10'(index)) begin
        read_value = counter[index];
      end
    end
  end

  always_comb begin
    rvalid_next = axi_rvalid & ~axi_rready;
    if (ar_fire) begin
      rvalid_next = 1'b1;
    end
    if (cfg_rst) begin
      rvalid_next = 1'b0;
    end
  end

  // Like the write channel's, these flops take the reset pin itself.
  always_ff @(posedge cfg_clk) begin
    axi_rvalid <= cfg_rst_n_raw & rvalid_next;
    axi_arready <= cfg_rst_n_raw & ~rvalid_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rresp = 2'b00;

endmodule
