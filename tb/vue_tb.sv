`timescale 1ns / 1ps

// Top-level testbench of the engine. Every run drives packets on the ingress
// port and checks every egress beat against the reference model, which
// replays the same packets in ingress order. The ordering rules of the
// interface make that replay exact: a group sees the configuration and the
// memories left by every packet that came before its gradient header.
module vue_tb;

  import vue_pkg::*;
  import vue_model_pkg::*;

  localparam int BEAT_BITS = 256;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_BEAT_LIMIT = 8;
  localparam int STATUS_GAP_LIMIT = 12;
  localparam int WATCHDOG_IDLE = 6000;
  localparam int WATCHDOG_TOTAL = 400000;
  // full ring case: stall start, stall limit, in_ready low run
  localparam int RING_STALL_BEAT = 270;
  localparam int RING_STALL_LIMIT = 4000;
  localparam int RING_FULL_RUN = 200;
  // root gates: last tile edge after each kind of activity, probe length
  localparam int CONFIG_RUN_EDGES = 7;
  localparam int BRICK_RUN_EDGES = 12;
  localparam int RESET_RUN_EDGES = 9;
  localparam int PROBE_BEATS = 6;
  // staging: stall length, beats held behind it, window they leave in
  localparam int STAGING_STALL = 1000;
  localparam int STAGING_HELD = 143;
  localparam int STAGING_WINDOW = 300;
  // trickle parts of the stall run: stream seeds, groups in each
  localparam logic [31:0] TRICKLE_SEEDS [2] = '{32'd7, 32'd14};
  localparam int TRICKLE_GROUPS = 2;

  localparam int PATTERN_SMOOTH = 0;
  localparam int PATTERN_CORNER = 1;
  localparam int GRADIENT_TYPICAL = 0;
  localparam int GRADIENT_CORNER = 1;
  localparam int GRADIENT_HEADERLIKE = 2;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [BEAT_BITS-1:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [BEAT_BITS-1:0] out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  vue_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.943;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // random streams, one for each process so that the order in which a
  // simulator schedules them never changes the stimulus
  logic [31:0] data_random = 32'h1234_5677;
  logic [31:0] gap_random = 32'h0bad_cafe;
  logic [31:0] ready_random = 32'h5eed_0001;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout logic [31:0] state, input int range);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % range);
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat(inout logic [31:0] state);
    logic [BEAT_BITS-1:0] beat;
    for (int i = 0; i < BEAT_BITS / 32; i++)
      beat[32 * i +: 32] = next_random(state);
    return beat;
  endfunction

  // bench state
  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [15:0] gap;
    logic gradient_header;
  } ingress_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [31:0] group;
    logic [15:0] beat;
  } egress_t;

  ingress_t ingress [$];
  int accepted_at [$];
  egress_t expected [$];
  engine_model model;
  string test_name = "workload";

  int cycle = 0;
  int reset_edges = 0;
  int idle_edges = 0;
  bit progress = 1'b0;
  int ingress_taken = 0;
  int egress_taken = 0;
  int groups_sent = 0;
  int statuses_taken = 0;
  int head_wait = -1;
  bit junk_in_reset = 1'b0;
  bit measuring_first_beat = 1'b0;
  int release_cycle = 0;
  int first_beat_worst = 0;
  int probes_checked = 0;
  int probes_restarted = 0;
  // last probe, for the clock pin checks bound in by the extra bench
  int probe_header = 0;
  int probe_last_edge = 0;

  // ingress and egress policies, set by the tests
  int gap_percent = 0;
  int gap_max = 0;
  int withdraw_percent = 0;
  int ready_percent = 100;
  int stall_left = 0;
  int stall_at [$];
  int stall_length [$];

  // timing records
  int header_cycles [$];
  int status_cycles [$];
  int last_delta_cycle = 0;
  bit ready_since_delta = 1'b0;
  int status_gap_worst = 0;
  int status_gaps_measured = 0;
  bit held_valid = 1'b0;
  logic [BEAT_BITS-1:0] held_data = '0;

  // only the first failure is printed, since $finish lets the time step end
  bit failed = 1'b0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $finish;
  endtask

  // ingress driver
  task automatic ingress_edge();
    ingress_t taken;

    if (in_valid && in_ready === 1'b1) begin
      if (!rst_n) begin
        if (reset_edges > 0)
          fail($sformatf("ingress beat accepted in reset cycle %0d", reset_edges + 1));
      end else if (ingress.size() == 0) begin
        fail("ingress beat accepted with nothing offered");
      end else begin
        taken = ingress.pop_front();
        ingress_taken++;
        accepted_at.push_back(cycle);
        if (taken.gradient_header)
          header_cycles.push_back(cycle);
        if (measuring_first_beat) begin
          measuring_first_beat = 1'b0;
          if (cycle - release_cycle > first_beat_worst)
            first_beat_worst = cycle - release_cycle;
          if (cycle - release_cycle > FIRST_BEAT_LIMIT)
            fail($sformatf("first beat after reset taken %0d cycles after release", cycle - release_cycle));
        end
        head_wait = -1;
      end
    end

    if (!rst_n && junk_in_reset) begin
      in_valid <= 1'b1;
      in_data <= random_beat(gap_random);
    end else if (ingress.size() == 0) begin
      in_valid <= 1'b0;
      in_data <= random_beat(gap_random);
    end else begin
      if (head_wait < 0) begin
        head_wait = int'(ingress[0].gap);
        if (gap_percent > 0 && pick(gap_random, 100) < gap_percent)
          head_wait += 1 + pick(gap_random, gap_max);
      end
      if (head_wait > 0) begin
        head_wait--;
        in_valid <= 1'b0;
        in_data <= random_beat(gap_random);
      end else if (withdraw_percent > 0 && pick(gap_random, 100) < withdraw_percent) begin
        in_valid <= 1'b0;
        in_data <= random_beat(gap_random);
      end else begin
        in_valid <= 1'b1;
        in_data <= ingress[0].data;
      end
    end
  endtask

  // first field of an egress beat that differs
  function automatic string first_difference(egress_t want, logic [BEAT_BITS-1:0] got);
    if (want.beat == DELTA_BEATS) begin
      if (got[255:248] !== want.data[255:248])
        return $sformatf("status mark expected %h got %h", want.data[255:248], got[255:248]);
      if (got[15:0] !== want.data[15:0])
        return $sformatf("status group number expected %0d got %0d", want.data[15:0], got[15:0]);
      if (got[16] !== want.data[16])
        return $sformatf("status color expected %0d got %0d", want.data[16], got[16]);
      return $sformatf("status reserved bits expected 0 got %h", got);
    end
    for (int t = 0; t < TILES; t++)
      for (int i = 0; i < 4; i++)
        if (got[64 * t + 16 * i +: 16] !== want.data[64 * t + 16 * i +: 16])
          return $sformatf("tile %0d entry %0d delta expected %0d got %0d", t, 4 * want.beat + i,
                           $signed(want.data[64 * t + 16 * i +: 16]), $signed(got[64 * t + 16 * i +: 16]));
    return "no difference";
  endfunction

  // egress monitor and watchdog
  task automatic egress_edge();
    egress_t want;

    // a registered output can answer a reset only from the second edge that sees it
    if (!rst_n && reset_edges > 0) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b in reset cycle %0d", in_ready, reset_edges + 1));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b in reset cycle %0d", out_valid, reset_edges + 1));
    end

    if (rst_n) begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1)
        fail("in_ready unknown after reset");
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid unknown after reset");
      if (out_valid === 1'b1 && expected.size() == 0)
        fail($sformatf("egress beat %0d offered with none expected", egress_taken));
      if (held_valid && out_valid !== 1'b1)
        fail($sformatf("out_valid fell while egress beat %0d waited", egress_taken));
      if (held_valid && out_data !== held_data)
        fail($sformatf("out_data changed while egress beat %0d waited", egress_taken));
    end

    if (rst_n && out_valid === 1'b1 && out_ready) begin
      want = expected.pop_front();
      if (out_data !== want.data)
        fail($sformatf("egress beat %0d (group %0d beat %0d): %s", egress_taken, want.group, want.beat,
                       first_difference(want, out_data)));
      progress = 1'b1;
      egress_taken++;
      if (want.beat == DELTA_BEATS - 1) begin
        last_delta_cycle = cycle;
        ready_since_delta = 1'b1;
      end
      if (want.beat == DELTA_BEATS) begin
        statuses_taken++;
        status_cycles.push_back(cycle);
        if (ready_since_delta) begin
          status_gaps_measured++;
          if (cycle - last_delta_cycle > status_gap_worst)
            status_gap_worst = cycle - last_delta_cycle;
          if (cycle - last_delta_cycle > STATUS_GAP_LIMIT)
            fail($sformatf("status of group %0d came %0d cycles after its last delta beat", want.group,
                           cycle - last_delta_cycle));
        end
        ready_since_delta = 1'b0;
      end
      if (stall_at.size() > 0 && egress_taken == stall_at[0]) begin
        void'(stall_at.pop_front());
        stall_left = stall_length.pop_front();
      end
    end
    if (!out_ready)
      ready_since_delta = 1'b0;

    held_valid = rst_n && out_valid === 1'b1 && !out_ready;
    held_data = out_data;

    if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else begin
      out_ready <= pick(ready_random, 100) < ready_percent;
    end

  endtask

  // One block samples both ports, so the order of the two never depends on
  // the simulator.
  always @(posedge clk) begin
    cycle++;
    progress = 1'b0;
    egress_edge();
    ingress_edge();

    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    if (progress || (ingress.size() == 0 && expected.size() == 0))
      idle_edges = 0;
    else
      idle_edges++;
    if (idle_edges > WATCHDOG_IDLE)
      fail($sformatf("no progress for %0d cycles, %0d ingress beats and %0d egress beats pending", idle_edges,
                     ingress.size(), expected.size()));
    if (cycle > WATCHDOG_TOTAL)
      fail("run too long");
  end

  // stimulus
  task automatic push(logic [BEAT_BITS-1:0] data, bit gradient_header, int gap);
    ingress_t beat;
    beat.data = data;
    beat.gap = 16'(gap);
    beat.gradient_header = gradient_header;
    ingress.push_back(beat);
  endtask

  function automatic logic [31:0] hash(int a, int b, int c, int d, int e);
    logic [31:0] value;
    value = 32'h9e37_79b9 ^ 32'(a) * 32'h85eb_ca6b ^ 32'(b) * 32'hc2b2_ae35 ^ 32'(c) * 32'h27d4_eb2f ^
            32'(d) * 32'h1656_67b1 ^ 32'(e) * 32'h61c8_8647;
    for (int i = 0; i < 3; i++) begin
      value ^= value >> 15;
      value *= 32'h2c1b_3c6d;
      value ^= value >> 12;
    end
    return value;
  endfunction

  // plane -1 and 4 are the halo planes, so the halos of the inner tiles
  // match the neighbors' boundary planes
  function automatic int pattern_voxel(int pattern, int seed, int tile, int plane, int x, int y);
    int z;
    logic [31:0] noise;
    z = 4 * tile + plane;
    noise = hash(seed, z, x, y, pattern);
    if (pattern == PATTERN_SMOOTH) begin
      if (noise[31:27] == 0)
        return int'(noise[14:0]);
      return clamp(6000 + 300 * x + 200 * y + 500 * z + int'(noise[9:0]) - 512, 0, VOXEL_MAX);
    end
    if (y < 8)
      return ((x + y + z) % 2 == 0) ? 0 : VOXEL_MAX;
    if (y < 16)
      return (noise[3:0] == 0) ? 12345 + int'(noise[6:4]) : 12345;
    if (y < 24)
      return int'(noise[14:0]);
    return (x < 16) ? int'(noise[1:0]) : VOXEL_MAX - int'(noise[1:0]);
  endfunction

  function automatic logic [BEAT_BITS-1:0] load_beat(int pattern, int seed, int code, int address);
    logic [BEAT_BITS-1:0] beat;
    int plane;
    plane = (code == int'(MEM_HALO_BELOW)) ? -1 : (code == int'(MEM_HALO_ABOVE)) ? PLANES : code;
    for (int t = 0; t < TILES; t++)
      for (int i = 0; i < 4; i++)
        beat[64 * t + 16 * i +: 16] = 16'(pattern_voxel(pattern, seed, t, plane, 4 * (address % 8) + i, address / 8));
    return beat;
  endfunction

  function automatic logic [BEAT_BITS-1:0] brick_header(int code, int start, int count);
    logic [BEAT_BITS-1:0] beat;
    beat = random_beat(data_random);
    beat[255:248] = PKT_BRICK;
    beat[2:0] = 3'(code);
    beat[15:8] = 8'(start);
    beat[24:16] = 9'(count);
    return beat;
  endfunction

  task automatic send_brick(int code, int start, int count, logic [BEAT_BITS-1:0] words [$]);
    push(brick_header(code, start, count), 1'b0, 0);
    for (int i = 0; i < count; i++) begin
      push(words[i], 1'b0, 0);
      model.load_beat(code, (start + i) % 256, words[i]);
    end
  endtask

  task automatic send_load(int pattern, int seed);
    logic [BEAT_BITS-1:0] words [$];
    for (int code = 0; code < 6; code++) begin
      words.delete();
      for (int a = 0; a < 256; a++)
        words.push_back(load_beat(pattern, seed, code, a));
      send_brick(code, 0, 256, words);
    end
  endtask

  // one random word of valid voxels into memory code 0 to 5
  task automatic send_random_word(int count);
    logic [BEAT_BITS-1:0] words [$];
    logic [BEAT_BITS-1:0] beat;
    for (int i = 0; i < count; i++) begin
      beat = random_beat(data_random);
      for (int v = 0; v < 16; v++)
        beat[16 * v + 15] = 1'b0;
      words.push_back(beat);
    end
    send_brick(pick(data_random, 6), pick(data_random, 256), count, words);
  endtask

  task automatic send_config(logic [7:0] address, logic [31:0] data);
    logic [BEAT_BITS-1:0] beat;
    beat = random_beat(data_random);
    beat[255:248] = PKT_CONFIG;
    beat[7:0] = address;
    beat[47:16] = data;
    push(beat, 1'b0, 0);
    model.write_config(address, data);
  endtask

  function automatic logic [31:0] gradient_entry(int style);
    logic [15:0] g;
    logic [15:0] h;
    logic [31:0] noise;
    noise = next_random(data_random);
    if (style == GRADIENT_TYPICAL) begin
      g = (noise[3:0] == 0) ? noise[31:16] : 16'(int'(noise[27:16]) - 2048);
      h = (noise[7:4] == 0) ? 16'(noise[13:8]) * 16'd1024 : (noise[8:4] == 1) ? 16'd0 : 16'(noise[14:9]);
      return {h, g};
    end
    case (noise[2:0])
      3'd0: g = 16'h8000;
      3'd1: g = 16'h7fff;
      3'd2: g = 16'h0000;
      3'd3: g = 16'hffff;
      default: g = noise[31:16];
    endcase
    case (noise[5:3])
      3'd0: h = 16'd0;
      3'd1: h = 16'd0;
      3'd2: h = 16'd1;
      3'd3: h = 16'hffff;
      3'd4: h = 16'(noise[19:16]);
      default: h = noise[15:0] ^ noise[31:16];
    endcase
    return {h, g};
  endfunction

  // queues the gradient packet and the model's answer to it
  task automatic send_group(bit color, int style);
    logic [BEAT_BITS-1:0] beat;
    egress_t answer;

    if (!model.all_loaded())
      fail("stimulus: a group would run on memories that were not loaded since reset");
    beat = random_beat(data_random);
    beat[255:248] = PKT_GRADIENT;
    beat[0] = color;
    push(beat, 1'b1, 0);
    for (int b = 0; b < GRADIENT_BEATS; b++) begin
      for (int t = 0; t < TILES; t++)
        for (int e = 0; e < 2; e++)
          beat[64 * t + 32 * e +: 32] = gradient_entry(style == GRADIENT_HEADERLIKE ? GRADIENT_TYPICAL : style);
      if (style == GRADIENT_HEADERLIKE && b % 3 == 0)
        beat[255:248] = (b % 2 == 0) ? PKT_BRICK : PKT_CONFIG;
      model.gradient[b] = beat;
      push(beat, 1'b0, 0);
    end

    model.run_group(color);
    for (int j = 0; j <= DELTA_BEATS; j++) begin
      answer.data = model.egress[j];
      answer.group = 32'(groups_sent);
      answer.beat = 16'(j);
      expected.push_back(answer);
    end
    groups_sent++;
  endtask

  // waits, all on the falling edge so that they never race the driver
  task automatic wait_drained();
    while (ingress.size() > 0 || expected.size() > 0)
      @(negedge clk);
  endtask

  task automatic wait_statuses(int count);
    while (statuses_taken < count)
      @(negedge clk);
  endtask

  task automatic wait_ingress(int count);
    while (ingress_taken < count)
      @(negedge clk);
  endtask

  task automatic wait_egress(int count);
    while (egress_taken < count)
      @(negedge clk);
  endtask

  // Exactly RESET_CYCLES rising edges see rst_n low. The test queues its
  // first packets between begin_reset and end_reset, and the driver offers
  // the first beat on the last of those edges, so that it stands in the first
  // cycle after the release.
  task automatic begin_reset(bit random_traffic);
    @(negedge clk);
    rst_n = 1'b0;
    junk_in_reset = random_traffic;
    ingress.delete();
    expected.delete();
    head_wait = -1;
    model.reset();
    repeat (RESET_CYCLES - 1)
      @(negedge clk);
    junk_in_reset = 1'b0;
  endtask

  task automatic end_reset();
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    release_cycle = cycle;
    measuring_first_beat = ingress.size() > 0;
  endtask

  // A brick load of PROBE_BEATS data beats offered back to back into an
  // empty ingress queue shows whether the tile branches had to restart:
  // in_ready falls for one cycle, in the sixth cycle, only after a restart.
  task automatic send_probe(int gap, output int header_index);
    logic [BEAT_BITS-1:0] words [$];
    logic [BEAT_BITS-1:0] beat;
    int code;
    int start;
    for (int i = 0; i < PROBE_BEATS; i++) begin
      beat = random_beat(data_random);
      for (int v = 0; v < 16; v++)
        beat[16 * v + 15] = 1'b0;
      words.push_back(beat);
    end
    code = pick(data_random, 6);
    start = pick(data_random, 256);
    header_index = ingress_taken + ingress.size();
    push(brick_header(code, start, PROBE_BEATS), 1'b0, gap);
    for (int i = 0; i < PROBE_BEATS; i++) begin
      push(words[i], 1'b0, 0);
      model.load_beat(code, (start + i) % 256, words[i]);
    end
  endtask

  task automatic check_probe(int header_index, int last_edge, string label);
    int header;
    int offsets [PROBE_BEATS+1];
    bit running;
    bit restarted;
    wait_ingress(header_index + PROBE_BEATS + 1);
    header = accepted_at[header_index];
    running = 1'b1;
    restarted = 1'b1;
    for (int i = 0; i <= PROBE_BEATS; i++) begin
      offsets[i] = accepted_at[header_index + i] - header;
      running &= offsets[i] == i;
      restarted &= offsets[i] == ((i < 5) ? i : i + 1);
    end
    if (!running && !restarted)
      fail($sformatf("%s: beats of the packet taken at offsets %p, neither with the tiles running nor after a restart",
                     label, offsets));
    if (restarted && header + 1 <= last_edge)
      fail($sformatf("%s: the tiles had to restart, but by the root gates they run until %0d cycles after the header",
                     label, last_edge - header));
    if (!restarted && header + 1 > last_edge)
      fail($sformatf("%s: the tiles were still running, but by the root gates their last edge is %0d cycles before the header",
                     label, header - last_edge));
    probe_header = header;
    probe_last_edge = last_edge;
    probes_checked++;
    if (restarted)
      probes_restarted++;
  endtask

  // tests
  task automatic test_workload();
    int groups;
    int first;
    int span;
    groups = 6;
    begin_reset(1'b0);
    send_load(PATTERN_SMOOTH, 1);
    end_reset();
    first = header_cycles.size();
    for (int n = 0; n < groups; n++)
      send_group(n % 2 == 1, GRADIENT_TYPICAL);
    wait_drained();
    span = status_cycles[status_cycles.size() - 1] - header_cycles[first] + 1;
    $display("workload: %0d groups in %0d cycles from the first gradient header to the last status beat", groups, span);
    $display("FIGURE group_cycles %0d", (span + groups - 1) / groups);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic test_stalls();
    int first;
    int released;
    gap_percent = 20;
    gap_max = 6;
    withdraw_percent = 5;
    ready_percent = 70;
    begin_reset(1'b0);
    send_load(PATTERN_SMOOTH, 2);
    end_reset();
    stall_at.push_back(200);
    stall_length.push_back(350);
    stall_at.push_back(451 + 449);
    stall_length.push_back(320);
    stall_at.push_back(2 * 451);
    stall_length.push_back(400);
    send_group(1'b1, GRADIENT_TYPICAL);
    send_group(1'b0, GRADIENT_TYPICAL);
    send_group(1'b1, GRADIENT_TYPICAL);
    wait_drained();
    ready_percent = 100;
    gap_percent = 0;
    withdraw_percent = 0;

    // a burst that ends, then status with in_valid low
    send_group(1'b0, GRADIENT_TYPICAL);
    wait_drained();

    // A stall long enough to stop the lanes. The beats held behind it leave
    // first once out_ready rises.
    repeat (40)
      @(negedge clk);
    first = egress_taken + expected.size();
    stall_at.push_back(first + 20);
    stall_length.push_back(STAGING_STALL);
    send_group(1'b1, GRADIENT_TYPICAL);
    wait_egress(first + 20);
    while (stall_left > 0)
      @(negedge clk);
    released = egress_taken;
    repeat (STAGING_WINDOW)
      @(negedge clk);
    if (egress_taken - released < STAGING_HELD)
      fail($sformatf("%0d beats left in the %0d cycles after a %0d-cycle stall, against %0d held", egress_taken - released,
                     STAGING_WINDOW, STAGING_STALL, STAGING_HELD));
    $display("stalls: %0d beats left in the %0d cycles after a %0d-cycle stall", egress_taken - released, STAGING_WINDOW,
             STAGING_STALL);
    wait_drained();

    // A trickle on both ports keeps the engine full while the gradient ring
    // runs dry now and then, which shifts the point at which the lanes stop.
    // The streams restart from fixed seeds after a reset, which makes the
    // lanes stop right after the last update of a row step, once in each
    // part. The group after each part reads what its write-backs left.
    foreach (TRICKLE_SEEDS[i]) begin
      begin_reset(1'b0);
      send_load(PATTERN_SMOOTH, 30 + i);
      end_reset();
      wait_drained();
      data_random = 32'h2545_f491 ^ TRICKLE_SEEDS[i] * 32'h9e37_79b9;
      gap_random = 32'h4f6c_dd1d ^ TRICKLE_SEEDS[i] * 32'h85eb_ca6b;
      ready_random = 32'h1b87_3593 ^ TRICKLE_SEEDS[i] * 32'hc2b2_ae35;
      ready_percent = 5;
      gap_percent = 60;
      gap_max = 6;
      for (int n = 0; n < TRICKLE_GROUPS; n++)
        send_group(1'(n % 2), GRADIENT_TYPICAL);
      wait_drained();
      ready_percent = 100;
      gap_percent = 0;
      send_group(1'(TRICKLE_GROUPS % 2), GRADIENT_TYPICAL);
      wait_drained();
    end
  endtask

  task automatic test_two_loads();
    begin_reset(1'b0);
    send_load(PATTERN_SMOOTH, 3);
    end_reset();
    send_load(PATTERN_CORNER, 4);
    send_group(1'b0, GRADIENT_TYPICAL);
    send_group(1'b1, GRADIENT_TYPICAL);
    send_load(PATTERN_SMOOTH, 5);
    send_group(1'b1, GRADIENT_TYPICAL);
    wait_drained();
  endtask

  task automatic test_config();
    logic [BEAT_BITS-1:0] junk;
    begin_reset(1'b0);
    send_load(PATTERN_SMOOTH, 6);
    end_reset();
    send_group(1'b0, GRADIENT_TYPICAL);
    send_config(CFG_ADDR_HUBER_T, 32'd100);
    send_group(1'b1, GRADIENT_TYPICAL);
    send_group(1'b0, GRADIENT_TYPICAL);

    // upper data bits are ignored
    send_config(CFG_ADDR_BETA_XY, 32'hffff_ff28);
    junk = random_beat(data_random);
    junk[255:248] = 8'h55;
    push(junk, 1'b0, 0);
    send_config(CFG_ADDR_BETA_Z, 32'h0000_0003);
    send_config(CFG_ADDR_HUBER_T, 32'hffff_8000 | 32'd700);
    send_group(1'b1, GRADIENT_TYPICAL);

    // the last of two writes wins, the first right behind a header-only brick load
    wait_statuses(2);
    push(brick_header(pick(data_random, 6), pick(data_random, 256), 0), 1'b0, 0);
    send_config(CFG_ADDR_HUBER_T, 32'd5);
    send_config(CFG_ADDR_HUBER_T, 32'd2000);
    send_config(CFG_ADDR_BETA_Z, 32'd30);
    send_group(1'b0, GRADIENT_TYPICAL);
    wait_drained();
  endtask

  task automatic test_corners();
    hit_t corner;
    begin_reset(1'b0);
    send_load(PATTERN_CORNER, 7);
    end_reset();
    send_group(1'b0, GRADIENT_CORNER);
    send_config(CFG_ADDR_HUBER_T, 32'd0);
    send_group(1'b1, GRADIENT_CORNER);
    send_config(CFG_ADDR_HUBER_T, 32'd1);
    send_group(1'b0, GRADIENT_CORNER);
    send_config(CFG_ADDR_BETA_XY, 32'd0);
    send_config(CFG_ADDR_BETA_Z, 32'd0);
    send_group(1'b1, GRADIENT_CORNER);
    send_config(CFG_ADDR_HUBER_T, 32'd32767);
    send_config(CFG_ADDR_BETA_XY, 32'd255);
    send_config(CFG_ADDR_BETA_Z, 32'd255);
    send_group(1'b0, GRADIENT_CORNER);
    send_config(CFG_ADDR_HUBER_T, 32'd1);
    send_group(1'b1, GRADIENT_CORNER);
    wait_drained();
    for (int kind = 0; kind < HIT_KINDS; kind++) begin
      corner = hit_t'(kind);
      $display("corners: %s reached %0d times", corner.name(), model.hits[kind]);
      if (model.hits[kind] == 0)
        fail($sformatf("stimulus never reached %s", corner.name()));
    end
  endtask

  task automatic test_reset();
    int base;
    ready_percent = 60;
    begin_reset(1'b1);
    send_load(PATTERN_SMOOTH, 8);
    end_reset();
    send_group(1'b0, GRADIENT_TYPICAL);
    base = ingress_taken + ingress.size();
    send_group(1'b1, GRADIENT_TYPICAL);

    // in the middle of a gradient stream
    wait_ingress(base + 401);
    begin_reset(1'b1);
    send_load(PATTERN_SMOOTH, 9);
    end_reset();
    send_group(1'b1, GRADIENT_TYPICAL);
    base = egress_taken + expected.size();
    send_group(1'b0, GRADIENT_TYPICAL);

    // in the middle of the egress of a group
    wait_egress(base + 120);
    begin_reset(1'b1);
    send_load(PATTERN_CORNER, 10);
    end_reset();
    send_group(1'b0, GRADIENT_TYPICAL);
    wait_drained();
    $display("reset: first beat after each release taken within %0d cycles", first_beat_worst);
  endtask

  // The next packet at each offset after a status beat, while the tiles'
  // clocks stop. The offsets run to 21 so that the group number passes 64.
  // Brick loads are probes of the root gates: the tiles' last edge is the one
  // that takes the status beat, so every probe finds them stopped.
  task automatic test_wake();
    int color;
    int first;
    int probe;
    int anchor;
    begin_reset(1'b0);
    first = ingress_taken + ingress.size();
    send_load(PATTERN_SMOOTH, 11);
    end_reset();
    check_probe(first, release_cycle + 1 + RESET_RUN_EDGES, "first packet after reset");
    color = 0;
    send_group(1'(color), GRADIENT_TYPICAL);
    for (int offset = 0; offset <= 21; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        wait_statuses(groups_sent);
        repeat (offset)
          @(negedge clk);
        if (kind == 0)
          send_probe(0, probe);
        if (kind == 1)
          send_config(8'(pick(data_random, 3)), 32'(1 + pick(data_random, 600)));
        color = 1 - color;
        send_group(1'(color), GRADIENT_TYPICAL);
        if (kind == 0)
          check_probe(probe, status_cycles[status_cycles.size() - 1], $sformatf("probe %0d cycles after a status beat", offset));
      end
    wait_drained();

    // at the idle barrier for a while
    repeat (200)
      @(negedge clk);
    send_probe(0, probe);
    check_probe(probe, status_cycles[status_cycles.size() - 1], "probe 200 cycles after a status beat");
    wait_drained();

    // the hold after a lone configuration write and after a one-beat brick load
    for (int gap = 3; gap <= 7; gap++) begin
      repeat (40)
        @(negedge clk);
      anchor = ingress_taken + ingress.size();
      send_config(CFG_ADDR_BETA_Z, 32'(gap));
      send_probe(gap, probe);
      wait_ingress(anchor + 1);
      check_probe(probe, accepted_at[anchor] + CONFIG_RUN_EDGES, $sformatf("probe after a configuration write, gap %0d", gap));
      wait_drained();
    end
    for (int gap = 8; gap <= 12; gap++) begin
      repeat (40)
        @(negedge clk);
      anchor = ingress_taken + ingress.size() + 1;
      send_random_word(1);
      send_probe(gap, probe);
      wait_ingress(anchor + 1);
      check_probe(probe, accepted_at[anchor] + BRICK_RUN_EDGES, $sformatf("probe after a one-beat brick load, gap %0d", gap));
      wait_drained();
    end
    send_group(1'(1 - color), GRADIENT_TYPICAL);
    wait_drained();

    // a reset with nothing behind it
    begin_reset(1'b0);
    end_reset();
    repeat (40)
      @(negedge clk);
    send_probe(0, probe);
    check_probe(probe, release_cycle + 1 + RESET_RUN_EDGES, "probe 40 cycles after a reset");
    $display("wake: %0d packets checked against the root gates, %0d of them restarted the tiles", probes_checked, probes_restarted);
  endtask

  task automatic test_ordering();
    logic [BEAT_BITS-1:0] words [$];
    begin_reset(1'b0);
    send_load(PATTERN_SMOOTH, 12);
    end_reset();
    full_ring_case();
    send_group(1'b0, GRADIENT_TYPICAL);
    send_group(1'b1, GRADIENT_TYPICAL);
    send_config(CFG_ADDR_HUBER_T, 32'd40);
    send_config(CFG_ADDR_BETA_Z, 32'd24);
    for (int a = 80; a < 160; a++)
      words.push_back(load_beat(PATTERN_CORNER, 13, 1, a));
    send_brick(1, 80, 80, words);
    words.delete();
    for (int a = 40; a < 72; a++)
      words.push_back(load_beat(PATTERN_CORNER, 14, int'(MEM_HALO_ABOVE), a));
    send_brick(int'(MEM_HALO_ABOVE), 40, 32, words);
    send_group(1'b0, GRADIENT_TYPICAL);
    send_group(1'b1, GRADIENT_TYPICAL);
    wait_drained();
  endtask

  // Group n stalls on egress while group n+1 fills the gradient ring, and a
  // configuration write and a brick load meant for group n+2 come next. The
  // stall starts late enough that group n has read all but a few hundred
  // ring entries, so all 1,800 of group n+1 fit, and early enough that the
  // egress buffers fill before group n ends. The hub holds four beats, so
  // in_ready low with four beats taken after the gradient packet shows that
  // its last beat has left for the ring.
  task automatic full_ring_case();
    logic [BEAT_BITS-1:0] words [$];
    int first_beat;
    int gradient_end;
    int stall_start;
    int low_run;
    int behind;
    bit queued;
    int group;
    group = groups_sent;
    first_beat = egress_taken + expected.size();
    stall_at.push_back(first_beat + RING_STALL_BEAT);
    stall_length.push_back(WATCHDOG_TOTAL);
    send_group(1'b0, GRADIENT_TYPICAL);
    send_group(1'b1, GRADIENT_TYPICAL);
    gradient_end = ingress_taken + ingress.size();
    stall_start = -1;
    low_run = 0;
    queued = 1'b0;
    while (low_run < RING_FULL_RUN) begin
      @(negedge clk);
      if (stall_start < 0 && stall_left > 0)
        stall_start = cycle;
      if (stall_start >= 0 && cycle - stall_start > RING_STALL_LIMIT)
        fail($sformatf("ring never filled: %0d cycles into the stall, %0d of %0d beats of group %0d taken",
                       cycle - stall_start, ingress_taken - (gradient_end - GRADIENT_BEATS - 1), GRADIENT_BEATS + 1,
                       group + 1));
      low_run = (stall_start >= 0 && in_ready === 1'b0) ? low_run + 1 : 0;

      // beta_xy and a row of plane 2 for group n+2
      if (!queued && stall_start >= 0 && ingress_taken >= gradient_end) begin
        queued = 1'b1;
        send_config(CFG_ADDR_BETA_XY, 32'd40);
        for (int a = 8 * 10; a < 8 * 11; a++)
          words.push_back(load_beat(PATTERN_CORNER, 17, 2, a));
        send_brick(2, 8 * 10, 8, words);
        send_group(1'b0, GRADIENT_TYPICAL);
      end
    end
    behind = ingress_taken - gradient_end;
    if (behind < 4 || statuses_taken > group)
      fail($sformatf("ring never filled: in_ready low with %0d beats taken after group %0d and %0d statuses",
                     behind, group + 1, statuses_taken));
    $display("%s: out_ready low for %0d cycles from beat %0d of group %0d, in_ready low for the last %0d", test_name,
             cycle - stall_start, RING_STALL_BEAT, group, low_run);
    $display("%s: all %0d beats of group %0d and %0d behind them taken while group %0d stalled", test_name, GRADIENT_BEATS + 1,
             group + 1, behind, group);
    stall_left = 0;
    wait_drained();

    // A fifth beat means the configuration write left the queue during the
    // stall. Checked after the deltas, so that a write that the hub failed to
    // hold shows first as a mismatch in group n+1.
    if (behind > 4)
      fail($sformatf("group %0d ended within the stall (%0d beats taken after group %0d), so the case was not reached",
                     group, behind, group + 1));
  endtask

  task automatic send_ignored(int variant);
    logic [BEAT_BITS-1:0] beat;
    logic [BEAT_BITS-1:0] words [$];
    logic [7:0] unknown [6] = '{8'h00, 8'h04, 8'h10, 8'h80, 8'hA5, 8'hFF};
    for (int i = 0; i < 6; i++) begin
      beat = random_beat(data_random);
      beat[255:248] = unknown[(i + variant) % 6];
      push(beat, 1'b0, 0);
    end

    // every type one bit away from a real one
    if (variant == 1)
      for (int kind = 1; kind <= 3; kind++)
        for (int b = 0; b < 8; b++)
          if (!((kind ^ (1 << b)) inside {[1:3]})) begin
            beat = random_beat(data_random);
            beat[255:248] = 8'(kind ^ (1 << b));
            push(beat, 1'b0, 0);
          end

    // data beats of codes 6 and 7 that look like headers
    for (int i = 0; i < 5; i++) begin
      beat = random_beat(data_random);
      beat[255:248] = (i % 2 == 0) ? PKT_GRADIENT : PKT_CONFIG;
      words.push_back(beat);
    end
    send_brick(6, pick(data_random, 256), 5, words);
    words.delete();
    for (int i = 0; i < 256; i++)
      words.push_back(random_beat(data_random));
    if (variant == 0)
      send_brick(7, 0, 256, words);
    send_brick(pick(data_random, 6), pick(data_random, 256), 0, words);
    send_config(8'h03, 32'd1);
    send_config(CFG_ADDR_LAUNCH, 32'(variant % 2));
    send_config(8'hFF, 32'd0);
    send_config(8'h40 + 8'(variant), 32'hffff_ffff);
  endtask

  task automatic test_ignored();
    logic [BEAT_BITS-1:0] words [$];
    begin_reset(1'b0);
    send_ignored(0);
    end_reset();
    send_load(PATTERN_SMOOTH, 15);
    send_ignored(1);
    send_group(1'b0, GRADIENT_HEADERLIKE);
    send_ignored(2);
    send_group(1'b1, GRADIENT_HEADERLIKE);

    // a full load that wraps past the last word
    for (int a = 0; a < 256; a++)
      words.push_back(load_beat(PATTERN_CORNER, 16, 2, (200 + a) % 256));
    send_brick(2, 200, 256, words);
    send_ignored(3);
    send_group(1'b1, GRADIENT_TYPICAL);
    wait_drained();
  endtask

  // main
  initial begin
    int seed;
    int problem;

    // From a random start the design's checks read their own reset
    // registers before the reset has reached them, so they stay off until
    // the first reset has been held for its full length.
    $assertoff;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      data_random ^= 32'(seed) * 32'h9e37_79b9;
      gap_random ^= 32'(seed) * 32'h85eb_ca6b;
      ready_random ^= 32'(seed) * 32'hc2b2_ae35;
    end

    problem = check_examples();
    if (problem != 0)
      fail($sformatf("reference model misses worked example %0d", problem));

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "two_loads": test_two_loads();
      "config": test_config();
      "corners": test_corners();
      "reset": test_reset();
      "wake": test_wake();
      "ordering": test_ordering();
      "ignored": test_ignored();
      default: fail("unknown test");
    endcase

    // nothing more may leave the engine
    repeat (64)
      @(negedge clk);
    $display("%s: %0d groups, %0d ingress beats, %0d egress beats checked, %0d cycles", test_name, groups_sent,
             ingress_taken, egress_taken, cycle);
    if (status_gaps_measured > 0)
      $display("%s: status beat at most %0d cycles after the last delta beat, over %0d groups", test_name,
               status_gap_worst, status_gaps_measured);
    $display("BENCH PASS");
    $finish;
  end

endmodule
