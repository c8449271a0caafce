power-01: where release 2.0's workload power goes
=================================================

An analysis of release 2.0's final layout from run clean-06 (commit
``747ee96``), made before any change for power. No layout was built. Sign-off
writes the power of every instance for the workload's symbol (TT corner, mode
func, activity counted from 14,666 to 46,193 ns of the bench run) into
``power/instances.tsv``, and ``scripts/power_breakdown.py`` sums that table by
class and by unit, lists each register bank's activity with the saving a clock
gate would give it, and lists the clock tree by level. It was run on
clean-06's build folder (``build`` below)::

  python3 scripts/power_breakdown.py breakdown --power build/signoff/compact/power \
    --netlist build/flow/results/asap7/sandbank_srs/compact/6_final.v \
    --config signoff/sandbank_srs_compact.toml --hold-cells build/compact/hold_cells.txt --rst
  python3 scripts/power_breakdown.py registers --power build/signoff/compact/power \
    --netlist build/flow/results/asap7/sandbank_srs/compact/6_final.v --rst --top 15
  python3 scripts/power_breakdown.py tree --power build/signoff/compact/power \
    --netlist build/flow/results/asap7/sandbank_srs/compact/6_final.v --rst

The hold cell list is the one that ``make hold-cells-compact`` wrote in
clean-06. Besides these, an OpenROAD session read the final DEF with
sign-off's extracted SPEF and listed every clock tree cell with its level,
fanout, arrival and slew at SS and the capacitance it drives, and two more
sessions swapped the tree's leaf buffers for smaller ones (section Clock
tree). Those three Tcl scripts were run from a scratch folder and are not part
of the project.

Power by class and unit
-----------------------

Sign-off's total is the sum of the table, 57.685 mW of Liberty power, plus the
specification's macro estimates from the configuration's ``power.macro_mw``
(ten 256x64 memories at 1.5 mW and six others at 1.0 mW, 21.0 mW). The script
adds the same parts and fails unless it lands within 0.01 mW of sign-off's
``power_mw``::

  match: 78.685 mW against sign-off's power_mw 78.685 mW (-0.0000 mW, at most 0.01 allowed)

================================  ======  =====
class                                 mW      %
================================  ======  =====
macros, Liberty                   25.839   32.8
macros, specification's estimate  21.000   26.7
registers, internal (clock pin)   13.214   16.8
registers, switching               1.706    2.2
clock tree buffers                 4.741    6.0
clock gates                        0.065    0.1
logic                              9.673   12.3
hold cells                         0.302    0.4
leakage, all cells                 2.144    2.7
total                             78.685  100.0
================================  ======  =====

Macros are counted without their leakage, which goes with every other cell's
into the last class: 2.062 mW of the 2.144 mW is the memories' own (0.129 mW
each). The classes agree with sign-off's split (clock 4.81 mW, sequential
14.94 mW, combinational 10.04 mW, macros 48.90 mW). Register switching is the
power of the nets that the flops drive. A clock tree cell is any buffer or
inverter on the way from ``clk_core`` or ``clk_reg`` to a clock pin, and its
switching is that of the clock net it drives, leaf nets included. Hold cells
are the 1,278 of ``scripts/hold_cells.py``.

