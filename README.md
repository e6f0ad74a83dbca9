# Penkridge-CFR

Penkridge-CFR is a sparse-pursuit peak canceller for one transmit path of a radio
front-end ASIC. It takes the composite signal at 491.52 Msps (four samples in seven
cycles of an 860.16 MHz clock) in windows of 256 samples, finds up to 24 peaks above a
threshold, picks up to eight by matching pursuit, re-fits their amplitudes by least
squares and subtracts a 48-tap cancellation pulse at each. It is hardened as one flat
block, `penkridge_cfr`, on ASAP7 with eight SRAM macros.

![Routed block, registers coloured by unit](runs/layout.png)

**State: release 1.0, signed off.** Release 1.0 is commit 34b195d. One `make signoff`
from a clean checkout of that commit gave `SIGNOFF PASS` and every own check passed on
the same build (run 501). The release bars of the sign-off command and the hand-off
with its read-in at a fixture top passed on that build (run 502). The RTL is frozen at
commit f5c8e13. The die outline is 211.968 x 141.210 um (29,932 um2), 1.5 to 1 at 50%
utilization of the first placement.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Figures that rest on the
memories' typical-only views (timing, power and drop through the macros) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit for bit against the model | every run passes | 11 of 11 runs, RTL and both netlists | 501 (`bench`, `gatesim`) |
| Resets of minimum length at every output, boundary and packet beat | every run passes | 339 resets, RTL and both netlists; six random start states | 405, 501 |
| Pick iteration | at most 22 cycles | 22 | 501 (`bench_pick_cycles`) |
| Input to output latency | at most 1,850 cycles | 1,364 | 501 (`bench_latency_cycles`) |
| Slot length at the input rate | at most 448 cycles | 448 | 501 (`bench_window_cycles`) |
| Setup, SS, func and shift | slack >= 0 | +47.8 ps, +2,472 ps | 501 |
| Hold, FF and SS | slack >= 0 | +9.1 ps, +26.6 ps | 501 |
| Uncertainty, derates, port budgets | 35/8 ps, 5% and 10%, 523/465 ps | as the limits | 501 (`sdc`) |
| Clock | built tree, slew at most 60 ps | skew 31.0 ps, slew 23.4 ps | 501 (`clocks`) |
| Static IR drop | at most 2% per rail | 1.21% | 501 (`ir`) |
| Power on the workload | (recorded) | 62.4 mW | 501 (`power`) |
| DRC, LVS, routing | clean | 0 markers at three seeds of the sampled windows, pass | 501 |
| Die outline | 29,930 to 29,934 um2, aspect 1.49 to 1.51 | 29,932 um2, 1.501 | 501 (`goals`) |
| Global route overflow | no edge over the adjusted capacity | 0 (80 tracks on 77 edges before) | 107, 501 |
| Hold buffers | explained by class | 966 (5,640 before), of which 188 on scan hops | 106, 501 |
| SLVT share | at most 25% of cells | 1.02% | 501 own checks |
| Register-file distance | at most 60 um | 35.9 um | 501 own checks |
| Utilization | 50% at first placement | 50.4% placed, 51.6% routed | 304, 501 |
| M7 reservation | a third of the tracks | 1,104 of 3,312 tracks, bands empty | 304, 501 |
| Scan | eight chains, every flop | 8 chains of 1,813 and 1,814 flops, shift passes | 501 own checks |
| Cells | about 50,000, ceiling 100,000 | 70,325 synthesized | 501 (`size`) |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 75% | 501 (`mutants`) |
| RTL coverage | 90% lines and branches | 99.5%, 97.4% | 501 (`coverage`) |
| Views read at a top | link, timing, routing over the block, GDS merge | pass at both corners | 502 |

The lane count was chosen by trial synthesis (run 001): one lane gives 65,190 cells,
two 70,566 and three 78,297. One lane is nearest the estimate but overruns the
448-cycle pursuit slot (design review, finding 10), so `LANES` stays 2. The block is
about 40% larger than the plan's estimate, mostly in the least-squares solver.

## Known weaknesses

- The global-route overflow is cleared by a step after global routing that pads and
  moves the cells under each edge still over (run 107). It reached no overflow on the
  release placement, but on another draw of global placement an earlier form of it
  broke setup, and the kept form was run on one placement only. The step stops the
  flow when setup fails after it.
- Hold at the fast corner is +9.1 ps (run 501). The memory clock pins are clocked
  about 50 ps early to save hold buffers (run 106), which the memories' typical-only
  views bear on.
- Six mutants survive the testbench; each is explained in run 403 as
  showing no difference at any valid output beat. The reset survivor also outlived
  339 minimum resets on output, boundary and packet beats (run 405).
- The RTL's assertions are dropped in the random-start reset runs, because each is
  gated by its unit's own reset register (run 405).
- The unit regions of the plan are not fenced. The placer puts the solver in the east
  half and the egress south of the center (floorplan document, run 304).
- The timing views' clock-to-output and clock tree arcs carry the block's cell derates
  but not the 5% on its wires, and a top reads the block's pins within the read-in's
  tolerance of its own timing, not equal to it (runs 206, 502).
- The drop is computed with ideal supplies at the M9 pins, and the memories' timing,
  power and drop rest on typical-only views, so those figures are estimates.
- DRC is sampled: each run checks a fifth of the die's windows, and three seeds were
  run on the release layout (run 501).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, constraints, floorplan, integration notes |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; simulation models of the macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `tests/fixtures/` | fixture top that reads the hand-off views (integration notes, section 8) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, hand-off and check scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and a record of each run that decided something |

## Tools needed

The installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS`
counts. The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5,
Yosys, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
programs listed with their versions in `tools/README.rst`.

## Use

    make test          # model unit tests, case check, reset runs from random states,
                       # sign-off lock, design, bench and mutants
    make reset-random  # the three reset cases from random register and memory values, six seeds
    make flow-ci       # synthesis, floorplan, global placement, checks, equivalence, early sign-off
    make place         # detailed placement and its timing report
    make final         # clock tree, routing, filler and GDS into build/final
    make handoff       # LEF, Liberty per corner, netlist, SPEF, SDC and GDS into build/handoff,
                       # then their checks and read-in at a fixture top
    make hold-report   # hold buffers by path class and the worst hold paths at FF
    make congestion-report  # cells under the global route's hot spot, with a picture
    make signoff       # everything from the sources to GDS, the sign-off command and the own checks
    make sim           # every testbench run in the simulator, without the sign-off command

`make test` is the test command that CI runs, followed by `make flow-ci`. The
programs of each step are listed in `tools/README.rst`.
