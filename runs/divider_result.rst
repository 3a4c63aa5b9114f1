..
   ===========================================================================
   divider_result.rst : divider simulation, RTL and runs 13 to 29
   ===========================================================================

=========================================
Nubrel-TAE: divider simulation result
=========================================

1 Result
========

The divider simulation of ``doc/verification.rst`` section 7 passes on the
frozen RTL (commit b3e0f90) and on the final netlist of run 13. Both take
the same ten pulses from one seed, and the pulse lines agree to the
character. The netlist of run 13 is the one with 459 unclocked registers
(``runs/signoff_first.rst``). Its egress valids are unknown in about half of
the clk_div4 cycles, but the divider path is not among those registers and
its result is unaffected. The final netlist of the current flow has not
been simulated, because no run has reached it.

The commands were the ones below, from the working tree on commit e90a6c7.

.. code-block:: none

   make divider
   make divider-final DIVIDER_NETLIST=<run 13 results>/6_final.v

The table gives the block runs of ``tests/cases/divider_runs.txt``, with
the range of each divided period over the ten pulses.

.. table:: Block runs

   ======  ==========================================  ========  =======  =============  =============  =====
   Target  Plusargs                                    Expected  Aligned  clk_div4 (ps)  clk_div2 (ps)  Time
   ======  ==========================================  ========  =======  =============  =============  =====
   RTL     ``+seed=2``                                 PASS      10       3764 to 6587   1882 to 4705   1 s
   RTL     ``+seed=19 +start_count=3 +start_phase=1``  PASS      10       3764 to 6587   1882 to 4705   < 1 s
   RTL     ``+seed=2 +neighbour_lag=2``                FAIL      0        3764 to 6587   1882 to 4705   < 1 s
   RTL     ``+seed=2``, divider that reloads           FAIL      2        941 to 3764    941 to 1882    < 1 s
   run 13  ``+seed=2``                                 PASS      10       3764 to 6587   1882 to 4705   75 s
   run 13  ``+seed=19 +start_count=3 +start_phase=1``  PASS      10       3764 to 6587   1882 to 4705   77 s
   run 13  ``+seed=2 +neighbour_lag=2``                FAIL      0        3764 to 6587   1882 to 4705   68 s
   ======  ==========================================  ========  =======  =============  =============  =====

``make divider`` took 40 s from an empty work folder, of which 39 s were the
two Verilator builds, and all eleven runs gave their expected verdict. The
netlist runs took 155 s in all, two at a time, after an 11 s build.

2 Output
========

The lines below are from the run 13 netlist with ``+seed=2``. The RTL run
with the same seed prints the same pulse lines, and its traffic line reads
176 clk_div4 cycles with every egress lane valid and none unknown.

.. code-block:: none

   divider netlist: seed 2, start count 2, start phase 0, neighbour lag 1
   divided clocks measured at u_clock_root.u_gate_div2.u_cell_tap0/GCLK and u_clock_root.u_gate_div4.u_cell_tap0/GCLK
   pulse  0  edge   10  in reset, rst_n released after edge 106
   pulse  1  edge  228  offset 2  first clk_div4  E+5  on neighbour edges 35 of 35  clk_div4 3764 to 5646 ps  clk_div2 1882 to 3764 ps  faults 0  pass
   pulse  4  edge  681  offset 1  first clk_div4  E+5  on neighbour edges 46 of 46  clk_div4 3764 to 4705 ps  clk_div2 1882 to 2823 ps  faults 0  pass
   pulse  5  edge  869  offset 0  first clk_div4  E+1  on neighbour edges 30 of 30  clk_div4 3764 to 3764 ps  clk_div2 1882 to 1882 ps  faults 0  pass
   pulse  7  edge 1144  offset 3  first clk_div4  E+5  on neighbour edges 39 of 39  clk_div4 3764 to 6587 ps  clk_div2 1882 to 4705 ps  faults 0  pass
   pulse 10  edge 1585  offset 2  first clk_div4  E+5  on neighbour edges 39 of 39  clk_div4 3764 to 5646 ps  clk_div2 1882 to 3764 ps  faults 0  pass
   traffic: 440 ingress words sent, 0 block clk_div4 cycles with every egress lane valid, 239 with an unknown valid
   FIGURE divider_pulses_aligned 10
   DIVIDER PASS 10 of 10 pulses

A neighbour one edge late matches none of the block's clk_div4 edges.

.. code-block:: none

   pulse  1  edge  228  offset 1  first clk_div4  E+5  on neighbour edges  0 of 35  clk_div4 3764 to 5646 ps  clk_div2 1882 to 3764 ps  faults 0  FAIL
   DIVIDER FAIL 0 of 10 pulses, 10 judged, 0 clock errors

The divider of ``tests/cases/clock_root_reload.sv``, on the RTL with the
same seed, keeps the phase contract but cuts the running periods short.

.. code-block:: none

   ERROR clk_div4 period of 1882 ps at edge 229
   ERROR clk_div4 low for 1412 ps before edge 229
   ERROR clk_div2 period of 941 ps at edge 682
   ERROR clk_div4 period of 941 ps at edge 682
   pulse  1  edge  228  offset 2  first clk_div4  E+1  on neighbour edges 36 of 36  clk_div4 1882 to 3764 ps  clk_div2 1882 to 1882 ps  faults 1  FAIL
   pulse  4  edge  681  offset 1  first clk_div4  E+1  on neighbour edges 47 of 47  clk_div4  941 to 3764 ps  clk_div2  941 to 1882 ps  faults 1  FAIL
   pulse  5  edge  869  offset 0  first clk_div4  E+1  on neighbour edges 30 of 30  clk_div4 3764 to 3764 ps  clk_div2 1882 to 1882 ps  faults 0  pass
   DIVIDER FAIL 2 of 10 pulses, 10 judged, 26 clock errors

