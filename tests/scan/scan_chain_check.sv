`timescale 1ns/1ps

module scan_chain_check #(
    parameter int CHAIN = 0
) (
    input  logic clock,
    output logic scan_in,
    input  logic scan_out,
    output bit   done,
    output int   errors
);

  localparam int REPORT_LIMIT = 4;

  int length;
  bit invert;
  bit pattern[];

  // xorshift, so every simulator draws the same pattern for a seed
  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned seed;
    int unsigned state;
    int invert_value;
    logic expected;

    done = 1'b0;
    errors = 0;
    scan_in = 1'b0;
    if (!$value$plusargs($sformatf("chain_length_%0d=%%d", CHAIN), length) || length <= 0) begin
      $error("chain %0d: no length given", CHAIN);
      errors = 1;
      done = 1'b1;
    end else if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", CHAIN), invert_value)) begin
      $error("chain %0d: no polarity given", CHAIN);
      errors = 1;
      done = 1'b1;
    end else begin
      invert = invert_value[0];
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      state = (seed * 32'h9e3779b9) ^ ((CHAIN + 1) * 32'h85ebca6b);
      if (state == 0)
        state = 1;

      // twice the length, so every bit passes through every flop
      pattern = new[2 * length];
      foreach (pattern[i]) begin
        state = next_state(state);
        pattern[i] = state[7];
      end

      // drive and judge at the falling edge, away from the shift edge
      for (int shifts = 0; shifts <= 2 * length; shifts++) begin
        @(negedge clock);
        if (shifts >= length) begin
          expected = pattern[shifts - length] ^ invert;
          if (scan_out !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", CHAIN, shifts, scan_out, expected);
          end
        end
        if (shifts < 2 * length)
          scan_in = pattern[shifts];
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", CHAIN, length, length + 1, errors);
      done = 1'b1;
    end
  end

endmodule
