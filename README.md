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

![Routed layout, run 24](runs/routed_layout.png)

The picture is the routed block of run 24 (M1 to M7; the supply straps on
M5 to M7 show as the regular grid): the Farrow engine in the full-height
centre, the eight alignment macros in two groups of four at the north edge,
and the two capture macros at the east end.

## State

The block is **not signed off**. The RTL is frozen at commit b3e0f90 and
the outline at 313.20 x 78.30 um (die area 24,523.56 um2, 4:1), both of
which the locked limits now hold. Run 24 is the release run of this
repository, made from a clean checkout on 8 threads: the flow through
routing at commit 8da038d, then the ECO, `make signoff` and `make handoff`
at commit c1cc3d2, with the earlier stages' fingerprints unchanged
(runs/release.rst). Its sign-off verdict is
SIGNOFF FAIL: 21 checks pass, routing, DRC and LVS fail, and rtl, slack,
clocks, electrical and record stay open. Every miss stands in
`signoff/pending` with its figure and cause. The same run's routed
database before its ECO passes routing, DRC and LVS (SIGNOFF OPEN, 24
checks pass): the ECO's new route step broke the layout, and its repair
steps timed without wire parasitics, which left the div_sync setup and
the scan_en hold misses in place. Both ECO faults are described in
runs/release.rst. The second has its fix at the head of this repository,
not yet run. The first has no cause found yet.

The clock tree was rebuilt in this pass (runs/clock_tree_second.rst): SLVT
cells on the whole clock path, a trunk through quarter and eighth points,
three gates per clock at each tap and the large bank gates cloned per tap.
On placement parasitics it met every insertion and skew target (run 23).
Routed and extracted, run 24 meets the insertion targets (307, 334 and
327 ps against 350 and 420 ps, from 467, 472 and 455 ps in run 13) and
seven of the nine skew items; the two misses (86 and 88 ps) lie at the
SRAM ends of the align buffers.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Throughput | at least 4.0 samples per clk_div4 cycle | 4.000 | bench workload | met |
| Ingress to egress latency, zero delay | at most 12 cycles | 9 | bench workload | met |
| Correction refresh, non-reference panel | at most 3,500 cycles | 3,072 | bench workload | met |
| Testbench on RTL | every run passes | 11 of 11 (15 of 15 items) | run 24, sign-off | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | run 24, sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% of both draws | run 24, sign-off | met |
| Gate-level bench, equivalence, structure | pass | pass | run 24, sign-off | met |
| Register next states against the RTL | every register | 618 of 7,239 differ (Farrow carry-save registers) | runs 14 and 24, sign-off | open |
| Setup, SS with OCV | slack not negative | -95.9 ps at div_sync (1 endpoint) | run 24, sign-off | open |
| Hold, SS, TT, FF, both modes | slack not negative | -6.7 ps FF (30 endpoints), -32.3 ps shift at the scan_en SE pins | run 24, sign-off | open |
| Slew and ports | 320 ps, a buffer at every output | 6 clock-gate SE pins over at SS (worst 344 ps); ports buffered | run 24, sign-off | open |
| Clock slew, TT | 60 ps | 86.8 ps at 283 register clock pins | run 24, sign-off | open |
| Insertion delay, SS | 350 ps clk_fs, 420 ps divided | 307.4, 333.9, 327.4 ps (worst sink) | run 24, extracted | met |
| Skew within and between clocks, SS | 80 ps | 74.4, 71.8, 75.1 ps within; 56.0 to 64.0 ps between, except clk_div2 to clk_fs 85.9 and clk_div4 to clk_div2 87.5 ps (SRAM ends) | run 24, extracted | open, 2 of 9 items |
| Routing, DRC, LVS | clean | fail after the ECO's route step (16,489 M2 min-area, 17,831 V1.M2.EN.2, 5 shapes missing from the GDS); pass before it | run 24, sign-off | open |
| Cross-ratio table | six groups, SS and FF | every group positive at SS and FF (SRAM paths estimated) | run 24 (runs/cross_ratio_run24.rst) | met |
| SLVT share | at most 28% of cells | 1.8% of 67,745 cells | run 24, final database | met |
| Power with the bench's workload | reported | 64.9 mW | run 24, sign-off | met |
| Static IR drop | 3% per rail | 1.01% (6.37 mV), macro power estimated | run 24, sign-off | met |
| Starting utilization | 54% | 54.1% of the core | frozen RTL | met |
| Planned size | about 50,000 cells | 65,795 synthesised | run 24 | corrected in the specification |
| Scan shift | every chain shifts | 8 of 8 chains shift, 6,915 flip-flops | run 24, final netlist | met |
| Divider, ten div_sync pulses in traffic | every pulse aligned, no short period | 10 of 10 pulses on the RTL and on the final netlist | run 24, RTL and final netlist | met |

