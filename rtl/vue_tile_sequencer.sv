// Row sequencer of the update tile: issue order, window prefetch and shifts.
// Entries are issued LANES at a time in sweep order, and an entry waits until
// every window word that it reads has landed. Each plane keeps rows y-1, y and
// y+1, and row y+2 is fetched into its south buffer after the shift. A plane
// shifts only once the plane above it has finished the row, because that plane
// still reads it as its below neighbor.
module vue_tile_sequencer
  import vue_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // group control
  input  logic             start,
  input  logic             color,
  input  logic             advance,
  input  logic             entries_ready,
  output logic             fire,
  output logic             issuing,
  output logic [4:0]       row,

  // issue position of each lane
  output logic [1:0]       lane_z [LANES],
  output logic [4:0]       lane_x [LANES],

  // window buffers: 0..3 plane south rows, 4 halo below, 5 halo above
  output logic [5:0]       read_request,
  output logic [7:0]       read_address [6],
  input  logic [5:0]       read_grant,
  output logic [5:0]       land_valid,
  output logic [2:0]       land_word [6],
  output logic [3:0]       shift,
  output logic             loads_busy
);

  localparam int BUFFERS = 6;

  logic [3:0] lane_i [LANES];
  logic [3:0] next_i [LANES];
  logic [1:0] next_z [LANES];
  logic [4:0] next_x [LANES];
  logic       lane_wrap [LANES];
  logic       row_wrap;
  logic [4:0] next_row;
  logic [LANES-1:0] lane_ready;

  logic [5:0] load_row [BUFFERS];
  logic [3:0] request_count [BUFFERS];
  logic [3:0] land_count [BUFFERS];
  logic [1:0] fill [PLANES];
  logic [BUFFERS-1:0] pipe_valid_1;
  logic [BUFFERS-1:0] pipe_valid_2;
  logic [2:0] pipe_word_1 [BUFFERS];
  logic [2:0] pipe_word_2 [BUFFERS];
  logic       running;
  logic       filled;
  logic [3:0] trigger_shift;
  logic       trigger_below;
  logic       trigger_above;
  logic [3:0] fill_shift;
  logic [BUFFERS-1:0] reload;
  logic [BUFFERS-1:0] fill_shift_any;
  logic [BUFFERS-1:0] row_chained;

  // first column of the active voxels of a row and plane
  function automatic logic [4:0] first_x(input logic [4:0] y, input logic [1:0] z, input logic c);
    logic parity;
    parity = ~(y[0] ^ z[0]);
    first_x = (parity == c) ? 5'd1 : 5'd2;
  endfunction

  // next issue position
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] sum;
      sum = {1'b0, lane_i[l]} + 5'(LANES);
      lane_wrap[l] = sum >= 5'd15;
      next_i[l] = lane_wrap[l] ? 4'(sum - 5'd15) : sum[3:0];
      next_z[l] = lane_z[l] + 2'(lane_wrap[l]);
    end
    row_wrap = lane_wrap[0] && (lane_z[0] == 2'd3);
    next_row = row + 5'(row_wrap);
    for (int l = 0; l < LANES; l++) begin
      next_x[l] = first_x(next_row, next_z[l], color) + {next_i[l], 1'b0};
    end
  end

  // window check
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] word;
      logic below_ok;
      logic above_ok;
      word = lane_x[l][4:2];
      below_ok = (lane_z[l] != 2'd0) || (land_count[4] > {1'b0, word});
      above_ok = (lane_z[l] != 2'd3) || (land_count[5] > {1'b0, word});
      lane_ready[l] = (land_count[{1'b0, lane_z[l]}] > {1'b0, word}) && below_ok && above_ok;
    end
  end

  assign filled = (fill[0] == 2'd2) && (fill[1] == 2'd2) && (fill[2] == 2'd2) && (fill[3] == 2'd2);
  assign fire = issuing && advance && entries_ready && filled && (&lane_ready);

  // row ends seen at issue
  always_comb begin
    trigger_shift = '0;
    trigger_below = 1'b0;
    trigger_above = 1'b0;
    if (fire) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_i[l] == 4'd14) begin
          if (lane_z[l] != 2'd0) begin
            trigger_shift[lane_z[l] - 2'd1] = 1'b1;
          end
          if (lane_z[l] == 2'd3) begin
            trigger_shift[3] = 1'b1;
            trigger_above = 1'b1;
          end
          if (lane_z[l] == 2'd0) begin
            trigger_below = 1'b1;
          end
        end
      end
    end
  end

  // initial fill: rows 0 and 1 pass through the south buffer
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      fill_shift[p] = running && (fill[p] != 2'd2) && (land_count[p] == 4'd8);
    end
  end

  assign shift = trigger_shift | fill_shift;
  assign reload = {trigger_above, trigger_below, trigger_shift};
  assign fill_shift_any = {2'b00, fill_shift};

  // Rows 0 and 1 are requested back to back. The first word of the next row
  // lands no earlier than the shift that empties the south buffer, because
  // the read latency is fixed and requests stay in order.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      row_chained[b] = (b < PLANES) && (load_row[b] < 6'd2);
    end
  end

  // issue position
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      row <= 5'd0;
      for (int l = 0; l < LANES; l++) begin
        lane_z[l] <= 2'd0;
        lane_i[l] <= 4'd0;
        lane_x[l] <= 5'd0;
      end
    end else if (start) begin
      issuing <= 1'b1;
      row <= 5'd1;
      for (int l = 0; l < LANES; l++) begin
        lane_z[l] <= 2'd0;
        lane_i[l] <= 4'(l);
        lane_x[l] <= first_x(5'd1, 2'd0, color) + 5'(2 * l);
      end
    end else if (fire) begin
      if (row_wrap && (row == 5'(ROW_LAST))) begin
        issuing <= 1'b0;
      end
      row <= next_row;
      for (int l = 0; l < LANES; l++) begin
        lane_z[l] <= next_z[l];
        lane_i[l] <= next_i[l];
        lane_x[l] <= next_x[l];
      end
    end
  end

  // prefetch requests
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [5:0] last_row;
      last_row = (b < PLANES) ? 6'd31 : 6'd30;
      read_request[b] = running && (load_row[b] <= last_row) && (request_count[b] != 4'd8);
      read_address[b] = {load_row[b][4:0], request_count[b][2:0]};
      land_valid[b] = pipe_valid_2[b];
      land_word[b] = pipe_word_2[b];
    end
  end

  // prefetch state of each buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      pipe_valid_1 <= '0;
      pipe_valid_2 <= '0;
      for (int b = 0; b < BUFFERS; b++) begin
        load_row[b] <= 6'd0;
        request_count[b] <= 4'd0;
        land_count[b] <= 4'd0;
      end
      for (int p = 0; p < PLANES; p++) begin
        fill[p] <= 2'd0;
      end
    end else begin
      pipe_valid_1 <= read_request & read_grant;
      pipe_valid_2 <= pipe_valid_1;

      if (start) begin
        running <= 1'b1;
      end else if (fire && row_wrap && (row == 5'(ROW_LAST))) begin
        running <= 1'b0;
      end

      for (int b = 0; b < BUFFERS; b++) begin
        if (start) begin
          load_row[b] <= (b < PLANES) ? 6'd0 : 6'd1;
          request_count[b] <= 4'd0;
        end else if (reload[b]) begin
          load_row[b] <= load_row[b] + 6'd1;
          request_count[b] <= 4'd0;
        end else if (read_request[b] && read_grant[b]) begin
          if (row_chained[b] && (request_count[b] == 4'd7)) begin
            load_row[b] <= load_row[b] + 6'd1;
            request_count[b] <= 4'd0;
          end else begin
            request_count[b] <= request_count[b] + 4'd1;
          end
        end

        if (start) begin
          land_count[b] <= 4'd0;
        end else if (reload[b] || fill_shift_any[b]) begin
          land_count[b] <= 4'(pipe_valid_2[b]);
        end else if (pipe_valid_2[b]) begin
          land_count[b] <= land_count[b] + 4'd1;
        end
      end

      for (int p = 0; p < PLANES; p++) begin
        if (start) begin
          fill[p] <= 2'd0;
        end else if (fill_shift[p]) begin
          fill[p] <= fill[p] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (read_request[b] && read_grant[b]) begin
        pipe_word_1[b] <= request_count[b][2:0];
      end
      pipe_word_2[b] <= pipe_word_1[b];
    end
  end

  assign loads_busy = (|pipe_valid_1) || (|pipe_valid_2);

  // A buffer is reloaded only after every word of its previous row has landed.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (reload[b] && running) begin
          assert (land_count[b] == 4'd8);
        end
      end
    end
  end

endmodule
