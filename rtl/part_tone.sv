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
    input  logic [11:0] detector_gain,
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

  // frame of 16 edges: the shift at step 0, the projections of the lines onto the axis n and
  // onto j n in steps 1 to 10, the terms, the class and the new axis at step 12, and the
  // weighted tone of the terms in steps 14, 15 and 0. The axis tracks the line of X + Y from
  // three vectors along it: that line, and the lines of X - Y and of X + Y - S turned a
  // quarter turn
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
      4'd1, 4'd5: line_select = 3'd0;
      4'd2, 4'd6: line_select = 3'd2;
      4'd3, 4'd7: line_select = 3'd1;
      4'd4, 4'd8: line_select = 3'd3;
      4'd9, 4'd0: line_select = 3'd4;
      4'd14:      line_select = 3'd0;
      4'd15:      line_select = 3'd2;
      default:    line_select = 3'd5;
    endcase
  end

  assign line_shifted = line_magnitude[line_select] >> (5'd8 + 5'(operand_shift));
  assign first_magnitude = |line_shifted[23:8] ? 8'hff : line_shifted[7:0];
  assign first_negative = line_negative[line_select];

  // second operand, a part of the axis: nR at steps 1, 2, 7, 8 and 10, nI at 3 and 4, -nI at 5, 6
  // and 9; and the gain operand at steps 14, 15 and 0
  logic       axis_real_negative;
  logic       axis_imaginary_negative;
  logic [7:0] axis_real;
  logic [7:0] axis_imaginary;
  logic       gain_operand_negative;
  logic [7:0] gain_operand;
  logic       second_real;
  logic       second_gain;
  logic [7:0] second_magnitude;
  logic       second_negative;

  assign second_real = step == 4'd1 || step == 4'd2 || step == 4'd7 || step == 4'd8 || step == 4'd10;
  assign second_gain = step == 4'd14 || step == 4'd15 || step == 4'd0;
  assign second_magnitude = second_gain ? gain_operand : second_real ? axis_real : axis_imaginary;
  assign second_negative = second_gain ? gain_operand_negative
                           : second_real ? axis_real_negative
                                         : axis_imaginary_negative ^ (step == 4'd5 || step == 4'd6 || step == 4'd9);

  logic [15:0]        product_magnitude;
  logic signed [17:0] product;
  logic signed [17:0] partial_x;
  logic signed [17:0] partial_y;
  logic signed [17:0] projection;
  logic signed [17:0] projection_registered;

  assign product_magnitude = first_magnitude * second_magnitude;
  assign product = first_negative ^ second_negative ? -18'(product_magnitude) : 18'(product_magnitude);
  assign projection = (step == 4'd4 || step == 4'd8 ? partial_y : partial_x) + product;

  // X and Y take alternate steps, so that the accumulators rise by only one word between their products
  always_ff @(posedge clk) begin
    if (step == 4'd1 || step == 4'd5 || step == 4'd9) partial_x <= product;
    if (step == 4'd2 || step == 4'd6) partial_y <= product;
    projection_registered <= projection;
  end

  // the class: 1 takes X and Y with j n turned back, 0 with j n as it stands
  logic negative_class;

  // sums of the projections: X and Y's terms, and the vectors' projections onto the axis
  logic signed [18:0] term_x;
  logic signed [18:0] term_y;
  logic signed [18:0] common;
  logic signed [18:0] difference;
  logic signed [19:0] cross_sum;
  logic signed [18:0] turned_projection;

  assign turned_projection = negative_class ? -19'(projection_registered) : 19'(projection_registered);

  // each projection is registered before it enters the sums
  always_ff @(posedge clk) begin
    case (step)
      4'd4: begin
        term_x <= 19'(projection_registered);
        common <= 19'(projection_registered);
      end
      4'd5: begin
        term_y <= 19'(projection_registered);
        common <= common + 19'(projection_registered);
      end
      4'd8: begin
        term_x <= term_x + turned_projection;
        difference <= -19'(projection_registered);
        cross_sum <= -20'(projection_registered);
      end
      4'd9: begin
        term_y <= term_y + turned_projection;
        difference <= difference + 19'(projection_registered);
        cross_sum <= cross_sum - 20'(projection_registered);
      end
      4'd11: cross_sum <= cross_sum + 20'(projection_registered);
      default: ;
    endcase
  end

  // the next axis: four times the line of X + Y and j(X - Y) and once j(X + Y - S), each with
  // the sign of its projection in the frame before, read from the operands of steps 1 to 4, 9
  // and 10. The cross term of S carries the most data noise, and it leaves the line of X + Y
  // where X and Y carry the same data, so it takes a quarter weight
  logic [2:0]         alignment;
  logic signed [3:0]  sign_common;
  logic signed [3:0]  sign_difference;
  logic signed [3:0]  sign_cross;
  logic signed [3:0]  real_factor;
  logic signed [3:0]  imaginary_factor;
  logic signed [8:0]  first_value;
  logic signed [13:0] real_axis_sum;
  logic signed [13:0] imaginary_axis_sum;

  assign sign_common = alignment[0] ? -4'sd1 : 4'sd1;
  assign sign_difference = alignment[1] ? -4'sd1 : 4'sd1;
  assign sign_cross = alignment[2] ? -4'sd1 : 4'sd1;
  assign first_value = first_negative ? -9'(first_magnitude) : 9'(first_magnitude);

  always_comb begin
    case (step)
      4'd1: begin
        real_factor = 4'sd4 * sign_common;
        imaginary_factor = 4'sd4 * sign_difference + sign_cross;
      end
      4'd2: begin
        real_factor = 4'sd4 * sign_common;
        imaginary_factor = sign_cross - 4'sd4 * sign_difference;
      end
      4'd3: begin
        real_factor = -4'sd4 * sign_difference - sign_cross;
        imaginary_factor = 4'sd4 * sign_common;
      end
      4'd4: begin
        real_factor = 4'sd4 * sign_difference - sign_cross;
        imaginary_factor = 4'sd4 * sign_common;
      end
      4'd9: begin
        real_factor = 4'sd0;
        imaginary_factor = -sign_cross;
      end
      4'd10: begin
        real_factor = sign_cross;
        imaginary_factor = 4'sd0;
      end
      default: begin
        real_factor = 4'sd0;
        imaginary_factor = 4'sd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      real_axis_sum <= 14'(real_factor) * 14'(first_value);
      imaginary_axis_sum <= 14'(imaginary_factor) * 14'(first_value);
    end else begin
      real_axis_sum <= real_axis_sum + 14'(real_factor) * 14'(first_value);
      imaginary_axis_sum <= imaginary_axis_sum + 14'(imaginary_factor) * 14'(first_value);
    end
  end

  // one's complement magnitudes of the sums
  logic [17:0] term_x_magnitude;
  logic [17:0] term_y_magnitude;
  logic [17:0] common_magnitude;
  logic [17:0] difference_magnitude;
  logic [18:0] cross_magnitude;

  assign term_x_magnitude = term_x[18] ? ~term_x[17:0] : term_x[17:0];
  assign term_y_magnitude = term_y[18] ? ~term_y[17:0] : term_y[17:0];
  assign common_magnitude = common[18] ? ~common[17:0] : common[17:0];
  assign difference_magnitude = difference[18] ? ~difference[17:0] : difference[17:0];
  assign cross_magnitude = cross_sum[19] ? ~cross_sum[18:0] : cross_sum[18:0];

  // the class is wrong where the sign of cross_sum times common differs from it; the sum
  // detector takes no term there unless cross_sum is at least twice common, and otherwise the
  // part of cross_sum beyond half of difference
  logic        class_wrong;
  logic        cross_open;
  logic [19:0] cross_floor;
  logic [18:0] cross_excess;
  logic        cross_negative;

  assign class_wrong = (cross_sum[19] ^ common[18]) ^ negative_class;
  assign cross_open = !class_wrong || {1'b0, cross_magnitude} >= {1'b0, common_magnitude, 1'b0};
  assign cross_floor = {1'b0, cross_magnitude} - {2'b00, difference_magnitude[17:1]};
  assign cross_excess = cross_open && !cross_floor[19] ? cross_floor[18:0] : '0;
  assign cross_negative = cross_sum[19] ^ negative_class;

  // class 1 counts a frame towards a change where the class is wrong, 4 |cross_sum| > 3 |difference|,
  // 4 |common| > |difference| + |cross_sum| and 4 |cross_sum| > |common|; class 0 where the class is
  // wrong with the first two conditions, or 2 |cross_sum| < |difference|. The class changes after 256
  // such frames in a row
  logic [7:0]  class_count;
  logic        class_clear;
  logic        class_counts;
  logic        next_class;

  assign class_clear = class_wrong && {cross_magnitude, 2'b00} > 21'({difference_magnitude, 1'b0} + 21'(difference_magnitude))
                       && {common_magnitude, 2'b00} > 20'(difference_magnitude) + 20'(cross_magnitude);
  assign class_counts = negative_class ? class_clear && {cross_magnitude, 2'b00} > 21'(common_magnitude)
                                       : class_clear || {cross_magnitude, 1'b0} < 20'(difference_magnitude);
  assign next_class = negative_class ^ (class_counts && &class_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      negative_class <= 1'b1;
      class_count <= '0;
      alignment <= '0;
    end else if (step == 4'd12) begin
      negative_class <= next_class;
      class_count <= class_counts ? class_count + 8'd1 : 8'd0;
      alignment <= {cross_sum[19], difference[18], common[18]};
    end
  end

  logic signed [20:0] weighted_tone;

  // new axis, scaled so that its larger part takes 8 bits, and turned over where the weighted
  // tone is negative. The tone was formed with the terms of the frame whose projections gave
  // the signs of the axis sums, so both refer to the same axis
  logic [12:0] real_axis_magnitude;
  logic [12:0] imaginary_axis_magnitude;
  logic [12:0] axis_bits;
  logic [3:0]  axis_length;
  logic [20:0] real_scaled;
  logic [20:0] imaginary_scaled;
  logic        turn_over;

  assign real_axis_magnitude = real_axis_sum[13] ? ~real_axis_sum[12:0] : real_axis_sum[12:0];
  assign imaginary_axis_magnitude = imaginary_axis_sum[13] ? ~imaginary_axis_sum[12:0] : imaginary_axis_sum[12:0];
  assign axis_bits = real_axis_magnitude | imaginary_axis_magnitude;

  always_comb begin
    axis_length = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (axis_bits[i]) axis_length = 4'(i + 1);
    end
  end

  assign real_scaled = (21'(real_axis_magnitude) << 8) >> axis_length;
  assign imaginary_scaled = (21'(imaginary_axis_magnitude) << 8) >> axis_length;
  assign turn_over = weighted_tone[20];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axis_real <= 8'd128;
      axis_imaginary <= '0;
      axis_real_negative <= 1'b0;
      axis_imaginary_negative <= 1'b0;
    end else if (step == 4'd12 && |axis_bits) begin
      axis_real <= real_scaled[7:0];
      axis_imaginary <= imaginary_scaled[7:0];
      axis_real_negative <= real_axis_sum[13] ^ turn_over;
      axis_imaginary_negative <= imaginary_axis_sum[13] ^ turn_over;
    end
  end

  // t3 magnitudes of the terms above bit 4, scaled so that their total has its leading one in bit 15
  logic [13:0] magnitude_x;
  logic [13:0] magnitude_y;
  logic [14:0] magnitude_sum;
  logic [15:0] total;

  assign magnitude_x = term_x_magnitude[17:4];
  assign magnitude_y = term_y_magnitude[17:4];
  assign magnitude_sum = cross_excess[18:4];
  assign total = 16'(magnitude_x) + 16'(magnitude_y) + 16'(magnitude_sum);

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
  assign term_sum_scaled = 16'(magnitude_sum) << leading_zeros;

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
    end else if (step == 4'd12) begin
      negative_t3 <= {cross_negative && cross_open, term_y[18], term_x[18]};
      mantissa_t3 <= total_scaled[15:9];
      term_x_t3 <= term_x_scaled[15:7];
      term_y_t3 <= term_y_scaled[15:7];
      term_sum_t3 <= term_sum_scaled[15:7];
    end
  end

  // the weighted tone: sum(4 wX qX AX, 4 wY qY AY, wS qS AS) with the terms of T3 for q and the
  // detector weights of det_gain for w. Each term times the magnitude of its weight, above bit
  // 3, registers at steps 13 to 15 as the gain operand (at most 511 x 8 >> 4 = 255), and meets
  // its tone accumulator at the next step
  logic        [3:0]  gain_weight;
  logic        [3:0]  gain_weight_magnitude;
  logic        [8:0]  gain_term;
  logic               gain_term_negative;
  logic        [12:0] gain_product;

  always_comb begin
    case (step)
      4'd13: begin
        gain_weight = detector_gain[3:0];
        gain_term = term_x_t3;
        gain_term_negative = negative_t3[0];
      end
      4'd14: begin
        gain_weight = detector_gain[7:4];
        gain_term = term_y_t3;
        gain_term_negative = negative_t3[1];
      end
      default: begin
        gain_weight = detector_gain[11:8];
        gain_term = term_sum_t3;
        gain_term_negative = negative_t3[2];
      end
    endcase
  end

  assign gain_weight_magnitude = gain_weight[3] ? 4'(-gain_weight) : gain_weight;
  assign gain_product = 13'(gain_term) * 13'(gain_weight_magnitude);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_operand <= '0;
      gain_operand_negative <= 1'b0;
    end else if (step == 4'd13 || step == 4'd14 || step == 4'd15) begin
      gain_operand <= gain_product[11:4];
      gain_operand_negative <= gain_term_negative ^ gain_weight[3];
    end
  end

  // X and Y count four times, as in the weighted error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weighted_tone <= '0;
    end else if (step == 4'd14) begin
      weighted_tone <= 21'(product) <<< 2;
    end else if (step == 4'd15) begin
      weighted_tone <= weighted_tone + (21'(product) <<< 2);
    end else if (step == 4'd0) begin
      weighted_tone <= weighted_tone + 21'(product);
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
