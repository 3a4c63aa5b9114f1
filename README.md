# Nubrel-TAE

Nubrel-TAE is the four-panel fronthaul time-alignment engine of a radio-unit
ASIC. It writes each antenna panel's sample stream into a 512-entry alignment
buffer by timestamp, reads the four streams back at a common playout time less
each panel's integer correction, and applies each panel's fractional correction
in one time-shared cubic Farrow engine at 1.0625 GHz. A capture unit, a
complex correlator and a proportional-integral tracker per panel measure and
remove the residual offset of each panel against a reference panel. The block
is one flat level in ASAP7, built with OpenROAD-flow-scripts and the project's
own Tcl hooks, with ten SRAM macros. Flat timing across a hierarchy does not
apply, because there is no hierarchy of hardened blocks.

![Routed layout, run 32](runs/routed_layout.png)

The picture is the routed block of release run 32 (M1 to M7; the supply
straps on M5 to M7 show as the regular grid): the Farrow engine in the
full-height centre, the eight alignment macros in two groups of four at the
north edge, and the two capture macros at the east end.

## Releases

Each release is one commit, built from a clean checkout of it by
`make signoff` (which also writes and reads back the hand-off views) on
the flow's pinned thread count.

| Version | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 688f678 | 29, and a repeat of `make signoff` from a clean checkout of 688f678 on another machine, which gave the same verdict and figures | SIGNOFF PASS | first signed-off release |
| 1.1 | 4f99f43 | 32 (runs/release_1_1.rst) | not signed off: the sign-off command passes once its record is renewed, the project's clock report misses skew within clk_fs by 2.0 ps | the ECO keeps the wires it does not touch and holds hold at its own margins (no VT-swap step), SRAM derates carry OCV, hand-off models carry OCV and early output arcs, the trunk has double spacing, tree buffers leave the macro band by the nearest side, the unreachable align_buffer branch is gone |

Release 1.0 still builds from its own checkout with the installed tools;
its figures are in runs/release.rst.

## State

Release 1.1 is run 32, the build of commit 4f99f43. Its `make signoff`
ran the sign-off command once, which ended "SIGNOFF FAIL nubrel_tae (not
signed off): 28 passed; failed: record; not applicable: frozen, antenna,
rebuilt, levels, faults". The record check failed only because
runs/signoff.csv still held release 1.0's figures and the wire length had
moved from 380,102 to 395,088 um, past its 2% bar; every other check
passed. As the command's help prescribes after a change that moves the
main figures, a sign-off run with `--record` on the same database, from a
second clean clone of 4f99f43 whose build folder is run 32's, renewed
runs/signoff.csv (commit f86296d) and ended "SIGNOFF PASS nubrel_tae: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record".
A third sign-off run on the same database with the renewed record ended
"SIGNOFF PASS nubrel_tae: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults". Release 1.0 (run 29) stays signed off as it was.

The project's own checks of `make signoff` passed but for one item: the
clock report's skew within clk_fs at SS is 82.0 ps against the 80 ps
limit. A pair of `u_farrow_engine.g_history[3]` registers hangs on two
clones of the history bank gate, at taps 4 and 2, and the capturing
branch has one tree level more, a BUFx8 leaf of 42 to 50 ps at the end of
a 59 um net; run 30's first route had the same pair at 77.2 ps, so the
ECO did not cause it. **Release 1.1 is therefore not signed off, and 1.0
remains the signed-off release.** The miss stands in signoff/pending
under the clock report's key. `make signoff` ended with 8 of its 10
steps passed (failed: the sign-off command's record check, and the
physical step's skew item); every bad-input case was rejected (7
physical, 2 extraction, 10 hand-off).

The RTL is frozen but for the removal of the unreachable seed branch of
`flush_pending` in rtl/align_buffer.sv (doc/design_review.rst, CR-17),
and the outline at 313.20 x 78.30 um (die area 24,523.56 um2, 4:1), both
of which the locked limits hold. The figures below are those of run 32,
the build of commit 4f99f43 from a clean clone on 12 threads with no move
of the checkout between stages (runs/release_1_1.rst); the commits after
4f99f43 change only documents, run records (runs/signoff.csv among them)
and signoff/pending.

