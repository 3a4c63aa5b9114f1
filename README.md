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

![Routed layout, run 13](runs/routed_layout.png)

The picture is the routed block of run 13 (M1 to M7; the supply straps on
M5 to M7 show as the regular grid): the Farrow engine in the full-height
centre, the eight alignment macros in two groups of four at the north edge,
and the two capture macros at the east end.

## State

The block is **not signed off**. The RTL is frozen at commit b3e0f90. The
outline is 313.20 x 78.30 um (die area 24,523.56 um2, 4:1), in which the
frozen RTL's synthesised cells and macros fill 54.1% of the core; it is
ready to join the limits. The flow runs from RTL to GDS, and the whole
sign-off has run in both modes on two routed runs, 11 and 13
(runs/signoff_first.rst). Every miss stands in `signoff/pending` with its
figure. Run 13 is the latest, and its netlist is faulty: four cloned bank
clock gates lost their clock pin in the tree stage, leaving 459 registers
without a clock. The cloning is taken out of the tree stage at the head of
this repository. That tree stage was run through its repair (run 14: no
input pin left unconnected, setup +39.7 ps at SS, hold +14.1 ps at FF,
placement parasitics) but not routed.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Throughput | at least 4.0 samples per clk_div4 cycle | 4.000 | bench workload | met |
| Ingress to egress latency, zero delay | at most 12 cycles | 9 | bench workload | met |
| Correction refresh, non-reference panel | at most 3,500 cycles | 3,072 | bench workload | met |
| Testbench on RTL | every run passes | 11 of 11 (15 of 15 items) | `signoff --only bench` | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | `signoff --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` | met |
| Setup, SS with OCV | slack not negative | -295 ps at div_sync (run 13), -107 ps (run 11) | runs 11 and 13, sign-off | open |
| Hold, FF and shift mode | slack not negative | -9.6 ps at SRAM inputs (FF), -2.8 ps at ingress (shift) | run 13, sign-off | open |
| Insertion delay, SS | 350 ps clk_fs, 420 ps divided | 467, 472, 455 ps | run 13, extracted | open after two structures |
| Skew within and between clocks, SS | 80 ps | 69 to 120 ps within, 65 to 96 ps between | run 13, extracted | open |
| Cross-ratio table | six groups, SS and FF | every group positive | run 13 (runs/cross_ratio_run13.rst) | incomplete, 459 registers unclocked |
| SLVT share | at most 28% of cells | 0.3% | run 13, final database | met |
| Static IR drop | 3% per rail | not judged (workload fails on the netlist) | run 13 | open |
| Starting utilization | 54% | 54.1% of the core | frozen RTL | met |
| Planned size | about 50,000 cells | 65,795 synthesised, about 70,000 placed | runs 11 and 13 | corrected in the specification |
| Routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | runs 11 and 13, sign-off | met |
| Scan shift | every chain shifts | 8 of 8 on the placed netlist; 4 of 8 on run 13's final netlist (unclocked registers) | placed netlist, run 13 | open |

Both sign-off runs passed the layout checks (placement, macros, grid,
routing, DRC, LVS, corners) and the constraint checks (sdc, exceptions).
Run 11 could not read its final netlist, because nets of the tree stage
shared their driver's name, and missed setup through hold buffers on the
divider's early-clocked registers. Run 13 fixed both: its netlist was read,
its parasitics were complete and its clocks check passed. Its other misses
come mostly from the 459 unclocked registers, and its ECO (port buffers,
slew and hold repair on the routed wires) was stopped when that fault was
found.

Known weaknesses, each to be worked on:

* Cloning the large bank gates per tap (run 12) is taken out. Its four
  undriven clock pins in run 13 belong to the clones that shared their
  exact place with another clone at the same tap, which points to the tree
  builder keeping one sink of each such pair (runs/clock_tree_first.rst).
* The insertion-delay target is missed by both tree structures measured in
  full (runs/clock_tree_first.rst): about 270 ps reach a tap gate and the
  bank clock gates add a gate and a tree level below it. Removing the small
  bank gates is an RTL change whose reason is that record.
* The ECO stage (`flow/eco.tcl`) has not yet run to its end on any run:
  run 11's round stopped at the incremental global route and at a
  deprecated router option, and run 13's was stopped for the clone fault.
  `make final` and `make signoff` depend on it.
* Hold repair at FF strings long buffer chains on port inputs (20 on
  div_sync in run 13), which then miss setup at SS.
* rtl/align_buffer.sv lines 136 and 137 cannot be reached: seed_write is
  high only in the cycle after an accepted command, when read_issue equals
  the reset's inverse. The sign-off command matches coverage exclusions by
  source text, which would also drop the covered line 78, so no exclusion
  is set and coverage counts them as missed.
* Shift-mode hold at the ingress ports is not addressed by the ECO, which
  repairs hold in functional mode.
* Icarus cannot read the coefficient package (unpacked array parameters), so
  the four-state simulation runs on netlists, not on the RTL.
* The clk_div4 phase contract (clk_div4 rises one clk_fs edge after the edge
  that samples div_sync) is stated by this block and must be confirmed by
  the top's divider distribution.

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| doc/          | specification, interface, unit contracts, review table, integration notes, verification plan |
| rtl/          | SystemVerilog RTL, one module per file                          |
| tb/           | reference model and self-checking top-level testbench           |
| tests/        | divider, scan shift, four-state and unit simulations; test inputs in tests/cases/ |
| constraints/  | SDC for the func and shift modes                                |
| flow/         | OpenROAD-flow-scripts settings and stage scripts (tree, repair, ECO) |
| scripts/      | coefficient generator, CI, floorplan and physical checks, sign-off runner |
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
synthesised netlist, and ends with a pass and fail count. On clean clones of commits 569c67a
and 297c757 it passed 8 of 8 steps in 31 and 25 minutes.

| Target              | Result                                                   |
|---------------------|----------------------------------------------------------|
| `make bench`        | every testbench run on the RTL                           |
| `make unit`         | unit testbenches                                         |
| `make divider`      | divider simulation against the neighbour model           |
| `make synth`        | synthesised netlist                                      |
| `make place`        | placed database                                          |
| `make cts`          | clock trees, setup repair at SS and hold repair at FF    |
| `make route`        | global and detailed routing, antenna repair              |
| `make eco`          | port buffers and hold repair on the routed wires         |
| `make final`        | metal fill, extraction, final netlist and GDS            |
| `make xcheck`       | four-state simulation of the synthesised netlist         |
| `make scan`         | scan shift simulation of the final netlist               |
| `make physical`     | insertion delay, skew, cross-ratio table, SLVT, utilization |
| `make signoff`      | the flow to GDS, the sign-off run and all the project's checks |

`make signoff` rebuilds everything from committed files. Its stages took
about three and a half hours on eight threads in runs 11 and 13, over an
hour of it in detailed routing.

## Source of the figures

The bench, coverage and mutant figures come from `signoff run --only
bench`, `--only coverage` and `--only mutants` on commit b3e0f90, and again
from the whole sign-off runs and the CI run of commit 569c67a. Run 11 is
the flow of commit aeb64df and run 13 that of 7ca2372, both on the RTL of
b3e0f90 and judged by the sign-off configuration of aeb64df. The
insertion-delay, skew, cross-ratio, SLVT and utilization figures of run 13
come from `scripts/physical_checks.sh` of ed85875 on run 13's final
database and SPEF. Runs 1 to 14 are listed in runs/runs.rst.
