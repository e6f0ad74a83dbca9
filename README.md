# Penkridge-CFR

Penkridge-CFR is a sparse-pursuit peak canceller for one transmit path of a radio
front-end ASIC. It takes the composite signal at 491.52 Msps (four samples in seven
cycles of an 860.16 MHz clock) in windows of 256 samples, finds up to 24 peaks above a
threshold, picks up to eight by matching pursuit, re-fits their amplitudes by least
squares and subtracts a 48-tap cancellation pulse at each. It is hardened as one flat
block, `penkridge_cfr`, on ASAP7 with eight SRAM macros.

![Routed block of release 1.6, registers coloured by unit](runs/layout.png)

**State: releases 1.0 to 1.7 signed off again after a mend of the solver's write-queue
assertion.** `queue_room` in releases 1.5 to 1.7 now counts the entry that leaves the
queue in the same cycle, so that it holds with three lanes as with two (commit 1991a46),
and `make cases-lanes3` runs both RTL releases with `LANES = 3` (run 1301). Assertions are
not synthesized: the synthesized netlists of releases 1.5, 1.6 and 1.7 are byte for byte
those of the commit before, and their final DEFs and netlists those of their earlier
builds. One `make signoff` from a
clean checkout of 1991a46 gave SIGNOFF PASS for all eight releases with their records in
175 minutes, and every own check and full proof passed but release 1.7's full proof of
its routed netlist, which had no answer. With the split window gate's copies merged back
onto the gate first (commit 7dd2ea3), that proof passed on the same build. On that build
the release bars passed on releases 1.5, 1.6 and 1.7, and `make handoff RELEASE=1.7`
delivered its views with the read-in at 983.04 MHz, slow -1.8 ps and fast -1.7 ps
(run 1301).

Release 1.7 is release 1.6's RTL,
unchanged (a byte compare runs in `make signoff`), laid out afresh at 983.04 MHz
(1,017.3 ps) in release 1.6's outline, pins, M7 bands, macro places, grid and spares, so
that it takes release 1.6's place at a top whose path runs the stream faster. It is the
983.04 MHz grade for a top on release 1.5's footprint; release 1.2 (full-range output, no
spares) stays only for a top on release 1.4's. On the development build (run 1202) the
sign-off passed with 29 checks: setup +30.5 ps at SS, hold +9.9 ps at FF, 33.21 mW on the
workload, and 34.64 mW over its steady part by the project's own power run, against 35.0
mW for both. Its clock tree is release 1.6's with the loader's window gate split into
leaf copies beside the ingress, a latency for each gate at placement from the tree, and
a stop after the tree on each gate's check and on the steady part's power (specification,
section 12.9); one root buffer a pipeline, the plan's first form, was laid out four times
and left out on power (run 1201). The release builds' DEF and netlist of release 1.7 are
byte for byte the development build's (runs 1203 and 1301).

**Release 1.6, signed off.** Release 1.6 is release 1.5's function, bit for bit
and cycle for cycle, with 79 more clock gates, so that 12,027 of its 12,800 flip-flops
sit behind gates (5,132 in release 1.5), laid out in release 1.5's outline, pins, M7
bands and macro places (runs 1101 to 1104). It draws 30.74 mW on the workload by the
sign-off (39.71 mW in release 1.5), and 31.98 mW over the workload's steady part by the
project's own power run (40.90 mW), against 35.0 mW for both. Release 1.6 takes release
1.5's place at the top with no change there: its LEF abstract is release 1.5's byte for
byte, and its timing views differ in clock latency and pin timing (integration notes,
section 6.6). Release 1.6 is commit ed400be. One `make signoff` from a clean checkout of
that commit rebuilt and signed off all seven releases, each with its record, and ran
every own check and the full equivalence proof of the routed netlist on each, with
release 1.6's power by window, register proof against release 1.5 and lockstep checks,
in 142 minutes; the release bars passed and `make handoff RELEASE=1.6` delivered its
views with the read-in (run 1104).

Release 1.5 is release 1.4's function, bit for
bit, with the least-squares solver's Cholesky factors, residuals and picks moved from
registers into the active-set RAM and one complex multiply-accumulate unit in place of
two, laid out afresh at 860.16 MHz in a smaller outline: 60,807 cells against 70,549,
and a die of 198.144 x 132.030 um (26,161 um2) against 211.968 x 141.210 um
(29,932 um2), with its pins on the same edges in the same order (runs 1001 to 1004).
Its clock, port budgets, status words and cycle bounds are release 1.4's. Release 1.5
is the block for a new top at 860.16 MHz; release 1.4 stays for a top built on the old
footprint. Release 1.5 is commit 758e01a.
One `make signoff` from a clean checkout rebuilds and signs off all six releases, each
with its record, and runs every own check and the full equivalence proof of the routed
netlist on each, in four lanes side by side; from a clean checkout of 758e01a it took
146 minutes (run 1004).

Release 1.4 makes the output range symmetric: a
sample part that would leave as -32768 leaves as -32767, and status words leave
unchanged (specification, section 3.3). It was made as a post-tape-out fix on release
1.3's routed database, in the metal and via layers alone, from 29 of its spare cells:
no cell was added, removed, resized or moved, and of the masks only M2, M3, V1 and V2
change. It supersedes release 1.3 at 860.16 MHz (run 901).
Release 1.4 is commit b73d376.
Release 1.3 is release 1.1's function laid out afresh at 860.16 MHz by the grade's flow,
in release 1.1's outline with the same pins in the same places and order, with 39
islands of spare cells (936 cells) for logic fixes in the metal layers alone (runs 801
to 804). Release 1.3 is commit 90ab40f.
Release 1.2 is a 983.04 MHz speed grade of
release 1.1: the same RTL, testbench and cycle counts, laid out afresh at 1,017.3 ps in
the same outline, with the same pins in the same places and within the same 50 mW
power budget, so that it drops into release 1.1's place at the top (runs 701 to 704).
Release 1.2 is commit e9f7f2f.
Release 1.1 is the first ECO of release 1.0: a clock gate in front of each of the 13
memory clock pins, put in on the routed 1.0 database, which brings the power on the
workload from 62.4 to 39.6 mW (runs 601 to 605). Releases 1.0 to 1.3, 1.2 included,
keep the full-range output. The RTL of 1.0 is frozen at commit f5c8e13, and the ECO's
RTL change is the patch in `eco/`. The die outline of releases 1.0 to 1.4 is 211.968 x
141.210 um (29,932 um2), 1.5 to 1 at 50% utilization of the first placement, and
release 1.5's is derived in the same way from its own placement (floorplan document,
section 11).

