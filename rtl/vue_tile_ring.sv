// Gradient ring of the update tile.
// Two feed beats make one 128-bit ring word; even words go to one SRAM and
// odd words to the other. A reader keeps a four-word queue ahead of issue,
// and the feed is stopped while fewer than 16 ring entries are free.
module vue_tile_ring
  import vue_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // feed
  input  logic                   beat_valid,
  input  logic [63:0]            beat_data,
  output logic                   feed_ready,

  // ring SRAMs
  output logic [1:0]             ring_ce,
  output logic [1:0]             ring_we,
  output logic [7:0]             ring_address [2],
  output logic [RING_WORD_W-1:0] ring_wdata,
  input  logic [RING_WORD_W-1:0] ring_rdata [2],

  // issue
  input  logic                   pop,
  output logic                   entries_ready,
  output logic [ENTRY_W-1:0]     lane_entry [LANES],
  output logic                   reads_busy
);

  localparam int QUEUE = 4;
  localparam int STOP_LEVEL = RING_ENTRIES - 16;

  logic        half_valid;
  logic [63:0] half_data;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_now;
  logic        read_now;
  logic        pipe_valid_1;
  logic        pipe_valid_2;
  logic        pipe_bank_1;
  logic        pipe_bank_2;
  logic [RING_WORD_W-1:0] queue [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  head_entry;
  logic        pop_word;
  logic [9:0]  words_held;
  logic [11:0] entries_held;

  // ring writes
  assign write_now = beat_valid && half_valid;
  assign ring_wdata = {beat_data, half_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
      write_word <= 10'd0;
    end else if (beat_valid) begin
      half_valid <= !half_valid;
      if (half_valid) begin
        write_word <= write_word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !half_valid) begin
      half_data <= beat_data;
    end
  end

  // ring reads, held back where the write takes the same SRAM
  assign read_now = (write_word != read_word) && ({1'b0, queue_count} + 4'(pipe_valid_1) + 4'(pipe_valid_2) < 4'(QUEUE)) && !(write_now && (write_word[0] == read_word[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic write_here;
      logic read_here;
      write_here = write_now && (write_word[0] == 1'(b));
      read_here = read_now && (read_word[0] == 1'(b));
      ring_ce[b] = write_here || read_here;
      ring_we[b] = write_here;
      ring_address[b] = write_here ? write_word[8:1] : read_word[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_word <= 10'd0;
      pipe_valid_1 <= 1'b0;
      pipe_valid_2 <= 1'b0;
    end else begin
      if (read_now) begin
        read_word <= read_word + 10'd1;
      end
      pipe_valid_1 <= read_now;
      pipe_valid_2 <= pipe_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      pipe_bank_1 <= read_word[0];
    end
    pipe_bank_2 <= pipe_bank_1;
  end

  // queue ahead of issue
  assign pop_word = pop && ((head_entry + 2'(LANES)) == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      head_entry <= 2'd0;
    end else begin
      if (pipe_valid_2) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        head_entry <= head_entry + 2'(LANES);
      end
      if (pop_word) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(pipe_valid_2) - 3'(pop_word);
    end
  end

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    always_ff @(posedge clk) begin
      if (pipe_valid_2 && (queue_tail == 2'(q))) begin
        queue[q] <= ring_rdata[pipe_bank_2];
      end
    end
  end

  assign entries_ready = queue_count != 3'd0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] position;
      position = head_entry + 2'(l);
      lane_entry[l] = queue[queue_head][ENTRY_W*position +: ENTRY_W];
    end
  end

  assign reads_busy = pipe_valid_1 || pipe_valid_2;

  // stop signal
  assign words_held = write_word - read_word;
  assign entries_held = {words_held, 2'b00} + {10'd0, half_valid, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_ready <= 1'b0;
    end else begin
      feed_ready <= entries_held <= 12'(STOP_LEVEL);
    end
  end

  // The feed cannot be stopped in time, so a beat must never find a full ring.
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (beat_valid) begin
        assert (entries_held <= 12'(RING_ENTRIES - 2));
      end
      if (pop) begin
        assert (queue_count != 3'd0);
      end
    end
  end

endmodule
