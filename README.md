# Murau-ACKGEN

Murau-ACKGEN is the RoCE ACK/NAK coalescing and header generator of an 800 Gb/s
SmartNIC, one copy per 400 Gb/s port. Each cycle it takes one receive-path
decision (QP, PSN, AckReq, result, credits), keeps the pending-acknowledgment
state of 1,024 RC queue pairs in eight 128x64 SRAM banks, coalesces in-order
packets into one ACK, turns sequence errors and the receive path's RNR and NAK
results into NAKs, and sends a ready-made BTH and AETH with a partial CRC-32 and
a destination index from four 256x34 context banks. Registers, QP context loads
and memory BIST go through a 100 MHz register ring. The block is one flat level
in ASAP7 at 800 MHz.

![Routed layout of release 1.1](runs/ackgen_eco.png)

## Targets and results

Release 1.1 is release 1.0 with one functional ECO: CONTROL bit 2
(`credit_invalid`) makes every ACK header carry credit count 31 with its CRC
over it, and the ID register reads 0x41434B02. The release 1.0 sources are
unchanged and still build the release 1.0 database, and the ECO edits that
routed database with 61 new cells (`runs/10_functional_eco.rst`).

All figures come from one `make signoff` in a fresh clone of commit 1316a7c
with an empty build folder, run with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`), and from the project's own checks in the same
run. It built and signed off the release 1.0 layout as before, applied the ECO,
signed that off, ran every project check on the ECO's layout and wrote and read
back the hand-off views from it, in 44 minutes. Both verdicts are
**SIGNOFF PASS** (`ackgen`: 29 passed, `ackgen_eco`: 30 passed, each with its
record check). Excerpt: `runs/signoff_release11_excerpt.txt`; record:
`runs/10_functional_eco.rst`.

| Target | Limit | Release 1.1 (ECO layout) | From |
|---|---|---|---|
| Core clock | 1.25 ns (800 MHz) at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +179.1 ps (func), +492.1 ps (shift) | sign-off slack |
| Hold | at FF, 10 ps uncertainty | +10.6 ps in both modes | sign-off slack |
| Ports | 500 ps in, 625 ps out, ring 4.5 ns | met at every corner, port skew 15.4 ps | sign-off slack, clocks |
| Throughput (virus run) | 1,000 decisions and 1,000 headers per kcycle | 1,000 and 1,000 | bench `+test=virus` |
| Latency | 13 cycles at most | 11 cycles | bench `+test=latency` |
| Cells | about 50,000 planned, 100,000 ceiling | 33,457 synthesized (patched RTL), 40,938 placed, 5,893.7 um2 of standard cells | sign-off size, placement |
| Vt mix | SLVT at most 35% of cells | 0.3% | `make check-vt` |
| Outline | about 1.4:1, 53% starting utilization; die 20,300 to 20,400 um2 | 168.48 x 120.96 um die (1.39:1, 20,379 um2), 52.6% at the start of placement | `make check-floorplan`, sign-off goals |
| Keep-out | 24 x 24 um north-east of centre, nothing below M8, no bump | clean on the routed ECO layout, centred in a bump cell at (124.24, 80.48) | `make check-floorplan` |
| Monitor among the hottest logic | ring of 12 um around the keep-out at least as dense as 90% of such rings elsewhere | 1,196 mW/mm2 (bar 1,180) | `make check-monitor-ring` |
| Layers | signals to M7, M8 and M9 power | met | sign-off routing, `make check-floorplan` |
| Scan | 16 chains within 5%, no unknown captured | 16 chains of 439 to 440 flops, one lockup latch, every chain flushed | `make check-scan` |
| Clock tree | skew 80 ps, insertion 350 ps | 31.6 ps skew, 239.9 ps insertion at SS | `make check-clock` |
| Static IR at 1.25 times virus power | 3% per rail, so 2.4% at the run's own power | VDD 0.86%, VSS 0.77% (plain grid 1.11% and 1.08%) | sign-off ir, `make ir-compare` |
| SRAM power | 3 mW each at one access per cycle | 3.01 mW and up | `make check-sram-power` |
| Power of the virus run | | 44.87 mW (36.1 mW in the SRAMs) | sign-off power |
| Reset | no control output unknown after reset | none, on the patched RTL and the ECO's netlist | `make check-reset` |
| Memory BIST | all twelve macros, in simulation on the final netlist | passes, and a stuck read bit in a state and a context bank is named | sign-off gatesim, `+test=bist`, `+test=bist_fault` |
| DRC, LVS | no error class beyond a stock block's | 0 markers outside the stock rules, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.2% and 97.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 by the design's own bench, which binds at a release; 30 of 30 and 20 of 20 with the BIST fault run (the ECO's --record run) | sign-off mutants |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, scan order, IR maps | all from the ECO's database and read back; models within 0.8 ps of flat timing at the ports | `make handoff-check` |

The ECO's own targets, as goals of its sign-off configuration:

| Goal | Limit | Result |
|---|---|---|
| cells moved | 0 | 0 |
| cells added | at most 100 | 61 (18 for the change, 43 in two CRC cones copied from the synthesized patched RTL) |
| cells removed | at most 30 logic cells (fill cells are not counted) | 16 |
| setup slack at SS, functional mode | at least +169.1 ps (release 1.0's +179.1 ps less 10) | +179.1 ps |
| hold slack at FF | at least +10 ps | +10.6 ps |
| frozen | ports, pins, pin order, outline, placement, clock tree kept | kept, with the 16 removed gates and the new register's clock pin listed |

The block is flat, so flat timing across a hierarchy does not apply. The SRAM
models have a typical timing view only, so paths through them, the power and
the IR figures are estimates, as the sign-off command notes.

![IR drop on VSS before and after the reinforcement (release 1.0 run; the ECO left the drop unchanged)](runs/ir_compare_VSS_difference.png)

## Status

Release 1.1: both levels of sign-off pass. One `make signoff` from a clean
checkout gave SIGNOFF PASS with the release bars for the release 1.0
configuration (`signoff/ackgen.toml`) and for the ECO's
(`signoff/ackgen_eco.toml`), and every project check passed on the ECO's
layout in the same run. `signoff/pending` is empty. The release 1.0 RTL,
bench, SRAM models, constraints and design file are locked; the ECO's changes
to them are the patches in `eco/`.

What is still open or weak:

* The ECO finds the nets it cuts by random evaluation of the start netlist. A
  rare function can match a wrong net; two such matches were found on the way
  by sign-off's `equiv` and `rtl`, which stand behind every run.
* Two CRC bits (`h4_crc_first[18]` and `[29]`) are copied cones, because the
  equivalence check's conflict limit could not relate the start's parity trees
  to the resynthesized ones. Another change to the patched RTL can move which
  bits need that.
* The bench can't see when the core answers a CONTROL write, so a delay of the
  new setting by up to about three core cycles would pass. A core reset while
  a CONTROL write is taken but unanswered, and a ring reset that cuts one, are
  not tested. No drawn mutant fell in the new logic; 15 planted there by hand
  were caught but for a 3-cycle delay that the interface allows.
* The sign-off command takes 12 bench runs at most, so the ECO's cases follow
  the ring run (`+test=ring +credit`) after a core reset rather than forming a
  run of their own.
* The BIST fault run binds a stuck bit into the SRAM models, which the
  sign-off command allows only in an extra bench. That bench counts for
  mutants and coverage but not at a release, and gate-level simulation does
  not run it (it passed by hand on the release 1.0 netlists,
  `runs/09_release.rst`).
* Two bench cases lean on this design's timing. After a sequence error and
  the in-order packet, the bench expects two ACKs for one PSN, where the
  interface would also allow a NAK first. The case of a context load held in
  the route stage depends on the ring crossing landing inside a burst of
  header reads.
* The monitor check passes by 16 mW/mm2.
* Hold slack at FF is +10.6 ps, which leaves little for a top level whose flat
  timing adds 4 to 6 ps.
* The timing repair stage (`flow/eco.tcl`) has run only as a no-op on a
  passing design. Its repair branch has been exercised on slew misses. The
  functional ECO's delay-cell branch ran once, in a scratch build.
* The SRAM GDS is a LEF abstract, because the kit ships none, so the GDS
  holds black boxes for the twelve macros.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the own checks' bad inputs, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through global placement with the floorplan check, equivalence and the early checks; then the ECO's patched model tests and its lock, design, bench and mutant checks |
| `make signoff` | every stage to GDS on both grids, the whole sign-off run of release 1.0, the plain grid's power and drop, the IR maps before and after on one scale, the hot-spot reports and the project's own checks; then the functional ECO, its whole sign-off run, the project's checks on its layout and its hand-off views with their read-back (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make gds`, `make handoff`, `make handoff-check` | the release 1.0 layout to GDS, the hand-off views in `build/ackgen/handoff/`, and those views read back as the chip reads them (with `BUILD=build/ackgen_eco`, the ECO's) |
| `make eco-sources`, `make eco-synth`, `make eco`, `make eco-signoff` | the patched sources in `build/ackgen_eco/src`, their synthesis, the functional ECO on the release 1.0 database, and its sign-off, checks and hand-off |
| `make hot-spots`, `make ir-compare`, `make check-monitor-ring` | power density and the ten hottest tiles of a virus run, two runs' IR maps on one scale, the monitor ring against the block |
| `make model` | the two Murphi models (outside CI; installs rumur if missing) |
| `make check-cases` | each own check on its bad input, which must fail |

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
| `eco/` | the functional ECO of release 1.1 as patches to the RTL, the bench and the model |
| `tb/` | the self-checking testbench (twelve runs) and the BIST fault run |
| `model/` | the Python reference model and its tests, the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow, one Tcl file per stage, and the functional ECO |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the locked limits and the open items |
| `tools/` | everything that names a particular tool |
| `runs/` | the run table, records of the runs that decided something, report excerpts, pictures |
