module tracker_hub (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               apb_pclk,
    input  logic               apb_presetn,
    input  logic               apb_psel,
    input  logic               apb_penable,
    input  logic               apb_pwrite,
    input  logic [7:0]         apb_paddr,
    input  logic [31:0]        apb_pwdata,
    output logic [31:0]        apb_prdata,
    output logic               apb_pready,
    output logic               apb_pslverr,
    input  logic               scan_en,
    input  logic signed [21:0] word_error,
    input  logic               word_valid,
    output logic               core_reset_n,
    output logic               partition_reset_n,
    output logic [11:0]        det_gain,
    output logic [6:0]         offset,
    output logic [15:0]        loop_err,
    output logic               loop_err_valid
);

  // reset synchronizers
  logic apb_reset_n;

  synchronizer u_core_reset_sync (
      .clk     (clk),
      .async_in(rst_n),
      .sync_out(core_reset_n)
  );

  synchronizer u_apb_reset_sync (
      .clk     (apb_pclk),
      .async_in(apb_presetn),
      .sync_out(apb_reset_n)
  );

  always_ff @(posedge clk) begin
    partition_reset_n <= core_reset_n;
  end

  // apb slave and held set
  logic        set_request;
  logic        set_acknowledge;
  logic        set_wanted;
  logic        held_bypass;
  logic [5:0]  held_window;
  logic [19:0] held_gain;
  logic [11:0] held_det_gain;

  hub_apb u_apb (
      .apb_pclk          (apb_pclk),
      .apb_reset_n       (apb_reset_n),
      .scan_en           (scan_en),
      .apb_psel          (apb_psel),
      .apb_penable       (apb_penable),
      .apb_pwrite        (apb_pwrite),
      .apb_paddr         (apb_paddr),
      .apb_pwdata        (apb_pwdata),
      .apb_prdata        (apb_prdata),
      .apb_pready        (apb_pready),
      .apb_pslverr       (apb_pslverr),
      .set_acknowledge   (set_acknowledge),
      .set_wanted        (set_wanted),
      .set_request       (set_request),
      .held_bypass       (held_bypass),
      .held_window       (held_window),
      .held_gain         (held_gain),
      .held_det_gain     (held_det_gain)
  );

  // core set
  logic        core_bypass;
  logic [5:0]  core_window;
  logic [19:0] core_gain;
  logic [11:0] core_det_gain;
  logic [16:0] core_reciprocal;
  logic        window_clear;

  hub_core_set u_core_set (
      .clk               (clk),
      .core_reset_n      (core_reset_n),
      .set_request       (set_request),
      .held_bypass       (held_bypass),
      .held_window       (held_window),
      .held_gain         (held_gain),
      .held_det_gain     (held_det_gain),
      .set_acknowledge   (set_acknowledge),
      .set_wanted        (set_wanted),
      .core_bypass       (core_bypass),
      .core_window       (core_window),
      .core_gain         (core_gain),
      .core_det_gain     (core_det_gain),
      .core_reciprocal   (core_reciprocal),
      .window_clear      (window_clear)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      det_gain <= 12'h522;
    else
      det_gain <= core_det_gain;
  end

  // window
  logic signed [27:0] window_sum;
  logic [5:0]         valid_count;
  logic               fill_flag;

  hub_window u_window (
      .clk         (clk),
      .core_reset_n(core_reset_n),
      .scan_en     (scan_en),
      .window_clear(window_clear),
      .core_window (core_window),
      .word_error  (word_error),
      .word_valid  (word_valid),
      .window_sum  (window_sum),
      .valid_count (valid_count),
      .fill_flag   (fill_flag)
  );

  // estimate and loop error
  logic [6:0] estimate;

  hub_estimate u_estimate (
      .clk           (clk),
      .core_reset_n  (core_reset_n),
      .window_sum    (window_sum),
      .valid_count   (valid_count),
      .fill_flag     (fill_flag),
      .window_clear  (window_clear),
      .core_window   (core_window),
      .core_gain     (core_gain),
      .core_reciprocal(core_reciprocal),
      .estimate      (estimate),
      .loop_err      (loop_err),
      .loop_err_valid(loop_err_valid)
  );

  // offset delay line and broadcast
  hub_offset_line u_offset_line (
      .clk         (clk),
      .core_reset_n(core_reset_n),
      .scan_en     (scan_en),
      .estimate    (estimate),
      .core_bypass (core_bypass),
      .offset      (offset)
  );

endmodule
