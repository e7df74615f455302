module cbr_tracker_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count,
  output logic [DEPTH-1:0] slot_valid,
  output logic [WIDTH-1:0] slot_data [DEPTH]
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;

  assign head_valid = count != '0;
  assign head_data  = storage[read_index];

  // every slot, for matching against what waits in the queue
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [INDEX_WIDTH-1:0] distance;

    assign distance         = INDEX_WIDTH'(slot) - read_index;
    assign slot_valid[slot] = 3'(distance) < count;
    assign slot_data[slot]  = storage[slot];
  end

  always_ff @(posedge clk) begin
    if (push)
      storage[write_index] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop && head_valid)
        read_index <= read_index + 1'b1;
      count <= count + 3'(push) - 3'(pop && head_valid);
    end
  end

endmodule
