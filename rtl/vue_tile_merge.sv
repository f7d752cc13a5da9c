// Write-back merge of the update tile and the halo send.
// Results arrive in entry order. Each builds its part of a 64-bit word from
// the new voxel and the west and east originals carried in the tag, so every
// voxel of a word is covered once its last active voxel retires, and the word
// is then written. Words of planes 0 and 3 also go to the neighbor tiles.
module vue_tile_merge
  import vue_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            tile_index,

  // results
  input  logic                  accept,
  input  logic [VOXEL_W-1:0]    result [LANES],
  input  logic [1:0]            result_z [LANES],
  input  logic [4:0]            result_y [LANES],
  input  logic [4:0]            result_x [LANES],
  input  logic [VOXEL_W-1:0]    result_west [LANES],
  input  logic [VOXEL_W-1:0]    result_east [LANES],
  input  logic [VOXEL_W-1:0]    result_edge [LANES],

  // plane writes
  output logic [PLANES-1:0]     plane_we,
  output logic [ADDR_W-1:0]     plane_address [PLANES],
  output logic [WORD_W-1:0]     plane_wdata [PLANES],

  // halo links
  output logic                  lkx_out_valid,
  output logic                  lkx_out_plane,
  output logic [ADDR_W-1:0]     lkx_out_addr,
  output logic [WORD_W-1:0]     lkx_out_data,
  output logic                  lky_out_valid,
  output logic                  lky_out_plane,
  output logic [ADDR_W-1:0]     lky_out_addr,
  output logic [WORD_W-1:0]     lky_out_data,

  output logic                  pending
);

  localparam int LAST = LANES - 1;

  logic [WORD_W-1:0] merged [LANES];
  logic [LANES-1:0]  complete;
  logic [WORD_W-1:0] partial;

  logic [LANES-1:0]  slot_valid;
  logic [1:0]        slot_z [LANES];
  logic [ADDR_W-1:0] slot_address [LANES];
  logic [WORD_W-1:0] slot_data [LANES];
  logic [LANES-1:0]  slot_taken;

  logic              held_valid;
  logic [1:0]        held_z;
  logic [ADDR_W-1:0] held_address;
  logic [WORD_W-1:0] held_data;

  // Voxels not covered by a result keep the previous contents. They are
  // always covered later in the same word, so no mask is kept.
  always_comb begin
    logic [WORD_W-1:0] base;
    base = partial;
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] slot;
      logic [2:0] word;
      slot = result_x[l][1:0];
      word = result_x[l][4:2];
      for (int j = 0; j < 4; j++) begin
        logic [VOXEL_W-1:0] value;
        value = base[16*j +: 16];
        if ((word == 3'd0) && (j == 0)) begin
          value = result_edge[l];
        end
        if ((word == 3'd7) && (j == 3)) begin
          value = result_edge[l];
        end
        if ((slot != 2'd0) && (2'(j) == slot - 2'd1)) begin
          value = result_west[l];
        end
        if ((slot != 2'd3) && (2'(j) == slot + 2'd1)) begin
          value = result_east[l];
        end
        if (2'(j) == slot) begin
          value = result[l];
        end
        base[16*j +: 16] = value;
      end
      merged[l] = base;
      complete[l] = result_x[l][1] || (result_x[l] == 5'd29);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      partial <= merged[LAST];
    end
  end

  // completed words
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= accept ? complete : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (accept && complete[l]) begin
        slot_z[l] <= result_z[l];
        slot_address[l] <= {result_y[l], result_x[l][4:2]};
        slot_data[l] <= merged[l];
      end
    end
  end

  // One row step can complete two words of one plane in a cycle (x = 27
  // and 29 of an odd plane). The later one waits a cycle in the held word.
  always_comb begin
    plane_we = '0;
    slot_taken = '0;
    for (int p = 0; p < PLANES; p++) begin
      plane_address[p] = held_address;
      plane_wdata[p] = held_data;
      if (held_valid && (held_z == 2'(p))) begin
        plane_we[p] = 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (!plane_we[p] && slot_valid[l] && (slot_z[l] == 2'(p))) begin
          plane_we[p] = 1'b1;
          slot_taken[l] = 1'b1;
          plane_address[p] = slot_address[l];
          plane_wdata[p] = slot_data[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= slot_valid[LAST] && !slot_taken[LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[LAST] && !slot_taken[LAST]) begin
      held_z <= slot_z[LAST];
      held_address <= slot_address[LAST];
      held_data <= slot_data[LAST];
    end
  end

  // halo send: plane 3 up to tile k+1, plane 0 down to tile k-1
  logic send_up;
  logic send_down;
  logic up_on_x;

  assign send_up = plane_we[3] && (tile_index != 2'd3);
  assign send_down = plane_we[0] && (tile_index != 2'd0);
  assign up_on_x = !tile_index[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      lkx_out_valid <= 1'b0;
      lky_out_valid <= 1'b0;
    end else begin
      lkx_out_valid <= up_on_x ? send_up : send_down;
      lky_out_valid <= up_on_x ? send_down : send_up;
    end
  end

  always_ff @(posedge clk) begin
    if (up_on_x ? send_up : send_down) begin
      lkx_out_plane <= !up_on_x;
      lkx_out_addr <= up_on_x ? plane_address[3] : plane_address[0];
      lkx_out_data <= up_on_x ? plane_wdata[3] : plane_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (up_on_x ? send_down : send_up) begin
      lky_out_plane <= up_on_x;
      lky_out_addr <= up_on_x ? plane_address[0] : plane_address[3];
      lky_out_data <= up_on_x ? plane_wdata[0] : plane_wdata[3];
    end
  end

  assign pending = (|slot_valid) || held_valid || lkx_out_valid || lky_out_valid;

  // A held word never meets another word of its plane, and a boundary word
  // written back is on its link in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (held_valid) begin
        for (int l = 0; l < LANES; l++) begin
          assert (!slot_valid[l] || (slot_z[l] != held_z));
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) send_up |=> (up_on_x ? lkx_out_valid : lky_out_valid));
  assert property (@(posedge clk) disable iff (reset) send_down |=> (up_on_x ? lky_out_valid : lkx_out_valid));

endmodule
