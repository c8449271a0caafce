probe-03: the front end's read capture mutant on the bench
===========================================================

The mutation run leaves one mutant of all kinds alive: the register front end
captures the core's read data whenever the synchronised acknowledge is high,
without the REQ state in its ``done`` term (``rtl/srs_reg_frontend.sv``). A
copy of the frozen RTL (``1bcdd76``) outside the repository had
``assign done = state == REQ && ack_sync;`` replaced by
``assign done = ack_sync;``. All twelve runs of the bench ran in two states in
the simulator on both copies, from the same random start (seed 1), with a
monitor beside the bench as a second top. It printed every result word and
every channel read word with its ``clk_core`` edge, and at every ``clk_reg``
edge with ``reg_ack`` high the direction and ``reg_rdata``:

============  =======  ==============  ============  ===========  ======
Run           Results  Channel reads   Acknowledged  Read words   Equal
                                       edges
============  =======  ==============  ============  ===========  ======
workload      48       193             1,154         68           yes
comb2         10       15,345          926           68           yes
short         27       28              1,880         122          yes
reads         14       59,585          3,482         230          yes
backpressure  8        8,694           890           68           yes
regs          2        3               7,379         3,811        yes
regs, 700 ps  2        3               14,440        7,668        yes
reset_core    4        23,438          1,787         134          yes
reset_reg     4        21,195          1,760         137          yes
reset_both    6        71,683          4,464         1,673        yes
slots         12       16,678          1,838         149          yes
framing       24       26,011          3,560         215          yes
============  =======  ==============  ============  ===========  ======

Every run passed on both copies, and every printed line was the same, edge
for edge. ``reg_rdata`` outside the acknowledge, where the interface leaves it
undefined, was not compared. The mutant stays a listed survivor, with the
reasoning in the bench next to the reset runs.
