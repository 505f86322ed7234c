.. ============================================================================
.. checks_3_faults.rst : target checks on bad inputs
.. ============================================================================

Checks run 3: every target check on a bad input
===============================================

``make checks-faults`` (``scripts/checks/faults.sh``) runs each of the
project's target checks once on an input made faulty on purpose, built from
the final layouts of tile sign-off run 2 and cluster run 6, and passes only if
every check fails there. It ended with ``faults: every check failed on its
bad input`` in about 10 minutes.

The bad inputs and the lines that failed are listed below.

===========================  =====================================  ==========================================
check                        bad input                              result
===========================  =====================================  ==========================================
floorplan                    first tile macro turned to R180        macro_orientation FAIL, 1 macro
channel width                tile 1 moved 4 um east                 widest channel 14.00 um, limit 12.0
clock insertion and skew     tile buffer clkbuf_4_0__f_clk moved    skew 286.7 ps (60), tile budget 537.6 ps
                             150 um from its sinks                  (340)
SLVT share                   every RVT cell of the tile as SLVT     69.4% (28%)
no 256x64 macro              one tile macro named fakeram_256x64    1 hit in the netlist
reset to known outputs       res_valid left out of reset            389 unknown samples of a control output
scan shift, traced           one tile scan input tied low           chain from scan_in[4] ends after 293 flops
scan shift, simulated        one scan flop's enable tied low        64 shift errors (chain 3 bit 0 is X)
flat timing                  core clock at 700 ps                   func SS worst slack -157.7 ps
top drop                     tile pins left whole                   5.439% (2%), the sign-off model's figure
===========================  =====================================  ==========================================

The scan enable fault leaves every chain traceable, so it is the shift
simulation itself that fails there. The reset fault is applied to a copy of
the RTL file through the check's override folder; rtl/ is untouched.
