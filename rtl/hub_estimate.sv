module hub_estimate (
    input  logic               clk,
    input  logic               core_reset_n,
    input  logic signed [27:0] window_sum,
    input  logic [5:0]         valid_count,
    input  logic               fill_flag,
    input  logic               window_clear,
    input  logic [5:0]         core_window,
    input  logic signed [19:0] core_gain,
    input  logic [16:0]        core_reciprocal,
    output logic signed [6:0]  estimate,
    output logic signed [15:0] loop_err,
    output logic               loop_err_valid
);

  // partial products
  logic signed [37:0] gain_upper_product;
  logic signed [38:0] gain_lower_product;
  logic signed [36:0] mean_upper_product;
  logic signed [37:0] mean_lower_product;

  always_ff @(posedge clk) begin
    gain_upper_product <= 38'(window_sum) * 38'(signed'(core_gain[19:10]));
    gain_lower_product <= 39'(window_sum) * 39'(signed'({1'b0, core_gain[9:0]}));
    mean_upper_product <= 37'(window_sum) * 37'(signed'({1'b0, core_reciprocal[16:9]}));
    mean_lower_product <= 38'(window_sum) * 38'(signed'({1'b0, core_reciprocal[8:0]}));
  end

  // full products
  logic signed [47:0] gain_product;
  logic signed [44:0] mean_product;

  always_ff @(posedge clk) begin
    gain_product <= (48'(gain_upper_product) <<< 10) + 48'(gain_lower_product);
    mean_product <= (45'(mean_upper_product) <<< 9) + 45'(mean_lower_product);
  end

  // window state beside the products
  // a clear drops the fill flags here too, so that a sum of the old window
  // never meets the new GAIN in the estimate
  logic       fill_product;
  logic       fill_final;
  logic [5:0] count_product;
  logic [5:0] count_final;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_product <= 1'b0;
      fill_final <= 1'b0;
      count_product <= '0;
      count_final <= '0;
    end else begin
      fill_product <= fill_flag && !window_clear;
      fill_final <= fill_product && !window_clear;
      count_product <= valid_count;
      count_final <= count_product;
    end
  end

  // rounding and saturation
  logic signed [24:0] gain_half;
  logic signed [23:0] gain_rounded;
  logic signed [6:0]  gain_saturated;
  logic signed [29:0] mean_half;
  logic signed [28:0] mean_rounded;
  logic signed [15:0] mean_saturated;

  assign gain_half = 25'(gain_product >>> 23) + 25'sd1;
  assign gain_rounded = 24'(gain_half >>> 1);
  assign mean_half = 30'(mean_product >>> 15) + 30'sd1;
  assign mean_rounded = 29'(mean_half >>> 1);

  always_comb begin
    if (gain_rounded > 24'sd63)
      gain_saturated = 7'sd63;
    else if (gain_rounded < -24'sd64)
      gain_saturated = -7'sd64;
    else
      gain_saturated = 7'(gain_rounded);
  end

  always_comb begin
    if (mean_rounded > 29'sd32767)
      mean_saturated = 16'sd32767;
    else if (mean_rounded < -29'sd32768)
      mean_saturated = -16'sd32768;
    else
      mean_saturated = 16'(mean_rounded);
  end

  // estimate holds until the window is filled
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      estimate <= '0;
    else if (fill_final)
      estimate <= gain_saturated;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      loop_err <= '0;
      loop_err_valid <= 1'b0;
    end else begin
      loop_err <= mean_saturated;
      loop_err_valid <= fill_final && count_final == core_window;
    end
  end

endmodule
