// Delta packer. An egress beat is formed when every tile has a word of four
// deltas queued. After the 450th delta beat of a group the packer waits for
// bar_done of that group and then forms the status beat, with the group
// number and the color taken from the gradient headers in order.
module vue_hub_packer
  import vue_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [TILES-1:0]   word_valid,
  input  logic [TILES*64-1:0] word_data,
  output logic               word_pop,
  input  logic               color_push,
  input  logic               color_value,
  input  logic               bar_done,
  output logic               beat_valid,
  output logic [255:0]       beat_data,
  input  logic               beat_take
);

  logic       bar_done_q;
  logic [8:0] delta_beats;
  logic       awaiting_status;
  logic [1:0] done_pending;
  logic [15:0] group_number;
  logic [3:0] colors;
  logic [1:0] color_write;
  logic [1:0] color_read;
  logic       slot_free;
  logic       status_ready;
  logic       pack_delta;
  logic       pack_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_done_q <= 1'b0;
    end else begin
      bar_done_q <= bar_done;
    end
  end

  assign slot_free = !beat_valid || beat_take;
  assign status_ready = done_pending != 2'd0 || bar_done_q;
  assign pack_delta = !awaiting_status && &word_valid && slot_free;
  assign pack_status = awaiting_status && status_ready && slot_free;
  assign word_pop = pack_delta;

  // group progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_beats <= 9'd0;
      awaiting_status <= 1'b0;
      done_pending <= 2'd0;
      group_number <= 16'd0;
      color_write <= 2'd0;
      color_read <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      if (pack_delta) begin
        if (delta_beats == 9'(DELTA_BEATS - 1)) begin
          delta_beats <= 9'd0;
          awaiting_status <= 1'b1;
        end else begin
          delta_beats <= delta_beats + 9'd1;
        end
      end
      if (pack_status) begin
        awaiting_status <= 1'b0;
        group_number <= group_number + 16'd1;
      end
      done_pending <= done_pending + 2'(bar_done_q) - 2'(pack_status);
      color_write <= color_write + 2'(color_push);
      color_read <= color_read + 2'(pack_status);
      beat_valid <= pack_delta || pack_status || (beat_valid && !beat_take);
    end
  end

  // colors of the outstanding groups, in header order
  always_ff @(posedge clk) begin
    if (color_push) begin
      colors[color_write] <= color_value;
    end
  end

  // beat register
  logic beat_clk;

  vue_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (pack_delta || pack_status),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (pack_status) begin
      beat_data <= {STATUS_MARK, 231'd0, colors[color_read], group_number};
    end else begin
      beat_data <= word_data;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bar_done_q && done_pending == 2'd3));
      assert (!(color_push && color_write + 2'd1 == color_read));
    end
  end

endmodule
