module part_tone (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [23:0] on_time_lane,
    input  logic [23:0] middle_lane,
    input  logic        lane_valid,
    output logic signed [6:0] weight_x,
    output logic signed [6:0] weight_y,
    output logic signed [6:0] weight_sum
);

  localparam int LEAK_SHIFT = 10;

  // t1 powers of the on-time and mid samples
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

  logic signed [12:0] on_power_x_t1;
  logic signed [12:0] on_power_y_t1;
  logic signed [14:0] on_power_sum_t1;
  logic signed [12:0] middle_power_x_t1;
  logic signed [12:0] middle_power_y_t1;
  logic signed [14:0] middle_power_sum_t1;
  logic               tone_valid;

  always_ff @(posedge clk) begin
    on_power_x_t1 <= on_power_x;
    on_power_y_t1 <= on_power_y;
    on_power_sum_t1 <= on_power_sum;
    middle_power_x_t1 <= middle_power_x;
    middle_power_y_t1 <= middle_power_y;
    middle_power_sum_t1 <= middle_power_sum;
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
      accumulator_x <= accumulator_x + 23'(on_power_x_t1) - 23'(middle_power_x_t1) - (accumulator_x >>> LEAK_SHIFT);
      accumulator_y <= accumulator_y + 23'(on_power_y_t1) - 23'(middle_power_y_t1) - (accumulator_y >>> LEAK_SHIFT);
      accumulator_sum <= accumulator_sum + 25'(on_power_sum_t1) - 25'(middle_power_sum_t1)
          - (accumulator_sum >>> LEAK_SHIFT);
    end
  end

  // t3 magnitudes of the accumulators above bit 8, scaled so that their total has its leading one in bit 15
  logic [13:0] magnitude_x;
  logic [13:0] magnitude_y;
  logic [15:0] magnitude_sum;
  logic [14:0] magnitude_x_and_y;
  logic [15:0] sum_excess;
  logic [15:0] total;

  assign magnitude_x = accumulator_x[22] ? ~accumulator_x[21:8] : accumulator_x[21:8];
  assign magnitude_y = accumulator_y[22] ? ~accumulator_y[21:8] : accumulator_y[21:8];
  assign magnitude_sum = accumulator_sum[24] ? ~accumulator_sum[23:8] : accumulator_sum[23:8];
  assign magnitude_x_and_y = 15'(magnitude_x) + 15'(magnitude_y);
  assign sum_excess = 16'(magnitude_sum) > 16'(magnitude_x_and_y) ? 16'(magnitude_sum) - 16'(magnitude_x_and_y) : '0;
  assign total = 16'(magnitude_x_and_y) + sum_excess;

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
    end else begin
      negative_t3 <= {accumulator_sum[24], accumulator_y[22], accumulator_x[22]};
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
