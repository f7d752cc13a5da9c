// Delta queue of one tile. Beats of LANES deltas are gathered into words of
// four deltas, which wait in an eight-word queue for the packer. Ready is a
// stop signal: it falls while fewer than four beats of room are left, which
// covers the three beats that the link can still deliver.
module vue_hub_delta_queue
  import vue_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             dlt_valid,
  input  logic [DLT_W-1:0] dlt_data,
  output logic             dlt_ready,
  output logic             word_valid,
  output logic [63:0]      word_data,
  input  logic             word_pop
);

  localparam int WORDS = 8;
  localparam int PER_WORD = 4;

  // port registers
  logic             beat_valid;
  logic [DLT_W-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dlt_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= dlt_data;
  end

  // word assembly
  logic [63:0] partial;
  logic [63:0] assembled;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        word_complete;
  logic        partial_clk;

  // Write each slot through a constant part-select, decoded from the fill
  // level. A variable-offset write comes back from the mutation front end
  // as a part-select with a negative base, which the simulator reads as 0.
  always_comb begin
    assembled = partial;
    for (int slot = 0; slot < PER_WORD; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (3'(fill) + 3'(lane) == 3'(slot)) begin
          assembled[16*slot +: 16] = beat_data[16*lane +: 16];
        end
      end
    end
  end

  assign word_complete = beat_valid && 3'(fill) + 3'(LANES) == 3'(PER_WORD);

  always_comb begin
    fill_next = fill;
    if (beat_valid) begin
      fill_next = word_complete ? 2'd0 : fill + 2'(LANES);
    end
  end

  vue_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (beat_valid && !word_complete),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= assembled;
  end

  // word queue
  logic [WORDS-1:0][63:0] words;
  logic [63:0] read_word;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [5:0]  room_next;

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic word_clk;

    vue_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_complete && write_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    logic [63:0] word;

    always_ff @(posedge word_clk) begin
      word <= assembled;
    end

    assign words[i] = word;
  end

  assign word_valid = count != 4'd0;
  assign word_data = read_word;

  // read mux
  always_comb begin
    case (read_index)
      3'd0: read_word = words[0];
      3'd1: read_word = words[1];
      3'd2: read_word = words[2];
      3'd3: read_word = words[3];
      3'd4: read_word = words[4];
      3'd5: read_word = words[5];
      3'd6: read_word = words[6];
      default: read_word = words[7];
    endcase
  end

  assign count_next = count + 4'(word_complete) - 4'(word_pop);
  assign room_next = 6'(PER_WORD) * (6'(WORDS) - 6'(count_next)) - 6'(fill_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      dlt_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      write_index <= write_index + 3'(word_complete);
      read_index <= read_index + 3'(word_pop);
      count <= count_next;
      dlt_ready <= room_next >= 6'(4 * LANES);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_complete && count == 4'(WORDS) && !word_pop));
      assert (!(word_pop && count == 4'd0));
    end
  end

endmodule
