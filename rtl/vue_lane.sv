// Update lane of a tile. It takes one voxel a cycle with its six neighbors,
// gradient and curvature, forms the clamped differences and rounded-up Huber
// weights, sums numerator and denominator, divides and clips. Every register
// moves together under advance, and only the valid bits are reset.
module vue_lane #(
  parameter int TAG_W = 44
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic in_valid,
  input  logic [15:0] in_voxel,
  input  logic [15:0] in_west,
  input  logic [15:0] in_east,
  input  logic [15:0] in_north,
  input  logic [15:0] in_south,
  input  logic [15:0] in_below,
  input  logic [15:0] in_above,
  input  logic [15:0] in_grad,
  input  logic [15:0] in_curv,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [14:0] cfg_huber_t,
  input  logic [7:0] cfg_beta_xy,
  input  logic [7:0] cfg_beta_z,
  output logic out_valid,
  output logic [15:0] out_voxel,
  output logic [15:0] out_delta,
  output logic [TAG_W-1:0] out_tag
);

  // Division steps per stage, to be traded against the clock after synthesis
  localparam int WEIGHT_STEPS_PER_STAGE = 3;
  localparam int SOLVE_STEPS_PER_STAGE = 2;

  localparam int WEIGHT_STAGES = (8 + WEIGHT_STEPS_PER_STAGE - 1) / WEIGHT_STEPS_PER_STAGE;
  localparam int SOLVE_STAGES = (15 + SOLVE_STEPS_PER_STAGE - 1) / SOLVE_STEPS_PER_STAGE;

  // stage map
  localparam int MAGNITUDE = 6;
  localparam int WEIGHT_DONE = 1 + WEIGHT_STAGES;
  localparam int DENOMINATOR = WEIGHT_DONE + 2;
  localparam int SOLVE_DONE = DENOMINATOR + SOLVE_STAGES;
  localparam int LATENCY = SOLVE_DONE + 1;

  // |N| is ready after stage 6, so the weight dividers must take at least
  // three stages to keep the numerator off the critical chain.
  initial begin
    assert (MAGNITUDE <= DENOMINATOR);
  end

  logic [14:0] voxel_in;
  logic [14:0] neighbor_in [0:5];

  // Voxels are 0 .. 32767, so bit 15 of every voxel input is dropped.
  assign voxel_in = in_voxel[14:0];
  assign neighbor_in[0] = in_west[14:0];
  assign neighbor_in[1] = in_east[14:0];
  assign neighbor_in[2] = in_north[14:0];
  assign neighbor_in[3] = in_south[14:0];
  assign neighbor_in[4] = in_below[14:0];
  assign neighbor_in[5] = in_above[14:0];

  // valid, tag and voxel lines
  logic valid_line [1:LATENCY];
  logic [TAG_W-1:0] tag_line [1:LATENCY];
  logic [14:0] voxel_line [1:SOLVE_DONE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LATENCY; s++) begin
        valid_line[s] <= 1'b0;
      end
    end else if (advance) begin
      valid_line[1] <= in_valid;
      for (int s = 2; s <= LATENCY; s++) begin
        valid_line[s] <= valid_line[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_line[1] <= in_tag;
      for (int s = 2; s <= LATENCY; s++) begin
        tag_line[s] <= tag_line[s - 1];
      end
      voxel_line[1] <= voxel_in;
      for (int s = 2; s <= SOLVE_DONE; s++) begin
        voxel_line[s] <= voxel_line[s - 1];
      end
    end
  end

  // stage 1: |x - n_j| and its sign, both subtractions in parallel
  logic [14:0] magnitude_s1 [0:5];
  logic negative_s1 [0:5];
  logic signed [15:0] grad_s1;
  logic [15:0] curv_line [1:DENOMINATOR-1];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 6; j++) begin
        negative_s1[j] <= voxel_in < neighbor_in[j];
        magnitude_s1[j] <= voxel_in < neighbor_in[j] ? neighbor_in[j] - voxel_in : voxel_in - neighbor_in[j];
      end
      grad_s1 <= in_grad;
      curv_line[1] <= in_curv;
      for (int s = 2; s < DENOMINATOR; s++) begin
        curv_line[s] <= curv_line[s - 1];
      end
    end
  end

  // weights, ceil(256 T / a_j) or 256
  logic [8:0] weight_base [0:5];
  logic round_up [0:5];

  for (genvar j = 0; j < 6; j++) begin : weight
    vue_weight_divider #(
      .STEPS_PER_STAGE(WEIGHT_STEPS_PER_STAGE)
    ) u_divider (
      .clk(clk),
      .advance(advance),
      .threshold(cfg_huber_t),
      .magnitude(magnitude_s1[j]),
      .weight_base(weight_base[j]),
      .round_up(round_up[j])
    );
  end

  // stage 2: clamp to T, kept as magnitude and sign
  logic [14:0] clamped_s2 [0:5];
  logic negative_s2 [0:5];
  logic signed [15:0] grad_s2;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 6; j++) begin
        clamped_s2[j] <= magnitude_s1[j] > cfg_huber_t ? cfg_huber_t : magnitude_s1[j];
        negative_s2[j] <= negative_s1[j];
      end
      grad_s2 <= grad_s1;
    end
  end

  // stage 3: sums of p_j by beta
  // A negative p_j enters as its complement plus a carry-in of one.
  logic [17:0] term_xy [0:3];
  logic [16:0] term_z [0:1];
  logic signed [17:0] sum_xy_s3;
  logic signed [16:0] sum_z_s3;
  logic signed [15:0] grad_s3;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      term_xy[j] = {18{negative_s2[j]}} ^ {3'd0, clamped_s2[j]};
    end
    for (int j = 0; j < 2; j++) begin
      term_z[j] = {17{negative_s2[4 + j]}} ^ {2'd0, clamped_s2[4 + j]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_xy_s3 <= term_xy[0] + term_xy[1] + term_xy[2] + term_xy[3] + 18'(negative_s2[0]) + 18'(negative_s2[1]) + 18'(negative_s2[2]) + 18'(negative_s2[3]);
      sum_z_s3 <= term_z[0] + term_z[1] + 17'(negative_s2[4]) + 17'(negative_s2[5]);
      grad_s3 <= grad_s2;
    end
  end

  // stage 4: numerator products
  logic signed [25:0] product_xy_s4;
  logic signed [24:0] product_z_s4;
  logic signed [15:0] grad_s4;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_xy_s4 <= sum_xy_s3 * $signed({1'b0, cfg_beta_xy});
      product_z_s4 <= sum_z_s3 * $signed({1'b0, cfg_beta_z});
      grad_s4 <= grad_s3;
    end
  end

  // stage 5: numerator N
  logic signed [26:0] numerator_s5;

  always_ff @(posedge clk) begin
    if (advance) begin
      numerator_s5 <= 27'(grad_s4) + 27'(product_xy_s4) + 27'(product_z_s4);
    end
  end

  // stage 6 on: |N| and its sign, held until the denominator is ready
  logic [25:0] magnitude_line [MAGNITUDE:DENOMINATOR];
  logic negative_line [MAGNITUDE:SOLVE_DONE];

  always_ff @(posedge clk) begin
    if (advance) begin
      magnitude_line[MAGNITUDE] <= numerator_s5[26] ? 26'(-numerator_s5) : numerator_s5[25:0];
      negative_line[MAGNITUDE] <= numerator_s5[26];
      for (int s = MAGNITUDE + 1; s <= DENOMINATOR; s++) begin
        magnitude_line[s] <= magnitude_line[s - 1];
      end
      for (int s = MAGNITUDE + 1; s <= SOLVE_DONE; s++) begin
        negative_line[s] <= negative_line[s - 1];
      end
    end
  end

  // weight sums by beta
  logic [10:0] weight_xy_sum;
  logic [9:0] weight_z_sum;

  always_ff @(posedge clk) begin
    if (advance) begin
      weight_xy_sum <= 11'(weight_base[0]) + 11'(weight_base[1]) + 11'(weight_base[2]) + 11'(weight_base[3]) + 11'(round_up[0]) + 11'(round_up[1]) + 11'(round_up[2]) + 11'(round_up[3]);
      weight_z_sum <= 10'(weight_base[4]) + 10'(weight_base[5]) + 10'(round_up[4]) + 10'(round_up[5]);
    end
  end

  // denominator D, products and sum in one stage
  logic [18:0] weight_xy_product;
  logic [17:0] weight_z_product;
  logic [24:0] denominator;

  assign weight_xy_product = weight_xy_sum * cfg_beta_xy;
  assign weight_z_product = weight_z_sum * cfg_beta_z;

  always_ff @(posedge clk) begin
    if (advance) begin
      denominator <= {1'b0, curv_line[DENOMINATOR - 1], 8'd0} + 25'(weight_xy_product) + 25'(weight_z_product);
    end
  end

  // quotient q
  logic [14:0] quotient;
  logic saturated;
  logic zero_denominator;

  vue_solve_divider #(
    .STEPS_PER_STAGE(SOLVE_STEPS_PER_STAGE)
  ) u_solve (
    .clk(clk),
    .advance(advance),
    .magnitude(magnitude_line[DENOMINATOR]),
    .denominator(denominator),
    .quotient(quotient),
    .saturated(saturated),
    .zero_denominator(zero_denominator)
  );

  // Clip: both directions are formed at once and the sign picks one, so the
  // last stage is a single carry chain deep. q = 32768 always clips.
  logic [14:0] voxel;
  logic [15:0] step;
  logic [16:0] lowered;
  logic [16:0] raised;
  logic [15:0] lowered_delta;
  logic [15:0] floor_delta;
  logic clip_low;
  logic clip_high;

  assign voxel = voxel_line[SOLVE_DONE];
  assign step = saturated ? 16'h8000 : {1'b0, quotient};
  assign lowered = {2'b00, voxel} - {1'b0, step};
  assign raised = {2'b00, voxel} + {1'b0, step};
  assign lowered_delta = -step;
  assign floor_delta = -{1'b0, voxel};
  assign clip_low = lowered[16];
  assign clip_high = raised[16] | raised[15];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (zero_denominator) begin
        out_voxel <= {1'b0, voxel};
        out_delta <= 16'd0;
      end else if (!negative_line[SOLVE_DONE]) begin
        out_voxel <= clip_low ? 16'd0 : {1'b0, lowered[14:0]};
        out_delta <= clip_low ? floor_delta : lowered_delta;
      end else begin
        out_voxel <= clip_high ? 16'd32767 : {1'b0, raised[14:0]};
        out_delta <= clip_high ? {1'b0, ~voxel} : step;
      end
    end
  end

  assign out_valid = valid_line[LATENCY];
  assign out_tag = tag_line[LATENCY];

endmodule