3 Flip-flop delay of the netlist models
=======================================

The first netlist runs failed every pulse with clk_div2 and clk_div4
periods of 941 ps. The divider registers changed only on every second
clk_fs edge, 1000 ps after the edge that clocked them.

.. code-block:: none

   ERROR clk_div4 period of 941 ps at edge 13
   ERROR clk_div2 period of 941 ps at edge 17
   pulse  1  edge  228  offset 2  first clk_div4 E+1   on neighbour edges 18 of 35  clk_div4  941 to 6587 ps  clk_div2  941 to 2823 ps  faults 36  FAIL
   DIVIDER FAIL 0 of 10 pulses, 10 judged, 1302 clock errors

``tests/cell_models.sh`` gives each flip-flop output a delay of ``#1`` under
a leading ``timescale 1ps/1ps``, but the kit files that follow carry about
200 ``timescale 1ns/10ps`` lines of their own. The delay was therefore
1 ns, longer than the clk_fs period. ``tests/cell_models.sh`` now keeps
only its own timescale line and fails if another is left, so every user of
the models gets the 1 ps delay.

.. table:: Run 13 netlist, ``+seed=2``

   ==============================  ===========  ==========
   Figure                          1 ns delay   1 ps delay
   ==============================  ===========  ==========
   pulses aligned                  0 of 10      10 of 10
   clock errors                    1302         0
   shortest clk_div4 period (ps)   941          3764
   ==============================  ===========  ==========

The same models serve the scan shift simulation and the four-state check.
Both ran with the corrected models on the release run (section 4).

4 Release run 24
================

``scripts/signoff.sh`` ran both benches on run 24: ``tests/divider/run.sh``
on the RTL (11 runs, 0 unexpected, 42 s) and with ``--netlist`` on its
final netlist (3 runs, 0 unexpected, 242 s). The four-state check and the
scan shift passed on the same netlist with the corrected models. The
netlist run at seed 2:

::

   divider netlist: seed 2, start count 2, start phase 0, neighbour lag 1
   pulse  1  edge  228  offset 2  first clk_div4  E+5  on neighbour edges 35 of 35  clk_div4 3764 to 5646 ps  clk_div2 1882 to 3764 ps  faults 0  pass
   pulse  5  edge  869  offset 0  first clk_div4  E+1  on neighbour edges 30 of 30  clk_div4 3764 to 3764 ps  clk_div2 1882 to 1882 ps  faults 0  pass
   pulse  7  edge 1144  offset 3  first clk_div4  E+5  on neighbour edges 39 of 39  clk_div4 3764 to 6587 ps  clk_div2 1882 to 4705 ps  faults 0  pass
   traffic: 440 ingress words sent, 176 block clk_div4 cycles with every egress lane valid, 0 with an unknown valid
   DIVIDER PASS 10 of 10 pulses

Unlike run 13's netlist, every egress lane comes out valid in traffic.

5 Release run 27
================

``scripts/signoff.sh`` ran both benches again on run 27: on the RTL (11
runs, 0 unexpected, 27 s) and on its final netlist (3 runs, 0 unexpected,
197 s). The netlist run at seed 2 gave the same pulse lines as run 24:

::

   divider netlist: seed 2, start count 2, start phase 0, neighbour lag 1
   pulse  1  edge  228  offset 2  first clk_div4  E+5  on neighbour edges 35 of 35  clk_div4 3764 to 5646 ps  clk_div2 1882 to 3764 ps  faults 0  pass
   pulse  5  edge  869  offset 0  first clk_div4  E+1  on neighbour edges 30 of 30  clk_div4 3764 to 3764 ps  clk_div2 1882 to 1882 ps  faults 0  pass
   pulse  7  edge 1144  offset 3  first clk_div4  E+5  on neighbour edges 39 of 39  clk_div4 3764 to 6587 ps  clk_div2 1882 to 4705 ps  faults 0  pass
   traffic: 440 ingress words sent, 176 block clk_div4 cycles with every egress lane valid, 0 with an unknown valid
   DIVIDER PASS 10 of 10 pulses

6 Release run 29
================

``scripts/signoff.sh`` ran both benches again on run 29: on the RTL (11
runs, 0 unexpected, 32 s) and on its final netlist (3 runs, 0 unexpected,
244 s). The netlist run at seed 2 gave the same pulse lines as runs 24
and 27:

::

   divider netlist: seed 2, start count 2, start phase 0, neighbour lag 1
   pulse  1  edge  228  offset 2  first clk_div4  E+5  on neighbour edges 35 of 35  clk_div4 3764 to 5646 ps  clk_div2 1882 to 3764 ps  faults 0  pass
   pulse  5  edge  869  offset 0  first clk_div4  E+1  on neighbour edges 30 of 30  clk_div4 3764 to 3764 ps  clk_div2 1882 to 1882 ps  faults 0  pass
   pulse  7  edge 1144  offset 3  first clk_div4  E+5  on neighbour edges 39 of 39  clk_div4 3764 to 6587 ps  clk_div2 1882 to 4705 ps  faults 0  pass
   traffic: 440 ingress words sent, 176 block clk_div4 cycles with every egress lane valid, 0 with an unknown valid
   DIVIDER PASS 10 of 10 pulses

The third netlist run, with the neighbour model lagging by two edges,
failed all ten pulses, as it must.

7 Not checked
=============

The simulation is zero-delay, so it shows the logic of the divider and its
gates but no clock arrival. Only the tap 0 clones of the clk_div2 and
clk_div4 gates are measured. The egress lanes are counted, not compared.
