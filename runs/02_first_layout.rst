First layout and the plan's stage budgets
=========================================

The first pass of the flow took the RTL at 16 entries to GDS in under four
minutes at four threads. Placed timing met at the slow corner with OCV (WNS
+111.8 ps), routing had no overflow and no router markers, but three of the
plan's placement budgets were missed while total slack stayed positive.

==================================== ========== ======== ==========
Path (SS, after placement)           Budget     Before   After
==================================== ========== ======== ==========
merge loop group                     900 ps     1,074.6  896.4
header mux, assembly, CRC stage 1    1,000 ps   1,065.1  846.7
register to SRAM pins                900 ps     952.0    836.2
SRAM read data to its register       390 ps     325      (met)
decision input                       715 ps     329      (met)
header output                        590 ps     331      (met)
==================================== ========== ======== ==========

The paths were read from the placement report. None was long because of wire.
The merge group's worst path was two ripple adders in series inside U (the
READ span plus one, then the PSN add), the header path was a 93-load select
followed by a ripple decrement, and the SRAM path was the 32-entry tag compare
in front of the bank port request. The fix was in the RTL (commit fc9fcb3): the
span and the upper PSN bits plus one are registered at R so that U keeps an
11-bit add with a carry select, the header select is registered once per byte
lane with a borrow-chain decrement, and both tag compares run a cycle early
into registered match vectors. Outputs stayed cycle-exact against the previous
RTL in 112 side-by-side runs of 200,000 cycles. The merge loop now has about
4 ps of margin against its budget, which varies by about 30 ps between runs.

Runs: ``make synth place`` in scratch build folders on commits e8c973a
(before) and fc9fcb3 (after).
