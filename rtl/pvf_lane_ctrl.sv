// Phase sequence, deadline and hand-off of one lane.
module pvf_lane_ctrl #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,

  // track stream
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_event,
  input  logic [11:0] in_stamp,

  // front phases
  output logic        event_start,
  output logic        candidate,
  input  logic        accept,
  input  logic [8:0]  track_count,
  output logic        sort_start,
  input  logic        sort_done,
  output logic        edges_start,
  input  logic        edges_done,
  output logic        fit_start,
  input  logic        fit_done,
  output logic        front_abort,
  output logic        list_clear,

  // readback, division and hand-off
  output logic        readback_start,
  input  logic        divide_done,
  input  logic [3:0]  vertex_count,
  output logic [2:0]  vertex_index,
  input  logic [15:0] vertex_z,
  input  logic [15:0] vertex_t,
  input  logic [19:0] vertex_sum_w,
  input  logic [8:0]  vertex_tracks,
  input  logic        out_free,
  output logic        ho_valid,
  output logic        ho_last,
  output logic [63:0] ho_data,
  output logic [11:0] ho_stamp
);

  // The lane samples the first track two edges after the start edge S, and every later track with the same offset.
  localparam logic [10:0] AGE_AT_FIRST = 11'd3;
  localparam logic [10:0] DEADLINE = 11'd1420;
  localparam logic [10:0] LAST_TRACK_AGE = 11'd1421;   // sampled here, transferred one edge before the deadline

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_INGEST,
    FRONT_SORT,
    FRONT_EDGES,
    FRONT_WAIT,
    FRONT_FIT
  } front_state_t;

  typedef enum logic [1:0] {
    BACK_IDLE,
    BACK_DIVIDE,
    BACK_WAIT,
    BACK_SEND
  } back_state_t;

  front_state_t front_state;
  back_state_t  back_state;

  // EVENT AGE
  logic [10:0] age;

  assign event_start = in_valid && in_first && front_state == FRONT_IDLE;

  always_ff @(posedge clk) begin
    if (event_start)
      age <= AGE_AT_FIRST;
    else if (age != 11'h7ff)
      age <= age + 11'd1;
  end

  // CANDIDATES
  logic [8:0] candidate_number;   // candidates before the current one
  logic       ingest_end;

  assign candidate = event_start || (front_state == FRONT_INGEST && in_valid && age <= LAST_TRACK_AGE);
  assign ingest_end = candidate && (in_last || (!event_start && candidate_number == 9'd255));

  always_ff @(posedge clk) begin
    if (event_start)
      candidate_number <= 9'd1;
    else if (candidate)
      candidate_number <= candidate_number + 9'd1;
  end

  // CUT AT THE DEADLINE
  // Ingest stays open two edges longer than the other phases, because tracks reach the lane two edges after they
  // are transferred.
  logic finish;
  logic cut;
  logic take;
  logic ingest_cut;
  logic phase_cut;

  assign ingest_cut = front_state == FRONT_INGEST && age > LAST_TRACK_AGE;
  assign phase_cut = front_state inside {FRONT_SORT, FRONT_EDGES, FRONT_WAIT, FRONT_FIT} && age >= DEADLINE;
  assign finish = front_state == FRONT_FIT && fit_done;
  assign cut = ingest_cut || (phase_cut && !finish);
  assign take = finish || cut;
  assign front_abort = cut;

  // FRONT PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
      sort_start <= 1'b0;
      edges_start <= 1'b0;
      fit_start <= 1'b0;
      list_clear <= 1'b0;
    end else begin
      sort_start <= 1'b0;
      edges_start <= 1'b0;
      fit_start <= 1'b0;
      list_clear <= 1'b0;
      if (take) begin
        front_state <= FRONT_IDLE;
        list_clear <= front_state != FRONT_FIT;
      end else begin
        case (front_state)
          FRONT_IDLE: begin
            if (event_start) begin
              front_state <= ingest_end ? FRONT_SORT : FRONT_INGEST;
              sort_start <= ingest_end;
            end
          end
          FRONT_INGEST: begin
            if (ingest_end) begin
              front_state <= FRONT_SORT;
              sort_start <= 1'b1;
            end
          end
          FRONT_SORT: begin
            if (sort_done) begin
              front_state <= FRONT_EDGES;
              edges_start <= 1'b1;
            end
          end
          FRONT_EDGES: begin
            if (edges_done)
              front_state <= FRONT_WAIT;
          end
          FRONT_WAIT: begin
            // The previous event's hand-off must have ended, because the fit refills the list and the accumulator.
            if (back_state == BACK_IDLE) begin
              front_state <= FRONT_FIT;
              fit_start <= 1'b1;
              list_clear <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // EVENT RECORDS
  // Two records, because the next event can start ingest while this one is still in readback or hand-off.
  logic        ingest_record;
  logic        back_record;
  logic        counting;            // drops still go to the ingest record
  logic [15:0] record_event [2];
  logic [11:0] record_stamp [2];
  logic [15:0] record_dropped [2];
  logic [8:0]  record_accepted [2];
  logic        record_truncated [2];
  logic        drop;
  logic        header_sent;

  assign drop = in_valid && counting && !accept && !event_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_record <= 1'b0;
      back_record <= 1'b0;
      counting <= 1'b0;
    end else begin
      if (event_start) begin
        ingest_record <= !ingest_record;
        counting <= 1'b1;
      end else if (header_sent && back_record == ingest_record) begin
        counting <= 1'b0;
      end
      if (take)
        back_record <= ingest_record;
    end
    if (event_start) begin
      record_event[!ingest_record] <= in_event;
      record_stamp[!ingest_record] <= in_stamp;
      record_dropped[!ingest_record] <= {15'd0, !accept};
    end else if (drop && record_dropped[ingest_record] != 16'hffff) begin
      record_dropped[ingest_record] <= record_dropped[ingest_record] + 16'd1;
    end
    if (take) begin
      record_accepted[ingest_record] <= track_count;
      record_truncated[ingest_record] <= cut;
    end
  end

  // BACK PHASES
  logic [3:0]  send_index;
  logic [63:0] header_word;
  logic [63:0] vertex_word;

  assign header_sent = back_state == BACK_SEND && send_index == 4'd0;
  assign vertex_index = 3'(send_index - 4'd1);

  assign header_word = {
    record_event[back_record],
    LANE,
    vertex_count,
    record_truncated[back_record],
    record_dropped[back_record],
    16'd0,
    record_accepted[back_record]
  };
  assign vertex_word = {vertex_z, vertex_t, vertex_sum_w, 3'd0, vertex_tracks};

  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= BACK_IDLE;
      readback_start <= 1'b0;
      ho_valid <= 1'b0;
      ho_last <= 1'b0;
    end else begin
      readback_start <= 1'b0;
      ho_valid <= 1'b0;
      ho_last <= 1'b0;
      case (back_state)
        BACK_IDLE: begin
          if (take) begin
            back_state <= BACK_DIVIDE;
            readback_start <= 1'b1;
          end
        end
        BACK_DIVIDE: begin
          if (divide_done)
            back_state <= BACK_WAIT;
        end
        BACK_WAIT: begin
          // The output unit still holds the previous list of this lane while out_free is low.
          if (out_free) begin
            back_state <= BACK_SEND;
            send_index <= 4'd0;
          end
        end
        BACK_SEND: begin
          ho_valid <= 1'b1;
          ho_last <= send_index == vertex_count;
          send_index <= send_index + 4'd1;
          if (send_index == vertex_count)
            back_state <= BACK_IDLE;
        end
        default: begin
        end
      endcase
    end
    if (back_state == BACK_SEND) begin
      ho_data <= send_index == 4'd0 ? header_word : vertex_word;
      ho_stamp <= record_stamp[back_record];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_first)
        assert (front_state == FRONT_IDLE);
      if (take)
        assert (back_state == BACK_IDLE);
    end
  end

endmodule
