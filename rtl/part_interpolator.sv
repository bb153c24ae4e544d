module part_interpolator (
    input  logic             clk,
    input  logic [4:0][23:0] window_lanes,
    input  logic [6:0]       offset,
    output logic [3:0][5:0]  lane_out
);

  logic       step_back;
  logic [5:0] stage1_mu;
  logic [5:0] stage2_mu;
  logic signed [6:0] stage1_mu_signed;
  logic signed [6:0] stage2_mu_signed;

  assign step_back = offset[6];

  // fraction pipeline
  always_ff @(posedge clk) begin
    stage1_mu <= offset[5:0];
    stage2_mu <= stage1_mu;
  end

  assign stage1_mu_signed = signed'({1'b0, stage1_mu});
  assign stage2_mu_signed = signed'({1'b0, stage2_mu});

  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [5:0] sample [5];
    logic signed [5:0] tap_before;
    logic signed [5:0] tap_center;
    logic signed [5:0] tap_after;
    logic signed [5:0] tap_far;
    logic signed [8:0] c1;
    logic signed [7:0] c2;

    for (genvar k = 0; k < 5; k++) begin : g_sample
      assign sample[k] = window_lanes[k][6*c +: 6];
    end

    // i1 taps and coefficients
    assign tap_before = step_back ? sample[0] : sample[1];
    assign tap_center = step_back ? sample[1] : sample[2];
    assign tap_after = step_back ? sample[2] : sample[3];
    assign tap_far = step_back ? sample[3] : sample[4];

    assign c1 = (9'(tap_after) <<< 1) + 9'(tap_after) - 9'(tap_far) - 9'(tap_center) - 9'(tap_before);
    assign c2 = 8'(tap_far) - 8'(tap_after) - 8'(tap_center) + 8'(tap_before);

    logic signed [8:0] stage1_c1;
    logic signed [7:0] stage1_c2;
    logic signed [5:0] stage1_center;

    always_ff @(posedge clk) begin
      stage1_c1 <= c1;
      stage1_c2 <= c2;
      stage1_center <= tap_center;
    end

    // i2 inner sum
    logic signed [13:0] mu_c2;
    logic signed [15:0] inner;
    logic signed [15:0] stage2_inner;
    logic signed [5:0]  stage2_center;

    assign mu_c2 = 14'(stage1_mu_signed) * 14'(stage1_c2);
    assign inner = (16'(stage1_c1) <<< 6) + 16'(mu_c2);

    always_ff @(posedge clk) begin
      stage2_inner <= inner;
      stage2_center <= stage1_center;
    end

    // i3 outer product and rounding
    logic signed [8:0]  correction;
    logic signed [8:0]  stage3_correction;
    logic signed [5:0]  stage3_center;

    assign correction = 9'((22'(stage2_mu_signed) * 22'(stage2_inner) + 22'sd4096) >>> 13);

    always_ff @(posedge clk) begin
      stage3_correction <= correction;
      stage3_center <= stage2_center;
    end

    // output with saturation
    logic signed [8:0] total;
    logic signed [5:0] saturated;

    assign total = 9'(stage3_center) + stage3_correction;

    always_comb begin
      if (total > 9'sd31) begin
        saturated = 6'sd31;
      end else if (total < -9'sd32) begin
        saturated = -6'sd32;
      end else begin
        saturated = total[5:0];
      end
    end

    always_ff @(posedge clk) begin
      lane_out[c] <= saturated;
    end
  end

endmodule
