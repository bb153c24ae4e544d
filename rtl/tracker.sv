module tracker (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          smp_in_valid,
    input  logic [1535:0] smp_in_data,
    output logic          smp_out_valid,
    output logic [1535:0] smp_out_data,
    output logic [15:0]   loop_err,
    output logic          loop_err_valid,
    input  logic          apb_pclk,
    input  logic          apb_presetn,
    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [7:0]    apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,
    input  logic          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [17:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [17:0]   scan_out
);

  logic                   core_reset_n;
  logic                   partition_reset_n;
  logic [11:0]            det_gain;
  logic [6:0]             offset;
  logic [7:0]             ovl_out_valid;
  logic [7:0][47:0]       ovl_out_data;
  logic [7:0][47:0]       rdx_out_data;
  logic [6:0][47:0]       rdx_in_data;
  logic [7:0][18:0]       det_err;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]             det_valid;
  logic [7:0]             part_out_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][21:0]       station_sum;
  logic [7:0]             station_valid;
  logic                   wrap_valid;
  logic [47:0]            wrap_data;

  // hub chains are stitched in layout
  assign scan_out[17:16] = '0;

  // partition chains
  // the chains run to the far end of the strip, so they are gated with scan_en
  // to keep them out of functional timing
  logic [15:0] part_scan_in;
  logic [15:0] part_scan_out;

  assign part_scan_in = scan_in[15:0] & {16{scan_en}};
  assign scan_out[15:0] = part_scan_out & {16{scan_en}};

  // output valid from the partition beside the pins
  assign smp_out_valid = part_out_valid[3];

  // partitions
  tracker_part u_part0 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[191:0]),
      .smp_out_valid(part_out_valid[0]),
      .smp_out_data (smp_out_data[191:0]),
      .ovl_out_valid(ovl_out_valid[0]),
      .ovl_out_data (ovl_out_data[0]),
      .ovl_in_valid (wrap_valid),
      .ovl_in_data  (wrap_data),
      .rdx_out_data (rdx_out_data[0]),
      .rdx_in_data  (rdx_in_data[0]),
      .det_gain     (det_gain),
      .det_err      (det_err[0]),
      .det_valid    (det_valid[0]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[1:0]),
      .scan_out     (part_scan_out[1:0])
  );

  tracker_part u_part1 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[383:192]),
      .smp_out_valid(part_out_valid[1]),
      .smp_out_data (smp_out_data[383:192]),
      .ovl_out_valid(ovl_out_valid[1]),
      .ovl_out_data (ovl_out_data[1]),
      .ovl_in_valid (ovl_out_valid[0]),
      .ovl_in_data  (ovl_out_data[0]),
      .rdx_out_data (rdx_out_data[1]),
      .rdx_in_data  (rdx_in_data[1]),
      .det_gain     (det_gain),
      .det_err      (det_err[1]),
      .det_valid    (det_valid[1]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[3:2]),
      .scan_out     (part_scan_out[3:2])
  );

  tracker_part u_part2 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[575:384]),
      .smp_out_valid(part_out_valid[2]),
      .smp_out_data (smp_out_data[575:384]),
      .ovl_out_valid(ovl_out_valid[2]),
      .ovl_out_data (ovl_out_data[2]),
      .ovl_in_valid (ovl_out_valid[1]),
      .ovl_in_data  (ovl_out_data[1]),
      .rdx_out_data (rdx_out_data[2]),
      .rdx_in_data  (rdx_in_data[2]),
      .det_gain     (det_gain),
      .det_err      (det_err[2]),
      .det_valid    (det_valid[2]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[5:4]),
      .scan_out     (part_scan_out[5:4])
  );

  tracker_part u_part3 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[767:576]),
      .smp_out_valid(part_out_valid[3]),
      .smp_out_data (smp_out_data[767:576]),
      .ovl_out_valid(ovl_out_valid[3]),
      .ovl_out_data (ovl_out_data[3]),
      .ovl_in_valid (ovl_out_valid[2]),
      .ovl_in_data  (ovl_out_data[2]),
      .rdx_out_data (rdx_out_data[3]),
      .rdx_in_data  (rdx_in_data[3]),
      .det_gain     (det_gain),
      .det_err      (det_err[3]),
      .det_valid    (det_valid[3]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[7:6]),
      .scan_out     (part_scan_out[7:6])
  );

  tracker_part u_part4 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[959:768]),
      .smp_out_valid(part_out_valid[4]),
      .smp_out_data (smp_out_data[959:768]),
      .ovl_out_valid(ovl_out_valid[4]),
      .ovl_out_data (ovl_out_data[4]),
      .ovl_in_valid (ovl_out_valid[3]),
      .ovl_in_data  (ovl_out_data[3]),
      .rdx_out_data (rdx_out_data[4]),
      .rdx_in_data  (rdx_in_data[4]),
      .det_gain     (det_gain),
      .det_err      (det_err[4]),
      .det_valid    (det_valid[4]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[9:8]),
      .scan_out     (part_scan_out[9:8])
  );

  tracker_part u_part5 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[1151:960]),
      .smp_out_valid(part_out_valid[5]),
      .smp_out_data (smp_out_data[1151:960]),
      .ovl_out_valid(ovl_out_valid[5]),
      .ovl_out_data (ovl_out_data[5]),
      .ovl_in_valid (ovl_out_valid[4]),
      .ovl_in_data  (ovl_out_data[4]),
      .rdx_out_data (rdx_out_data[5]),
      .rdx_in_data  (rdx_in_data[5]),
      .det_gain     (det_gain),
      .det_err      (det_err[5]),
      .det_valid    (det_valid[5]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[11:10]),
      .scan_out     (part_scan_out[11:10])
  );

  tracker_part u_part6 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[1343:1152]),
      .smp_out_valid(part_out_valid[6]),
      .smp_out_data (smp_out_data[1343:1152]),
      .ovl_out_valid(ovl_out_valid[6]),
      .ovl_out_data (ovl_out_data[6]),
      .ovl_in_valid (ovl_out_valid[5]),
      .ovl_in_data  (ovl_out_data[5]),
      .rdx_out_data (rdx_out_data[6]),
      .rdx_in_data  (rdx_in_data[6]),
      .det_gain     (det_gain),
      .det_err      (det_err[6]),
      .det_valid    (det_valid[6]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[13:12]),
      .scan_out     (part_scan_out[13:12])
  );

  tracker_part u_part7 (
      .clk          (clk),
      .rst_n        (partition_reset_n),
      .smp_in_valid (smp_in_valid),
      .smp_in_data  (smp_in_data[1535:1344]),
      .smp_out_valid(part_out_valid[7]),
      .smp_out_data (smp_out_data[1535:1344]),
      .ovl_out_valid(ovl_out_valid[7]),
      .ovl_out_data (ovl_out_data[7]),
      .ovl_in_valid (ovl_out_valid[6]),
      .ovl_in_data  (ovl_out_data[6]),
      .rdx_out_data (rdx_out_data[7]),
      .rdx_in_data  (rdx_out_data[0]),
      .det_gain     (det_gain),
      .det_err      (det_err[7]),
      .det_valid    (det_valid[7]),
      .offset       (offset),
      .scan_en      (scan_en),
      .scan_in      (part_scan_in[15:14]),
      .scan_out     (part_scan_out[15:14])
  );

  // input wrap: partition 0 takes lanes 62 and 63 of the previous word
  hop_register #(
      .WIDTH(49)
  ) u_ovl_wrap (
      .clk     (clk),
      .data_in ({ovl_out_valid[7], ovl_out_data[7]}),
      .data_out({wrap_valid, wrap_data})
  );

  // read overlap hops
  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop0 (
      .clk     (clk),
      .data_in (rdx_out_data[1]),
      .data_out(rdx_in_data[0])
  );

  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop1 (
      .clk     (clk),
      .data_in (rdx_out_data[2]),
      .data_out(rdx_in_data[1])
  );

  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop2 (
      .clk     (clk),
      .data_in (rdx_out_data[3]),
      .data_out(rdx_in_data[2])
  );

  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop3 (
      .clk     (clk),
      .data_in (rdx_out_data[4]),
      .data_out(rdx_in_data[3])
  );

  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop4 (
      .clk     (clk),
      .data_in (rdx_out_data[5]),
      .data_out(rdx_in_data[4])
  );

  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop5 (
      .clk     (clk),
      .data_in (rdx_out_data[6]),
      .data_out(rdx_in_data[5])
  );

  hop_register #(
      .WIDTH(48)
  ) u_rdx_hop6 (
      .clk     (clk),
      .data_in (rdx_out_data[7]),
      .data_out(rdx_in_data[6])
  );

  // sum chain
  sum_station #(
      .DELAY(0)
  ) u_station7 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[7]),
      .sum_in   (22'sd0),
      .valid_in (det_valid[7]),
      .sum_out  (station_sum[7]),
      .valid_out(station_valid[7])
  );

  sum_station #(
      .DELAY(1)
  ) u_station6 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[6]),
      .sum_in   (station_sum[7]),
      .valid_in (station_valid[7]),
      .sum_out  (station_sum[6]),
      .valid_out(station_valid[6])
  );

  sum_station #(
      .DELAY(2)
  ) u_station5 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[5]),
      .sum_in   (station_sum[6]),
      .valid_in (station_valid[6]),
      .sum_out  (station_sum[5]),
      .valid_out(station_valid[5])
  );

  sum_station #(
      .DELAY(3)
  ) u_station4 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[4]),
      .sum_in   (station_sum[5]),
      .valid_in (station_valid[5]),
      .sum_out  (station_sum[4]),
      .valid_out(station_valid[4])
  );

  sum_station #(
      .DELAY(4)
  ) u_station3 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[3]),
      .sum_in   (station_sum[4]),
      .valid_in (station_valid[4]),
      .sum_out  (station_sum[3]),
      .valid_out(station_valid[3])
  );

  sum_station #(
      .DELAY(5)
  ) u_station2 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[2]),
      .sum_in   (station_sum[3]),
      .valid_in (station_valid[3]),
      .sum_out  (station_sum[2]),
      .valid_out(station_valid[2])
  );

  sum_station #(
      .DELAY(6)
  ) u_station1 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[1]),
      .sum_in   (station_sum[2]),
      .valid_in (station_valid[2]),
      .sum_out  (station_sum[1]),
      .valid_out(station_valid[1])
  );

  sum_station #(
      .DELAY(7)
  ) u_station0 (
      .clk      (clk),
      .reset_n  (core_reset_n),
      .det_err  (det_err[0]),
      .sum_in   (station_sum[1]),
      .valid_in (station_valid[1]),
      .sum_out  (station_sum[0]),
      .valid_out(station_valid[0])
  );

  // hub
  tracker_hub u_hub (
      .clk              (clk),
      .rst_n            (rst_n),
      .apb_pclk         (apb_pclk),
      .apb_presetn      (apb_presetn),
      .apb_psel         (apb_psel),
      .apb_penable      (apb_penable),
      .apb_pwrite       (apb_pwrite),
      .apb_paddr        (apb_paddr),
      .apb_pwdata       (apb_pwdata),
      .apb_prdata       (apb_prdata),
      .apb_pready       (apb_pready),
      .apb_pslverr      (apb_pslverr),
      .scan_en          (scan_en),
      .word_error       (station_sum[0]),
      .word_valid       (station_valid[0]),
      .core_reset_n     (core_reset_n),
      .partition_reset_n(partition_reset_n),
      .det_gain         (det_gain),
      .offset           (offset),
      .loop_err         (loop_err),
      .loop_err_valid   (loop_err_valid)
  );

endmodule
