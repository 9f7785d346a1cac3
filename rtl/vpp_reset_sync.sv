// Reset synchronizer whose output acts as a synchronous active-low reset.
module vpp_reset_sync (
    input  logic clk,
    input  logic rst_in_n,    // asynchronous at the pin
    input  logic test_mode,
    output logic rst_out_n
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  always_ff @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // In test mode the pin drives the reset directly, so scan controls it
  assign rst_out_n = test_mode ? rst_in_n : stage_3;

endmodule
