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

![Routed layout, run 27](runs/routed_layout.png)

The picture is the routed block of run 27 (M1 to M7; the supply straps on
M5 to M7 show as the regular grid): the Farrow engine in the full-height
centre, the eight alignment macros in two groups of four at the north edge,
and the two capture macros at the east end.

## State

The block is **not signed off**. The RTL is frozen at commit b3e0f90 and
the outline at 313.20 x 78.30 um (die area 24,523.56 um2, 4:1), both of
which the locked limits hold. Run 27 is the release run of this
repository, made from a clean checkout on 8 threads (runs/release_run27.rst):
the flow through routing from commit 6fbbc05, the ECO, `make signoff` and
`make handoff` from fa316ae, whose stage fingerprints show the earlier
stages' inputs unchanged. The sign-off run of `make signoff` ended
SIGNOFF FAIL on run 24's pending rows alone (routing, LVS and clocks
passed under them). Run again with the pending rows of 62b1f9e, it ended
SIGNOFF FAIL: 25 checks pass, one DRC marker fails, and
slack, electrical and record stay open. A further run with the DRC row
(commit 03c4f04, build/signoff/nubrel_tae_verdict2) ended SIGNOFF OPEN:
25 checks pass, and drc, slack, electrical and record are open. Every miss stands in `signoff/pending` with
its figure and cause.

Against run 24, the rtl, routing, LVS and clocks checks now pass. The rtl
differences came from synthesis's memory passes, which renamed the Farrow
carry-save flops, and the routing, DRC and LVS faults from an ECO that
extracted its parasitics and then wrote its database, which drops the
router's patch shapes. The clock tree meets every insertion and skew
target routed and extracted (295.5, 313.2 and 318.4 ps; skew 61.1 to
66.7 ps within and 42.6 to 64.9 ps between the clocks). What is left is
hold in shift mode at TT and FF and one hold path at FF, 25 slew misses
(the worst at an output port buffer that the ECO placed and timed without
its input wire), and one DRC marker: the ECO repairs on the first route's
wires and then lays every wire again, and it repairs shift mode at SS
only.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Throughput | at least 4.0 samples per clk_div4 cycle | 4.000 | run 27, sign-off bench | met |
| Ingress to egress latency, zero delay | at most 12 cycles | 9 | run 27, sign-off bench | met |
| Correction refresh, non-reference panel | at most 3,500 cycles | 3,072 | run 27, sign-off bench | met |
| Testbench on RTL | every run passes | 11 of 11 (15 of 15 items) | run 27, sign-off | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | run 27, sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 100% of both draws | run 27, sign-off | met |
| Gate-level bench, equivalence, structure | pass | pass | run 27, sign-off | met |
| Register next states against the RTL | every register | 7,126 of 7,235 proved, the rest equal over 64 random runs | run 27, sign-off | met |
| Setup, SS with OCV | slack not negative | +111.9 ps | run 27, sign-off | met |
| Hold, SS, TT, FF, both modes | slack not negative | -2.0 ps at FF (1 endpoint, func); -7.7 ps TT and -16.9 ps FF in shift mode (ing_* inputs) | run 27, sign-off | open |
| Slew and ports | 320 ps, a buffer at every output | 25 pins over at SS (worst 411 ps at an ECO port buffer); ports buffered | run 27, sign-off | open |
| Clock slew, TT | 60 ps | 34.1 ps | run 27, sign-off | met |
| Insertion delay, SS | 350 ps clk_fs, 420 ps divided | 295.5, 313.2, 318.4 ps (worst sink) | run 27, extracted | met |
| Skew within and between clocks, SS | 80 ps | 61.1, 66.7, 65.0 ps within; 42.6 to 64.9 ps between | run 27, extracted | met |
| Routing, LVS | clean | pass (0 violations, opens, shorts) | run 27, sign-off | met |
| DRC | clean | one V1.S.2 marker in 52 of 256 windows | run 27, sign-off | open |
| Cross-ratio table | six groups, SS and FF | every group positive at SS and FF (SRAM paths estimated) | run 27 (runs/cross_ratio_run27.rst) | met |
| SLVT share | at most 28% of cells | 2.1% of 67,936 cells | run 27, final database | met |
| Power with the bench's workload | reported | 65.1 mW | run 27, sign-off | met |
| Static IR drop | 3% per rail | 1.01% (6.37 mV), macro power estimated | run 27, sign-off | met |
| Starting utilization | 54% | 54.1% of the core | frozen RTL | met |
| Planned size | about 50,000 cells | 66,343 synthesised | run 27 | corrected in the specification |
| Scan shift | every chain shifts | 8 of 8 chains shift, 6,915 flip-flops | run 27, final netlist | met |
| Divider, ten div_sync pulses in traffic | every pulse aligned, no short period | 10 of 10 pulses on the RTL and on the final netlist | run 27, RTL and final netlist | met |
| Hand-off views | each read back, Liberty within 20 ps of flat timing | 21 of 21 steps, within 15.6 ps | run 27, make handoff | met |