## Releases

The releases are listed below with their sign-off configuration and main figures.

| Release | Configuration | Commit | Clock | Setup, SS | Hold, FF | Power | Drop | Cells | Die area | SLVT | Utilization | Runs |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1.0 | `signoff/penkridge_cfr.toml` | 34b195d | 860.16 MHz | +47.8 ps | +9.1 ps | 62.4 mW | 1.21% | 70,325 | 29,932 um2 | 1.02% | 51.6% | 501, 502 |
| 1.1 | `signoff/penkridge_cfr_eco1.toml` | f90da6e | 860.16 MHz | +44.8 ps | +6.1 ps | 39.6 mW | 0.98% | 70,478 | 29,932 um2 | 1.02% | 51.6% | 603 to 605 |
| 1.2 | `signoff/penkridge_cfr_983.toml` | e9f7f2f | 983.04 MHz | +31.7 ps | +9.2 ps | 43.3 mW | 1.05% | 72,407 | 29,932 um2 | 2.39% | 52.3% | 701 to 704 |
| 1.3 | `signoff/penkridge_cfr_13.toml` | 90ab40f | 860.16 MHz | +51.8 ps | +9.6 ps | 39.7 mW | 0.98% | 70,478, and 936 spares | 29,932 um2 | 1.12% | 52.3% | 801, 803, 804 |
| 1.4 | `signoff/penkridge_cfr_14.toml` | b73d376 | 860.16 MHz | +51.8 ps | +9.6 ps | 39.7 mW | 0.98% | 70,549, and 936 spares, 29 used | 29,932 um2 | 1.12% | 52.3% | 901, 902 |
| 1.5 | `signoff/penkridge_cfr_15.toml` | 758e01a | 860.16 MHz | +53.7 ps | +9.9 ps | 39.7 mW | 0.86% | 60,807, and 912 spares | 26,161 um2 | 0.31% | 52.2% | 1001 to 1004 |
| 1.6 | `signoff/penkridge_cfr_16.toml` | ed400be | 860.16 MHz | +53.4 ps | +9.4 ps | 30.7 mW | 0.86% | 61,003, and 912 spares | 26,161 um2 | 1.31% | 52.6% | 1101 to 1104 |
| 1.7 | `signoff/penkridge_cfr_17.toml` | 6d0b77e; release run on 1991a46 | 983.04 MHz | +30.5 ps | +9.9 ps | 33.2 mW | 0.92% | 61,579, and 912 spares | 26,161 um2 | 1.71% | 53.3% | 1201 to 1203, 1301 |

The RTL of releases 1.5 to 1.7 has carried the mended `queue_room` since commit 1991a46,
and their netlists and layouts are those of the commits in the table (run 1301).
Cells are the synthesized count of the configuration's RTL; the spare cells of
releases 1.3 and 1.5 are placed with the design and counted apart. Release 1.5's
utilization is that of its routed core (51.1% at placement), and releases 1.0 to 1.4
share one outline. Release 1.4's layout holds release 1.3's
cells, with 29 spares joined to the logic; its count is that of its patched RTL's
synthesis, the reference of its equivalence checks. Of release 1.4's masks, M2, M3, V1
and V2 change against release 1.3's and every other is the same (run 901). The ECO's routed block keeps every cell
of 1.0 in its place and adds the 13 gates. The grade and release 1.3 are synthesized,
placed and routed anew from 1.1's RTL, in 1.1's outline, pins and power grid. Release
1.3 supersedes release 1.1 at 860.16 MHz, and release 1.4 supersedes release 1.3.
Release 1.2 keeps the full-range output. `make handoff RELEASE=1.4` delivers the views
of release 1.4 with its spare cell list, the used spares marked, and its list of changed
masks, `make handoff RELEASE=1.3` those of release 1.3, `make handoff` those of release 1.1,
`make handoff RELEASE=1.2` those of the grade and `make handoff RELEASE=1.0` those of
1.0. `make handoff RELEASE=1.5` delivers release 1.5's views with its spare cell list,
`make handoff RELEASE=1.6` release 1.6's and `make handoff RELEASE=1.7` release 1.7's.
Release 1.7's figures are those of its development build (run 1202). Release 1.6 takes
release 1.5's place at the top, and its power, by group and by unit over the workload, is listed further below.
The integration notes give the spare cells and the procedure of a metal-only fix
(section 7.6), and what differs at the top between releases 1.4 and 1.5 (section 6.5).

Release 1.5 changes the solver and the pursuit controller, which shares the active-set
RAM with it, and no other unit. Its cells and flip-flops by unit, before and after,
are listed below from the synthesis with every module kept apart, which gives about 3%
more cells than the flat netlist of the layout (run 1001). The flat synthesis gives
70,557 and 60,815 cells, and the sign-off's own count 70,549 and 60,807.

| Unit | Cells, 1.4 | Cells, 1.5 | Flip-flops, 1.4 | Flip-flops, 1.5 | Area, 1.4 | Area, 1.5 |
|---|---|---|---|---|---|---|
| solver | 20,175 | 10,024 | 3,516 | 1,799 | 3,154.8 um2 | 1,509.6 um2 |
| other units | 52,617 | 52,737 | 10,992 | 10,992 | 7,725.9 um2 | 7,735.9 um2 |
| block | 72,792 | 62,761 | 14,508 | 12,791 | 10,880.7 um2 | 9,245.5 um2 |

In the solver, the factor storage (2,414 cells), the substitution vectors (665), the
partial-sum contexts (410), most of the operand multiplexers (3,403 to 551) and half of
the product stage of the multipliers (5,405 to 2,812) are gone; the RAM's write queue
(1,058) is the new cost of its single write port (run 1001).

Release 1.6 changes the clocking of every unit and no function. Its power on the
workload, by group and by unit, before and after, is listed below in mW from the
project's own power run (runs 1101 and 1103), over the whole run (the sign-off's span)
and over the steady part (first sample to last stimulus). Each unit holds its memories'
Liberty power, and the 12.0 mW stated for the eight macros is counted only in the total.

