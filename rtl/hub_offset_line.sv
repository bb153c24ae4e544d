module hub_offset_line (
    input  logic       clk,
    input  logic       core_reset_n,
    input  logic       scan_en,
    input  logic [6:0] estimate,
    input  logic       core_bypass,
    output logic [6:0] offset
);

  localparam int ENTRIES = 21;

  // each entry is read at the edge that overwrites it, so an estimate reaches
  // the broadcast register 22 edges after it is formed
  logic [4:0] pointer;

  always_ff @(posedge clk) begin
    if (!core_reset_n || pointer == 5'(ENTRIES - 1))
      pointer <= '0;
    else
      pointer <= pointer + 5'd1;
  end

  logic [6:0] entry_data;
  logic [6:0] line [ENTRIES];

  assign entry_data = core_reset_n ? estimate : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic [6:0] entry;

    clock_gate u_gate (
        .clk      (clk),
        .enable   (!core_reset_n || pointer == 5'(i)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign line[i] = entry;
  end

  // broadcast
  always_ff @(posedge clk) begin
    if (!core_reset_n || core_bypass)
      offset <= '0;
    else
      offset <= line[pointer];
  end

endmodule
