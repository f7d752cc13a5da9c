// Hub ingress. Beats are taken into a four-entry queue behind the port
// register, and the parser at its head turns packets into feed beats for all
// four tiles and configuration writes, holding a packet where the ordering
// rules require it. Feed beats leave only while every tile has room and the
// top has granted the tile clocks.
module vue_hub_ingress
  import vue_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    feed_enable,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [255:0]            in_data,

  output logic [TILES-1:0]        feed_valid,
  output logic [TILES-1:0]        feed_kind,
  input  logic [TILES-1:0]        feed_ready,
  output logic [TILES*FEED_W-1:0] feed_data,

  output logic                    cfgw_valid,
  output logic [7:0]              cfgw_addr,
  output logic [31:0]             cfgw_data,
  input  logic                    bar_start,
  input  logic                    bar_done,
  output logic                    gck_req,
  input  logic                    gck_ack,

  output logic                    color_push,
  output logic                    color_value
);

  localparam int DEPTH = 4;
  localparam int WARMUP_CYCLES = 2;
  localparam int LOAD_SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_GRADIENT,
    PARSE_BRICK
  } parse_state_t;

  // port registers
  logic             in_taken;
  logic [255:0]     in_beat;
  logic [TILES-1:0] feed_ready_q;
  logic             bar_start_q;
  logic             bar_done_q;
  logic             gck_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_taken <= 1'b0;
      feed_ready_q <= '0;
      bar_start_q <= 1'b0;
      bar_done_q <= 1'b0;
      gck_ack_q <= 1'b0;
    end else begin
      in_taken <= in_valid && in_ready && port_rst_n;
      feed_ready_q <= feed_ready;
      bar_start_q <= bar_start;
      bar_done_q <= bar_done;
      gck_ack_q <= gck_ack;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= in_data;
  end

  // input queue
  logic [255:0] queue [DEPTH];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         pop;
  logic [255:0] head;
  logic         head_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    vue_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_taken && write_index == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= in_beat;
    end

    assign queue[i] = entry;
  end

  assign head = queue[read_index];
  assign head_valid = queue_count != 3'd0;
  assign queue_count_next = queue_count + 3'(in_taken) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      write_index <= write_index + 2'(in_taken);
      read_index <= read_index + 2'(pop);
      queue_count <= queue_count_next;
    end
  end

  // Ready is registered, so it assumes a beat is taken in the current cycle
  // and in the next one before the queue count shows either. The port reset
  // drops it at the first edge of a reset, ahead of the synchronized copy,
  // and it stays low after reset until every tile is out of reset.
  logic [1:0] warmup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup <= 2'(WARMUP_CYCLES);
    end else if (warmup != 2'd0) begin
      warmup <= warmup - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= warmup == 2'd0 && 4'(queue_count_next) + 4'(in_ready) + 4'd1 <= 4'(DEPTH);
    end
  end

  // parser
  parse_state_t state;
  logic [9:0]   beats_left;
  logic [7:0]   brick_addr;
  logic [2:0]   brick_memory;
  logic [1:0]   outstanding;
  logic [1:0]   unstarted;
  logic [2:0]   load_settle;
  logic [7:0]   head_type;
  logic         feed_go;
  logic         header_pop;
  logic         data_pop;
  logic         take_gradient;
  logic         take_brick;
  logic         take_config;
  logic         feed_launch;
  logic         brick_feeds;

  assign head_type = head[255:248];
  assign feed_go = &feed_ready_q && gck_ack_q && feed_enable;
  assign brick_feeds = brick_memory < 3'd6;

  assign take_gradient = head_type == PKT_GRADIENT && outstanding != 2'd2 && load_settle == 3'd0;
  assign take_brick = head_type == PKT_BRICK && outstanding == 2'd0;
  assign take_config = head_type == PKT_CONFIG && unstarted == 2'd0;

  always_comb begin
    header_pop = 1'b0;
    data_pop = 1'b0;
    feed_launch = 1'b0;
    if (head_valid) begin
      case (state)
        PARSE_HEADER: begin
          if (head_type == PKT_GRADIENT || head_type == PKT_BRICK || head_type == PKT_CONFIG) begin
            header_pop = take_gradient || take_brick || take_config;
          end else begin
            header_pop = 1'b1;
          end
        end
        PARSE_GRADIENT: begin
          data_pop = feed_go;
          feed_launch = feed_go;
        end
        default: begin
          data_pop = feed_go || !brick_feeds;
          feed_launch = feed_go && brick_feeds;
        end
      endcase
    end
  end

  assign pop = header_pop || data_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      beats_left <= '0;
      outstanding <= 2'd0;
      unstarted <= 2'd0;
      load_settle <= 3'd0;
    end else begin
      if (header_pop && take_gradient) begin
        state <= PARSE_GRADIENT;
        beats_left <= 10'(GRADIENT_BEATS - 1);
      end else if (header_pop && take_brick && head[24:16] != 9'd0) begin
        state <= PARSE_BRICK;
        beats_left <= 10'(head[24:16] - 9'd1);
      end else if (data_pop) begin
        beats_left <= beats_left - 10'd1;
        if (beats_left == 10'd0) begin
          state <= PARSE_HEADER;
        end
      end

      outstanding <= outstanding + 2'(header_pop && take_gradient) - 2'(bar_done_q);
      unstarted <= unstarted + 2'(header_pop && take_gradient) - 2'(bar_start_q);

      if (feed_launch && state == PARSE_BRICK) begin
        load_settle <= 3'(LOAD_SETTLE_CYCLES);
      end else if (load_settle != 3'd0) begin
        load_settle <= load_settle - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop && take_brick) begin
      brick_addr <= head[15:8];
      brick_memory <= head[2:0];
    end else if (data_pop) begin
      brick_addr <= brick_addr + 8'd1;
    end
  end

  // configuration writes and launches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfgw_valid <= 1'b0;
      color_push <= 1'b0;
    end else begin
      cfgw_valid <= header_pop && (take_gradient || (take_config && head[7:0] != CFG_ADDR_LAUNCH));
      color_push <= header_pop && take_gradient;
    end
  end

  // A configuration packet addressed like a launch is dropped here, because
  // the launch address is reserved for gradient headers.
  always_ff @(posedge clk) begin
    if (header_pop) begin
      if (take_gradient) begin
        cfgw_addr <= CFG_ADDR_LAUNCH;
        cfgw_data <= {31'd0, head[0]};
      end else begin
        cfgw_addr <= head[7:0];
        cfgw_data <= head[47:16];
      end
    end
  end

  assign color_value = cfgw_data[0];

  // feed beats
  logic feed_clk;

  vue_clock_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_launch),
    .test_enable(scan_en),
    .gated_clk  (feed_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= {TILES{feed_launch}};
    end
  end

  always_ff @(posedge feed_clk) begin
    feed_kind <= {TILES{state == PARSE_BRICK}};
    for (int t = 0; t < TILES; t++) begin
      feed_data[FEED_W*t +: 64] <= head[64*t +: 64];
      if (state == PARSE_BRICK) begin
        feed_data[FEED_W*t + 64 +: 64] <= {53'd0, brick_memory, brick_addr};
      end else begin
        feed_data[FEED_W*t + 64 +: 64] <= 64'd0;
      end
    end
  end

  // The request covers every beat held in the hub, including packets that
  // will need no feed beat, and falls after the last feed beat has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gck_req <= 1'b0;
    end else begin
      gck_req <= (in_valid && in_ready) || in_taken || queue_count_next != 3'd0 || state != PARSE_HEADER || feed_launch;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_taken && queue_count == 3'(DEPTH) && !pop));
      assert (!(feed_launch && !gck_ack_q));
      assert (!(bar_done_q && outstanding == 2'd0));
      assert (!(bar_start_q && unstarted == 2'd0));
    end
  end

endmodule