| Target | Limit | 1.0 (run 29) | 1.1 (run 32) | State |
|---|---|---|---|---|
| Throughput | at least 4.0 samples per clk_div4 cycle | 4.000 | 4.000 | met |
| Ingress to egress latency, zero delay | at most 12 cycles | 9 | 9 | met |
| Correction refresh, non-reference panel | at most 3,500 cycles | 3,072 | 3,072 | met |
| Testbench on RTL | every run passes | 11 of 11 (15 of 15 items) | 11 of 11 (15 of 15 items) | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | 649 of 649 lines, 274 of 274 branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% of both draws | 30 of 30, 20 of 20 | met |
| Gate-level bench, equivalence, structure | pass | pass | pass (22 of 22 gate-level items) | met |
| Register next states against the RTL | every register | 7,126 of 7,235 proved, the rest equal over 64 random runs | 7,127 of 7,235 proved, the rest equal over 64 random runs | met |
| Setup, SS with OCV | slack not negative | +106.3 ps | +106.1 ps | met |
| Hold, SS, TT, FF, both modes | slack not negative | +0.25 ps at FF after a VT swap, +7.0 ps at TT, +13.9 ps at SS | +4.6 ps at FF, +14.6 ps at TT, +20.3 ps at SS, from the ECO's own margins | met |
| Slew and ports | 320 ps, a buffer at every output | 0 pins over (worst 268.7 ps at SS) | 0 pins over (worst 298.3 ps at SS, an input of the clock mux) | met |
| Clock slew, TT | 60 ps | 33.9 ps | 26.8 ps | met |
| Insertion delay, SS | 350 ps clk_fs, 420 ps divided | 295.1, 311.3, 317.2 ps (worst sink) | 305.8, 315.1, 319.1 ps | met |
| Skew within and between clocks, SS | 80 ps | 60.5, 64.3, 64.7 ps within; 44.6 to 65.4 ps between | 82.0, 76.7, 74.7 ps within; 45.4 to 73.8 ps between | **missed** within clk_fs by 2.0 ps |
| Routing, LVS | clean | pass | pass (0 violations, opens, shorts) | met |
| DRC | clean | pass (52 of 256 windows) | pass (0 markers in the judged rules, 52 of 256 windows) | met |
| Cross-ratio table | six groups, SS and FF | every group positive | every group positive at SS and FF (clk_fs to clk_div4 hold +5.5 ps at FF; SRAM paths estimated) | met |
| SLVT share | at most 28% of cells | 2.1% of 68,545 cells | 2.1% of 69,001 cells | met |
| Power with the bench's workload | reported | 65.2 mW | 65.2 mW | met |
| Static IR drop | 3% per rail | 1.01% (6.37 mV) | 1.01% (6.37 mV), macro power estimated | met |
| Starting utilization | 54% as rounded | 54.1% | 54.4% (12,887.8 um2, run 30's synthesis of the same RTL) | met |
| Planned size | about 50,000 cells | 66,343 synthesised | 66,491 synthesised | corrected in the specification |
| Scan shift | every chain shifts | 8 of 8 chains, 6,915 flip-flops | 8 of 8 chains, 6,915 flip-flops | met |
| Divider, ten div_sync pulses in traffic | every pulse aligned, no short period | 10 of 10 on the RTL and the final netlist | pass on the RTL and the final netlist | met |
| Hand-off views | each read back, every comparison judged | 21 of 21 steps, Liberty within 13.2 ps (tolerance 20 ps, OCV and output hold not judged) | 23 of 23 steps, models within 0.002 ps of flat timing (tolerance 0.012 ps, smallest port hold slack 15.6 ps at FF), 10 of 10 bad-input cases rejected | met |
| Sign-off record | runs/signoff.csv | written by `signoff run --record` on run 29 | renewed by `signoff run --record` on run 32 | met |

Open items and known weaknesses:

* Skew within clk_fs misses its 80 ps limit by 2.0 ps at SS (above):
  the tree builder balances the clones of a bank gate only through their
  tap gates' padding, so one register group split over two taps can end a
  tree level apart.
* `make signoff` ran its record check against release 1.0's figures,
  which a release that moves them cannot pass; the record had to be
  renewed by a second sign-off run on the same database. A release whose
  figures move needs that renewal before its checkout is cut, or the
  record check fails its first run.
* The ECO's route kept 66,500 of 66,870 signal wires (99.45%) in run 32,
  but the router laid 148 of 1,052 clock nets again where new wires met
  them, although no repair touched a clock net (the trunk's nets were
  kept). `detailed_route` has no setting that keeps a net's wires, and
  FIXED wires have stalled it on this machine.
* The worst hold of the block, +4.6 ps at FF in both modes, sits at the
  ECO's 5 ps target less the route's drift. The clk_fs-to-clk_div4
  coincident-edge transfers (DR-9) hold +5.5 ps and more at FF: their
  capture leaf arrives about 35 ps after the launch leaf, and hold repair
  holds them at its target.
* DRT-1231 did not occur in runs 30 and 32; the route step's retry, which
  takes up the named pin's net and prints what the ECO placed within a
  micron of it, has not yet run on a real stop.
* The tree's padding leaves 8 of 33 tap gates more than its 8 ps
  tolerance from their clock's target (9 to 23 ps early without a pad, one
  12.4 ps late): the smallest pad cell is 27 ps at SS (CR-5, open).
