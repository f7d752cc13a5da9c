// Configuration registers: shadow copies written by the hub, committed at group start
module vue_config
  import vue_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfgw_valid,
  input  logic [7:0]         cfgw_addr,
  input  logic [31:0]        cfgw_data,
  input  logic               commit,
  output logic [HUBER_W-1:0] huber_t,
  output logic [BETA_W-1:0]  beta_xy,
  output logic [BETA_W-1:0]  beta_z
);

  logic [HUBER_W-1:0] shadow_huber_t;
  logic [BETA_W-1:0]  shadow_beta_xy;
  logic [BETA_W-1:0]  shadow_beta_z;

  // shadow registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_huber_t <= HUBER_T_RESET;
      shadow_beta_xy <= BETA_XY_RESET;
      shadow_beta_z <= BETA_Z_RESET;
    end else if (cfgw_valid) begin
      if (cfgw_addr == CFG_ADDR_HUBER_T) begin
        shadow_huber_t <= cfgw_data[HUBER_W-1:0];
      end
      if (cfgw_addr == CFG_ADDR_BETA_XY) begin
        shadow_beta_xy <= cfgw_data[BETA_W-1:0];
      end
      if (cfgw_addr == CFG_ADDR_BETA_Z) begin
        shadow_beta_z <= cfgw_data[BETA_W-1:0];
      end
    end
  end

  // committed registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      huber_t <= HUBER_T_RESET;
      beta_xy <= BETA_XY_RESET;
      beta_z <= BETA_Z_RESET;
    end else if (commit) begin
      huber_t <= shadow_huber_t;
      beta_xy <= shadow_beta_xy;
      beta_z <= shadow_beta_z;
    end
  end

endmodule
