// ============================================================================
// sim.f
// Macro models and RTL for simulation
// ============================================================================

rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeregfile_64x64.sv
-f rtl/files.f
