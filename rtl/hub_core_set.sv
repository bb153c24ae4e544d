module hub_core_set (
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        set_send_toggle,
    input  logic        held_bypass,
    input  logic [5:0]  held_window,
    input  logic [19:0] held_gain,
    input  logic [11:0] held_det_gain,
    output logic        set_ack_toggle,
    output logic        set_request_toggle,
    output logic        core_bypass,
    output logic [5:0]  core_window,
    output logic [19:0] core_gain,
    output logic [11:0] core_det_gain,
    output logic [16:0] core_reciprocal,
    output logic        window_clear
);

  // send toggle
  logic send_sync;

  synchronizer u_send_sync (
      .clk     (clk),
      .async_in(set_send_toggle),
      .sync_out(send_sync)
  );

  // set request
  // the request toggle is low in reset and rises at the first edge after it,
  // so a reset must last long enough for the apb side to sample it low
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      set_request_toggle <= 1'b0;
    else
      set_request_toggle <= 1'b1;
  end

  // qualified capture
  logic set_arrived;
  logic window_change;

  assign set_arrived = send_sync != set_ack_toggle;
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
      set_ack_toggle <= 1'b0;
      core_bypass <= 1'b0;
      core_window <= 6'd48;
      core_gain <= 20'h00959;
      core_det_gain <= 12'h522;
      core_reciprocal <= 17'd1365;
    end else if (set_arrived) begin
      set_ack_toggle <= send_sync;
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
    end else if (set_arrived && window_change) begin
      window_clear <= 1'b1;
      clear_remaining <= 4'd15;
    end else if (clear_remaining != 4'd0) begin
      clear_remaining <= clear_remaining - 4'd1;
    end else begin
      window_clear <= 1'b0;
    end
  end

endmodule
