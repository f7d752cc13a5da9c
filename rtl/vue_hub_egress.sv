// Egress. Beats from the packer pass through a four-entry output queue to
// two output registers, which face the port in turn. While out_ready is low
// and the queue is full, beats go to the staging memories instead (two
// 256x64 SRAMs side by side, a beat is two 128-bit entries), and once staging
// holds anything every beat goes through it, so the order is kept. Each cycle
// the staging pair does at most one access, reads first.
module vue_hub_egress
  import vue_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_take,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STAGE_ENTRIES = 256;

  // output queue
  logic [255:0] queue [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic [255:0] queue_in;
  logic         queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    vue_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_push && queue_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= queue_in;
    end

    assign queue[i] = entry;
  end

  // output registers
  // out_ready reaches only the turn, out_valid and the spare flag, through
  // a gate or two, so the port's setup and hold arcs stay short. A register
  // emptied by a taken beat is refilled in a later cycle, from registered
  // state alone.
  logic [255:0] slot_data [2];
  logic         turn;
  logic         spare;
  logic         taken;
  logic         fill;
  logic         fill_slot;

  // The spare register is full only behind a full presented one, so a fill
  // goes to the presented register while out_valid is low and to the other
  // one after it, which keeps the order.
  assign taken = out_valid && out_ready;
  assign fill = queue_count != 3'd0 && !spare;
  assign fill_slot = turn ^ out_valid;
  assign queue_pop = fill;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      turn <= 1'b0;
      out_valid <= 1'b0;
      spare <= 1'b0;
    end else if (taken) begin
      turn <= !turn;
      out_valid <= spare || fill;
      spare <= 1'b0;
    end else begin
      out_valid <= out_valid || fill;
      spare <= spare || (fill && out_valid);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (fill && fill_slot == 1'(i)) begin
        slot_data[i] <= queue[queue_read];
      end
    end
  end

  assign out_data = turn ? slot_data[1] : slot_data[0];

  // staging control
  logic [8:0] stage_count;
  logic [7:0] stage_write_addr;
  logic [7:0] stage_read_addr;
  logic [2:0] reads_in_flight;
  logic       write_upper;
  logic       read_upper;
  logic       stage_idle;
  logic       queue_room;
  logic       direct;
  logic       read_go;
  logic       write_go;

  // A beat is written to staging only while the output queue has no room
  // for it. While egress flows, staging gets every access for reads and the
  // packer waits, so a backlog drains at the full read rate.
  assign stage_idle = stage_count == 9'd0 && reads_in_flight == 3'd0 && !write_upper && !read_upper;
  assign queue_room = 4'(queue_count) + 4'(reads_in_flight) < 4'(QUEUE_DEPTH);
  assign direct = beat_valid && stage_idle && queue_room;
  assign read_go = !write_upper && (read_upper || (stage_count >= 9'd2 && queue_room));
  assign write_go = !read_go && (write_upper || (beat_valid && !queue_room && stage_count <= 9'(STAGE_ENTRIES - 2)));
  assign beat_take = direct || (write_go && write_upper);

  // request registers in front of the SRAMs
  logic         request_enable;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [127:0] request_data;
  logic         request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= read_go || write_go;
      request_write <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      request_addr <= stage_read_addr;
    end else if (write_go) begin
      request_addr <= stage_write_addr;
    end
  end

  vue_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (write_go),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data <= write_upper ? beat_data[255:128] : beat_data[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 9'd0;
      stage_write_addr <= 8'd0;
      stage_read_addr <= 8'd0;
      write_upper <= 1'b0;
      read_upper <= 1'b0;
    end else begin
      if (write_go) begin
        write_upper <= !write_upper;
        stage_write_addr <= stage_write_addr + 8'd1;
      end
      if (read_go) begin
        read_upper <= !read_upper;
        stage_read_addr <= stage_read_addr + 8'd1;
      end
      stage_count <= stage_count + ((write_go && !write_upper) ? 9'd2 : 9'd0) - ((read_go && !read_upper) ? 9'd2 : 9'd0);
    end
  end

  // staging memories
  logic [127:0] read_data;

  vue_sram_256x64 u_stage0 (
    .clk  (clk),
    .ce   (request_enable),
    .we   (request_write),
    .addr (request_addr),
    .wdata(request_data[63:0]),
    .rdata(read_data[63:0])
  );

  vue_sram_256x64 u_stage1 (
    .clk  (clk),
    .ce   (request_enable),
    .we   (request_write),
    .addr (request_addr),
    .wdata(request_data[127:64]),
    .rdata(read_data[127:64])
  );

  // Read tags follow the wrapper's latency: a read requested at edge n is
  // sampled by the SRAM at n+1 and its data is captured here at n+3.
  logic [2:0] read_tag;
  logic [2:0] upper_tag;
  logic       lower_clk;
  logic [127:0] lower_half;
  logic       return_lower;
  logic       return_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag <= 3'd0;
      upper_tag <= 3'd0;
      reads_in_flight <= 3'd0;
    end else begin
      read_tag <= {read_tag[1:0], read_go};
      upper_tag <= {upper_tag[1:0], read_go && read_upper};
      reads_in_flight <= reads_in_flight + 3'(read_go && !read_upper) - 3'(return_upper);
    end
  end

  assign return_lower = read_tag[2] && !upper_tag[2];
  assign return_upper = read_tag[2] && upper_tag[2];

  vue_clock_gate u_lower_gate (
    .clk        (clk),
    .enable     (return_lower),
    .test_enable(scan_en),
    .gated_clk  (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_half <= read_data;
  end

  // queue input
  assign queue_push = direct || return_upper;
  assign queue_in = return_upper ? {read_data, lower_half} : beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // checks
  logic [255:0] held_data;
  logic         held;

  // held is cleared through the whole port reset, so its random start
  // value is never read.
  always_ff @(posedge clk) begin
    held_data <= out_data;
    held <= rst_n && port_rst_n && out_valid && !out_ready;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_go && write_go));
      assert (!(direct && return_upper));
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH)));
      assert (!(spare && !out_valid));
    end
    if (port_rst_n && held) begin
      assert (out_data == held_data);
    end
  end

endmodule
