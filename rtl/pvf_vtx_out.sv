// Result buffers of the lanes and the vertex stream output.
module pvf_vtx_out #(
  parameter int NUM_LANES = 3
) (
  input  logic                       clk,
  input  logic                       port_rst,        // clears the output flops one cycle ahead of rst
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [11:0]                cycle_count,
  input  logic [NUM_LANES-1:0]       ho_valid,
  input  logic [NUM_LANES-1:0]       ho_last,
  input  logic [NUM_LANES-1:0][63:0] ho_data,
  input  logic [NUM_LANES-1:0][11:0] ho_stamp,
  output logic [NUM_LANES-1:0]       out_free,
  output logic                       vtx_valid,
  output logic [63:0]                vtx_data,
  output logic                       vtx_last,
  output logic [15:0]                events_sent,     // wrapping
  output logic [15:0]                truncated_sent,  // saturating
  output logic [23:0]                dropped_sum      // saturating
);

  localparam int WORDS = 9;
  localparam int SLOT = 1536;

  // Four edges lie between the slot match and the receiver's sample: the match flop, the sender, the output
  // flops and the receiver itself.
  localparam logic [11:0] DUE_AGE = 12'(SLOT - 4);

  // RESULT BUFFERS
  logic [NUM_LANES-1:0][WORDS-1:0][63:0] words;
  logic [NUM_LANES-1:0][3:0]             last_index;
  logic [NUM_LANES-1:0]                  due;
  logic [NUM_LANES-1:0]                  release_lane;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_buffer
    logic [3:0]  write_index;
    logic        occupied;
    logic        filled;        // the list's last word is in
    logic [3:0]  final_index;
    logic [11:0] slot_time;     // cycle_count that matches the slot
    logic        slot_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_index <= '0;
        occupied <= 1'b0;
        filled <= 1'b0;
      end else if (release_lane[lane]) begin
        write_index <= '0;
        occupied <= 1'b0;
        filled <= 1'b0;
      end else if (ho_valid[lane]) begin
        write_index <= write_index + 1'b1;
        occupied <= 1'b1;
        filled <= ho_last[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (ho_valid[lane] && ho_last[lane])
        final_index <= write_index;
      if (ho_valid[lane] && write_index == '0)
        slot_time <= ho_stamp[lane] + DUE_AGE;
    end

    assign last_index[lane] = final_index;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic        word_clk;
      logic [63:0] word_data;

      pvf_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (rst || (ho_valid[lane] && write_index == 4'(word))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= ho_data[lane];
      end

      assign words[lane][word] = word_data;
    end

    always_ff @(posedge clk) begin
      if (rst)
        slot_next <= 1'b0;
      else
        slot_next <= filled && cycle_count == slot_time;
    end

    assign due[lane] = slot_next;

    assign out_free[lane] = !occupied;

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (!rst && ho_valid[lane]) begin
        assert (!filled);
        assert (write_index < 4'(WORDS));
      end
      if (!rst && ho_valid[lane] && ho_last[lane])
        assert (cycle_count - ho_stamp[lane] < DUE_AGE);
    end
  end

  // SENDER
  logic                 sending;
  logic [NUM_LANES-1:0] send_lane;
  logic [3:0]           send_index;
  logic                 send_last;

  always_comb begin
    send_last = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (send_lane[lane] && send_index == last_index[lane])
        send_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_lane <= '0;
      send_index <= '0;
    end else if (due != '0) begin
      sending <= 1'b1;
      send_lane <= due;
      send_index <= '0;
    end else if (send_last) begin
      sending <= 1'b0;
      send_lane <= '0;
      send_index <= '0;
    end else if (sending) begin
      send_index <= send_index + 1'b1;
    end
  end

  assign release_lane = send_last ? send_lane : '0;

  // OUTPUT WORD SELECT
  logic [63:0] send_word;

  always_comb begin
    send_word = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (send_lane[lane] && send_index == 4'(word))
          send_word = send_word | words[lane][word];
      end
    end
  end

  // OUTPUT FLOPS
  logic header_sent;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      vtx_valid <= 1'b0;
      vtx_data <= '0;
      vtx_last <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      vtx_valid <= sending;
      vtx_data <= send_word;
      vtx_last <= send_last;
      header_sent <= sending && send_index == '0;
    end
  end

  // STATUS COUNTERS
  logic        header_truncated;
  logic [15:0] header_dropped;
  logic [24:0] dropped_next;

  assign header_truncated = vtx_data[41];
  assign header_dropped = vtx_data[40:25];
  assign dropped_next = {1'b0, dropped_sum} + {9'b0, header_dropped};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_sent <= '0;
      truncated_sent <= '0;
      dropped_sum <= '0;
    end else if (header_sent) begin
      events_sent <= events_sent + 1'b1;
      truncated_sent <= truncated_sent + 16'(header_truncated && truncated_sent != '1);
      dropped_sum <= dropped_next[23:0] | {24{dropped_next[24]}};
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst && due != '0)
      assert (!sending && $onehot(due));
  end

endmodule
