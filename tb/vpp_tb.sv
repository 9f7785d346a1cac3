// Self-checking top-level bench of vpp_top against the reference model's vectors.
module vpp_tb;

  // VECTORS

  localparam int CAMERAS = 6;
  localparam int SLICE_REGISTERS = 45;
  localparam int MAP_WORDS = 2048;
  localparam int CAMERA_STRIDE = 331;

  localparam int SEGMENT_SPACED = 0;
  localparam int SEGMENT_WORKLOAD = 1;
  localparam int SEGMENT_RANDOM = 2;
  localparam int SEGMENT_EDGES = 3;
  localparam int SEGMENT_APPLY = 4;
  localparam int SEGMENT_SLICE5 = 5;
  localparam int SEGMENT_FENCE = 6;
  localparam int SEGMENT_AFTER_MAP = 7;
  localparam int SEGMENT_ROUNDING = 8;
  localparam int SEGMENT_SENSITIVE = 9;
  localparam int SEGMENT_FULL_RANGE = 10;
  localparam int SEGMENT_ACCUMULATE = 11;
  localparam int SEGMENT_STEPS = 12;
  localparam int SEGMENT_DEPTH_STEPS = 13;
  localparam int SEGMENT_BINS = 14;
  localparam int WRITES_LAYOUT = 60;       // second map's writes, then the fence tail
  localparam int SWEEP_APPLY_CYCLES = 112;

  localparam int CONFIG_A = 0;
  localparam int CONFIG_B = 1;
  localparam int CONFIG_C = 2;
  localparam int CONFIG_EDGE = 3;
  localparam int CONFIG_RING = 4;
  localparam int CONFIG_ROUND = 5;
  localparam int CONFIG_FULL = 6;
  localparam int CONFIG_CROSS = 7;
  localparam int CONFIG_STEP = 8;
  localparam int CONFIG_DEPTH = 9;
  localparam int CONFIG_BINS = 10;

  localparam int TOP_STOP = 7;
  localparam int NOBODY_STOP = 6;
  localparam int CONTROL = 'h00;
  localparam int APPLY = 'h01;
  localparam int STATUS = 'h02;
  localparam int REVISION = 'h03;
  localparam int ENABLE = 'h10;
  localparam int BIAS = 'h20;

  logic [19:0]  configs [11 * CAMERAS * SLICE_REGISTERS];
  logic [127:0] map_table [MAP_WORDS];
  logic [179:0] voxels [4096];
  logic [141:0] writes [1024];
  logic [146:0] expected_base [4096];
  logic [146:0] expected_final [4096];
  logic [31:0]  layout [64];

  // PORTS

  logic         clk_core = 0;
  logic         clk_ring = 0;
  logic         rst_core_n = 0;
  logic         rst_ring_n = 0;
  logic         voxel_valid = 0;
  wire          voxel_ready;
  logic [11:0]  voxel_x = 0;
  logic [11:0]  voxel_y = 0;
  logic [11:0]  voxel_z = 0;
  logic [15:0]  voxel_index = 0;
  logic [127:0] voxel_query = 0;
  logic         feat_valid = 0;
  wire          feat_ready;
  logic [2:0]   feat_camera = 0;
  logic [10:0]  feat_addr = 0;
  logic [127:0] feat_data = 0;
  wire          fused_valid;
  logic         fused_ready = 0;
  wire  [15:0]  fused_index;
  wire  [2:0]   fused_views;
  wire  [127:0] fused_data;
  logic         ring_in_valid = 0;
  wire          ring_in_ready;
  logic [31:0]  ring_in_data = 0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out_0;
  wire  [7:0]   scan_out_1;
  wire  [7:0]   scan_out_2;
  wire  [7:0]   scan_out_3;
  wire  [7:0]   scan_out_4;
  wire  [7:0]   scan_out_5;
  logic [3:0]   scan_top_in = 0;
  wire  [3:0]   scan_top_out;

  vpp_top dut (.*);

  // CLOCKS

  real period_ns = 0.909;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk_core = 1;
      #(high_ps / 1000.0);
      clk_core = 0;
    end
  end

  // The ring clock starts 1.373 ns late so that its edges drift across the core clock's.
  initial begin
    #1.373;
    forever begin
      clk_ring = 1;
      #2.5;
      clk_ring = 0;
      #2.5;
    end
  end

  // RUN STATE

  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finished = 0;
  bit verbose = 0;
  bit revision = 0;
  bit revision_known = 0;

  longint core_cycle = 0;
  longint ring_cycle = 0;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  int unsigned test_random = 1;

  function automatic int pick(int low, int high);
    return low + int'(next_random(test_random) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps, core cycle %0d: %s", $time, core_cycle, message);
    if (errors >= 5) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("run %s: %0d voxels, %0d results, %0d feature writes, %0d ring packets, %0d errors",
             test_name, voxels_accepted, results_checked, writes_accepted, ring_taken_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // VOXEL SOURCE

  typedef struct {
    int voxel;
    int expected;
    int low;
    int high;
    bit apply_sensitive;
    bit fence;
    bit measure;
  } voxel_job_t;

  voxel_job_t voxel_jobs[$];
  bit voxel_taken = 0;
  bit voxel_gated = 0;               // offer only in a cycle where voxel_ready is seen high
  int voxel_gap_percent = 0;
  int unsigned voxel_random = 11;

  always @(negedge clk_core) begin
    if (voxel_taken) begin
      void'(voxel_jobs.pop_front());
      voxel_taken = 0;
      voxel_valid = 0;
    end
    if (!voxel_valid && voxel_jobs.size() != 0 && (!voxel_gated || voxel_ready)
        && !chance(voxel_random, voxel_gap_percent)) begin
      {voxel_x, voxel_y, voxel_z, voxel_index, voxel_query} = voxels[voxel_jobs[0].voxel];
      voxel_valid = 1;
    end
  end

  function automatic voxel_job_t segment_job(int segment, int member);
    voxel_job_t job;
    int contexts;
    contexts = int'(layout[4 * segment + 3]);
    job.voxel = int'(layout[4 * segment]) + member;
    job.expected = int'(layout[4 * segment + 2]) + member * contexts;
    job.low = 0;
    job.high = 0;
    job.apply_sensitive = 0;
    job.fence = 0;
    job.measure = 0;
    return job;
  endfunction

  function automatic int segment_size(int segment);
    return int'(layout[4 * segment + 1]);
  endfunction

  task automatic push_voxels(int segment, int first, int count, bit apply_sensitive = 0, bit measure = 0);
    voxel_job_t job;
    for (int member = first; member < first + count; member++) begin
      job = segment_job(segment, member % segment_size(segment));
      job.apply_sensitive = apply_sensitive;
      job.measure = measure;
      voxel_jobs.push_back(job);
    end
  endtask

  // FEATURE SOURCE

  typedef struct {
    logic [2:0]   camera;
    logic [10:0]  address;
    logic [127:0] data;
  } write_job_t;

  write_job_t feat_jobs[$];
  bit feat_taken = 0;
  bit feat_gated = 0;
  int feat_gap_percent = 0;
  int unsigned feat_random = 23;

  always @(negedge clk_core) begin
    if (feat_taken) begin
      void'(feat_jobs.pop_front());
      feat_taken = 0;
      feat_valid = 0;
    end
    if (!feat_valid && feat_jobs.size() != 0 && (!feat_gated || feat_ready)
        && !chance(feat_random, feat_gap_percent)) begin
      feat_camera = feat_jobs[0].camera;
      feat_addr = feat_jobs[0].address;
      feat_data = feat_jobs[0].data;
      feat_valid = 1;
    end
  end

  function automatic logic [127:0] map0_word(int camera, int address);
    return map_table[(address + CAMERA_STRIDE * camera) % MAP_WORDS];
  endfunction

  task automatic push_write(int camera, int address, logic [127:0] data);
    write_job_t job;
    job.camera = 3'(camera);
    job.address = 11'(address);
    job.data = data;
    feat_jobs.push_back(job);
  endtask

  task automatic push_file_writes(int first, int count);
    for (int number = first; number < first + count; number++) begin
      push_write(int'(writes[number][141:139]), int'(writes[number][138:128]), writes[number][127:0]);
    end
  endtask

  // Cameras 6 and 7 are taken and dropped, so a few junk words follow every full map.
  task automatic push_map0();
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int address = 0; address < MAP_WORDS; address++) begin
        push_write(camera, address, map0_word(camera, address));
      end
    end
    for (int number = 0; number < 8; number++) begin
      push_write(6 + number % 2, pick(0, MAP_WORDS - 1), ~map0_word(number, number));
    end
  endtask

  // FUSED SINK

  localparam int SINK_HIGH = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_RANDOM = 2;

  int sink_mode = SINK_HIGH;
  int sink_percent = 50;
  int sink_burst_limit = 1;
  int sink_burst = 0;
  int unsigned sink_random = 37;

  always @(negedge clk_core) begin
    case (sink_mode)
      SINK_HIGH: fused_ready = 1;
      SINK_LOW: fused_ready = 0;
      default: begin
        if (sink_burst == 0) begin
          fused_ready = chance(sink_random, sink_percent);
          sink_burst = 1 + int'(next_random(sink_random) % sink_burst_limit);
        end
        sink_burst--;
      end
    endcase
  end

  // CONFIGURATION STATE

  // What the slices hold as their active configuration, as far as the bench can tell.
  localparam int CONFIGURED = 0;
  localparam int CLEARED = 1;
  localparam int EITHER = 2;

  int config_state = CLEARED;
  bit apply_outstanding = 0;
  bit apply_disturbed = 0;
  bit apply_test = 0;
  int applies_taken = 0;
  int apply_phase = 0;               // 0 before the APPLY packet, 1 in flight, 2 complete
  longint apply_take_ring_cycle = 0;
  int config_epoch = 0;              // counts changes that may move the active configuration
  int either_epoch = -1;
  bit either_cleared = 0;            // what the first voxel of either_epoch saw
  int either_applied_count = 0;
  int either_cleared_count = 0;
  int switch_context = 0;
  bit apply_reverse = 0;           // the new configuration is context 0
  bit apply_loose = 0;             // voxels taken before the APPLY may still be buffered behind the marker
  int context_count [2];

  // CORE MONITOR

  typedef struct {
    int voxel;
    int expected;
    int low;
    int high;
    bit zero_ok;
    bit settled;                     // taken after a disturbed apply had completed
    bit before_apply;                // taken before the first APPLY after power-on
    int epoch;
    bit monotonic;
    bit measure;
    longint accepted;
    longint first_valid;
  } pending_t;

  pending_t pending[$];
  int core_low_edges = 0;
  int voxels_accepted = 0;
  int results_checked = 0;
  int writes_accepted = 0;
  int writes_at_flush = 0;
  bit tail_phase = 0;
  int tail_taken = 0;
  int latency_max = 0;
  bit log_accepts = 0;
  longint accept_log[$];
  realtime accept_time_log[$];
  longint last_voxel_cycle = 0;
  longint last_write_cycle = 0;
  longint first_write_cycle = -1;
  longint last_progress_cycle = 0;
  int views_seen [8];
  bit fused_held = 0;
  logic [146:0] fused_held_value;

  function automatic logic [146:0] expected_word(int number);
    return revision ? expected_final[number] : expected_base[number];
  endfunction

  function automatic logic [146:0] zero_result(int voxel);
    return {voxels[voxel][143:128], 3'd0, 128'd0};
  endfunction

  task automatic check_result(logic [146:0] seen);
    pending_t entry;
    int matched;
    string others;
    entry = pending.pop_front();
    matched = -2;
    for (int context_number = entry.low; context_number <= entry.high; context_number++) begin
      if (seen == expected_word(entry.expected + context_number)) begin
        matched = context_number;
      end
    end
    if (matched == -2 && entry.zero_ok && seen == zero_result(entry.voxel)) begin
      matched = -1;
    end
    results_checked++;
    views_seen[seen[130:128]]++;
    if (verbose && entry.zero_ok && entry.low <= entry.high && matched != -2) begin
      $display("core cycle %0d: voxel %0d after a disturbed apply sees %s", core_cycle, entry.voxel,
               matched == -1 ? "no camera" : "the configuration");
    end
    if (matched == -2 && entry.before_apply) begin
      fail($sformatf("voxel %0d fused before the first APPLY after power-on with fused_views %0d and fused_data %h, expected 0",
                     entry.voxel, seen[130:128], seen[127:0]));
      return;
    end
    if (matched == -2) begin
      others = "";
      if (entry.low < entry.high) others = " or the next configuration";
      if (entry.zero_ok && entry.low <= entry.high) others = {others, " or no camera"};
      fail($sformatf("voxel %0d: fused {index, views, data} %h, expected %h%s",
                     entry.voxel, seen,
                     entry.low <= entry.high ? expected_word(entry.expected + entry.low) : zero_result(entry.voxel),
                     others));
      return;
    end
    // One voxel that can tell the two sets apart fixes the outcome of a disturbed apply for every voxel after it.
    if (entry.settled && entry.low == entry.high && expected_word(entry.expected + entry.low) != zero_result(entry.voxel)) begin
      if (entry.epoch != either_epoch) begin
        either_epoch = entry.epoch;
        either_cleared = matched == -1;
      end else if (either_cleared != (matched == -1)) begin
        fail($sformatf("voxel %0d sees %s after an earlier voxel saw %s, with no apply or reset between",
                       entry.voxel, matched == -1 ? "no camera" : "the applied set",
                       either_cleared ? "no camera" : "the applied set"));
      end
      if (matched == -1) begin
        either_cleared_count++;
      end else begin
        either_applied_count++;
      end
    end
    if (entry.monotonic && matched >= 0) begin
      if ((matched ^ apply_reverse) < switch_context) begin
        fail($sformatf("voxel %0d: old configuration after the new one was seen", entry.voxel));
      end
      switch_context = matched ^ apply_reverse;
      context_count[matched ^ apply_reverse]++;
    end
    if (entry.measure) begin
      if (int'(entry.first_valid - 1 - entry.accepted) > latency_max) begin
        latency_max = int'(entry.first_valid - 1 - entry.accepted);
      end
    end
  endtask

  task automatic accept_voxel();
    voxel_job_t job;
    pending_t entry;
    job = voxel_jobs[0];
    entry.voxel = job.voxel;
    entry.expected = job.expected;
    entry.low = job.low;
    entry.high = job.high;
    entry.zero_ok = config_state != CONFIGURED;
    entry.settled = config_state == EITHER && !apply_outstanding;
    entry.before_apply = applies_taken == 0;
    entry.epoch = config_epoch;
    entry.monotonic = 0;
    entry.measure = job.measure;
    entry.accepted = core_cycle;
    entry.first_valid = -1;
    if (config_state == CLEARED) begin
      entry.low = 1;
      entry.high = 0;
    end
    if (job.apply_sensitive) begin
      entry.monotonic = 1;
      entry.low = 0;
      entry.high = 1;
      if (apply_phase == 2 || (apply_phase == 0 && !apply_loose)) begin
        entry.low = (apply_phase == 2) != apply_reverse;
        entry.high = entry.low;
      end
    end
    if (job.fence) begin
      entry.low = tail_taken;
      entry.high = tail_taken;
    end
    pending.push_back(entry);
    voxel_taken = 1;
    voxels_accepted++;
    last_voxel_cycle = core_cycle;
    if (log_accepts) begin
      accept_log.push_back(core_cycle);
      accept_time_log.push_back($realtime);
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle++;

    // reset
    if (core_low_edges >= 4 && (voxel_ready || feat_ready || fused_valid)) begin
      fail($sformatf("voxel_ready %0d, feat_ready %0d, fused_valid %0d in core cycle %0d of a core reset, expected low from the fourth",
                     voxel_ready, feat_ready, fused_valid, core_low_edges));
    end
    if (!rst_core_n) begin
      if (core_low_edges == 0) begin
        config_epoch++;
      end
      core_low_edges++;
    end else if (core_low_edges != 0) begin
      core_low_edges = 0;
      pending.delete();
      fused_held = 0;
      writes_at_flush = writes_accepted;
      config_epoch++;
      if (apply_outstanding) begin
        apply_disturbed = 1;
        config_state = EITHER;
      end else begin
        config_state = CLEARED;
      end
    end

    // ready rules
    // The interface leaves voxel_ready and feat_ready undefined in the first
    // core cycles of a core reset, and low from the fourth, as checked above.
    if (core_low_edges == 0 || core_low_edges > 4) begin
      if (voxel_ready && feat_ready) begin
        fail("voxel_ready and feat_ready high together");
      end
      if (feat_ready && pending.size() != 0) begin
        fail($sformatf("feat_ready high with %0d voxels not yet fused", pending.size()));
      end
    end

    // fused output
    if (fused_held && rst_core_n && core_low_edges == 0
        && (!fused_valid || {fused_index, fused_views, fused_data} != fused_held_value)) begin
      fail("fused result changed or withdrawn before fused_ready");
    end
    fused_held = fused_valid && !fused_ready;
    fused_held_value = {fused_index, fused_views, fused_data};
    if (fused_valid) begin
      if (pending.size() == 0) begin
        if (core_low_edges == 0) begin
          fail($sformatf("fused result %h with no voxel outstanding", {fused_index, fused_views, fused_data}));
        end
      end else begin
        if (pending[0].first_valid < 0) begin
          pending[0].first_valid = core_cycle;
        end
        if (fused_ready) begin
          check_result({fused_index, fused_views, fused_data});
          last_progress_cycle = core_cycle;
        end
      end
    end

    // transfers in
    if (voxel_valid && voxel_ready && voxel_jobs.size() != 0) begin
      accept_voxel();
      last_progress_cycle = core_cycle;
    end
    if (feat_valid && feat_ready) begin
      feat_taken = 1;
      writes_accepted++;
      last_write_cycle = core_cycle;
      last_progress_cycle = core_cycle;
      if (first_write_cycle < 0) begin
        first_write_cycle = core_cycle;
      end
      if (tail_phase) begin
        tail_taken++;
      end
    end
  end

  // RING SOURCE

  typedef struct {
    logic [31:0] packet;
    bit          explicit;       // check the read value against value under mask
    logic [19:0] value;
    logic [19:0] mask;
  } ring_job_t;

  ring_job_t ring_jobs[$];
  bit ring_taken = 0;
  int ring_gap_percent = 0;
  bit ring_reader = 0;           // keep reading known registers while idle
  int unsigned ring_random = 41;

  always @(negedge clk_ring) begin
    if (ring_taken) begin
      void'(ring_jobs.pop_front());
      ring_taken = 0;
      ring_in_valid = 0;
    end
    if (ring_reader && ring_jobs.size() == 0) begin
      push_reader_read();
    end
    if (!ring_in_valid && ring_jobs.size() != 0 && !chance(ring_random, ring_gap_percent)) begin
      ring_in_data = ring_jobs[0].packet;
      ring_in_valid = 1;
    end
  end

  function automatic logic [31:0] packet(int stop, bit write, int register, logic [19:0] value);
    return {3'(stop), write, 8'(register), value};
  endfunction

  task automatic ring_write(int stop, int register, logic [19:0] value);
    ring_job_t job;
    job.packet = packet(stop, 1, register, value);
    job.explicit = 0;
    ring_jobs.push_back(job);
  endtask

  task automatic ring_read(int stop, int register);
    ring_job_t job;
    job.packet = packet(stop, 0, register, 20'(next_random(ring_random)));
    job.explicit = 0;
    ring_jobs.push_back(job);
  endtask

  task automatic ring_read_expect(int stop, int register, logic [19:0] value, logic [19:0] mask);
    ring_job_t job;
    job.packet = packet(stop, 0, register, 20'(next_random(ring_random)));
    job.explicit = 1;
    job.value = value;
    job.mask = mask;
    ring_jobs.push_back(job);
  endtask

  task automatic push_reader_read();
    int stop;
    int register;
    stop = int'(next_random(ring_random) % 6);
    register = int'(next_random(ring_random) % 12);
    if (next_random(ring_random) % 4 == 0) begin
      ring_read(TOP_STOP, REVISION);
    end else begin
      ring_read(stop, register);
    end
  endtask

  // RING MONITOR

  typedef struct {
    logic [31:0] expect_out;
    logic [31:0] mask;
    longint      taken;
    bit          revision_read;
    bit          shadow_write;
    logic [19:0] old_value;         // shadow before a write, restored if it cannot have landed
    bit          old_known;
    bit          old_either;
    logic [19:0] old_other;
    bit          either;            // a read that may also return other
    logic [19:0] other;
  } ring_pending_t;

  ring_pending_t ring_pending[$];
  logic [19:0] shadow [CAMERAS][64];
  bit shadow_known [CAMERAS][64];
  bit shadow_either [CAMERAS][64];          // holds shadow or shadow_other
  logic [19:0] shadow_other [CAMERAS][64];
  logic control_value = 0;
  int ring_low_edges = 0;
  int ring_release_edges = 100;
  longint ring_last_reset = -100;
  longint ring_reset_first_edge = -100;
  bit apply_taken_last = 0;
  bit ring_ready_seen = 0;
  bit ring_ready_steady = 0;         // high since the last apply completed
  int ring_taken_count = 0;
  bit apply_caught = 0;              // a core reset began while an APPLY was outstanding
  int caught_grace = 0;              // ring edges after the fall in which ready may still rise
  int core_fall_ring_edges = 0;
  int caught_rise_latest = 0;
  longint apply_ready_ring_cycles = 0;

  // The ring takes up to four ring cycles to see a core reset, so ready may still rise in them for an
  // apply that the core completed just before the fall. An APPLY taken during the reset gets no grace.
  always @(negedge rst_core_n) begin
    core_fall_ring_edges = 0;
    if (apply_outstanding && !apply_caught) begin
      apply_caught = 1;
      caught_grace = 4;
    end
  end

  task automatic ring_expect(ring_job_t job, output ring_pending_t entry);
    int stop;
    bit write;
    int register;
    logic [19:0] value;
    stop = int'(job.packet[31:29]);
    write = job.packet[28];
    register = int'(job.packet[27:20]);
    value = job.packet[19:0];
    entry.expect_out = job.packet;
    entry.mask = 32'hffff_ffff;
    entry.revision_read = 0;
    entry.taken = ring_cycle;
    entry.shadow_write = 0;
    entry.either = 0;

    if (stop == NOBODY_STOP) begin
      return;
    end
    if (stop == TOP_STOP) begin
      if (write) begin
        if (register == CONTROL) begin
          control_value = value[0];
        end
        if (register == APPLY) begin
          apply_outstanding = 1;
          applies_taken++;
          apply_disturbed = 0;
          apply_take_ring_cycle = ring_cycle;
          apply_taken_last = 1;
          ring_ready_steady = 0;
          apply_caught = !rst_core_n;
          caught_grace = 0;
          config_epoch++;
          if (config_state == CLEARED) begin
            config_state = EITHER;
          end
          if (apply_test) begin
            apply_phase = 1;
          end
        end
        return;
      end
      case (register)
        CONTROL: entry.expect_out[19:0] = {19'd0, control_value};
        STATUS: begin
          entry.expect_out[19:0] = 20'd0;
          entry.mask[1] = 1'b0;
        end
        REVISION: begin
          entry.expect_out[19:0] = {19'd0, revision};
          if (!revision_known) begin
            entry.mask[0] = 1'b0;
            entry.revision_read = 1;
          end
        end
        default: entry.expect_out[19:0] = 20'd0;
      endcase
    end else begin
      if (write) begin
        if (register < 12 || register == ENABLE || (register >= BIAS && register < BIAS + 32)) begin
          entry.shadow_write = 1;
          entry.old_value = shadow[stop][register];
          entry.old_known = shadow_known[stop][register];
          entry.old_either = shadow_either[stop][register];
          entry.old_other = shadow_other[stop][register];
          shadow_known[stop][register] = 1;
          shadow_either[stop][register] = 0;
        end
        if (register < 12) begin
          shadow[stop][register] = value;
        end else if (register == ENABLE) begin
          shadow[stop][register] = {19'd0, value[0]};
        end else if (register >= BIAS && register < BIAS + 32) begin
          shadow[stop][register] = {12'd0, value[7:0]};
        end
        return;
      end
      entry.expect_out[19:0] = 20'd0;
      if (register < 12 || register == ENABLE || (register >= BIAS && register < BIAS + 32)) begin
        if (register >= BIAS && !revision_known) begin
          entry.mask[19:0] = 20'd0;
        end else if (register >= BIAS && !revision) begin
          entry.expect_out[19:0] = 20'd0;
        end else if (shadow_known[stop][register]) begin
          entry.expect_out[19:0] = shadow[stop][register];
          entry.either = shadow_either[stop][register];
          entry.other = shadow_other[stop][register];
        end else begin
          entry.mask[19:0] = 20'd0;
        end
      end
    end
    if (job.explicit) begin
      entry.expect_out[19:0] = job.value;
      entry.mask[19:0] = job.mask;
    end
  endtask

  // A slice in ring reset ignores writes. Its reset acts from edge E1 + 2 or E1 + 3 (E1 is the first edge that
  // sees rst_ring_n low), and a packet taken at edge T reaches slice n at T + 1 + n or T + 2 + n, because the
  // note fixes neither the counting to within one nor the split of two cycles between the top's head and tail.
  // A write that reaches its slice from E1 + 3 under every count is undone, one that may have met the reset
  // leaves the old or the new value, and later writes are undone first.
  task automatic flush_ring();
    ring_pending_t entry;
    int stop;
    int register;
    longint arrival;
    while (ring_pending.size() != 0) begin
      entry = ring_pending.pop_back();
      stop = int'(entry.expect_out[31:29]);
      register = int'(entry.expect_out[27:20]);
      arrival = entry.taken + 1 + stop;
      if (!entry.shadow_write || arrival <= ring_reset_first_edge) begin
        continue;
      end
      if (arrival >= ring_reset_first_edge + 3) begin
        shadow[stop][register] = entry.old_value;
        shadow_known[stop][register] = entry.old_known;
        shadow_either[stop][register] = entry.old_either;
        shadow_other[stop][register] = entry.old_other;
      end else if (entry.old_known && !entry.old_either && !shadow_either[stop][register]) begin
        shadow_either[stop][register] = 1;
        shadow_other[stop][register] = entry.old_value;
      end else begin
        shadow_known[stop][register] = 0;
      end
    end
    control_value = 0;
    if (apply_outstanding) begin
      apply_disturbed = 1;
    end
  endtask

  always @(posedge clk_ring) begin
    ring_pending_t entry;
    ring_cycle++;

    // reset
    if (ring_low_edges >= 4 && (ring_in_ready || ring_out_valid)) begin
      fail($sformatf("ring_in_ready %0d, ring_out_valid %0d in ring cycle %0d of a ring reset, expected low from the fourth",
                     ring_in_ready, ring_out_valid, ring_low_edges));
    end
    if (!rst_ring_n) begin
      ring_low_edges++;
      ring_last_reset = ring_cycle;
      if (ring_low_edges == 1) begin
        ring_reset_first_edge = ring_cycle;
      end
    end else begin
      if (ring_low_edges != 0) begin
        flush_ring();
        ring_release_edges = 0;
      end
      ring_low_edges = 0;
      ring_release_edges++;
    end
    if (ring_release_edges <= 3 && ring_in_ready) begin
      fail("ring_in_ready high within three ring cycles of the ring reset's end");
    end

    if (verbose && ring_in_ready != ring_ready_seen) begin
      $display("ring cycle %0d: ring_in_ready %0d", ring_cycle, ring_in_ready);
    end
    ring_ready_seen = ring_in_ready;

    // Once an apply has completed, ready stays high until the next APPLY or ring reset.
    if (!rst_ring_n) begin
      ring_ready_steady = 0;
    end else if (ring_ready_steady && !ring_in_ready) begin
      fail($sformatf("ring_in_ready fell %0d ring cycles after an APPLY was taken, with no APPLY since it rose",
                     ring_cycle - apply_take_ring_cycle));
      ring_ready_steady = 0;
    end

    // apply
    if (apply_taken_last && ring_in_ready) begin
      fail("ring_in_ready high in the cycle after an APPLY write was taken");
    end
    // The request is raised only when the APPLY packet reaches the tail, so ready stays low at least that long.
    if (apply_outstanding && ring_in_ready && ring_cycle <= apply_take_ring_cycle + 8
        && ring_last_reset < apply_take_ring_cycle) begin
      fail($sformatf("ring_in_ready high %0d ring cycles after an APPLY write was taken, before it came round the ring",
                     ring_cycle - apply_take_ring_cycle));
    end
    if (core_fall_ring_edges < 1000) begin
      core_fall_ring_edges++;
    end
    if (apply_caught && apply_outstanding && !apply_taken_last && ring_in_ready && !rst_core_n) begin
      if (core_fall_ring_edges > caught_grace) begin
        fail($sformatf("ring_in_ready high %0d ring cycles into a core reset that caught an apply",
                       core_fall_ring_edges));
      end else if (core_fall_ring_edges > caught_rise_latest) begin
        caught_rise_latest = core_fall_ring_edges;
      end
    end
    if (apply_outstanding && !apply_taken_last && ring_in_ready && rst_ring_n) begin
      if (verbose) $display("ring cycle %0d: apply complete", ring_cycle);
      apply_outstanding = 0;
      apply_caught = 0;
      ring_ready_steady = 1;
      apply_ready_ring_cycles = ring_cycle - apply_take_ring_cycle;
      config_epoch++;
      if (apply_phase == 1) begin
        apply_phase = 2;
      end
      if (!apply_disturbed) begin
        config_state = CONFIGURED;
      end else if (config_state != CONFIGURED) begin
        config_state = EITHER;
      end
    end
    if (!apply_outstanding && ring_in_ready && rst_ring_n) begin
      ring_ready_steady = 1;
    end
    apply_taken_last = 0;

    // packets out
    // In the first three ring cycles of a ring reset the output is not yet defined, and from the
    // fourth it must be low (checked above), so packets are only checked out of reset.
    if (ring_out_valid && rst_ring_n) begin
      if (ring_pending.size() == 0) begin
        fail($sformatf("ring_out packet %h with none in flight", ring_out_data));
      end else begin
        entry = ring_pending.pop_front();
        if (ring_cycle != entry.taken + 8) begin
          fail($sformatf("ring packet %h left %0d ring cycles after it was taken", ring_out_data,
                         ring_cycle - entry.taken));
        end
        if (((ring_out_data ^ entry.expect_out) & entry.mask) != 0
            && !(entry.either && ((ring_out_data ^ {entry.expect_out[31:20], entry.other}) & entry.mask) == 0)) begin
          if (entry.either) begin
            fail($sformatf("ring_out %h, expected %h or value %h, written around a ring reset", ring_out_data,
                           entry.expect_out, entry.other));
          end else begin
            fail($sformatf("ring_out %h, expected %h", ring_out_data, entry.expect_out));
          end
        end
        if (entry.revision_read) begin
          if (ring_out_data[19:1] != 0) begin
            fail($sformatf("REVISION reads %h", ring_out_data[19:0]));
          end
          revision = ring_out_data[0];
          revision_known = 1;
        end
        last_progress_cycle = core_cycle;
      end
    end
    if (ring_pending.size() != 0 && ring_cycle > ring_pending[0].taken + 8 && ring_last_reset < ring_pending[0].taken) begin
      fail($sformatf("ring packet %h taken at ring cycle %0d never left", ring_pending[0].expect_out,
                     ring_pending[0].taken));
      void'(ring_pending.pop_front());
    end

    // packet in
    if (ring_in_valid && ring_in_ready && ring_jobs.size() != 0) begin
      if (verbose) $display("ring cycle %0d: packet %h taken", ring_cycle, ring_in_data);
      ring_expect(ring_jobs[0], entry);
      ring_pending.push_back(entry);
      ring_taken = 1;
      ring_taken_count++;
      last_progress_cycle = core_cycle;
    end
  end

  // WATCHDOG

  always @(posedge clk_core) begin
    if (core_cycle - last_progress_cycle > 40000) begin
      fail("no transfer on any port for 40000 core cycles");
      finish_run();
    end
  end

  initial begin
    #3ms;
    fail("watchdog: simulation time limit");
    finish_run();
  end

  // SEQUENCE HELPERS

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic timeout(input string what);
    fail({"timeout waiting for ", what});
    finish_run();
  endtask

  task automatic wait_ring_idle();
    int waited = 0;
    bit reader;
    reader = ring_reader;
    ring_reader = 0;
    while (ring_jobs.size() != 0 || ring_pending.size() != 0 || ring_in_valid) begin
      @(negedge clk_ring);
      if (++waited > 4000) timeout("the ring to go idle");
    end
    ring_reader = reader;
  endtask

  task automatic wait_writes_done();
    int waited = 0;
    while (feat_jobs.size() != 0) begin
      @(negedge clk_core);
      if (++waited > 40000) timeout("feature writes");
    end
  endtask

  task automatic wait_accepted(int count);
    int waited = 0;
    while (voxels_accepted < count) begin
      @(negedge clk_core);
      if (++waited > 40000) timeout($sformatf("%0d accepted voxels", count));
    end
  endtask

  task automatic drain();
    int waited = 0;
    while (voxel_jobs.size() != 0 || pending.size() != 0) begin
      @(negedge clk_core);
      if (++waited > 60000) timeout("every voxel to be fused");
    end
  endtask

  task automatic wait_ring_ready();
    int waited = 0;
    while (apply_outstanding || !ring_in_ready || !rst_ring_n || !rst_core_n) begin
      @(negedge clk_ring);
      if (++waited > 2000) timeout("ring_in_ready");
    end
  endtask

  task automatic apply_configuration();
    int waited = 0;
    int target;
    target = applies_taken + 1;
    ring_write(TOP_STOP, APPLY, 20'(next_random(test_random)));
    while (applies_taken < target || apply_outstanding) begin
      @(negedge clk_ring);
      if (++waited > 2000) timeout("the apply to complete");
    end
  endtask

  task automatic set_map_load(bit value);
    ring_write(TOP_STOP, CONTROL, {19'd0, value});
  endtask

  task automatic load_configuration(int number);
    int base;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      base = (number * CAMERAS + camera) * SLICE_REGISTERS;
      for (int register = 0; register < 12; register++) begin
        ring_write(camera, register, configs[base + register]);
      end
      ring_write(camera, ENABLE, configs[base + 12]);
      for (int bin = 0; bin < 32; bin++) begin
        ring_write(camera, BIAS + bin, configs[base + 13 + bin]);
      end
    end
  endtask

  function automatic bit settled(int camera, int register, logic [19:0] value);
    logic [19:0] stored;
    stored = register == ENABLE ? {19'd0, value[0]} : register >= BIAS ? {12'd0, value[7:0]} : value;
    return shadow_known[camera][register] && !shadow_either[camera][register] && shadow[camera][register] == stored;
  endfunction

  task automatic restore_unknown(int number);
    int base;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      base = (number * CAMERAS + camera) * SLICE_REGISTERS;
      for (int register = 0; register < 12; register++) begin
        if (!settled(camera, register, configs[base + register])) ring_write(camera, register, configs[base + register]);
      end
      if (!settled(camera, ENABLE, configs[base + 12])) ring_write(camera, ENABLE, configs[base + 12]);
      for (int bin = 0; bin < 32; bin++) begin
        if (!settled(camera, BIAS + bin, configs[base + 13 + bin])) ring_write(camera, BIAS + bin, configs[base + 13 + bin]);
      end
    end
  endtask

  task automatic read_back_matrices();
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int register = 0; register < 12; register++) begin
        ring_read(camera, register);
      end
      ring_read(camera, ENABLE);
    end
  endtask

  // Both resets start low. ring_in_ready is undefined in the first three ring cycles of a ring reset, and a
  // packet taken then is lost, so the REVISION read is queued once the reset holds ready low. It is then
  // offered from the first ring cycle after the reset ends. At their minimum lengths the core reset ends
  // long before the ring reset has reached the ring's registers.
  task automatic power_up(bit minimum = 0);
    int waited = 0;
    if (minimum) begin
      fork
        begin
          wait_core(8);
          rst_core_n = 1;
        end
        begin
          wait_ring(8);
          rst_ring_n = 1;
        end
        begin
          wait (ring_low_edges >= 4);
          ring_read(TOP_STOP, REVISION);
        end
      join
    end else begin
      wait (ring_low_edges >= 4);
      ring_read(TOP_STOP, REVISION);
      wait_core(20);
      rst_core_n = 1;
      wait_ring(10);
      rst_ring_n = 1;
    end
    while (!revision_known) begin
      @(negedge clk_ring);
      if (++waited > 500) timeout("the REVISION read");
    end
    $display("REVISION reads %0d", revision);
  endtask

  // Every camera is disabled from power-on until the first APPLY, whatever the shadow registers hold.
  // The voxels are offered as soon as the core is out of reset.
  task automatic fuse_before_apply();
    push_voxels(SEGMENT_FULL_RANGE, 0, 40);
    push_voxels(SEGMENT_RANDOM, 0, 24);
    drain();
  endtask

  task automatic setup(int number, bit power_on_voxels = 0);
    power_up(power_on_voxels);
    if (power_on_voxels) begin
      fuse_before_apply();
    end
    set_map_load(1);
    push_map0();
    load_configuration(number);
    wait_ring_idle();
    apply_configuration();
    wait_writes_done();
    set_map_load(0);
    wait_ring_idle();
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk_core);
    if (verbose) $display("core cycle %0d: core reset for %0d cycles", core_cycle, cycles);
    rst_core_n = 0;
    wait_core(cycles);
    rst_core_n = 1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge clk_ring);
    if (verbose) $display("ring cycle %0d: ring reset for %0d cycles", ring_cycle, cycles);
    rst_ring_n = 0;
    wait_ring(cycles);
    rst_ring_n = 1;
  endtask

  // Each reset is held for exactly eight periods of its own clock from an arbitrary instant.
  // The accesses are offered late in each reset, so that they are pending in the first cycle after it.
  task automatic minimum_resets(bit core, bit ring, int voxel_member);
    #(pick(0, 4999) / 1000.0);
    if (verbose) $display("ring cycle %0d, core cycle %0d: minimum resets, core %0d ring %0d", ring_cycle, core_cycle,
                          core, ring);
    if (core) rst_core_n = 0;
    if (ring) rst_ring_n = 0;
    fork
      begin
        if (core) begin
          #(7.0 * period_ns);
          if (voxel_member >= 0) push_voxels(SEGMENT_RANDOM, voxel_member, 1);
          #(1.0 * period_ns);
          rst_core_n = 1;
        end
      end
      begin
        if (ring) begin
          #35.0;
          ring_read(TOP_STOP, REVISION);
          #5.0;
          rst_ring_n = 1;
        end
      end
    join
  endtask

  task automatic recover(int number);
    wait_ring_ready();
    restore_unknown(number);
    wait_ring_idle();
    apply_configuration();
  endtask

  // ENABLE writes that differ from the applied set, queued on ring_in behind an APPLY
  task automatic apply_with_writes_behind(int number);
    ring_write(TOP_STOP, APPLY, 20'(next_random(test_random)));
    for (int camera = 0; camera < CAMERAS; camera++) begin
      ring_write(camera, ENABLE, {19'd0, !configs[(number * CAMERAS + camera) * SLICE_REGISTERS + 12][0]});
    end
  endtask

  // Voxels that every camera sees under CONFIG_A tell the cleared set, the whole set and any mixture apart.
  task automatic probe_active_set(int member);
    wait_ring_ready();
    wait_ring_idle();
    push_voxels(SEGMENT_WORKLOAD, member % segment_size(SEGMENT_WORKLOAD), 2);
    drain();
  endtask

  // Returns whether the APPLY was still outstanding when the reset fell.
  task automatic caught_apply(int offset, int cycles, output bit caught);
    apply_with_writes_behind(CONFIG_A);
    while (!apply_outstanding) @(negedge clk_core);
    wait_core(offset);
    caught = apply_outstanding;
    if (verbose) $display("core cycle %0d: core reset for %0d cycles, %0d core cycles after the APPLY", core_cycle,
                          cycles, offset);
    rst_core_n = 0;
    wait_core(cycles);
    rst_core_n = 1;
    probe_active_set(2 * offset);
    restore_unknown(CONFIG_A);
  endtask

  // TESTS

  task automatic test_workload();
    int first;
    int last;
    real cycles_per_voxel;
    setup(CONFIG_A);
    sink_mode = SINK_HIGH;

    // latency without contention, over every phase of the issue slot
    for (int member = 0; member < segment_size(SEGMENT_SPACED); member++) begin
      push_voxels(SEGMENT_SPACED, member, 1, 0, 1);
      drain();
      wait_core(5 + member % 7);
    end

    // sustained rate with every camera hit
    log_accepts = 1;
    push_voxels(SEGMENT_WORKLOAD, 0, segment_size(SEGMENT_WORKLOAD));
    drain();
    log_accepts = 0;
    first = 48;
    last = accept_log.size() - 16;
    cycles_per_voxel = real'(accept_log[last] - accept_log[first]) / real'(last - first);
    $display("FIGURE cycles_per_voxel %.3f", cycles_per_voxel);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %.1f", accept_time_log[first]);
    $display("FIGURE workload_end_ns %.1f", accept_time_log[last]);
    if (cycles_per_voxel > 4.0) begin
      fail($sformatf("%.3f core cycles per voxel in steady state, more than 4", cycles_per_voxel));
    end
    if (latency_max > 52) begin
      fail($sformatf("latency %0d core cycles, more than 52", latency_max));
    end
  endtask

  task automatic test_random_traffic();
    setup(CONFIG_A);
    voxel_gap_percent = pick(0, 60);
    sink_mode = SINK_RANDOM;
    sink_percent = pick(20, 80);
    sink_burst_limit = pick(1, 80);
    $display("voxel gaps %0d%%, fused_ready %0d%% in bursts up to %0d", voxel_gap_percent, sink_percent,
             sink_burst_limit);
    push_voxels(SEGMENT_RANDOM, 0, segment_size(SEGMENT_RANDOM));
    push_voxels(SEGMENT_WORKLOAD, pick(0, 200), 100);
    drain();
    for (int count = 0; count <= 6; count++) begin
      $display("views %0d: %0d results", count, views_seen[count]);
    end
  endtask

  task automatic hold_until_stalled();
    int held;
    int waited = 0;
    longint start;
    sink_mode = SINK_LOW;
    start = core_cycle;
    while (core_cycle - (last_voxel_cycle > start ? last_voxel_cycle : start) < 600) begin
      @(negedge clk_core);
      if (++waited > 20000) timeout("voxel_ready to stay low");
    end
    held = pending.size();
    $display("fused_ready low: %0d voxels held when voxel_ready stopped", held);
    if (held < 56) begin
      fail($sformatf("only %0d voxels held, so the hit-lists never reached 56 entries", held));
    end
  endtask

  task automatic test_backpressure();
    setup(CONFIG_A);
    push_voxels(SEGMENT_WORKLOAD, 0, segment_size(SEGMENT_WORKLOAD));
    hold_until_stalled();
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    sink_burst_limit = 4;
    wait_core(600);
    hold_until_stalled();
    sink_mode = SINK_HIGH;
    drain();
  endtask

  task automatic run_segment(int configuration, int segment);
    load_configuration(configuration);
    wait_ring_idle();
    apply_configuration();
    push_voxels(segment, 0, segment_size(segment));
    drain();
  endtask

  task automatic test_edges();
    setup(CONFIG_EDGE);
    voxel_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    sink_burst_limit = 8;
    push_voxels(SEGMENT_EDGES, 0, segment_size(SEGMENT_EDGES));
    drain();

    // coordinates just either side of a 1/64 pixel step, in every camera
    run_segment(CONFIG_ROUND, SEGMENT_ROUNDING);

    // U, V and W just either side of a step, through every coefficient
    run_segment(CONFIG_CROSS, SEGMENT_ACCUMULATE);

    // samples and fused channels close to their rounding steps
    run_segment(CONFIG_A, SEGMENT_SENSITIVE);

    // random matrices over the whole coefficient range
    run_segment(CONFIG_FULL, SEGMENT_FULL_RANGE);

    // U and V accumulators just either side of zero, with full-range rows and far voxels
    run_segment(CONFIG_STEP, SEGMENT_STEPS);

    // W just either side of 64, with U and V kept on the image
    run_segment(CONFIG_DEPTH, SEGMENT_DEPTH_STEPS);

    // every depth bin of every camera, with the bin's bias deciding the fused result
    run_segment(CONFIG_BINS, SEGMENT_BINS);
  endtask

  task automatic test_map();
    voxel_job_t job;
    setup(CONFIG_A);
    sink_mode = SINK_HIGH;

    // the next map is offered while voxels are still being taken
    voxel_gated = 1;
    push_voxels(SEGMENT_WORKLOAD, 0, 96);
    wait_accepted(voxels_accepted + 8);
    set_map_load(1);
    first_write_cycle = -1;
    push_file_writes(int'(layout[WRITES_LAYOUT]), int'(layout[WRITES_LAYOUT + 1]));
    wait_writes_done();
    if (voxel_jobs.size() == 0) begin
      fail("every voxel was taken, so map_load never stopped voxel_ready");
    end
    while (voxel_valid) @(negedge clk_core);
    voxel_jobs.delete();
    voxel_gated = 0;
    $display("first feature write %0d cycles after the last voxel", first_write_cycle - last_voxel_cycle);

    // The tail rewrites the fence voxel's taps until map_load clears, and the fence voxel waits on voxel_valid.
    feat_gated = 1;
    tail_phase = 1;
    tail_taken = 0;
    push_file_writes(int'(layout[WRITES_LAYOUT + 2]), int'(layout[WRITES_LAYOUT + 3]));
    job = segment_job(SEGMENT_FENCE, 0);
    job.fence = 1;
    voxel_jobs.push_back(job);
    wait_core(pick(0, 24));
    set_map_load(0);
    wait_accepted(voxels_accepted + 1);
    tail_phase = 0;
    $display("fence voxel taken %0d cycles after tail write %0d of %0d", last_voxel_cycle - last_write_cycle,
             tail_taken, layout[WRITES_LAYOUT + 3]);
    while (feat_valid) @(negedge clk_core);
    feat_jobs.delete();
    feat_gated = 0;
    push_voxels(SEGMENT_AFTER_MAP, 0, segment_size(SEGMENT_AFTER_MAP));
    drain();
  endtask

  task automatic test_apply();
    int base;
    setup(CONFIG_A);
    load_configuration(CONFIG_B);
    wait_ring_idle();
    sink_mode = SINK_HIGH;
    voxel_gap_percent = 30;

    // A to B in mid-traffic
    apply_test = 1;
    apply_phase = 0;
    switch_context = 0;
    context_count = '{0, 0};
    push_voxels(SEGMENT_APPLY, 0, segment_size(SEGMENT_APPLY), 1);
    wait_accepted(voxels_accepted + 40);
    apply_configuration();

    // Shadow writes right after the acknowledge must wait for the next APPLY.
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int register = 0; register < 12; register++) begin
        ring_write(camera, register, configs[(CONFIG_A * CAMERAS + camera) * SLICE_REGISTERS + register]);
      end
    end
    drain();
    load_configuration(CONFIG_B);
    wait_ring_idle();
    $display("apply: %0d results under the old configuration, %0d under the new", context_count[0],
             context_count[1]);
    if (context_count[0] == 0 || context_count[1] == 0) begin
      fail("the apply did not fall between two voxels of the run");
    end

    // slice 5's matrix written and applied back to back
    apply_phase = 0;
    switch_context = 0;
    context_count = '{0, 0};
    push_voxels(SEGMENT_SLICE5, 0, segment_size(SEGMENT_SLICE5), 1);
    wait_accepted(voxels_accepted + 16);
    base = (CONFIG_C * CAMERAS + 5) * SLICE_REGISTERS;
    for (int register = 0; register < 12; register++) begin
      ring_write(5, register, configs[base + register]);
    end
    apply_configuration();
    drain();
    $display("slice 5 apply: %0d results under the old configuration, %0d under the new", context_count[0],
             context_count[1]);
    if (context_count[1] == 0) begin
      fail("no voxel saw slice 5's new matrix");
    end

    // back to slice 5's old matrix while the hit-lists are full and issue has stopped
    apply_phase = 0;
    apply_reverse = 1;
    apply_loose = 1;
    switch_context = 0;
    context_count = '{0, 0};
    voxel_gap_percent = 0;
    push_voxels(SEGMENT_SLICE5, 0, segment_size(SEGMENT_SLICE5), 1);
    push_voxels(SEGMENT_SLICE5, 0, segment_size(SEGMENT_SLICE5), 1);
    sink_mode = SINK_LOW;
    wait_accepted(voxels_accepted + 30);
    base = (CONFIG_B * CAMERAS + 5) * SLICE_REGISTERS;
    for (int register = 0; register < 12; register++) begin
      ring_write(5, register, configs[base + register]);
    end
    ring_write(TOP_STOP, APPLY, 20'd0);
    wait_core(pick(200, 600));
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    sink_burst_limit = 20;
    drain();
    $display("apply under back-pressure: %0d results under the old configuration, %0d under the new",
             context_count[0], context_count[1]);
    if (context_count[1] == 0) begin
      fail("no voxel saw slice 5's restored matrix");
    end
    apply_reverse = 0;
    apply_loose = 0;
    apply_test = 0;
    read_back_matrices();
    wait_ring_idle();
  endtask

  task automatic test_core_reset();
    int first;
    int offset;
    bit caught;
    setup(CONFIG_A, 1);
    ring_reader = 1;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    sink_burst_limit = 6;

    // mid-traffic, with a voxel offered in the first cycle after
    voxel_gap_percent = 0;
    push_voxels(SEGMENT_RANDOM, 0, 120);
    wait_accepted(voxels_accepted + pick(20, 40));
    core_reset(8);
    wait_accepted(voxels_accepted + 6);
    apply_configuration();
    drain();

    // results held at the output
    sink_mode = SINK_LOW;
    push_voxels(SEGMENT_RANDOM, 120, 60);
    wait_accepted(voxels_accepted + 20);
    wait_core(pick(0, 60));
    core_reset(pick(8, 30));
    sink_mode = SINK_RANDOM;
    apply_configuration();
    drain();

    // an apply caught in each of its core cycles by a minimum core reset
    sink_mode = SINK_HIGH;
    caught = 1;
    for (offset = 0; caught; offset++) begin
      caught_apply(offset, 8, caught);
      if (offset == 300) begin
        fail("an APPLY still outstanding 300 core cycles after it was taken");
        break;
      end
    end
    $display("minimum core resets from 0 to %0d core cycles after the APPLY: %0d voxels saw the applied set, %0d none",
             offset - 1, either_applied_count, either_cleared_count);
    apply_configuration();
    $display("APPLY to ring_in_ready: %0d ring cycles undisturbed", apply_ready_ring_cycles);

    // an apply caught in each of its ring cycles by a long core reset
    for (offset = 0; offset < 16; offset++) begin
      push_voxels(SEGMENT_RANDOM, 180 + offset * 4, 4);
      caught_apply((offset * 11) / 2, 60, caught);
    end
    $display("ring_in_ready rose at most %0d ring cycles into a core reset that caught an apply", caught_rise_latest);
    sink_mode = SINK_RANDOM;

    // a map load, with a feature write offered in the first cycle after
    set_map_load(1);
    first = writes_accepted;
    push_file_writes(int'(layout[WRITES_LAYOUT]), int'(layout[WRITES_LAYOUT + 1]));
    while (writes_accepted < first + 100) @(negedge clk_core);
    core_reset(8);
    wait_writes_done();
    push_file_writes(int'(layout[WRITES_LAYOUT]), writes_at_flush - first);
    wait_writes_done();
    ring_reader = 0;
    set_map_load(0);
    wait_ring_idle();
    apply_configuration();
    push_voxels(SEGMENT_AFTER_MAP, 0, segment_size(SEGMENT_AFTER_MAP));
    drain();
  endtask

  task automatic test_ring_reset();
    int first;
    setup(CONFIG_A);
    ring_reader = 1;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    sink_burst_limit = 6;
    voxel_gap_percent = 20;

    // mid-traffic, with a ring read offered in the first cycle after
    push_voxels(SEGMENT_RANDOM, 0, 160);
    wait_accepted(voxels_accepted + pick(20, 40));
    ring_reset(8);
    ring_reader = 0;
    wait_ring_ready();
    wait_ring_idle();
    ring_read_expect(TOP_STOP, CONTROL, 20'd0, 20'hfffff);
    read_back_matrices();
    restore_unknown(CONFIG_A);
    wait_ring_idle();
    drain();

    // during a map load, which the reset ends
    set_map_load(1);
    for (int address = 0; address < 512; address++) begin
      push_write(address % CAMERAS, address, map0_word(address % CAMERAS, address));
    end
    first = writes_accepted;
    while (writes_accepted < first + 100) @(negedge clk_core);
    ring_reset(8);
    wait_ring_ready();
    wait_core(100);
    set_map_load(1);
    wait_writes_done();
    set_map_load(0);
    wait_ring_idle();
    push_voxels(SEGMENT_RANDOM, 160, 60);
    drain();

    // an apply caught in each of its first ring cycles
    for (int offset = 0; offset < 12; offset++) begin
      push_voxels(SEGMENT_RANDOM, 220 + offset * 4, 4);
      ring_write(TOP_STOP, APPLY, 0);
      while (!apply_outstanding) @(negedge clk_ring);
      wait_ring(offset);
      ring_reset(8);
      recover(CONFIG_A);
      drain();
    end

    // packets in flight to every stop
    for (int number = 0; number < 16; number++) begin
      ring_write(number % 7, number % 12, configs[(number % 7 % 6) * SLICE_REGISTERS + number % 12]);
      ring_read(number % 7, number % 12);
    end
    wait_ring(pick(4, 12));
    ring_reset(8);
    recover(CONFIG_A);
    read_back_matrices();
    wait_ring_idle();

    // new matrix words reaching the slices around the first edge of a reset
    for (int offset = 0; offset < 12; offset++) begin
      first = ring_taken_count;
      for (int number = 0; number < 24; number++) begin
        ring_write(number % CAMERAS, number / CAMERAS + 4 * (offset % 3), 20'(next_random(test_random)));
      end
      while (ring_taken_count == first) @(negedge clk_ring);
      wait_ring(offset);
      ring_reset(8);
      wait_ring_ready();
      read_back_matrices();
      wait_ring_idle();
    end
    recover(CONFIG_A);
    read_back_matrices();
    wait_ring_idle();
  endtask

  task automatic test_resets();
    setup(CONFIG_A, 1);
    ring_reader = 1;
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    sink_burst_limit = 10;
    for (int event_number = 0; event_number < 6; event_number++) begin
      bit core;
      bit ring;
      voxel_gap_percent = pick(0, 50);
      push_voxels(SEGMENT_RANDOM, event_number * 40, 40);
      if (event_number == 3) begin
        set_map_load(1);
        for (int address = 0; address < 256; address++) begin
          push_write(address % CAMERAS, address * 7 % MAP_WORDS, map0_word(address % CAMERAS, address * 7 % MAP_WORDS));
        end
      end
      wait_core(pick(20, 300));
      core = event_number % 3 != 2;
      ring = event_number % 3 != 1;
      $display("reset %0d: core %0d ring %0d at core cycle %0d", event_number, core, ring, core_cycle);
      minimum_resets(core, ring, -1);
      wait_ring_ready();
      if (event_number == 3) begin
        set_map_load(1);
        wait_writes_done();
        set_map_load(0);
      end
      recover(CONFIG_A);
      drain();
    end
    ring_reader = 0;
  endtask

  // Each kind of reset starts in every core cycle of an apply, from the edge that takes the APPLY to the rise
  // of ring_in_ready and a little beyond, and of a map_load change. minimum_resets adds up to one ring cycle.
  task automatic test_sweep();
    bit core;
    bit ring;
    setup(CONFIG_A, 1);
    sink_mode = SINK_HIGH;
    for (int offset = 0; offset < SWEEP_APPLY_CYCLES; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        core = kind != 1;
        ring = kind != 0;
        apply_with_writes_behind(CONFIG_A);
        while (!apply_outstanding) @(negedge clk_core);
        wait_core(offset);
        minimum_resets(core, ring, (offset * 3 + kind) % 280);
        probe_active_set(offset * 3 + kind);
        recover(CONFIG_A);
        push_voxels(SEGMENT_RANDOM, offset * 3 + kind, 2);
        drain();
      end
    end
    $display("apply sweep: %0d voxels saw the applied set and %0d none after a disturbed apply", either_applied_count,
             either_cleared_count);
    for (int offset = 0; offset < 30; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        core = kind != 1;
        ring = kind != 0;
        set_map_load(1);
        while (ring_jobs.size() != 0) @(negedge clk_core);
        wait_core(offset);
        minimum_resets(core, ring, -1);
        wait_ring_ready();
        set_map_load(0);
        recover(CONFIG_A);
        push_voxels(SEGMENT_RANDOM, offset * 3 + kind, 2);
        drain();
      end
    end
  endtask

  task automatic test_ring();
    int base;
    power_up();

    // REVISION is read-only
    ring_write(TOP_STOP, REVISION, 20'hfffff);
    ring_read(TOP_STOP, REVISION);
    ring_read(TOP_STOP, APPLY);
    ring_read(TOP_STOP, CONTROL);

    // every slice register, back to back and then with gaps
    load_configuration(CONFIG_RING);
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int register = 0; register < 64; register++) begin
        ring_read(camera, register);
      end
    end
    wait_ring_idle();
    ring_gap_percent = 40;
    for (int number = 0; number < 64; number++) begin
      base = pick(0, 5);
      ring_write(base, number % 12, 20'(next_random(test_random)));
      ring_read(base, number % 12);
      ring_write(base, BIAS + number % 32, 20'(pick(0, 255)));
      ring_read(base, BIAS + number % 32);
    end
    wait_ring_idle();
    ring_gap_percent = 0;

    // unmapped registers and the stop that names nobody
    for (int number = 0; number < 8; number++) begin
      base = number % 2 == 0 ? 'h0c + number / 2 : 'h40 + number * 27;
      ring_write(number % 6, base, 20'hfffff);
      ring_read(number % 6, base);
    end
    for (int register = 4; register < 256; register += 37) begin
      ring_write(TOP_STOP, register, 20'h5a5a5);
      ring_read(TOP_STOP, register);
    end
    for (int number = 0; number < 8; number++) begin
      ring_write(NOBODY_STOP, number * 17, 20'(next_random(test_random)));
      ring_read(NOBODY_STOP, number * 17);
    end
    wait_ring_idle();

    // CONTROL and STATUS
    set_map_load(1);
    ring_read(TOP_STOP, CONTROL);
    wait_ring_idle();
    wait_ring(20);
    ring_read_expect(TOP_STOP, STATUS, 20'd2, 20'hfffff);
    set_map_load(0);
    wait_ring_idle();
    wait_ring(20);
    ring_read_expect(TOP_STOP, STATUS, 20'd0, 20'hfffff);

    // an APPLY with a packet waiting right behind it
    ring_write(TOP_STOP, APPLY, 20'd0);
    ring_read(2, 3);
    wait_ring_idle();
    wait_ring_ready();
    ring_read(TOP_STOP, REVISION);
    wait_ring_idle();
  endtask

  // MAIN

  initial begin
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/map.hex", map_table);
    $readmemh("tests/cases/voxels.hex", voxels);
    $readmemh("tests/cases/writes.hex", writes);
    $readmemh("tests/cases/expected_base.hex", expected_base);
    $readmemh("tests/cases/expected_final.hex", expected_final);
    $readmemh("tests/cases/layout.hex", layout);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    test_random = 32'h9e37_79b9 ^ seed;
    voxel_random ^= seed << 8;
    feat_random ^= seed << 12;
    sink_random ^= seed << 16;
    ring_random ^= seed << 20;
    foreach (shadow_known[camera, register]) begin
      shadow_known[camera][register] = 0;
      shadow_either[camera][register] = 0;
    end
    $display("run %s, seed %0d, core period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "random": test_random_traffic();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "map": test_map();
      "apply": test_apply();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "sweep": test_sweep();
      "ring": test_ring();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    wait_ring_idle();
    finish_run();
  end

endmodule
