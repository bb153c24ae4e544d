module part_tone (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [23:0] on_time_lane,
    input  logic [23:0] middle_lane,
    input  logic        lane_valid,
    input  logic signed [12:0] error_x,
    input  logic signed [12:0] error_y,
    input  logic signed [14:0] error_sum,
    input  logic        error_valid,
    output logic signed [6:0] weight_x,
    output logic signed [6:0] weight_y,
    output logic signed [6:0] weight_sum
);

  localparam int LEAK_SHIFT = 10;

  // t1 tones, the on-time power less the mid power
  logic signed [5:0]  on_x [2];
  logic signed [5:0]  on_y [2];
  logic signed [6:0]  on_sum [2];
  logic signed [5:0]  middle_x [2];
  logic signed [5:0]  middle_y [2];
  logic signed [6:0]  middle_sum [2];

  for (genvar c = 0; c < 2; c++) begin : g_component
    assign on_x[c] = on_time_lane[6*c +: 6];
    assign on_y[c] = on_time_lane[12+6*c +: 6];
    assign on_sum[c] = 7'(on_x[c]) + 7'(on_y[c]);
    assign middle_x[c] = middle_lane[6*c +: 6];
    assign middle_y[c] = middle_lane[12+6*c +: 6];
    assign middle_sum[c] = 7'(middle_x[c]) + 7'(middle_y[c]);
  end

  logic signed [12:0] on_power_x;
  logic signed [12:0] on_power_y;
  logic signed [14:0] on_power_sum;
  logic signed [12:0] middle_power_x;
  logic signed [12:0] middle_power_y;
  logic signed [14:0] middle_power_sum;

  assign on_power_x = 13'(on_x[0]) * 13'(on_x[0]) + 13'(on_x[1]) * 13'(on_x[1]);
  assign on_power_y = 13'(on_y[0]) * 13'(on_y[0]) + 13'(on_y[1]) * 13'(on_y[1]);
  assign on_power_sum = 15'(on_sum[0]) * 15'(on_sum[0]) + 15'(on_sum[1]) * 15'(on_sum[1]);
  assign middle_power_x = 13'(middle_x[0]) * 13'(middle_x[0]) + 13'(middle_x[1]) * 13'(middle_x[1]);
  assign middle_power_y = 13'(middle_y[0]) * 13'(middle_y[0]) + 13'(middle_y[1]) * 13'(middle_y[1]);
  assign middle_power_sum = 15'(middle_sum[0]) * 15'(middle_sum[0]) + 15'(middle_sum[1]) * 15'(middle_sum[1]);

  logic signed [12:0] tone_x_t1;
  logic signed [12:0] tone_y_t1;
  logic signed [14:0] tone_sum_t1;
  logic               tone_valid;

  always_ff @(posedge clk) begin
    tone_x_t1 <= on_power_x - middle_power_x;
    tone_y_t1 <= on_power_y - middle_power_y;
    tone_sum_t1 <= on_power_sum - middle_power_sum;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= lane_valid;
    end
  end

  // t2 leaky accumulators of the tones, bounded by 2^10 times the largest tone
  logic signed [22:0] accumulator_x;
  logic signed [22:0] accumulator_y;
  logic signed [24:0] accumulator_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator_x <= '0;
      accumulator_y <= '0;
      accumulator_sum <= '0;
    end else if (tone_valid) begin
      accumulator_x <= accumulator_x + 23'(tone_x_t1) - (accumulator_x >>> LEAK_SHIFT);
      accumulator_y <= accumulator_y + 23'(tone_y_t1) - (accumulator_y >>> LEAK_SHIFT);
      accumulator_sum <= accumulator_sum + 25'(tone_sum_t1) - (accumulator_sum >>> LEAK_SHIFT);
    end
  end

  // error accumulators, the quadrature part of each detector's line
  logic signed [22:0] error_accumulator_x;
  logic signed [22:0] error_accumulator_y;
  logic signed [24:0] error_accumulator_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_accumulator_x <= '0;
      error_accumulator_y <= '0;
      error_accumulator_sum <= '0;
    end else if (error_valid) begin
      error_accumulator_x <= error_accumulator_x + 23'(error_x) - (error_accumulator_x >>> LEAK_SHIFT);
      error_accumulator_y <= error_accumulator_y + 23'(error_y) - (error_accumulator_y >>> LEAK_SHIFT);
      error_accumulator_sum <= error_accumulator_sum + 25'(error_sum) - (error_accumulator_sum >>> LEAK_SHIFT);
    end
  end

  // projection frame of 16 edges: the shift at step 0, the projections of the
  // lines onto the axis in steps 1 to 6, the axis times the projections in steps
  // 7 to 12, and the new axis at step 13
  logic [3:0] step;
  logic [3:0] operand_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  // one's complement magnitudes of the six accumulators
  logic [23:0] line_magnitude [8];
  logic [7:0]  line_negative;

  assign line_magnitude[0] = {2'b00, accumulator_x[21:0] ^ {22{accumulator_x[22]}}};
  assign line_magnitude[1] = {2'b00, error_accumulator_x[21:0] ^ {22{error_accumulator_x[22]}}};
  assign line_magnitude[2] = {2'b00, accumulator_y[21:0] ^ {22{accumulator_y[22]}}};
  assign line_magnitude[3] = {2'b00, error_accumulator_y[21:0] ^ {22{error_accumulator_y[22]}}};
  assign line_magnitude[4] = accumulator_sum[23:0] ^ {24{accumulator_sum[24]}};
  assign line_magnitude[5] = error_accumulator_sum[23:0] ^ {24{error_accumulator_sum[24]}};
  assign line_magnitude[6] = '0;
  assign line_magnitude[7] = '0;

  assign line_negative = {2'b00, error_accumulator_sum[24], accumulator_sum[24], error_accumulator_y[22],
                          accumulator_y[22], error_accumulator_x[22], accumulator_x[22]};

  logic [23:0] all_lines;
  logic [4:0]  line_length;

  assign all_lines = line_magnitude[0] | line_magnitude[1] | line_magnitude[2] | line_magnitude[3]
      | line_magnitude[4] | line_magnitude[5];

  always_comb begin
    line_length = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (all_lines[i]) line_length = 5'(i + 1);
    end
  end

  // the largest line takes 8 bits, and lines below 2^8 count as zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_shift <= '0;
    end else if (step == 4'd0) begin
      operand_shift <= line_length > 5'd16 ? 4'(line_length - 5'd16) : 4'd0;
    end
  end

  // first operand, the line of the step, read as it stands and limited to 255
  logic [2:0]  line_select;
  logic [23:0] line_shifted;
  logic [7:0]  first_magnitude;
  logic        first_negative;

  always_comb begin
    case (step)
      4'd1, 4'd7:  line_select = 3'd0;
      4'd2, 4'd8:  line_select = 3'd1;
      4'd3, 4'd9:  line_select = 3'd2;
      4'd4, 4'd10: line_select = 3'd3;
      4'd5, 4'd11: line_select = 3'd4;
      default:     line_select = 3'd5;
    endcase
  end

  assign line_shifted = line_magnitude[line_select] >> (5'd8 + 5'(operand_shift));
  assign first_magnitude = |line_shifted[23:8] ? 8'hff : line_shifted[7:0];
  assign first_negative = line_negative[line_select];

  // second operand, the axis in steps 1 to 6 and the projection above bit 9 in steps 7 to 12
  logic signed [17:0] projection [3];
  logic        axis_imaginary_negative;
  logic [7:0]  axis_real;
  logic [7:0]  axis_imaginary;
  logic [1:0]  feedback_select;
  logic [16:0] feedback_magnitude;
  logic [7:0]  second_magnitude;
  logic        second_negative;

  assign feedback_select = step < 4'd9 ? 2'd0 : step < 4'd11 ? 2'd1 : 2'd2;
  assign feedback_magnitude = projection[feedback_select][17] ? ~projection[feedback_select][16:0]
                                                              : projection[feedback_select][16:0];

  always_comb begin
    if (step > 4'd6) begin
      second_magnitude = feedback_magnitude[16:9];
      second_negative = projection[feedback_select][17];
    end else if (step[0]) begin
      second_magnitude = axis_real;
      second_negative = 1'b0;
    end else begin
      second_magnitude = axis_imaginary;
      second_negative = axis_imaginary_negative;
    end
  end

  logic [15:0]        product_magnitude;
  logic signed [18:0] product;

  assign product_magnitude = first_magnitude * second_magnitude;
  assign product = first_negative ^ second_negative ? -19'(product_magnitude) : 19'(product_magnitude);

  // projections and the axis sums
  logic signed [18:0] real_sum;
  logic signed [18:0] imaginary_sum;

  always_ff @(posedge clk) begin
    case (step)
      4'd1, 4'd3, 4'd5, 4'd7: real_sum <= product;
      4'd9, 4'd11:            real_sum <= real_sum + product;
      4'd8:                   imaginary_sum <= product;
      4'd10, 4'd12:           imaginary_sum <= imaginary_sum + product;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      projection[0] <= '0;
      projection[1] <= '0;
      projection[2] <= '0;
    end else if (step == 4'd2 || step == 4'd4 || step == 4'd6) begin
      projection[step[2:1] - 2'd1] <= 18'(real_sum + product);
    end
  end

  // new axis, scaled so that its larger part takes 8 bits
  logic [17:0] real_magnitude;
  logic [17:0] imaginary_magnitude;
  logic [17:0] axis_bits;
  logic [4:0]  axis_length;
  logic [25:0] real_scaled;
  logic [25:0] imaginary_scaled;

  assign real_magnitude = real_sum[18] ? ~real_sum[17:0] : real_sum[17:0];
  assign imaginary_magnitude = imaginary_sum[18] ? ~imaginary_sum[17:0] : imaginary_sum[17:0];
  assign axis_bits = real_magnitude | imaginary_magnitude;

  always_comb begin
    axis_length = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (axis_bits[i]) axis_length = 5'(i + 1);
    end
  end

  assign real_scaled = (26'(real_magnitude) << 8) >> axis_length;
  assign imaginary_scaled = (26'(imaginary_magnitude) << 8) >> axis_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axis_real <= 8'd128;
      axis_imaginary <= '0;
      axis_imaginary_negative <= 1'b0;
    end else if (step == 4'd13 && |axis_bits) begin
      axis_real <= real_scaled[7:0];
      axis_imaginary <= imaginary_scaled[7:0];
      axis_imaginary_negative <= imaginary_sum[18] ^ real_sum[18];
    end
  end

  // t3 magnitudes of the projections above bit 2, scaled so that their total has its leading one in bit 15
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic [14:0] magnitude_sum;
  logic [15:0] magnitude_x_and_y;
  logic [15:0] sum_excess;
  logic [15:0] total;

  assign magnitude_x = projection[0][17] ? ~projection[0][16:2] : projection[0][16:2];
  assign magnitude_y = projection[1][17] ? ~projection[1][16:2] : projection[1][16:2];
  assign magnitude_sum = projection[2][17] ? ~projection[2][16:2] : projection[2][16:2];
  assign magnitude_x_and_y = 16'(magnitude_x) + 16'(magnitude_y);
  assign sum_excess = 16'(magnitude_sum) > magnitude_x_and_y ? 16'(magnitude_sum) - magnitude_x_and_y : '0;
  assign total = magnitude_x_and_y + sum_excess;

  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd16;
    for (int i = 0; i < 16; i++) begin
      if (total[i]) leading_zeros = 5'(15 - i);
    end
  end

  logic [15:0] total_scaled;
  logic [15:0] term_x_scaled;
  logic [15:0] term_y_scaled;
  logic [15:0] term_sum_scaled;

  assign total_scaled = total << leading_zeros;
  assign term_x_scaled = 16'(magnitude_x) << leading_zeros;
  assign term_y_scaled = 16'(magnitude_y) << leading_zeros;
  assign term_sum_scaled = sum_excess << leading_zeros;

  logic [2:0] negative_t3;
  logic [6:0] mantissa_t3;
  logic [8:0] term_x_t3;
  logic [8:0] term_y_t3;
  logic [8:0] term_sum_t3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      negative_t3 <= '0;
      mantissa_t3 <= '0;
      term_x_t3 <= '0;
      term_y_t3 <= '0;
      term_sum_t3 <= '0;
    end else if (step == 4'd7) begin
      negative_t3 <= {projection[2][17], projection[1][17], projection[0][17]};
      mantissa_t3 <= total_scaled[15:9];
      term_x_t3 <= term_x_scaled[15:7];
      term_y_t3 <= term_y_scaled[15:7];
      term_sum_t3 <= term_sum_scaled[15:7];
    end
  end

  // t4 weights, 16 for a nominal detector, from the reciprocal of the middle of the mantissa's step
  typedef logic [6:0] reciprocal_table_t [64];

  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t table_out;
    for (int i = 0; i < 64; i++) begin
      table_out[i] = 7'((16384 + (129 + 2 * i) / 2) / (129 + 2 * i));
    end
    return table_out;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  logic [6:0]  reciprocal;
  logic [15:0] product_x;
  logic [15:0] product_y;
  logic [15:0] product_sum;

  assign reciprocal = RECIPROCAL[mantissa_t3[5:0]];
  assign product_x = 16'(term_x_t3) * 16'(reciprocal) + 16'd512;
  assign product_y = 16'(term_y_t3) * 16'(reciprocal) + 16'd512;
  assign product_sum = 16'(term_sum_t3) * 16'(reciprocal) + 16'd512;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_x <= '0;
      weight_y <= '0;
      weight_sum <= '0;
    end else begin
      weight_x <= negative_t3[0] ? -7'(product_x[15:10]) : 7'(product_x[15:10]);
      weight_y <= negative_t3[1] ? -7'(product_y[15:10]) : 7'(product_y[15:10]);
      weight_sum <= negative_t3[2] ? -7'(product_sum[15:10]) : 7'(product_sum[15:10]);
    end
  end

endmodule
