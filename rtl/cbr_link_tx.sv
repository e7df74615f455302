module cbr_link_tx (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [2:0]            s_valid,
  input  cbr_pkg::hdr_t [2:0]   s_hdr,
  output logic [2:0]            s_ready,

  input  logic                  d_valid,
  input  logic [5:0]            d_tag,
  input  logic [255:0]          d_data,
  output logic                  d_ready,

  input  logic [3:0]            tx_credit,
  input  logic                  credit_enable,
  output logic                  tx_valid,
  output logic [263:0]          tx_flit
);

  // credit register at the pins
  // Credits count only from the cycle in which the slice can return its own, so a partner
  // that left reset early cannot leave a count behind from the sweep.
  logic [3:0] credit_in;

  always_ff @(posedge clk) begin
    if (rst)
      credit_in <= '0;
    else
      credit_in <= tx_credit & {4{credit_enable}};
  end

  // credit counters
  logic [5:0] credits [4];
  logic [3:0] available;
  logic [3:0] request;
  logic [3:0] grant;

  for (genvar v = 0; v < 4; v++) begin : g_credit
    assign available[v] = (credits[v] != '0) || credit_in[v];

    always_ff @(posedge clk) begin
      if (rst)
        credits[v] <= '0;
      else
        credits[v] <= credits[v] + 6'(credit_in[v]) - 6'(grant[v]);
    end
  end

  assign request = {d_valid, s_valid} & available;

  // round-robin arbitration, the channel after the last grant first
  logic [3:0] last;
  logic [7:0] doubled;
  logic [7:0] rotated_grant;
  logic [3:0] mask;

  always_comb begin
    mask = '0;
    for (int v = 0; v < 4; v++) begin
      mask[v] = (last[v] == 1'b0) && ((last & ((4'd1 << v) - 4'd1)) != '0);
    end
  end

  assign doubled       = {request, request & mask};
  assign rotated_grant = doubled & ~(doubled - 8'd1);
  assign grant         = rotated_grant[7:4] | rotated_grant[3:0];

  always_ff @(posedge clk) begin
    if (rst)
      last <= 4'b1000;
    else if (grant != '0)
      last <= grant;
  end

  assign s_ready = grant[2:0];
  assign d_ready = grant[3];

  // flit encode
  logic [263:0] header_flit [3];
  logic [263:0] data_flit;
  logic [263:0] next_flit;

  for (genvar v = 0; v < 3; v++) begin : g_encode
    always_comb begin
      header_flit[v]          = '0;
      header_flit[v][263:262] = 2'(v);
      header_flit[v][261:256] = s_hdr[v].op;
      header_flit[v][81]      = s_hdr[v].poison;
      header_flit[v][80]      = s_hdr[v].timeout;
      header_flit[v][77:72]   = s_hdr[v].tag;
      header_flit[v][67:64]   = s_hdr[v].agent;
      header_flit[v][63:56]   = s_hdr[v].trk;
      header_flit[v][55:48]   = s_hdr[v].txn;
      header_flit[v][45:0]    = s_hdr[v].addr;
    end
  end

  assign data_flit = {2'd3, d_tag, d_data};

  always_comb begin
    next_flit = '0;
    for (int v = 0; v < 3; v++) begin
      next_flit = next_flit | (header_flit[v] & {264{grant[v]}});
    end
    next_flit = next_flit | (data_flit & {264{grant[3]}});
  end

  // transmit register at the pins
  always_ff @(posedge clk) begin
    if (rst)
      tx_valid <= 1'b0;
    else
      tx_valid <= grant != '0;
  end

  // The flit register holds the complement of the flit. The kit's flip-flops have only
  // an inverting output, which then drives the pins without an inverter on every bit.
  logic [263:0] tx_flit_n;

  always_ff @(posedge clk) begin
    tx_flit_n <= ~next_flit;
  end

  assign tx_flit = ~tx_flit_n;

endmodule
