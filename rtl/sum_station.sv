module sum_station #(
    parameter int DELAY = 0
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic signed [18:0] det_err,
    input  logic signed [21:0] sum_in,
    input  logic               valid_in,
    output logic signed [21:0] sum_out,
    output logic               valid_out
);

  logic signed [18:0] aligned_error;

  // align with the word in the chain
  if (DELAY == 0) begin : g_direct
    assign aligned_error = det_err;
  end else begin : g_delay
    logic signed [18:0] error_stage [DELAY];

    always_ff @(posedge clk) begin
      error_stage[0] <= det_err;
      for (int i = 1; i < DELAY; i++)
        error_stage[i] <= error_stage[i-1];
    end

    assign aligned_error = error_stage[DELAY-1];
  end

  always_ff @(posedge clk) begin
    sum_out <= sum_in + 22'(aligned_error);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_out <= 1'b0;
    else
      valid_out <= valid_in;
  end

endmodule
