module cbr_line_buf (
  input  logic         clk,
  input  logic         rst,

  output logic         alloc_ready,
  output logic [5:0]   alloc_slot,
  input  logic         alloc_take,

  input  logic         free0_valid,
  input  logic [5:0]   free0_slot,
  input  logic         free1_valid,
  input  logic [5:0]   free1_slot,

  input  logic         wr_valid,
  input  logic [5:0]   wr_slot,
  input  logic [255:0] wr_data,
  output logic         fill_valid,
  output logic [5:0]   fill_slot,

  input  logic         drain_valid,
  input  logic [5:0]   drain_slot,
  input  logic [5:0]   drain_tag,
  output logic         drain_ready,

  output logic         d_valid,
  output logic [5:0]   d_tag,
  output logic [255:0] d_data,
  input  logic         d_ready,

  input  logic         discard_valid,
  input  logic [5:0]   discard_slot,

  output logic [6:0]   used_count
);

  // slot state
  logic [63:0] free_map;
  logic [63:0] low_written;
  logic [63:0] line_full;
  logic [63:0] discard_pending;

  // write side
  logic       write_high;
  logic       write_done;
  logic [6:0] write_row;

  assign write_high = low_written[wr_slot];
  assign write_done = wr_valid && write_high;
  assign write_row  = {wr_slot, write_high};

  always_ff @(posedge clk) begin
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= write_done;
  end

  always_ff @(posedge clk) begin
    fill_slot <= wr_slot;
  end

  // discard
  logic discard_now;
  logic discard_later;
  logic write_free;

  assign discard_now   = discard_valid && (line_full[discard_slot] || (write_done && (wr_slot == discard_slot)));
  assign discard_later = discard_valid && !discard_now;
  assign write_free    = write_done && discard_pending[wr_slot];

  // drain queue
  localparam int QUEUE_DEPTH = 4;

  logic [5:0] queue_slot [QUEUE_DEPTH];
  logic [5:0] queue_tag  [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign drain_ready = queue_count != 3'(QUEUE_DEPTH);
  assign queue_push  = drain_valid && drain_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= drain_slot;
      queue_tag[queue_tail]  <= drain_tag;
    end
  end

  // read side
  // The read register of the macros is the output register. While the transmit side holds
  // a flit back, its row is read again, so the data never rests on what the macros keep
  // between reads. The line at the queue head stays there until its second flit has been
  // taken, and the next line is read one entry behind it.
  logic       output_half;
  logic       output_free;
  logic       issue_offset;
  logic [1:0] issue_entry;
  logic       issue_half;
  logic [5:0] issue_slot;
  logic       issue_ready;
  logic [6:0] read_row;
  logic       read_enable;
  logic       drain_free;

  assign output_free  = !d_valid || d_ready;
  assign issue_offset = d_valid && output_half;
  assign issue_entry  = queue_head + 2'(issue_offset);
  assign issue_half   = d_valid && !output_half;
  assign issue_slot   = queue_slot[issue_entry];
  assign issue_ready  = (queue_count > 3'(issue_offset)) && line_full[issue_slot];
  assign read_row     = output_free ? {issue_slot, issue_half} : {queue_slot[queue_head], output_half};
  assign read_enable  = queue_count != '0;
  assign queue_pop    = d_valid && d_ready && output_half;
  assign drain_free   = queue_pop;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    cbr_rf_128x64 u_rf (
      .clk   (clk),
      .we    (wr_valid),
      .waddr (write_row),
      .wdata (wr_data[64*m +: 64]),
      .re    (read_enable),
      .raddr (read_row),
      .rdata (d_data[64*m +: 64])
    );
  end

  assign d_tag = queue_tag[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      d_valid     <= 1'b0;
      output_half <= 1'b0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (output_free) begin
        d_valid     <= issue_ready;
        output_half <= issue_half;
      end
    end
  end

  // free list
  logic [63:0] release_map;
  logic [63:0] first_free;
  logic [63:0] lower_free;
  logic [5:0]  first_slot;

  always_comb begin
    release_map = '0;
    if (free0_valid)
      release_map[free0_slot] = 1'b1;
    if (free1_valid)
      release_map[free1_slot] = 1'b1;
    if (drain_free)
      release_map[queue_slot[queue_head]] = 1'b1;
    if (discard_now)
      release_map[discard_slot] = 1'b1;
    if (write_free)
      release_map[wr_slot] = 1'b1;
  end

  // lowest free slot, refilling the offered slot when it is taken
  assign lower_free[0] = 1'b0;

  for (genvar i = 1; i < 64; i++) begin : g_lower
    assign lower_free[i] = lower_free[i-1] | free_map[i-1];
  end

  assign first_free = free_map & ~lower_free;

  always_comb begin
    first_slot = '0;
    for (int i = 0; i < 64; i++) begin
      first_slot = first_slot | (6'(i) & {6{first_free[i]}});
    end
  end

  logic refill;

  assign refill = alloc_take || !alloc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map    <= {{63{1'b1}}, 1'b0};
      alloc_ready <= 1'b1;
      alloc_slot  <= '0;
    end else begin
      free_map <= (free_map & ~(refill ? first_free : 64'd0)) | release_map;
      if (refill) begin
        alloc_ready <= free_map != '0;
        alloc_slot  <= first_slot;
      end
    end
  end

  // slot states
  logic [63:0] write_map;
  logic [63:0] discard_map;

  always_comb begin
    write_map = '0;
    if (wr_valid)
      write_map[wr_slot] = 1'b1;
    discard_map = '0;
    if (discard_later)
      discard_map[discard_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_written     <= '0;
      line_full       <= '0;
      discard_pending <= '0;
    end else begin
      low_written     <= (low_written ^ write_map) & ~release_map;
      line_full       <= (line_full | (write_map & low_written)) & ~release_map;
      discard_pending <= (discard_pending | discard_map) & ~release_map;
    end
  end

  // slots in use, counted a cycle late
  logic [2:0] release_count;
  logic       count_take;
  logic [2:0] count_release;

  assign release_count = 3'(free0_valid) + 3'(free1_valid) + 3'(drain_free) + 3'(discard_now) + 3'(write_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_take    <= 1'b0;
      count_release <= '0;
      used_count    <= '0;
    end else begin
      count_take    <= alloc_take && alloc_ready;
      count_release <= release_count;
      used_count    <= used_count + 7'(count_take) - 7'(count_release);
    end
  end

endmodule