===============  ======  =====  ========  =======  ======  ====  =====  =====  ====  =======  =====
unit              cells  macro  estimate  reg int  reg sw  tree  gates  logic  hold  leakage  total
===============  ======  =====  ========  =======  ======  ====  =====  =====  ====  =======  =====
input              6037   0.00      0.00     1.73    0.25  0.00   0.00   1.19  0.02     0.01   3.20
IFFT reorder       1188   5.70      3.00     0.45    0.03  0.00   0.00   0.13  0.07     0.26   9.64
IFFT              24086  17.13      3.00     6.95    1.27  0.00   0.03   7.40  0.17     0.42  36.37
window engines     4557   0.00      0.00     0.34    0.01  0.00   0.01   0.10  0.00     0.01   0.47
tap power          1959   0.00      0.00     0.58    0.08  0.00   0.00   0.35  0.01     0.00   1.03
window fetch       1624   0.00      0.00     0.08    0.00  0.00   0.00   0.06  0.00     0.00   0.14
scheduler           962   0.00      0.00     0.30    0.01  0.00   0.00   0.05  0.00     0.00   0.35
result writer      7543   0.53      1.00     1.73    0.04  0.00   0.01   0.21  0.01     0.14   3.67
result sender       942   0.00      0.00     0.27    0.00  0.00   0.00   0.00  0.00     0.00   0.27
channel store      3770   0.07     12.00     0.08    0.01  0.00   0.01   0.18  0.02     1.03  13.40
back end, other       2   0.00      0.00     0.00    0.00  0.00   0.00   0.00  0.00     0.00   0.00
register block     2712   2.40      2.00     0.71    0.00  0.00   0.00   0.01  0.00     0.26   5.38
resets              686   0.00      0.00     0.00    0.00  0.00   0.00   0.00  0.00     0.01   0.01
clock tree          428   0.00      0.00     0.00    0.00  4.74   0.00   0.00  0.00     0.00   4.74
top level            20   0.00      0.00     0.00    0.00  0.00   0.00   0.00  0.00     0.00   0.00
physical cells    74228   0.00      0.00     0.00    0.00  0.00   0.00   0.00  0.00     0.00   0.00
total            130744  25.84     21.00    13.21    1.71  4.74   0.07   9.67  0.30     2.14  78.68
===============  ======  =====  ========  =======  ======  ====  =====  =====  ====  =======  =====

The columns are the classes above in the same order, in mW. Registers,
memories and clock gates take their unit from their names. The
flat netlist leaves most gates unnamed, so these take the unit of the cells
they share small nets with, as in the layout picture, and then the buffer
trees of wide nets take the unit of most of their loads. The 20 cells left
over are the scan inputs' port buffers and the hold cells behind them,
which meet only scan inputs. The IFFT alone draws 36.4 mW, 17.1 mW of
it the Liberty power of its three feedback register files, whose read and
write clocks both run in every cycle of the symbol.

Register activity
-----------------

The activity file gives each flop's QN toggle rate, which the script divides
by the cycles of the flop's clock (``clk_core`` runs 2.12e9 toggles per
second, so 1.06e9 cycles). A toggle rate under 0.001 per cycle means the
register changes in under 0.1% of cycles. Of the 11,887 registers, 5,842 are
behind a clock gate of the RTL, and the other 6,045 are clocked in every
cycle:

========  =========  ===============  ==========  ========  ===================  ===================  ========
clock     registers  behind RTL gate  under 0.1%  under 5%  clocked every cycle  of which under 0.1%  under 5%
========  =========  ===============  ==========  ========  ===================  ===================  ========
clk_core      11799             5842        4651      6657                 5957                 1994      2880
clk_reg          88                0          59        88                   88                   59        88
total         11887             5842        4710      6745                 6045                 2053      2968
========  =========  ===============  ==========  ========  ===================  ===================  ========

Most quiet registers behind RTL gates are in the channel store (1,303 under
0.1%), the window engines (730) and the window fetch (360), and those gates
already stop their clocks. Among the registers clocked in every cycle the
quiet ones under 0.1% are in the register block (580, the eight 48-bit
``u_regs.rows`` and the read and access words), the input sequencer (403:
``user_mask``, ``word``, ``entry1``, ``desc`` and the group fields), the
result writer (320), the result sender (195: ``unsent``, ``busy_mask``,
``res_data``) and the IFFT with its reorder pair (315, nearly all
descriptors: ``input_desc``, the queue entries and the pair's ``read_desc``,
``write_desc``, ``tap_desc`` and ``next_desc``). Under 5% the writer leads
with 891, among them its 64-bit stage words ``word0_3`` to ``word0_5`` and
``word1_4`` to ``word1_7``.

These 2,968 registers that are clocked in every cycle and change in under 5%
of cycles draw 3.73 mW of internal power and 0.92 mW of their leaf nets'
switching. A register's internal power is almost all clock pin: a clocked
``SDFHx1_ASAP7_75t_R`` whose output never changes draws 1.28 uW (median of
1,234), and one that toggles 0.4 to 0.5 times per cycle draws 1.86 uW (1,154).

The result writer
-----------------

