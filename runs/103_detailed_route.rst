============================================
Run 103: Detailed Routing at the Memory Pins
============================================

1 Cause
=======

The first detailed route, at commit c30ce3a with the clock tree of run 101,
stopped after four rounds with 648 violations, as the count no longer fell: 368
metal spacing, 156 shorts and 104 end-of-line keep-outs on M4 and 6 cut spacings on
V5, among others. The largest clusters, of 18 and 17, lay at (34.20, 8.69) and
(159.06, 2.93) um, where the router found an obstruction taking the tracks. The
router's own lines stand in the log excerpts of the tools README.

All but a few lay along the pin edges of window RAMs 0 and 2, the two placed
unmirrored, and each paired a data net with VDD or VSS. The memories' M4 pins
(24 by 24 nm) end 24 nm short of their M4 supply stripes. At these two RAMs an
M5 track runs over the pin column, and the router dropped a via from M5 onto the
pins. The via's M4 landing reaches 67 nm into the memory, past the end of the
stripe at 48 nm. At the mirrored RAMs no M5 track lies over the pins, and the
router came in along M4 from outside, which is clean.

Removing the M7 band over the two pin edges, as a trial, changed nothing (645
violations), so the bands are not the cause.

2 Fix
=====

``flow/route_pin_access.tcl`` runs before global routing:

- M5 is obstructed over the pin column of every memory, one M5 pitch wider on
  both sides, so every pin is reached along M4.
- The back-to-back window RAMs stood 10 nm apart, since each starts on the site
  after its neighbour. Their obstructions on M1 to M3 were then closer than the
  spacing rules allow, which the router's checker reports as six markers it
  cannot mend. The eastern RAM of each pair moves one site (54 nm) east. The
  rows already end 1.6 um short of both.

The memory clock leaves of run 101 first took their parent net's non-default
rule, and the wider wire into ``rclk`` met the stripe beside it (two markers).
``flow/cts_macro_leaves.tcl`` now clears the rule on those nets.

3 Results
=========

The violation counts before and after are listed below.

============================== ================ ================ =============
Route                          Rounds           Violations left  Time
============================== ================ ================ =============
first route                    4, gave up       648              42 s
with the M5 obstructions       7, gave up       10               not recorded
with all three fixes           7                0                23 s
clean build at 838a35b         7                0                18 s
============================== ================ ================ =============

The check of the M7 bands (``make route``) read the routed database of the clean
build::

    route check: 46 bands, 46 M7 obstructions, 32298.1 um of M7 signal wire, 0 shapes in bands
    route check: M7 bands empty

``make route-check-selftest`` draws a VDD strap into the first band, and the
check then fails as it should::

    route check: supply net VDD has M7 metal in the band 1.536 to 3.040 um
    route check: 46 bands, 46 M7 obstructions, 31997.3 um of M7 signal wire, 1 shapes in bands

4 Not checked
=============

The move of the window RAMs belongs to the floorplan step, and is made here
only because that step leaves the 10 nm gap. The M5 obstructions exist in the
database only: the final DEF is written without routing obstructions, as the
flow does for every one. The sign-off routing check was run on the result in
run 104.
