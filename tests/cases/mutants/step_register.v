// ============================================================================
// step_register.v
// Register on the proof's global step, for the mutant proofs only
// ============================================================================

// Read with the formal option of the Verilog reader, which takes the global
// clock; it holds the value of the step before. It has no parameters,
// because the SystemVerilog reader sees it only by name.

module step_register (
  input      d,
  output reg q
);

  always @($global_clock) begin
    q <= d;
  end

endmodule
