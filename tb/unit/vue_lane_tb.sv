// Unit testbench of the update lane against its own model of the update
`timescale 1ns / 1ps

module vue_lane_tb;

  localparam int TAG_W = 44;
  localparam int RANDOM_EPOCHS = 200;
  localparam int UPDATES_PER_EPOCH = 1000;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_voxel = '0;
  logic [15:0] in_west = '0;
  logic [15:0] in_east = '0;
  logic [15:0] in_north = '0;
  logic [15:0] in_south = '0;
  logic [15:0] in_below = '0;
  logic [15:0] in_above = '0;
  logic [15:0] in_grad = '0;
  logic [15:0] in_curv = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic [14:0] cfg_huber_t = '0;
  logic [7:0] cfg_beta_xy = '0;
  logic [7:0] cfg_beta_z = '0;
  logic out_valid;
  logic [15:0] out_voxel;
  logic [15:0] out_delta;
  logic [TAG_W-1:0] out_tag;

  vue_lane #(
    .TAG_W(TAG_W)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .in_valid(in_valid),
    .in_voxel(in_voxel),
    .in_west(in_west),
    .in_east(in_east),
    .in_north(in_north),
    .in_south(in_south),
    .in_below(in_below),
    .in_above(in_above),
    .in_grad(in_grad),
    .in_curv(in_curv),
    .in_tag(in_tag),
    .cfg_huber_t(cfg_huber_t),
    .cfg_beta_xy(cfg_beta_xy),
    .cfg_beta_z(cfg_beta_z),
    .out_valid(out_valid),
    .out_voxel(out_voxel),
    .out_delta(out_delta),
    .out_tag(out_tag)
  );

  always #5 clk = ~clk;

  typedef struct {
    int voxel;
    int neighbor [0:5];
    int grad;
    int curv;
    logic [TAG_W-1:0] tag;
  } update_t;

  typedef struct {
    logic [15:0] voxel;
    logic [15:0] delta;
    logic [TAG_W-1:0] tag;
  } result_t;

  // model of the update, in plain integers
  function automatic void model_update(
    input update_t u,
    input int huber_t,
    input int beta_xy,
    input int beta_z,
    output int voxel_next,
    output int delta,
    output bit saturated,
    output bit keep
  );
    longint numerator;
    longint denominator;
    longint magnitude;
    longint quotient;
    longint stepped;
    int d;
    int a;
    int p;
    int w;
    int b;

    numerator = u.grad;
    denominator = 256 * longint'(u.curv);
    for (int j = 0; j < 6; j++) begin
      d = u.voxel - u.neighbor[j];
      a = d < 0 ? -d : d;
      p = d > huber_t ? huber_t : (d < -huber_t ? -huber_t : d);
      w = a <= huber_t ? 256 : (256 * huber_t + a - 1) / a;
      b = j < 4 ? beta_xy : beta_z;
      numerator += b * p;
      denominator += b * w;
    end

    saturated = 1'b0;
    keep = denominator == 0;
    if (keep) begin
      voxel_next = u.voxel;
    end else begin
      magnitude = numerator < 0 ? -numerator : numerator;
      quotient = (256 * magnitude) / denominator;
      if (quotient >= 32768) begin
        quotient = 32768;
        saturated = 1'b1;
      end
      stepped = numerator >= 0 ? u.voxel - quotient : u.voxel + quotient;
      voxel_next = stepped < 0 ? 0 : (stepped > 32767 ? 32767 : int'(stepped));
    end
    delta = voxel_next - u.voxel;
  endfunction

  // stimulus and scoreboard queues
  update_t pending [$];
  result_t expected [$];
  int huber_t;
  int beta_xy;
  int beta_z;
  int curv_limit = 0;
  int advance_percent = 90;
  int bubble_percent = 10;
  bit advanced = 1'b0;
  bit drop_in_flight = 1'b0;
  int errors = 0;
  int checked = 0;
  int sent = 0;
  int dropped = 0;
  int idle_cycles = 0;
  longint serial = 0;

  // coverage of the corners
  int seen_saturated = 0;
  int seen_keep = 0;
  int seen_clip_low = 0;
  int seen_clip_high = 0;
  int seen_step = 0;
  int seen_at_threshold = 0;
  int seen_above_threshold = 0;
  int seen_zero_threshold = 0;
  int seen_grad_min = 0;
  int seen_grad_max = 0;
  int seen_voxel_zero = 0;
  int seen_voxel_max = 0;
  int seen_stall = 0;
  int seen_bubble = 0;

  function automatic int random_below(int limit);
    return int'($urandom % limit);
  endfunction

  function automatic int clip_voxel(int value);
    return value < 0 ? 0 : (value > 32767 ? 32767 : value);
  endfunction

  function automatic void record_expected(update_t u);
    result_t r;
    int voxel_next;
    int delta;
    bit saturated;
    bit keep;

    model_update(u, huber_t, beta_xy, beta_z, voxel_next, delta, saturated, keep);
    r.voxel = 16'(voxel_next);
    r.delta = 16'(delta);
    r.tag = u.tag;
    expected.push_back(r);

    if (saturated) seen_saturated++;
    if (keep) seen_keep++;
    if (!keep && voxel_next == 0 && u.voxel != 0 && delta != 0 && saturated == 0) seen_clip_low++;
    if (!keep && voxel_next == 32767 && delta != 0) seen_clip_high++;
    if (!keep && voxel_next != 0 && voxel_next != 32767 && delta != 0) seen_step++;
    if (u.grad == -32768) seen_grad_min++;
    if (u.grad == 32767) seen_grad_max++;
    if (u.voxel == 0) seen_voxel_zero++;
    if (u.voxel == 32767) seen_voxel_max++;
    if (huber_t == 0) seen_zero_threshold++;
    for (int j = 0; j < 6; j++) begin
      if (u.voxel - u.neighbor[j] == huber_t || u.neighbor[j] - u.voxel == huber_t) seen_at_threshold++;
      if (u.voxel - u.neighbor[j] == huber_t + 1 || u.neighbor[j] - u.voxel == huber_t + 1) seen_above_threshold++;
    end
  endfunction

  // random update around the present threshold
  function automatic update_t random_update();
    update_t u;
    int mode;
    int offset;

    mode = random_below(16);
    if (mode == 0) begin
      u.voxel = 0;
    end else if (mode == 1) begin
      u.voxel = 32767;
    end else if (mode < 4) begin
      u.voxel = random_below(64);
    end else if (mode < 6) begin
      u.voxel = 32767 - random_below(64);
    end else begin
      u.voxel = random_below(32768);
    end

    for (int j = 0; j < 6; j++) begin
      mode = random_below(12);
      case (mode)
        0: offset = 0;
        1: offset = huber_t;
        2: offset = -huber_t;
        3: offset = huber_t + 1;
        4: offset = -huber_t - 1;
        5: offset = huber_t - 1;
        6: offset = random_below(2 * huber_t + 3) - huber_t - 1;
        7: offset = random_below(8 * huber_t + 9) - 4 * huber_t - 4;
        default: offset = random_below(65535) - 32767;
      endcase
      u.neighbor[j] = clip_voxel(u.voxel + offset);
    end

    mode = random_below(16);
    if (mode == 0) begin
      u.grad = -32768;
    end else if (mode == 1) begin
      u.grad = 32767;
    end else if (mode < 5) begin
      u.grad = random_below(512) - 256;
    end else begin
      u.grad = random_below(65536) - 32768;
    end

    mode = random_below(16);
    if (curv_limit > 0) begin
      u.curv = random_below(curv_limit);
    end else if (mode < 3) begin
      u.curv = 0;
    end else if (mode < 7) begin
      u.curv = random_below(8);
    end else if (mode < 9) begin
      u.curv = 65535;
    end else if (mode < 12) begin
      u.curv = random_below(256);
    end else begin
      u.curv = random_below(65536);
    end

    serial++;
    u.tag = TAG_W'({$urandom, $urandom}) ^ TAG_W'(serial);
    return u;
  endfunction

  function automatic int random_beta();
    int mode;

    mode = random_below(8);
    if (mode == 0) begin
      return 0;
    end else if (mode == 1) begin
      return 1;
    end else if (mode == 2) begin
      return 255;
    end
    return random_below(256);
  endfunction

  function automatic int random_threshold();
    int mode;

    mode = random_below(10);
    case (mode)
      0: return 0;
      1: return 1;
      2: return 2 + random_below(14);
      3: return 256;
      4: return 32767;
      5: return 32766;
      6: return random_below(1024);
      default: return random_below(32768);
    endcase
  endfunction

  // Drive at negedge: first take the result that the last edge produced,
  // then present the next update and pick whether the next edge advances.
  always @(negedge clk) begin
    result_t want;

    if (advanced && out_valid && !drop_in_flight) begin
      if (expected.size() == 0) begin
        errors++;
        $error("unexpected result voxel=%0d delta=%0d tag=%h", out_voxel, out_delta, out_tag);
      end else begin
        want = expected.pop_front();
        checked++;
        idle_cycles = 0;
        if (out_voxel !== want.voxel || out_delta !== want.delta || out_tag !== want.tag) begin
          errors++;
          $error("result %0d: voxel %0d delta %0d tag %h, expected voxel %0d delta %0d tag %h", checked, out_voxel, $signed(out_delta), out_tag, want.voxel, $signed(want.delta), want.tag);
        end
      end
    end

    advance = random_below(100) < advance_percent;
    if (!advance) seen_stall++;
    if (pending.size() > 0 && random_below(100) >= bubble_percent) begin
      in_valid = 1'b1;
      in_voxel = 16'(pending[0].voxel);
      in_west = 16'(pending[0].neighbor[0]);
      in_east = 16'(pending[0].neighbor[1]);
      in_north = 16'(pending[0].neighbor[2]);
      in_south = 16'(pending[0].neighbor[3]);
      in_below = 16'(pending[0].neighbor[4]);
      in_above = 16'(pending[0].neighbor[5]);
      in_grad = 16'(pending[0].grad);
      in_curv = 16'(pending[0].curv);
      in_tag = pending[0].tag;
    end else begin
      if (pending.size() > 0) seen_bubble++;
      in_valid = 1'b0;
      in_voxel = 16'($urandom);
      in_west = 16'($urandom);
      in_tag = TAG_W'($urandom);
    end
    idle_cycles++;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      $fatal(1, "no result for %0d cycles, %0d expected", WATCHDOG_CYCLES, expected.size());
    end
  end

  always @(posedge clk) begin
    advanced <= advance;
    if (advance && in_valid && rst_n) begin
      record_expected(pending.pop_front());
      sent++;
    end
  end

  task automatic drain();
    while (pending.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic set_config(int threshold, int xy, int z);
    huber_t = threshold;
    beta_xy = xy;
    beta_z = z;
    cfg_huber_t = 15'(threshold);
    cfg_beta_xy = 8'(xy);
    cfg_beta_z = 8'(z);
  endtask

  task automatic run_epoch(int count);
    for (int i = 0; i < count; i++) begin
      pending.push_back(random_update());
    end
    drain();
  endtask

  // worked examples of the interface specification, as fixed numbers
  task automatic check_examples();
    update_t u;
    int voxel_next;
    int delta;
    bit saturated;
    bit keep;

    u.voxel = 1000;
    for (int j = 0; j < 6; j++) u.neighbor[j] = 1000;
    u.grad = 512;
    u.curv = 1;
    u.tag = '0;
    model_update(u, 256, 16, 8, voxel_next, delta, saturated, keep);
    if (voxel_next != 994 || delta != -6) $fatal(1, "model misses the first example: %0d %0d", voxel_next, delta);
    u.curv = 0;
    model_update(u, 256, 0, 0, voxel_next, delta, saturated, keep);
    if (voxel_next != 1000 || delta != 0 || !keep) $fatal(1, "model misses the second example: %0d %0d", voxel_next, delta);
    u.voxel = 0;
    for (int j = 0; j < 6; j++) u.neighbor[j] = 0;
    u.grad = 100;
    u.curv = 1;
    model_update(u, 256, 16, 8, voxel_next, delta, saturated, keep);
    if (voxel_next != 0 || delta != 0) $fatal(1, "model misses the third example: %0d %0d", voxel_next, delta);

    // the same three through the lane
    set_config(256, 16, 8);
    u.voxel = 1000;
    for (int j = 0; j < 6; j++) u.neighbor[j] = 1000;
    u.grad = 512;
    u.curv = 1;
    u.tag = TAG_W'(1);
    pending.push_back(u);
    u.voxel = 0;
    for (int j = 0; j < 6; j++) u.neighbor[j] = 0;
    u.grad = 100;
    u.tag = TAG_W'(3);
    pending.push_back(u);
    drain();
    set_config(256, 0, 0);
    u.voxel = 1000;
    for (int j = 0; j < 6; j++) u.neighbor[j] = 1000;
    u.grad = 512;
    u.curv = 0;
    u.tag = TAG_W'(2);
    pending.push_back(u);
    drain();
  endtask

  // a reset in mid-traffic drops what is in flight
  task automatic check_reset();
    set_config(256, 16, 8);
    advance_percent = 100;
    bubble_percent = 0;
    for (int i = 0; i < 40; i++) begin
      pending.push_back(random_update());
    end
    repeat (10) @(negedge clk);
    drop_in_flight = 1'b1;
    rst_n = 1'b0;
    pending.delete();
    @(negedge clk);
    rst_n = 1'b1;
    dropped += expected.size();
    expected.delete();
    @(negedge clk);
    drop_in_flight = 1'b0;
    repeat (60) begin
      @(negedge clk);
      if (out_valid) begin
        errors++;
        $error("result left the lane after a reset");
      end
    end
  endtask

  initial begin
    int corner_thresholds [0:5];

    set_config(256, 16, 8);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    check_examples();
    check_reset();

    // corner configurations
    corner_thresholds = '{0, 1, 2, 255, 32766, 32767};
    for (int i = 0; i < 6; i++) begin
      set_config(corner_thresholds[i], random_beta(), random_beta());
      run_epoch(500);
    end
    set_config(256, 0, 0);
    run_epoch(500);
    set_config(1, 1, 1);
    run_epoch(500);
    set_config(0, 255, 255);
    run_epoch(500);
    set_config(32767, 255, 255);
    run_epoch(500);

    // small denominators, where the quotient saturates
    curv_limit = 2;
    for (int i = 0; i < 8; i++) begin
      set_config(random_below(4), 1 + random_below(3), 1 + random_below(3));
      run_epoch(500);
    end
    curv_limit = 0;

    // random configurations, stall and bubble rates
    for (int e = 0; e < RANDOM_EPOCHS; e++) begin
      case (random_below(4))
        0: advance_percent = 100;
        1: advance_percent = 90;
        2: advance_percent = 50;
        default: advance_percent = 20;
      endcase
      case (random_below(4))
        0: bubble_percent = 0;
        1: bubble_percent = 10;
        2: bubble_percent = 50;
        default: bubble_percent = 90;
      endcase
      set_config(random_threshold(), random_beta(), random_beta());
      run_epoch(UPDATES_PER_EPOCH);
    end

    $display("updates sent %0d, dropped by reset %0d, results checked %0d, errors %0d", sent, dropped, checked, errors);
    $display("coverage: saturated %0d, D zero %0d, clip low %0d, clip high %0d, unclipped step %0d", seen_saturated, seen_keep, seen_clip_low, seen_clip_high, seen_step);
    $display("coverage: a_j = T %0d, a_j = T + 1 %0d, T zero %0d, g min %0d, g max %0d, x zero %0d, x max %0d", seen_at_threshold, seen_above_threshold, seen_zero_threshold, seen_grad_min, seen_grad_max, seen_voxel_zero, seen_voxel_max);
    $display("coverage: stall cycles %0d, bubbles %0d", seen_stall, seen_bubble);
    if (seen_saturated == 0 || seen_keep == 0 || seen_clip_low == 0 || seen_clip_high == 0 || seen_step == 0 || seen_at_threshold == 0 || seen_above_threshold == 0 || seen_zero_threshold == 0 || seen_grad_min == 0 || seen_grad_max == 0 || seen_voxel_zero == 0 || seen_voxel_max == 0 || seen_stall == 0 || seen_bubble == 0) begin
      $fatal(1, "a corner was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end
    if (checked != sent - dropped || checked < 200000) begin
      $fatal(1, "%0d results checked of %0d sent and %0d dropped", checked, sent, dropped);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