| Group or unit | 1.5, whole run | 1.6, whole run | 1.5, steady part | 1.6, steady part |
|---|---|---|---|---|
| clock | 5.098 | 2.754 | 5.132 | 2.862 |
| sequential | 10.012 | 3.804 | 10.169 | 4.056 |
| combinational | 3.188 | 2.676 | 3.444 | 2.908 |
| macros, Liberty | 9.515 | 9.515 | 10.156 | 10.156 |
| total, with 12.0 stated | 39.814 | 30.750 | 40.901 | 31.981 |
| window bank | 5.393 | 5.392 | 5.835 | 5.835 |
| clock tree | 5.057 | 2.662 | 5.090 | 2.767 |
| pulse adder | 3.518 | 2.761 | 3.682 | 2.990 |
| solver and inverse root | 2.696 | 1.755 | 2.809 | 1.887 |
| synthesized logic | 2.473 | 2.089 | 2.671 | 2.271 |
| loader | 1.570 | 0.158 | 1.573 | 0.168 |
| lanes (two) | 3.088 | 1.782 | 3.066 | 1.786 |
| ingress | 0.931 | 0.462 | 0.954 | 0.495 |
| repair buffers | 0.714 | 0.586 | 0.772 | 0.636 |
| configuration | 0.694 | 0.095 | 0.715 | 0.083 |
| candidate file | 0.502 | 0.500 | 0.543 | 0.542 |
| pick tree | 0.424 | 0.028 | 0.425 | 0.030 |
| egress | 0.386 | 0.145 | 0.391 | 0.151 |
| pursuit controller and top registers | 0.367 | 0.333 | 0.372 | 0.339 |

The crowded case falls from 32.49 to 22.62 mW over the whole run and from 33.12 to 23.34
mW over its steady part, the random case from 31.74 to 20.73 and from 31.96 to 20.94 mW.
The own run reads 0.1 mW above the sign-off's whole-run figure, from switching power
(run 1101).

## Targets and results

Each figure names the run that gave it (records in `runs/`). Figures that rest on the
memories' typical-only views (timing, power and drop through the macros) are
estimates.

### Release 1.7

Figures are release 1.7's development build (run 1202), with release 1.6's in
parentheses where it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| RTL | release 1.6's, unchanged | 18 files byte for byte equal | 1202 (`r17-rtl-compare`) |
| Function, bit for bit against the model | every run passes | 12 of 12 runs of release 1.4's cases on the RTL, synthesis and final netlist | 1202 (`bench`, `gatesim`) |
| The locked cases of releases 1.4, 1.5 and 1.6 on both netlists | every run passes | 36 of 36 | 1202 (`netlist-cases-r17`) |
| Pick iteration, latency, slot | 22, 1,850, 448 cycles | 22, 1,364, 448 | 1202 (`goals`) |
| Clock | 983.04 MHz | 1,017.3 ps | 1202 |
| Setup, SS, func and shift | slack >= 0 | +30.5 ps (+53.4 at 860.16 MHz), +2,387.6 ps | 1202 |
| Hold, FF and SS | slack >= 0 | +9.9 ps, +27.0 ps | 1202 |
| Clock tree | built tree, slew at most 60 ps, port skew at most 50.9 ps | register skew 89.9 ps (48.9), port skew 27.0 ps, slew 41.4 ps | 1202 (`clocks`) |
| Tree step | each gating check and the pick loop lose at most 30 ps, none under 0 ps; steady part at most 35.0 mW | gating +76.7 to +61.0 ps, loop +37.1 to +45.1 ps; 34.88 mW estimated | 1202 |
| Tree and hold buffers | about 4.1 mW | 3.06 + 0.77 = 3.83 mW (whole run) | 1202 |
| Hold buffers | by class | 2,042 (1,781): ingress to loader 148 (88), within a unit 1,076 (1,201) | 1202 |
| Static IR drop | at most 2% per rail | 0.92% | 1202 (`ir`) |
| Power on the workload | at most 35.0 mW | 33.21 mW (30.74 at 860.16 MHz) | 1202 (`power`) |
| Power over the workload's steady part | at most 35.0 mW | 34.64 mW (31.98); crowded 24.74, random 22.03 | 1202 (own check) |
| DRC, LVS, routing | clean | 0 judged markers in 56 sampled windows; LVS and routing pass | 1202 |
| Die outline | 26,160 to 26,163 um2, aspect 1.49 to 1.51 | 26,161 um2, 1.501 | 1202 (`goals`) |
| Frozen against release 1.6 | ports, pins, pin order, outline | 0 changes; LEF byte for byte release 1.6's | 1202 (`frozen`) |
| Spare cells | as release 1.6 | 912 cells in 38 islands, reach 27.1 um | 1202 own checks |
| SLVT share | at most 25% of cells | 1.71% of 69,218 placed cells (1.31%); 22.7 against 2.2 nW a cell at TT | 1202 own checks, 1201 |
| Register-file distance | at most 60 um | 36.6 um (36.1) | 1202 own checks |
| Scan | eight chains, every flop | eight chains of 1,600, shift passes | 1202 own checks |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 80% | 1202 (`mutants`) |
| RTL coverage | 90% lines and branches | 99.4%, 95.1% | 1202 (`coverage`) |
| Routed netlist against the RTL | full proof | equivalent (exit 0), with the split gate's copies merged back onto the gate first | 1301 |
| Views read at a top | link, timing within 5.0 ps, routing over the block, GDS merge | pass at both corners at 983.04 MHz, slow -1.8 ps, fast -1.7 ps | 1202 |

### Release 1.6

