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
    input  logic        set_acknowledge,
    input  logic        set_wanted,
    output logic        set_request,
    output logic        held_bypass,
    output logic [5:0]  held_window,
    output logic [19:0] held_gain,
    output logic [11:0] held_det_gain
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_GAIN = 8'h08;
  localparam logic [7:0] ADDR_DET_GAIN = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;

  // levels from the core
  logic acknowledge_sync;
  logic wanted_sync;

  synchronizer u_acknowledge_sync (
      .clk     (apb_pclk),
      .async_in(set_acknowledge),
      .sync_out(acknowledge_sync)
  );

  synchronizer u_wanted_sync (
      .clk     (apb_pclk),
      .async_in(set_wanted),
      .sync_out(wanted_sync)
  );

  // address decode
  logic select_ctrl;
  logic select_window;
  logic select_gain;
  logic select_det_gain;
  logic select_status;
  logic address_error;
  logic window_data_error;
  logic access_error;

  assign select_ctrl = apb_paddr == ADDR_CTRL;
  assign select_window = apb_paddr == ADDR_WINDOW;
  assign select_gain = apb_paddr == ADDR_GAIN;
  assign select_det_gain = apb_paddr == ADDR_DET_GAIN;
  assign select_status = apb_paddr == ADDR_STATUS;
  assign address_error = !(select_ctrl || select_window || select_gain || select_det_gain || select_status);
  assign window_data_error = apb_pwdata == 32'd0 || apb_pwdata > 32'd48;
  assign access_error = address_error || (apb_pwrite && select_window && window_data_error) || (apb_pwrite && select_status);

  // transfer phases
  logic transfer_done;
  logic transfer_answer;
  logic write_done;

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
  logic        set_busy;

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
    if (select_status)
      read_data[0] = set_busy;
  end

  // response registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (transfer_done) begin
      apb_pready <= 1'b0;
    end else if (transfer_answer) begin
      apb_pready <= 1'b1;
      apb_pslverr <= access_error;
      apb_prdata <= (apb_pwrite || access_error) ? '0 : read_data;
    end
  end

  // committed set, whose bypass is the apb copy itself
  logic [5:0]  committed_window;
  logic [19:0] committed_gain;
  logic [11:0] committed_det_gain;
  logic        committed_clk;

  clock_gate u_committed_gate (
      .clk      (apb_pclk),
      .enable   (ctrl_write || !apb_reset_n),
      .scan_en  (scan_en),
      .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!apb_reset_n) begin
      committed_window <= 6'd48;
      committed_gain <= 20'h00959;
      committed_det_gain <= 12'h522;
    end else begin
      committed_window <= window_length;
      committed_gain <= gain;
      committed_det_gain <= det_gain;
    end
  end

  // four-phase request
  // a new request waits for the acknowledge of the last one to fall, even
  // after an apb reset, so the core sees every request as a rise
  logic send_pending;
  logic send_now;

  assign send_now = apb_reset_n && !set_request && !acknowledge_sync && (send_pending || wanted_sync);

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      set_request <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      if (send_now)
        set_request <= 1'b1;
      else if (acknowledge_sync)
        set_request <= 1'b0;
      send_pending <= ctrl_write || (send_pending && !send_now);
    end
  end

  // status
  // a send is due, the request is high or the acknowledge is still high
  assign set_busy = send_pending || wanted_sync || set_request || acknowledge_sync;

  // held set, stable while the request is high
  logic held_clk;

  clock_gate u_held_gate (
      .clk      (apb_pclk),
      .enable   (send_now),
      .scan_en  (scan_en),
      .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bypass <= ctrl_bypass;
    held_window <= committed_window;
    held_gain <= committed_gain;
    held_det_gain <= committed_det_gain;
  end

endmodule
