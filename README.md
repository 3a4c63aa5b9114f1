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

![Routed layout, run 29](runs/routed_layout.png)

The picture is the routed block of release run 29 (M1 to M7; the supply
straps on M5 to M7 show as the regular grid): the Farrow engine in the
full-height centre, the eight alignment macros in two groups of four at the
north edge, and the two capture macros at the east end.

## Releases

Each release is one commit, built from a clean checkout of it by
`make signoff` on the flow's pinned thread count.

| Version | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 688f678 | 29, and a repeat of `make signoff` from a clean checkout of 688f678 on another machine, which gave the same verdict and figures | SIGNOFF PASS | first signed-off release |
| 1.1 | 4f99f43 | 32, under way | not signed off yet | the ECO keeps the wires it does not touch and holds hold at its own margins (no VT-swap step), SRAM derates carry OCV, hand-off models carry OCV and early output arcs, the trunk has double spacing, tree buffers leave the macro band by the nearest side, the unreachable align_buffer branch is gone |

Main holds release 1.1's code (commit 4f99f43 and documents after it).
Its release run 32 had not ended when these lines were written, so 1.1 is
not signed off and 1.0 remains the signed-off release. The state and
figures below are those of release 1.0 (run 29, commit 688f678) unless a
line names run 30, the development build of 1.1 (runs/eco_margins.rst,
section 7). Run 30's sign-off, checks run separately, failed clocks
(61.3 ps of clock slew at TT on seven ingress registers, against 60 ps),
whose cause, a tree buffer moved 43 um off its registers, is mended in
4f99f43 (doc/design_review.rst, CR-21).

## State

The block is **signed off**: the release run 29's `make signoff` ended
"SIGNOFF PASS nubrel_tae: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults" (22.6 minutes on 8 cores), and the project's own
checks (scan shift, four-state simulation, divider simulation on the RTL
and the final netlist, clock report, cross-ratio table, SLVT share,
utilization) passed 6 of 6 steps. `signoff/pending` holds no row, and
runs/signoff.csv holds the run's main figures (`signoff run --record`).
A later run of the sign-off command with the release bars
(`signoff run --release`, under which nothing may be open) on the same
database also ended SIGNOFF PASS.

The RTL is frozen at commit b3e0f90 and the outline at 313.20 x 78.30 um
(die area 24,523.56 um2, 4:1), both of which the locked limits hold. Run 29
is the release run of this repository, made from a clean clone on 8
threads (runs/release.rst): the flow through routing from commit 8c95d5c,
the ECO from 618b000, the VT-swap step from 83cbafd, and `make signoff`
from a9efb23; between them only stages after routing changed, and the
stage fingerprints show which stages ran again. `make handoff` ran on the
final database of 83cbafd, the one `make signoff` judged (an earlier
`make handoff`, on the database before the VT-swap step, is superseded). The figures below are those of run 29; the commits
after a9efb23 change only documents and run records.

Against run 27, the ECO now times the nets it leaves without wires on
placement estimates, buffers its output ports ahead of the first
extraction, repairs shift-mode hold at FF, and keeps hold and slew margins
measured on run 27's route (runs/eco_margins.rst): slew went from 25 pins
over the limit to none, and hold from -16.9 ps to one miss of -3.1 ps,
which a VT swap of one buffer mended without a wire change. The V1.S.2
DRC marker of run 27 (a router access via 20.6 nm corner to corner from
the V1 inside an ICGx5p33DC clock gate's CLK pin, a rule the kit's LEF
does not carry) did not recur.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Throughput | at least 4.0 samples per clk_div4 cycle | 4.000 | run 29, sign-off bench | met |
| Ingress to egress latency, zero delay | at most 12 cycles | 9 | run 29, sign-off bench | met |
| Correction refresh, non-reference panel | at most 3,500 cycles | 3,072 | run 29, sign-off bench | met |
| Testbench on RTL | every run passes | 11 of 11 (15 of 15 items) | run 29, sign-off | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | run 29, sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% of both draws | run 29, sign-off | met |
| Gate-level bench, equivalence, structure | pass | pass | run 29, sign-off | met |
| Register next states against the RTL | every register | 7,126 of 7,235 proved, the rest equal over 64 random runs | run 29, sign-off | met |
| Setup, SS with OCV | slack not negative | +106.3 ps | run 29, sign-off | met |
| Hold, SS, TT, FF, both modes | slack not negative | +0.25 ps at FF (worst), +7.0 ps at TT, +13.9 ps at SS | run 29, sign-off | met |
| Slew and ports | 320 ps, a buffer at every output | 0 pins over (worst 268.7 ps at SS); ports buffered | run 29, sign-off | met |
| Clock slew, TT | 60 ps | 33.9 ps | run 29, sign-off | met |
| Insertion delay, SS | 350 ps clk_fs, 420 ps divided | 295.1, 311.3, 317.2 ps (worst sink) | run 29, extracted | met |
| Skew within and between clocks, SS | 80 ps | 60.5, 64.3, 64.7 ps within; 44.6 to 65.4 ps between | run 29, extracted | met |
| Routing, LVS | clean | pass (0 violations, opens, shorts) | run 29, sign-off | met |
| DRC | clean | pass (0 markers in the judged rules, 52 of 256 windows) | run 29, sign-off | met |
| Cross-ratio table | six groups, SS and FF | every group positive at SS and FF (SRAM paths estimated) | run 29 (runs/cross_ratio_run29.rst) | met |
| SLVT share | at most 28% of cells | 2.1% of 68,545 cells | run 29, final database | met |
| Power with the bench's workload | reported | 65.2 mW | run 29, sign-off | met |
| Static IR drop | 3% per rail | 1.01% (6.37 mV), macro power estimated | run 29, sign-off | met |
| Starting utilization | 54% | 54.1% of the core | frozen RTL | met |
| Planned size | about 50,000 cells | 66,343 synthesised | run 29 | corrected in the specification |
| Scan shift | every chain shifts | 8 of 8 chains shift, 6,915 flip-flops | run 29, final netlist | met |
| Divider, ten div_sync pulses in traffic | every pulse aligned, no short period | 10 of 10 pulses on the RTL and on the final netlist | run 29, RTL and final netlist | met |
| Hand-off views | each read back, Liberty within 20 ps of flat timing | 21 of 21 steps, within 13.2 ps | run 29, make handoff | met |
| Sign-off record | runs/signoff.csv | written by `signoff run --record` on run 29 | run 29 | met |

