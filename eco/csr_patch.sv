// Functional ECO of the register block, release 1.0 to 1.1: the bit positions of
// ERR_INJECT. Inputs are nets of the routed release 1.0 netlist, register outputs as
// their flops drive them (the complement) or the cut-open inputs of the read-back register.
module csr_patch (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request_sync_n,
  input  logic        request_seen_n,
  input  logic        request_write_n,
  input  logic [9:0]  request_index_n,
  input  logic [19:8] request_wdata_n,
  input  logic [19:8] read_hold_old,
  output logic [19:8] read_hold_next,
  output logic [5:0]  err_inject_first,
  output logic [5:0]  err_inject_second
);

  localparam logic [9:0] ERR_INJECT = 10'h00C;

  logic        rst;
  logic        request_event;
  logic        write_err_inject;
  logic        read_err_inject;
  logic [19:8] request_wdata;

  assign rst              = !reset_n;
  assign request_event    = request_sync_n != request_seen_n;
  assign read_err_inject  = request_event && (~request_index_n == ERR_INJECT);
  assign write_err_inject = read_err_inject && !request_write_n;
  assign request_wdata    = ~request_wdata_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_inject_first  <= 6'd0;
      err_inject_second <= 6'd0;
    end else if (write_err_inject) begin
      err_inject_first  <= request_wdata[13:8];
      err_inject_second <= request_wdata[19:14];
    end
  end

  // release 1.0 read zeros here for ERR_INJECT
  assign read_hold_next = read_hold_old | ({12{read_err_inject}} & {err_inject_second, err_inject_first});

endmodule
