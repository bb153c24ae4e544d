module part_detector (
    input  logic               clk,
    input  logic               reset_n,
    input  logic [23:0]        previous_lane,
    input  logic [23:0]        middle_lane,
    input  logic [23:0]        current_lane,
    input  logic               symbol_valid,
    input  logic [11:0]        detector_gain,
    input  logic signed [6:0]  weight_x,
    input  logic signed [6:0]  weight_y,
    input  logic signed [6:0]  weight_sum,
    output logic signed [25:0] weighted_error
);

  logic [1:0][11:0] product_x;
  logic [1:0][11:0] product_y;
  logic [1:0][13:0] product_sum;
  logic               symbol_valid_d1;

  // d1 products, one set for i and one for q
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [5:0] previous_x;
    logic signed [5:0] middle_x;
    logic signed [5:0] current_x;
    logic signed [5:0] previous_y;
    logic signed [5:0] middle_y;
    logic signed [5:0] current_y;
    logic signed [6:0] previous_sum;
    logic signed [6:0] middle_sum;
    logic signed [6:0] current_sum;
    logic signed [6:0] difference_x;
    logic signed [6:0] difference_y;
    logic signed [7:0] difference_sum;

    assign previous_x = previous_lane[6*c +: 6];
    assign middle_x = middle_lane[6*c +: 6];
    assign current_x = current_lane[6*c +: 6];
    assign previous_y = previous_lane[12+6*c +: 6];
    assign middle_y = middle_lane[12+6*c +: 6];
    assign current_y = current_lane[12+6*c +: 6];

    assign previous_sum = 7'(previous_x) + 7'(previous_y);
    assign middle_sum = 7'(middle_x) + 7'(middle_y);
    assign current_sum = 7'(current_x) + 7'(current_y);

    assign difference_x = 7'(previous_x) - 7'(current_x);
    assign difference_y = 7'(previous_y) - 7'(current_y);
    assign difference_sum = 8'(previous_sum) - 8'(current_sum);

    always_ff @(posedge clk) begin
      product_x[c] <= 12'(middle_x) * 12'(difference_x);
      product_y[c] <= 12'(middle_y) * 12'(difference_y);
      product_sum[c] <= 14'(middle_sum) * 14'(difference_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_valid_d1 <= 1'b0;
    end else begin
      symbol_valid_d1 <= symbol_valid;
    end
  end

  // d2 errors scaled by the steering weights
  logic signed [12:0] total_x;
  logic signed [12:0] total_y;
  logic signed [14:0] total_sum;
  logic signed [19:0] error_x;
  logic signed [19:0] error_y;
  logic signed [21:0] error_sum;
  logic               symbol_valid_d2;

  assign total_x = 13'(signed'(product_x[0])) + 13'(signed'(product_x[1]));
  assign total_y = 13'(signed'(product_y[0])) + 13'(signed'(product_y[1]));
  assign total_sum = 15'(signed'(product_sum[0])) + 15'(signed'(product_sum[1]));

  always_ff @(posedge clk) begin
    error_x <= 20'(total_x) * 20'(weight_x);
    error_y <= 20'(total_y) * 20'(weight_y);
    error_sum <= 22'(total_sum) * 22'(weight_sum);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_valid_d2 <= 1'b0;
    end else begin
      symbol_valid_d2 <= symbol_valid_d1;
    end
  end

  // d3 weighted error
  logic signed [3:0]  gain_x;
  logic signed [3:0]  gain_y;
  logic signed [3:0]  gain_sum;
  logic signed [23:0] scaled_x;
  logic signed [23:0] scaled_y;
  logic signed [25:0] scaled_sum;
  logic signed [25:0] weighted_total;

  assign gain_x = detector_gain[3:0];
  assign gain_y = detector_gain[7:4];
  assign gain_sum = detector_gain[11:8];

  assign scaled_x = 24'(gain_x) * 24'(error_x);
  assign scaled_y = 24'(gain_y) * 24'(error_y);
  assign scaled_sum = 26'(gain_sum) * 26'(error_sum);
  assign weighted_total = (26'(scaled_x) <<< 2) + (26'(scaled_y) <<< 2) + scaled_sum;

  always_ff @(posedge clk) begin
    if (symbol_valid_d2) begin
      weighted_error <= weighted_total;
    end else begin
      weighted_error <= '0;
    end
  end

endmodule