Known weaknesses, each to be worked on:

* The ECO's route step lays every signal wire again from a new global
  route, so the hold paths that the repair steps closed get new wires.
  The form that kept the untouched wires stopped in run 27 with DRT-1231
  (no access point) on the SE pin of an untouched scan flop, in the
  router's third pass. The remedy in the flow's notes, taking up the wires
  of the nets named by DRT-1231 and routing again, is not yet written.
* The pads are RVT and LVT cells on an SLVT tree, sized at SS, so padded
  gates come about 10 to 14 ps early at FF and TT (doc/design_review.rst,
  CR-6), and a gate more than 128 ps early keeps the rest of its gap
  (CR-5).
* The hand-off Liberty models hold nominal delays (the top's derates reach
  the output arcs but not the input checks), and the GDS pins are pin
  markers over the M5 and M4 routing only.
* The rtl check proves most compare points and settles 109 of 21,773 over
  20,000 random cycles (correlator partial products among them). Synthesis
  maps only the Farrow subfilters' arrays to flops ahead of its memory
  passes; other register arrays still pass through them and match today.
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
checks run beside the flow in two lanes (14 threads at most). On a clean
clone of commit c1e308b it passed 8 of 8 steps in 18.5 minutes; the
commits after it change the ECO's route step and margin, which CI does
not run, documents, run records and `signoff/pending`.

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
| `make eco`          | repair at SS, FF and in shift mode on extracted wires, port buffers, and a new route |
| `make final`        | fill, extraction, final netlist and GDS                  |
| `make xcheck`       | four-state simulation of the synthesised netlist         |
| `make scan`         | scan shift simulation of the final netlist               |
| `make physical`     | insertion delay, skew, cross-ratio table, SLVT, utilization |
| `make signoff`      | the flow to GDS, the sign-off run and all the project's checks |
| `make handoff`      | GDS, LEF, Liberty models at SS and FF, netlists, SPEF and SDC of both modes in build/handoff/, each read back |
| `make handoff-cases` | the hand-off read-back on its bad inputs, each of which must fail |

`make signoff` rebuilds everything from committed files; each stage reruns
only when the content of its inputs changes. In run 27 the flow took about two hours and three quarters on 8 threads, over half of it in the two detailed routes, the sign-off command 20 minutes, the project's own checks 12 and the hand-off 14 (runs/release_run27.rst).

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

Run 27 is the release run (runs/release_run27.rst). The bench, coverage,
mutant, rtl, timing, power, IR and layout figures come from its sign-off
runs, the clock, cross-ratio, SLVT and scan figures from
`scripts/signoff.sh`'s own checks on its final database and SPEF, and the
hand-off figures from `make handoff`. The tree-stage runs 25 to 26
(runs/clock_tree_second.rst), run 24 (runs/release_run24.rst), run 14
(runs/signoff_run14.rst) and runs 1 to 23 are listed in runs/runs.rst. The
commits after 03c4f04 change only documents and run records.
