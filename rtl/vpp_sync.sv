// Two-stage synchronizer for a single level signal.
module vpp_sync (
    input  logic clk,
    input  logic data_in,   // from another clock domain
    output logic data_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  assign data_out = stage_2;

endmodule
