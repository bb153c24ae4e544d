module part_delay_line (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [9:0][23:0] stage_b_lanes,
    input  logic             stage_b_own_valid,
    output logic [9:0][23:0] stage_r_lanes,
    output logic             stage_r_stored_valid,
    output logic             stage_r_filled
);

  logic [5:0]   sram_pointer;
  logic [5:0]   read_address;
  logic         read_filled;
  logic [255:0] write_word;
  logic [255:0] read_word;

  // pointer and fill mask
  // the read taken at pointer 60 is of address 0, the first address written
  // since reset, so earlier reads are masked
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_pointer <= '0;
      read_filled <= 1'b0;
    end else begin
      sram_pointer <= sram_pointer + 6'd1;
      if (sram_pointer == 6'd60) begin
        read_filled <= 1'b1;
      end
    end
  end

  assign read_address = sram_pointer + 6'd4;

  assign write_word = {15'd0, stage_b_own_valid, stage_b_lanes};

  // sram word of 256 bits
  sram_64x64 u_sram0 (
      .clk          (clk),
      .write_address(sram_pointer),
      .write_data   (write_word[63:0]),
      .read_address (read_address),
      .read_data    (read_word[63:0])
  );

  sram_64x64 u_sram1 (
      .clk          (clk),
      .write_address(sram_pointer),
      .write_data   (write_word[127:64]),
      .read_address (read_address),
      .read_data    (read_word[127:64])
  );

  sram_64x64 u_sram2 (
      .clk          (clk),
      .write_address(sram_pointer),
      .write_data   (write_word[191:128]),
      .read_address (read_address),
      .read_data    (read_word[191:128])
  );

  sram_64x64 u_sram3 (
      .clk          (clk),
      .write_address(sram_pointer),
      .write_data   (write_word[255:192]),
      .read_address (read_address),
      .read_data    (read_word[255:192])
  );

  // stage r
  // read data goes into stage r untouched, so the fill mask and reset reach
  // the stored valid through stage_r_filled when stage r2 takes it
  always_ff @(posedge clk) begin
    stage_r_lanes <= read_word[239:0];
    stage_r_stored_valid <= read_word[240];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_r_filled <= 1'b0;
    end else begin
      stage_r_filled <= read_filled;
    end
  end

endmodule