* The trunk's double spacing lies on M4 (531 um) and M5 (287 um), while
  the tree's estimate assumes M5; the rule's own effect on insertion and
  skew is not isolated from the other changes since run 29.
* The router does not know the deck's V1 corner-to-corner rule with M2
  end-caps (V1.S.2); run 27 had one such marker, runs 29, 30 and 32 none.
* `scripts/clock_report.tcl` prints a clock pair with no register pairs
  as information and passes, as the cross-ratio table did before 1.1, and
  `scripts/utilization.tcl` still allows 54 +/- 1% where the floorplan
  check holds 54% as rounded.
* The ECO calls `rsz::repair_hold_pin`, a resizer command outside the
  documented set.
* The hand-off models' port corrections assume the reference driver and
  load; with another, the top sees each port net as a plain capacitance.
  The sign-off bench does not carry the seed_write check (a sign-off
  bench may not reach inside the design); `make bench` does.
* The rtl check proves most compare points and settles 108 of 7,235
  registers over 64 random runs of 20,000 cycles (correlator partial
  products among them).
* The clk_div4 phase contract (clk_div4 rises one clk_fs edge after the
  edge that samples div_sync) is stated by this block and must be
  confirmed by the top's divider distribution.
* The SRAM macros have a typical view only; every figure that rests on it
  (SRAM path slack, power, IR drop) is an estimate.
