// Broadcast of voxels and feature writes along the spine, at equal depth to every slice column.
module vpp_top_broadcast #(
    parameter int COLUMNS = 3
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         issue_valid,
    input  logic         issue_apply,
    input  logic [179:0] issue_voxel,
    input  logic         write_valid,
    input  logic [141:0] write_word,

    output logic         column_valid [COLUMNS],
    output logic         column_apply [COLUMNS],
    output logic         column_write_valid [COLUMNS],
    output logic [179:0] column_word [COLUMNS]     // voxel, or the feature write in bits 141 to 0
);

  logic         spine_valid;
  logic         spine_apply;
  logic         spine_write_valid;
  logic [179:0] spine_word;

  // SPINE STAGE

  // Voxels and feature writes share the spine registers. The map fence in the ingress never lets
  // both be valid in one cycle, and the voxel takes the registers if they ever were.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_apply <= 1'b0;
      spine_write_valid <= 1'b0;
    end else begin
      spine_valid <= issue_valid;
      spine_apply <= issue_apply;
      spine_write_valid <= write_valid & !issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      spine_word <= issue_voxel;
    end else if (write_valid) begin
      spine_word <= {38'd0, write_word};
    end
  end

  // COLUMN STAGE

  // Every column has its own copy, placed between its two slices, so the last wire is short.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[column] <= 1'b0;
        column_apply[column] <= 1'b0;
        column_write_valid[column] <= 1'b0;
      end else begin
        column_valid[column] <= spine_valid;
        column_apply[column] <= spine_apply;
        column_write_valid[column] <= spine_write_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (spine_valid | spine_write_valid) begin
        column_word[column] <= spine_word;
      end
    end
  end

endmodule