Known weaknesses of release 1.0, and what main's code (1.1) does about
them:

* Hold at FF kept 0.25 ps in 1.0, with one miss mended by a VT swap after
  the route. 1.1's ECO keeps the untouched wires, holds the registers
  behind `scan_in` and the cross-leaf scan inputs to 15 ps, and has no
  VT-swap step; run 30 closed hold at +4.8 ps (FF) with no step after the
  route.
* The ECO's route laid every wire again in 1.0. In run 30 it kept 99.5%
  of them, but the router still laid 139 of 1,051 clock nets again where
  new wires met them, and nothing in the flow prevents that.
* The tree's padding leaves 8 of 33 tap gates more than its 8 ps
  tolerance from their clock's target (9 to 23 ps early without a pad, one
  12.4 ps late, run 30): the smallest pad cell is 27 ps at SS (CR-5,
  open).
* The pads are RVT and LVT cells on an SLVT tree, sized at SS, so padded
  gates come about 10 to 14 ps early at FF and TT (CR-6); hold repair
  covers it at every corner in runs 29 and 30.
* The router does not know the deck's V1 corner-to-corner rule with M2
  end-caps (V1.S.2); run 27 had one such marker, runs 29 and 30 none.
* `scripts/clock_report.tcl` prints a clock pair with no register pairs
  as information and passes, as the cross-ratio table did before 1.1, and
  `scripts/utilization.tcl` still allows 54 +/- 1% where the floorplan
  check now holds 54% as rounded.
* The ECO calls `rsz::repair_hold_pin`, a resizer command outside the
  documented set.
* The rtl check proves most compare points and settles 109 of 7,235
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
| constraints/  | SDC for the func and shift modes, and the flow's additions      |
| flow/         | OpenROAD-flow-scripts settings and stage scripts (tree, chain reorder, repair, ECO) |
| scripts/      | coefficient generator, CI, floorplan, physical and hand-off checks, sign-off runner |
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
flow through detailed placement, `signoff run --early` on the globally
placed database, the floorplan check and the four-state simulation of the
synthesised netlist, and ends with a pass and fail count. The function
checks run beside the flow in two lanes (14 threads at most). On a clean
clone of commit 618b000 it passed 8 of 8 steps in 18.9 minutes, on
a clean clone of a9efb23 in 18.2 minutes and on one of 6ff45f2 in 16.9
minutes; the commits after a9efb23 change only documents and run records.

| Target              | Result                                                   |
|---------------------|----------------------------------------------------------|
| `make bench`        | every testbench run on the RTL                           |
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
only when the content of its inputs changes. In run 29 the flow took
about three and a half hours on 8 threads, 159 minutes of it in the two
routes (the flow's and the ECO's), and the sign-off command 23
minutes, the project's own checks 16 and the hand-off 15
(runs/release.rst).

`make handoff` writes the hand-off views of the final database to
build/handoff/ and reads each one back with the tool that uses it. The GDS
is the flow's merged GDS, in which the SRAM masters are empty cells,
because the kit has no layout for them. The LEF is a blocked abstract with
the signal pins on M5 (north and south) and M4 (west) and the M9 supply
straps. The logic netlist and an LVS netlist with supply pins and physical
cells are written, and one SPEF serves SS and FF, since the kit has one RC
model. The SDCs of both modes at SS and FF are standard SDC, with each port
budget holding the mean clock arrival measured at that corner. The Liberty
models hold the functional mode against clk_fs at nominal delay and agree
with flat timing within 20 ps. Output hold and `rst_n` are timed on the
netlist.

## Source of the figures

Run 29 is the release run (runs/release.rst). The bench, coverage,
mutant, rtl, timing, power, IR and layout figures come from the sign-off
run of its `make signoff`, the clock, cross-ratio, SLVT, scan and divider
figures from `scripts/signoff.sh`'s own checks on its final database and
SPEF, and the hand-off figures from `make handoff`. Run 28 is the ECO's
repair steps alone on run 27's route (runs/eco_margins.rst). Run 27
(runs/release_run27.rst), the tree-stage runs 25 and 26
(runs/clock_tree_second.rst), run 24 (runs/release_run24.rst), run 14
(runs/signoff_run14.rst) and runs 1 to 23 are listed in runs/runs.rst.
