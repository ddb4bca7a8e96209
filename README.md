# Murau-ACKGEN

Murau-ACKGEN is the RoCE ACK/NAK coalescing and header generator of an 800 Gb/s
SmartNIC, one copy per 400 Gb/s port. Each cycle it takes one receive-path
decision (QP, PSN, AckReq, result, credits), keeps the pending-acknowledgment
state of 1,024 RC queue pairs in eight 128x64 SRAM banks, coalesces in-order
packets into one ACK, turns sequence errors and the receive path's RNR and NAK
results into NAKs, and sends a ready-made BTH and AETH with a partial CRC-32 and
a destination index from four 256x34 context banks. Registers, QP context loads
and memory BIST go through a 100 MHz register ring. The block is one flat level
in ASAP7 at 800 MHz, with a second implementation at 1 GHz for the chip's
faster bin, which release 1.3 changed in metal alone, a third in a
compact outline at 800 MHz (release 1.4), and a fourth in the same outline
with clock gates that recover logic power (release 1.5), which releases 1.6
to 1.8 repair.

![Layout of the power recovery with the repairs, release 1.8: 151.20 x 108.00 um, the monitor's keep-out north-east of centre](runs/ackgen_compact_lp.png)

## Targets and results

Release 1.8 is release 1.7, level `ackgen_compact_lp`, with one more repair
(`eco/repair/rtl.patch`, `runs/17_queued_cut.rst`, interface specification
section Changes since release 1.7). An own ring request that waits in the
node's input register behind another own request when a core reset starts
is now answered with error 1 and data 0 and has no effect, however short the
reset. The node marks the word that waits in the register when its copy of
the core's reset hold rises, and answers it itself as it leaves the
register. In release 1.7 such a request was raised after a reset of a few
`clk` edges and its 32-cycle hold had ended, and the reset core carried it
out with error 0, so a CTX_LOAD so caught loaded QP 0 from the cleared
context registers. The bench check `+queued_cut` on the ring-reset run fails
on release 1.7's RTL and passes on release 1.8's (`eco/repair/bench.patch`).
The layout is a new run of the level's unchanged flow in release 1.5's
outline, pins, keep-out and bumps. The earlier levels keep their RTL and
layouts, and release 1.7's RTL and bench are those of commit b6c9af9.

Release 1.8 is closed. The release run was one `make signoff` in a fresh
clone of commit 98999ad with an empty build folder, with the sign-off
command's release bars (`SIGNOFF_FLAGS=--release`), in 79 minutes, exit 0.
It built the eight layouts and signed off the six levels in two lanes. All
six verdicts were **SIGNOFF PASS** (`ackgen`: 29 passed, `ackgen_eco`: 30,
`ackgen_1g`: 29, `ackgen_1g_eco`: 31, `ackgen_compact`: 29,
`ackgen_compact_lp`: 29, each with its record check), and the project
checks printed 140 check lines, all PASS, with the power recovery's
hand-off written and read back. The power recovery's final DEF was byte for
byte that of its `--record` run on commit f729f99's layout (sha256
32249ea9..., recorded in commit 5482591), so the figures of this section
and of the power recovery's column below, taken from that run, are the
release run's too. Excerpt: `runs/signoff_release18_excerpt.txt`.

The bench figures below are from the `--record` run of commit f729f99's
layout, the same in its RTL run and in its gate-level runs on the
synthesized and the final netlist; the failures on release 1.7's RTL are
from a Verilator run of the bench on release 1.7's sources with the new patch
(`runs/17_queued_cut.rst`).

| Release 1.8 target | Limit | Result |
|---|---|---|
| own request waiting in the input register when a short core reset starts | answered with error 1 and data 0, no effect | a CONTROL write, a COALESCE write and a CTX_LOAD, each queued behind another own request, with a reset of three `clk` edges starting 1 to 48, 52 and 56 core cycles after the take: 32 of 32 of each kind answered with error 1 where the reset starts before the first response; CONTROL 0x1 and COALESCE 8 afterwards, the loaded QPs old or new and whole, QP 0 untouched (`+test=reset_during_ring +queued_cut`) |
| the new check on release 1.7's RTL | fails | BENCH FAIL, stopped at 20 errors (90 with the limit lifted): queued requests at delays 1 to 14 answered with error 0, CONTROL 0xD and COALESCE 1 afterwards, QP 0 sending with DestQP 0 |
| requests in a short or a long core reset (releases 1.6 and 1.7) | unchanged | 27 of 27 cut by a short reset answered with error 1; in two resets of 5,000 core cycles each request answered 6 ring cycles after the node could start on it, passed words out 1 to 2 ring cycles after their take |
| power of the virus run | at most 44.4 mW (locked goal) | 44.16 mW (release 1.7: 43.98 mW) |
| hold slack at FF | at least +15 ps (locked goal) | +19.4 ps |
| footprint and pins | release 1.4's, pin for pin | abstract equal to release 1.4's: 394 pins, 151.2 x 108 um (`make handoff-lef`) |
| gates | every gated register loads as in the repaired RTL without gates | 254 registers matched, 13,948 equivalences proven (`make power-proof`) |
| spare groups | every region has a group, each with a cell of its region within 10 um of its centre, judged at the start of placement | met there and on the routed layout: 396 cells in 36 groups |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 by the design's own bench in the release run; the two survivors are in the BIST's fail logic, which only the BIST fault run (an extra bench) reaches |
| releases 1.0 to 1.5 | keep building and signing off, final DEFs unchanged | SIGNOFF PASS for all five in the release run of commit 98999ad; the release's, the grade's and the compact's final DEFs byte for byte those of releases 1.4 to 1.7 (sha256 a20c963f..., 2d227568..., e794f55b...) |

### Release 1.7

Release 1.7 is release 1.6, level `ackgen_compact_lp`, with one more repair
(`eco/repair/rtl.patch`, `runs/16_long_reset.rst`, interface specification
section Changes since release 1.6). The ring node now raises a request that
it takes while the core is in reset at once, and the core answers it with
error 1 and data 0, so the words for other nodes keep passing. In release
1.6 the node kept such a request until the reset and its 32-cycle hold had
ended, and a second own request then held `ring_in_ready` low, which cut
off the master and every later node, for as long as the reset lasted. The
bench check `+long_reset` on the ring-reset run fails on release 1.6's RTL
and passes on release 1.7's (`eco/repair/bench.patch`). The layout is a new
run of the level's unchanged flow in release 1.5's outline, pins, keep-out
and bumps. The earlier levels keep their RTL and layouts, and release 1.6's
RTL and bench are those of commit d64031b.

