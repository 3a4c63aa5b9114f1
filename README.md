# Nubrel-TAE

Nubrel-TAE is the four-panel fronthaul time-alignment engine of a radio-unit
ASIC. It writes each antenna panel's sample stream into a 512-entry alignment
buffer by timestamp, reads the four streams back at a common playout time less
each panel's integer correction, and applies each panel's fractional correction
in one time-shared cubic Farrow engine at 1.0625 GHz. A capture unit, a
complex correlator and a proportional-integral tracker per panel measure and
remove the residual offset of each panel against a reference panel. The block
is one flat level in ASAP7, built with OpenROAD-flow-scripts and the project's
own Tcl hooks, with ten SRAM macros.

![Placed layout, run 6](runs/placement_layout.png)

The picture is the placed block of run 7 (runs/runs.rst): the Farrow engine
in the full-height centre, the eight alignment macros in two groups of four
at the north edge, and the two capture macros at the east end.

## Targets and results

The block is **not signed off**. RTL, testbench, constraints and the flow
through detailed placement exist at full size. Clock trees, routing, GDS and
the whole sign-off run do not exist yet, and every check that needs them
stands open in `signoff/pending`. The figures below come from the runs named,
on the commit that this README was last written with (see the last section).

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Throughput | at least 4.0 samples per clk_div4 cycle | 4.000 | bench workload, `signoff --only lock,design,bench` | met |
| Ingress to egress latency, zero delay | at most 12 cycles | 9 | bench workload | met |
| Correction refresh, non-reference panel | at most 3,500 cycles | 3,072 | bench workload | met |
| Testbench on RTL | every run passes | 11 of 11 | `signoff --only bench` | met |
| Coverage | 90% of lines and branches | 98.3% of lines, 98.5% of branches | `signoff --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` | met |
| clk_fs setup at SS with OCV | slack not negative | +151.5 ps, ideal clocks | run 7, placement | open (no tree, not routed) |
| clk_div4 to clk_div2 setup at SS | slack not negative | -19.4 ps, ideal clocks | run 7, placement | open (RTL change planned) |
| Hold at FF | slack not negative | not analysed | | open |
| Insertion delay | 350 ps clk_fs, 420 ps divided | not built | | open |
| Skew within and between clocks | 80 ps | not built | | open |
| SLVT share | at most 28% of cells | 0% | run 7, placement | met at placement |
| Static IR drop | 3% per rail | not analysed | | open |
| Starting utilisation | 54% | 54.0% (die 313.20 x 78.30 um, 4:1) | run 1 areas, run 7 placed at 56.1% | met |
| Planned size | about 50,000 cells | 65,656 after synthesis | run 1 | corrected in the specification |
| DRC, LVS, antennas | clean | not run | | open |

The flow's own checks on the placed database pass: `signoff run --early`
(constraints, exceptions and taps in both modes) and
`scripts/check_floorplan.tcl` (utilisation, keep-outs, pin sides, macro
orientation, eight chains, routing layers). The divider simulation aligns ten
random div_sync pulses with the neighbour model, and the four-state
simulation of the synthesised netlist finds no unknown control output after
reset.

Known weaknesses, each to be worked on:

* The PI update feeds the buffer read address within one clk_div2 period
  and misses by 19.4 ps at placement (runs/placement_first.rst).
* The tracker's upper integrator clamp and both target clamps of a fine
  update are not reached by any run (rtl/tracker.sv lines 145 to 158), and
  rtl/align_buffer.sv line 136 looks unreachable (doc/verification.rst).
* Icarus cannot read the coefficient package (unpacked array parameters), so
  the four-state simulation runs on the synthesised netlist, not on the RTL.
* The clk_div4 phase contract (clk_div4 rises one clk_fs edge after the edge
  that samples div_sync) is stated by this block and must be confirmed by
  the top's divider distribution.

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| doc/          | specification, interface, unit contracts, review table, integration notes |
| rtl/          | SystemVerilog RTL, one module per file                          |
| tb/           | reference model and self-checking top-level testbench           |
| tests/        | divider simulation, unit testbenches, test inputs in tests/cases/ |
| constraints/  | SDC for the func and shift modes                                |
| flow/         | OpenROAD-flow-scripts settings and stage hooks                  |
| scripts/      | coefficient generator, CI and floorplan checks                  |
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

It runs `signoff run signoff/nubrel_tae.toml --only lock,design,bench,mutants`,
the coefficient check, the divider simulation, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check, and ends with a pass and fail count.

| Target              | Result                                                   |
|---------------------|----------------------------------------------------------|
| `make bench`        | every testbench run on the RTL                           |
| `make unit`         | unit testbenches                                         |
| `make divider`      | divider simulation against the neighbour model           |
| `make synth`        | synthesised netlist                                      |
| `make place`        | placed database                                          |
| `make xcheck`       | four-state simulation of the synthesised netlist         |
| `make signoff`      | the sign-off run (the flow ends at placement for now)    |

## Source of the figures

The RTL has not changed since commit 804eb3b, and the flow since c35081c.
Throughput, latency, refresh, the bench, coverage and mutants come from a
`signoff run --only design,bench,coverage,mutants` on the testbench of the
commit that follows f40c817 and the RTL of 804eb3b. Runs 1 to 7 are described
in runs/runs.rst: run 7 is the flow of c35081c on the RTL of 804eb3b.
