// ============================================================================
// lint_cells.sv
// Kit cells named in the RTL, declared for the linter
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
