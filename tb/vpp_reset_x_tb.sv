// Four-state power-up bench: every control output of vpp_top is known once its reset has acted.
module vpp_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;          // minimum reset length of either clock
  localparam int RESET_ACTS = 4;            // edge after the fall from which outputs are low
  localparam int CORE_CYCLES = 2000;
  localparam int SLICES = 6;

  // PORTS
  // Data inputs are X and every valid is low throughout, except for the voxels of the power-on apply case.

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic         voxel_valid = 0;
  logic [11:0]  voxel_x = 'x;
  logic [11:0]  voxel_y = 'x;
  logic [11:0]  voxel_z = 'x;
  logic [15:0]  voxel_index = 'x;
  logic [127:0] voxel_query = 'x;
  wire  voxel_ready;
  wire  feat_ready;
  wire  fused_valid;
  wire  [15:0]  fused_index;
  wire  [2:0]   fused_views;
  wire  [127:0] fused_data;
  wire  ring_in_ready;
  wire  ring_out_valid;

  vpp_top dut (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .voxel_valid   (voxel_valid),
      .voxel_ready   (voxel_ready),
      .voxel_x       (voxel_x),
      .voxel_y       (voxel_y),
      .voxel_z       (voxel_z),
      .voxel_index   (voxel_index),
      .voxel_query   (voxel_query),
      .feat_valid    (1'b0),
      .feat_ready    (feat_ready),
      .feat_camera   ('x),
      .feat_addr     ('x),
      .feat_data     ('x),
      .fused_valid   (fused_valid),
      .fused_ready   (1'b1),
      .fused_index   (fused_index),
      .fused_views   (fused_views),
      .fused_data    (fused_data),
      .ring_in_valid (1'b0),
      .ring_in_ready (ring_in_ready),
      .ring_in_data  ('x),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       ('x),
      .scan_out_0    (),
      .scan_out_1    (),
      .scan_out_2    (),
      .scan_out_3    (),
      .scan_out_4    (),
      .scan_out_5    (),
      .scan_top_in   ('x),
      .scan_top_out  ()
  );

  // CLOCKS
  // The ring clock is offset by 1.373 ns, so its edges drift across the core clock's

  initial begin
    forever begin
      #0.455 clk_core = 1;
      #0.454 clk_core = 0;
    end
  end

  initial begin
    #1.373;
    forever begin
      #2.5 clk_ring = !clk_ring;
    end
  end

  // RESETS
  // Both resets are low from time zero and rise after exactly the minimum number of edges.
  // +core_reset_cycles lengthens the core reset, so that the ring reset can end first.

  int core_edges = 0;
  int ring_edges = 0;
  int core_reset_cycles = RESET_CYCLES;

  initial begin
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      $display("reset_x: core reset held for %0d cycles", core_reset_cycles);
    end
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_ring) begin
    ring_edges <= ring_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_edges == core_reset_cycles) begin
      rst_core_n <= 1;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges == RESET_CYCLES) begin
      rst_ring_n <= 1;
    end
  end

  // CONTROL OUTPUTS
  // The core signals come first and the ring signals after them. The slice outputs are the
  // hardened block's own handshakes and are held to the same rule.

  localparam int CORE_SIGNALS = 3 + 4 * SLICES;
  localparam int RING_SIGNALS = 2 + 2 * SLICES;
  localparam int SIGNALS = CORE_SIGNALS + RING_SIGNALS;
  localparam int RING = CORE_SIGNALS;         // index of the first ring signal

  logic [SIGNALS-1:0] control;
  string names [SIGNALS];

  assign control[0] = voxel_ready;
  assign control[1] = feat_ready;
  assign control[2] = fused_valid;
  assign control[3 + 0 * SLICES +: SLICES] = dut.hit_valid;
  assign control[3 + 1 * SLICES +: SLICES] = dut.full_flag;
  assign control[3 + 2 * SLICES +: SLICES] = dut.res_valid;
  assign control[3 + 3 * SLICES +: SLICES] = dut.res_ready;
  assign control[RING] = ring_in_ready;
  assign control[RING + 1] = ring_out_valid;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_ring
    assign control[RING + 2 + slice] = dut.ring_valid[slice + 1];
    assign control[RING + 2 + SLICES + slice] = dut.ring_live[slice + 1];
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    names[0] = "voxel_ready";
    names[1] = "feat_ready";
    names[2] = "fused_valid";
    names[RING] = "ring_in_ready";
    names[RING + 1] = "ring_out_valid";
    for (int slice = 0; slice < SLICES; slice++) begin
      names[3 + 0 * SLICES + slice] = $sformatf("u_slice_%0d.hit_valid", slice);
      names[3 + 1 * SLICES + slice] = $sformatf("u_slice_%0d.full_flag", slice);
      names[3 + 2 * SLICES + slice] = $sformatf("u_slice_%0d.res_valid", slice);
      names[3 + 3 * SLICES + slice] = $sformatf("u_slice_%0d.res_ready", slice);
      names[RING + 2 + slice] = $sformatf("u_slice_%0d.ring_out_valid", slice);
      names[RING + 2 + SLICES + slice] = $sformatf("u_slice_%0d.ring_out_live", slice);
    end
  end

  // CHECKS
  // Outputs are sampled at the falling edge. From the fourth edge after the fall each signal must
  // be known, and the ports that the reset holds low must be 0 until the pin rises.

  int failures = 0;
  int core_checked = 0;
  int ring_checked = 0;
  logic [SIGNALS-1:0] reported = '0;

  task automatic check_known(input int first, input int last, input string clock, input int cycle);
    for (int index = first; index < last; index++) begin
      if ($isunknown(control[index]) && !reported[index]) begin
        $display("FAIL %s is %b at %s cycle %0d (%0t)", names[index], control[index], clock, cycle,
                 $realtime);
        reported[index] = 1;
        failures++;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_edges >= RESET_ACTS) begin
      check_known(0, RING, "core", core_edges);
      if (!rst_core_n && control[2:0] !== '0) begin
        $display("FAIL %b on fused_valid, feat_ready, voxel_ready in core reset at cycle %0d",
                 control[2:0], core_edges);
        failures++;
      end
      core_checked++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges >= RESET_ACTS) begin
      check_known(RING, SIGNALS, "ring", ring_edges);
      if (!rst_ring_n && control[RING+1:RING] !== '0) begin
        $display("FAIL %b on ring_out_valid, ring_in_ready in ring reset at cycle %0d",
                 control[RING+1:RING], ring_edges);
        failures++;
      end
      ring_checked++;
    end
  end

  // POWER-ON APPLY REQUEST
  // +request_at_power_on starts the ring's apply request flop at 1 and sends voxels from the end of the
  // core reset. The core leaves its minimum reset before the ring reset reaches the flop, and no camera
  // may take part before the first APPLY, which this run never writes.

  localparam int VOXELS = 64;

  bit request_at_power_on = 0;
  int voxels_sent = 0;
  int voxels_fused = 0;

  initial begin
    request_at_power_on = $test$plusargs("request_at_power_on");
    if (request_at_power_on) begin
      $display("reset_x: ring apply request at 1 from power-on");
      // Released before the ring clock's first edge, so that from then on the flop follows its own logic.
      force dut.u_ring_stop.apply_request = 1'b1;
      #1.0;
      release dut.u_ring_stop.apply_request;
    end
  end

  bit voxel_taken = 0;

  always @(negedge clk_core) begin
    if (voxel_taken) begin
      voxel_valid = 0;
      voxel_taken = 0;
    end
    if (request_at_power_on && rst_core_n && !voxel_valid && voxels_sent < VOXELS) begin
      voxel_x = 12'($urandom_range(0, 4095));
      voxel_y = 12'($urandom_range(0, 4095));
      voxel_z = 12'($urandom_range(0, 4095));
      voxel_index = 16'(voxels_sent);
      voxel_query = {$urandom, $urandom, $urandom, $urandom};
      voxel_valid = 1;
    end
  end

  always @(posedge clk_core) begin
    if (voxel_valid && voxel_ready === 1'b1) begin
      voxel_taken = 1;
      voxels_sent++;
    end
    if (fused_valid === 1'b1) begin
      if (fused_views !== 3'd0 || fused_data !== '0) begin
        $display("FAIL voxel %0d fused before any APPLY with fused_views %b, fused_data %h", fused_index, fused_views,
                 fused_data);
        failures++;
      end
      voxels_fused++;
    end
  end

  // RESULT

  initial begin
    wait (core_edges == CORE_CYCLES);
    @(negedge clk_core);
    if (core_checked == 0 || ring_checked == 0) begin
      $fatal(1, "reset_x: nothing was checked");
    end
    $display("reset_x: core reset %0d cycles, ring reset %0d cycles", core_reset_cycles, RESET_CYCLES);
    $display("reset_x: %0d core and %0d ring cycles, %0d core and %0d ring control signals",
             core_checked, ring_checked, CORE_SIGNALS, RING_SIGNALS);
    $display("reset_x: voxel_ready=%b feat_ready=%b fused_valid=%b ring_in_ready=%b ring_out_valid=%b",
             voxel_ready, feat_ready, fused_valid, ring_in_ready, ring_out_valid);
    if (request_at_power_on) begin
      $display("reset_x: %0d voxels taken, %0d fused", voxels_sent, voxels_fused);
      if (voxels_fused != VOXELS) begin
        $display("FAIL %0d of %0d voxels fused", voxels_fused, VOXELS);
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "reset_x: FAIL, %0d unknown or misplaced control outputs or fused results", failures);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
