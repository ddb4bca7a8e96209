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

![Routed layout](runs/ackgen_final.png)

## Targets and results

All figures come from the third whole run of the sign-off command, on the
layout that `make gds` built from commit 5898cbd (record: `runs/06_third_signoff.rst`,
excerpt: `runs/signoff_run3_excerpt.txt`), and from the project's own checks
on that layout. Its verdict is **SIGNOFF PASS**, 28 checks passed.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock | 1.25 ns (800 MHz) at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +161.1 ps (func), +646.6 ps (shift) | sign-off slack |
| Hold | at FF, 10 ps uncertainty | +10.2 ps in both modes | sign-off slack |
| Ports | 500 ps in, 625 ps out, ring 4.5 ns | met at every corner, port skew 9.6 ps | sign-off slack, clocks |
| Throughput (virus run) | 1,000 decisions and 1,000 headers per kcycle | 1,000 and 1,000 | bench `+test=virus` |
| Latency | 13 cycles at most | 11 cycles | bench `+test=latency` |
| Cells | about 50,000 planned, 100,000 ceiling | 34,435 synthesized, 41,857 placed | sign-off size, placement |
| Vt mix | SLVT at most 35% of cells | 0.5% | `make check-vt` |
| Outline | about 1.4:1, 53% starting utilization | 168.48 x 120.96 um die (1.39:1), 52.6% | `make check-floorplan` |
| Keep-out | 24 x 24 um north-east of centre, nothing below M8, no bump | clean, centred in a bump cell at (124.24, 80.48) | `make check-floorplan` |
| Layers | signals to M7, M8 and M9 power | met | sign-off routing, `make check-floorplan` |
| Scan | 16 chains within 5%, no unknown captured | 16 chains of 439 to 440 flops, one lockup latch, every chain flushed | `make check-scan` |
| Clock tree | skew 80 ps, insertion 350 ps | 49.3 ps skew, 264.3 ps insertion at SS (22.9 and 141.4 at FF) | `make check-clock` |
| Static IR at 1.25 times virus power | 3% per rail, so 2.4% at the run's own power | VDD 1.02%, VSS 1.11% (plain grid 1.04% and 1.13%) | sign-off ir, `make ir-maps` |
| SRAM power | 3 mW each at one access per cycle | 3.01 mW and up | `make check-sram-power` |
| Power of the virus run | | 44.9 mW (36.1 mW in the SRAMs) | sign-off power |
| Reset | no control output unknown after reset | none, on RTL and final netlist | `make check-reset` |
| Memory BIST | all twelve macros, in simulation on the final netlist | passes | sign-off gatesim, `+test=bist` |
| DRC, LVS | no error class beyond a stock block's | 0 markers outside the stock rules, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.2% and 97.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |

The block is flat, so flat timing across a hierarchy does not apply. The SRAM
models have a typical timing view only, so paths through them and the IR
figures are estimates, as the sign-off command notes.


## Status

The design is signed off at level `ackgen`: the third whole run gave SIGNOFF
PASS and every one of the project's own checks passed on the same layout.
`signoff/pending` is empty. The RTL is frozen at commit 2a75432, with 5,260.8
um2 of standard cells and 4,389.5 um2 of macros at the start of placement,
which at 53% utilization and 1.4:1 give the 168.48 x 120.96 um die.

What is still open:

* Five mutants survive, within the bars: two BIST fail-flag and compare bits
  (the testbench has no faulty memory to show them), bit 4 of the context
  write's wait counter (the interface gives no timing for a context load
  against a header stream, so no port check can tell), the flush term of one
  bitmap clock-gate enable, and the context-load done flag stuck at 1 (a
  decision right after the answer can't show it, because a waiting load goes
  first in the route stage). The third whole run had a sixth, a merge-buffer
  free bit stuck at 0, which a bench case added after it now catches: the
  bench and mutant checks with the bench of commit d3d661d give 27 of 30 and 18 of 20.
* Seven testbench cases drawn from the models' counterexamples are marked
  (planned) in the review table and are not in the bench yet. The models
  themselves cover those cases.
* The whole `make signoff` has not been run from a clean checkout in one go.
  The signed-off layout was built stage by stage with `make gds` from
  committed files, and the sign-off run was started on it by hand.
* The hot-spot straps lower the worst drop only slightly (VSS 1.13% to 1.11%),
  because the worst point lies over the context banks in the south-east, away
  from the scheduler and CRC tiles that the straps cover. Both maps are in
  `runs/`.
* Hold slack at FF is +10.2 ps, which leaves little margin for a top level
  whose own tree adds skew.
* The plan's merge-loop budget of 900 ps is met at placement with about
  4 ps to spare, and the figure varies by about 30 ps between runs.
* The ECO stage has run only as a no-op on a passing design. Its repair branch
  has been exercised once, on slew misses, but not on setup or hold misses.
* The SRAM GDS is a LEF abstract, because the kit ships none, so the GDS
  holds black boxes for the twelve macros.


## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the own checks' bad inputs, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through global placement with the floorplan check, equivalence and the early checks |
| `make signoff` | every stage to GDS on both grids, the whole sign-off run, the plain grid's power and drop, both IR maps, the project's own checks |
| `make gds`, `make handoff` | the layout to GDS, then the hand-off views in `build/ackgen/handoff/` |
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
| `rtl/`, `sim/` | the RTL, one module per file, and our behavioural SRAM models |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the Python reference model and its tests, the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow, one Tcl file per stage |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tools/` | everything that names a particular tool |
| `runs/` | the run table, records of the runs that decided something, report excerpts, pictures |
