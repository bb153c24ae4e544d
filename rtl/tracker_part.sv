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

  // detectors
  logic signed [19:0] weighted_error [DET_SYMBOLS];

  for (genvar s = 0; s < DET_SYMBOLS; s++) begin : g_symbol
    logic symbol_valid;

    if (s == 0) begin : g_left
      assign symbol_valid = stage_b_left_valid & stage_b_own_valid;
    end else begin : g_own
      assign symbol_valid = stage_b_own_valid;
    end

    part_detector u_detector (
        .clk           (clk),
        .reset_n       (reset_n),
        .previous_lane (stage_b_lanes[2*s]),
        .middle_lane   (stage_b_lanes[2*s+1]),
        .current_lane  (stage_b_lanes[2*s+2]),
        .symbol_valid  (symbol_valid),
        .detector_gain (detector_gain),
        .weighted_error(weighted_error[s])
    );
  end

  logic signed [21:0] partial_sum [DET_SYMBOLS+1];

  assign partial_sum[0] = '0;

  for (genvar s = 0; s < DET_SYMBOLS; s++) begin : g_sum
    assign partial_sum[s+1] = partial_sum[s] + 22'(weighted_error[s]);
  end

  always_ff @(posedge clk) begin
    det_err <= partial_sum[DET_SYMBOLS][21:3];
  end

  logic detector_valid_d1;
  logic detector_valid_d2;
  logic detector_valid_d3;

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
