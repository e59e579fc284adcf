// Drain queue of completed halves in completion order, with a registered head
module rwb_slice_drain_queue #(
  parameter int WIDTH = 7,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [DEPTH-1:0]     read_select;
  logic [WIDTH-1:0]     stored_head;
  logic [POINTER_W:0]   count;
  logic                 storage_empty;
  logic                 head_load;
  logic                 take;
  logic                 bypass;
  logic                 store;

  assign storage_empty = (count == '0);
  assign head_load = !head_valid || pop;
  assign take = head_load && !storage_empty;
  assign bypass = head_load && storage_empty && push;
  assign store = push && !bypass;

  // storage
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + (POINTER_W + 1)'(store) - (POINTER_W + 1)'(take);
    end
  end

  // A one-hot read pointer turns the head read into an AND-OR tree without a wide select.
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head = stored_head | ({WIDTH{read_select[entry]}} & storage[entry]);
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !storage_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_data <= stored_head;
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

  // Every half is queued at most once, so the storage plus the head can never fill.
  assert property (@(posedge clk) disable iff (!rst_n) !(store && count == (POINTER_W + 1)'(DEPTH)))
    else $error("drain queue overflow");

endmodule
