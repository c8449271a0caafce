six-03: the window fetch's table gate hung higher
=================================================

Run six-02 left 116 hold cells on the data inputs of the window fetch's
current table, the largest class that release 2.1 did not have (4 there). At
the first tap of each readout the table copies the fetch buffer through an
inverter and no other logic, and both banks sit behind clock gates of their
own. In six-02's tree the table's gate reached its 192 registers at 293.6 ps
at SS, about as late as the latest register of the block (298.4 ps).

Trial ``x_fetch`` on six-02's placement moved that gate's clock pin one level
up the tree before hold repair, with nothing else changed: 1,363 hold cells
against 1,502. The flop data inputs fell from 447 to 344 and the memory
inputs from 544 to 511, while the scheduler, which reads the table, took 33
more. The final layout's clock pins spread over 33.7 ps at SS, inside the
plan's 40 ps.

The step (``flow/gate_lift.tcl``) takes the gates to lift by name, release
2.2 names the channel read port's output gate and the table's gate
(``CLOCK_LIFT_GATES``), and each goes one level at a time while its
registers come earlier, stay within the skew target of the latest register
on the placement estimate and keep 20 ps of setup slack. Release 3.0's step
for the output gate alone keeps 5 ps of the target back for routing, and
with that the table's gate stayed where it was: a level up its registers came
to 263.7 ps against 265.1 ps allowed. The routed tree did not spread wider
than the estimate here (33.7 ps over every clock pin), and ``make signoff``
checks the 40 ps on the final layout, so 2.2 keeps nothing back
(``CLOCK_LIFT_SKEW_RESERVE``). The table's registers then come at 266.1 ps,
and their setup slack falls from 356.8 to 312.5 ps. Run six-03 is the flow
variant ``six`` with these settings at commit ``790d389``, on 8 threads in
the working build, and its layout equals the trial's.

=====================  ====================  ====================  ==================
Figure                 six-02                six-03                Goal
=====================  ====================  ====================  ==================
hold cells             1,502                 1,363                 at most 1,330
scan hops              339                   339
flop data inputs       447                   344
memory inputs          544                   511                   at most 565
other                  172                   169
skew over every pin    28.9 ps               33.7 ps               at most 40
insertion at SS        270.8 ps              271.8 ps              at most 350
tap route              44.47 um              44.02 um              at most 63.78
SLVT                   9.5%                  7.9%                  at most 28%
=====================  ====================  ====================  ==================

A whole sign-off run of six-03, recorded with ``--record``, gave SIGNOFF PASS
with 29 checks: setup +32.2 ps at SS (+749.3 ps in shift mode), hold +6.6 ps
at FF in both modes, 75.74 mW against 76.5, 329,972 um of wire against
336,000, 33.4 ps of skew and 2.34% of IR drop. Every project check of 2.2
passed but the hold cells: floorplan and chains, six engines in both
netlists, withdrawn memory, scan shift of all nine chains, four-state runs of
the RTL and the final netlist, equivalence, supply points, 637 spares within
14.91 um, the tap route, insertion and skew, the synthesis comparison and the
partner check.

The hold cells still miss their bound, by 33. What is left is led by the data
inputs of flops behind no clock gate (243 cells) and the IFFT memories'
inputs (319). The bound stays in ``signoff/pending`` with this figure.

Run six-04 then took the scan paths' hold cells on, and met the bound.
