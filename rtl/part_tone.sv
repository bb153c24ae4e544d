module part_tone (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [23:0] on_time_lane,
    input  logic [23:0] middle_lane,
    input  logic        lane_valid,
    output logic        negate_x,
    output logic        negate_y,
    output logic        negate_sum,
    output logic        sum_selected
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

  assign negate_x = accumulator_x[22];
  assign negate_y = accumulator_y[22];
  assign negate_sum = accumulator_sum[24];

  // t3 sum selection, one's complement magnitudes
  logic [21:0] magnitude_x;
  logic [21:0] magnitude_y;
  logic [23:0] magnitude_sum;
  logic [22:0] magnitude_x_and_y;
  logic [23:0] sum_threshold;

  assign magnitude_x = accumulator_x[22] ? ~accumulator_x[21:0] : accumulator_x[21:0];
  assign magnitude_y = accumulator_y[22] ? ~accumulator_y[21:0] : accumulator_y[21:0];
  assign magnitude_sum = accumulator_sum[24] ? ~accumulator_sum[23:0] : accumulator_sum[23:0];
  assign magnitude_x_and_y = 23'(magnitude_x) + 23'(magnitude_y);
  assign sum_threshold = 24'(magnitude_x_and_y) + 24'(magnitude_x_and_y >> 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_selected <= 1'b0;
    end else begin
      sum_selected <= magnitude_sum > sum_threshold;
    end
  end

endmodule
