Power recovery on the compact outline
=====================================

Release 1.5 adds clock gates to release 1.3's RTL and builds it in the
compact outline at 800 MHz, the level ``ackgen_compact_lp`` (specification,
section Power recovery on the compact outline). ``make GRADE=compact_lp gds``
builds it in build/ackgen_compact_lp and ``make GRADE=compact_lp
level-signoff`` signs it off with its project checks and hand-off. Figures
are from the ``--record`` run on commit 6838ac6's layout (recorded in commit
04bc0f5), and the compact's from the release 1.4 run, unless a run is named.
Power is the sign-off power check's figure on the bench's virus run, at TT,
with each SRAM's 0.72 mW adder.

The first layout met the goal. It took 7 minutes from synthesis to GDS on
4 threads, and its whole sign-off passed with 28 checks on the first run.

Power before and after
----------------------

``scripts/power_split.py`` reads the sign-off run's instance table and the
final netlist. It names a cell's unit from its instance name, gives an
anonymous cell to the unit that takes over half of its fan-out, and keeps the
tree's buffers apart.

.. code-block:: text

   $ python3 scripts/power_split.py build/signoff/ackgen_compact --compare build/signoff/ackgen_compact_lp
     kind                      before     after    change
     registers                  3.909     3.104    -0.806
     clock gates                0.413     0.474    +0.061
     clock tree buffers         2.364     2.301    -0.063
     hold buffers               0.071     0.104    +0.033
     spare cells                0.036     0.036    -0.000
     other logic                2.037     2.051    +0.014
     SRAM macros               27.465    27.465    +0.000
     u_mbist                    0.689     0.072    -0.618
     u_ring                     0.199     0.046    -0.153
     u_merge                    1.436     1.499    +0.063
     u_header                   1.825     1.813    -0.011
     total_mw                  44.936    44.174    -0.762

.. list-table:: Saving of each source, virus run (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Source
     - Budget before layout
     - Measured
     - Gate cells
   * - BIST capture, 648 flops (``u_mbist``)
     - about 0.38
     - 0.618
     - 80, 0.032 mW
   * - core side of the ring, 159 flops (``u_ring``)
     - about 0.09
     - 0.153
     - 16, 0.006 mW
   * - header queue, 556 flops
     - about 0.27 to 0.36
     - not gated
     -
   * - clock tree
     - margin, a trial
     - 0.063 (the same settings; fewer sinks)
     -
   * - other units (merge, header, update, hold cells)
     -
     - -0.072
     -
   * - total
     - 0.54 asked
     - 0.762
     -

Both gated sources saved more than their budget, because an idle flop's
clock pin and the leaf wire to it cost more than the Liberty figure for the
cell alone. The merge buffer took 0.063 mW more and the hold cells 0.033 mW,
from a placement that moved around the new gate copies. The SRAMs stayed at
36.105 mW, and every SRAM passes the SRAM power check at 3.01 mW.

In the virus run 2,599 of the 7,044 flops (36.9%) sit behind a gate that
never opens in the power window, against 1,792 (25.4%) on the compact. Of
the 4,591 gated flops that is 56.6%. Another 1,936 flops are ungated and
never change in the window (1.73 mW); the header queue's 556 are among them.

Power on a lighter test
-----------------------

``make GRADE=compact_lp power-test`` gives the project's own figure for one
more test of the locked bench, the random test with the spread mix
(``+test=random +mix=spread +seed=1``), from the flow's power report
(OpenROAD ``report_power``) on that test's activity. The bench runs around
the final netlist and records the block's inputs; the netlist alone is then
replayed from that record, compared with the bench's headers (24,400 samples,
0 differ), and writes a SAIF of a 3 us window in the second round of traffic
(27.5 to 30.5 us, ``dec_valid`` high 92.8% and ``hdr_valid`` 49.9% of it).
The report reads the layout, its parasitics and the TT Liberty. Its SRAM
figure is the Liberty's alone, without the sign-off command's 0.72 mW a
macro.

.. list-table:: Random test, flow's power report (mW, SRAMs without the adder)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Compact, release 1.4
     - Power recovery
     - Change
   * - total
     - 36.729
     - 35.960
     - -0.769
   * - standard cells
     - 9.309
     - 8.539
     - -0.770
   * - sequential
     - 4.024
     - 3.226
     - -0.798
   * - combinational
     - 2.556
     - 2.599
     - +0.043
   * - clock
     - 2.732
     - 2.717
     - -0.015
   * - SRAM macros
     - 27.420
     - 27.420
     - 0.000

The random test is not lighter than the virus run in the standard cells
(9.309 against 8.951 mW by the same flow on the virus run of the compact,
where sign-off gives 8.831), probably because ``hdr_ready`` falls in it and
the header queue then loads, which was not checked. The saving is the same as on the virus run, since BIST
and the ring are idle in both. The flow's figure leaves the 648 SRAM read
data pins unannotated (no SAIF name matches them) and counts one extra
toggle for every net that is high when the window opens.

Gating paths
------------

``make gating-paths`` reads setup and hold into the enable of every gate
copy on the final database, one corner and mode to a session.

