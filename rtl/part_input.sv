module part_input (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             smp_in_valid,
    input  logic [191:0]     smp_in_data,
    input  logic             ovl_in_valid,
    input  logic [47:0]      ovl_in_data,
    output logic             ovl_out_valid,
    output logic [47:0]      ovl_out_data,
    output logic [9:0][23:0] stage_b_lanes,
    output logic             stage_b_left_valid,
    output logic             stage_b_own_valid
);

  logic [7:0][23:0] stage_a_lanes;
  logic             stage_a_valid;

  // stage a
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_a_lanes <= '0;
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_lanes <= smp_in_data;
      stage_a_valid <= smp_in_valid;
    end
  end

  assign ovl_out_data = stage_a_lanes[7:6];
  assign ovl_out_valid = stage_a_valid;

  // stage b, left neighbour lanes first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_b_lanes <= '0;
      stage_b_left_valid <= 1'b0;
      stage_b_own_valid <= 1'b0;
    end else begin
      stage_b_lanes <= {stage_a_lanes, ovl_in_data};
      stage_b_left_valid <= ovl_in_valid;
      stage_b_own_valid <= stage_a_valid;
    end
  end

endmodule
