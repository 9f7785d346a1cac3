// Two-entry output buffer in front of the fused_ port.
module vpp_fusion_output (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic [146:0] in_word,           // {index, views, data}
    output logic         advance,           // the fusion pipeline may move

    output logic         fused_valid,
    input  logic         fused_ready,
    output logic [146:0] fused_word,
    output logic         fused_taken        // a result left in the previous cycle
);

  logic         hold_valid;
  logic [146:0] hold_word;
  logic         push;
  logic         output_open;

  // The pipeline stops on the hold register alone, so fused_ready reaches only the registers below.
  assign advance = !hold_valid;
  assign push = in_valid & advance;
  assign output_open = !fused_valid | fused_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fused_valid <= 1'b0;
      hold_valid <= 1'b0;
      fused_taken <= 1'b0;
    end else begin
      if (output_open) begin
        fused_valid <= hold_valid | push;
        hold_valid <= 1'b0;
      end else if (push) begin
        hold_valid <= 1'b1;
      end
      fused_taken <= fused_valid & fused_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      fused_word <= hold_valid ? hold_word : in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (push & !output_open) begin
      hold_word <= in_word;
    end
  end

endmodule
