// Delta skid buffer and output register of the update tile.
// The lanes advance only while the buffer will still have room after the
// cycle in flight, so two entries cover the registered stall.
module vue_tile_skid
  import vue_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [DLT_W-1:0] push_data,
  input  logic             dlt_ready,
  output logic             dlt_valid,
  output logic [DLT_W-1:0] dlt_data,
  output logic             advance,
  output logic             empty
);

  logic             ready_q;
  logic [DLT_W-1:0] entry [2];
  logic             head;
  logic             tail;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= dlt_ready;
    end
  end

  assign pop = ready_q && (count != 2'd0);
  assign count_next = count + 2'(push) - 2'(pop);
  assign empty = count == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
      advance <= 1'b1;
      dlt_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
      count <= count_next;
      advance <= count_next <= 2'd1;
      dlt_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dlt_data <= entry[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (push) begin
        assert (count != 2'd2);
      end
    end
  end

endmodule
