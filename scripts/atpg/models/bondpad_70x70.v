// ============================================================================
// bondpad_70x70.v : empty bond pad model with an input pin
// ============================================================================

// An inout pin on a chip input port stops the Verilator build, so the pad
// only reads.
module bondpad_70x70 (pad);
  input pad;
endmodule
