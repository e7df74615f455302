module cbr_drain_order (
  input  logic       clk,
  input  logic       rst,

  // drain requests: port 0 from the tracker, port 1 from the writeback buffer
  input  logic [1:0] request_valid,
  input  logic [5:0] request_slot [2],
  input  logic [5:0] request_tag [2],
  input  logic [6:0] request_owner [2],
  output logic [1:0] request_ready,

  // toward the line buffer
  output logic       drain_valid,
  output logic [5:0] drain_slot,
  output logic [5:0] drain_tag,
  input  logic       drain_ready,

  // flits accepted by port A
  input  logic       flit_sent,

  // a line that has left, with the owner that queued it
  output logic [1:0] done_valid,
  output logic [6:0] done_owner
);

  // The line buffer sends lines in the order queued, two flits each, so every
  // second flit accepted ends the oldest line. It keeps a line in its own queue of four
  // until that flit, so no more than four are ever open here.
  localparam int DEPTH = 4;

  logic [7:0] owner [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       second_half;
  logic       port;
  logic       push;
  logic       pop;

  assign port          = !request_valid[0];
  assign drain_valid   = (request_valid != '0) && (count != 3'(DEPTH));
  assign drain_slot    = request_slot[port];
  assign drain_tag     = request_tag[port];
  assign push          = drain_valid && drain_ready;
  assign pop           = flit_sent && second_half;

  always_comb begin
    request_ready       = '0;
    request_ready[port] = push;
  end

  always_ff @(posedge clk) begin
    if (push)
      owner[write_index] <= {port, request_owner[port]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      second_half <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      if (flit_sent)
        second_half <= !second_half;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_comb begin
    done_valid                     = '0;
    done_valid[owner[read_index][7]] = pop;
  end

  assign done_owner = owner[read_index][6:0];

endmodule
