module hop_register #(
    parameter int WIDTH = 48
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
