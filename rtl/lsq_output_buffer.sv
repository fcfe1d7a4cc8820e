// Output register with a skid buffer for results that cannot be held upstream.
module lsq_output_buffer #(
  parameter int WIDTH = 8,
  parameter int SKID = 5,                             // at most 6
  parameter logic [WIDTH-1:0] RESET_MASK = '0         // output bits cleared by the reset
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    accept,             // item taken in upstream at this edge
  output logic                    room_next,          // another item may be taken in after this edge

  input  logic                    in_valid,           // item arrives, alive or killed
  input  logic                    in_alive,
  input  logic [WIDTH-1:0]        in_payload,

  output logic [SKID*WIDTH-1:0]   skid_payload,
  input  logic [SKID-1:0]         skid_kill,
  input  logic                    out_kill,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [WIDTH-1:0]        out_payload
);

  logic [2:0]       count;                            // items between accept and leaving the output register
  logic [2:0]       count_next;
  logic [2:0]       skid_count;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [SKID-1:0]  skid_alive;
  logic [SKID-1:0]  skid_write;
  logic [SKID-1:0]  skid_clk;
  logic             out_occupied;
  logic             out_clk;

  logic             load_out;
  logic             leave;
  logic             skid_empty;
  logic             take_skid;
  logic             take_input;
  logic             push;
  logic             source_present;
  logic             source_alive;
  logic             head_alive;
  logic [WIDTH-1:0] head_payload;

  // HANDSHAKE
  assign load_out = ~out_valid | out_ready;
  assign leave = out_occupied & load_out;
  assign skid_empty = skid_count == 3'd0;
  assign take_skid = load_out & ~skid_empty;
  assign take_input = load_out & skid_empty & in_valid;
  assign push = in_valid & ~take_input;
  assign source_present = ~skid_empty | in_valid;
  assign source_alive = skid_empty ? in_alive : head_alive;

  // CREDIT
  assign count_next = count + {2'b0, accept} - {2'b0, leave};
  assign room_next = count_next <= 3'(SKID);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_next;
  end

  // SKID ENTRIES
  // The arriving item is always written at the write pointer, and the pointer moves only when the
  // item did not go straight into the output register. The write enables then never wait for out_ready.
  generate
    for (genvar k = 0; k < SKID; k++) begin : skid_entry
      logic [WIDTH-1:0] data;

      assign skid_write[k] = in_valid & (write_pointer == 3'(k));

      lsq_clock_gate gate (
        .clk(clk),
        .enable(skid_write[k]),
        .scan_en(scan_en),
        .gated_clk(skid_clk[k])
      );

      always_ff @(posedge skid_clk[k]) begin
        data <= in_payload;
      end

      always_ff @(posedge clk) begin
        if (skid_write[k])
          skid_alive[k] <= in_alive;
        else
          skid_alive[k] <= skid_alive[k] & ~skid_kill[k];
      end

      assign skid_payload[k*WIDTH +: WIDTH] = data;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end
    else begin
      skid_count <= skid_count + {2'b0, push} - {2'b0, take_skid};
      if (take_skid)
        read_pointer <= (read_pointer == 3'(SKID - 1)) ? 3'd0 : read_pointer + 3'd1;
      if (push)
        write_pointer <= (write_pointer == 3'(SKID - 1)) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  // SKID HEAD
  // The pointer stays below SKID. Values past the last entry still read zero, so that every
  // pointer value has a defined result.
  always_comb begin
    head_alive = 1'b0;
    head_payload = '0;
    for (int k = 0; k < SKID; k++) begin
      if (read_pointer == 3'(k)) begin
        head_alive = skid_alive[k] & ~skid_kill[k];
        head_payload = skid_payload[k*WIDTH +: WIDTH];
      end
    end
  end

  // OUTPUT REGISTER
  // The reset opens the gate so that the control fields of the payload are known after reset.
  // The other bits then take whatever the input holds, which is never shown as valid.
  lsq_clock_gate out_gate (
    .clk(clk),
    .enable((load_out & source_present) | rst),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload <= (skid_empty ? in_payload : head_payload) & ~(RESET_MASK & {WIDTH{rst}});
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_occupied <= 1'b0;
    else if (load_out)
      out_occupied <= source_present;
  end

  always_ff @(posedge clk) begin
    if (load_out)
      out_valid <= rst_n & ~rst & source_present & source_alive;
    else
      out_valid <= rst_n & ~rst & ~out_kill;
  end

endmodule
