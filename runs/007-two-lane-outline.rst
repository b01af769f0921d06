Outline for two lanes
=====================

Run 006 filled 43.9% of the three-lane outline, under the floorplan check's
44% floor for 54% routed. The outline was derived again from run 006:
0.884 mm2 of placed cells and 0.575 mm2 of macros at 47% give a core of
about 3.10 mm2, so the die is 1,471.68 x 2,207.52 um (1.50:1, core inset
42 sites and 5 rows). The gaps beside covariance RAMs 1 and 2 and under the
state RAM shrank by 10 um, which keeps a north band of about 150 um.

This run is ``.ci/flow.sh`` from a clean clone, with the RTL of run 006. It
passed: the flow checks, the early sign-off (SIGNOFF PARTIAL, lock not
applicable outside the project's folder, exceptions, constrained and sdc
passed) and the floorplan check::

    cells 883941 um2, macros 574514 um2, core 3105650 um2
    pass  utilization 47.0% when placed, 44.0% to 50.1% expected for 54% routed
    pass  west strip             density  36.6% (519902 of 1420271 um2 free), limit 65%
    pass  north band             density  32.1% (74915 of 233239 um2 free), limit 65%
    pass  gap under u_cov_ram_0  density  48.6% (76254 of 156752 um2 free), limit 65%

Setup at the slow corner reads -7.07 ns (TNS -1,802 ns) against -5.47 ns in
run 006. The worst path is again the bypass from one lane's result register
into the other lane's stage 1 (-7.07 ns), now 1.6 ns worse with the longer
wires of a different placement, then the operand selects (-4.71 ns). The
bypass gets its own result copy in the next run. Not run: the tree, routing,
hold repair and IR drop.
