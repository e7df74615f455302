module cbr_link_rx #(
  parameter int REQ_DEPTH   = 8,
  parameter int SNP_DEPTH   = 8,
  parameter int RSP_DEPTH   = 8,
  parameter int DAT_CREDITS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  rx_valid,
  input  logic [263:0]          rx_flit,
  output logic [3:0]            rx_credit,
  input  logic [3:0]            credit_hold,

  output logic [2:0]            q_valid,
  output cbr_pkg::hdr_t [2:0]   q_hdr,
  output logic [2:0][5:0]       q_folds,
  input  logic [2:0]            q_pop,
  output logic [4:0]            snp_held,

  output logic                  dat_valid,
  output logic [5:0]            dat_tag,
  output logic [255:0]          dat_data
);

  localparam int DEPTH [3] = '{REQ_DEPTH, SNP_DEPTH, RSP_DEPTH};

  // A port without a REQ queue faces A's home, whose snoops name no agent and whose replies
  // carry neither agent nor trk. B's WbReq carries no tag and B's replies no txn. A queue
  // keeps only what its messages carry, and drops the address of a reply and the flags.
  localparam bit HOME_PORT = REQ_DEPTH == 0;

  function automatic cbr_pkg::hdr_t kept_fields(int vc);
    cbr_pkg::hdr_t keep;
    keep       = '0;
    keep.op    = '1;
    keep.tag   = (vc == cbr_pkg::VC_SNP && !HOME_PORT) ? '0 : '1;
    keep.agent = HOME_PORT ? '0 : '1;
    keep.trk   = (vc == cbr_pkg::VC_RSP && !HOME_PORT) ? '1 : '0;
    keep.txn   = (vc == cbr_pkg::VC_RSP && !HOME_PORT) ? '0 : '1;
    keep.addr  = (vc == cbr_pkg::VC_RSP) ? '0 : '1;
    return keep;
  endfunction

  function automatic int packed_position(cbr_pkg::hdr_t keep, int position);
    int count;
    count = 0;
    for (int b = 0; b < position; b++)
      count += int'(keep[b]);
    return count;
  endfunction

  // fields that any queue of this port keeps
  function automatic cbr_pkg::hdr_t port_fields();
    cbr_pkg::hdr_t keep;
    keep = '0;
    for (int vc = 0; vc < 3; vc++)
      if (DEPTH[vc] != 0)
        keep = keep | kept_fields(vc);
    return keep;
  endfunction

  localparam cbr_pkg::hdr_t PORT_KEEP  = port_fields();
  localparam int            HEAD_WIDTH = $countones(PORT_KEEP);

  // receive register at the pins
  logic         in_valid;
  logic [263:0] in_flit;

  logic         head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      in_valid   <= rx_valid;
      head_valid <= rx_valid;
    end
  end

  function automatic cbr_pkg::hdr_t flit_header(logic [263:0] flit);
    cbr_pkg::hdr_t hdr;
    hdr.op      = flit[261:256];
    hdr.poison  = flit[81];
    hdr.timeout = flit[80];
    hdr.tag     = flit[77:72];
    hdr.agent   = flit[67:64];
    hdr.trk     = flit[63:56];
    hdr.txn     = flit[55:48];
    hdr.addr    = flit[45:0];
    return hdr;
  endfunction

  // The header fields are captured twice: in_flit feeds the queues and the line buffer, and
  // in_head only the consumers through the bypass, so that their logic sees a lightly loaded flop.
  // The bank hash folds are taken from the pins, ahead of the register.
  cbr_pkg::hdr_t         pin_hdr;
  logic [HEAD_WIDTH-1:0] pin_fields;
  logic [HEAD_WIDTH-1:0] in_head;
  logic [1:0]            in_head_vc;
  logic [5:0]            in_folds;

  assign pin_hdr = flit_header(rx_flit);

  always_ff @(posedge clk) begin
    in_flit    <= rx_flit;
    in_head    <= pin_fields;
    in_head_vc <= rx_flit[263:262];
    in_folds   <= cbr_pkg::tag_folds(cbr_pkg::line_tag(pin_hdr.addr));
  end

  logic [1:0]    in_vc;
  cbr_pkg::hdr_t in_hdr;
  cbr_pkg::hdr_t bypass_hdr;

  assign in_vc  = in_flit[263:262];
  assign in_hdr = flit_header(in_flit);

  for (genvar b = 0; b < $bits(cbr_pkg::hdr_t); b++) begin : g_head_bit
    if (PORT_KEEP[b]) begin : g_kept
      assign pin_fields[packed_position(PORT_KEEP, b)] = pin_hdr[b];
      assign bypass_hdr[b]                             = in_head[packed_position(PORT_KEEP, b)];
    end else begin : g_dropped
      assign bypass_hdr[b] = 1'b0;
    end
  end

  // data flits leave at once
  assign dat_valid = in_valid && (in_vc == 2'd3);
  assign dat_tag   = in_flit[261:256];
  assign dat_data  = in_flit[255:0];

  // credit for a data flit
  localparam int DAT_WIDTH = $clog2(DAT_CREDITS + 1);

  logic [DAT_WIDTH-1:0] dat_owed;
  logic                 dat_credit;
  logic                 dat_credit_out;

  assign dat_credit = (dat_owed != '0) && !credit_hold[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      dat_owed       <= DAT_WIDTH'(DAT_CREDITS);
      dat_credit_out <= 1'b0;
    end else begin
      dat_owed       <= dat_owed + DAT_WIDTH'(dat_valid) - DAT_WIDTH'(dat_credit);
      dat_credit_out <= dat_credit;
    end
  end

  assign rx_credit[3] = dat_credit_out;

  // header queues
  // The head of a queue sits in a register of its own, so the consumer sees either that
  // register or the receive register and never the storage read mux. The storage holds the
  // entries behind the head, one fewer than the credits, and carries no bank hash folds,
  // which are worked out again as an entry moves up to the head.
  for (genvar v = 0; v < 3; v++) begin : g_queue
    if (DEPTH[v] == 0) begin : g_none
      if (v == cbr_pkg::VC_SNP) begin : g_held
        assign snp_held = '0;
      end
      assign q_valid[v]   = 1'b0;
      assign q_hdr[v]     = '0;
      assign q_folds[v]   = '0;
      assign rx_credit[v] = 1'b0;
    end else begin : g_fifo
      localparam bit            REPLY       = v == cbr_pkg::VC_RSP;
      localparam cbr_pkg::hdr_t KEEP        = kept_fields(v);
      localparam int            WIDTH       = $countones(KEEP);
      localparam int            SLOTS       = DEPTH[v] - 1;
      localparam int            INDEX_WIDTH = (SLOTS > 1) ? $clog2(SLOTS) : 1;
      localparam int            COUNT_WIDTH = $clog2(DEPTH[v] + 1);

      logic [WIDTH-1:0]       entry [SLOTS];
      logic [WIDTH-1:0]       in_fields;
      logic [WIDTH-1:0]       next_fields;
      logic [WIDTH-1:0]       head;
      logic [WIDTH-1:0]       head_next;
      cbr_pkg::hdr_t          head_hdr;
      cbr_pkg::hdr_t          next_hdr;
      logic                   stored;
      logic                   shown;
      logic [INDEX_WIDTH-1:0] write_index;
      logic [INDEX_WIDTH-1:0] read_index;
      logic [COUNT_WIDTH-1:0] count;
      logic [COUNT_WIDTH-1:0] count_next;
      logic [COUNT_WIDTH-1:0] owed;
      logic                   push;
      logic                   pop;
      logic                   store;
      logic                   advance;
      logic                   take_next;
      logic                   take_in;
      logic                   credit;
      logic                   credit_out;

      // field packing
      for (genvar b = 0; b < $bits(cbr_pkg::hdr_t); b++) begin : g_bit
        if (KEEP[b]) begin : g_kept
          assign in_fields[packed_position(KEEP, b)] = in_hdr[b];
          assign head_hdr[b]                         = head[packed_position(KEEP, b)];
          assign next_hdr[b]                         = next_fields[packed_position(KEEP, b)];
        end else begin : g_dropped
          assign head_hdr[b] = 1'b0;
          assign next_hdr[b] = 1'b0;
        end
      end

      // An arrival goes to the head register when the queue is empty and to the storage
      // otherwise. When the head leaves in the same cycle the arrival is written to both
      // and the storage skips it, so the write enables never wait for the pop.
      assign push       = in_valid && (in_vc == 2'(v));
      assign q_valid[v] = shown || (head_valid && (in_head_vc == 2'(v)));
      assign q_hdr[v]   = shown ? head_hdr : (bypass_hdr & KEEP);
      assign pop        = q_pop[v] && q_valid[v];
      assign store      = push && stored;
      assign advance    = take_next || (pop && store);
      assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      assign credit     = (owed != '0) && !credit_hold[v];

      assign next_fields = entry[read_index];

      assign take_next = pop && (count > COUNT_WIDTH'(1));
      assign take_in   = push && ((count == '0) || pop);
      assign head_next = take_next ? next_fields : (take_in ? in_fields : head);

      always_ff @(posedge clk) begin
        if (store)
          entry[write_index] <= in_fields;
        head <= head_next;
      end

      if (REPLY) begin : g_reply
        assign q_folds[v] = '0;
      end else begin : g_request
        logic [5:0] head_folds;
        logic [5:0] head_folds_next;
        logic [5:0] next_folds;

        assign next_folds = cbr_pkg::tag_folds(cbr_pkg::line_tag(next_hdr.addr));
        assign q_folds[v] = shown ? head_folds : in_folds;

        assign head_folds_next = take_next ? next_folds : (take_in ? in_folds : head_folds);

        always_ff @(posedge clk) begin
          head_folds <= head_folds_next;
        end
      end

      // shown is a copy of stored that selects the outputs alone, to keep that select fast
      always_ff @(posedge clk) begin
        if (rst) begin
          write_index <= '0;
          read_index  <= '0;
          count       <= '0;
          stored      <= 1'b0;
          shown       <= 1'b0;
          owed        <= COUNT_WIDTH'(DEPTH[v]);
          credit_out  <= 1'b0;
        end else begin
          if (store)
            write_index <= (write_index == INDEX_WIDTH'(SLOTS - 1)) ? '0 : write_index + 1'b1;
          if (advance)
            read_index <= (read_index == INDEX_WIDTH'(SLOTS - 1)) ? '0 : read_index + 1'b1;
          count      <= count_next;
          stored     <= count_next != '0;
          shown      <= count_next != '0;
          owed       <= owed + COUNT_WIDTH'(pop) - COUNT_WIDTH'(credit);
          credit_out <= credit;
        end
      end

      assign rx_credit[v] = credit_out;

      // snoops not yet taken, the one arriving now included
      if (v == cbr_pkg::VC_SNP) begin : g_held
        assign snp_held = 5'(count) + 5'(push);
      end
    end
  end

endmodule
