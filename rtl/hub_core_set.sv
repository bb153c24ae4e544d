module hub_core_set (
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        set_request,
    input  logic        held_bypass,
    input  logic [5:0]  held_window,
    input  logic [19:0] held_gain,
    input  logic [11:0] held_det_gain,
    output logic        set_acknowledge,
    output logic        set_wanted,
    output logic        core_bypass,
    output logic [5:0]  core_window,
    output logic [19:0] core_gain,
    output logic [11:0] core_det_gain,
    output logic [16:0] core_reciprocal,
    output logic        window_clear
);

  // set request
  logic request_sync;
  logic capture;

  synchronizer u_request_sync (
      .clk     (clk),
      .async_in(set_request),
      .sync_out(request_sync)
  );

  assign capture = request_sync && !set_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      set_acknowledge <= 1'b0;
    else
      set_acknowledge <= request_sync;
  end

  // set wanted from the core reset until a set is taken, so that a reset of
  // any length is seen by the apb side
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      set_wanted <= 1'b1;
    else if (capture)
      set_wanted <= 1'b0;
  end

  // capture
  logic window_change;

  assign window_change = held_window != core_window || held_det_gain != core_det_gain;

  // RECIP(L) is looked up from the held set and captured with it, which keeps
  // the table out of the mean product; the held set is stable at capture
  logic [16:0] held_reciprocal;

  always_comb begin
    held_reciprocal = '0;
    for (int length = 1; length <= 48; length++)
      if (held_window == 6'(length))
        held_reciprocal = 17'((65536 + length / 2) / length);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_bypass <= 1'b0;
      core_window <= 6'd48;
      core_gain <= 20'h00959;
      core_det_gain <= 12'h522;
      core_reciprocal <= 17'd1365;
    end else if (capture) begin
      core_bypass <= held_bypass;
      core_window <= held_window;
      core_gain <= held_gain;
      core_det_gain <= held_det_gain;
      core_reciprocal <= held_reciprocal;
    end
  end

  // window clear over 16 edges
  logic [3:0] clear_remaining;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      window_clear <= 1'b0;
      clear_remaining <= '0;
    end else if (capture && window_change) begin
      window_clear <= 1'b1;
      clear_remaining <= 4'd15;
    end else if (clear_remaining != 4'd0) begin
      clear_remaining <= clear_remaining - 4'd1;
    end else begin
      window_clear <= 1'b0;
    end
  end

endmodule
