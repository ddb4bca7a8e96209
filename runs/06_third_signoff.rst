Third whole sign-off run
========================

The third whole run, on the layout that ``make gds`` built from commit 5898cbd,
gave SIGNOFF PASS with 28 checks passed and five not applicable (frozen,
antenna, rebuilt, levels, faults). It took the two fixes that the second run
asked for: the layout now leaves scan_en and test_mode free, so the scan_en
tree is repaired like any other net, and each clock-gate copy drives at most 10
registers.

============================ ================== ==================
Figure                       Second run         Third run
============================ ================== ==================
slew misses (SS)             13 (scan_en tree)  0
clock pin slew at TT         60.077 ps          59.3 ps
setup slack, func SS         +65.6 ps           +161.1 ps
hold slack, FF               +11.4 ps           +10.2 ps
power, virus window          44.8 mW            44.9 mW
IR drop, worst rail          1.22%              1.11%
placed cells                 41,446             41,857
============================ ================== ==================

Power and drop of the plain grid were judged in a separate run of the power
and ir checks on the same commit built with ``GRID=plain``. The hot-spot straps
changed little, because the worst drop lies over the context banks in the
south-east, away from the scheduler and CRC tiles that the straps cover.

========== ===================== =====================
Rail       Plain grid            Reinforced grid
========== ===================== =====================
VDD        7.27 mV (1.04%)       7.16 mV (1.02%)
VSS        7.89 mV (1.13%)       7.80 mV (1.11%)
========== ===================== =====================

The maps are ``ir_plain_VDD.png``, ``ir_plain_VSS.png``,
``ir_reinforced_VDD.png`` and ``ir_reinforced_VSS.png`` beside this record,
drawn by ``make ir-maps`` from the runs' voltage files.

The project's own clock check first counted the clock pins of the clock gates
as sinks and read 87.9 ps of skew at SS on this layout (gates 176.4 to
199.5 ps, registers 215.0 to 240.7 ps, SRAMs 233.8 to 264.3 ps). A gate is a
cell of the tree, one cell ahead of its registers, and sign-off's clock-gating
checks hold its enable to that pin, so the check now takes registers and SRAM
clock pins as the sinks and lists the gates apart: 49.3 ps at SS and 22.9 ps at
FF. The sign-off command's own figure over registers is 24.2 ps.

Not run: the whole ``make signoff`` from a clean checkout in one go. The
stages were built with ``make gds`` from committed files and the sign-off run
was started by hand on the result.
