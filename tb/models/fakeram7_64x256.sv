// Behavioural model of the 64x256 single-port hit-list SRAM.
module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // The read port holds nothing: an idle cycle leaves junk on rd_out, so a
  // design that reads it late fails in the bench.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {8{$urandom()}};
    end
  end

endmodule