.. code-block:: text

   gating: func  slow u_mbist.u_ctx_capture_gate.u_icg          16 copies  setup    945.5 ps  hold    158.4 ps
   gating: func  slow u_mbist.u_state_capture_gate.u_icg        64 copies  setup    635.9 ps  hold    190.0 ps
   gating: func  slow u_ring.u_regs.u_core_gate.u_icg           16 copies  setup    583.4 ps  hold    319.0 ps
   gating: func  slow all 56 gates, 596 copies  worst setup 223.9 ps  worst hold 120.2 ps
   gating: func  fast all 56 gates, 596 copies  worst setup 655.9 ps  worst hold 64.4 ps
   gating: shift slow all 56 gates, 596 copies  worst setup 8973.9 ps  worst hold 120.2 ps
   gating: shift fast all 56 gates, 596 copies  worst setup 9405.9 ps  worst hold 64.4 ps

The new gates' enables are registers a cycle ahead, so they have hundreds of
picoseconds to spare in both modes.

Worst paths by group
--------------------

``make GRADE=compact_lp closure-groups`` on the layout, setup at SS in the
functional mode on the flow's parasitics (placement estimate, global route
after the tree before its repair, and the routed extraction), with the count
of endpoints under +100 ps, against the compact's run 2 (placed, global
route, final).

