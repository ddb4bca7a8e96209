Second whole sign-off run
=========================

The second whole run (commit 3d3c0be, with the ring node's input register
and the rewritten ring bench run) passed 26 checks: the testbench with all
twelve runs, gate simulation on both netlists from four starts each, coverage
(99.2% of lines, 97.5% of branches), mutants (26 of 30 and 18 of 20),
equivalence, the RTL check, crossings, timing in both modes at every corner,
DRC, LVS, routing, the grid, power and IR drop. It failed two items.

* electrical, ``slew/func/SS: 13 pins over; worst rebuffer360/A 0.3656 ns (at
  most 0.32)``. All 13 pins are in the scan_en tree. The functional
  constraints hold scan_en at 0, so the layout's repair treated the tree's nets
  as constant and never mended them, even with the port itself buffered. The
  layout now leaves scan_en and test_mode free, since sign-off's modes hold
  them by case analysis anyway.
* clocks, ``slew/func/TT: 60.077 ps (at most 60),
  u_merge.g_entry[8].entry_data[21]/CLK``. A clock-gate copy drove 12
  merge-entry registers. Copies now drive at most 10.

Mutant survivors (the bars are met, and each is listed in the README's open
items): a merge-buffer free bit stuck at 0 (one entry never allocated, which
costs only depth), two BIST fail-flag and compare bits (the bench has no faulty
memory to show them), the write-back wait counter's bit 4 (priority timing
only), the flush term of a bitmap clock-gate enable (clock power only), and the
context-load done flag stuck at 1 (hidden by the crossing's delay).

Figures: setup slack +65.6 ps at SS and hold +11.4 ps at FF in func, power
44.8 mW over the virus run's steady window, IR drop 1.22% worst (limit 2.4%),
34,435 synthesized cells and 41,446 placed, utilization 54.5% at the end.