Release 1.7 is closed. The release run was one `make signoff` in a fresh
clone of commit b6c9af9 with an empty build folder, with the sign-off
command's release bars (`SIGNOFF_FLAGS=--release`), in 72 minutes, exit 0.
It built the eight layouts and signed off the six levels in two lanes. All
six verdicts were **SIGNOFF PASS** (`ackgen`: 29 passed, `ackgen_eco`: 30,
`ackgen_1g`: 29, `ackgen_1g_eco`: 31, `ackgen_compact`: 29,
`ackgen_compact_lp`: 29, each with its record check), and the project
checks printed 140 check lines, all PASS, with the power recovery's
hand-off written and read back. The power recovery's final DEF was byte for
byte that of its `--record` run on commit a7f8749's layout (sha256
ceb1ee8c..., recorded in commit b6c9af9), so the figures of this section
and of the power recovery's column below, taken from that run, are the
release run's too. Excerpt: `runs/signoff_release17_excerpt.txt`.

The bench figures below are from the `--record` run of commit a7f8749's
layout, the same in its RTL run and in its gate-level runs on the final
netlist; the failures on release 1.6's RTL are from a Verilator run of the
bench on release 1.6's sources with the new patch (`runs/16_long_reset.rst`).

| Release 1.7 target | Limit | Result |
|---|---|---|
| request taken while the core is in reset | answered with error 1 and data 0 while the reset lasts, and no effect | in two resets of 5,000 core cycles, an ID read, a COALESCE read, a CONTROL write and a CTX_LOAD each answered 6 ring cycles after the node could start on it (the bench's bound is 10); ID, COALESCE 8, CONTROL 0x1 and QP 0's context as before afterwards (`+test=reset_during_ring +long_reset`) |
| words for other nodes in a long core reset | pass as at any other time | 18 of 18 out 1 to 2 ring cycles after their take, `ring_in_ready` low for at most 5 ring cycles with a word offered |
| the new check on release 1.6's RTL | fails | BENCH FAIL, 12 errors: the four requests answered 622 to 628 ring cycles after the take, after the reset, with error 0; the passed words held until then; CONTROL 0xD and QP 0 loaded with remote QPN 0 afterwards |
| request cut by a short core reset (release 1.6's check) | unchanged | 27 of 27 answered with error 1 |
| power of the virus run | at most 44.4 mW (locked goal) | 43.98 mW (release 1.6: 44.00 mW) |
| hold slack at FF | at least +15 ps (locked goal) | +19.7 ps |
| footprint and pins | release 1.4's, pin for pin | abstract equal to release 1.4's: 394 pins, 151.2 x 108 um (`make handoff-lef`) |
| gates | every gated register loads as in the repaired RTL without gates | 253 registers matched, 13,946 equivalences proven (`make power-proof`) |
| keep-out on the routed layout | nothing below M8, no bump, on every signed-off level | clean on the final database of all six levels (release run) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 by the design's own bench; the two survivors are in the BIST's fail logic, which only the BIST fault run (an extra bench) reaches |
| releases 1.0 to 1.5 | keep building and signing off, final DEFs unchanged | SIGNOFF PASS for all five in the release run of commit b6c9af9; the release's, the grade's and the compact's final DEFs byte for byte those of releases 1.4 to 1.6 (sha256 a20c963f..., 2d227568..., e794f55b...) |

### Release 1.6

Release 1.6 is release 1.5, level `ackgen_compact_lp`, with three repairs to
RTL that it shares with every earlier release (`eco/repair/rtl.patch`,
`runs/15_repairs.rst`, interface specification section Changes since
release 1.5):

* A ring request that the node has taken when a core reset starts, and that
  the core has not answered, is answered with error 1 and data 0 and has no
  effect, however short the reset. The core answers every request with
  error 1 until 32 cycles after a core reset, and the ring node, which sees
  that hold through a synchronizer of its own, answers a request that it has
  not yet raised itself. Before, a reset of three `clk` edges that started
  within about a ring cycle after the take was over before the request
  crossed, and the freshly reset core carried it out.
* A context load writes the context in the cycle in which its state load
  passes U, and the header takes no pick in that cycle, so every header
  carries the context that goes with its state. Before, the context write
  waited up to 32 cycles for its bank, and a header could mix the two sides.
* BIST_STATUS reads running 1 and done 0 from the answer of the start write
  until the run ends. Before, it showed the previous run's result until the
  BIST itself began, which waits for an offered header to be taken.

The repairs go in ahead of the power patch, which is release 1.5's with the
ring gate's enable widened to the reset hold. Three bench checks, each
switched on by a plusarg of its own on an existing run, fail on release
1.5's RTL and pass on release 1.6's (`eco/repair/bench.patch`), and
`eco/repair/bench_bounds.patch` moves three checks of the ring run to the
rules that changed. The model follows (`eco/repair/model.patch`). The
layout is a new run of the level's unchanged flow in release 1.5's outline,
pins, keep-out and bumps. The earlier levels keep their RTL and layouts, and
release 1.5's power patch runs at commit f2a4f63.

Release 1.6 is closed. The release run was one `make signoff` in a fresh
clone of commit 7233685 with an empty build folder, with the sign-off
command's release bars (`SIGNOFF_FLAGS=--release`), in 72 minutes, exit 0.
It built the eight layouts and signed off the six levels in two lanes, as
for release 1.5. All six verdicts were **SIGNOFF PASS** (`ackgen`: 29
passed, `ackgen_eco`: 30, `ackgen_1g`: 29, `ackgen_1g_eco`: 31,
`ackgen_compact`: 29, `ackgen_compact_lp`: 29, each with its record check),
and the project checks printed 140 check lines, all PASS. The power
recovery's final DEF was byte for byte that of its `--record` run on commit
4dae45d's layout (recorded in commit a067858), so the figures of this
section, taken from that run, are the release run's too. Excerpt:
`runs/signoff_release16_excerpt.txt`. The bench figures below are the release
run's, the same in its RTL run and in its eight gate-level runs on the
synthesized and the final netlist; the failures on release 1.5's RTL are from
Verilator runs of the bench on release 1.5's sources with the new patches
(`runs/15_repairs.rst`).

| Release 1.6 target | Limit | Result |
|---|---|---|
| request cut by a short core reset | error 1 with data 0 and no effect, for every kind of request | 27 of 27 answered with error 1 (CONTROL write, COALESCE read and CTX_LOAD, reset of three edges starting 1 to 9 core cycles after the take); CONTROL 0x1 and COALESCE 8 after it, QP 0 untouched, the loaded QP whole (`+test=reset_during_ring +cut_by_reset`) |
| header during a context load | state and context from the same side of the load | none mixed: with the bank free 6 headers of the old side, 2 of the new and 3 dropped by the load over distances 2 to 12; under a header stream 23 of the new side and 1 dropped over 10 to 33 (`+test=latency +context_race`) |
| header cycles that a load takes | one or two; the first that the context write takes 16 core cycles or more after the take | one, 18 core cycles after the take, response after 6 ring cycles (`+test=ring`) |
| BIST_STATUS after a start | running 1 and done 0 from the answer until the run ends | running 1 and done 0 at every read while the header was held, then done (`+test=bist +bist_restart`) |
| the new checks on release 1.5's RTL | each fails | all three fail: CONTROL written 0xC with error 0, QP 0 loaded with the reset staging values, headers with the loaded state and the old context, BIST_STATUS 0x00010000 after the start |
| power of the virus run | at most 44.4 mW (locked goal) | 44.00 mW (release 1.5: 44.17 mW) |
| hold slack at FF | at least +15 ps (locked goal) | +17.6 ps |
| footprint and pins | release 1.4's, pin for pin | abstract equal to release 1.4's: 394 pins, 151.2 x 108 um (`make handoff-lef`) |
| gates | every gated register loads as in the repaired RTL without gates | 253 registers matched, 13,946 equivalences proven (`make power-proof`) |
| keep-out on the routed layout | nothing below M8, no bump, on every signed-off level | clean on the final database of all six levels, with bumps, pins, macros and scan there too; utilization, aspect, layers and spare groups on the start of placement (`make check-floorplan`, release run) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 by the design's own bench, which is what counts at a release; the two survivors are in the BIST's fail logic, and the BIST fault run (an extra bench) catches them, 30 of 30 in the `--record` run |
| releases 1.0 to 1.4 | keep building and signing off, final DEFs unchanged | SIGNOFF PASS for all five in the release run of commit 7233685; the release's, the grade's and the compact's final DEFs byte for byte those of releases 1.4 and 1.5 (sha256 a20c963f..., 2d227568..., e794f55b...) |

### Release 1.5

Release 1.5 is a drop-in for release 1.4 with less power, as level
`ackgen_compact_lp`: release 1.3's function (ID 0x41434B03) at 800 MHz in
the compact outline's die, pins, keep-out and bumps. A power patch
(`eco/power/rtl.patch`) puts the 648 BIST capture registers and the 159
core-side ring registers behind three clock gates, and changes nothing else
(`runs/14_power_recovery.rst`, specification section Power recovery on the
compact outline). The bench and the model are release 1.3's, unchanged.
Power of the virus run fell from 44.94 to 44.17 mW, all of it in the
standard cells (8.83 to 8.07 mW): 0.62 mW from the BIST and 0.15 mW from the
ring. Yosys proves the patched RTL equal to release 1.3's register for
register, with every gate read as a load enable (`make power-proof`).

Release 1.5 is closed. The release run was one `make signoff` in a fresh
clone of commit f2a4f63 with an empty build folder, with the sign-off
command's release bars (`SIGNOFF_FLAGS=--release`), in 152 minutes, exit 0.
It built eight layouts (each level's reinforced and plain grid) and signed
off six levels in two lanes: the release 1.0 layout, the functional ECO, the
grade, the grade's metal-only ECO, the compact outline and the power
recovery. All six verdicts were **SIGNOFF PASS** (`ackgen`: 29 passed,
`ackgen_eco`: 30, `ackgen_1g`: 29, `ackgen_1g_eco`: 31, `ackgen_compact`: 29,
`ackgen_compact_lp`: 29, each with its record check). The project checks
passed on all six layouts (on the two ECOs, the items their edits can move;
136 check lines, no FAIL line):
on the power recovery's layout the floorplan, scan structure and flush,
clock, Vt, SRAM power, reset, monitor ring, spare cells, IR maps before and
after with the hot-spot report, the LEF against release 1.4's, the gate
proof and the gating paths; its hand-off was written and read back. The
final DEFs of the release, the grade and the compact outline were byte for
byte those of the release 1.4 run, and the power recovery's that of its
`--record` run on commit 6838ac6's layout (recorded in commit 04bc0f5), so
the figures of this section and of the power recovery's column, taken from
that run, are the release run's too. Excerpt:
`runs/signoff_release15_excerpt.txt`. Three earlier attempts at the release
run did not finish (`runs/14_power_recovery.rst`, What failed on the way).

| Power recovery target | Limit | Result |
|---|---|---|
| power of the virus run | at most 44.4 mW (locked goal) | 44.17 mW, against the compact's 44.94 mW |
| saving by source | about 0.54 mW asked | BIST capture 0.618 mW, ring core side 0.153 mW, tree and placement elsewhere -0.009 mW |
| SRAM power | each SRAM at least 3 mW, clocks ungated | 3.01 mW and up, 36.1 mW in all, unchanged |
| hold slack at FF | at least +15 ps (locked goal) | +19.8 ps |
| footprint and pins | release 1.4's, pin for pin | abstract equal to release 1.4's: 394 pins, 151.2 x 108 um (`make handoff-lef`) |
| gates | every gated register loads as before | 248 registers matched, 13,913 equivalences proven; the write decode as the ring's enable fails (`make power-proof-cases`) |
| gating paths | timed at SS and FF in both modes | new gates: setup +583 ps and up, hold +84 ps and up (`make gating-paths`) |
| monitor ring | at least as dense as 90% of the rings elsewhere | 1,485 mW/mm2 against 1,137, denser than all 330 |
| flops behind a closed gate in the virus run | | 2,599 of 7,044 (36.9%), against 1,792 on the compact |
| power on the random test (`+test=random +mix=spread`), the flow's own report | | 35.96 mW against the compact's 36.73 mW without the SRAM adder, 0.77 mW less (`make power-test`) |
| releases 1.0 to 1.4 | keep building and signing off, final DEFs unchanged | SIGNOFF PASS for all five in the release run of commit f2a4f63; the release's, the grade's and the compact's final DEFs byte for byte those of the release 1.4 run (sha256 a20c963f..., 2d227568..., e794f55b...) |

### Release 1.4

Release 1.4 puts release 1.3's function (the release 1.0 RTL with the
functional ECO's and the MigReq patches, ID 0x41434B03) at 800 MHz into a die
of 151.20 x 108.00 um, 16,330 um2 against the chip slot's 16,400 and 19.9%
less than the release's 20,379, as level `ackgen_compact`. The RTL, the bench
and the constraints are unchanged; only the outline and the layout are new
(`runs/13_compact_outline.rst`, specification section Compact outline at
800 MHz). Starting utilization is 66.6% against the level's own band of 67%
within 1.5 points. The scheduler leaves the 17.28 um west strip for the
spine, the spine is 30 um wide so that the monitor check has 330 places to
compare with, and the update stage joins the header around the keep-out,
which keeps the monitor's ring the densest in the block.

The release run was one `make signoff` in a fresh clone of commit ce159f4
with an empty build folder, with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`), in 185 minutes, exit 0. It built and signed off
the release 1.0 layout, the functional ECO, the grade, the grade's
metal-only ECO and the compact outline, ran the project checks on each of
the five layouts, and wrote and read back the hand-offs of the ECO, the
grade, the metal-only ECO and the compact outline.
All five verdicts were **SIGNOFF PASS** (`ackgen`: 29 passed, `ackgen_eco`:
30, `ackgen_1g`: 29, `ackgen_1g_eco`: 31, `ackgen_compact`: 29, each with its
record check), and every project check passed. The release's and the
grade's final DEFs were byte for byte those of the release 1.3 run, and the
compact outline's that of its `--record` run. The compact outline's figures
in this README come from this run. Excerpt: `runs/signoff_release14_excerpt.txt`.

| Compact outline target | Limit | Result |
|---|---|---|
| die | at most 16,400 um2, about 1.4:1 | 151.20 x 108.00 um, 16,330 um2, 1.40:1 |
| starting utilization | 67% within 1.5 points (this level's band) | 66.6% |
| hold slack at FF | at least +15 ps (locked goal) | +22.2 ps |
| power of the virus run | no goal, compared with the release's 44.87 mW | 44.94 mW |
| monitor ring | at least as dense as 90% of the rings elsewhere | 1,416 mW/mm2 against 1,278, denser than all 330 |
| spare cells | about 1% of the cells, groups in every region of logic, none in the keep-out or a macro's halo | 396 cells in 36 groups, 2 to 14 groups a region, median distance to a group 5.3 to 10.9 um |
| pins | same order on the same edges | kept, centred on the new edges |
| releases 1.0 to 1.3 | keep building and signing off, final DEFs unchanged | all four signed off in the same run; the release's and the grade's final DEFs byte for byte those of the release 1.3 run |


### Release 1.3

Release 1.3 gives the 1 GHz grade CONTROL bit 3 (`mig_req`), which sets the
BTH MigReq bit in every header with its CRC, and the ID 0x41434B03, as level
`ackgen_1g_eco`. It was made in metal alone on the grade's release 1.2
database: no cell was added, removed, moved or resized, 77 of the 396 spare
cells were wired in, and only M2 to M7 and V1 to V6 changed
(`runs/12_metal_eco.rst`). The 800 MHz release keeps release 1.1's function.

Release 1.3's run was one `make signoff` in a fresh clone of commit 3d72f0d
with an empty build folder, with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`), in 110 minutes, exit 0. It built and signed off
the release 1.0 layout, applied and signed off the functional ECO, built and
signed off the grade, made the metal-only ECO on the grade's database and
signed it off, ran every project check on the three later layouts, and wrote
and read back their hand-offs. All four verdicts were **SIGNOFF PASS**
(`ackgen`: 29 passed, `ackgen_eco`: 30 passed, `ackgen_1g`: 29 passed,
`ackgen_1g_eco`: 31 passed, each with its record check), and every project
check passed. The grade's final DEF was byte for byte the one that the base
fingerprint was taken from. Excerpt: `runs/signoff_release13_excerpt.txt`.

The table's release 1.1, grade and release 1.3 columns come from the release
run of commit 3d72f0d; the release 1.4 run rebuilt those layouts byte for
byte and gave the same slack, power, IR, clock and monitor-ring figures. The compact outline's column
comes from the release 1.4 run of commit ce159f4.

The metal-only ECO's own targets, as goals of its sign-off configuration:

| Goal | Limit | Result |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | no more than the nets whose pins changed (150 at the goal's setting; the ECO changes 149) | 149 |
| setup slack at SS, functional mode | at least +47.3 ps (release 1.2's +57.3 ps less 10) | +57.9 ps |
| hold slack at FF | at least +15 ps | +17.5 ps |
| frozen | ports, pins, pin order, outline, base layers and clock tree kept | kept, with no exception |
| base under the ECO | cells, places, orientations and connections of release 1.2 (committed fingerprint) | `make check-base-fingerprint` passes |
| layers changed | M2 to M7 and V1 to V6 only | those 12 of the 46 layers (`make mig-layers`) |
| faults planted in the new logic | caught by the bench | 4 of 4 (CRC bit left uninverted, bit kept through a core reset, read-back dropped, offered word changing while `hdr_ready` is low) |

Release 1.2 adds a 1 GHz speed grade, `ackgen_1g`, to release 1.1. Release
1.1 is release 1.0 with one functional ECO: CONTROL bit 2 (`credit_invalid`)
makes every ACK header carry credit count 31 with its CRC over it, and the ID
register reads 0x41434B02. The release 1.0 sources are unchanged and still
build the release 1.0 database, which the ECO edits with 61 new cells
(`runs/10_functional_eco.rst`). The grade implements release 1.1's patched RTL
again at a 1.0 ns core period in the same outline, pins, keep-out, bump grid
and macro placement, with 396 spare cells in its base layers
(`runs/11_speed_grade.rst`).

Release 1.2's run was one `make signoff` in a fresh clone of commit e9e5ab1
with an empty build folder, with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`), in 77 minutes, exit 0. It built and signed off
the release 1.0 layout, applied and signed off the ECO, built and signed off
the grade, ran every project check on the ECO's and the grade's layouts, and
wrote and read back both hand-offs. All three verdicts were **SIGNOFF PASS**
(`ackgen`: 29 passed, `ackgen_eco`: 30 passed, `ackgen_1g`: 29 passed, each
with its record check), and every project check passed on both layouts.
Excerpt: `runs/signoff_release12_excerpt.txt`. An earlier release run, of
commit b878d48, failed the grade's monitor check (1,446 mW/mm2 against a bar
of 1,568); commit 8eacf34 places the grade at a lower density, which clears
it (`runs/11_speed_grade.rst`, runs 6 to 8).

| Target | Limit | 800 MHz, release 1.1 (ECO layout) | 1 GHz grade | 1 GHz grade with MigReq, release 1.3 | Compact outline, release 1.4 | Power recovery with repairs, release 1.8 | From |
|---|---|---|---|---|---|---|---|
| Core clock | 1.25 ns (800 MHz); 1.0 ns for the grade; SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +179.1 ps (func), +492.1 ps (shift) | +57.3 ps (func), +330.2 ps (shift) | +57.9 ps (func), +302.0 ps (shift) | +170.6 ps (func), +559.8 ps (shift) | +145.5 ps (func), +540.7 ps (shift) | sign-off slack |
| Hold | at FF, 10 ps uncertainty; at least +15 ps for the grade and the compact outline | +10.6 ps in both modes | +17.3 ps in both modes | +17.5 ps in both modes | +22.2 ps in both modes | +19.4 ps in both modes | sign-off slack, goals |
| Ports | 500 ps in, 625 ps out, ring 4.5 ns | met at every corner, port skew 15.4 ps | met at every corner, port skew 13.8 ps | met at every corner, port skew 13.6 ps | met at every corner, port skew 9.4 ps | met at every corner, port skew 15.3 ps | sign-off slack, clocks |
| Throughput (virus run) | 1,000 decisions and 1,000 headers per kcycle | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 | bench `+test=virus` |
| Latency | 13 cycles at most | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | bench `+test=latency` |
| Cells | about 50,000 planned, 100,000 ceiling | 33,457 synthesized, 40,938 placed, 5,893.7 um2 | 32,999 synthesized, 43,955 placed (396 spare), 6,204.4 um2 | 32,877 synthesized (patched RTL), 43,955 placed, 77 of the spares used, 6,204.4 um2 | 33,045 synthesized (release 1.3's RTL at 1.25 ns), 43,104 placed (396 spare), 6,104.0 um2 | 32,948 synthesized (repaired and power-patched RTL at 1.25 ns), 43,305 placed (396 spare), 6,147.2 um2 | sign-off size, placement |
| Vt mix | SLVT at most 35% of cells | 0.3% | 0.2% (90 cells) | 0.2% | 0.5% | 0.4% (176 cells) | `make check-vt` |
| Outline | about 1.4:1, 53% starting utilization; die 20,300 to 20,400 um2 | 168.48 x 120.96 um (1.39:1, 20,379 um2), 52.6% | the same die, 52.6% with the spares (0.26% of it) | the same die and cells, 52.6% at the grade's start | 151.20 x 108.00 um (1.40:1, 16,330 um2; the level's own limit is at most 16,400 um2 and 67% within 1.5 points), 66.6% | the compact outline's die, 66.5% | `make check-floorplan`, sign-off goals |
| Keep-out | 24 x 24 um north-east of centre, nothing below M8, no bump | clean, centred in a bump cell at (124.24, 80.48) | clean, same place, no spare cell in it | clean, same place | clean, centred in a bump cell at (115.60, 74.00), no spare cell in it | clean on the routed layout, the compact outline's place, no spare cell in it | `make check-floorplan` on the routed layout |
| Monitor among the hottest logic | ring of 12 um around the keep-out at least as dense as 90% of such rings elsewhere | 1,196 mW/mm2 (bar 1,180) | 1,430 mW/mm2 (bar 1,385) | 1,437 mW/mm2 (bar 1,386) | 1,416 mW/mm2 (bar 1,278) | 1,448 mW/mm2 (bar 1,133) | `make check-monitor-ring` |
| Layers | signals to M7, M8 and M9 power | met | met | met; only M2 to M7 and V1 to V6 changed | met | met | sign-off routing, `make check-floorplan` |
| Scan | 16 chains within 5%, no unknown captured | 16 chains of 439 to 440 flops, one lockup latch, every chain flushed | the same, with the 36 spare flops off the chains | 16 chains of 439 to 441 flops, every chain flushed, the 6 used spare flops on them and 30 off | 16 chains of 440 to 441 flops, every chain flushed, the 36 spare flops off the chains | 16 chains of 440 to 441 flops, every chain flushed, the 36 spare flops off the chains | `make check-scan` |
| Clock tree | skew 80 ps, insertion 350 ps | 31.6 ps skew, 239.9 ps insertion at SS | 36.1 ps skew, 260.6 ps insertion at SS, spare flops included | 36.2 ps skew, 260.7 ps insertion at SS | 30.3 ps skew, 245.1 ps insertion at SS, spare flops included | 46.6 ps skew, 255.3 ps insertion at SS, spare flops included | `make check-clock` |
| Static IR at 1.25 times virus power | 3% per rail, so 2.4% at the run's own power | VDD 0.86%, VSS 0.77% (plain grid 1.11% and 1.08%) | VDD 1.08%, VSS 1.02% (plain grid 1.35% and 1.27%) | VDD 1.08%, VSS 1.02% (plain grid of the grade 1.35% and 1.27%) | VDD 0.91%, VSS 0.76% (plain grid 1.08% and 1.01%) | VDD 0.87%, VSS 0.79% (plain grid 1.18% and 1.07%) | sign-off ir, `make ir-compare` |
| SRAM power | 3 mW each at one access per cycle; 3.72 mW at 1 GHz | 3.01 mW and up | 3.73 mW and up (bar 3.72) | 3.73 mW and up (bar 3.72) | 3.01 mW and up | 3.01 mW and up | `make check-sram-power` |
| Power of the virus run | | 44.87 mW (36.1 mW in the SRAMs) | 55.85 mW (44.74 mW in the SRAMs) | 55.90 mW (44.74 mW in the SRAMs) | 44.94 mW (36.1 mW in the SRAMs) | 44.16 mW (36.1 mW in the SRAMs; locked goal at most 44.4 mW) | sign-off power |
| Reset | no control output unknown after reset | none, on the patched RTL and the ECO's netlist | none, on the patched RTL and the grade's netlist | none, on the MigReq RTL and the ECO's netlist | none, on release 1.3's RTL and the compact netlist | none, on the repaired and power-patched RTL and its netlist | `make check-reset` |
| Memory BIST | all twelve macros, in simulation on the final netlist | passes, and a stuck read bit in a state and a context bank is named | passes | passes | passes | passes | sign-off gatesim, `+test=bist`, `+test=bist_fault` |
| DRC, LVS | no error class beyond a stock block's | 0 markers outside the stock rules, LVS clean | 0 markers outside the stock rules, LVS clean | 0 markers outside the stock rules, LVS clean | 0 markers outside the stock rules, LVS clean | 0 markers outside the stock rules, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.2% and 97.9% | 99.2% and 97.9% | 99.2% and 97.9% | 99.2% and 97.9% | 99.2% and 97.6% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 by the design's own bench | 28 of 30 and 20 of 20 by the design's own bench | 28 of 30 and 20 of 20 by the design's own bench; 4 of 4 planted faults caught | 28 of 30 and 20 of 20 by the design's own bench | 28 of 30 and 20 of 20 by the design's own bench; 30 of 30 with the BIST fault run | sign-off mutants |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, scan order, IR maps; spare-cell list for the grade | all from the ECO's database and read back; models within 0.8 ps of flat timing at the ports | all from the grade's database and read back; models within 0.8 ps of flat timing; 396 spare cells listed and found in place | all from the ECO's database and read back; models within 0.8 ps of flat timing; 396 spare cells listed, 77 of them wired as logic | all from its own database and read back; models within 0.9 ps of flat timing; 396 spare cells listed with their region and found in place | all from its own database and read back; models within 0.7 ps of flat timing; 396 spare cells listed and found in place; abstract equal to release 1.4's | `make handoff-check` |

The functional ECO's own targets (release 1.1), as goals of its sign-off configuration:

| Goal | Limit | Result |
|---|---|---|
| cells moved | 0 | 0 |
| cells added | at most 100 | 61 (18 for the change, 43 in two CRC cones copied from the synthesized patched RTL) |
| cells removed | at most 30 logic cells (fill cells are not counted) | 16 |
| setup slack at SS, functional mode | at least +169.1 ps (release 1.0's +179.1 ps less 10) | +179.1 ps |
| hold slack at FF | at least +10 ps | +10.6 ps |
| frozen | ports, pins, pin order, outline, placement, clock tree kept | kept, with the 16 removed gates and the new register's clock pin listed |

The grade's endpoints that had less than +250 ps at release 1.0 (210, in the
merge loop, at the header ports and in the scheduler's encoders) had at least
+34.3 ps on its placement at 1 GHz, so the RTL did not change for it.
SLVT went only where repair put it on a failing path, and after routing every
SLVT cell that a path could do without went back to LVT (584 of 674, and
90 SLVT cells remain).

The block is flat, so flat timing across a hierarchy does not apply. The SRAM
models have a typical timing view only, so paths through them, the power and
the IR figures are estimates, as the sign-off command notes.

![IR drop on VSS before and after the reinforcement (release 1.0 run; the ECO left the drop unchanged)](runs/ir_compare_VSS_difference.png)

## Status

Release 1.4 is closed: the release run of commit ce159f4 gave SIGNOFF PASS
with the release bars for the release 1.0 configuration
(`signoff/ackgen.toml`), the functional ECO's (`signoff/ackgen_eco.toml`),
the 1 GHz grade's (`signoff/ackgen_1g.toml`), the grade's metal-only ECO
(`signoff/ackgen_1g_eco.toml`) and the compact outline's
(`signoff/ackgen_compact.toml`); every project check passed on the layouts
of both ECOs, the grade and the compact outline in the same run, and their
hand-offs were read back.

Release 1.5 is closed: the release run of commit f2a4f63 gave SIGNOFF PASS
with the release bars for the five configurations above and the power
recovery's (`signoff/ackgen_compact_lp.toml`); every project check passed
on the layouts of all six levels in the same run, and the hand-offs of both
ECOs, the grade, the compact outline and the power recovery were read
back. The changes
since release 1.4 leave every older level's flow alone except the route
stage's second pass, which a layout that routes clean skips.

Release 1.6 is closed: the release run of commit 7233685 gave SIGNOFF PASS
with the release bars for all six configurations, and every project check
passed on the layouts of all six levels in the same run, with keep-out,
bumps, pins, macros and scan judged on each routed database. The hand-offs
of both ECOs, the grade, the compact outline and the power recovery were
read back.

Release 1.7 is closed: the release run of commit b6c9af9 gave SIGNOFF PASS
with the release bars for all six configurations, every project check
passed on the layouts of all six levels in the same run, and the five
hand-offs were read back. The commits after b6c9af9 change only the
documents and the run records.

Release 1.8 is closed: the release run of commit 98999ad gave SIGNOFF PASS
with the release bars for all six configurations, every project check
passed on the layouts of all six levels in the same run, and the five
hand-offs were read back. The commits after 98999ad change only the
documents and the run records.

There is no `signoff/pending` or `tb/pending` in the project: no item is
open at sign-off. The release 1.0 RTL, bench, SRAM models, constraints,
design file, the ECOs' patches, the grade's constraints and the limits of
the compact outline and the power recovery are locked; the grade runs
release 1.1's bench and the compact outline release 1.3's, unchanged, and
the power recovery runs release 1.3's bench with the repairs' two patches.

What is still open or weak:

* The core answers every ring request with error 1 for 32 core cycles
  (40 ns) after a core reset, so a driver that writes at once after a core
  reset must retry, and so must one that writes during the reset.
* The interface says that where decisions make the header stream, a
  context load costs the header link one cycle in all, the state load's
  decision-link cycle included. The bench does not measure that case; it
  measures the load under a backlog of ready headers only (18 core cycles,
  one cycle lost).
* While a BIST start waits for an offered header, BIST_STATUS shows running
  and not done but still the previous run's fail flags. A start written
  while the control is already starting BIST is not queued; the run under way
  ends it, as before.
* The spare rule is stated and judged at the start of placement. On
  release 1.8's routed layout it holds as well, but releases 1.6 and 1.7
  each had one group whose region's cells had moved more than 10 um away
  by the end of the flow, and nothing in the flow keeps them near.
* The queued-request check requires error 1 only where the reset starts
  before the first response enters the node's output (delays 1 to 32 of
  48 at which the node still holds the request), since the interface does
  not say when the node raises a queued request. It runs at one phase of
  `clk` against `ring_clk`, with resets of exactly three edges,
  `ring_out_ready` high, no decisions in flight, and one kind of first
  request for each kind of queued one.
* The long-reset check offers its words at one time, 100 core cycles into
  the reset, with `ring_out_ready` high. The interface gives a response
  bound only for a context load, so the check's bound for a request that
  waits behind another (10 ring cycles from the answer ahead of it) is the
  bench's own reading.
* The bench's short-reset check accepts a normal answer when the reset starts
  9 core cycles after the take, where the core may have answered already. On
  release 1.5's RTL it stops at the bench's limit of 20 errors, so its
  context-load cases were seen to fail only at the first delay, and the
  held-back context race only up to a distance of 27. The model applies a
  CTX_LOAD written during BIST at once, and a core reset leaves its
  BIST_STATUS as it was; the bench does not lean on either.
* The power recovery meets its goal by 0.24 mW with the BIST and ring gates
  alone. The header queue (556 flops, idle in the virus run) is not gated,
  because the plan lets that gate in only with hot logic moved into the
  monitor's ring, and the tree trial that saved 0.09 mW more was not kept,
  since it added 8.6 ps of skew.
* The gate proof takes every register as stepping on one clock and reads a
  gate as an enable sampled at the edge, so a block moved to the other clock,
  glitches and crossings into a gate's latch are left to sign-off's timing
  and crossing checks. Memory read registers with internal names are covered
  only through the signals behind them.
* Against the compact outline the power recovery has 16.3 ps more clock
  skew (46.6 ps at SS) and 2.8 ps less hold at FF (+19.4 ps), from the gate
  cells on the tree.
* The route stage's second pass over the nets of violations left by the
  router has run only on release 1.5's plain grid of the power recovery,
  which it cleared; every layout of releases 1.6 to 1.8 routes clean and
  skips it.
* The power test's annotation check (at least 95% of the cell outputs from
  the SAIF) has no bad-input case, and its three cases run outside CI. Its
  random-test figure leaves the SRAMs' read data pins unannotated.
* `make signoff` signs off in two lanes. Three sign-off runs side by side
  took the machine's 47 GB, and one was killed.
* The repeated-code scan lists the power recovery's sources rule in the
  Makefile as the same shape as the MigReq sources rule, one table printer of
  `scripts/power_split.py` as the same shape as the SRAM power check's, and
  the power test's port shim, whose port list repeats the block's because it
  stands in its place; all are left as they are.

* The compact outline's scheduler ended in the spine, not east of the east
  bank column as planned: the timing-driven placement packs the spine to its
  target density of 0.75 (70% of its free area, against the plan's 45%) and
  leaves the west strip a quarter full. It routed with no violation and no
  crowded place, and a trial at density 0.65 routed no better and lost 21 ps.
* The compact outline's monitor check passes by 138 mW/mm2 (11%) because the
  update stage joins the header around the keep-out. With the release's
  regions the ring was denser than only 71% of the 330 places over the
  spine. All of those places lie over the spine, so the comparison is
  against one kind of logic.
* The compact outline's two ring-node spare groups leave ring cells up to
  29 um from a group (median 10.9 um); every other region has a group within
  23 um of each of its cells.
* The congestion map is an estimate from the placed nets' bounding boxes
  (RUDY), with the router's own crowded places marked on it; after the tree
  the router reported none in either compact run.

* The metal-only ECO uses 77 spare cells where its plan counted six flops
  and about 35 gates. A single buffer for `mig_req` left slews of 420 ps at
  the far inversions, and full adders' sums drove the CRC nets too weakly for
  groups 30 um away, so `mig_req` has a tree of eight buffers with an
  inverter in each group that needs its complement, and an XOR takes two
  cells where only one polarity of its net exists.
* The ECO keeps hold at FF by +17.5 ps against its goal of +15, and the
  choice of each inversion net rests on an estimate of what the gate and the
  wire add; sign-off's slack is what stands behind it.
* The bench counts old MigReq headers only from 14 core cycles after the
  node takes a CONTROL write, since the core's answer is not visible at the
  ports, so the limit of five after the answer is checked against that
  bound. The CONTROL write in the first core cycle after a reset is found
  from the switch point of a sweep of reset lengths rather than seen. No
  drawn mutant fell in the MigReq logic; four planted faults there are
  caught.
* A CONTROL write that the ring node takes on the first edge of a ring reset
  is carried out with its response lost, and one taken on the second edge is
  not. The interface allows both ("either carried out whole or not at all,
  and its response is lost"), and the bench accepts either.
* The base fingerprint was taken from the grade's layout as this machine's
  `make` rebuilds it; the release run's grade DEF is byte for byte that
  layout, and release 1.2's run recorded the same DEF, so the fingerprint is
  release 1.2's by that chain rather than by a file kept from release 1.2.

* The grade's monitor check passes only at the lower placement density, by
  45 mW/mm2.
* The grade's setup slack sits on a floor. The repair aims 30 ps above the
  period, and the Vt recovery then takes SLVT cells back until the worst path
  through each would fall below +50 ps on the flow's extraction, so many
  paths end between +50 and +70 ps at sign-off, and hold at FF is +17.3 ps
  against the goal of +15. Its worst paths are
  `hdr_ready` into the header's pick logic, `dec_ready`, which the core reset
  synchronizer drives through the reset tree to the west edge, and the merge
  loop into the scheduler.
* The grade's layouts moved by up to 36 ps of setup between runs that
  differed only in a setting or in the spare cells, and its flow settings
  (`SETUP_MARGIN`, `GATE_GROUP_SPAN`, `VT_RECOVERY_FLOOR`) were judged on
  one layout each. The release keeps its own settings, so its layout is
  unchanged.
* Spare flops are marked dont-touch, which the layout tool's tree builder
  accepts; the closing notes of the sign-off command report that a stock
  OpenROAD tree builder stops on such a flop. Each group's tie cell drives
  24 pins, which the layout tool warns of. Two groups stand inside the skid
  buffer's region without belonging to it, which legalization accepts.
* The functional ECO of release 1.1 finds the nets it cuts by random
  evaluation of the start netlist. A rare function can match a wrong net; two
  such matches were found on the way by sign-off's `equiv` and `rtl`, which
  stand behind every run. The metal-only ECO of release 1.3 proves each net
  over every value of its sources instead.
* Two CRC bits (`h4_crc_first[18]` and `[29]`) of the ECO are copied cones,
  because the equivalence check's conflict limit could not relate the start's
  parity trees to the resynthesized ones. Sign-off's `rtl` check rests 32 of
  the grade's 22,124 compare points (the CRC registers among them) on 20,000
  random cycles rather than a proof.
* The bench can't see when the core answers a CONTROL write, so a delay of the
  new setting by up to about three core cycles would pass. Release 1.1's
  bench does not test a core reset while a CONTROL write is taken but
  unanswered, or a ring reset that cuts one; release 1.3's bench does. No drawn mutant fell in the ECO's logic; 15 planted there by
  hand were caught but for a 3-cycle delay that the interface allows.
* The sign-off command takes 12 bench runs at most, so the ECO's cases follow
  the ring run (`+test=ring +credit`) after a core reset rather than forming a
  run of their own.
* The BIST fault run binds a stuck bit into the SRAM models, which the
  sign-off command allows only in an extra bench. That bench counts for
  mutants and coverage but not at a release, and gate-level simulation does
  not run it.
* Two bench cases lean on this design's timing. After a sequence error and
  the in-order packet, the bench expects two ACKs for one PSN, where the
  interface would also allow a NAK first. The case of a context load held in
  the route stage depends on the ring crossing landing inside a burst of
  header reads.
* The 800 MHz monitor check passes by 16 mW/mm2. Hold at FF is +10.6 ps at
  800 MHz, which leaves little for a top level whose flat timing adds 4 to
  6 ps; the grade keeps +17.3 ps.
* The SRAM GDS is a LEF abstract, because the kit ships none, so the GDS
  holds black boxes for the twelve macros, and the SRAM timing and power
  views are typical only, so paths through them, the power and the IR figures
  are estimates.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the own checks' bad inputs, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through global placement with the floorplan check, equivalence and the early checks; the ECO's patched model tests and its lock, design, bench and mutant checks; the grade's lock and design checks and its flow through global placement with the same checks; the MigReq level's patched model tests and its lock, design and bench checks; the power recovery's patched model tests; the compact outline's lock and design checks and the power recovery's lock, design and bench checks, and their flows through global placement with the same checks; the power patch's equivalence proof and its two bad cases |
| `make signoff` | every stage to GDS on both grids for the release, the grade, the compact outline and the power recovery; for each, the whole sign-off run, the plain grid's power and drop, the IR maps before and after on one scale, the hot-spot reports and the project's own checks; the functional ECO, its whole sign-off run, checks and hand-off; the hand-offs of the grade, the compact outline and the power recovery, the power recovery's abstract against the compact's, its gate proof and gating paths, and the grade's table of endpoints under +250 ps at release 1.0; the metal-only ECO on the grade, its whole sign-off run, checks, layer comparison and hand-off (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make gds`, `make handoff`, `make handoff-check` | the release 1.0 layout to GDS, the hand-off views in `build/ackgen/handoff/`, and those views read back as the chip reads them (with `BUILD=build/ackgen_eco`, the ECO's) |
| `make GRADE=1g gds`, `make GRADE=1g handoff`, `make GRADE=1g level-signoff` | the same for the 1 GHz grade in `build/ackgen_1g`, from the patched sources |
| `make GRADE=compact gds`, `make GRADE=compact level-signoff`, `make GRADE=compact bumps` | the same for the compact outline in `build/ackgen_compact`, from the MigReq sources; its bump feed points into `signoff/bumps_compact.toml` |
| `make lp-sources`, `make GRADE=compact_lp gds`, `make GRADE=compact_lp level-signoff` | the power recovery's sources in `build/ackgen_compact_lp/src` (the MigReq sources with the repairs of `eco/repair/` and then `eco/power/rtl.patch`; without the power patch in `build/ackgen_compact_lp/gold`), its layout in the compact outline, and its sign-off, checks and hand-off |
| `make power-proof`, `make power-proof-cases`, `make GRADE=compact_lp gating-paths`, `make GRADE=compact_lp handoff-lef` | the power patch's equivalence with the repaired RTL without it, each gate read as a load enable, and its bad cases; setup and hold into every gate's enable at SS and FF in both modes; the abstract against release 1.4's |
| `python3 scripts/power_split.py RUN [--compare RUN]`, `make GRADE=compact_lp power-test`, `make GRADE=compact_lp power-test-cases` | a sign-off run's power by kind of cell and by unit, flops behind a closed gate, and two runs side by side; the flow's own power report on one bench test's activity (`POWER_TEST`, the random test by default); the power test on three bad inputs, each of which must fail (outside CI: they need a layout and a sign-off run) |
| `make closure-groups CLOSURE_STAGE=place`, `make congestion`, `make region-density` | worst setup slack by closure group on a stage (place, cts, global_route, route, final), the routing demand and crowded places after the tree as a map, and cell density by floorplan region (with `GRADE=` as above) |
| `make eco-sources`, `make eco-synth`, `make eco`, `make eco-signoff` | the patched sources in `build/ackgen_eco/src`, their synthesis, the functional ECO on the release 1.0 database, and its sign-off, checks and hand-off |
| `make mig-sources`, `make mig-synth`, `make mig-gds`, `make GRADE=1g mig-signoff` | the MigReq sources in `build/ackgen_1g_eco/src`, their synthesis, the metal-only ECO on the grade's routed database, and its sign-off, checks and hand-off; `make check-base-fingerprint` and `make mig-layers` check the base under it and the layers it changed |
| `make hot-spots`, `make ir-compare`, `make check-monitor-ring` | power density and the ten hottest tiles of a virus run, two runs' IR maps on one scale, the monitor ring against the block |
| `make model` | the two Murphi models (outside CI; installs rumur if missing) |
| `make check-cases` | each own check on its bad input, which must fail |

CI (`.ci/run`) installs pytest if it is missing and runs `make ci`: the
model tests, the bad-input cases, the patched sources and their model tests first, then five
lanes side by side: the four flows through global placement (the compact
outline's and the power recovery's in one lane), the sign-off function
checks, and the gate equivalence proof with its bad cases.
A clean clone of commit 5273a1e with an empty HOME passed all 19 steps in
10.0 minutes on this machine's 15 cores; the proof lane, with the proof and
its two bad cases one after another, was the longest (9.8 minutes).

`build/` is a plain folder in a fresh checkout. Stages are redone when the
content of their inputs changes. The flow needs the machine's sign-off command
(`signoff`), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD for pictures, KLayout for the GDS merge, Verilator,
and Python 3 with pytest.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the review table, the integration notes |
| `rtl/`, `sim/` | the release 1.0 RTL, one module per file, and our behavioural SRAM models |
| `eco/` | the functional ECO of release 1.1 as patches to the RTL, the bench and the model (locked); `eco/mig_req/` the MigReq patches of release 1.3 and the base fingerprint; `eco/repair/` the repairs of releases 1.6 to 1.8 to the RTL, the bench and the model; `eco/power/` the clock gates of release 1.5, on the repaired RTL |
| `tb/` | the self-checking testbench (twelve runs) and the BIST fault run |
| `model/` | the Python reference model and its tests, the Murphi models |
| `constraints/` | the SDC of each mode, for the 800 MHz release and the compact outline, and for the 1 GHz grade (`*_1g.sdc`) |
| `flow/` | the layout flow, one Tcl file per stage, the spare cells (on a grid, or by the regions of `spare_regions.tcl`), the functional ECO and the metal-only ECO (`metal_*`) |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs, and the faults planted in the MigReq logic (`tests/cases/faults/`) |
| `signoff/` | the sign-off configurations of release 1.0, the ECO, the 1 GHz grade, its metal-only ECO, the compact outline and the power recovery, the locked limits, and the bump feed points of each die (`bumps.toml`, `bumps_compact.toml`) |
| `tools/` | everything that names a particular tool |
| `runs/` | the run table, records of the runs that decided something, report excerpts, pictures |
