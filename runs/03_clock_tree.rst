Clock tree over every sink
==========================

The first tree was built by the tool's defaults after the SRAM clock pins were
disconnected, and they were then hung on the nearest leaf. Register-to-register
skew was small (19 ps), but over all sinks it read 153.6 ps at SS and 83.9 ps
at FF against the limit of 80 ps. Two causes showed in the arrivals:

* The nearest leaf of several SRAMs was the root net, so SRAM pins arrived
  anywhere from 117 to 213 ps.
* Every clock gate had a subtree behind it, so gate pins arrived 100 to 150 ps
  before their registers.

The tree script now hangs each SRAM pin on a copy of a leaf buffer whose input
arrives within 10 ps of the median leaf, and clones each clock gate once per
group of at most 12 registers, placed at the group's centroid, so no buffers
sit behind a gate.

========== ============== ============== ================ ================
Corner     Skew before    Skew after     Latency before   Latency after
========== ============== ============== ================ ================
SS         153.6 ps       59.3 ps        254.8 ps         224.5 ps
FF         83.9 ps        32.8 ps        139.9 ps         122.6 ps
========== ============== ============== ================ ================

Measured by the project's clock report over registers, clock-gate pins and
SRAM pins with routed parasitics and no derates, on commit e8c973a's flow
(``make clocks``). The sign-off command reports its own clock figures for
registers (27.5 ps skew, 214.6 ps latency at SS in the first whole run).
