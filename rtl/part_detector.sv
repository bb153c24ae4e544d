module part_detector (
    input  logic               clk,
    input  logic               reset_n,
    input  logic [23:0]        previous_lane,
    input  logic [23:0]        middle_lane,
    input  logic [23:0]        current_lane,
    input  logic               symbol_valid,
    output logic signed [12:0] error_x,
    output logic signed [12:0] error_y,
    output logic signed [14:0] error_sum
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

  // d2 errors, zero for a symbol without valid
  always_ff @(posedge clk) begin
    if (symbol_valid_d1) begin
      error_x <= 13'(signed'(product_x[0])) + 13'(signed'(product_x[1]));
      error_y <= 13'(signed'(product_y[0])) + 13'(signed'(product_y[1]));
      error_sum <= 15'(signed'(product_sum[0])) + 15'(signed'(product_sum[1]));
    end else begin
      error_x <= '0;
      error_y <= '0;
      error_sum <= '0;
    end
  end

endmodule
