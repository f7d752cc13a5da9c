// Reference model of the engine, used by the testbench as its scoreboard
package vue_model_pkg;

  import vue_pkg::*;

  typedef struct packed {
    logic [HUBER_W-1:0] huber_t;
    logic [BETA_W-1:0] beta_xy;
    logic [BETA_W-1:0] beta_z;
  } config_t;

  localparam config_t CONFIG_RESET = '{huber_t: HUBER_T_RESET, beta_xy: BETA_XY_RESET, beta_z: BETA_Z_RESET};

  localparam int MEMORIES = 6;
  localparam int WORDS = 256;
  localparam int BEAT_W = 256;

  // corner counters of the update, kept so that a test can show what it reached
  typedef enum int {
    HIT_ZERO_DENOMINATOR,
    HIT_ABOVE_THRESHOLD,
    HIT_THRESHOLD_ZERO,
    HIT_STEP_LIMIT,
    HIT_CLIP_LOW,
    HIT_CLIP_HIGH,
    HIT_NEGATIVE_NUMERATOR,
    HIT_KINDS
  } hit_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Huber weight in units of 1/256, rounded up
  function automatic int huber_weight(int magnitude, int threshold);
    if (magnitude <= threshold)
      return 256;
    return (256 * threshold + magnitude - 1) / magnitude;
  endfunction

  class engine_model;

    logic [WORD_W-1:0] memory [TILES][MEMORIES][WORDS];
    bit loaded [TILES][MEMORIES][WORDS];
    config_t settings;
    int groups_done;

    // one group's gradient beats in, its egress beats out
    logic [BEAT_W-1:0] gradient [GRADIENT_BEATS];
    logic [BEAT_W-1:0] egress [DELTA_BEATS+1];

    int hits [HIT_KINDS];

    function new();
      reset();
      foreach (hits[i])
        hits[i] = 0;
    endfunction

    function void reset();
      settings = CONFIG_RESET;
      groups_done = 0;
      foreach (loaded[t, m, a])
        loaded[t][m][a] = 1'b0;
    endfunction

    // plane -1 and 4 are the halo memories
    function int memory_code(int plane);
      if (plane < 0)
        return int'(MEM_HALO_BELOW);
      if (plane >= PLANES)
        return int'(MEM_HALO_ABOVE);
      return plane;
    endfunction

    function int voxel(int tile, int plane, int x, int y);
      logic [WORD_W-1:0] word;
      word = memory[tile][memory_code(plane)][8 * y + x / 4];
      return int'(word[16 * (x % 4) +: 16]);
    endfunction

    function void set_voxel(int tile, int plane, int x, int y, int value);
      memory[tile][memory_code(plane)][8 * y + x / 4][16 * (x % 4) +: 16] = 16'(value);
    endfunction

    function void write_config(logic [7:0] address, logic [31:0] data);
      case (address)
        CFG_ADDR_HUBER_T: settings.huber_t = data[HUBER_W-1:0];
        CFG_ADDR_BETA_XY: settings.beta_xy = data[BETA_W-1:0];
        CFG_ADDR_BETA_Z: settings.beta_z = data[BETA_W-1:0];
        default: ;
      endcase
    endfunction

    // one data beat of a brick load, codes 6 and 7 dropped
    function void load_beat(int code, int address, logic [BEAT_W-1:0] beat);
      if (code >= MEMORIES)
        return;
      for (int t = 0; t < TILES; t++) begin
        memory[t][code][address % WORDS] = beat[WORD_W * t +: WORD_W];
        loaded[t][code][address % WORDS] = 1'b1;
      end
    endfunction

    function bit all_loaded();
      foreach (loaded[t, m, a])
        if (!loaded[t][m][a])
          return 1'b0;
      return 1'b1;
    endfunction

    function void count(hit_t kind, bit condition);
      if (condition)
        hits[kind]++;
    endfunction

    // new value of one voxel; neighbors west, east, north, south, below, above
    function int updated_voxel(int center, int neighbor [6], int gradient_value, int curvature);
      int threshold;
      int beta;
      int difference;
      int magnitude;
      longint numerator;
      longint denominator;
      longint quotient;
      longint step;

      threshold = int'(settings.huber_t);
      numerator = longint'(gradient_value);
      denominator = 256 * longint'(curvature);
      for (int j = 0; j < 6; j++) begin
        beta = (j < 4) ? int'(settings.beta_xy) : int'(settings.beta_z);
        difference = center - neighbor[j];
        magnitude = (difference < 0) ? -difference : difference;
        numerator += longint'(beta * clamp(difference, -threshold, threshold));
        denominator += longint'(beta * huber_weight(magnitude, threshold));
        count(HIT_ABOVE_THRESHOLD, magnitude > threshold && beta != 0);
      end
      count(HIT_THRESHOLD_ZERO, threshold == 0);
      count(HIT_ZERO_DENOMINATOR, denominator == 0);
      if (denominator == 0)
        return center;

      quotient = (256 * ((numerator < 0) ? -numerator : numerator)) / denominator;
      count(HIT_STEP_LIMIT, quotient > 32768);
      count(HIT_NEGATIVE_NUMERATOR, numerator < 0);
      if (quotient > 32768)
        quotient = 32768;
      step = (numerator < 0) ? -quotient : quotient;
      count(HIT_CLIP_LOW, longint'(center) - step < 0);
      count(HIT_CLIP_HIGH, longint'(center) - step > VOXEL_MAX);
      return clamp(int'(longint'(center) - step), 0, VOXEL_MAX);
    endfunction

    // a whole group: deltas of every tile in sweep order, write-back, halo copies
    function void run_group(bit color);
      int entry;
      int old_value;
      int new_value;
      int neighbor [6];
      logic [31:0] packed_entry;
      logic [15:0] delta [TILES][ENTRIES_PER_GROUP];

      for (int t = 0; t < TILES; t++) begin
        entry = 0;
        for (int y = ROW_FIRST; y <= ROW_LAST; y++)
          for (int z = 0; z < PLANES; z++)
            for (int x = ROW_FIRST; x <= ROW_LAST; x++)
              if ((x + y + 4 * t + z) % 2 == int'(color)) begin
                packed_entry = gradient[entry / 2][64 * t + 32 * (entry % 2) +: 32];
                old_value = voxel(t, z, x, y);
                neighbor[0] = voxel(t, z, x - 1, y);
                neighbor[1] = voxel(t, z, x + 1, y);
                neighbor[2] = voxel(t, z, x, y - 1);
                neighbor[3] = voxel(t, z, x, y + 1);
                neighbor[4] = voxel(t, z - 1, x, y);
                neighbor[5] = voxel(t, z + 1, x, y);
                new_value = updated_voxel(old_value, neighbor, int'($signed(packed_entry[15:0])), int'(packed_entry[31:16]));
                delta[t][entry] = 16'(new_value - old_value);
                set_voxel(t, z, x, y, new_value);
                entry++;
              end
      end

      // boundary planes go to the neighbors' halos, rows 1 to 30 only
      for (int t = 0; t < TILES; t++)
        for (int a = 8 * ROW_FIRST; a < 8 * (ROW_LAST + 1); a++) begin
          if (t > 0)
            memory[t-1][MEM_HALO_ABOVE][a] = memory[t][0][a];
          if (t < TILES - 1)
            memory[t+1][MEM_HALO_BELOW][a] = memory[t][PLANES-1][a];
        end

      for (int j = 0; j < DELTA_BEATS; j++) begin
        egress[j] = '0;
        for (int t = 0; t < TILES; t++)
          for (int i = 0; i < 4; i++)
            egress[j][64 * t + 16 * i +: 16] = delta[t][4 * j + i];
      end
      egress[DELTA_BEATS] = '0;
      egress[DELTA_BEATS][255:248] = STATUS_MARK;
      egress[DELTA_BEATS][16] = color;
      egress[DELTA_BEATS][15:0] = 16'(groups_done);
      groups_done++;
    endfunction

  endclass

  // the worked examples of the update, and one weighted case derived by hand;
  // returns 0, or the number of the first that fails
  function automatic int check_examples();
    engine_model probe;
    int equal [6];
    int mixed [6];
    probe = new();
    foreach (equal[j])
      equal[j] = 1000;
    if (probe.updated_voxel(1000, equal, 512, 1) != 994)
      return 1;

    probe.settings.beta_xy = 0;
    probe.settings.beta_z = 0;
    if (probe.updated_voxel(1000, equal, 512, 0) != 1000)
      return 2;

    probe.settings = CONFIG_RESET;
    foreach (equal[j])
      equal[j] = 0;
    if (probe.updated_voxel(0, equal, 100, 1) != 0)
      return 3;

    // west at 0: p = 256, w = ceil(65536 / 1000) = 66, N = 2110, D = 17440,
    // q = 30 (a weight rounded down would give 31)
    foreach (mixed[j])
      mixed[j] = 1000;
    mixed[0] = 0;
    if (probe.updated_voxel(1000, mixed, -1986, 0) != 970)
      return 4;

    // T = 0: p = 0 everywhere, w = 0 for west, D = 64 * 256, q = floor(1280000 / 16384) = 78
    probe.settings.huber_t = 0;
    if (probe.updated_voxel(1000, mixed, -5000, 0) != 1078)
      return 5;
    return 0;
  endfunction

endpackage
