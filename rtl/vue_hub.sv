// Stream hub: ingress parser and tile feeds, delta packer and egress
module vue_hub
  import vue_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [255:0]              in_data,
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [255:0]              out_data,

  output logic                      rst_sync_n,

  output logic [TILES-1:0]          feed_valid,
  output logic [TILES-1:0]          feed_kind,
  input  logic [TILES-1:0]          feed_ready,
  output logic [TILES*FEED_W-1:0]   feed_data,
  input  logic [TILES-1:0]          dlt_valid,
  output logic [TILES-1:0]          dlt_ready,
  input  logic [TILES*DLT_W-1:0]    dlt_data,

  output logic                      cfgw_valid,
  output logic [7:0]                cfgw_addr,
  output logic [31:0]               cfgw_data,
  input  logic                      bar_start,
  input  logic                      bar_done,
  output logic                      gck_req,
  input  logic                      gck_ack,

  input  logic                      scan_en,
  input  logic [HUB_SCAN_CHAINS-1:0] scan_in,
  output logic [HUB_SCAN_CHAINS-1:0] scan_out
);

  // reset: two stages to the top's fan-out, one more for the hub itself
  logic reset_first_n;
  logic hub_rst_n;

  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
    rst_sync_n <= reset_first_n;
    hub_rst_n <= rst_sync_n;
  end

  // ingress and feeds
  logic color_push;
  logic color_value;

  vue_hub_ingress u_ingress (
    .clk        (clk),
    .rst_n      (hub_rst_n),
    .port_rst_n (rst_n),
    .feed_enable(rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .feed_valid (feed_valid),
    .feed_kind  (feed_kind),
    .feed_ready (feed_ready),
    .feed_data  (feed_data),
    .cfgw_valid (cfgw_valid),
    .cfgw_addr  (cfgw_addr),
    .cfgw_data  (cfgw_data),
    .bar_start  (bar_start),
    .bar_done   (bar_done),
    .gck_req    (gck_req),
    .gck_ack    (gck_ack),
    .color_push (color_push),
    .color_value(color_value)
  );

  // delta queues
  logic [TILES-1:0]    word_valid;
  logic [TILES*64-1:0] word_data;
  logic                word_pop;

  for (genvar t = 0; t < TILES; t++) begin : g_delta
    vue_hub_delta_queue u_queue (
      .clk       (clk),
      .rst_n     (hub_rst_n),
      .scan_en   (scan_en),
      .dlt_valid (dlt_valid[t]),
      .dlt_data  (dlt_data[DLT_W*t +: DLT_W]),
      .dlt_ready (dlt_ready[t]),
      .word_valid(word_valid[t]),
      .word_data (word_data[64*t +: 64]),
      .word_pop  (word_pop)
    );
  end

  // packer and egress
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_take;

  vue_hub_packer u_packer (
    .clk        (clk),
    .rst_n      (hub_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_pop   (word_pop),
    .color_push (color_push),
    .color_value(color_value),
    .bar_done   (bar_done),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_take  (beat_take)
  );

  vue_hub_egress u_egress (
    .clk       (clk),
    .rst_n     (hub_rst_n),
    .port_rst_n(rst_n),
    .scan_en   (scan_en),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_take (beat_take),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
