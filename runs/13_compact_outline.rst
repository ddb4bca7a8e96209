Compact outline at 800 MHz
==========================

Release 1.4 builds release 1.3's function (ID 0x41434B03) again at 800 MHz
in a die of 151.20 x 108.00 um, the level ``ackgen_compact`` (specification,
section Compact outline at 800 MHz). ``make GRADE=compact gds`` builds it in
build/ackgen_compact and ``make GRADE=compact level-signoff`` signs it off
with its project checks and hand-off. Figures are from the ``--record`` run on
commit 853c2cd's layout (recorded in commit 977af80) unless a run is named.
The first layout took 4 minutes from synthesis to GDS on 4 threads, so each
idea below was judged on a whole layout and a partial sign-off.

The release 1.0, 1.1, 1.2 and 1.3 layouts did not move. After each flow
change below, a release and a grade build from the changed scripts gave the
same floorplan database, and the release build the same final DEF, netlist
and scan order as the release 1.3 run (final DEF sha256 a20c963f...).

Outline
-------

At the start of placement the cells take 5,201 um\ :sup:`2` with every flop
as its scan twin, the spares 49 um\ :sup:`2`, taps about 120 um\ :sup:`2` and
the macros 4,390 um\ :sup:`2`. The core of 146.88 x 103.68 um less the
keep-out has 14,653 um\ :sup:`2`, so the starting utilization is 66.6%
(``make check-floorplan``, band 67% within 1.5 points). The die has
16,330 um\ :sup:`2` against the goal of 16,400, 19.9% less than the
release's 20,379.

Runs that decided the floorplan
-------------------------------

Run 1, commit 06de635: the release's regions in the smaller core, a 30 um
spine, 3.4 um context channels, placement density 0.75, the skid buffer at
the west edge and spare groups by region. The layout closed on the first try,
with 0 routing violations and +147.1 ps of setup after routing on the flow's
extraction. The global route warned of crowding (GRT-9012: 9% of the die
asks for more than detailed routing can fill, up to 132% near
(66.1, 66.1) um, the spine's east edge), and detailed routing still ended
clean. A whole sign-off run gave 28 passes and failed only the record check,
which had no row yet: setup +157.1 ps at SS, hold +19.3 ps at FF, 45.16 mW.
Every project check passed but the monitor ring:

.. code-block:: text

   monitor-ring: ring of 12 um around the keep-out at 103.60, 62.00 um, 1728 um2 free of macros, 6306 cells, 1963.3 uW, 1136 mW/mm2
   monitor-ring: rings at 330 other places on a 1 um grid: median 1047, 90th percentile 1357, densest 1449 mW/mm2 with the keep-out at 41.60, 65.00 um; the ring is denser than 71% of them
   check monitor-ring: FAIL 1136mW/mm2 1357mW/mm2

Every other place lies over the spine, where a ring is about half macro. The
densest held 1.34 mW in 677 um\ :sup:`2` of cells (merge buffer 0.48 mW,
clock tree 0.36, BIST 0.21), against 1.96 mW in 943 um\ :sup:`2` around the
keep-out (header 1.66, clock tree 0.30). The spine had packed to 71%, with
two thirds of the scheduler in it, while the header ring stood at 55%.

Trial, build/compact_d65: run 1 at a placement density of 0.65, to spread
the spine into the emptier west and east strips. Routing was no better
(GRT-9012 on 11% of the die, up to 133%) and setup after routing fell to
+125.9 ps, so the density stayed at 0.75.

Run 2, commit 853c2cd: the update stage joins the header in the region
around the keep-out. It is the hottest unit beside the header (1.37 W/mm\
:sup:`2` of cell area in run 1's virus run, against 1.67 for the header,
0.91 for the merge buffer and 0.61 for the scheduler), and it sat mostly
beside the header region already. Its 356 um\ :sup:`2` take the ring to 73%.
Setup after routing +152.0 ps, hold +22.7 ps, no crowding warning, and:

.. code-block:: text

   monitor-ring: ring of 12 um around the keep-out at 103.60, 62.00 um, 1728 um2 free of macros, 8346 cells, 2446.6 uW, 1416 mW/mm2
   monitor-ring: rings at 330 other places on a 1 um grid: median 1003, 90th percentile 1278, densest 1366 mW/mm2 with the keep-out at 41.60, 62.00 um; the ring is denser than 100% of them
   check monitor-ring: PASS 1416mW/mm2 1278mW/mm2

``make congestion`` maps the routing demand after the tree (RUDY over
2.16 um tiles) and marks the crowded places of a global route
(``runs/ackgen_compact_congestion.png``). Neither run's route after the tree
had a crowded place; the 99th percentile of demand was 174.2 um/um\ :sup:`2`
in run 1 and 179.5 in run 2, highest in the spine and along the keep-out's
west side.

Density by region
-----------------

``make region-density`` on the final layouts. The shares are of each unit's
own cell area.

.. csv-table:: Cell density by region and where the scheduler, merge buffer, update stage and header lie
   :header: Region, Free (um2), "Run 1", "Run 2", "Scheduler (run 2)", "Merge (run 2)", "Update (run 2)", "Header (run 2)"

   west strip, "1,785", 36.0%, 25.5%, 20.5%, 2.1%, 0.1%, 0.0%
   "west column, above and below", 281, 71.5%, 61.1%, 4.6%, 5.9%, 0.0%, 0.0%
   spine, "3,105", 70.6%, 70.2%, 73.5%, 28.7%, 0.4%, 0.6%
   "east column, above and below", 281, 58.6%, 38.4%, 0.0%, 2.0%, 0.0%, 0.3%
   context row and channels, 682, 57.0%, 54.6%, 0.5%, 0.0%, 0.0%, 0.1%
   east strip beside the context row, 578, 31.8%, 16.6%, 0.0%, 2.3%, 0.0%, 0.3%
   header ring around the keep-out, "1,728", 54.6%, 73.0%, 0.0%, 0.0%, 88.8%, 83.0%
   rest east of the east column, "1,755", 82.5%, 83.2%, 0.9%, 59.0%, 10.6%, 15.8%

The scheduler left the west strip as planned, but for the spine rather than
east of the east column, because the timing-driven placement packs the spine
to the target density of 0.75 and leaves the west strip's northern half
empty. The spine at 70% is well above the plan's 45%, and it routed clean.
The west strip keeps the intake (85% of its cells) beside the ``dec_*`` pins.

Worst paths by group
--------------------

``make closure-groups`` on run 2, setup at SS in the functional mode on the
flow's parasitics (placement estimate, global route after the tree, and the
routed extraction), with the count of endpoints under +100 ps. An endpoint
counts in the group of its own worst path, so the SRAM read and the ring
ports, which end on registers whose worst paths start elsewhere or keep more
than 1 ns, have no row.

