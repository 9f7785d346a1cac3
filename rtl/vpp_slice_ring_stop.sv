// Register ring stop of a slice, holding the camera's shadow registers.
module vpp_slice_ring_stop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   slice_id,
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    input  logic         ring_in_live,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,
    output logic         ring_out_live,
    output logic [239:0] shadow_matrix,
    output logic         shadow_enable,
    output logic [255:0] shadow_bias
);

  // PACKET FIELDS
  logic [2:0]  stop;
  logic        write;
  logic [7:0]  address;
  logic [19:0] value;

  assign {stop, write, address, value} = ring_in_data;

  // ADDRESS DECODE
  logic own;
  logic matrix_select;
  logic enable_select;

  assign own           = ring_in_valid && (stop == slice_id);
  assign matrix_select = (address[7:4] == 4'h0) && (address[3:2] != 2'b11);
  assign enable_select = (address == 8'h10);

  // SHADOW REGISTERS
  // Writes are ignored while the stop is in reset, because their packets are lost. The registers
  // themselves keep their contents through a ring reset.
  logic        store;
  logic [19:0] matrix [12];

  assign store = rst_n && own && write;

  always_ff @(posedge clk) begin
    if (store && matrix_select) begin
      matrix[address[3:0]] <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (store && enable_select) begin
      shadow_enable <= value[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      shadow_matrix[20 * k +: 20] = matrix[k];
    end
  end

  assign shadow_bias = '0;

  // READ DATA
  logic [19:0] read_value;

  always_comb begin
    read_value = '0;
    if (matrix_select) begin
      read_value = matrix[address[3:0]];
    end
    if (enable_select) begin
      read_value = {19'b0, shadow_enable};
    end
  end

  // PACKET REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_live  <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_live  <= ring_in_live;
    end
  end

  always_ff @(posedge clk) begin
    if (own && !write) begin
      ring_out_data <= {stop, write, address, read_value};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
