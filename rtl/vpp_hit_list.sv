// Queue of projected hits between the projection and the sampler.
module vpp_hit_list (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         record_valid,
    input  logic [255:0] record,

    output logic         head_valid,
    output logic [255:0] head_record,
    input  logic         head_take,

    output logic         full_flag
);

  localparam int FULL_LEVEL = 56;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored_count;      // written, not yet read out of the macro
  logic [6:0]   occupancy;         // written, not yet taken by the sampler
  logic [6:0]   occupancy_next;
  logic         head_free;
  logic         memory_read;
  logic         bypass_read;
  logic         read_issue;
  logic         read_pending;
  logic         read_from_bypass;
  logic [255:0] bypass_record;
  logic [255:0] memory_data;

  // READ ISSUE

  // A read may start only when its data can be loaded into the head register in the next cycle.
  assign head_free = (!head_valid || head_take) && !read_pending;

  // The macro is busy with a write, so a record that arrives at an empty queue is read from the write data instead.
  assign memory_read = head_free && !record_valid && (stored_count != 0);
  assign bypass_read = head_free && record_valid && (stored_count == 0);
  assign read_issue = memory_read || bypass_read;

  // MACRO
  sram_64x256 u_hit_list (
      .clk         (clk),
      .chip_enable (record_valid || memory_read),
      .write_enable(record_valid),
      .address     (record_valid ? write_pointer : read_pointer),
      .write_data  (record),
      .read_data   (memory_data)
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (record_valid)
      write_pointer <= write_pointer + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pointer <= '0;
    else if (read_issue)
      read_pointer <= read_pointer + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stored_count <= '0;
    else
      stored_count <= stored_count + {6'd0, record_valid} - {6'd0, read_issue};
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    read_from_bypass <= bypass_read;
  end

  always_ff @(posedge clk) begin
    if (bypass_read)
      bypass_record <= record;
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (read_pending)
      head_valid <= 1'b1;
    else if (head_take)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      head_record <= read_from_bypass ? bypass_record : memory_data;
  end

  // OCCUPANCY AND FLAG
  assign occupancy_next = occupancy + {6'd0, record_valid} - {6'd0, head_take};

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else
      occupancy <= occupancy_next;
  end

  // The flag resets to 1 so that the top issues nothing while this slice is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      full_flag <= 1'b1;
    else
      full_flag <= (occupancy_next >= 7'(FULL_LEVEL));
  end

endmodule
