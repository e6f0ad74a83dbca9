# Penkridge-CFR

Penkridge-CFR is a sparse-pursuit peak canceller for one transmit path of a radio
front-end ASIC. It takes the composite signal at 491.52 Msps (four samples in seven
cycles of an 860.16 MHz clock) in windows of 256 samples, finds up to 24 peaks above a
threshold, picks up to eight by matching pursuit, re-fits their amplitudes by least
squares and subtracts a 48-tap cancellation pulse at each. It is hardened as one flat
block, `penkridge_cfr`, on ASAP7 with eight SRAM macros.

![Placed block](runs/layout.png)

**State: signed off.** One whole sign-off run gave `SIGNOFF PASS` on the block rebuilt
from a clean checkout of commit 32f5c6b (run 402), and the project's own checks passed on
the same build. The RTL is frozen at commit f5c8e13. The die outline is
211.968 x 141.210 um (29,932 um2), 1.5 to 1 at 50% utilization of the first placement.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Figures that rest on the
memories' typical-only views (timing, power and drop through the macros) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit for bit against the model | every run passes | 9 of 9 runs, RTL and both netlists | 402 (`bench`, `gatesim`) |
| Pick iteration | at most 22 cycles | 22 | 402 (`bench_pick_cycles`) |
| Input to output latency | at most 1,850 cycles | 1,364 | 402 (`bench_latency_cycles`) |
| Slot length at the input rate | at most 448 cycles | 448 | 402 (`bench_window_cycles`) |
| Setup, SS, func and shift | slack >= 0 | +49.5 ps, +2,505 ps | 402 |
| Hold, FF and SS | slack >= 0 | +5.1 ps, +24.7 ps | 402 |
| Uncertainty, derates, port budgets | 35/8 ps, 5% and 10%, 523/465 ps | as the limits | 402 (`sdc`) |
| Clock | built tree, slew at most 60 ps | skew 25.5 ps, slew 22.8 ps | 402 (`clocks`) |
| Static IR drop | at most 2% per rail | 1.21% | 402 (`ir`) |
| Power on the workload | (recorded) | 62.6 mW | 402 (`power`) |
| DRC, LVS, routing | clean | 0 markers, pass | 402 |
| SLVT share | at most 25% of cells | 1.06% | 402 own checks |
| Register-file distance | at most 60 um | 36.2 um | 402 own checks |
| Utilization | 50% at first placement | 50.4% placed, 52.9% routed | 304, 402 |
| M7 reservation | a third of the tracks | 1,104 of 3,312 tracks, bands empty | 304, 402 |
| Scan | eight chains, every flop | 8 chains of 1,813 and 1,814 flops, shift passes | 402 own checks |
| Cells | about 50,000, ceiling 100,000 | 70,325 synthesized | 402 (`size`) |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 75% | 402, 405 (`mutants`) |
| RTL coverage | 90% lines and branches | 99.5%, 97.4% | 402 (`coverage`) |

The lane count was chosen by trial synthesis (run 001): one lane gives 65,190 cells,
two 70,566 and three 78,297. One lane is nearest the estimate but overruns the
448-cycle pursuit slot (design review, finding 10), so `LANES` stays 2. The block is
about 40% larger than the plan's estimate, mostly in the least-squares solver.

## Known weaknesses

- Global routing ends 80 tracks over its derated capacity on 77 edges, around the
  solver's select logic (run 105). No edge is short of real tracks and detailed routing
  is clean, but a density screen over that logic in global placement is still to do.
- Hold at the fast corner is +5.1 ps (run 402), a thin margin.
- Six mutants survive the testbench; each is explained in run 403 as
  showing no difference at any valid output beat. The reset survivor also outlived
  339 minimum resets on output, boundary and packet beats (run 405).
- The two reset runs added in run 405 have run on the RTL only, not yet on the
  netlists, and the RTL's assertions are dropped in the random-start reset runs.
- The unit regions of the plan are not fenced. The placer puts the solver in the east
  half and the egress south of the center (floorplan document, run 304).
- The timing views' clock-to-output and clock tree arcs carry the block's cell derates
  but not the 5% on its wires, and a top reads the block's pins within the read-in's
  tolerance of its own timing, not equal to it (run 206).
- The drop is computed with ideal supplies at the M9 pins, and the memories' timing,
  power and drop rest on typical-only views, so those figures are estimates.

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
    make signoff       # everything from the sources to GDS, the sign-off command and the own checks
    make sim           # every testbench run in the simulator, without the sign-off command

`make test` is the test command that CI runs, followed by `make flow-ci`. The
programs of each step are listed in `tools/README.rst`.
