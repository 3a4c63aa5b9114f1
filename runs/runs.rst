..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

==================
Nubrel-TAE: runs
==================

The table lists the runs that decided something. Slack is the worst setup
slack of the clk_fs group at SS with 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree. Area is standard-cell
area without the macros (4,405 um2). Hold, overflow and DRC count stay empty
until the clock tree and routing exist. Runs 4 to 6 use the trial outline of
300 x 75 um, run 7 the outline derived for 54% (313.20 x 78.30 um).

.. table:: Runs

   ===  ===========  ====  ===========  ========  ========  ====  ========  ===  =========  ======================
   Run  Stage        LAGS  Cells        WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area um2   Record
   ===  ===========  ====  ===========  ========  ========  ====  ========  ===  =========  ======================
   1    synthesis    3     65,656                                                 8,393     synthesis_lags.rst
   2    synthesis    5     74,894                                                 9,498     synthesis_lags.rst
   3    synthesis    7     84,353                                                 10,641    synthesis_lags.rst
   4    placement    5     68,946       -105.4    -1,133.1                        9,527     placement_first.rst
   5    placement    5     72,664       +163.0    0                               9,979     placement_first.rst
   6    placement    3     64,113       +161.3    0                               8,910     placement_first.rst
   7    placement    3     63,649       +151.5    0                               8,875     placement_first.rst
   ===  ===========  ====  ===========  ========  ========  ====  ========  ===  =========  ======================
