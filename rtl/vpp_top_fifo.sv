// First-in first-out queue whose head entry is a register of its own.
module vpp_top_fifo #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 8,
    parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   push,
    input  logic [WIDTH-1:0]       push_data,

    input  logic                   pop,
    output logic                   head_valid,
    output logic [WIDTH-1:0]       head_data,

    output logic [COUNT_WIDTH-1:0] count          // head included
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STORE_DEPTH - 1);

  logic [WIDTH-1:0]         store [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   store_count;
  logic                     head_open;
  logic                     store_empty;
  logic                     store_read;
  logic                     store_write;

  // CONTROL

  assign head_open = !head_valid | pop;
  assign store_empty = store_count == '0;
  assign store_read = head_open & !store_empty;
  assign store_write = push & !(head_open & store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (head_open) begin
        head_valid <= !store_empty | push;
      end

      if (store_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end

      if (store_read) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end

      store_count <= store_count + COUNT_WIDTH'(store_write) - COUNT_WIDTH'(store_read);
    end
  end

  assign count = store_count + COUNT_WIDTH'(head_valid);

  // DATA

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      head_data <= store[read_pointer];
    end else if (head_open & push) begin
      head_data <= push_data;
    end
  end

endmodule
