route-04: other ways to hang the memory clock gates (not adopted)
==================================================================

route-03 signed off with 53.6 ps of clock skew against the plan's 40 ps. Its
memory clock gates climb their own branch of the register tree, and eight of
them ended on one upper net, whose wire then slowed the registers below it.
Three other hookups were tried at RTL ``1bcdd76``, with everything else as in
route-03. The first two were judged at the clock tree step and stopped there.

Nearest buffer by arrival. Each gate went on the net of the nearest tree
buffer whose output arrival was within 8 ps of what the memory needed. Few
buffers are that early, so several gates shared far ones (up to 196 um away)
and the memories came out 0.6 to 74.8 ps late.

Gate beside its driver. The gate climbed as in route-03 but moved next to the
buffer that fed it, so the tree's nets kept short stubs. The gate's own output
then ran the long way to its memory, which delayed it further, and the gates
climbed to the root and still left the sine table's memory 164 ps late.

A feed buffer for each gate. A BUFx12f of its own stands beside the tree
buffer and drives the long wire to the gate at the memory, and the feed climbs
until the memory is within 15 ps of the registers' mean. At the clock tree
step the memories came out between -31.8 and +13.9 ps. Routed, the run closed
(setup +28.1 ps and hold +6.1 ps in the flow's extracted timing, no router
fault, no ECO needed), and ``make insertion`` read::

  corner    sinks     min    mean     max   skew registers           memories
  SS        11834   153.6   234.3   255.9  102.3      34.3     153.6 to 230.8
  FF        11834    84.7   137.6   148.3   63.5      22.0      84.7 to 133.1

The registers' spread fell from 58.5 to 34.3 ps at SS, but the routed feed
wires came out much faster than the placement estimate that chose the level,
and the channel store's columns 2 and 3 were clocked 80 ps before the
registers. That skews the memories' own paths by more than the registers
gained, and no sign-off run was made on it.

None of the three was kept. route-05 leaves the memory pins on the clock net
while the tree is built, which met the target.
