Runs
====

Each row is a run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, in the functional mode unless noted.
DRC counts the router's markers, and for sign-off runs also the KLayout deck's
markers outside the rules that stock blocks break. Cells are placed cells,
taps, clock tree and repair buffers included, and area is their standard-cell
area as the sign-off command gives it. Runs before the clean run did not
record that area.

.. csv-table::
   :header: Run, Commit, Stage, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Cells, Area (um2), Record

   "first layout, 16 entries", c2bfe98, GDS, +131, 0, +13.4, 0, 0, "32,619", not recorded, first synthesis; first layout
   "32 entries, tree rework", e8c973a, GDS, +170.3, 0, +9.5, 0, 0, "38,785", not recorded, clock tree
   stage budgets in RTL, fc9fcb3, GDS, +215.7, 0, +8.6, 0, 0, "39,569", not recorded, first layout
   first whole sign-off, fc9fcb3, sign-off, -266 (shift), -266 (shift), -108 (shift), 0, 0, "39,569", not recorded, first whole sign-off
   partial sign-off (slack), e38b57e, sign-off, +256, 0, +10.5, 0, not run, "39,911", not recorded, first whole sign-off
   second whole sign-off, 3d3c0be, sign-off, +65.6, 0, +11.4, 0, 0, "41,446", not recorded, second whole sign-off
   third whole sign-off (PASS), 5898cbd, sign-off, +161.1, 0, +10.2, 0, 0, "41,857", "5,932.1", third whole sign-off
   clean whole sign-off (PASS), 02982dc, sign-off, +161.1, 0, +10.2, 0, 0, "41,857", "5,932.1", clean whole sign-off
   "header region, flops left out (timing, power, IR)", before 7e11e6e, sign-off partial, +225.9, 0, +12.0, 0, 0, not recorded, not recorded, IR hot spots and the monitor
   "header region with its flops (timing, power, IR)", before 7e11e6e, sign-off partial, +133.0, 0, +10.6, 0, 0, not recorded, not recorded, IR hot spots and the monitor
   "clock cells in the region (timing, power, IR)", before c1b664d, sign-off partial, +179.1, 0, +10.6, 0, 0, not recorded, not recorded, IR hot spots and the monitor
   whole sign-off of the new floorplan (PASS), 1fb4c80, sign-off, +179.1, 0, +10.6, 0, 0, "40,893", "5,888.2", IR hot spots and the monitor
   release run (PASS with the release bars), d0abb62, sign-off, +179.1, 0, +10.6, 0, 0, "40,893", "5,888.2", release run
   "ECO, first edit (frozen, equiv, rtl)", before 3cd2aad, ECO sign-off partial, +159.5 (flow), 0, +10.9 (flow), 0, 0, "40,911", not recorded, functional ECO
   "ECO with two copied cones (frozen, equiv, rtl PASS)", 3cd2aad, ECO sign-off partial, +159.5 (flow), 0, +10.9 (flow), 0, 0, "40,938", not recorded, functional ECO
   "ECO, physical checks (old bench)", 3cd2aad, ECO sign-off partial, +179.1, 0, +10.6, 0, 0, "40,938", "5,893.7", functional ECO
   "ECO whole sign-off, --record (PASS)", 4904936, ECO sign-off, +179.1, 0, +10.6, 0, 0, "40,938", "5,893.7", functional ECO
   "release 1.1 run: release 1.0 and ECO sign-off (both PASS with the release bars)", 1316a7c, sign-off, +179.1, 0, +10.6, 0, 0, "40,938", "5,893.7", functional ECO
   "1 GHz grade, first layout, no spare cells (slack, clocks)", a57b9fc, sign-off partial, +62.3, 0, +18.2, 0, not run, "42,875", not recorded, 1 GHz speed grade
   "1 GHz grade, Vt recovery (whole sign-off: clocks fail)", before e857fff, sign-off, +46.8, 0, +18.2, 0, 0, "42,875", "6,092.3", 1 GHz speed grade
   "1 GHz grade, gate group span (slack, clocks)", before e857fff, sign-off partial, +43.6, 0, +22.3, 0, not run, not recorded, not recorded, 1 GHz speed grade
   "1 GHz grade, spare cells and setup margin (whole sign-off)", e857fff, sign-off, +64.4, 0, +21.7, 0, 0, "43,935", "6,197.4", 1 GHz speed grade
   "1 GHz grade, --record (PASS)", 069a0b9, sign-off, +64.4, 0, +21.7, 0, 0, "43,935", "6,197.4", 1 GHz speed grade
   "release 1.2 run: release 1.0, ECO and grade sign-off (all PASS with the release bars; grade's monitor check fails)", b878d48, sign-off, +64.4 (grade), 0, +21.7 (grade), 0, 0, "43,935", "6,197.4", 1 GHz speed grade
   "1 GHz grade at placement density 0.55, --record (PASS; every project check passes)", 8eacf34, sign-off, +57.3, 0, +17.3, 0, 0, "43,955", "6,204.4", 1 GHz speed grade
   "release 1.2 run: release 1.0, ECO and grade sign-off (all PASS with the release bars; every project check passes on the ECO's and the grade's layouts)", e9e5ab1, sign-off, +57.3 (grade), 0, +17.3 (grade), 0, 0, "43,955", "6,204.4", 1 GHz speed grade
   "MigReq ECO, one buffer for the CRC inversions (flow)", before 1a42fce, ECO layout, -17.9 (flow), 0, +11.0 (flow), 0, 0, "43,955", "6,204.4", metal-only ECO
   "MigReq ECO, whole sign-off (equiv and rtl fail: queue flops unpaired)", before 1a42fce, sign-off, +55.7, 0, +18.0, 0, 0, "43,955", "6,204.4", metal-only ECO
   "MigReq ECO, queue flops hold queue_mig (equiv, rtl PASS)", before 18d877c, sign-off partial, not run, not run, not run, 0, not run, "43,955", "6,204.4", metal-only ECO
   "MigReq ECO, --record (PASS; every project check passes)", 5c763ab, sign-off, +57.9, 0, +17.5, 0, 0, "43,955", "6,204.4", metal-only ECO
   "release 1.3 run: release 1.0, functional ECO, grade and MigReq ECO sign-off (all PASS with the release bars; every project check passes)", 3d72f0d, sign-off, +57.9 (MigReq), 0, +17.5 (MigReq), 0, 0, "43,955", "6,204.4", metal-only ECO
   "compact outline, run 1: the release's regions (whole sign-off: only the record check fails; monitor check fails)", 06de635, sign-off, +157.1, 0, +19.3, 0, 0, "43,479", "6,160.7", compact outline
   "compact outline, placement density 0.65 (flow, routed)", before 853c2cd, route, +125.9 (flow), 0, +25.0 (flow), 0, 0, "43,560", not recorded, compact outline
   "compact outline, run 2: update stage in the header region (power; monitor check passes)", 853c2cd, sign-off partial, +152.0 (flow), 0, +22.7 (flow), 0, 0, "43,104", not recorded, compact outline
   "compact outline, --record (PASS; every project check passes)", 853c2cd, sign-off, +170.6, 0, +22.2, 0, 0, "43,104", "6,104.0", compact outline
   "release 1.4 run: release 1.0, functional ECO, grade, MigReq ECO and compact outline sign-off (all PASS with the release bars; every project check passes)", ce159f4, sign-off, +170.6 (compact), 0, +22.2 (compact), 0, 0, "43,104", "6,104.0", compact outline
   "power recovery, BIST and ring gates, --record (PASS; every project check passes)", 6838ac6, sign-off, +154.5, 0, +19.8, 0, 0, "43,735", "6,180.1", power recovery
   "power recovery, plain grid: one M6 short left by the router (extraction refuses the layout)", before 638d122, route, +110.8 (flow), 0, +24.9 (flow), 0, 1, "43,650", not recorded, power recovery
   "power recovery, tree trial: leaf clusters of 40 sinks within 60 um (power, clock check; not kept)", not committed, sign-off partial, +138.2 (flow), 0, +19.8 (flow), 0, 0, not recorded, not recorded, power recovery
   "release 1.5 run in three lanes (the grade's sign-off killed for memory; stopped)", 6678e2d, sign-off, not recorded, not recorded, not recorded, 0, not run, not recorded, not recorded, power recovery
   "release 1.5 run in two lanes (the grade's hand-off check ran beside its hand-off and failed; stopped)", a4cdc1a, sign-off, not recorded, not recorded, not recorded, 0, not run, not recorded, not recorded, power recovery
   "release 1.5 run with one job at a time in each lane (layouts of the release, grade and compact byte for byte those of release 1.4; stopped during the first sign-off runs, for lack of time)", 3746676, sign-off, not recorded, not recorded, not recorded, 0, not run, not recorded, not recorded, power recovery
   "release 1.5 run: release 1.0, functional ECO, grade, MigReq ECO, compact outline and power recovery sign-off (all PASS with the release bars; every project check passes; 152 min)", f2a4f63, sign-off, +154.5 (power recovery), 0, +19.8 (power recovery), 0, 0, "43,735", "6,180.1", power recovery
   "repairs, physical checks before the bench patches (goals fail: no bench figures)", before 4dae45d, sign-off partial, +156.0, 0, +17.6, 0, 0, "43,126", "6,141.1", repairs of release 1.6
   "repairs, --record (PASS)", 4dae45d, sign-off, +156.0, 0, +17.6, 0, 0, "43,126", "6,141.1", repairs of release 1.6
   "repairs, project checks with spares on the routed layout (spares fail: group spare_3_10 has no scheduler cell within 10 um)", 4dae45d, checks, +156.0, 0, +17.6, 0, 0, "43,126", "6,141.1", repairs of release 1.6
   "release 1.6 run: all six levels (all PASS with the release bars; every project check passes; 72 min)", 7233685, sign-off, +156.0 (power recovery), 0, +17.6 (power recovery), 0, 0, "43,126", "6,141.1", repairs of release 1.6
   "long reset, sign-off of the new layout with the bench of release 1.6 (record fails: new figures)", before a7f8749, sign-off, +128.4, 0, +19.7, 0, 0, "42,939", "6,151.0", long reset of release 1.7
   "long reset, --record (PASS)", a7f8749, sign-off, +128.4, 0, +19.7, 0, 0, "42,939", "6,151.0", long reset of release 1.7
   "release 1.7 run: all six levels (all PASS with the release bars; every project check passes; 72 min)", b6c9af9, sign-off, +128.4 (power recovery), 0, +19.7 (power recovery), 0, 0, "42,939", "6,151.0", long reset of release 1.7
   "queued request, level sign-off of the new layout while the bench check was written (PASS; every project check passes, spares on the routed layout too)", before f729f99, sign-off, +145.5, 0, +19.4, 0, 0, "43,305", "6,147.2", queued request of release 1.8
   "queued request, --record (PASS)", f729f99, sign-off, +145.5, 0, +19.4, 0, 0, "43,305", "6,147.2", queued request of release 1.8
   "release 1.8 run: all six levels (all PASS with the release bars; every project check passes; 79 min)", 98999ad, sign-off, +145.5 (power recovery), 0, +19.4 (power recovery), 0, 0, "43,305", "6,147.2", queued request of release 1.8

The first whole sign-off met timing in the functional mode (+222 ps setup,
+2.2 ps hold) and failed only in shift mode, on a combinational ring port path
and on the ring crossing's hold (155 endpoints, 6,973 ps in all), which its
record explains.