.. csv-table:: Worst setup slack by group, run 2 (ps, endpoints under +100 ps)
   :header: Group, Placed, Global route, Final

   merge loop, "+163.4 (0)", "+72.1 (2)", "+152.0 (0)"
   A stage (SRAM inputs), "+298.8 (0)", "+248.3 (0)", "+196.5 (0)"
   H3 and the CRC, "+306.0 (0)", "+180.8 (0)", "+252.6 (0)"
   header outputs (``hdr_ready`` and ``hdr_*``), "+169.0 (0)", "+133.7 (0)", "+190.6 (0)"
   decision inputs, "+247.3 (0)", "+240.8 (0)", "+247.0 (0)"
   scheduler, "+156.2 (0)", "+105.5 (0)", "+170.4 (0)"
   crossings, "+555.6 (0)", "+506.8 (0)", "+524.9 (0)"

At global route, before its repair, run 1 had the merge loop at +32.7 ps
(16 endpoints under +100) and the A stage at +3.3 ps (42), and run 2 only
two merge loop endpoints under +100 (into ``u_intake.ready_reg``). Sign-off's
worst setup path is the merge loop into the scheduler
(``u_sched.sweep_urgent``, +170.6 ps), and its worst hold path
``u_header.h3_state[43]`` (+22.2 ps at FF).

Power grid
----------

The hot-spot straps come from the layout's own drop estimate after the tree
(18 tiles within 15% of the worst drop, all reinforced, 0.93% before and
0.83% after on the flow's estimate). On the virus run the plain grid dropped
1.08% on VDD and 1.01% on VSS, the reinforced grid 0.91% and 0.76%, against
2.4% at the run's power. The worst VDD point moved from the west bank column's
foot (27.8, 21.6 um) to the west strip (18.5, 72.1 um), 1.19 mV lower.

Before and after
----------------

.. list-table:: The release (release 1.1, release 1.3 run of commit 3d72f0d) against the compact outline (``--record`` run of run 2)
   :header-rows: 1

   * - Figure
     - Release
     - Compact outline
   * - die
     - 168.48 x 120.96 um, 20,379 um\ :sup:`2`
     - 151.20 x 108.00 um, 16,330 um\ :sup:`2`
   * - starting utilization
     - 52.6%
     - 66.6%
   * - setup at SS, functional and shift
     - +179.1 ps, +492.1 ps
     - +170.6 ps, +559.8 ps
   * - hold at FF
     - +10.6 ps
     - +22.2 ps (goal +15)
   * - port skew
     - 15.4 ps
     - 9.4 ps
   * - power of the virus run
     - 44.87 mW
     - 44.94 mW (+0.15%)
   * - static IR, reinforced grid
     - 0.86% VDD, 0.77% VSS
     - 0.91% VDD, 0.76% VSS
   * - monitor ring against its bar
     - 1,196 against 1,180 mW/mm2
     - 1,416 against 1,278 mW/mm2
   * - clock skew and insertion at SS
     - 31.6 ps, 239.9 ps
     - 30.3 ps, 245.1 ps
   * - cells synthesized, placed
     - 33,457, 40,938
     - 33,045, 43,104 (396 spare)
   * - cell area, wire length
     - 5,893.7 um\ :sup:`2`, 329,535 um
     - 6,104.0 um\ :sup:`2`, 330,487 um
   * - SLVT share
     - 0.3%
     - 0.5%
   * - scan
     - 16 chains of 439 to 440 flops
     - 16 chains of 440 to 441 flops, 36 spare flops off them, every chain flushed

The power is about the release's: the MigReq logic, the spare flops on
``clk`` and the extra hold cells (hold margin 25 ps against 15) add a little,
and the wire length is the same.

What failed or went unchecked
-----------------------------

#. Run 1's monitor ring, above. The rule of the check did not change.
#. The trial at density 0.65, above.
#. The closure-group script first routed globally inside a ``switch`` branch
   whose label the floorplan check's layer rule read as a routing command
   without a layer limit, and CI's floorplan check failed on it. The script
   now uses plain ``if`` branches.
#. Run 1's hand-off read-back is not a record of run 1: the floorplan script
   changed for run 2 while run 1's checks ran, and ``make handoff`` rebuilt
   the layout as run 2 before writing the views. Run 1's other project checks
   had run before the change. Run 2's hand-off was written and read back in
   the ``--record`` run.
#. The scheduler's room was derived before layout but not enforced; it ended
   in the spine, and the west strip stays a quarter full.
#. The SRAMs have a typical timing view only, as at every level, so paths
   through them, the power and the IR figures are estimates.
