1 GHz speed grade
=================

The grade ``ackgen_1g`` is release 1.1's patched RTL implemented again at a
1.0 ns core period, in the same outline, pins, keep-out, bump grid and macro
placement, with spare cells in its base layers. ``make GRADE=1g`` builds it
with the release's scripts and the grade's settings (specification, section
Speed grade at 1 GHz). The release 1.0 layout still rebuilds bit for bit from
the same scripts: after each flow change below, a release build gave the same
final DEF, netlist and scan order as the release 1.1 run.

Synthesis
---------

Synthesis of the patched RTL at 1.0 ns gave 33,011 cells (1,240 SLVT) in 14 s,
against 33,469 at 1.25 ns. Its own estimate missed the period by 18 ps, on
the path from the core reset synchronizer to ``dec_ready``.

First placement
---------------

``make closure-endpoints CLOSURE_STAGE=place`` takes every endpoint that had
less than +250 ps at release 1.0, from the release's sign-off run at SS in the
functional mode, and reports its slack on the grade's placement with ideal
clocks. The 210 endpoints fall into three groups. The A stage, the SRAM read,
H3 and the CRC trees, and the crossings had no endpoint under +250 ps at
release 1.0.

.. list-table:: Endpoints under +250 ps at release 1.0, on the grade's placement of commit 8eacf34
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst at release 1.0
     - Worst at 1 GHz, placed
     - Failing
   * - merge loop (merge buffer and write-back into intake, scheduler and look-up)
     - 61
     - +179.1 ps
     - +71.4 ps
     - 0
   * - ports (``hdr_ready`` into the header's pick logic and output register)
     - 141
     - +188.2 ps
     - +34.3 ps
     - 0
   * - scheduler (rotating encoders)
     - 8
     - +226.4 ps
     - +85.5 ps
     - 0

The budget groups at the same placement, as ``flow/reports.tcl`` gives them
with budgets scaled to the period (delay from the launching edge, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - Path
     - Delay
     - Budget
     - Slack
   * - merge loop
     - 754.9 ps
     - 720 ps
     - +186.9 ps
   * - A stage, to the SRAM pins
     - 793.1 ps
     - 720 ps
     - +121.9 ps
   * - SRAM read
     - 330.5 ps
     - 390 ps
     - +597.2 ps
   * - H3
     - 817.1 ps
     - 800 ps
     - +124.0 ps
   * - decision inputs, pin to register
     - 349.2 ps
     - 465 ps
     - +91.9 ps
   * - header outputs, register to pin
     - 249.5 ps
     - 340 ps
     - +90.5 ps

The merge loop, the A stage and H3 exceed their planning budgets by 17 to
73 ps but meet the period, because the budgets hold margin for the tree and
routing. The whole placement met 1 GHz with +34.3 ps (``hdr_ready`` into the
header), so no RTL change was needed, as the plan assumed. The first layout
(run 1, density 0.62) had +43.7 ps at placement, worst from the merge
write-back index to ``u_sched.sweep_urgent``. The same table for the routed
layout is written by ``make closure-endpoints CLOSURE_STAGE=final``: merge
loop +50.2 ps, ports +52.7 ps, scheduler +64.6 ps on the flow's extraction.

Runs
----

Each run is the whole flow to GDS, which takes 3 to 4 minutes at 4 threads.

1. **First layout** (commit a57b9fc settings, no spare cells). Hold margin
   25 ps, skid buffer's 96 word registers at the west edge. The flow's
   extraction gave setup +54.5 ps and hold +19.3 ps. Sign-off's slack check
   read +62.3 ps and +18.2 ps at FF, and its clocks check failed on the slew
   of one clock pin (see run 2). The layout had 338 SLVT
   cells (0.8%). Their slack went as follows: 221 on paths of +50 to +100 ps,
   59 of +100 to +150 ps, and 58 on paths with more than +150 ps, which need
   no SLVT.
2. **Vt recovery.** After routing, each SLVT cell takes its LVT twin, from
   the one with the most slack through it, and goes back if that slack falls
   below 50 ps. 246 of 338 went to LVT, and the worst setup fell from +54.5
   to +50.4 ps. A whole sign-off run on this layout passed 27 checks and
   failed ``clocks``, on the same pin as run 1, and ``record``:

   .. code-block:: text

      FAIL  clocks       14 of 16 items passed, 521 s
              fail slew/func/TT: 62.044 ps (at most 60), u_merge.g_entry[6].entry_data[37]$_DFF_P_/CLK; 1 of 7039 pins over

   The pin hangs on a clock gate copy with eight registers of one merge
   buffer entry, one of them 50 um east of the others, 111 um of half
   perimeter in all, with 20 fF of wire.
3. **Gate group span.** A clock gate copy now drives registers within 60 um
   of half perimeter (419 copies became 488). Sign-off's clocks check passed,
   and setup and hold read +43.6 and +22.3 ps.
4. **Spare cells** (36 groups, 396 cells, 48.8 um2, 1.2% of the cells at
   global placement). The flow's setup fell to +18.2 ps, worst on
   ``dec_ready``, which the core reset synchronizer drives through the reset
   tree to the west edge, and hold to +12.8 ps before the repair after
   routing. Without a margin, setup repair only works on paths below 0 ps
   on its estimate, and the grade's layouts came out between +18 and
   +54 ps.
5. **Setup margin of 30 ps** in the repair after the tree and after global
   routing. The extracted setup rose to +68.0 ps, and the Vt recovery took it
   to +50.0 ps, the floor. This is the grade's layout. Its whole sign-off run
   passed 28 checks with only ``record`` open (no row yet): setup +64.4 ps
   (func, SS), hold +21.7 ps (FF), power 55.89 mW (44.74 mW in the SRAMs),
   IR 1.09%, 43,935 cells and 6,197.4 um2.

6. **Release run of commit b878d48** (``make signoff SIGNOFF_FLAGS=--release``
   in a fresh clone with an empty build folder). All three levels gave
   SIGNOFF PASS with the release bars (``ackgen`` 29 passed, ``ackgen_eco``
   30, ``ackgen_1g`` 29), and every project check passed on the ECO's layout.
   On the grade's layout (run 5's) one project check failed:

   .. code-block:: text

      monitor-ring: ring of 12 um around the keep-out at 112.24, 68.48 um, 1728 um2 free of macros, 6350 cells, 2498.8 uW, 1446 mW/mm2
      monitor-ring: rings at 552 other places on a 1 um grid: median 1241, 90th percentile 1568, densest 1690 mW/mm2 with the keep-out at 51.24, 66.48 um; the ring is denser than 70% of them
      check monitor-ring: FAIL 1446mW/mm2 1568mW/mm2

   The ring holds only header cells and the clock buffers that serve them.
   The densest other rings lie over the spine, where the merge buffer, the
   intake, the update pipeline, the BIST registers and their clock tree run
   at 1 GHz and were packed to the placement's target density of 0.62. At
   800 MHz the same check passes with 1,196 against 1,180 mW/mm2.
7. **Two attempts on the monitor ring.** (a) Cells whose loads all lie in the
   header region (top-level logic that synthesis shared across units and
   repair buffers, 260 of them) joined the region after the tree: 1,469
   against 1,563 mW/mm2, still failing, and left out. (b) A placement target
   density of 0.55 for the grade spreads the spine: 1,430 against
   1,385 mW/mm2, denser than 96% of the other rings, with setup +50.2 ps and
   hold +17.4 ps on the flow's extraction and no repair after routing. This
   is the grade's setting from commit 8eacf34 on. Its whole sign-off run
   (``--record``) gave SIGNOFF PASS, 28 passed with the record written: setup
   +57.3 ps (func, SS) and +330.2 ps (shift), hold +17.3 ps at FF, power
   55.85 mW, IR 1.08% on VDD and 1.02% on VSS (plain grid 1.35% and 1.27%),
   43,955 cells and 6,204.4 um2. Every project check and the hand-off
   read-back passed on that layout in the same session (skew 36.1 ps and
   insertion 260.6 ps at SS, SLVT 0.2%, SRAMs 3.73 mW and up, models within
   0.8 ps of flat timing).
8. **Release run of commit e9e5ab1** (``make signoff SIGNOFF_FLAGS=--release``
   in a fresh clone with an empty build folder, 77.1 minutes, exit 0), the
   first over all three levels with the density of 0.55. All three levels
   gave SIGNOFF PASS with the release bars (``ackgen`` 29 passed,
   ``ackgen_eco`` 30, ``ackgen_1g`` 29), every project check passed on the
   ECO's and on the grade's layout (monitor ring 1,430 against
   1,385 mW/mm2), and both hand-offs were written and read back. The grade's
   final DEF is byte for byte the one of run 7b, and its figures are the
   same to the last digit. Excerpt: ``runs/signoff_release12_excerpt.txt``
   (run 6's is ``runs/signoff_release12_run1_excerpt.txt``).

Equivalence
-----------

CI's equivalence check of the grade's netlist with spare cells ended
undecided after 927 s, and so did the release's netlist, which CI had proven
before. The check passed the synthesis stages through the build folder's
link, which eqcheck ignores. With the real path it proves each netlist in
13 s, the grade's with its 36 spare flops, which have no partner in the RTL
and drive nothing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (run 1)
     - Release run's layout (run 5)
     - Commit 8eacf34 (run 7b; the same layout in run 8)
   * - setup at SS, func (sign-off)
     - +62.3 ps
     - +64.4 ps
     - +57.3 ps
   * - hold at FF (sign-off)
     - +18.2 ps
     - +21.7 ps
     - +17.3 ps
   * - SLVT cells (share, ``make check-vt``)
     - 338 (0.8%)
     - 43 (0.1%)
     - 90 (0.2%)
   * - clock gate copies
     - 419
     - 490
     - 490
   * - cells
     - 42,875
     - 43,935 (396 spare)
     - 43,955 (396 spare)
   * - monitor ring against the bar (``make check-monitor-ring``)
     - not run
     - 1,446 against 1,568 mW/mm2, FAIL
     - 1,430 against 1,385 mW/mm2
   * - power of the virus run
     - not run
     - 55.89 mW
     - 55.85 mW

What was not run
----------------

The hold check inside a chip's flat timing is estimated from the block's
figure only (the chip takes 4 to 6 ps from it). The SRAM views are typical
only, so paths through the macros, the power and the IR drop are estimates.
