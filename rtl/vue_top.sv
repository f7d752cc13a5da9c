// Engine top level. The hub, the four tiles and the top's own logic meet
// only through falling-edge stations, so every link costs one cycle. The top
// holds the configuration registers, the group barrier, the reset fan-out
// and the root clock gates of the four tile branches.
module vue_top
  import vue_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [255:0]           in_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [255:0]           out_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int HALO_W = 74;
  localparam int STATUS_W = 8;
  localparam int CFG_W = HUBER_W + 2 * BETA_W;

  // hub side of the links
  logic                    rst_sync_n;
  logic [TILES-1:0]        hub_feed_valid;
  logic [TILES-1:0]        hub_feed_kind;
  logic [TILES*FEED_W-1:0] hub_feed_data;
  logic [TILES-1:0]        hub_feed_ready;
  logic [TILES-1:0]        hub_dlt_valid;
  logic [TILES*DLT_W-1:0]  hub_dlt_data;
  logic [TILES-1:0]        hub_dlt_ready;
  logic                    hub_cfgw_valid;
  logic [7:0]              hub_cfgw_addr;
  logic [31:0]             hub_cfgw_data;
  logic                    hub_bar_start;
  logic                    hub_bar_done;
  logic                    hub_gck_req;
  logic                    hub_gck_ack;

  vue_hub u_hub (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .rst_sync_n(rst_sync_n),
    .feed_valid(hub_feed_valid),
    .feed_kind (hub_feed_kind),
    .feed_ready(hub_feed_ready),
    .feed_data (hub_feed_data),
    .dlt_valid (hub_dlt_valid),
    .dlt_ready (hub_dlt_ready),
    .dlt_data  (hub_dlt_data),
    .cfgw_valid(hub_cfgw_valid),
    .cfgw_addr (hub_cfgw_addr),
    .cfgw_data (hub_cfgw_data),
    .bar_start (hub_bar_start),
    .bar_done  (hub_bar_done),
    .gck_req   (hub_gck_req),
    .gck_ack   (hub_gck_ack),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  // hub to top
  logic        reset_link_n;
  logic        cfgw_valid;
  logic [7:0]  cfgw_addr;
  logic [31:0] cfgw_data;
  logic        gck_req;

  vue_station #(.WIDTH(1)) u_st_reset (
    .clk(clk),
    .d  (rst_sync_n),
    .q  (reset_link_n)
  );

  vue_station #(.WIDTH(41)) u_st_cfgw (
    .clk(clk),
    .d  ({hub_cfgw_valid, hub_cfgw_addr, hub_cfgw_data}),
    .q  ({cfgw_valid, cfgw_addr, cfgw_data})
  );

  vue_station #(.WIDTH(1)) u_st_gck_req (
    .clk(clk),
    .d  (hub_gck_req),
    .q  (gck_req)
  );

  // reset fan-out
  logic             top_rst_n;
  logic [TILES-1:0] fanout_rst_n;

  vue_reset_fanout u_reset_fanout (
    .clk       (clk),
    .rst_sync_n(reset_link_n),
    .top_rst_n (top_rst_n),
    .tile_rst_n(fanout_rst_n)
  );

  // configuration and barrier
  logic [HUBER_W-1:0] huber_t;
  logic [BETA_W-1:0]  beta_xy;
  logic [BETA_W-1:0]  beta_z;
  logic               commit;
  logic               bar_start;
  logic               bar_color;
  logic               bar_done;
  logic               launch_pending;
  logic               clocks_running;
  logic               halo_pending;
  logic [TILES-1:0]   tile_busy;
  logic [TILES-1:0]   tile_done;
  logic [TILES-1:0]   tile_idle;

  vue_config u_config (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .cfgw_valid(cfgw_valid),
    .cfgw_addr (cfgw_addr),
    .cfgw_data (cfgw_data),
    .commit    (commit),
    .huber_t   (huber_t),
    .beta_xy   (beta_xy),
    .beta_z    (beta_z)
  );

  vue_barrier u_barrier (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .cfgw_valid    (cfgw_valid),
    .cfgw_addr     (cfgw_addr),
    .cfgw_data     (cfgw_data),
    .tile_done     (tile_done),
    .tile_idle     (tile_idle),
    .halo_pending  (halo_pending),
    .clocks_running(clocks_running),
    .commit        (commit),
    .start         (bar_start),
    .start_color   (bar_color),
    .done          (bar_done),
    .launch_pending(launch_pending)
  );

  // top to hub
  logic gck_ack;

  vue_station #(.WIDTH(3)) u_st_hub (
    .clk(clk),
    .d  ({bar_start, bar_done, gck_ack}),
    .q  ({hub_bar_start, hub_bar_done, hub_gck_ack})
  );

  // tile side of the links: index k is tile k
  logic [TILES-1:0]        tile_clk;
  logic [TILES-1:0]        tile_rst_n;
  logic [TILES-1:0]        feed_valid;
  logic [TILES-1:0]        feed_kind;
  logic [TILES*FEED_W-1:0] feed_data;
  logic [TILES-1:0]        feed_ready;
  logic [TILES-1:0]        dlt_valid;
  logic [TILES*DLT_W-1:0]  dlt_data;
  logic [TILES-1:0]        dlt_ready;
  logic [TILES-1:0]        sts_busy;
  logic [TILES-1:0]        sts_done;
  logic [TILES-1:0]        sts_idle;
  logic [TILES*5-1:0]      sts_row;
  logic [TILES-1:0]        ctl_start;
  logic [TILES-1:0]        ctl_color;
  logic [TILES*CFG_W-1:0]  tile_cfg;
  logic [TILES*HALO_W-1:0] lkx_out;
  logic [TILES*HALO_W-1:0] lky_out;
  logic [TILES*HALO_W-1:0] lkx_in;
  logic [TILES*HALO_W-1:0] lky_in;
  logic [TILES-1:0]        gate_enabled;

  for (genvar k = 0; k < TILES; k++) begin : g_link
    logic [STATUS_W-1:0] tile_status;

    // top and hub to tile
    vue_station #(.WIDTH(1)) u_st_reset (
      .clk(clk),
      .d  (fanout_rst_n[k]),
      .q  (tile_rst_n[k])
    );

    vue_station #(.WIDTH(FEED_W + 2)) u_st_feed (
      .clk(clk),
      .d  ({hub_feed_valid[k], hub_feed_kind[k], hub_feed_data[FEED_W*k +: FEED_W]}),
      .q  ({feed_valid[k], feed_kind[k], feed_data[FEED_W*k +: FEED_W]})
    );

    vue_station #(.WIDTH(1)) u_st_dlt_ready (
      .clk(clk),
      .d  (hub_dlt_ready[k]),
      .q  (dlt_ready[k])
    );

    vue_station #(.WIDTH(2)) u_st_ctl (
      .clk(clk),
      .d  ({bar_start, bar_color}),
      .q  ({ctl_start[k], ctl_color[k]})
    );

    vue_station #(.WIDTH(CFG_W)) u_st_cfg (
      .clk(clk),
      .d  ({huber_t, beta_xy, beta_z}),
      .q  (tile_cfg[CFG_W*k +: CFG_W])
    );

    // tile to hub and top
    vue_station #(.WIDTH(1)) u_st_feed_ready (
      .clk(clk),
      .d  (feed_ready[k]),
      .q  (hub_feed_ready[k])
    );

    vue_station #(.WIDTH(DLT_W + 1)) u_st_dlt (
      .clk(clk),
      .d  ({dlt_valid[k], dlt_data[DLT_W*k +: DLT_W]}),
      .q  ({hub_dlt_valid[k], hub_dlt_data[DLT_W*k +: DLT_W]})
    );

    vue_station #(.WIDTH(STATUS_W)) u_st_sts (
      .clk(clk),
      .d  ({sts_busy[k], sts_done[k], sts_idle[k], sts_row[5*k +: 5]}),
      .q  (tile_status)
    );

    assign tile_busy[k] = tile_status[7];
    assign tile_done[k] = tile_status[6];
    assign tile_idle[k] = tile_status[5];
  end

  // halo links: lkx joins tiles 0-1 and 2-3, lky joins tiles 1-2
  vue_station #(.WIDTH(HALO_W)) u_st_lkx_0to1 (
    .clk(clk),
    .d  (lkx_out[HALO_W*0 +: HALO_W]),
    .q  (lkx_in[HALO_W*1 +: HALO_W])
  );

  vue_station #(.WIDTH(HALO_W)) u_st_lkx_1to0 (
    .clk(clk),
    .d  (lkx_out[HALO_W*1 +: HALO_W]),
    .q  (lkx_in[HALO_W*0 +: HALO_W])
  );

  vue_station #(.WIDTH(HALO_W)) u_st_lkx_2to3 (
    .clk(clk),
    .d  (lkx_out[HALO_W*2 +: HALO_W]),
    .q  (lkx_in[HALO_W*3 +: HALO_W])
  );

  vue_station #(.WIDTH(HALO_W)) u_st_lkx_3to2 (
    .clk(clk),
    .d  (lkx_out[HALO_W*3 +: HALO_W]),
    .q  (lkx_in[HALO_W*2 +: HALO_W])
  );

  vue_station #(.WIDTH(HALO_W)) u_st_lky_1to2 (
    .clk(clk),
    .d  (lky_out[HALO_W*1 +: HALO_W]),
    .q  (lky_in[HALO_W*2 +: HALO_W])
  );

  vue_station #(.WIDTH(HALO_W)) u_st_lky_2to1 (
    .clk(clk),
    .d  (lky_out[HALO_W*2 +: HALO_W]),
    .q  (lky_in[HALO_W*1 +: HALO_W])
  );

  // the outer tiles have no column neighbor
  assign lky_in[HALO_W*0 +: HALO_W] = '0;
  assign lky_in[HALO_W*3 +: HALO_W] = '0;

  logic [TILES-1:0] halo_arriving;

  for (genvar k = 0; k < TILES; k++) begin : g_halo
    assign halo_arriving[k] = lkx_in[HALO_W*k + HALO_W - 1] || lky_in[HALO_W*k + HALO_W - 1];
  end

  assign halo_pending = |halo_arriving;

  // Root gates. A tile branch runs while the tile or a neighbor is busy,
  // while the tile is not idle, while a launch is queued or a group is
  // starting, while the hub asks for the clocks, while a station toward the
  // tile holds a valid, and for four cycles after all of these end.
  logic [TILES-1:0] wake;
  logic [TILES-1:0] gate_enabled_last;

  for (genvar k = 0; k < TILES; k++) begin : g_gate
    logic neighbor_busy;

    if (k == 0) begin : g_first
      assign neighbor_busy = tile_busy[1];
    end else if (k == TILES - 1) begin : g_last
      assign neighbor_busy = tile_busy[TILES-2];
    end else begin : g_inner
      assign neighbor_busy = tile_busy[k-1] || tile_busy[k+1];
    end

    assign wake[k] = tile_busy[k] || !tile_idle[k] || neighbor_busy || gck_req || launch_pending || bar_start || feed_valid[k] || ctl_start[k] || halo_arriving[k];

    vue_root_gate u_root_gate (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .wake     (wake[k]),
      .scan_en  (scan_en),
      .enabled  (gate_enabled[k]),
      .gated_clk(tile_clk[k])
    );
  end

  // The hub sends feed beats only once every branch has run for two cycles.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      gate_enabled_last <= '0;
      gck_ack <= 1'b0;
    end else begin
      gate_enabled_last <= gate_enabled;
      gck_ack <= gck_req && clocks_running;
    end
  end

  assign clocks_running = &gate_enabled && &gate_enabled_last;

  vue_tile u_tile0 (
    .clk           (tile_clk[0]),
    .rst_n         (tile_rst_n[0]),
    .tile_index    (2'd0),
    .feed_valid    (feed_valid[0]),
    .feed_kind     (feed_kind[0]),
    .feed_data     (feed_data[FEED_W*0 +: FEED_W]),
    .feed_ready    (feed_ready[0]),
    .dlt_valid     (dlt_valid[0]),
    .dlt_data      (dlt_data[DLT_W*0 +: DLT_W]),
    .dlt_ready     (dlt_ready[0]),
    .sts_busy      (sts_busy[0]),
    .sts_done      (sts_done[0]),
    .sts_idle      (sts_idle[0]),
    .sts_row       (sts_row[5*0 +: 5]),
    .ctl_start     (ctl_start[0]),
    .ctl_color     (ctl_color[0]),
    .cfg_huber_t   (tile_cfg[CFG_W*0 + 2*BETA_W +: HUBER_W]),
    .cfg_beta_xy   (tile_cfg[CFG_W*0 + BETA_W +: BETA_W]),
    .cfg_beta_z    (tile_cfg[CFG_W*0 +: BETA_W]),
    .lkx_out_valid (lkx_out[HALO_W*0 + 73]),
    .lkx_out_plane (lkx_out[HALO_W*0 + 72]),
    .lkx_out_addr  (lkx_out[HALO_W*0 + 64 +: 8]),
    .lkx_out_data  (lkx_out[HALO_W*0 +: 64]),
    .lky_out_valid (lky_out[HALO_W*0 + 73]),
    .lky_out_plane (lky_out[HALO_W*0 + 72]),
    .lky_out_addr  (lky_out[HALO_W*0 + 64 +: 8]),
    .lky_out_data  (lky_out[HALO_W*0 +: 64]),
    .lkx_in_valid  (lkx_in[HALO_W*0 + 73]),
    .lkx_in_plane  (lkx_in[HALO_W*0 + 72]),
    .lkx_in_addr   (lkx_in[HALO_W*0 + 64 +: 8]),
    .lkx_in_data   (lkx_in[HALO_W*0 +: 64]),
    .lky_in_valid  (lky_in[HALO_W*0 + 73]),
    .lky_in_plane  (lky_in[HALO_W*0 + 72]),
    .lky_in_addr   (lky_in[HALO_W*0 + 64 +: 8]),
    .lky_in_data   (lky_in[HALO_W*0 +: 64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*0 +: 3]),
    .scan_out      (scan_out[3*0 +: 3])
  );

  vue_tile u_tile1 (
    .clk           (tile_clk[1]),
    .rst_n         (tile_rst_n[1]),
    .tile_index    (2'd1),
    .feed_valid    (feed_valid[1]),
    .feed_kind     (feed_kind[1]),
    .feed_data     (feed_data[FEED_W*1 +: FEED_W]),
    .feed_ready    (feed_ready[1]),
    .dlt_valid     (dlt_valid[1]),
    .dlt_data      (dlt_data[DLT_W*1 +: DLT_W]),
    .dlt_ready     (dlt_ready[1]),
    .sts_busy      (sts_busy[1]),
    .sts_done      (sts_done[1]),
    .sts_idle      (sts_idle[1]),
    .sts_row       (sts_row[5*1 +: 5]),
    .ctl_start     (ctl_start[1]),
    .ctl_color     (ctl_color[1]),
    .cfg_huber_t   (tile_cfg[CFG_W*1 + 2*BETA_W +: HUBER_W]),
    .cfg_beta_xy   (tile_cfg[CFG_W*1 + BETA_W +: BETA_W]),
    .cfg_beta_z    (tile_cfg[CFG_W*1 +: BETA_W]),
    .lkx_out_valid (lkx_out[HALO_W*1 + 73]),
    .lkx_out_plane (lkx_out[HALO_W*1 + 72]),
    .lkx_out_addr  (lkx_out[HALO_W*1 + 64 +: 8]),
    .lkx_out_data  (lkx_out[HALO_W*1 +: 64]),
    .lky_out_valid (lky_out[HALO_W*1 + 73]),
    .lky_out_plane (lky_out[HALO_W*1 + 72]),
    .lky_out_addr  (lky_out[HALO_W*1 + 64 +: 8]),
    .lky_out_data  (lky_out[HALO_W*1 +: 64]),
    .lkx_in_valid  (lkx_in[HALO_W*1 + 73]),
    .lkx_in_plane  (lkx_in[HALO_W*1 + 72]),
    .lkx_in_addr   (lkx_in[HALO_W*1 + 64 +: 8]),
    .lkx_in_data   (lkx_in[HALO_W*1 +: 64]),
    .lky_in_valid  (lky_in[HALO_W*1 + 73]),
    .lky_in_plane  (lky_in[HALO_W*1 + 72]),
    .lky_in_addr   (lky_in[HALO_W*1 + 64 +: 8]),
    .lky_in_data   (lky_in[HALO_W*1 +: 64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*1 +: 3]),
    .scan_out      (scan_out[3*1 +: 3])
  );

  vue_tile u_tile2 (
    .clk           (tile_clk[2]),
    .rst_n         (tile_rst_n[2]),
    .tile_index    (2'd2),
    .feed_valid    (feed_valid[2]),
    .feed_kind     (feed_kind[2]),
    .feed_data     (feed_data[FEED_W*2 +: FEED_W]),
    .feed_ready    (feed_ready[2]),
    .dlt_valid     (dlt_valid[2]),
    .dlt_data      (dlt_data[DLT_W*2 +: DLT_W]),
    .dlt_ready     (dlt_ready[2]),
    .sts_busy      (sts_busy[2]),
    .sts_done      (sts_done[2]),
    .sts_idle      (sts_idle[2]),
    .sts_row       (sts_row[5*2 +: 5]),
    .ctl_start     (ctl_start[2]),
    .ctl_color     (ctl_color[2]),
    .cfg_huber_t   (tile_cfg[CFG_W*2 + 2*BETA_W +: HUBER_W]),
    .cfg_beta_xy   (tile_cfg[CFG_W*2 + BETA_W +: BETA_W]),
    .cfg_beta_z    (tile_cfg[CFG_W*2 +: BETA_W]),
    .lkx_out_valid (lkx_out[HALO_W*2 + 73]),
    .lkx_out_plane (lkx_out[HALO_W*2 + 72]),
    .lkx_out_addr  (lkx_out[HALO_W*2 + 64 +: 8]),
    .lkx_out_data  (lkx_out[HALO_W*2 +: 64]),
    .lky_out_valid (lky_out[HALO_W*2 + 73]),
    .lky_out_plane (lky_out[HALO_W*2 + 72]),
    .lky_out_addr  (lky_out[HALO_W*2 + 64 +: 8]),
    .lky_out_data  (lky_out[HALO_W*2 +: 64]),
    .lkx_in_valid  (lkx_in[HALO_W*2 + 73]),
    .lkx_in_plane  (lkx_in[HALO_W*2 + 72]),
    .lkx_in_addr   (lkx_in[HALO_W*2 + 64 +: 8]),
    .lkx_in_data   (lkx_in[HALO_W*2 +: 64]),
    .lky_in_valid  (lky_in[HALO_W*2 + 73]),
    .lky_in_plane  (lky_in[HALO_W*2 + 72]),
    .lky_in_addr   (lky_in[HALO_W*2 + 64 +: 8]),
    .lky_in_data   (lky_in[HALO_W*2 +: 64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*2 +: 3]),
    .scan_out      (scan_out[3*2 +: 3])
  );

  vue_tile u_tile3 (
    .clk           (tile_clk[3]),
    .rst_n         (tile_rst_n[3]),
    .tile_index    (2'd3),
    .feed_valid    (feed_valid[3]),
    .feed_kind     (feed_kind[3]),
    .feed_data     (feed_data[FEED_W*3 +: FEED_W]),
    .feed_ready    (feed_ready[3]),
    .dlt_valid     (dlt_valid[3]),
    .dlt_data      (dlt_data[DLT_W*3 +: DLT_W]),
    .dlt_ready     (dlt_ready[3]),
    .sts_busy      (sts_busy[3]),
    .sts_done      (sts_done[3]),
    .sts_idle      (sts_idle[3]),
    .sts_row       (sts_row[5*3 +: 5]),
    .ctl_start     (ctl_start[3]),
    .ctl_color     (ctl_color[3]),
    .cfg_huber_t   (tile_cfg[CFG_W*3 + 2*BETA_W +: HUBER_W]),
    .cfg_beta_xy   (tile_cfg[CFG_W*3 + BETA_W +: BETA_W]),
    .cfg_beta_z    (tile_cfg[CFG_W*3 +: BETA_W]),
    .lkx_out_valid (lkx_out[HALO_W*3 + 73]),
    .lkx_out_plane (lkx_out[HALO_W*3 + 72]),
    .lkx_out_addr  (lkx_out[HALO_W*3 + 64 +: 8]),
    .lkx_out_data  (lkx_out[HALO_W*3 +: 64]),
    .lky_out_valid (lky_out[HALO_W*3 + 73]),
    .lky_out_plane (lky_out[HALO_W*3 + 72]),
    .lky_out_addr  (lky_out[HALO_W*3 + 64 +: 8]),
    .lky_out_data  (lky_out[HALO_W*3 +: 64]),
    .lkx_in_valid  (lkx_in[HALO_W*3 + 73]),
    .lkx_in_plane  (lkx_in[HALO_W*3 + 72]),
    .lkx_in_addr   (lkx_in[HALO_W*3 + 64 +: 8]),
    .lkx_in_data   (lkx_in[HALO_W*3 +: 64]),
    .lky_in_valid  (lky_in[HALO_W*3 + 73]),
    .lky_in_plane  (lky_in[HALO_W*3 + 72]),
    .lky_in_addr   (lky_in[HALO_W*3 + 64 +: 8]),
    .lky_in_data   (lky_in[HALO_W*3 +: 64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*3 +: 3]),
    .scan_out      (scan_out[3*3 +: 3])
  );

  // top scan chains are stitched after placement
  assign scan_out[15:14] = '0;

  // Checks on the links: nothing may reach a tile whose branch is stopped or
  // which is in reset. A station's output is taken by the tile at the next
  // rising edge, and that edge passes the gate only if the enable register
  // was high before it.
  always_ff @(posedge clk) begin
    if (top_rst_n) begin
      for (int k = 0; k < TILES; k++) begin
        assert (!(feed_valid[k] && !(gate_enabled[k] && tile_rst_n[k])));
        assert (!(ctl_start[k] && !gate_enabled[k]));
        assert (!(halo_arriving[k] && !gate_enabled[k]));
      end
    end
  end

  // Status latency. The top sees the group's last halo word in a station one
  // cycle before it lands in the neighbor's memory. The status beat is every
  // 451st beat on egress, and it must leave within 8 cycles of that landing
  // when out_ready has stayed high since the previous status beat left. A
  // stall in the group may leave a backlog in staging, so the check is
  // skipped for that group.
  logic [3:0] halo_age;
  logic       ready_held;
  logic [8:0] egress_beats;
  logic       status_leaving;

  assign status_leaving = out_valid && out_ready && egress_beats == 9'(DELTA_BEATS);

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      halo_age <= 4'd15;
      ready_held <= 1'b1;
      egress_beats <= 9'd0;
    end else begin
      if (halo_pending) begin
        halo_age <= 4'd0;
      end else if (halo_age != 4'd15) begin
        halo_age <= halo_age + 4'd1;
      end
      if (status_leaving) begin
        ready_held <= 1'b1;
      end else if (!out_ready) begin
        ready_held <= 1'b0;
      end
      if (out_valid && out_ready) begin
        egress_beats <= status_leaving ? 9'd0 : egress_beats + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (top_rst_n && status_leaving && ready_held) begin
      assert (halo_age <= 4'd8);
    end
  end

endmodule
