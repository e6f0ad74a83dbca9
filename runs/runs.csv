run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,2026-12-23,8151f3d,synth,23,,,,,12792.0,70566,LANES=2 synthesis estimate; LANES=1 65190 cells and LANES=3 78297
002,2026-12-23,8151f3d,floorplan,,,,,,,70690,0 barred xp cells after the floorplan repair against 13869 before the fix
003,2026-12-23,8151f3d,synth,,,,,,,70566,equivalence checker EQUIVALENT in 45 s with golden_x dont_care; INCONCLUSIVE at 264 s with free
004,2026-12-23,8151f3d,global_place,-0.7,-0.7,,0.0995,,12077.2,74350,ci_checks failed on 16 loose supply pins of scan_out buffers
004,2026-12-23,8151f3d,place,15.7,0,-12.9,,,12077.6,74362,worst path u_solver.u_rsqrt.h_4 to newton_low_5 with 28 cells; hold not yet repaired
005,2026-12-23,8151f3d,cts,41.3,0,10.0,,,12545.2,78596,constraints read again after the tree with a reference pin; 3839 hold buffers
006,2026-12-23,6bfee9c,global_place,,,,,,,1931,placement checks failed on each of five broken inputs; small test design
007,2026-12-23,d9b13a0,global_place,10.7,0,,,,,,flow-ci in 9 min 44 s; only the loose supply pins of the scan output buffers fail
007,2026-12-23,d9b13a0,place,23.3,0,-14.0,,,12045.9,74067,placed netlist equivalent; worst path lane square_q_cross to candidate file magnitude
203,2026-12-24,3f147dc,final,47.8,,3.5,,,,,hand-off view sessions of the routing stage's scratch layout; slow setup and fast hold with scan_en free and no driving cell
101,2026-12-24,838a35b,cts,46.6,0,10.0,,,12676.6,79483,memory clock pins on leaves within -3.6 and +5.0 ps of their registers; 1307 tree buffers and 11.8 ps skew; 4406 hold buffers
102,2026-12-24,838a35b,global_route,42.1,0,10.0,126,,12775.5,80641,126 tracks over the adjusted capacity on 126 edges and none short of tracks; tightest area 105% in the solver select logic
103,2026-12-24,838a35b,route,,,,,0,12775.5,80641,M5 over the memory pin columns and the window RAM gap took the route from 648 violations to none; M7 bands empty
204,2026-12-24,9d2f5f4,final,45.4,,1.8,,,,,hand-off view sessions of the layout of 838a35b; every own check passed but the floorplan check which crashed on the routed DEF
104,2026-12-24,838a35b,final,47.1,0,8.0,,0,12775.5,80641,routed timing of func and shift at SS FF and TT; sign-off slack clocks electrical and routing pass with setup +56.3 and hold +7.5 ps
301,2026-12-23,c30ce3a,place,23.3,0,-13.8,,,,,candidate file net weight 1: worst file-to-lane pair 79.6 um with 7 pairs over 60 um
301,2026-12-23,c30ce3a,place,36.1,0,-14.2,,,,,candidate file net weight 4: worst file-to-lane pair 40.6 um with none over 60 um
302,2026-12-23,c3dd5b8,place,,,,,,,,drop estimate at 68 mW with 48-track M7 bands: VDD 17.2 mV (2.46%) at the active-set RAM
302,2026-12-23,c30ce3a,place,,,,,,,,drop estimate at 68 mW with 24-track M7 bands: 13.1 mV at a clock gate and 8.3 mV (1.18%) elsewhere
303,2026-12-24,2c56ad2,place,,,,,,,,layout checks failed on each broken copy of the placed and the routed DEF
304,2026-12-24,2c56ad2,place,30.8,0,-13.2,0.1000,,12171.0,74144,floorplan of the 23:24 netlist at 50.4% utilization; worst file-to-lane pair 37.2 um; every floorplan and scan item passes
401,2026-12-24,838a35b,signoff,56.3,0,7.5,,37339,12781,70325,whole sign-off: drc failed on V6 cut spacing in the grid's via stacks; record had no row
105,2026-12-24,75b5308,final,38.9,0,7.2,80,0,12778.7,80809,rebuilt with the grid's stack cut pitch of 78 nm; overflow against the adjusted capacity 80 tracks on 77 edges; M7 bands empty
402,2026-12-24,32f5c6b,signoff,49.5,0,5.1,0,0,12784,70325,SIGNOFF PASS: 28 checks passed; own checks pass on the same build
403,2026-12-24,fcf9501,mutants,,,,,,,,mutants caught 29 of 30 all and 15 of 20 control after the added windows
405,2026-12-24,b6f3948,mutants,,,,,,,,reset_sweep and reset_kernel pass on the RTL and at random-start seeds 1-6; mutants caught 29 of 30 all and 15 of 20 control; reset survivor stands
107,2026-12-24,a3f13f3,global-route,29.3,0,10.0,80,,12900.5,84923,rebuild before the fix; hot spot at the solver's operand multiplexers (148.2 67.3) um at 106%
107,2026-12-24,c47a7b2,global-route,48.8,0,10.0,28,,12886.4,84752,operand multiplexer cone padded 4 sites and full adders 1 site; seeds 2 and 3 gave 45 and 35
107,2026-12-24,7cd53d5,final,47.2,0,6.3,0,0,12886.4,84752,cells under edges left over spread after global routing in ten rounds; overflow 0 on seeds 1 and 2
206,2026-12-24,17c2fa3,final,36.9,,4.1,,,,,read-in of the views at a fixture top; 89 of 89 pins linked; pin slacks within half the clock tree span (slow +28.5 of 32.9 ps and fast +12.4 of 18.8 ps); 92 bus nets in 46 bands with 0 violations; 155 shared GDS cells equal; views fixed for via resistance and cell derates
107,2026-12-24,bf5dde0,final,36.7,0,6.7,0,0,12506.3,79964,with the reordered scan chains and early memory clocks of run 106; repair with cells under 60 ps locked left no edge over in six rounds
106,2026-12-24,f8e068a,final,50.7,0,8.7,94,0,12423.0,75942,hold buffers 821 against 5640 of run 105: scan stitch 145 and memory inputs 63 after the second stitch by clock pools and the memory pins clocked early; registers 471 and ports 142 stay; slack electrical clocks and power pass in sign-off with hold +10.2 ps and 62.69 mW
501,2026-12-24,34b195d,signoff,47.8,0,9.1,0,0,12390.1,70325,make signoff from a clean checkout: SIGNOFF PASS with 29 checks and record equal; every own check passed; 966 hold buffers
502,2026-12-24,34b195d,release,47.8,0,9.1,0,0,12390.1,70325,release bars on the build of run 501: SIGNOFF PASS with 29 checks; make handoff and the read-in pass at both corners
601,2026-12-24,76838e4,measure,,,,,,,,memory clock pins access 24.8% of the workload's cycles (26.6% steady); gates on all 13 would save about 22.6 mW on the kit's per-edge views: 62.38 to 39.75 mW estimate against the 50 mW target
602,2026-12-24,76838e4,handoff,,,,,,,,read-in counts both sessions from one clock reference (mean arrival 276.9 ps slow and 168.6 ps fast); tolerance 5.0 ps in place of 53.5 and 32.2; worst -3.5 ps slow and -3.3 ps fast at scan_in[7]; wire derate in the views by scaled resistances (clock to output late +1.9 to +2.8 ps); seven self-test cases fail as they should; layout of run 501
603,2026-12-24,b221660,eco,44.8,0,6.1,0,0,12393.6,70478,13 memory clock gates ahead of the leaf buffers on the routed 1.0 database; 3 moved one tree level up; 42 nets changed and 76 routed again with 0 violations; 13 cells added and none moved or removed; 966 hold buffers as in 1.0
604,2026-12-24,b221660,signoff,44.8,0,6.1,0,0,12393.6,70478,ECO configuration: 29 checks pass and --record adds its rows; power 62.38 to 39.61 mW against the 50 mW target; drop 1.21% to 0.98%; every own check of the ECO block passes
605,2026-12-24,f90da6e,signoff,44.8,0,6.1,0,0,12393.6,70478,make signoff from a clean checkout: SIGNOFF PASS for 1.0 (29 checks) and the ECO (30 checks) with both records equal; every own check of both blocks passed; CI passed in 19.6 min
605,2026-12-24,f90da6e,release,44.8,0,6.1,0,0,12393.6,70478,release bars on the ECO configuration on the build of the clean make signoff: SIGNOFF PASS with 30 checks
701,2026-12-24,8a592bb,place,-4.8,-6.6,,,,,72415,grade: 1.1's patched RTL synthesized at 1017.3 ps and placed on the block's floorplan with 1.1's settings; 2 failing endpoints of 29889; 10.5% SLVT from the placement's repair
702,2026-12-24,6b0ae78,route,25.0,0,9.5,0,0,12613.6,72407,grade layout: memory gates beside their pins ahead of the leaf buffers (pins 22 to 54 ps ahead); SLVT recovery 6969 to 1873 cells at a 25 ps floor; routed timing report at SS and FF; 1036 hold buffers
703,2026-12-24,6b0ae78,signoff,31.7,0,9.2,0,0,12613.6,72407,grade sign-off with --record: SIGNOFF PASS 29 checks; power 43.33 mW; drop 1.05%; frozen ports pins order outline against 1.1 with 0 changes; views read in at 983.04 MHz within 2.0 ps
704,2026-12-24,e9f7f2f,signoff,31.7,0,9.2,0,0,12613.6,72407,make signoff from a clean checkout: SIGNOFF PASS for 1.0 (29 checks) 1.1 (30) and the grade (30) with every record equal; every own check of the three blocks passed; the grade's DEF byte-identical to run 703's; CI passed in 23 min
704,2026-12-24,e9f7f2f,release,31.7,0,9.2,0,0,12613.6,72407,release bars on the grade's configuration on the build of the clean make signoff: SIGNOFF PASS with 30 checks; make handoff RELEASE=1.2 with its read-in at 983.04 MHz passed (worst -2.0 ps)
802,2026-12-24,80d4927,handoff,,,,,,,,wire derate table of run 602 read again from release 1.0 views written anew: every figure equal at zero slew and 10 fF (clock to output early -2.45 to -1.65 ps and late +1.86 to +2.78 ps at both corners); 20 of 43 outputs start their tables above 10 fF; the first points give other figures; layout of run 501
801,2026-12-24,225e34e,global-route,-32.4,,10.2,7,,,70478,release 1.1's patched RTL by the grade's flow at 1162.6 ps without spares: placement +4.2 ps; 33 edges then 7 after 12 congestion repair rounds; setup -32.4 ps after the repair (guard stopped the flow)
801,2026-12-24,225e34e,route,33.2,0,9.9,1,0,,70478,the same with 39 islands of 24 spare cells: placement +26.9 ps; 47 edges then 1; routed +33.2 ps at SS and +9.9 ps hold at FF by the flow's reports; spare flop clocks open (fixed); margin 45 ps then diverged in rounds 8 to 12 (-1247.7 ps) and 7 rounds kept
803,2026-12-24,60a0056,signoff,51.8,0,9.6,0,0,12609.2,70478,release 1.3 sign-off with --record: SIGNOFF PASS 29 checks; power 39.68 mW; drop 0.98%; frozen ports pins order outline against 1.1 with 0 changes; 936 spare cells leaking 1.19 uW; reach 25.9 um; views read in at 860.16 MHz within 1.0 ps; 1123 hold buffers
804,2026-12-25,90ab40f,signoff,51.8,0,9.6,0,0,12609.2,70478,make signoff from a clean checkout: SIGNOFF PASS for 1.0 (29 checks) 1.1 (30) the grade (30) and release 1.3 (30) with every record equal; every own check and the four equivalence proofs passed; 1.3's DEF byte-identical to run 803's; CI passed in 24 min
804,2026-12-25,90ab40f,release,51.8,0,9.6,0,0,12609.2,70478,release bars on release 1.3's configuration on the build of the clean make signoff: SIGNOFF PASS with 30 checks; make handoff RELEASE=1.3 with its read-in at 860.16 MHz passed (worst -1.0 ps) and the spare list of 936 cells
901,2026-12-25,1bc935a,eco,51.8,0,9.6,0,4,12609.2,70549,release 1.4 first form of the metal-only fix on release 1.3's DEF: 29 spares in islands i04 and i11; frozen 0 cells added removed resized or moved and 64 nets rerouted; masks M2 M3 V1 V2; sign-off passed but for the record; DRC at seed 20 failed V1.S.2 at 4 driver pins with a second VIA12 beside the kept one
901,2026-12-25,5662653,signoff,51.8,0,9.6,0,0,12609.2,70549,release 1.4 sign-off with --record: SIGNOFF PASS 29 checks; bit 0 cut at its driver and new branches joined at M2 pins with the Q half in island i07; frozen 0 cells and 64 nets; masks M2 M3 V1 V2 and base layers unchanged; power 39.69 mW; drop 0.98%; spare reach 27.9 um; full equivalence proof exit 0
902,2026-12-25,b73d376,signoff,51.8,0,9.6,0,0,12609.2,70549,make signoff from a clean checkout in three lanes: SIGNOFF PASS for 1.0 (29 checks) 1.1 (30) and release 1.4 (30) with their records equal; release 1.3 and the grade failed frozen because their sign-off started before release 1.1's final DEF was made (lane order fixed in b8bd993); release 1.3 and 1.4's DEF and netlist byte-identical to run 901's
902,2026-12-25,b73d376,release,51.8,0,9.6,0,0,12609.2,70549,on the build of the clean make signoff: release 1.3 and the grade signed off again (SIGNOFF PASS 30 checks each); release bars on release 1.4's configuration SIGNOFF PASS with 30 checks; make handoff RELEASE=1.4 passed with its read-in at 860.16 MHz (worst -1.0 ps) the spare list of 936 with 29 used the masks list and the LEF abstract equal to 1.3's
1001,2026-12-25,f58ada0,synth,,,,,,9112.4,60815,release 1.5 synthesis: solver 20175 -> 10024 cells (modules kept apart); block 70557 -> 60815 flat; worst pursuit 389 of 447 cycles
1002,2026-12-25,3064ef5,final,45.8,0,9.7,0,0,10783,60815,release 1.5 layout: 43 periods 198.144 x 132.030 um at 51.1% placed; congestion repair stopped on progress after 3 rounds with round 2 kept (11 edges); loader leaves took ingress-to-loader hold buffers from 266 to 0 (561 in all against 1123 in release 1.3); router rule check 0 after M9 straps kept 0.3 um off macro edges
1003,2026-12-25,7bfb5a0,signoff,53.7,0,9.9,0,0,10678.3,60807,release 1.5 development sign-off with --record: SIGNOFF PASS 29 checks (its build lost with the machine); verification made again: own cases pass on 1.4 and 1.5; 24 random-start resets pass; window 32768 passes on both and kills the status-select mutant; 8192 random windows pass on both and kill the product-bit mutant from window 106; changed modules' mutants 86.7% and 85% and coverage 99.7% and 98.9%
1004,2026-12-25,758e01a,signoff,53.7,0,9.9,0,0,10678.3,60807,make signoff from a clean checkout in four lanes in 146 minutes: SIGNOFF PASS for 1.0 (29 checks) 1.1 1.2 1.3 1.4 and 1.5 (30 each) with every record equal and none repeated; every own check and the six full equivalence proofs passed
1004,2026-12-25,758e01a,release,53.7,0,9.9,0,0,10678.3,60807,on the same build: release bars on release 1.5's configuration SIGNOFF PASS 30 checks; --record left runs/signoff.csv unchanged; DRC seeds 2 and 3 pass; make handoff RELEASE=1.5 passed with its read-in at 860.16 MHz (slow -1.9 ps fast -1.4 ps) and the spare list of 912; drop 0.86%; power 39.71 mW
1101,2026-12-25,2cb5409,measure,,,,,,,60807,release 1.5 by window (own power run): workload 39.81 mW whole run and 40.90 mW steady part; 4.32 mW of the clock tree feeds the 7659 ungated flops; register duty 20.4% of ungated flops; plan of 79 gates on 6899 flops read before the RTL (7 findings)
1102,2026-12-25,88badd8,rtl,,,,,,,61003,release 1.6 RTL: 79 new clock gates on 6895 flops; register proof 543 registers and 60 pins equal against release 1.5; lockstep checker 18 cases and 30 random-start resets and both long runs pass; 144 enable mutants 138 caught by the bench 2 by its two-state run 4 equivalent
1103,2026-12-25,634672b,signoff,53.4,0,9.4,16,0,10767.8,61003,release 1.6 layout in release 1.5's outline and pins: gating checks lost 24.5 ps and the pick loop 28.1 ps after the tree (margin 30); 1781 hold buffers (561); skew 48.9 ps; power 30.74 mW (own run: workload 30.75 whole and 31.98 steady); SIGNOFF PASS 29 checks with --record; own checks and full proof pass
1104,2026-12-25,ed400be,signoff,53.4,0,9.4,16,0,10767.8,61003,release 1.6 from a clean checkout: make signoff in 142 minutes with SIGNOFF PASS for all seven releases and every record equal; seven full equivalence proofs; power by window 30.75 and 31.98 mW; register proof and gate checks pass
1104,2026-12-25,ed400be,release,53.4,0,9.4,16,0,10767.8,61003,on the same build: release bars SIGNOFF PASS 30 checks; --record left runs/signoff.csv unchanged; make handoff RELEASE=1.6 with its read-in (slow -2.0 ps fast +2.2 ps) and the spare list of 912
1201,2026-12-26,09d149f,trials,25.5,0,,,,,,release 1.6 at 983.04 MHz misses setup by 100.0 ps; release 1.6's flow at the grade meets it (+45.2) at 34.54 mW steady; nine tree forms tried; pipeline roots put the post-tree estimate at 35.07 to 35.15 mW over the 35.0 stop; the window gate split into leaf copies took the ingress-to-loader hold buffers from 917 to 115; release 1.6 at the grade's clock 33.25 and 34.65 mW
1202,2026-12-26,6d0b77e,signoff,30.5,0,9.9,,0,10935,61579,release 1.7 development build: SIGNOFF PASS 29 checks with --record; power 33.21 mW (own run 33.23 whole and 34.64 steady); 2042 hold buffers (0.77 mW); tree and hold buffers 3.83 mW; skew 89.9 ps; read-in at 983.04 MHz slow -1.8 fast -1.7 ps; own full proof without an answer on the split gate's copies
1203,2026-12-26,6d0b77e,release,30.5,0,9.9,,0,10935,61579,release run started from a clean checkout and not ended in the session: SIGNOFF PASS for all eight releases with their records; full proofs of 1.0 to 1.6 exit 0; release 1.7's DEF and netlist byte for byte the development build's; memory peak 38.6 GB by 05:10; own checks of 1.7 in this build --release and handoff not reached
1301,2026-12-26,1991a46,release,30.5,0,9.9,,0,10935,61579,queue_room counts the cycle's pop (releases 1.5 to 1.7); make signoff of a clean checkout: SIGNOFF PASS for all eight with records in 175 min and exit 2 on release 1.7's own full proof; with the split gate's copies merged (7dd2ea3) that proof exit 0 on the same build; --release passed on 1.5 1.6 1.7; make handoff RELEASE=1.7 read-in at 983.04 MHz slow -1.8 fast -1.7 ps; make cases-lanes3 42 of 42 and its self-test; netlists and layouts of 1.5 to 1.7 byte for byte unchanged; memory peak 39.3 GB
