place-03: reset synchronisers in the scan chains
================================================

In place-01 and place-02 the four flops of the two reset synchronisers stayed
out of the chains, because the kit has no scan flop with an asynchronous set.
The scan swap now puts an AO22 in front of each of them, which passes D while
``scan_en`` is low and the chain's data while it is high. The chain enters at
the AO22, so all 11,887 flops are in the nine chains (eight of 1,474 or 1,475
flops in clk_core, 88 in clk_reg). The stitcher keeps these flops, like the
first stages of the two-flop synchronisers, off the end of every chain, and the
floorplan check now fails any flop left out of the chains.

The placed netlist proved equivalent to the RTL with ``scan_en`` at 0, and the
floorplan check passes. Worst setup slack is +2.5 ps and TNS 0 at the slow
corner, on ``u_ifft.u_twiddle_1.ii_low[12]`` to ``u_ifft.u_twiddle_1.out_re[20]``.
The multiplexers and their shared inverter add five cells. The 9.4 ps change
from place-02 comes from another placement and repair of nearly the same logic
(120 fewer placed instances in all), not from the multiplexers, which sit on
the reset synchronisers' paths only.

Sign-off's early check on this DEF passes lock, placement (taps), constrained,
exceptions and sdc (SIGNOFF PARTIAL) once the sign-off configuration names
both modes (func with the functional constraints, shift with the shift
constraints) and gives port entries for the ports that the locked limits leave
out in a mode: the scan ports in func, the clocks and resets, and the interface
ports in shift. With the configuration as committed it fails constrained
(``scan_en`` is held in every mode, as there is no shift mode) and sdc.