The writer has 1,743 registers. The descriptor buffers (66 bits) and the
twelve 32-bit coefficient holds (384 bits) sit behind the RTL's own gates,
which each open in 0.19% of cycles, and draw 0.015 mW. The other 1,293 are
clocked in every cycle and draw 1.71 mW of internal power and 0.41 mW of their
leaf nets. They are the job pipeline: the stage fields (``tag1`` to ``tag4``,
``user1`` to ``user8``, ``index``, ``seg``, ``ant``, ``lsig``, ``first``,
``last``, ``retire``, ``slot``), the memory words ``word0_3`` to ``word0_5``
and ``word1_4`` to ``word1_7``, the rotation's operands and products
(``factor_re``, ``factor_im``, ``coef_for_re``, ``coef_for_im``, ``products``),
the coefficient and result stages and ``chan_data``. Each is loaded on every
edge without an enable, for example:

.. code-block:: systemverilog

  always_ff @(posedge clk) begin
    ...
    tag2      <= tag1;
    user2     <= user1;
    ...
    word0_3   <= memory_rdata;

so synthesis sees no enable (1,284 of these flops are plain D flops), and
inferred clock gating would find nothing to gate either. The set and clear
masks ``reserved`` and ``lost_mask`` are also written on every edge, as an
expression of their old value. Only ``current``, ``picked`` and ``rotate`` (9
bits) have an enable (``if (pick)``), which synthesis built as a multiplexer
because 2.0's synthesis asks for no inferred gates and keeps the ICG cells off
its cell list.

In the workload the stages are valid in 4.6% of cycles (static probability of
``valid1`` to ``valid8``, 1,536 jobs in 33,433 cycles), so the pipeline holds
its values in the other 95% while its clock runs. Gating it needs an RTL
change: an enable per stage from the previous stage's valid, behind
``srs_clock_gate`` with the core reset ORed in (design review, DR-7). The
function allows it, since a stage's fields are read only while the stage is
valid, with these exceptions that set the enables:

- The rotation multipliers are shared by stages 3 and 4, so the operands need
  ``valid2 || valid3``, the products ``valid3 || valid4``, ``coef_re5``
  ``valid4`` and ``coef6`` ``valid5`` (stage 5 rounds the second pair of
  products).
- ``word0_3`` and ``word1_4`` take the memory's read data in the cycle after
  their read, so they take ``valid2`` and ``valid3``.
- ``valid1`` to ``valid8``, ``engine1`` to ``engine4`` (which hold the done
  slots), ``reserved``, ``chan_write`` and ``inflight_dec`` stay clocked.

The stage fields then keep old values where they now follow their
predecessors, so the registers no longer match 1.1's one for one, and the
change needs the bench and an equivalence check at the writer's outputs
(``chan_data`` is read only with ``chan_write``, the memory's write data only
with its write enable). The saving is about 1.90 mW for the 1,226 bits that
would be gated (1.682 mW of clocked power at 4.6% and 0.323 mW at 9.2%), less
about nine gates of 2 uW each.

Clock tree
----------

