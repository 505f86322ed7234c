.. ============================================================================
.. synth_2_timing.rst : pipeline rebalancing in the arithmetic units
.. ============================================================================

Synthesis run 2: arithmetic stages rebalanced
=============================================

Cause
-----

Three stages carried a wide select behind a single register. In the FMA the
normalize shift amount drove 86 loads through one inverter (187 ps and
149 ps), and the sticky OR sat behind the whole 217-bit shift. In the
reduction the sum's sign selected 54 multiplexers through 220 ps of buffers.
In the FP64 adder the exponent compare, the fan-out of the swap select and the
operand select shared stage 1.

Fix
---

The normalize shift is written step by step, largest first, each bit taking
its select from one of eight register copies, with the sticky bit taken from
a mask beside the shifter. The reduction registers the sum, the sum minus one
and four copies of the sign, and selects in the next stage. The adder
registers the raw operands and four copies of the swap bit and moves the
operand select into stage 2. No latency, port or result changed; the unit
tests (4.05 million FMA and adder vectors, 3 million reductions) and the
cluster testbench pass.

Result
------

The figures below are the tile's, with ideal clocks at SS.

=======================  ===========  ===========
figure                   before       after
=======================  ===========  ===========
worst slack              -110.1 ps    -19.8 ps
total negative slack     -2,815 ps    -201 ps
registers                14,095       14,278
cells                    57,403       57,553
=======================  ===========  ===========

The synthesizer trades spare time for area until its own estimate reads about
zero, so these are not margins. After placement with propagated clocks the
tile met setup (tile run 2).