.. csv-table:: Worst setup slack by group (ps, endpoints under +100 ps)
   :header: Group, Placed, Global route, Final, Compact final

   merge loop, "+147.0 (0)", "+87.7 (5)", "+151.0 (0)", "+152.0 (0)"
   A stage (SRAM inputs), "+280.8 (0)", "+186.3 (0)", "+278.2 (0)", "+196.5 (0)"
   H3 and the CRC, "+290.1 (0)", "+186.0 (0)", "+202.6 (0)", "+252.6 (0)"
   header outputs (``hdr_ready`` and ``hdr_*``), "+231.9 (0)", "+165.8 (0)", "+146.5 (0)", "+190.6 (0)"
   decision inputs, "+228.4 (0)", "+200.7 (0)", "+217.2 (0)", "+247.0 (0)"
   scheduler, "+174.5 (0)", "+22.3 (2)", "+163.0 (0)", "+170.4 (0)"
   crossings, "+509.1 (0)", "+510.4 (0)", "+486.9 (0)", "+524.9 (0)"
   other ports (SRAM enables and the new gates' test enables), "+219.4 (0)", "+114.8 (0)", "+180.7 (0)", not listed

At global route, before its repair, the scheduler's ``sweep_urgent`` had
+22.3 ps and the merge loop five endpoints under +100 ps; the route stage's
repair took both back above +150 ps. The new gates appear only through their
test enables (``scan_en`` into 96 more gate copies, +114.8 ps at global
route). Sign-off's worst setup path runs from ``hdr_ready`` into the output
register (``u_header.out_header[122]``, +154.5 ps), where the compact's was
the merge loop into ``u_sched.sweep_urgent`` (+170.6 ps), and its worst hold
at FF is ``u_header.h3_state[49]`` (+19.8 ps).

Clock tree trial
----------------

One trial widened the tree's leaf clusters from 24 sinks within 40 um to 40
within 60 um, on the same placement, in a build of its own.

.. list-table:: Tree trial
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact's settings
     - 40 sinks within 60 um
   * - leaf buffers
     - 163
     - 157
   * - power of the virus run
     - 44.174 mW
     - 44.085 mW
   * - clock power (sign-off figure)
     - 2.774 mW
     - 2.696 mW
   * - skew at SS, project check
     - 39.1 ps
     - 47.7 ps
   * - insertion at SS
     - 249.4 ps
     - 253.4 ps
   * - setup after routing, flow extraction
     - +146.5 ps
     - +138.2 ps
   * - hold after routing, flow extraction
     - +19.9 ps
     - +19.8 ps

It saved 0.089 mW for 8.6 ps more skew. The goal was met without it, so the
tree keeps the compact's settings and the trial's flow change was not
committed.

Monitor ring and IR drop
------------------------

.. code-block:: text

   monitor-ring: ring of 12 um around the keep-out at 103.60, 62.00 um, 1728 um2 free of macros, 8452 cells, 2566.3 uW, 1485 mW/mm2
   monitor-ring: rings at 330 other places on a 1 um grid: median 718, 90th percentile 1137, densest 1232 mW/mm2 with the keep-out at 40.60, 65.00 um; the ring is denser than 100% of them
   check monitor-ring: PASS 1485mW/mm2 1137mW/mm2

On the compact the ring read 1,416 mW/mm2 against 1,278. About half of the
648 BIST capture registers lie in the spine (295 between x 36 and 60 um),
over which all 330 comparison places lie, and gating them lowered the bar by
141 mW/mm2. The ring rose by 69 mW/mm2 with the new placement (2.45 to
2.57 mW over its 1,728 um\ :sup:`2`). The margin is now 348 mW/mm2 (31%).

.. list-table:: Static drop of the virus run
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD
     - VSS
   * - plain, before the hot-spot straps
     - 7.55 mV, 1.08%
     - 7.01 mV, 1.00%
   * - reinforced
     - 6.43 mV, 0.92%
     - 5.17 mV, 0.74%
   * - compact, reinforced
     - 0.91%
     - 0.76%

Both worst points lie at the state banks of the west column, as on the
compact, against a limit of 2.4% at the run's power. The straps over the
hot spots come from this layout's own drop estimate in the route stage, and
the maps before and after share one colour scale
(build/ackgen_compact_lp/ir_maps/compare).

Other figures
-------------

.. list-table:: Power recovery against the compact outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact, release 1.4
     - Power recovery
   * - power of the virus run
     - 44.936 mW
     - 44.174 mW
   * - setup at SS, func / shift
     - +170.6 / +559.8 ps
     - +154.5 / +520.1 ps
   * - hold at FF
     - +22.2 ps
     - +19.8 ps
   * - clock skew and insertion at SS (project check)
     - 30.3 / 245.1 ps
     - 39.1 / 249.4 ps
   * - port skew (sign-off)
     - 9.4 ps
     - 14.5 ps
   * - cells synthesized / placed
     - 33,045 / 43,104
     - 33,144 / 43,735
   * - cell area
     - 6,104.0 um2
     - 6,180.1 um2
   * - clock gate cells
     - 482
     - 596
   * - SLVT
     - 0.5%
     - 0.5% (207 cells)
   * - scan chains
     - 16 of 440 to 441
     - 16 of 440 to 441, each flushed
   * - spare cells
     - 396 in 36 groups
     - 396 in 36 groups, worst distance 29.5 um (ring region)

What failed on the way
----------------------

The plain-grid layout, built only for the IR map before the hot-spot straps,
kept one M6 short after the router's last round, beside the west pin
``wd_in[25]`` of state bank 5, between that pin's write-data net and a scan
net from the bank's read register. The flow's extraction refused the layout
(RCX-0577). Routing the two nets again first only moved the short to the next
scan net. The route stage now takes the wires off the nets of any violation
left and routes them again among the others, at most three times, and the
plain grid routed clean after two passes. The reinforced layout routes clean
and skips this, and its final DEF stayed byte for byte the same.

The gate proof's second bad case was first the state capture gate opened by
``ctx_check_read``. The proof passed on it, rightly: ``state_ce`` implies
``ctx_ce``, so that gate only opens more often. The case is now the context
gate opened by ``state_check_read``, which misses the context reads at
addresses 128 to 255 and fails.

The first release run (commit 6678e2d) signed off three levels side by
side. At their timing step three sign-off runs and a CI run took the
machine's 47 GB, and the grade's sign-off run was killed for memory. The
second (commit a4cdc1a) used two lanes, but the makes inside a lane shared
the two job slots, so the grade's hand-off check ran beside the hand-off it
checks and found no views. Every make inside a lane now runs one job at a
time (commit 3746676). A clean build of that commit gave the release's, the
grade's and the compact's final DEFs byte for byte those of the release 1.4
run; its release run did not finish in the time left. The release run of
commit f2a4f63 (below) finished.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
f2a4f63 with an empty build folder took 152 minutes and exited 0: the eight
layouts in about 15 minutes at four jobs, then the two lanes. All six
verdicts were SIGNOFF PASS with the release bars: ``ackgen`` 29 passed,
``ackgen_eco`` 30, ``ackgen_1g`` 29, ``ackgen_1g_eco`` 31, ``ackgen_compact``
29 and ``ackgen_compact_lp`` 29, each with its record check. The log holds
136 project check lines, all PASS, and no FAIL line; on the power recovery's
layout they include the LEF comparison with the compact outline's hand-off,
the gate proof (248 registers, 13,913 equivalences) and the gating paths.
The final DEFs of the release, the grade and the compact outline were byte
for byte those of the release 1.4 run (sha256 a20c963f..., 2d227568...,
e794f55b...), and the power recovery's that of its ``--record`` run
(8cea0541...), so every figure of this record stands for the release run
too: power 44.174 mW, hold at FF +19.8 ps, setup at SS +154.5 ps, port skew
14.5 ps, IR 0.92% reinforced. Excerpt: ``runs/signoff_release15_excerpt.txt``.

What was not done
-----------------

The header queue is not gated, and no logic was moved into the ring. The
tree trial was not kept. The power on the random test comes from the flow's
report on one test's activity, and glitch power is left out of both figures.
The power test's bad inputs are committed as ``make GRADE=compact_lp
power-test-cases`` (run once on the power recovery's layout after the
release run, 1.2 minutes, all three failing as expected): a window before
the traffic (dec_valid high 0.0% of the window, below 50%), a window past
the end of the recording (the replay stops: the recording ends at
38,736.9 ns) and a test the bench does not know (the bench ends without
BENCH PASS). Its annotation check (at least 95% of the cell outputs from the
SAIF) has no case, and the cases need a layout and a sign-off run, so CI
does not run them.
The SRAM views are typical-only, so every SRAM figure here is an estimate.
