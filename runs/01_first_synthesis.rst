First synthesis and the merge buffer depth
==========================================

The first synthesis of the full RTL (16 merge entries) gave 27,698 cells at
the slow corner, far below the plan's estimate of 50,000. The scheduler is the
largest unit, because its 1,024 ready bits, eight 128-bit rotating encoders and
the group pick are all flops and wide trees.

=================== ============ ============
Unit                16 entries   32 entries
=================== ============ ============
u_sched             11,769       11,834
u_header            4,342        4,942
top-level glue      3,315        4,546
u_merge             1,967        3,945
u_mbist             2,511        2,520
u_update            1,122        1,595
u_ring              1,189        1,211
state banks (8)     687          678
u_intake            487          463
context banks (4)   205          198
u_control           78           72
synchronizers       6            6
all                 27,698       32,010
=================== ============ ============

The depth may be set from 8 to 32 and is the main lever on the count. We set it
to 32, the end of the range nearest the estimate, and add nothing else to reach
a size. The synthesis estimate still met 1.25 ns (11 ps to spare, worst path
from the intake head to the write-back choice).

Run: ``make synth`` on commit 1f26fba (the trial at 32 entries ran in a scratch
copy before that commit). Later restructuring for the stage budgets brought
synthesis to 32,748 cells.
