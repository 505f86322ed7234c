// ============================================================================
// irc_saturation_tb.sv : cluster bench with CYCLES register presets
// ============================================================================
`timescale 1ns/1ps

module irc_saturation_tb;

  irc_tb bench ();

  // load_before_edge, load_after_edge and stored() for the design under
  // test: the RTL's from rtl/, a netlist's written beside its run
  `include "cycles_register.svh"

  // The register holds the value from the first edge after the request. A
  // netlist loads it at that edge and the RTL just after it, so both count
  // on from the same value at the next edge.
  initial forever begin
    @(bench.preset_asked);
    @(negedge bench.clk);
    load_before_edge(bench.preset_value);
    @(posedge bench.clk);
    @(negedge bench.clk);
    load_after_edge(bench.preset_value);
    bench.preset_cycle = bench.cycle;
    #0.01;
    if (stored() !== bench.preset_value)
      bench.fail($sformatf("CYCLES register holds %h after the preset %h", stored(), bench.preset_value));
    bench.preset_taken = bench.preset_asked;
  end

endmodule
