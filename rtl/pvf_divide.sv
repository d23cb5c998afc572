// Weighted means of one lane's winners, rounded toward zero.
module pvf_divide (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  vertex_count,

  // accumulator read data of one winner
  input  logic        load_valid,
  input  logic [2:0]  load_rank,
  input  logic [63:0] load_data,
  output logic        ready,

  output logic        done,

  // results for the hand-off
  input  logic [2:0]  result_index,
  output logic [15:0] result_z,
  output logic [15:0] result_t
);

  localparam int RANKS = 8;

  logic               operand_valid;
  logic               busy;
  logic               finishing;

  // DIVIDER CLOCK GATE
  logic divider_clk;

  pvf_clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (load_valid || operand_valid || busy || finishing || rst),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  // OPERANDS
  logic [2:0]         operand_rank;
  logic [19:0]        operand_w;
  logic signed [21:0] operand_z;
  logic signed [21:0] operand_t;
  logic               take;

  assign ready = !operand_valid;
  assign take = operand_valid && !busy;

  always_ff @(posedge divider_clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else if (load_valid)
      operand_valid <= 1'b1;
    else if (take)
      operand_valid <= 1'b0;
    if (load_valid) begin
      operand_rank <= load_rank;
      operand_w <= load_data[63:44];
      operand_z <= load_data[43:22];
      operand_t <= load_data[21:0];
    end
  end

  // SETUP
  // Every product is within 512 * w of zero, so |sum| < sum_w * 1024, the upper bits of |sum| are below sum_w and
  // 16 steps give the whole quotient. It never exceeds 32768, so it needs no clipping.
  logic [21:0] magnitude_z;
  logic [21:0] magnitude_t;

  assign magnitude_z = operand_z[21] ? 22'(-operand_z) : 22'(operand_z);
  assign magnitude_t = operand_t[21] ? 22'(-operand_t) : 22'(operand_t);

  // LONG DIVISION
  logic [2:0]  core_rank;
  logic [19:0] divisor;
  logic [2:0]  step;
  logic        sign_z;
  logic        sign_t;
  logic [19:0] remainder_z;
  logic [19:0] remainder_t;
  logic [15:0] shift_z;
  logic [15:0] shift_t;
  logic [19:0] middle_z;
  logic [19:0] middle_t;
  logic [19:0] next_z;
  logic [19:0] next_t;
  logic [1:0]  bits_z;
  logic [1:0]  bits_t;

  function automatic logic [20:0] divide_step(input logic [19:0] remainder, input logic numerator_bit,
                                              input logic [19:0] divisor_value);
    logic [20:0] trial;
    trial = {remainder, numerator_bit};
    if (trial >= {1'b0, divisor_value})
      return {1'b1, 20'(trial - {1'b0, divisor_value})};
    else
      return {1'b0, trial[19:0]};
  endfunction

  assign {bits_z[1], middle_z} = divide_step(remainder_z, shift_z[15], divisor);
  assign {bits_z[0], next_z} = divide_step(middle_z, shift_z[14], divisor);
  assign {bits_t[1], middle_t} = divide_step(remainder_t, shift_t[15], divisor);
  assign {bits_t[0], next_t} = divide_step(middle_t, shift_t[14], divisor);

  always_ff @(posedge divider_clk) begin
    if (rst) begin
      busy <= 1'b0;
      finishing <= 1'b0;
    end else begin
      finishing <= busy && step == 3'd7;
      if (take)
        busy <= 1'b1;
      else if (step == 3'd7)
        busy <= 1'b0;
    end
    if (take) begin
      core_rank <= operand_rank;
      divisor <= operand_w;
      step <= 3'd0;
      sign_z <= operand_z[21];
      sign_t <= operand_t[21];
      remainder_z <= {8'd0, magnitude_z[21:10]};
      remainder_t <= {8'd0, magnitude_t[21:10]};
      shift_z <= {magnitude_z[9:0], 6'd0};
      shift_t <= {magnitude_t[9:0], 6'd0};
    end else if (busy) begin
      step <= step + 3'd1;
      remainder_z <= next_z;
      remainder_t <= next_t;
      shift_z <= {shift_z[13:0], bits_z};
      shift_t <= {shift_t[13:0], bits_t};
    end
  end

  // SIGN AND STORE
  logic [15:0] quotient_z;
  logic [15:0] quotient_t;
  logic [15:0] mean_z;
  logic [15:0] mean_t;
  logic [15:0] results_z [RANKS];
  logic [15:0] results_t [RANKS];

  assign quotient_z = shift_z;
  assign quotient_t = shift_t;
  assign mean_z = sign_z ? 16'(-quotient_z) : quotient_z;
  assign mean_t = sign_t ? 16'(-quotient_t) : quotient_t;

  always_ff @(posedge divider_clk) begin
    if (finishing) begin
      results_z[core_rank] <= mean_z;
      results_t[core_rank] <= mean_t;
    end
  end

  assign result_z = results_z[result_index];
  assign result_t = results_t[result_index];

  // DONE
  logic       waiting;
  logic [3:0] result_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        waiting <= 1'b1;
        result_count <= 4'd0;
      end else if (waiting) begin
        if (finishing)
          result_count <= result_count + 4'd1;
        if (result_count == vertex_count && !finishing) begin
          waiting <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (load_valid)
        assert (!operand_valid);
      if (take)
        assert (operand_w >= 20'd8);
    end
  end

endmodule