Figures are release 1.6's, with release 1.5's in parentheses where it differs. The
release build's DEF and netlist are byte for byte the development build's of run 1103
(run 1104).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit for bit against the model | every run passes | 12 of 12 runs of release 1.4's cases, RTL, synthesis and final netlist | 1103 (`bench`, `gatesim`) |
| Release 1.5's own cases and the resets in each gated unit's idle and busy phase | every run passes, on releases 1.6 and 1.5 | 6 of 6 on each; 69 of 69 phase claims | 1102 |
| Every output and every gated bank against release 1.5 in lockstep | no difference at a reader | 18 cases, 19.2 million compares; 30 random-start resets; window 32,768; 8,192 random windows | 1102 |
| Registers held as in release 1.5 | proved register by register | 543 registers and 60 ports and macro pins proved equal | 1102 |
| Enables one cycle late or with their first cycle dropped | caught | 140 of 144; 4 equivalent | 1102 |
| Pick iteration | at most 22 cycles | 22 | 1103 (`bench_pick_cycles`) |
| Input to output latency | at most 1,850 cycles | 1,364 | 1103 (`bench_latency_cycles`) |
| Slot length at the input rate | at most 448 cycles | 448 | 1103 (`bench_window_cycles`) |
| Setup, SS, func and shift | slack >= 0 | +53.4 ps (+53.7), +2,488.5 ps | 1103 |
| Hold, FF and SS | slack >= 0 | +9.4 ps (+9.9), +25.0 ps (+29.6) | 1103 |
| Clock tree | built tree, slew at most 60 ps, port skew at most 58.1 ps | skew 48.9 ps (31.5), port skew 8.6 ps, slew 22.6 ps | 1103 (`clocks`) |
| Gates after the tree | gating checks and pick loop lose at most 30 ps against placement | 24.5 ps and 28.1 ps | 1103 |
| Static IR drop | at most 2% per rail | 0.86% | 1103 (`ir`) |
| Power on the workload | at most 35.0 mW | 30.74 mW (39.71) | 1103 (`power`) |
| Power over the workload's steady part | at most 35.0 mW | 31.98 mW (40.90) | 1103 (own check) |
| DRC, LVS, routing | clean | 0 markers in the sampled windows; LVS and routing pass | 1103 |
| Die outline | 26,160 to 26,163 um2, aspect 1.49 to 1.51 | 26,161 um2, 1.501 | 1103 (`goals`) |
| Frozen against release 1.5 | ports, pins, pin order, outline | 0 changes | 1103 (`frozen`) |
| Spare cells | as release 1.5 | 912 cells in 38 islands, reach 27.0 um | 1103 (own check) |
| Hold buffers | explained by class | 1,781 (561), cause and three attempts in run 1103 | 1103 |
| SLVT share | at most 25% of cells | 1.31% of 67,235 placed cells (0.31%) | 1103 own checks |
| Register-file distance | at most 60 um | 36.1 um (32.1) | 1103 own checks |
| Utilization and M7 reservation | 50% at first placement; a third of the tracks | 52.6% routed; 1,032 of 3,096 tracks, bands empty | 1103 own checks |
| Scan | eight chains, every flop | eight chains of 1,600, shift passes | 1103 own checks |
| Cells | about 50,000, ceiling 100,000 | 61,003 synthesized (60,807) | 1103 (`size`) |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 80% over every module; 86.7%, 80% of the changed units (90% control with release 1.6's own benches) | 1103 (`mutants`), 1102 |
| RTL coverage | 90% lines and branches | 99.4%, 95.1%; 99.4%, 95.0% of the changed units | 1103 (`coverage`), 1102 |
| Routed netlist against the RTL | full proof | equivalent (exit 0) | 1103 own checks |
| Views read at a top | link, timing within 5.0 ps, routing over the block, GDS merge | pass at both corners at 860.16 MHz, slow -2.0 ps, fast +2.2 ps | 1103 |

### Release 1.5

Figures are release 1.5's, with release 1.4's in parentheses where it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit for bit against the model | every run passes | 12 of 12 runs of release 1.4's cases, RTL, synthesis and final netlist | 1004 (`bench`, `gatesim`) |
| Release 1.5's own cases: worst tail, K = 0, excluded picks, kernel beats and resets in mid-solve | every run passes, on releases 1.5 and 1.4 | 5 of 5 on each | 1003 |
| Resets from random start states | every run passes | 24 of 24: release 1.4's three reset cases and the mid-solve resets at six seeds | 1003 |
| Status word of window 32,768 | passes on 1.4 and 1.5, fails on the status-select mutant | as the limit; the mutant fails at word 0 of window 32,768 | 1003 |
| Random windows with eight picks | passes on 1.4 and 1.5 | 8,192 windows; the product-bit mutant fails from window 106 | 1003 |
| Pick iteration | at most 22 cycles | 22 | 1004 (`bench_pick_cycles`) |
| Input to output latency | at most 1,850 cycles | 1,364 | 1004 (`bench_latency_cycles`) |
| Slot length at the input rate | at most 448 cycles | 448 | 1004 (`bench_window_cycles`) |
| Pursuit cycles | at most 447 | 389 in the worst-tail case (330) | 1001 |
| Clock | 860.16 MHz | 1,162.6 ps | 1004 |
| Setup, SS, func and shift | slack >= 0 | +53.7 ps (+51.8), +2,485 ps | 1004 |
| Hold, FF and SS | slack >= 0 | +9.9 ps (+9.6), +29.6 ps | 1004 |
| Uncertainty, derates, port budgets | as the limits | as the limits | 1004 (`sdc`) |
| Clock tree | built tree, slew at most 60 ps, port skew at most 58.1 ps | skew 31.5 ps, port skew 15.9 ps, slew 24.1 ps | 1004 (`clocks`) |
| Static IR drop | at most 2% per rail | 0.86% (0.98%) | 1004 (`ir`) |
| Power on the workload | at most 50.0 mW | 39.7 mW | 1004 (`power`) |
| DRC, LVS, routing | clean | 0 markers in 56 of 280 windows at each of three seeds; LVS and routing pass | 1004 |
| Die outline | at most 28,900 um2, aspect 1.49 to 1.51 | 26,161 um2 (29,932), 1.501 | 1004 (`goals`) |
| Frozen against release 1.4 | ports, pin order | 0 changes, across the two outlines | 1004 (`frozen`) |
| Spare cells | about 1% of the cells; every cell within 30 um of each kind | 912 cells in 38 islands, 123.0 um2; reach 26.8 um | 1002, 1004 (own check) |
| Global route | no edge over the adjusted capacity | 11 edges of one track each (18), after 3 of 7 repair rounds with round 2 put back | 1002 |
| Hold buffers | explained by class | 561 (1,123): 21 across units (430), 0 from the ingress to the loader (350) | 1002, 1004 |
| SLVT share | at most 25% of cells | 0.31% of 65,836 placed cells (1.12%) | 1004 own checks |
| Register-file distance | at most 60 um | 32.1 um | 1004 own checks |
| Utilization | 50% at first placement | 51.1% placed, 52.2% routed | 1002, 1004 |
| M7 reservation | a third of the tracks | 1,032 of 3,096 tracks in 43 bands, bands empty | 1004 own checks |
| Scan | eight chains, every flop | seven chains of 1,599 flops and one of 1,598, shift passes | 1004 own checks |
| Cells | about 50,000, ceiling 100,000 | 60,807 synthesized (70,549) | 1004 (`size`) |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 80% over every module; 86.7%, 85% of the changed modules | 1004 (`mutants`), 1003 |
| RTL coverage | 90% lines and branches | 99.4%, 97.3%; 99.7%, 98.9% of the changed modules | 1004 (`coverage`), 1003 |
| Routed netlist against the RTL | full proof | equivalent (exit 0) | 1004 own checks |
| Views read at a top | link, timing within 5.0 ps, routing over the block, GDS merge | pass at both corners at 860.16 MHz, worst -1.9 ps; the self-test fails on each of its seven broken views | 1004 |

### Releases 1.0 to 1.4

Figures are release 1.2's, with release 1.1's in parentheses where it differs, and the
rows of releases 1.3 and 1.4 give their own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit for bit against the model | every run passes | 11 of 11 runs, RTL and both netlists | 703 (`bench`, `gatesim`) |
| Resets of minimum length at every output, boundary and packet beat | every run passes | 339 resets, RTL and both netlists; six random start states | 405, 605 |
| Pick iteration | at most 22 cycles | 22 | 703 (`bench_pick_cycles`) |
| Input to output latency | at most 1,850 cycles | 1,364 | 703 (`bench_latency_cycles`) |
| Slot length at the input rate | at most 448 cycles | 448 | 703 (`bench_window_cycles`) |
| Clock | 983.04 MHz (860.16 MHz) | 1,017.3 ps | 703 |
| Setup, SS, func and shift | slack >= 0 | +31.7 ps (+44.8), +2,466 ps | 703 |
| Hold, FF and SS | slack >= 0 | +9.2 ps (+6.1), +25.8 ps (+28.2) | 703 |
| Uncertainty, derates, port budgets | 35/8 ps, 5% and 10%, 523/465 ps | as the limits | 703 (`sdc`) |
| Clock tree | built tree, slew at most 60 ps | skew 29.7 ps, slew 23.6 ps | 703 (`clocks`) |
| Static IR drop | at most 2% per rail | 1.05% (0.98%) | 703 (`ir`) |
| Power on the workload | at most 50.0 mW | 43.3 mW (39.6 mW; 62.4 mW in 1.0) | 703 (`power`) |
| DRC, LVS, routing | clean | 0 markers in the sampled windows at three seeds, pass | 703 |
| Die outline | 29,930 to 29,934 um2, aspect 1.49 to 1.51 | 29,932 um2, 1.501 | 703 (`goals`) |
| Grade frozen against 1.1 | ports, pins, order, outline | 0 changes | 703 (`frozen`) |
| Release 1.3 frozen against 1.1 | ports, pins, order, outline | 0 changes | 803 (`frozen`) |
| Release 1.3 spare cells | about 1% of the cells, at most 2%; every cell within 30 um of each kind | 936 cells in 39 islands, 1.2% of 77,797 placed cells, 126.2 um2, 1.19 uW leakage at TT; reach 25.9 um | 803 (own check) |
| Release 1.4 output range | no sample part of -32768 at the output, status words unchanged | 12 of 12 runs on release 1.4's cases, RTL and both netlists; 47 beats changed against the locked cases, every one a part of -32768 sent as -32767 | 901 (`bench`, `gatesim`, case comparison) |
| Release 1.4 frozen against 1.3 | base layers, ports, pins, order, outline, V3 to Pad | 0 changes; 0 cells added, removed, resized or moved; 64 nets rerouted, the nets of the fix's map | 901 (`frozen`) |
| Release 1.4 masks | metal and via masks only | M2, M3, V1 and V2 change; every base layer the same in the GDS | 901 (own check) |
| Release 1.4 DRC over the fix | every drawn window that holds the fix's wires checked | 0 markers at six seeds, 14 of the 19 windows of the fix; 5 beside the memories never drawn | 901 (`drc`) |
| Release 1.4 spare cells | the map's spares wired as listed, the others tied; unused spares within 30 um of every cell | 29 used in islands i04 and i07; reach of the unused 27.9 um | 901 (own check) |
| ECO frozen against 1.0 | ports, pins, order, outline, placement, logic | 13 cells added, none moved or removed, 76 nets routed again | 603, 605 (`frozen`) |
| Global route overflow | no edge over the adjusted capacity | 0 (5 edges over it before the last repair rounds) | 702 |
| Hold buffers | explained by class | 1,036 (966), of which 187 on scan hops | 702 |
| SLVT share | at most 25% of cells | 2.39% (1.02%), 1,873 cells leaking 21.3 uW | 702, 703 |
| Register-file distance | at most 60 um | 25.9 um (35.9 um) | 702 own checks |
| Utilization | 50% at first placement | 51.2% placed, 52.3% routed | 701, 702 |
| M7 reservation | a third of the tracks | 1,104 of 3,312 tracks, bands empty | 304, 702 |
| Scan | eight chains, every flop | 8 chains of 1,813 and 1,814 flops, shift passes | 704 own checks |
| Cells | about 50,000, ceiling 100,000 | 72,407 synthesized (70,478) | 703 (`size`) |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 75% | 703 (`mutants`) |
| RTL coverage | 90% lines and branches | 99.5%, 97.4% | 703 (`coverage`) |
| Views read at a top | link, timing within 5.0 ps, routing over the block, GDS merge | pass at both corners at 983.04 MHz, worst -2.0 ps | 703, 704 |

The lane count was chosen by trial synthesis (run 001): one lane gives 65,190 cells,
two 70,566 and three 78,297. One lane is nearest the estimate but overruns the
448-cycle pursuit slot (design review, finding 10), so `LANES` stays 2. Releases 1.0
to 1.4 are about 40% larger than the plan's estimate, mostly in the least-squares
solver; release 1.5 is about 22% larger (60,807 cells). Its pursuit slot leaves 58 of
447 cycles in the worst case, and run 1001 lists the other units that a later release
could shrink, with their cost in that slot.

## Known weaknesses

Release 1.7:

- The full proof of the routed netlist runs on a copy in which the split window gate's 13
  copies are merged back onto the gate (`scripts/merge_gate_copies.py`). The merge rests on
  the script's structural checks, not on the proof: it knows buffers, inverters, clock
  gates and flops by the kit's cell names, allows inverter pairs on the copies' enable and
  scan enable (repair put them there), and takes only buffer and inverter outputs as
  drivers. Its self-test breaks only the last of the 13 copies. The merged netlist keeps
  the router's header, so the proof's report names the router as its source. Without the
  merge the proof has no answer (exit 2), as in the release run of run 1301.
- The release run of run 1301 ran on commit 1991a46, whose release 1.7 lane failed on
  that proof; the merge (7dd2ea3) was run on the same build afterwards, and a full `make
  signoff` of 7dd2ea3 was not made.
- One root buffer a pipeline, which findings 24 and 27 asked for, was laid out in four
  forms and left out: each put the steady part after the tree at 35.07 to 35.15 mW,
  over the stop at 35.0 mW, although the estimate reads 0.22 to 0.24 mW above the routed
  figure. The pick loop keeps release 1.6's tree, and its worst paths share the clock down
  to a buffer five cells above the registers (run 1202).
- Hold buffers within a unit (1,076) stay near release 1.6's (1,201), and the register
  skew at sign-off is 89.9 ps against 48.9 ps, not analysed. The port class grew to 454
  buffers, with 10 and 12 on `scan_in[0]` and `scan_in[1]`.
- The copy's registers to their readers were not counted as a hold class of their own,
  and hold buffers are counted at FF only.
- The memory branches' place in the tree is not checked beyond release 1.6's rule (no
  memory pin under a register gate).
- The post-tree stop judges a gating check only where it ends under 60 ps, and the
  register gates' reach was raised from 25 to 45 um for the loader's first stage.
- The steady part is 34.64 mW against 35.0 mW: a layout that moves it by the 0.2 mW seen
  between placements can fail the own check.
- CI runs release 1.7's synthesis, placement and early sign-off only.
- In `make signoff`, release 1.7's layout holds a layout slot while its post-tree power
  run waits for a sign-off slot (about 85 minutes in run 1203), and `make r17-final`
  runs the post-tree power simulation again on every call, up to date or not.

Release 1.6:

- The release run passed `-j 4` to the five lanes of `make signoff`, so release 1.6's
  lane waited about 75 minutes for the first lane to end; `make signoff` now runs every
  lane at once, and a full run with that change was not made (run 1104).
- Release 1.6 has 1,781 hold buffers against release 1.5's 561 (0.83 against 0.34 mW)
  and a clock skew of 48.9 against 31.5 ps. Successive pipeline stages hang behind
  different gates whose branches part high in the tree, and the derates on the unshared
  part get no reconvergence credit. Three attempts did not cure it (run 1103).
- The loader's window copy is clocked no later than its ingress launch only nominally:
  with the derates, 212 of its 217 registers are later at FF (+20.6 ps on average).
- Four enable mutants of the pick tree survive, equivalent to the design, because the
  tree's enable is open one cycle longer than its second and final stages need. The
  pivot gate's two mutants pass the locked bench in the four-state simulator, whose beat
  comparison takes an unknown bit as a match, and fail it in two states.
- Three of the changed units' mutants survive the sign-off's benches, each analysed in
  run 1102. Bit 6 of the inverse root's `product_low_3` held at 1 cannot change the sum,
  whose other addends are zero in bits 8:0 (proved by SAT); the lockstep checker sees
  it inside the block. `pivot_state == PIVOT_HOLD` held at 1 in `pivot_request`, and
  `stream_enable` held at 1 at a lane's operand gate, open gates in every cycle, which
  is release 1.5's clocking; for the first, the tags of every root stage were proved
  equal by k-induction, and the proof of its data path did not finish.
- The register proof takes the macros' models and the RTL's unknown constants as 0, and
  eight solver `inv` entries rely on an assertion and the checker rather than the proof.
  The banks table of the checker is kept by hand.
- The window bank's `loader_read_enable` held at 1 in `loader_hit` survives, since it
  changes the output only between a reset and the first beat, where the data is not
  defined; the egress's `issue_read` held at 1 is killed by the new output hold check,
  which fixes behaviour that the interface does not state.
- Three lanes are run on the RTL of releases 1.5 and 1.6 only, by the locked testbench,
  whose iteration bound is the two-lane one (10 + ceil(L / 2)). The three-lane bound
  (10 + ceil(L / 3)) is held only by the pursuit controller's own assertion.
- With three lanes the write queue reached six entries only with files of 13 to 21
  entries, and the form of `queue_room` before the cycle's pop was counted failed only
  with 13 to 15. Full files of 24 entries, with which the fault was first reported, peak
  at five, because the solver's row writes never fall in the second cycle of pick 7's
  stream there (`lanes/full_files`, `make cases-lanes3`).
- One lane overruns the pursuit slot. With LANES = 1 all 21 cases of `make cases-lanes3`
  fail on both releases, 17 of them on `pursuit_within_slot` and the other four on the
  bench's two-lane iteration bound, so that build is not part of `make test`.

Release 1.5:

- The loader's registers that take data from the ingress hang on 24 leaves of their own
  above the ingress's clock gate, which took the hold buffers between the two units
  from 266 to 0 (561 in all against release 1.3's 1,123, 21 across units against 430).
  The leaves cost clock skew: 31.0 ps at SS against 17.1 ps without them, and port skew
  16.1 ps against 8.3 ps, under its limit of 58.1 ps. The change was tested on one
  placement only (run 1002).
- Hold buffers and congested edges move from run to run: a first layout from nearly the
  same placement had 462 hold buffers and 1 edge, the final one 561 and 11 (run 1002).
- Global routing leaves 11 edges over the adjusted capacity, each short of one track:
  the congestion repair stopped after 3 of its 7 rounds, when round 3 did not lower the
  count, and put round 2 back. Detailed routing ended with 0 violations and the router's
  rule check with 0 faults (run 1002). The stop on progress is release 1.5's setting
  only; releases 1.0 to 1.4 keep seven fixed rounds, byte for byte.
- The mutants drawn from the changed modules leave seven survivors of 50: the pursuit
  controller's local reset held released, which no output shows; the solver's product
  bit `product_qq_low[1]` held at 0, which the bench's cases do not reach and the long
  random run kills in window 106; two redundant entry and diagonal flags of word 5; the
  pivot request's hold state, which changes only power; `pursuit_seen` inverted, which
  the pick count already covers; and the controller's lane-entry test held true,
  whose extra stream beats the lanes mask (run 1003). Only the product bit has a test
  that kills it; the others' reasons come from reading the RTL, not from a proof.
- The sign-off's own draw of mutants over every module leaves six survivors in release
  1.5 (run 1004): four in the solver and the pursuit controller, explained in runs
  1003 and 1004, and two in the window bank and the egress, which release 1.5 does not
  change; those two survive release 1.4's run in the same build as well and were not
  analysed.
- DRC is sampled: three seeds of 56 of the die's 280 windows each, and no window over
  the memories (run 1004).
- The long status and long random runs are outside CI (about one and two minutes each
  here, with the model's stimulus); `make long-status`, `long-random` and their mutant
  targets run them (run 1003).
- The case `r15/reset_mid_solve` places its nine resets at cycles taken from the
  present schedule; a schedule change moves the phases it reaches.
- The solver's write queue is read at its head, a 3-bit index into six entries that
  wraps at six, so the values 6 and 7 are never reached. The simulator warns of the
  read past the array, and the equivalence proof takes its value as a don't-care
  (the RTL leaves it open); no assertion holds the head below six.
- The development build of run 1003, on which the sign-off record of release 1.5 was
  written, was lost when the machine was replaced; the release run (run 1004) rebuilt
  the block from a clean checkout and its figures are compared with that record.

Releases 1.0 to 1.4:

- Nearly all of the ECO's saving rests on the kit's memory views, which charge the
  clock pins' energy at every edge whatever the enables. A memory whose energy follows
  its enables would save less: the 50 mW target needs an idle edge to cost at least
  0.55 of the views' energy (runs 601, 604).
- The memory gates delay the memory clocks. Each gate took its tree net or one a level
  up by placement estimates, and the pins stay 10 to 44 ps ahead of the registers at
  the fast corner, against 18 to 34 ps in 1.0. Hold at the fast corner fell from
  +9.1 to +6.1 ps, now at a kernel RAM input (run 603). The ECO was taken to routing on
  the database of run 501 only.
- The grade's setup margin at the slow corner (+31.7 ps) is smaller than 1.1's
  (+44.8 ps at its clock). The SLVT recovery step takes cells back to LVT down to a
  floor of 25 ps in the flow's routed timing, which leaves 872 endpoints between 25
  and 50 ps there (run 702).
- In the grade, every memory clock pin took the highest tree net allowed to its gate
  and the largest leaf buffer, so the pins' lead on their registers (22 to 54 ps at
  the slow corner) cannot grow without moving a gate higher (run 702).
- The global-route overflow is cleared by a step after global routing that pads and
  moves the cells under each edge still over (run 107). It reached no overflow on the
  1.0 placement and on the grade's (run 702), but on another draw of global placement
  an earlier form of it broke setup. The step stops the flow when setup fails after it.
- Six mutants survive the testbench, in 1.0 and in the ECO's patched copy alike; each
  is explained in run 403 as showing no difference at any valid output beat. The reset
  survivor also outlived 339 minimum resets on output, boundary and packet beats
  (run 405).
- The RTL's assertions are dropped in the random-start reset runs, because each is
  gated by its unit's own reset register (run 405).
- The unit regions of the plan are not fenced. The placer puts the solver in the east
  half and the egress south of the center (floorplan document, run 304).
- The read-in at a top allows 5.0 ps between the top's pin slacks and the block's own,
  so a fault of the views under that passes. The views carry the wire derate as scaled
  resistances, not as a net derate, which also changes wire slews (run 602).
- The drop is computed with ideal supplies at the M9 pins, and the memories' timing,
  power and drop rest on typical-only views, so those figures are estimates.
- Run 802 read run 602's wire-derate table again at 10 fF, and every figure came out
  the same. 20 of the 43 outputs start their tables above 10 fF, so their figures lie
  below the first point, on the line of the first two.
- Release 1.3's global routing leaves 18 edges over the adjusted capacity, each with
  free tracks, because its congestion repair stops after seven rounds: with the larger
  repair margin, later rounds spread the hot spots (run 801). Detailed routing ended
  with 0 violations.
- Release 1.3 (and 1.4) has 1,123 hold buffers against 1.1's 966, 430 of them between
  units against 211. 350 of those sit on `u_ingress` to `u_loader` paths (114 in 1.1),
  in 193 trees, at a mean clock arrival difference of 23 ps; the next full layout
  should bring the loader's clock branch closer to the ingress's (run 901). This cause
  is inferred from the tables, not tested by a layout.
- Release 1.4's fix cuts bit 0 of each half at its driver, and the register's old input
  wire, about 45 um up to M7, now hangs unloaded at the driver's end on the AND-OR's
  output, because taking it out would change M4 to M7 (run 901).
- The sign-off draws no DRC window over the memories. Five windows beside and below
  `g_ram[2]` and `g_ram[3]` hold wires of the fix and were checked at no seed of 29
  read; the router's own DRC check of the fix region (0 faults) and the splice's check
  of new vias beside kept ones stand in (run 901).
- One hand-made mutant of release 1.4's logic, the status select held at 0, survives:
  only a status word of window number 32,768 tells it apart, which no case can reach
  in the bench's cycle limit (run 901).
- The sign-off's `frozen` check counts the fix's 61 new V1 vias under M1, so M1 is not
  in its list of unchanged layers, though the GDS's M1 mask is unchanged (run 901).
- DRC is sampled: each run checks a fifth of the die's windows. Three seeds were run on
  the 1.0 layout (run 501), the grade's (run 703) and release 1.3's (run 803), and six
  on release 1.4's (run 901).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, constraints, floorplan, integration notes |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; simulation models of the macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases (release 1.4's in `r14/`, release 1.5's own in `r15/`, release 1.6's in `r16/`, trains for three lanes in `lanes/`); the long-run benches, the solver's schedule monitor, release 1.6's gate checks, phase monitor and output hold check, the write queue's monitor |
| `tests/fixtures/` | fixture tops that read the hand-off views (integration notes, section 8), of 46 bands and, for release 1.5, 43 |
| `constraints/` | SDC for the `func` and `shift` modes; the grade's in `constraints/penkridge_cfr_983/` |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, hand-off and check scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence programs |
| `eco/` | the ECO's RTL patch, its design description and make include |
| `grade/` | the 983.04 MHz grade's design description, flow settings and make include |
| `r13/`, `r14/` | release 1.3's design description, flow settings and make include; release 1.4's RTL patch, fix map, design description and make include |
| `r15/` | release 1.5's rewritten solver, its patch of the pursuit controller, design description, flow and floorplan settings, make includes of its measurements and long runs, and the hand-made mutants of the long runs |
| `r16/` | release 1.6's rewritten units and patches in `rtl/`, design description, flow and floorplan settings, make includes of its layout, cases, gate checks, proof and measurements, and the gate checks' banks table in `checks/` |
| `signoff/` | sign-off configurations of every release, and the locked limits |
| `runs/` | run table and a record of each run that decided something |

## Tools needed

The installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS`
counts. The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5,
Yosys, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
programs listed with their versions in `tools/README.rst`.

## Use

    make test          # model unit tests, case check, reset runs from random states,
                       # sign-off lock, design, bench and mutants, the ECO's bench,
                       # release 1.4's bench, reset runs and case comparison, and
                       # release 1.5's bench, own cases on 1.4 and 1.5, and reset runs,
                       # and release 1.6's bench, cases, reset runs, phase and output
                       # hold checks and gate checks with their self-tests, and
                       # releases 1.5 and 1.6 built with three lanes and its self-test
    make reset-random  # the three reset cases from random register and memory values, six seeds
    make flow-ci       # synthesis, floorplan, global placement, checks, equivalence, early sign-off
    make r16-flow-ci   # the same on release 1.6, as CI runs it
    make place         # detailed placement and its timing report
    make final         # clock tree, routing, filler and GDS of 1.0 into build/final
    make eco-final     # the ECO on the routed 1.0 database into build/eco1/final
    make grade-final   # the 983.04 MHz grade from synthesis to GDS into build/g983/final;
                       # any flow or check target runs on the grade as grade-TARGET
    make handoff       # LEF, Liberty per corner, netlist, SPEF, SDC and GDS of release 1.1
                       # into build/eco1/handoff (RELEASE=1.0: 1.0's into build/handoff,
                       # RELEASE=1.2: the grade's into build/g983/handoff), then their
                       # checks and read-in at a fixture top
    make eco-paths     # memory clock arrivals, gate enable and kernel read paths, 1.0 and ECO
    make memory-duty   # share of cycles in which each memory port reads or writes
    make power-report  # sign-off power by group, unit and memory (SIGNOFF_DIR=...)
    make hold-report   # hold buffers by path class and the worst hold paths at FF
    make congestion-report  # cells under the global route's hot spot, with a picture
    make path-classes  # setup endpoints by unit and path class, slack histogram and
                       # cells and Vt by unit (PATHS_STAGE=place, cts or final)
    make r13-final     # release 1.3 from synthesis to GDS with its spares into build/r13/final
    make r14-final     # release 1.4's metal-only fix on release 1.3's routed database
                       # into build/r14/final; r14-cones, r14-masks, r14-paths and
                       # r14-picture check and show it
    make r15-final     # release 1.5 from its synthesis to GDS with its spares into
                       # build/r15/final; any flow or check target runs on it as r15-TARGET
    make handoff RELEASE=1.5  # release 1.5's views and spare list into build/r15/handoff,
                       # with the read-in at the 43-band fixture top
    make r15-units     # cells, flops and area by unit and by solver part (run 1001)
    make r15-schedule  # the solver's cycles and RAM port use on every case (run 1001)
    make r15-changed   # mutants and coverage of release 1.5's changed modules
    make long-status   # window 32,768's status word on release 1.4 (long-status-r15 on
                       # 1.5, long-status-mutant on the status-select mutant); each
                       # simulates 14.7 million cycles, outside make test
    make long-random   # 8,192 random windows with eight picks on release 1.5
                       # (long-random-r14 on 1.4, long-random-mutant on the product-bit
                       # mutant), outside make test
    make r16-final     # release 1.6 from its synthesis to GDS into build/r16/final;
                       # any flow or check target runs on it as r16-TARGET
    make handoff RELEASE=1.6  # release 1.6's views and spare list into build/r16/handoff
    make r17-final     # release 1.7 at 983.04 MHz: synthesis, tree step, power after the
                       # tree, then routing to GDS into build/r17/final; any flow or check
                       # target runs on it as r17-TARGET
    make handoff RELEASE=1.7  # release 1.7's views and spare list into build/r17/handoff
    make netlist-cases-r17    # the locked cases of 1.4 to 1.6 on release 1.7's netlists
    make r17-gate-check-selftest  # the tree step's judgement fails on six broken records
    make r17-merge-gates-selftest # the merge of the split gate's copies refuses nine broken inputs
    make power-window  # power by group, unit and clock branch of a routed block over the
                       # whole run and the steady part of three cases (RELEASE=1.6)
    make register-duty # each register's load duty, flops and clock gate (release 1.5)
    make checks-r16    # release 1.6 against release 1.5 in lockstep on 18 cases
    make proof-r16     # release 1.6's registers proved against release 1.5's
    make cases-lanes3  # releases 1.5 and 1.6 with LANES = 3 on every case of 1.4 to 1.6 and
                       # the trains of tests/cases/lanes, with the write queue's monitor
    make enable-mutants-r16  # each new gate's enable one cycle late and cut short
    make r16-changed   # mutants and coverage of release 1.6's changed units
    make signoff       # every release from the sources to GDS, the sign-off command,
                       # the own checks and the equivalence proof on each, in six lanes
    make sim           # every testbench run in the simulator, without the sign-off command

`make test` is the test command that CI runs, followed by `make r16-flow-ci` and `make
r17-ci` (release 1.7's synthesis, placement and early sign-off). The
programs of each step are listed in `tools/README.rst`.
