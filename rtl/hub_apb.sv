module hub_apb (
    input  logic        apb_pclk,
    input  logic        apb_reset_n,
    input  logic        scan_en,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [7:0]  apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        set_ack_toggle,
    input  logic        set_request_toggle,
    output logic        set_send_toggle,
    output logic        held_bypass,
    output logic [5:0]  held_window,
    output logic [19:0] held_gain,
    output logic [11:0] held_det_gain
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_GAIN = 8'h08;
  localparam logic [7:0] ADDR_DET_GAIN = 8'h0C;

  // toggles from the core
  logic ack_sync;
  logic request_sync;

  synchronizer u_ack_sync (
      .clk     (apb_pclk),
      .async_in(set_ack_toggle),
      .sync_out(ack_sync)
  );

  synchronizer u_request_sync (
      .clk     (apb_pclk),
      .async_in(set_request_toggle),
      .sync_out(request_sync)
  );

  // address decode
  logic select_ctrl;
  logic select_window;
  logic select_gain;
  logic select_det_gain;
  logic address_error;
  logic window_data_error;
  logic access_error;

  assign select_ctrl = apb_paddr == ADDR_CTRL;
  assign select_window = apb_paddr == ADDR_WINDOW;
  assign select_gain = apb_paddr == ADDR_GAIN;
  assign select_det_gain = apb_paddr == ADDR_DET_GAIN;
  assign address_error = !(select_ctrl || select_window || select_gain || select_det_gain);
  assign window_data_error = apb_pwdata == 32'd0 || apb_pwdata > 32'd48;
  assign access_error = address_error || (apb_pwrite && select_window && window_data_error);

  // transfer phases
  logic set_in_flight;
  logic transfer_done;
  logic transfer_answer;
  logic write_done;

  assign set_in_flight = set_send_toggle != ack_sync;
  assign transfer_done = apb_psel && apb_penable && apb_pready;
  assign transfer_answer = apb_psel && !apb_pready;
  assign write_done = transfer_done && apb_pwrite && !apb_pslverr;

  // apb copies
  logic        ctrl_bypass;
  logic [5:0]  window_length;
  logic [19:0] gain;
  logic [11:0] det_gain;
  logic        ctrl_write;
  logic        window_write;
  logic        gain_write;
  logic        det_gain_write;

  assign ctrl_write = write_done && select_ctrl;
  assign window_write = write_done && select_window;
  assign gain_write = write_done && select_gain;
  assign det_gain_write = write_done && select_det_gain;

  logic ctrl_clk;
  logic window_clk;
  logic gain_clk;
  logic det_gain_clk;

  clock_gate u_ctrl_gate (
      .clk      (apb_pclk),
      .enable   (ctrl_write || !apb_reset_n),
      .scan_en  (scan_en),
      .gated_clk(ctrl_clk)
  );

  clock_gate u_window_gate (
      .clk      (apb_pclk),
      .enable   (window_write || !apb_reset_n),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
  );

  clock_gate u_gain_gate (
      .clk      (apb_pclk),
      .enable   (gain_write || !apb_reset_n),
      .scan_en  (scan_en),
      .gated_clk(gain_clk)
  );

  clock_gate u_det_gain_gate (
      .clk      (apb_pclk),
      .enable   (det_gain_write || !apb_reset_n),
      .scan_en  (scan_en),
      .gated_clk(det_gain_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!apb_reset_n)
      ctrl_bypass <= 1'b0;
    else
      ctrl_bypass <= apb_pwdata[0];
  end

  always_ff @(posedge window_clk) begin
    if (!apb_reset_n)
      window_length <= 6'd48;
    else
      window_length <= apb_pwdata[5:0];
  end

  always_ff @(posedge gain_clk) begin
    if (!apb_reset_n)
      gain <= 20'h00959;
    else
      gain <= apb_pwdata[19:0];
  end

  always_ff @(posedge det_gain_clk) begin
    if (!apb_reset_n)
      det_gain <= 12'h522;
    else
      det_gain <= apb_pwdata[11:0];
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (select_ctrl)
      read_data[0] = ctrl_bypass;
    if (select_window)
      read_data[5:0] = window_length;
    if (select_gain)
      read_data[19:0] = gain;
    if (select_det_gain)
      read_data[11:0] = det_gain;
  end

  // send conditions
  logic request_served;
  logic request_pending;
  logic send_pending;
  logic send_now;
  logic ctrl_write_waits;

  assign request_pending = request_sync != request_served;
  assign send_now = !set_in_flight && (ctrl_write || send_pending || request_pending);

  // a CTRL write is also held while a send is due, because that send leaves
  // at this edge and the write would complete behind a set in flight
  assign ctrl_write_waits = apb_pwrite && select_ctrl && (set_in_flight || request_pending || send_pending);

  // response registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (transfer_done) begin
      apb_pready <= 1'b0;
    end else if (transfer_answer) begin
      apb_pready <= !ctrl_write_waits;
      apb_pslverr <= access_error;
      apb_prdata <= (apb_pwrite || access_error) ? '0 : read_data;
    end
  end

  // send toggle
  // in reset the send toggle follows the acknowledge, so no set is in flight
  // when the reset ends
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      set_send_toggle <= ack_sync;
      request_served <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      if (send_now) begin
        set_send_toggle <= !set_send_toggle;
        request_served <= request_sync;
      end
      send_pending <= (send_pending || ctrl_write) && !send_now;
    end
  end

  // held set
  logic held_clk;

  clock_gate u_held_gate (
      .clk      (apb_pclk),
      .enable   (send_now || !apb_reset_n),
      .scan_en  (scan_en),
      .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!apb_reset_n) begin
      held_bypass <= 1'b0;
      held_window <= 6'd48;
      held_gain <= 20'h00959;
      held_det_gain <= 12'h522;
    end else begin
      held_bypass <= ctrl_write ? apb_pwdata[0] : ctrl_bypass;
      held_window <= window_write ? apb_pwdata[5:0] : window_length;
      held_gain <= gain_write ? apb_pwdata[19:0] : gain;
      held_det_gain <= det_gain_write ? apb_pwdata[11:0] : det_gain;
    end
  end

endmodule
