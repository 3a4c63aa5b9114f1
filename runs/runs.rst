..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

==================
Nubrel-TAE: runs
==================

The table lists the runs that decided something. Slack is the worst setup
slack at SS with 5% OCV and the specification's uncertainty: of the clk_fs
group with ideal clocks up to placement, over all groups with propagated
clocks and placement parasitics after the tree, and from the sign-off run
once routed. Hold is the worst hold slack, at FF after the tree and over
all corners at sign-off. Area is standard-cell area without the macros
(4,405 um2). Runs 4 to 6 use the trial outline of 300 x 75 um, runs 7 and
later the outline derived for 54% (313.20 x 78.30 um). Runs 9, 10, 12 and
15 to 23 were judged at the tree stage only, by their clock figures
(runs/clock_tree_second.rst). Run 14 was later routed and judged by sign-off
before its ECO (runs/signoff_run14.rst). Runs 24 and 27 were release runs
that did not pass; run 24's DRC column fails after the ECO's route step
and passes before it. Run 28 is the ECO's repair steps alone on run 27's
route, with slack on estimates before a route. Run 29 is release 1.0,
which passed sign-off. Run 30 is release 1.1's development build, judged
by sign-off checks run separately (clocks failed on clock slew at TT),
run 31 a release attempt stopped in its detailed route, and run 32 release
1.1's first build, which passed the sign-off command once its record was
renewed and missed skew within clk_fs by 2.0 ps in the project's clock
report. Run 33 is a development build of the changes after run 32, rerun
in place from the clock tree as each change was made. Run 34 is release
1.1, a clean clone of 4585c6a with one ``make signoff``, which passed
sign-off and every step of the project's own. Run 35 is a development
build from run 34's ECO database with the clock nets held FIXED in the
route steps, whose sign-off failed routing and LVS on one short against
a held clock wire. Run 36 is the set of tree-stage trials of release 1.2's
power and area changes; its row gives the adopted trial F. Run 37 is
release 1.2's first build, a clean clone of bd404c5 with one ``make
signoff``, whose sign-off failed its record alone (release 1.1's figures)
and whose clock report missed the clk_div2-to-clk_fs skew by 5.8 ps. Run
38 is a tree-stage trial of the fix from run 37's placement. Run 39 is
release 1.2's second build, a clean clone of 5889f5e with one ``make
signoff``, whose sign-off failed electrical alone (slew on scan_mode's
net, 384.2 ps at SS) and whose clock report missed the clk_div2-to-clk_fs
skew by 9.8 ps. Runs 40 and 41 are development runs on copies of run 39's build
folder: run 40 reran it from the ECO with the input port buffers, and run
41 from the tree stage through the first route with the wrapper gates at
their pins (runs/run40.rst). Run 42 is release 1.2, a clean clone of
266ef85 with one ``make signoff``, which passed sign-off and every step
of the project's own. Run 43 is release 1.2.1's first build, a clean clone
of afd17da (the tracker's reset fix) with one ``make signoff``, whose
sign-off failed its record alone (setup outside run 37's band) and which
was stopped in its hand-off step once run 44 had started. Run 44 is
release 1.2.1, a clean clone of b430613 (the record renewed from run 43)
with one ``make signoff``; its databases equal run 43's up to the
ECO's setup step and differ by a few hold buffers after it.

.. table:: Runs

   ===  ==========  ====  ======  ========  ========  =====  ========  ====  ===========  =====================
   Run  Stage       LAGS  Cells   WNS (ps)  TNS (ps)  Hold   Overflow  DRC   Area um2     Record
   ===  ==========  ====  ======  ========  ========  =====  ========  ====  ===========  =====================
   1    synthesis   3     65,656                                             8,393        synthesis_lags.rst
   2    synthesis   5     74,894                                             9,498        synthesis_lags.rst
   3    synthesis   7     84,353                                             10,641       synthesis_lags.rst
   4    placement   5     68,946  -105.4    -1,133.1                         9,527        placement_first.rst
   5    placement   5     72,664  +163.0    0                                9,979        placement_first.rst
   6    placement   3     64,113  +161.3    0                                8,910        placement_first.rst
   7    placement   3     63,649  +151.5    0                                8,875        placement_first.rst
   8    clock tree  3             +84.2     0         +12    0                            clock_tree_first.rst
   9    clock tree  3                                                                     clock_tree_first.rst
   10   clock tree  3                                                                     clock_tree_first.rst
   11   GDS         3     70,247  -107      -2,583    -149   0         0     9,525        signoff_first.rst
   12   clock tree  3                                                                     clock_tree_first.rst
   13   GDS         3     69,641  -295                -9.6   0         0                  signoff_first.rst
   14   clock tree  3             +39.7     0         +14    0                            clock_tree_first.rst
   15   clock tree  3                                                                     clock_tree_second.rst
   16   clock tree  3                                                                     clock_tree_second.rst
   17   clock tree  3                                                                     clock_tree_second.rst
   18   clock tree  3                                                                     clock_tree_second.rst
   19   clock tree  3                                                                     clock_tree_second.rst
   20   clock tree  3                                                                     clock_tree_second.rst
   21   clock tree  3                                                                     clock_tree_second.rst
   22   clock tree  3                                                                     clock_tree_second.rst
   23   clock tree  3                                                                     clock_tree_second.rst
   24   GDS         3     67,745  -95.9     -95.9     -32    0         fail  9,362        release_run24.rst
   25   clock tree  3                                                                     clock_tree_second.rst
   26   clock tree  3                                                                     clock_tree_second.rst
   27   GDS         3     67,936  +111.9    0         -17    0         1     9,415        release_run27.rst
   28   ECO steps   3             +112.1    0         +5                                  eco_margins.rst
   29   GDS         3     68,545  +106.3    0         +0.25  0         0     9,482        release.rst
   30   GDS         3     69,037  +95.6     0         +4.8   0         0     9,527        release_1_1.rst
   31   routing     3                                                                     release_1_1.rst
   32   GDS         3     69,001  +106.1    0         +4.6   0         0     9,526        release_1_1.rst
   33   GDS         3     69,072  +104.3    0         +5.0   0         0     9,529        run33.rst
   34   GDS         3     69,068  +104.1    0         +5.0   0         0     9,528        release_run34.rst
   35   GDS         3     69,068  +104.4    0         +4.8   0         0     9,528        run35.rst
   36   clock tree  3     62,791  +108.6    0         -2.7                     8,868        run36.rst
   37   GDS         3     63,798  +107.2    0         +4.7   0         0     8,965        run37.rst
   38   clock tree  3             +102.9    0         -4.9                     8,861        run38.rst
   39   GDS         3     63,885  +101.1    0         +5.1   0         0     8,972        run39.rst
   40   GDS         3     63,865  +100.9    0         +5.1   0         0     8,970        run40.rst
   41   routing     3                                         0                            run40.rst
   42   GDS         3     63,697  +98.6     0         +5.0   0         0     8,959        release_run42.rst
   43   GDS         3     63,632  +44.4     0         +5.1   0         0     8,958        release_run44.rst
   44   GDS         3     63,631  +44.1     0         +5.1   0         0     8,958        release_run44.rst
   ===  ==========  ====  ======  ========  ========  =====  ========  ====  ===========  =====================
