// Voxel and feature inputs, issue towards the slices and the core side of the apply.
module vpp_top_ingress #(
    parameter int ISSUE_INTERVAL = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         voxel_valid,
    output logic         voxel_ready,
    input  logic [179:0] voxel_word,            // {query, index, z, y, x}

    input  logic         feat_valid,
    output logic         feat_ready,
    input  logic [141:0] feat_word,             // {camera, addr, data}

    input  logic [5:0]   full_flag,
    input  logic         view_nearly_full,
    input  logic         fused_taken,

    input  logic         ring_reset_n,          // the ring reset pin
    input  logic         ring_map_load,         // clk_ring
    input  logic         ring_apply_request,    // clk_ring
    output logic         map_load,
    output logic         apply_busy,
    output logic         apply_ack,
    output logic         apply_idle,            // out of reset, no apply, request seen low

    output logic         issue_valid,
    output logic         issue_apply,
    output logic [179:0] issue_voxel,

    output logic         write_valid,
    output logic [141:0] write_word
);

  localparam int PACE_WIDTH = $clog2(ISSUE_INTERVAL);
  localparam int APPLY_SETTLE = 24;
  localparam int WRITE_DRAIN = 6;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_MARKER,
    APPLY_SETTLE_WAIT,
    APPLY_DONE
  } apply_state_t;

  logic                  apply_request;
  logic                  apply_request_seen;
  logic                  map_load_sync;
  logic                  map_load_seen;
  logic                  ring_reset_sync_n;
  logic [179:0]          voxel_entry [2];
  logic [1:0]            voxel_count;
  logic [1:0]            voxel_count_next;
  logic                  voxel_write_pointer;
  logic                  voxel_read_pointer;
  logic                  voxel_accept;
  logic                  voxel_accepted;        // voxel_accept one cycle later
  logic                  voxel_pop;
  logic                  marker_issue;
  logic                  slot_open;
  logic [PACE_WIDTH-1:0] pace;
  logic                  full_any;
  apply_state_t          apply_state;
  logic [4:0]            settle_count;
  logic                  feat_accept;
  logic [2:0]            write_drain;
  logic                  write_busy;
  logic [7:0]            unfused;               // accepted voxels not yet taken on fused_

  // SYNCHRONIZERS FROM THE RING

  vpp_sync u_sync_map_load (
      .clk     (clk),
      .data_in (ring_map_load),
      .data_out(map_load_seen)
  );

  // CONTROL is unknown until the ring reset has reached it, which at power-up can be
  // after the core reset ends. The ring reset pin, seen in the core, holds map_load
  // clear until then, so neither ready takes an unknown value.
  vpp_sync u_sync_ring_reset (
      .clk     (clk),
      .data_in (ring_reset_n),
      .data_out(ring_reset_sync_n)
  );

  assign map_load_sync = map_load_seen & ring_reset_sync_n;

  // map_load as the core sees it changes in the same cycle as voxel_ready and feat_ready respond.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_load <= 1'b0;
    end else begin
      map_load <= map_load_sync;
    end
  end

  vpp_sync u_sync_apply_request (
      .clk     (clk),
      .data_in (ring_apply_request),
      .data_out(apply_request_seen)
  );

  // The request flop is as unknown as CONTROL until the ring reset reaches it, so it is held clear the same way.
  assign apply_request = apply_request_seen & ring_reset_sync_n;

  // VOXEL SKID BUFFER

  assign voxel_accept = voxel_valid & voxel_ready;
  assign voxel_count_next = voxel_count + {1'b0, voxel_accept} - {1'b0, voxel_pop};

  // The free entry samples the port in every ready cycle, so voxel_valid only reaches the pointer and the count.
  always_ff @(posedge clk) begin
    if (voxel_ready) begin
      voxel_entry[voxel_write_pointer] <= voxel_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voxel_count <= '0;
      voxel_write_pointer <= 1'b0;
      voxel_read_pointer <= 1'b0;
      voxel_ready <= 1'b0;
      voxel_accepted <= 1'b0;
    end else begin
      voxel_count <= voxel_count_next;
      voxel_write_pointer <= voxel_write_pointer ^ voxel_accept;
      voxel_read_pointer <= voxel_read_pointer ^ voxel_pop;
      voxel_ready <= !map_load_sync & (voxel_count_next != 2'd2);
      voxel_accepted <= voxel_accept;
    end
  end

  // ISSUE SLOT

  // The flags come from the far ends of the spine, so they are registered here first and issue stops
  // in the cycle after a flag rises. A slice in reset also holds its flag high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_any <= 1'b1;
    end else begin
      full_any <= (|full_flag) | view_nearly_full;
    end
  end

  // The marker adds nothing to a hit-list or the view queue, so it waits only for the slot.
  assign slot_open = pace == '0;
  assign marker_issue = slot_open & (apply_state == APPLY_MARKER);
  assign voxel_pop = slot_open & (apply_state != APPLY_MARKER) & (voxel_count != 2'd0) & !full_any & !write_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= '0;
    end else if (voxel_pop | marker_issue) begin
      pace <= PACE_WIDTH'(ISSUE_INTERVAL - 1);
    end else if (pace != '0) begin
      pace <= pace - 1'b1;
    end
  end

  // ISSUE REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_apply <= 1'b0;
    end else begin
      issue_valid <= voxel_pop;
      issue_apply <= marker_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_pop) begin
      issue_voxel <= voxel_entry[voxel_read_pointer];
    end
  end

  // APPLY

  // The acknowledge waits APPLY_SETTLE cycles after the marker leaves the issue register, which covers the
  // 16 cycles to the reject stage of every slice with a margin of 8.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_state <= APPLY_IDLE;
      apply_busy <= 1'b0;
      apply_ack <= 1'b0;
      apply_idle <= 1'b0;
      settle_count <= '0;
    end else begin
      apply_idle <= (apply_state == APPLY_IDLE) & !apply_request;
      case (apply_state)
        APPLY_IDLE: begin
          if (apply_request) begin
            apply_state <= APPLY_MARKER;
            apply_busy <= 1'b1;
          end
        end
        APPLY_MARKER: begin
          if (marker_issue) begin
            apply_state <= APPLY_SETTLE_WAIT;
            settle_count <= 5'(APPLY_SETTLE - 1);
          end
        end
        APPLY_SETTLE_WAIT: begin
          if (settle_count == '0) begin
            apply_state <= APPLY_DONE;
            apply_ack <= 1'b1;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        end
        default: begin
          if (!apply_request) begin
            apply_state <= APPLY_IDLE;
            apply_busy <= 1'b0;
            apply_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // FEATURE INPUT REGISTER

  assign feat_accept = feat_valid & feat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= feat_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (feat_ready) begin
      write_word <= feat_word;
    end
  end

  // Issue holds for WRITE_DRAIN cycles after the last write leaves this register, which covers the two
  // broadcast stages and the write into the slice's macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_drain <= '0;
    end else if (write_valid) begin
      write_drain <= 3'(WRITE_DRAIN);
    end else if (write_drain != '0) begin
      write_drain <= write_drain - 1'b1;
    end
  end

  assign write_busy = write_valid | (write_drain != '0);

  // MAP FENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfused <= '0;
    end else begin
      unfused <= unfused + {7'd0, voxel_accepted} - {7'd0, fused_taken};
    end
  end

  // A voxel taken in this cycle or the last is not yet in the count, so both cycles hold feat_ready low.
  // The full flags keep it low until every slice is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feat_ready <= 1'b0;
    end else begin
      feat_ready <= map_load_sync & (unfused == '0) & !voxel_ready & !voxel_accepted & !full_any;
    end
  end

endmodule
