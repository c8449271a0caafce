drc-01: more DRC windows on the released layout
================================================

The sign-off's DRC runs the flow's KLayout deck on 71 of the die's 352 windows
of 10 um, drawn afresh for each seed, and every sign-off run of the released
layout used the default draw. To reach more of the die the DRC check ran
alone with sixteen other draws, ``signoff run --only drc --seed N`` for N = 2
to 13 and 17 to 20, four cores each, from a clone of ``63e68cb`` on the
clean-01 layout. That layout's DEF is the one released in clean-03, byte for
byte.

Every draw passed. Each left markers only in the rules that stock blocks break
too, which the check counts and does not judge:

=====  ======  =========  ========
Seed   Result  Markers    Rules
=====  ======  =========  ========
1      PASS    77,476     13
2      PASS    76,640     16
3      PASS    76,504     15
4      PASS    75,492     15
5      PASS    76,571     15
6      PASS    76,116     15
7      PASS    76,568     15
8      PASS    75,155     15
9      PASS    75,441     15
10     PASS    76,717     15
11     PASS    76,153     14
12     PASS    79,199     15
13     PASS    77,746     13
17     PASS    79,174     13
18     PASS    75,558     13
19     PASS    77,932     16
20     PASS    77,495     15
=====  ======  =========  ========

Seed 1 is the default draw of clean-03. Each window was placed by the extent of
its M1 shapes, and the distinct 10 um windows were counted: the seventeen draws
reached about 216 of the 352, so the draws overlap far more than independent
fifths would. About 136 windows, 39% of the die, were not checked by any run.
Seeds 14 to 16 were not run.
