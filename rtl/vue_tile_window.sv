// Window buffers of the update tile and the two-step voxel select.
// Each plane keeps three rows (north, center, south) and each halo one row.
// Words land only in the south rows and the halos, and a shift moves center
// to north and south to center, so no flip-flop needs a data multiplexer.
// The first select step picks 64-bit words for every lane and registers
// them; the second picks the voxels within the words on the way to the lane.
module vue_tile_window
  import vue_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // loads
  input  logic [5:0]             land_valid,
  input  logic [2:0]             land_word [6],
  input  logic [WORD_W-1:0]      land_data [6],
  input  logic [3:0]             shift,

  // issue
  input  logic                   fire,
  input  logic                   advance,
  input  logic [4:0]             row,
  input  logic [1:0]             lane_z [LANES],
  input  logic [4:0]             lane_x [LANES],
  input  logic [ENTRY_W-1:0]     lane_entry [LANES],

  // lane inputs
  output logic                   select_valid,
  output logic [VOXEL_W-1:0]     voxel [LANES],
  output logic [VOXEL_W-1:0]     west [LANES],
  output logic [VOXEL_W-1:0]     east [LANES],
  output logic [VOXEL_W-1:0]     north [LANES],
  output logic [VOXEL_W-1:0]     south [LANES],
  output logic [VOXEL_W-1:0]     below [LANES],
  output logic [VOXEL_W-1:0]     above [LANES],
  output logic [VOXEL_W-1:0]     edge_voxel [LANES],
  output logic [ENTRY_W-1:0]     entry [LANES],
  output logic [1:0]             select_z [LANES],
  output logic [4:0]             select_y [LANES],
  output logic [4:0]             select_x [LANES]
);

  localparam int WORDS = 8;

  // center pool: halo below, planes 0..3, halo above
  logic [WORD_W-1:0] center_row [PLANES+2][WORDS];
  logic [WORD_W-1:0] north_row [PLANES][WORDS];
  logic [WORD_W-1:0] south_row [PLANES][WORDS];

  logic [WORD_W-1:0]  word_center [LANES];
  logic [WORD_W-1:0]  word_north [LANES];
  logic [WORD_W-1:0]  word_south [LANES];
  logic [WORD_W-1:0]  word_below [LANES];
  logic [WORD_W-1:0]  word_above [LANES];
  logic [VOXEL_W-1:0] word_west [LANES];
  logic [VOXEL_W-1:0] word_east [LANES];
  logic [VOXEL_W-1:0] word_edge [LANES];

  // plane rows
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      always_ff @(posedge clk) begin
        if (land_valid[p] && (land_word[p] == 3'(w))) begin
          south_row[p][w] <= land_data[p];
        end
      end

      always_ff @(posedge clk) begin
        if (shift[p]) begin
          center_row[p+1][w] <= south_row[p][w];
        end
      end

      always_ff @(posedge clk) begin
        if (shift[p]) begin
          north_row[p][w] <= center_row[p+1][w];
        end
      end
    end
  end

  // halo rows
  for (genvar w = 0; w < WORDS; w++) begin : g_halo_word
    always_ff @(posedge clk) begin
      if (land_valid[4] && (land_word[4] == 3'(w))) begin
        center_row[0][w] <= land_data[4];
      end
    end

    always_ff @(posedge clk) begin
      if (land_valid[5] && (land_word[5] == 3'(w))) begin
        center_row[PLANES+1][w] <= land_data[5];
      end
    end
  end

  // first step: words
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] word;
      logic [2:0] center_index;
      word = lane_x[l][4:2];
      center_index = {1'b0, lane_z[l]} + 3'd1;
      word_center[l] = center_row[center_index][word];
      word_below[l] = center_row[center_index - 3'd1][word];
      word_above[l] = center_row[center_index + 3'd1][word];
      word_north[l] = north_row[lane_z[l]][word];
      word_south[l] = south_row[lane_z[l]][word];
      word_west[l] = center_row[center_index][word - 3'd1][63:48];
      word_east[l] = center_row[center_index][word + 3'd1][15:0];
      word_edge[l] = lane_x[l][4] ? center_row[center_index][WORDS-1][63:48] : center_row[center_index][0][15:0];
    end
  end

  logic [WORD_W-1:0]  held_center [LANES];
  logic [WORD_W-1:0]  held_north [LANES];
  logic [WORD_W-1:0]  held_south [LANES];
  logic [WORD_W-1:0]  held_below [LANES];
  logic [WORD_W-1:0]  held_above [LANES];
  logic [VOXEL_W-1:0] held_west [LANES];
  logic [VOXEL_W-1:0] held_east [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int l = 0; l < LANES; l++) begin
        held_center[l] <= word_center[l];
        held_north[l] <= word_north[l];
        held_south[l] <= word_south[l];
        held_below[l] <= word_below[l];
        held_above[l] <= word_above[l];
        held_west[l] <= word_west[l];
        held_east[l] <= word_east[l];
        edge_voxel[l] <= word_edge[l];
        entry[l] <= lane_entry[l];
        select_z[l] <= lane_z[l];
        select_y[l] <= row;
        select_x[l] <= lane_x[l];
      end
    end
  end

  // second step: voxels within the words
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] slot;
      logic [1:0] slot_west;
      logic [1:0] slot_east;
      slot = select_x[l][1:0];
      slot_west = slot - 2'd1;
      slot_east = slot + 2'd1;
      voxel[l] = held_center[l][16*slot +: 16];
      north[l] = held_north[l][16*slot +: 16];
      south[l] = held_south[l][16*slot +: 16];
      below[l] = held_below[l][16*slot +: 16];
      above[l] = held_above[l][16*slot +: 16];
      west[l] = (slot == 2'd0) ? held_west[l] : held_center[l][16*slot_west +: 16];
      east[l] = (slot == 2'd3) ? held_east[l] : held_center[l][16*slot_east +: 16];
    end
  end

endmodule