Known weaknesses, each to be worked on:

* The ECO's route step (flow/eco.tcl) lays every signal wire again in the
  same session as a new global route. Its router reported 0 violations on
  run 24, but sign-off found 16,489 M2 min-area and 17,831 V1.M2.EN.2
  markers and 5 M2 shapes missing from the GDS, all absent from the same
  run's route before the ECO. The cause is not found; a first form, which
  finished only the touched nets, made the router lay every net again
  over its old wires.
* The ECO's repair steps in run 24 timed without wire parasitics, because
  `extract_parasitics` alone does not annotate the timer. The fix (the
  SPEF written and read back) is at the head of this repository and has
  not been run.
* The tree stage's repair read func.sdc before constraints/flow.sdc, so
  the clk_fs port budgets counted from the ideal edge and hold repair
  strung 16 buffers on div_sync (setup -95.9 ps at SS in run 24). The
  order is mended at the head, not yet run.
* Small bank gates drive their registers without a tree, and their clock
  slew at TT reaches 86.8 ps against 60 ps (283 pins, run 24). They need a
  tree or a larger gate where their registers spread.
* The rtl check finds 618 registers in the Farrow subfilters whose next
  states differ from the RTL (runs 14 and 24). Gate-level bench and
  equivalence pass; synthesis restructures those carry-save registers, and
  the stages have not been traced gate by gate.
* The hand-off views of run 24 carry its ECO's routing faults. The Liberty
  models hold nominal delays (the top's derates reach the output arcs but
  not the input checks), and the GDS pins are pin markers over the M5 and
  M4 routing only.
* rtl/align_buffer.sv lines 136 and 137 cannot be reached: seed_write is
  high only in the cycle after an accepted command, when read_issue equals
  the reset's inverse. The sign-off command matches coverage exclusions by
  source text, which would also drop the covered line 78, so no exclusion
  is set and coverage counts them as missed. Removing them is an RTL
  change that has not been made.
* The clk_div4 phase contract (clk_div4 rises one clk_fs edge after the
  edge that samples div_sync) is stated by this block and must be
  confirmed by the top's divider distribution.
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
checks run beside the flow in two lanes (14 threads at most). On clean
clones of commits 0a16f12 and 3b0a09e it passed 8 of 8 steps in 19
minutes; the commits after 3b0a09e change only documents, run records and
`signoff/pending`.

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
| `make eco`          | repair at SS, FF and in shift mode, port buffers, and a new route |
| `make final`        | fill, extraction, final netlist and GDS                  |
| `make xcheck`       | four-state simulation of the synthesised netlist         |
| `make scan`         | scan shift simulation of the final netlist               |
| `make physical`     | insertion delay, skew, cross-ratio table, SLVT, utilization |
| `make signoff`      | the flow to GDS, the sign-off run and all the project's checks |
| `make handoff`      | GDS, LEF, Liberty models at SS and FF, netlists, SPEF and SDC of both modes in build/handoff/, each read back |
| `make handoff-cases` | the hand-off read-back on its bad inputs, each of which must fail |

`make signoff` rebuilds everything from committed files; each stage reruns
only when the content of its inputs changes. In run 24 the flow took about two and a half hours on 8 threads, over half of it in the two detailed routes, the sign-off command 26 minutes and the hand-off 14 minutes (runs/release.rst).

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

Run 24 is the release run (runs/release.rst): its flow stages through
routing ran from commit 8da038d, and its ECO, final stage, sign-off and
hand-off from c1cc3d2, whose stage fingerprints show the earlier stages'
inputs unchanged. The bench, coverage, mutant, timing, power, IR and layout
figures come from its sign-off run, the clock, cross-ratio, SLVT and scan
figures from `scripts/signoff.sh`'s own checks on its final database and
SPEF. Run 24 before its ECO was judged by the same sign-off configuration
on a copy of its routed database. Run 14's routed figures
(runs/signoff_run14.rst) and the tree-stage runs 15 to 23
(runs/clock_tree_second.rst) are listed in runs/runs.rst, with runs 1 to
13. The head of the repository adds, after the release, the ECO's SPEF
read-back and the tree stage's SDC order (commit 3b0a09e, not yet run), and
the documents and records of this pass.
