// Behavioural model of the 256x128 single-port feature SRAM.
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // The read port holds nothing: an idle cycle leaves junk on rd_out, so a
  // design that reads it late fails in the bench.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {4{$urandom()}};
    end
  end

endmodule
