// ============================================================================
// cycles_register.svh : CYCLES preset on the RTL counter
// ============================================================================

  logic [31:0] preset;

  task automatic load_before_edge(input logic [31:0] value);
  endtask

  // A released variable keeps the forced value until the next edge assigns it
  task automatic load_after_edge(input logic [31:0] value);
    preset = value;
    force bench.dut.u_ring.u_regs.cycles = preset;
    release bench.dut.u_ring.u_regs.cycles;
  endtask

  function automatic logic [31:0] stored();
    return bench.dut.u_ring.u_regs.cycles;
  endfunction