The tree and its gates draw 4.81 mW. From the root (``clkbuf_0_clk_core``,
level 1) the ``clk_core`` tree has six to eight levels, all of BUFx12f. Its 73
gates sit at levels 4 to 7, and each drives BUFx12f of its own (76 buffers,
19 of them between a memory's ICGx5 and a clock pin of the memory):

========  =====  ==============================  ============  ===========  =====  ===========  ============  ============
clock     level  cells                           below a gate  mean fanout  sinks  internal mW  switching mW  leaf nets mW
========  =====  ==============================  ============  ===========  =====  ===========  ============  ============
clk_core      1  1 BUFx12f                                  0          1.0      0        0.006         0.005         0.000
clk_core      2  1 BUFx12f                                  0          5.0      0        0.006         0.021         0.000
clk_core      3  5 BUFx12f                                  0          7.4      0        0.033         0.080         0.000
clk_core      4  20 BUFx12f, 17 ICGx1                       0          2.4      0        0.141         0.139         0.000
clk_core      5  49 BUFx12f, 38 ICGx1, 3 ICGx5             17          3.0      0        0.240         0.279         0.000
clk_core      6  257 BUFx12f, 2 ICGx1, 10 ICGx5           155         35.6   9490        0.884         2.326         2.275
clk_core      7  83 BUFx12f, 3 ICGx5                       73         26.0   2233        0.175         0.387         0.379
clk_core      8  7 BUFx12f                                  7         13.6     95        0.030         0.042         0.042
clk_reg       1  1 BUFx12f                                  0          4.0      0        0.001         0.001         0.000
clk_reg       2  4 BUFx12f                                  0         22.0     88        0.005         0.006         0.006
total            501                                                        11906        1.521         3.286         2.703
========  =====  ==============================  ============  ===========  =====  ===========  ============  ============

The power is at the leaves. The 333 leaf buffers draw 1.03 mW of internal
power, and the leaf nets they drive 2.70 mW, together 78% of the tree. A leaf
net carries 17.5 fF of pins and 5.6 fF of wire on average (SPEF), so the
flops' own clock pins are three quarters of it. The 111 leaves of the
registers clocked in every cycle (6,045 flops, 54 a leaf) draw 2.57 mW, and
the 222 leaves behind gates (5,842 flops, 26 a leaf) draw 1.16 mW, 0.79 mW of
it behind the IFFT's gates, which stay open for 99% of the symbol. The 95
buffers above the leaves draw 1.0 mW, so the depth costs little. Every leaf
is a BUFx12f because the tree was built from BUFx12f alone, while the median
leaf drives 32 flops and the worst clock pin slew at TT is 36.3 ps, against
sign-off's 60 ps (48.5 ps at SS).

Two ways cut it. Gating the quiet registers stops their leaf nets, and where a
whole leaf goes behind a gate, its buffer too; the estimate below counts only
the nets. Smaller leaf buffers cut the buffers' internal power and the load
on the level above. The 333 leaf buffers were swapped on the routed layout,
keeping its parasitics, and the Liberty power at TT with the workload's
activity was read, with the ``clk_core`` arrival at every register and memory clock pin
at SS without derates, as the project's insertion check reads it:

===========================  ========  ==========  ==========  ==========  =========  ======
Leaf buffers                 Power mW  Change mW   Slew TT ps  Slew SS ps  Insertion  Spread
                                                                           SS ps      SS ps
===========================  ========  ==========  ==========  ==========  =========  ======
BUFx12f (as built)           57.685    0           36.3        48.5        249.2      24.0
BUFx8, every leaf            57.208    -0.476      48.7        67.6        255.3      30.2
smallest for 45 ps at TT     57.200    -0.485      45.0        64.9        263.5      39.8
BUFx6f, every leaf           57.132    -0.553      58.2        not read    not read   not read
BUFx5, every leaf            57.047    -0.638      68.9        not read    not read   not read
BUFx4f, every leaf           57.065    -0.620      82.2        not read    not read   not read
===========================  ========  ==========  ==========  ==========  =========  ======

The power column is the Liberty part of sign-off's total, which the first row
reproduces. The first row's 249.2 ps stands against 248.4 ps in the project's
insertion check, which reads the kit's Liberty files and the flow's
constraints. BUFx8 at every leaf saves 0.48 mW within the 350 ps insertion cap
and 60 ps of slew, and keeps the spread of arrivals under the plan's 40 ps.
Sizing each leaf for its load saves no more and spreads the arrivals to 39.8
ps, because the swap leaves the tree unbalanced. BUFx6f comes within 2 ps of
the slew limit, and the two smaller sizes break it. In a real build the tree
builder would be given the smaller buffers and would balance with them, so
the spread after it will differ.

Estimate of the planned gating
------------------------------

For each bank (an RTL register without its bit index) the script takes the
sum of its bits' toggle rates per cycle as a bound of the fraction of cycles
in which any bit changes, capped at 1 (duty), and estimates the gain of a gate
on the bank as (1 - duty) x (the bank's internal power + its share of its leaf
nets' switching) less the gate's power. The share is the leaf driver's
switching in proportion to the clock pin's capacitance. The gate's power is
that of the ``ICGx1_ASAP7_75t_R`` in the power table that opens most nearly
as often, with its clock pin's share of the leaf net (0.4 to 3.7 uW, and 1.8
uW for most quiet banks). Behind an RTL gate the duty counts only the cycles
in which that gate opens. The column "enable" marks a bank that synthesis
built with an enable, which inferred clock gating can take without an RTL
change.

===============  =====  ==========  ========  ==========  ===============  =========  ==============
unit              bits  under 0.1%  under 5%  clocked mW  banks that gain  saving mW  with enable mW
===============  =====  ==========  ========  ==========  ===============  =========  ==============
register block     612         580       612       0.882               23      0.833           0.831
input             1108         405       438       2.075               32      0.539           0.508
result writer     1743         582      1341       2.137               68      0.353           0.008
result sender      210         195       210       0.334                6      0.317           0.109
scheduler          227         119       211       0.366               16      0.247           0.063
IFFT reorder       312         156       191       0.550                6      0.235           0.232
IFFT              3808         159       218       8.144                6      0.212           0.142
window fetch       415         385       415       0.094                6      0.067           0.049
tap power          338          64        76       0.691                2      0.031           0.000
window engines    1320         745      1250       0.423               12      0.029           0.000
channel store     1789        1315      1778       0.096                4      0.017           0.008
resets               4           4         4       0.004                1      0.000           0.000
back end, other      1           1         1       0.002                0      0.000           0.000
total            11887        4710      6745      15.798              182      2.879           1.950
===============  =====  ==========  ========  ==========  ===============  =========  ==============

============================  ==============  ====  ==========  ========  =============  ======  ======  ===========  =======  =======  =========
bank                          unit            bits  under 0.1%  under 5%  toggles/cycle    duty  enable  internal uW  leaf uW  gate uW  saving uW
============================  ==============  ====  ==========  ========  =============  ======  ======  ===========  =======  =======  =========
u_back.u_sender.unsent        result sender     64          64        64         0.0028  0.0028  no             82.4     19.9      1.8      100.2
u_back.u_sender.busy_mask     result sender     64          64        64         0.0028  0.0028  no             81.7     19.9      1.8       99.5
u_back.u_sender.res_data      result sender     64          63        64         0.0107  0.0107  yes            80.6     20.9      1.9       98.6
u_input.user_mask             input             64          64        64         0.0025  0.0025  yes            77.8     19.6      1.8       95.4
u_input.word                  input             55          55        55         0.0052  0.0052  yes            70.5     17.3      1.8       85.5
u_regs.rows[4]                register block    48          48        48         0.0000  0.0000  yes            61.5     15.1      1.8       74.8
u_regs.rows[2]                register block    48          48        48         0.0000  0.0000  yes            61.5     15.1      1.8       74.7
u_regs.rows[0]                register block    48          48        48         0.0000  0.0000  yes            61.5     15.0      1.8       74.7
u_regs.rows[7]                register block    48          48        48         0.0000  0.0000  yes            61.5     15.0      1.8       74.7
u_regs.rows[3]                register block    48          48        48         0.0000  0.0000  yes            61.5     15.0      1.8       74.7
u_regs.rows[1]                register block    48          48        48         0.0000  0.0000  yes            61.5     14.9      1.8       74.6
u_regs.rows[6]                register block    48          48        48         0.0000  0.0000  yes            61.5     14.9      1.8       74.6
u_regs.rows[5]                register block    48          48        48         0.0000  0.0000  yes            61.5     14.8      1.8       74.6
u_input.desc                  input             47          45        47         0.0092  0.0092  yes            58.9     14.7      1.8       71.1
u_ifft.u_queue.entry_desc[1]  IFFT              46          45        46         0.0045  0.0045  yes            57.8     14.1      1.8       69.8
============================  ==============  ====  ==========  ========  =============  ======  ======  ===========  =======  =======  =========

The 182 banks that gain would save 2.88 mW, 1.95 mW of it in banks that
synthesis already built with an enable. The sender's ``unsent`` and
``busy_mask``, like the writer's masks, are written on every edge and need an
enable in the RTL. The bound is loose for wide banks whose bits change
together: each of the writer's 64-bit stage words sums to more than one toggle
per cycle and so gets no saving here, although its stage is valid in 4.6% of
cycles. With the stage enables of the section above, the writer's pipeline
gains about 1.88 mW in place of the 0.29 mW counted here for it, and the plan
comes to about 4.5 mW in all.

Not checked
-----------

The estimates are on 2.0's layout and activity, with no gate built. The duty
bound can be below a real enable's open time (an enable can load an unchanged
value) and above it for banks whose bits change together, and the whole
internal power of a bank is taken as clock power, which the idle flops'
1.28 uW out of 1.86 uW bears out only roughly. New gates add enable paths and
clock gating checks that were not timed, and a gated leaf moves the tree's
balance. The leaf swap kept the routed parasitics of the BUFx12f layout, with
no placement, routing or extraction after it, and its hold effect was not
read. The activity comes from a run without delays, so glitches are left out,
as in sign-off. Units of unnamed gates rest on the neighbour vote. The
OpenROAD scripts of the tree listing and the swap are not kept in the
project.
