Own checks on the first routed levels
=====================================

``checks/run_all.sh build/signoff/psr_lane build/signoff/psr_top`` ran on the
sign-off folders of lane-3 and top-3 (15:23 to 15:33 UTC, 30535fc). Three of its
six checks fail. Its summary, every FAIL line and the floorplan items are kept beside the run
table.

================================= ======== ==========================================================
check                             result   figures
================================= ======== ==========================================================
flat timing, both modes,          FAIL     setup -1.347 ns (func, slow), as the top alone; hold
slow and fast                              -0.536 ns (slow) and -0.221 ns (fast), worst from
                                           ``scan_in[17]`` to a collector register's scan input
port budgets per instance         FAIL     470 of 508 ports within budget; ``rp_*`` into lanes 1
                                           and 2 use up to 6.08 ns outside against 2.76, and
                                           ``cf_done`` and ``fto_fd_sop`` up to 6.28 ns against 5.5
final floorplan figures           FAIL     lane 65.7% of its rows, the top's region 74.5% (bar
                                           70%), gaps 30.24 um; port registers of every lane within
                                           0.46 ns of the registers facing them at both corners
TopMetal2 spacing (TM2.bR)        PASS     both GDS files
DC current density                PASS     40 of 40 grid items of both levels
clock-pin slew                    PASS     Liberty limits at every corner and mode
================================= ======== ==========================================================

Flat hold is 0.224 ns worse than the top's own run at the slow corner, on the
top's scan inputs, because the flat run counts the lanes' own registers where the
top alone sees the lanes' Liberty views. In the flat run the lanes' insertion from
their clock pins is 2.30 to 2.39 ns at the slow corner against 2.68 ns when a lane
is timed alone, with the pins reached at 1.63 to 2.21 ns.

The port budgets fail where the top's replacement data leave the stores: the top
takes more than its 2.76 ns outside the lane, and the top's own run still meets
these paths because the lane's views give them the time that the lane does not
use inside. The budget split, not the path, is missed there.

The DC current check passed on the final top. On the placed top, with the
solver's default activity, the same script had read the Metal1 rail where the
west tie column meets the service channel at 169% of its limit.
