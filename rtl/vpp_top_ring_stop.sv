// Ring stop of the top, with the head registers, the tail and the ring side of the apply.
module vpp_top_ring_stop (
    input  logic        clk,               // clk_ring
    input  logic        rst_n,             // synchronized ring reset

    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [31:0] ring_in_data,

    output logic        head_valid,
    output logic [31:0] head_data,
    output logic        head_live,

    input  logic        tail_valid,
    input  logic [31:0] tail_data,
    input  logic        tail_live,

    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    output logic        map_load,          // CONTROL bit 0
    output logic        apply_request,
    input  logic        core_map_load,     // clk_core
    input  logic        core_apply_busy,   // clk_core
    input  logic        core_apply_ack,    // clk_core
    input  logic        core_apply_idle    // clk_core
);

  localparam logic [2:0] TOP_STOP = 3'd7;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_APPLY = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_REVISION = 8'h03;
  localparam logic [19:0] REVISION = 20'd0;

  logic        map_load_seen;
  logic        apply_busy;
  logic        apply_ack;
  logic        apply_idle;
  logic        accept;
  logic        addressed;
  logic        write;
  logic [7:0]  address;
  logic [19:0] read_value;
  logic        control_write;
  logic        apply_write;
  logic        tail_apply;
  logic        apply_pending;
  logic        apply_pending_next;
  logic        apply_released;     // acknowledge seen and request dropped
  logic        apply_done;
  logic        live_seen;

  // CORE STATUS

  vpp_sync u_sync_map_load (
      .clk     (clk),
      .data_in (core_map_load),
      .data_out(map_load_seen)
  );

  vpp_sync u_sync_apply_busy (
      .clk     (clk),
      .data_in (core_apply_busy),
      .data_out(apply_busy)
  );

  vpp_sync u_sync_apply_ack (
      .clk     (clk),
      .data_in (core_apply_ack),
      .data_out(apply_ack)
  );

  vpp_sync u_sync_apply_idle (
      .clk     (clk),
      .data_in (core_apply_idle),
      .data_out(apply_idle)
  );

  // HEAD DECODE

  assign accept = ring_in_valid & ring_in_ready;
  assign addressed = ring_in_data[31:29] == TOP_STOP;
  assign write = ring_in_data[28];
  assign address = ring_in_data[27:20];
  assign control_write = accept & addressed & write & (address == ADDRESS_CONTROL);
  assign apply_write = accept & addressed & write & (address == ADDRESS_APPLY);

  always_comb begin
    case (address)
      ADDRESS_CONTROL:  read_value = {19'd0, map_load};
      ADDRESS_STATUS:   read_value = {18'd0, map_load_seen, apply_pending};
      ADDRESS_REVISION: read_value = REVISION;
      default:          read_value = '0;
    endcase
  end

  // HEAD REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_live <= 1'b0;
    end else begin
      head_valid <= accept;
      head_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      head_data[31:20] <= ring_in_data[31:20];
      head_data[19:0] <= (addressed & !write) ? read_value : ring_in_data[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_load <= 1'b0;
    end else if (control_write) begin
      map_load <= ring_in_data[0];
    end
  end

  // TAIL

  assign tail_apply = tail_valid & (tail_data[31:29] == TOP_STOP) & tail_data[28] & (tail_data[27:20] == ADDRESS_APPLY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      live_seen <= 1'b0;
    end else begin
      ring_out_valid <= tail_valid;
      live_seen <= tail_live;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid) begin
      ring_out_data <= tail_data;
    end
  end

  // APPLY HANDSHAKE

  // The request is raised only when the APPLY packet has come round, so every earlier write has landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
      apply_released <= 1'b0;
    end else begin
      if (apply_pending & !apply_request & !apply_released & tail_apply) begin
        apply_request <= 1'b1;
      end else if (apply_ack) begin
        apply_request <= 1'b0;
      end

      if (apply_request & apply_ack) begin
        apply_released <= 1'b1;
      end else if (apply_done) begin
        apply_released <= 1'b0;
      end
    end
  end

  // The acknowledge falling is not enough: a core reset clears it, and a core that then leaves reset
  // while it still sees the dropped request runs the apply again. The core is done only when it
  // reports itself idle with the request seen low, which it cannot while it is in reset.
  assign apply_done = apply_released & !apply_ack & apply_idle;
  assign apply_pending_next = apply_write | (apply_pending & !apply_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= apply_pending_next;
    end
  end

  // READY

  // After a ring reset the core may still be finishing an apply, so ready also waits for its busy flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= live_seen & !apply_busy & !apply_pending_next;
    end
  end

endmodule
