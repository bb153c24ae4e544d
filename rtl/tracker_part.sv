module tracker_part #(
    parameter int DET_SYMBOLS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         smp_in_valid,
    input  logic [191:0] smp_in_data,
    output logic         smp_out_valid,
    output logic [191:0] smp_out_data,
    output logic         ovl_out_valid,
    output logic [47:0]  ovl_out_data,
    input  logic         ovl_in_valid,
    input  logic [47:0]  ovl_in_data,
    output logic [47:0]  rdx_out_data,
    input  logic [47:0]  rdx_in_data,
    input  logic [11:0]  det_gain,
    output logic [18:0]  det_err,
    output logic         det_valid,
    input  logic [6:0]   offset,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // pin registers
  logic        reset_n;
  logic [11:0] detector_gain;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    detector_gain <= det_gain;
  end

  // stages a and b
  logic [9:0][23:0] stage_b_lanes;
  logic             stage_b_left_valid;
  logic             stage_b_own_valid;

  part_input u_input (
      .clk               (clk),
      .reset_n           (reset_n),
      .smp_in_valid      (smp_in_valid),
      .smp_in_data       (smp_in_data),
      .ovl_in_valid      (ovl_in_valid),
      .ovl_in_data       (ovl_in_data),
      .ovl_out_valid     (ovl_out_valid),
      .ovl_out_data      (ovl_out_data),
      .stage_b_lanes     (stage_b_lanes),
      .stage_b_left_valid(stage_b_left_valid),
      .stage_b_own_valid (stage_b_own_valid)
  );

  // detector steering from the timing tone and the error of symbol 1
  logic signed [12:0] error_x [DET_SYMBOLS];
  logic signed [12:0] error_y [DET_SYMBOLS];
  logic signed [14:0] error_sum [DET_SYMBOLS];
  logic               detector_valid_d1;
  logic               detector_valid_d2;
  logic               detector_valid_d3;
  logic signed [6:0] weight_x;
  logic signed [6:0] weight_y;
  logic signed [6:0] weight_sum;

  part_tone u_tone (
      .clk          (clk),
      .reset_n      (reset_n),
      .on_time_lane (stage_b_lanes[2]),
      .middle_lane  (stage_b_lanes[3]),
      .lane_valid   (stage_b_own_valid),
      .error_x      (error_x[1]),
      .error_y      (error_y[1]),
      .error_sum    (error_sum[1]),
      .error_valid  (detector_valid_d2),
      .detector_gain(detector_gain),
      .weight_x     (weight_x),
      .weight_y     (weight_y),
      .weight_sum   (weight_sum)
  );

  // detectors

  for (genvar s = 0; s < DET_SYMBOLS; s++) begin : g_symbol
    logic symbol_valid;

    if (s == 0) begin : g_left
      assign symbol_valid = stage_b_left_valid & stage_b_own_valid;
    end else begin : g_own
      assign symbol_valid = stage_b_own_valid;
    end

    part_detector u_detector (
        .clk          (clk),
        .reset_n      (reset_n),
        .previous_lane(stage_b_lanes[2*s]),
        .middle_lane  (stage_b_lanes[2*s+1]),
        .current_lane (stage_b_lanes[2*s+2]),
        .symbol_valid (symbol_valid),
        .error_x      (error_x[s]),
        .error_y      (error_y[s]),
        .error_sum    (error_sum[s])
    );
  end

  // d3 errors summed over the symbols, and the weights of each detector
  logic signed [14:0] partial_x [DET_SYMBOLS+1];
  logic signed [14:0] partial_y [DET_SYMBOLS+1];
  logic signed [16:0] partial_sum [DET_SYMBOLS+1];

  assign partial_x[0] = '0;
  assign partial_y[0] = '0;
  assign partial_sum[0] = '0;

  for (genvar s = 0; s < DET_SYMBOLS; s++) begin : g_sum
    assign partial_x[s+1] = partial_x[s] + 15'(error_x[s]);
    assign partial_y[s+1] = partial_y[s] + 15'(error_y[s]);
    assign partial_sum[s+1] = partial_sum[s] + 17'(error_sum[s]);
  end

  logic signed [14:0] total_x;
  logic signed [14:0] total_y;
  logic signed [16:0] total_sum;
  logic signed [9:0]  coefficient_x;
  logic signed [9:0]  coefficient_y;
  logic signed [9:0]  coefficient_sum;

  always_ff @(posedge clk) begin
    total_x <= partial_x[DET_SYMBOLS];
    total_y <= partial_y[DET_SYMBOLS];
    total_sum <= partial_sum[DET_SYMBOLS];
    coefficient_x <= 10'(signed'(detector_gain[3:0])) * 10'(weight_x);
    coefficient_y <= 10'(signed'(detector_gain[7:4])) * 10'(weight_y);
    coefficient_sum <= 10'(signed'(detector_gain[11:8])) * 10'(weight_sum);
  end

  // weighted error, 16 times that of the plain weights at nominal steering
  logic signed [27:0] weighted_total;

  assign weighted_total = (28'(coefficient_x) * 28'(total_x) <<< 2) + (28'(coefficient_y) * 28'(total_y) <<< 2)
      + 28'(coefficient_sum) * 28'(total_sum);

  always_ff @(posedge clk) begin
    det_err <= weighted_total[25:7];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      detector_valid_d1 <= 1'b0;
      detector_valid_d2 <= 1'b0;
      detector_valid_d3 <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      detector_valid_d1 <= stage_b_own_valid;
      detector_valid_d2 <= detector_valid_d1;
      detector_valid_d3 <= detector_valid_d2;
      det_valid <= detector_valid_d3;
    end
  end

  // sram delay line and stage r
  logic [9:0][23:0] stage_r_lanes;
  logic             stage_r_stored_valid;
  logic             stage_r_filled;

  part_delay_line u_delay_line (
      .clk                 (clk),
      .reset_n             (reset_n),
      .stage_b_lanes       (stage_b_lanes),
      .stage_b_own_valid   (stage_b_own_valid),
      .stage_r_lanes       (stage_r_lanes),
      .stage_r_stored_valid(stage_r_stored_valid),
      .stage_r_filled      (stage_r_filled)
  );

  assign rdx_out_data = stage_r_lanes[3:2];

  // stages r2 and r3
  logic [9:0][23:0]  stage_r2_lanes;
  logic [11:0][23:0] stage_r3_lanes;
  logic [6:0]        stage_r3_offset;

  always_ff @(posedge clk) begin
    stage_r2_lanes <= stage_r_lanes;
    stage_r3_lanes <= {rdx_in_data, stage_r2_lanes};
    stage_r3_offset <= offset;
  end

  logic stage_r2_valid;
  logic stage_r3_valid;
  logic stage_i1_valid;
  logic stage_i2_valid;
  logic stage_i3_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_r2_valid <= 1'b0;
      stage_r3_valid <= 1'b0;
      stage_i1_valid <= 1'b0;
      stage_i2_valid <= 1'b0;
      stage_i3_valid <= 1'b0;
      smp_out_valid <= 1'b0;
    end else begin
      stage_r2_valid <= stage_r_stored_valid & stage_r_filled;
      stage_r3_valid <= stage_r2_valid;
      stage_i1_valid <= stage_r3_valid;
      stage_i2_valid <= stage_i1_valid;
      stage_i3_valid <= stage_i2_valid;
      smp_out_valid <= stage_i3_valid;
    end
  end

  // interpolators, lane n takes stage r3 lanes n to n+4
  for (genvar n = 0; n < 8; n++) begin : g_lane
    part_interpolator u_interpolator (
        .clk         (clk),
        .window_lanes(stage_r3_lanes[n+4:n]),
        .offset      (stage_r3_offset),
        .lane_out    (smp_out_data[24*n +: 24])
    );
  end

endmodule
