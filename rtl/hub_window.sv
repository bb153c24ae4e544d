module hub_window (
    input  logic               clk,
    input  logic               core_reset_n,
    input  logic               scan_en,
    input  logic               window_clear,
    input  logic [5:0]         core_window,
    input  logic signed [21:0] word_error,
    input  logic               word_valid,
    output logic signed [27:0] window_sum,
    output logic [5:0]         valid_count,
    output logic               fill_flag
);

  localparam int ENTRIES = 48;

  logic write_all;

  assign write_all = !core_reset_n || window_clear;

  // tap distances a and a+L
  logic [5:0] insert_distance;
  logic [5:0] remove_distance;

  always_ff @(posedge clk) begin
    insert_distance <= (6'd48 - core_window) >> 1;
    remove_distance <= ((6'd48 - core_window) >> 1) + core_window;
  end

  // write pointer and tap indices
  logic [5:0] write_pointer;
  logic [5:0] next_pointer;
  logic [5:0] insert_index;
  logic [5:0] remove_index;
  logic       insert_from_station;

  assign next_pointer = (!core_reset_n || write_pointer == 6'd47) ? 6'd0 : write_pointer + 6'd1;

  always_ff @(posedge clk) begin
    write_pointer <= next_pointer;
  end

  always_ff @(posedge clk) begin
    if (next_pointer >= insert_distance)
      insert_index <= next_pointer - insert_distance;
    else
      insert_index <= next_pointer + 6'd48 - insert_distance;
    if (next_pointer >= remove_distance)
      remove_index <= next_pointer - remove_distance;
    else
      remove_index <= next_pointer + 6'd48 - remove_distance;
    insert_from_station <= insert_distance == 6'd0;
  end

  // history
  // the clear is applied once to the shared write data rather than in every
  // entry, which keeps it off the 1,104 entry inputs
  logic [22:0] history_word;
  logic [22:0] entry_data;
  logic [22:0] history [ENTRIES];

  assign history_word = word_valid ? {1'b1, word_error} : '0;
  assign entry_data = write_all ? '0 : history_word;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [22:0] entry;

    clock_gate u_gate (
        .clk      (clk),
        .enable   (write_all || write_pointer == 6'(i)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign history[i] = entry;
  end

  // taps
  // at a = 0 the insertion tap is the word being written, so it bypasses the
  // history from the station register
  logic [22:0] insert_tap;
  logic [22:0] remove_tap;

  always_ff @(posedge clk) begin
    if (write_all) begin
      insert_tap <= '0;
      remove_tap <= '0;
    end else begin
      insert_tap <= insert_from_station ? history_word : history[insert_index];
      remove_tap <= history[remove_index];
    end
  end

  // difference
  logic signed [22:0] difference;
  logic signed [1:0]  count_change;

  always_ff @(posedge clk) begin
    if (write_all) begin
      difference <= '0;
      count_change <= '0;
    end else begin
      difference <= 23'(signed'(insert_tap[21:0])) - 23'(signed'(remove_tap[21:0]));
      count_change <= signed'({1'b0, insert_tap[22]}) - signed'({1'b0, remove_tap[22]});
    end
  end

  // window sum and valid count
  always_ff @(posedge clk) begin
    if (write_all) begin
      window_sum <= '0;
      valid_count <= '0;
    end else begin
      window_sum <= window_sum + 28'(difference);
      valid_count <= valid_count + 6'(count_change);
    end
  end

  // fill flag
  logic [5:0] written_count;
  logic       fill_ready;

  always_ff @(posedge clk) begin
    if (write_all) begin
      written_count <= '0;
      fill_ready <= 1'b0;
      fill_flag <= 1'b0;
    end else begin
      if (written_count != 6'd48)
        written_count <= written_count + 6'd1;
      fill_ready <= written_count >= remove_distance;
      fill_flag <= fill_ready;
    end
  end

endmodule