* Icarus cannot read the coefficient package (unpacked array parameters),
  so the four-state simulation runs on netlists, not on the RTL, and the
  divider bench runs the RTL in Verilator.

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| doc/          | specification, interface, unit contracts, review table, integration notes, verification plan |
| rtl/          | SystemVerilog RTL, one module per file                          |
| tb/           | reference model and self-checking top-level testbench           |
| tests/        | divider, scan shift, four-state and unit simulations; test inputs in tests/cases/ |
| constraints/  | SDC for the func and shift modes, the flow's additions and the shared timing loader |
| flow/         | OpenROAD-flow-scripts settings and stage scripts (tree, chain reorder, repair, ECO) |
| scripts/      | coefficient generator, CI, floorplan, physical and hand-off checks, sign-off runner, route measurements |
| signoff/      | sign-off configuration, locked limits and open items            |
| runs/         | run table, run records, layout pictures and report excerpts     |

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3 with NumPy. `.ci/run` installs the Debian
packages it can and stops if a tool is missing.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/nubrel_tae.toml --only lock,design,bench,mutants,coverage`,
the coefficient check, the divider simulation, the unit testbenches, the
flow through detailed placement on 8 threads, `signoff run --early` on the
globally placed database, the floorplan check and the four-state simulation
of the synthesised netlist, and ends with a pass and fail count. The function
checks run beside the flow in two lanes (14 threads at most). On a clean clone of commit b821c85 it passed 8 of 8 steps in 12.4 minutes (and on one of 3703857 in 13.1 minutes); the commits after b821c85 change only this sentence and the wording of the release record.

| Target              | Result                                                   |
|---------------------|----------------------------------------------------------|
| `make bench`        | every testbench run on the RTL, with the seed_write contract checked in each |
| `make unit`         | unit testbenches                                         |
| `make divider`      | divider simulation against the neighbour model, on the RTL |
| `make divider-final` | the same on the final netlist                           |
| `make synth`        | synthesised netlist                                      |
| `make place`        | placed database                                          |
| `make cts-tree`     | the clock tree stage alone                               |
| `make cts`          | clock trees, chain reorder, setup repair at SS and hold repair at FF |
| `make route`        | global and detailed routing, antenna repair              |
| `make eco`          | output port buffers, repair at SS and FF in both modes on extracted wires, and a route of the touched nets only |
| `make extract-cases` | the ECO's extraction session on its bad inputs, each of which must fail |
| `make final`        | fill, extraction, final netlist and GDS                  |
| `make xcheck`       | four-state simulation of the synthesised netlist         |
| `make scan`         | scan shift simulation of the final netlist               |
| `make physical`     | insertion delay, skew, cross-ratio table, SLVT, utilization |
| `make physical-cases` | the physical checks on their bad inputs, each of which must fail |
| `make signoff`      | the flow to GDS, the sign-off run, all the project's checks and their bad-input cases, and the hand-off views |
| `make handoff`      | GDS, LEF, Liberty models at SS and FF, netlists, SPEF and SDC of both modes in build/handoff/, each read back |
| `make handoff-cases` | the hand-off read-back on its bad inputs, each of which must fail |

`make signoff` rebuilds everything from committed files; each stage reruns
only when the content of its own scripts and its own section of
flow/config.mk change, and then every stage after it. In run 32 the flow took 92 minutes on 12 threads from the clean clone to GDS, 61 of them in the two routes (the flow's and the ECO's), the sign-off command 16 minutes, the project's own checks and their cases 14 minutes and the hand-off with its cases 14 minutes; the whole `make signoff` took 2 hours 16 minutes (runs/release_1_1.rst).

`make handoff` writes the hand-off views of the final database to
build/handoff/ and reads each one back with the tool that uses it. The GDS
is the flow's merged GDS, in which the SRAM masters are empty cells,
because the kit has no layout for them. The LEF is a blocked abstract with
the signal pins on M5 (north and south) and M4 (west) and the M9 supply
straps. The logic netlist and an LVS netlist with supply pins and physical
cells are written, and one SPEF serves SS and FF, since the kit has one RC
model. The SDCs of both modes at SS and FF are standard SDC, with each port
budget counted from the same reference register as sign-off. The Liberty
models hold the functional mode against clk_fs at SS and FF, each written
in a session of its own, with the OCV of the block in their input checks,
an early arc on every output for hold, and the port nets modelled; every
comparison of the read-back is judged against a tolerance derived to stay
below the smallest port hold slack (doc/integration.rst, section 9).

## Source of the figures

Run 32 is the release run of 1.1 (runs/release_1_1.rst). The bench,
coverage, mutant, rtl, timing, power, IR and layout figures come from the
sign-off run of its `make signoff`, the clock, cross-ratio, SLVT, scan and
divider figures from `scripts/signoff.sh`'s own checks on its final
database and SPEF, and the hand-off figures from the `make handoff` that
`make signoff` ran. Run 30 is the development build of 1.1, run 31 a
release attempt stopped in its route once run 30 had shown the clock slew
miss (runs/release_1_1.rst). Run 29 is release 1.0 (runs/release.rst),
and runs/runs.rst lists every run.
