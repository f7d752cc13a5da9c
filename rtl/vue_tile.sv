// Update tile: one 32x32x4 slab, its two halo planes and the gradient ring.
// The sequencer issues LANES entries a cycle from the window into the lanes,
// the merge writes each finished word back and sends boundary words to the
// neighbor tiles, and deltas leave through a skid buffer that stalls the
// lanes. Every SRAM port serves halo writes, then write-back, then brick
// loads, then prefetch reads.
module vue_tile
  import vue_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          tile_index,

  input  logic                feed_valid,
  input  logic                feed_kind,
  input  logic [FEED_W-1:0]   feed_data,
  output logic                feed_ready,

  output logic                dlt_valid,
  output logic [DLT_W-1:0]    dlt_data,
  input  logic                dlt_ready,

  output logic                sts_busy,
  output logic                sts_done,
  output logic                sts_idle,
  output logic [4:0]          sts_row,

  input  logic                ctl_start,
  input  logic                ctl_color,

  input  logic [HUBER_W-1:0]  cfg_huber_t,
  input  logic [BETA_W-1:0]   cfg_beta_xy,
  input  logic [BETA_W-1:0]   cfg_beta_z,

  output logic                lkx_out_valid,
  output logic                lkx_out_plane,
  output logic [ADDR_W-1:0]   lkx_out_addr,
  output logic [WORD_W-1:0]   lkx_out_data,
  output logic                lky_out_valid,
  output logic                lky_out_plane,
  output logic [ADDR_W-1:0]   lky_out_addr,
  output logic [WORD_W-1:0]   lky_out_data,

  input  logic                lkx_in_valid,
  input  logic                lkx_in_plane,
  input  logic [ADDR_W-1:0]   lkx_in_addr,
  input  logic [WORD_W-1:0]   lkx_in_data,
  input  logic                lky_in_valid,
  input  logic                lky_in_plane,
  input  logic [ADDR_W-1:0]   lky_in_addr,
  input  logic [WORD_W-1:0]   lky_in_data,

  input  logic                scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int TAG_W = 3 * VOXEL_W + 12;

  assign scan_out = '0;

  // reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // input registers
  logic [1:0]          tile_index_q;
  logic                feed_valid_q;
  logic                feed_kind_q;
  logic [74:0]         feed_data_q;
  logic                start_q;
  logic                color_q;
  logic [HUBER_W-1:0]  huber_t_q;
  logic [BETA_W-1:0]   beta_xy_q;
  logic [BETA_W-1:0]   beta_z_q;
  logic                lkx_valid_q;
  logic                lkx_plane_q;
  logic [ADDR_W-1:0]   lkx_addr_q;
  logic [WORD_W-1:0]   lkx_data_q;
  logic                lky_valid_q;
  logic                lky_plane_q;
  logic [ADDR_W-1:0]   lky_addr_q;
  logic [WORD_W-1:0]   lky_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid_q <= 1'b0;
      start_q <= 1'b0;
      lkx_valid_q <= 1'b0;
      lky_valid_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      start_q <= ctl_start;
      lkx_valid_q <= lkx_in_valid;
      lky_valid_q <= lky_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      feed_kind_q <= feed_kind;
      feed_data_q <= feed_data[74:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_start) begin
      color_q <= ctl_color;
    end
  end

  // tile index strap, unreset
  always_ff @(posedge clk) begin
    tile_index_q <= tile_index;
  end

  always_ff @(posedge clk) begin
    huber_t_q <= cfg_huber_t;
    beta_xy_q <= cfg_beta_xy;
    beta_z_q <= cfg_beta_z;
  end

  always_ff @(posedge clk) begin
    if (lkx_in_valid) begin
      lkx_plane_q <= lkx_in_plane;
      lkx_addr_q <= lkx_in_addr;
      lkx_data_q <= lkx_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (lky_in_valid) begin
      lky_plane_q <= lky_in_plane;
      lky_addr_q <= lky_in_addr;
      lky_data_q <= lky_in_data;
    end
  end

  // brick words
  logic              brick_valid;
  logic [2:0]        brick_memory;
  logic [ADDR_W-1:0] brick_address;
  logic [WORD_W-1:0] brick_word;

  assign brick_valid = feed_valid_q && feed_kind_q;
  assign brick_memory = feed_data_q[74:72];
  assign brick_address = feed_data_q[71:64];
  assign brick_word = feed_data_q[63:0];

  // gradient ring
  logic [1:0]             ring_ce;
  logic [1:0]             ring_we;
  logic [7:0]             ring_address [2];
  logic [RING_WORD_W-1:0] ring_wdata;
  logic [RING_WORD_W-1:0] ring_rdata [2];
  logic                   fire;
  logic                   entries_ready;
  logic [ENTRY_W-1:0]     lane_entry [LANES];
  logic                   ring_reads_busy;

  vue_tile_ring u_ring (
    .clk           (clk),
    .reset         (reset),
    .beat_valid    (feed_valid_q && !feed_kind_q),
    .beat_data     (feed_data_q[63:0]),
    .feed_ready    (feed_ready),
    .ring_ce       (ring_ce),
    .ring_we       (ring_we),
    .ring_address  (ring_address),
    .ring_wdata    (ring_wdata),
    .ring_rdata    (ring_rdata),
    .pop           (fire),
    .entries_ready (entries_ready),
    .lane_entry    (lane_entry),
    .reads_busy    (ring_reads_busy)
  );

  vue_sram_256x128 u_ring0 (
    .clk   (clk),
    .ce    (ring_ce[0]),
    .we    (ring_we[0]),
    .addr  (ring_address[0]),
    .wdata (ring_wdata),
    .rdata (ring_rdata[0])
  );

  vue_sram_256x128 u_ring1 (
    .clk   (clk),
    .ce    (ring_ce[1]),
    .we    (ring_we[1]),
    .addr  (ring_address[1]),
    .wdata (ring_wdata),
    .rdata (ring_rdata[1])
  );

  // sequencer
  logic             advance;
  logic             issuing;
  logic [4:0]       row;
  logic [1:0]       lane_z [LANES];
  logic [4:0]       lane_x [LANES];
  logic [5:0]       read_request;
  logic [7:0]       read_address [6];
  logic [5:0]       read_grant;
  logic [5:0]       land_valid;
  logic [2:0]       land_word [6];
  logic [3:0]       shift;
  logic             loads_busy;

  vue_tile_sequencer u_sequencer (
    .clk           (clk),
    .reset         (reset),
    .start         (start_q),
    .color         (color_q),
    .advance       (advance),
    .entries_ready (entries_ready),
    .fire          (fire),
    .issuing       (issuing),
    .row           (row),
    .lane_z        (lane_z),
    .lane_x        (lane_x),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .land_valid    (land_valid),
    .land_word     (land_word),
    .shift         (shift),
    .loads_busy    (loads_busy)
  );

  // SRAM ports of the planes and halos
  logic [PLANES-1:0] plane_we;
  logic [ADDR_W-1:0] plane_address [PLANES];
  logic [WORD_W-1:0] plane_wdata [PLANES];
  logic [1:0]        halo_write;
  logic [ADDR_W-1:0] halo_address [2];
  logic [WORD_W-1:0] halo_wdata [2];
  logic [5:0]        port_ce;
  logic [5:0]        port_we;
  logic [ADDR_W-1:0] port_address [6];
  logic [WORD_W-1:0] port_wdata [6];
  logic [WORD_W-1:0] port_rdata [6];
  logic [5:0]        write_first;
  logic [5:0]        brick_here;

  // halo receive
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      halo_write[h] = 1'b0;
      halo_address[h] = lkx_addr_q;
      halo_wdata[h] = lkx_data_q;
      if (lky_valid_q && (lky_plane_q == 1'(h))) begin
        halo_write[h] = 1'b1;
        halo_address[h] = lky_addr_q;
        halo_wdata[h] = lky_data_q;
      end
      if (lkx_valid_q && (lkx_plane_q == 1'(h))) begin
        halo_write[h] = 1'b1;
        halo_address[h] = lkx_addr_q;
        halo_wdata[h] = lkx_data_q;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      logic [WORD_W-1:0] first_data;
      logic [ADDR_W-1:0] first_address;
      if (b < PLANES) begin
        write_first[b] = plane_we[(b < PLANES) ? b : 0];
        first_address = plane_address[(b < PLANES) ? b : 0];
        first_data = plane_wdata[(b < PLANES) ? b : 0];
      end else begin
        write_first[b] = halo_write[(b < PLANES) ? 0 : b - PLANES];
        first_address = halo_address[(b < PLANES) ? 0 : b - PLANES];
        first_data = halo_wdata[(b < PLANES) ? 0 : b - PLANES];
      end
      brick_here[b] = brick_valid && (brick_memory == 3'(b));
      read_grant[b] = !write_first[b] && !brick_here[b];
      port_ce[b] = write_first[b] || brick_here[b] || read_request[b];
      port_we[b] = write_first[b] || brick_here[b];
      if (write_first[b]) begin
        port_address[b] = first_address;
        port_wdata[b] = first_data;
      end else if (brick_here[b]) begin
        port_address[b] = brick_address;
        port_wdata[b] = brick_word;
      end else begin
        port_address[b] = read_address[b];
        port_wdata[b] = brick_word;
      end
    end
  end

  vue_sram_256x64 u_plane0 (
    .clk   (clk),
    .ce    (port_ce[0]),
    .we    (port_we[0]),
    .addr  (port_address[0]),
    .wdata (port_wdata[0]),
    .rdata (port_rdata[0])
  );

  vue_sram_256x64 u_plane1 (
    .clk   (clk),
    .ce    (port_ce[1]),
    .we    (port_we[1]),
    .addr  (port_address[1]),
    .wdata (port_wdata[1]),
    .rdata (port_rdata[1])
  );

  vue_sram_256x64 u_plane2 (
    .clk   (clk),
    .ce    (port_ce[2]),
    .we    (port_we[2]),
    .addr  (port_address[2]),
    .wdata (port_wdata[2]),
    .rdata (port_rdata[2])
  );

  vue_sram_256x64 u_plane3 (
    .clk   (clk),
    .ce    (port_ce[3]),
    .we    (port_we[3]),
    .addr  (port_address[3]),
    .wdata (port_wdata[3]),
    .rdata (port_rdata[3])
  );

  vue_sram_256x64 u_halo_below (
    .clk   (clk),
    .ce    (port_ce[4]),
    .we    (port_we[4]),
    .addr  (port_address[4]),
    .wdata (port_wdata[4]),
    .rdata (port_rdata[4])
  );

  vue_sram_256x64 u_halo_above (
    .clk   (clk),
    .ce    (port_ce[5]),
    .we    (port_we[5]),
    .addr  (port_address[5]),
    .wdata (port_wdata[5]),
    .rdata (port_rdata[5])
  );

  // window and select
  logic               select_valid;
  logic [VOXEL_W-1:0] select_voxel [LANES];
  logic [VOXEL_W-1:0] select_west [LANES];
  logic [VOXEL_W-1:0] select_east [LANES];
  logic [VOXEL_W-1:0] select_north [LANES];
  logic [VOXEL_W-1:0] select_south [LANES];
  logic [VOXEL_W-1:0] select_below [LANES];
  logic [VOXEL_W-1:0] select_above [LANES];
  logic [VOXEL_W-1:0] select_edge [LANES];
  logic [ENTRY_W-1:0] select_entry [LANES];
  logic [1:0]         select_z [LANES];
  logic [4:0]         select_y [LANES];
  logic [4:0]         select_x [LANES];

  vue_tile_window u_window (
    .clk          (clk),
    .reset        (reset),
    .land_valid   (land_valid),
    .land_word    (land_word),
    .land_data    (port_rdata),
    .shift        (shift),
    .fire         (fire),
    .advance      (advance),
    .row          (row),
    .lane_z       (lane_z),
    .lane_x       (lane_x),
    .lane_entry   (lane_entry),
    .select_valid (select_valid),
    .voxel        (select_voxel),
    .west         (select_west),
    .east         (select_east),
    .north        (select_north),
    .south        (select_south),
    .below        (select_below),
    .above        (select_above),
    .edge_voxel   (select_edge),
    .entry        (select_entry),
    .select_z     (select_z),
    .select_y     (select_y),
    .select_x     (select_x)
  );

  // lanes
  logic [LANES-1:0]   out_valid;
  logic [VOXEL_W-1:0] out_voxel [LANES];
  logic [VOXEL_W-1:0] out_delta [LANES];
  logic [TAG_W-1:0]   out_tag [LANES];
  logic [VOXEL_W-1:0] out_west [LANES];
  logic [VOXEL_W-1:0] out_east [LANES];
  logic [VOXEL_W-1:0] out_edge [LANES];
  logic [1:0]         out_z [LANES];
  logic [4:0]         out_y [LANES];
  logic [4:0]         out_x [LANES];
  logic [DLT_W-1:0]   out_deltas;
  logic               accept;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vue_lane #(.TAG_W(TAG_W)) u_lane (
      .clk         (clk),
      .rst_n       (!reset),
      .advance     (advance),
      .in_valid    (select_valid),
      .in_voxel    (select_voxel[l]),
      .in_west     (select_west[l]),
      .in_east     (select_east[l]),
      .in_north    (select_north[l]),
      .in_south    (select_south[l]),
      .in_below    (select_below[l]),
      .in_above    (select_above[l]),
      .in_grad     (select_entry[l][15:0]),
      .in_curv     (select_entry[l][31:16]),
      .in_tag      ({select_edge[l], select_east[l], select_west[l], select_x[l], select_y[l], select_z[l]}),
      .cfg_huber_t (huber_t_q),
      .cfg_beta_xy (beta_xy_q),
      .cfg_beta_z  (beta_z_q),
      .out_valid   (out_valid[l]),
      .out_voxel   (out_voxel[l]),
      .out_delta   (out_delta[l]),
      .out_tag     (out_tag[l])
    );

    assign out_edge[l] = out_tag[l][59:44];
    assign out_east[l] = out_tag[l][43:28];
    assign out_west[l] = out_tag[l][27:12];
    assign out_x[l] = out_tag[l][11:7];
    assign out_y[l] = out_tag[l][6:2];
    assign out_z[l] = out_tag[l][1:0];
    assign out_deltas[VOXEL_W*l +: VOXEL_W] = out_delta[l];
  end

  // Results are taken only in a cycle that advances the lanes, since a
  // stalled lane holds its last output.
  assign accept = advance && out_valid[0];

  // write-back and halo send
  logic merge_pending;

  vue_tile_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .tile_index    (tile_index_q),
    .accept        (accept),
    .result        (out_voxel),
    .result_z      (out_z),
    .result_y      (out_y),
    .result_x      (out_x),
    .result_west   (out_west),
    .result_east   (out_east),
    .result_edge   (out_edge),
    .plane_we      (plane_we),
    .plane_address (plane_address),
    .plane_wdata   (plane_wdata),
    .lkx_out_valid (lkx_out_valid),
    .lkx_out_plane (lkx_out_plane),
    .lkx_out_addr  (lkx_out_addr),
    .lkx_out_data  (lkx_out_data),
    .lky_out_valid (lky_out_valid),
    .lky_out_plane (lky_out_plane),
    .lky_out_addr  (lky_out_addr),
    .lky_out_data  (lky_out_data),
    .pending       (merge_pending)
  );

  // deltas
  logic skid_empty;

  vue_tile_skid u_skid (
    .clk       (clk),
    .reset     (reset),
    .push      (accept),
    .push_data (out_deltas),
    .dlt_ready (dlt_ready),
    .dlt_valid (dlt_valid),
    .dlt_data  (dlt_data),
    .advance   (advance),
    .empty     (skid_empty)
  );

  // status
  logic [10:0] retired;
  logic        drained;

  assign drained = !issuing && (retired == 11'(ENTRIES_PER_GROUP)) && !merge_pending && skid_empty && !dlt_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      retired <= 11'd0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_idle <= 1'b0;
      sts_row <= 5'd0;
    end else begin
      if (start_q) begin
        retired <= 11'd0;
      end else if (accept) begin
        retired <= retired + 11'(LANES);
      end
      sts_busy <= start_q || (sts_busy && !drained);
      sts_done <= sts_busy && drained && !start_q;
      sts_idle <= !(start_q || sts_busy || feed_valid_q || lkx_valid_q || lky_valid_q || ring_reads_busy || loads_busy || merge_pending || !skid_empty || dlt_valid);
      sts_row <= row;
    end
  end

  // port checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 6; b++) begin
        assert (!(write_first[b] && brick_here[b]));
        assert (!(write_first[b] && read_request[b] && read_grant[b]));
        assert (!(brick_here[b] && read_request[b] && read_grant[b]));
      end
      assert (!(lkx_valid_q && lky_valid_q && (lkx_plane_q == lky_plane_q)));
      if (lkx_valid_q) begin
        assert (port_ce[4 + lkx_plane_q] && port_we[4 + lkx_plane_q] && (port_address[4 + lkx_plane_q] == lkx_addr_q));
      end
      if (lky_valid_q) begin
        assert (port_ce[4 + lky_plane_q] && port_we[4 + lky_plane_q] && (port_address[4 + lky_plane_q] == lky_addr_q));
      end
      if (brick_valid && (brick_memory < 3'd6)) begin
        assert (!write_first[brick_memory]);
      end
    end
  end

endmodule
