..
   ===========================================================================
   signoff_first.rst : first whole sign-off run, run 11
   ===========================================================================

======================================
Nubrel-TAE: first whole sign-off run
======================================

1 Run
=====

Run 11 (``flow/clock_tree.tcl`` of commit aeb64df, no ECO) was routed with
no router violation and no antenna fault, and taken to GDS. A saved copy of
its results was judged by ``signoff run signoff/nubrel_tae.toml -D
results=...`` in both modes (func and shift) at SS, TT and FF. The run took
13 minutes and ended in SIGNOFF FAIL. The table gives each check.

.. table:: Checks of run 11

   ===========  ======  ==========================================================
   Check        Result  Figure or cause
   ===========  ======  ==========================================================
   lock         pass
   design       pass
   bench        pass    4.000 samples per cycle, 9 cycles latency, 3,072 refresh
   coverage     pass    99.7% of lines, 99.6% of branches
   mutants      pass    100% and 100% in control logic
   size         pass    65,795 cells synthesised, 61,110 logic cells
   placement    pass    70,247 cells, 59.1% of the core with the macros
   macros       pass
   grid         pass
   routing      pass    0 violations, 378,755 um of wire, 698,925 vias
   antenna      pass    the kit has no antenna rules
   drc          pass    0 markers outside the 16 rules that stock blocks break
                        (32,940 markers there), on 52 of 256 windows
   lvs          pass    metal traced to the cells' pins; SRAMs as LEF pins
   corners      pass    one set of RC rules serves SS and FF
   sdc          pass
   constrained  pass
   exceptions   pass
   goals        pass
   gatesim      error   final netlist not read (see 2)
   equiv        error   final netlist not read
   rtl          error   final netlist not read
   structure    error   final netlist not read
   crossings    error   final netlist not read
   power        error   final netlist not read
   ir           error   final netlist not read
   parasitics   fail    150 nets without parasitics (see 2)
   slack        fail    setup -107 ps (func SS), hold -149 ps (scan_out[0])
   clocks       fail    port_skew: sync_sample 287 ps before the clk_fs mean
   electrical   fail    five pins over the 320 ps slew limit at SS, and no
                        buffer at scan_out[0], [4], [5], [6]
   record       error   runs/signoff.csv not yet written
   ===========  ======  ==========================================================

Checks that passed still failed the run where ``signoff/pending`` kept a
row for them, and those rows were removed.

2 Diagnosis
===========

The final netlist could not be read:

::

   ERROR: Cannot add cell `\clock_htree_centre' because a signal with the
   same name was already created

The tree stage named each new net after the cell that drives it, and
Verilog has one name space for cells and wires. The same 150 nets were the
ones without parasitics. Nets of the tree stage now take a ``_net`` suffix,
and the ECO stage renames any net that still shares a cell's name.

The setup miss runs from the divider count through a chain of sixteen hold
buffers (about 600 ps) to the enable of a bank clock gate:

::

   127.04 ^ u_clock_root.count[0]$_SDFFCE_PN0P_/CLK (SDFHx3_ASAP7_75t_L)
   266.14 v hold6057/Y (BUFx2_ASAP7_75t_R)
   ...
   803.02 v hold6040/Y (BUFx2_ASAP7_75t_R)
  1269.00 v u_egress.u_gate_staging.u_cell/ENA (ICGx4_ASAP7_75t_R)
   -82.05   slack (VIOLATED)   (flow's own timing, routed database)

The divider's registers hung on the trunk of the H-tree, about 300 ps ahead
of the tap gates, so every path from them met a large hold requirement, and
hold repair strung the buffers on the shared count. The same early clock
gave the port-skew miss of sync_sample (the div_sync register) and the hold
miss at scan_out[0], which that register drives with no buffer. The
divider's registers now join the clk_fs tree at their nearest tap (run 13).

The scan outputs are stitched after the flow buffers its ports, so four of
them are driven straight by a register. The ECO stage now puts a buffer at
every output port that lacks one and repairs slew and capacitance before
hold. The remaining hold misses were 11 ps at SRAM address pins (func, FF)
and at ingress ports in shift mode, which the ECO's hold repair on the
routed wires addresses in functional mode only.

3 Run 13
========

Run 13 took the fixes above through the flow with run 12's bank-gate
clones (commit 7ca2372), routed with no violation, and was judged before
its ECO on a saved copy, in the same way. The final netlist could now be
read, the parasitics check passed and so did the clocks check, so moving
the divider's registers to the tap tree cured the port skew. The run
showed a new fault instead: four of the twelve bank-gate clones have an
undriven clock pin.

::

   fail undriven: 4 undriven nets and pins not listed under [[allow]]:
     u_farrow_engine.u_gate_capture.u_cell_tap5.CLK,
     u_farrow_engine.u_gate_history.u_cell_tap0.CLK, ...
   fail clock/func: 459 register clock pins have no clock

The same 459 registers failed equiv (their clocks differ from the
synthesised netlist), crossings and constrained, and the workload failed on
the final netlist, so power and IR had nothing to measure. The project's
four-state check failed on it as well, and its scan shift simulation passed
chains 2, 5, 6 and 7 and failed the four clk_fs chains that hold unclocked
registers. The scan check's netlist walk first found no chain at all,
because hold repair had strung more buffers on the scan inputs than the
eight it followed; it now follows 64 and finds every chain intact. The clone's pins were
already undriven in the tree stage's database, and the cloning was taken
out of ``flow/clock_tree.tcl`` again. The table gives the figures of run 13
that do not rest on those registers.

.. table:: Run 13 before its ECO

   ==================================  ===========================================
   Item                                Figure
   ==================================  ===========================================
   routing                             0 violations
   setup, func SS                      -295 ps at div_sync, through 20 hold
                                       buffers placed at FF
   hold, func FF                       -9.6 ps at an SRAM address pin, 15
                                       endpoints
   hold, shift TT                      -2.8 ps at an ingress port
   slew, SS                            34 pins over 320 ps, worst 376 ps
   insertion delay, SS (extracted)     467 ps clk_fs, 472 ps clk_div2, 455 ps
                                       clk_div4
   skew within clocks, SS              93 ps clk_fs, 69 ps clk_div2, 120 ps
                                       clk_div4
   skew between clocks, SS             75, 65, 96, 86 and 96 ps over the five
                                       groups with paths
   cross-ratio slack                   all positive at SS and FF
                                       (runs/cross_ratio_run13.rst)
   SLVT share                          0.3% of 69,641 cells
   ==================================  ===========================================

The run ended in SIGNOFF FAIL after 15 minutes, with 16 checks passed,
DRC among them (32,552 markers in the 16 rules that stock blocks break, on
52 of 256 windows). The bench passed on the synthesised netlist from every
start, and failed on the final one. The rtl check found 154 registers'
clocks and 778 registers' next states different from the RTL in its random
runs. The names it prints lie in the Farrow engine, whose capture registers
are among the unclocked ones, and the run does not tell whether any of the
778 has another cause.

The hold chain on div_sync and the remaining hold and slew misses were left
for the ECO stage, which was stopped when the clone fault was found.
