# Penkridge-CFR

Penkridge-CFR is a sparse-pursuit peak canceller for one transmit path of a radio
front-end ASIC. It takes the composite signal at 491.52 Msps (four samples in seven
cycles of an 860.16 MHz clock) in windows of 256 samples, finds up to 24 peaks above a
threshold, picks up to eight by matching pursuit, re-fits their amplitudes by least
squares and subtracts a 48-tap cancellation pulse at each. It is hardened as one flat
block, `penkridge_cfr`, on ASAP7 with eight SRAM macros.

![Placed block](runs/layout.png)

**State: not signed off.** The RTL, the reference model and the testbench are complete
and pass; the block is placed with positive setup slack at the slow corner. Routing,
the full sign-off and the hand-off views are in progress (see the table below and
`signoff/pending`).

## Targets and results

Each figure names the run that gave it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit for bit against the model | all runs pass | 9 of 9 runs pass | sign-off `bench`, commit 6b16e7a |
| Pick iteration | at most 22 cycles | 22 | sign-off `bench` (`bench_pick_cycles`) |
| Input to output latency | at most 1,850 cycles | 1,364 | sign-off `bench` (`bench_latency_cycles`) |
| Slot length at the input rate | at most 448 cycles | 448 | sign-off `bench` (`bench_window_cycles`) |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 75% | sign-off `mutants`, `build/signoff/mutants_check` |
| RTL coverage | 90% lines and branches | pass | sign-off `coverage` |
| Setup, SS, func, after placement | slack >= 0 | +23.3 ps | run 007, commit d9b13a0 |
| Setup and hold after the clock tree (flow timer) | >= 0 | +37.3 ps, +10 ps | run 005 |
| Cells | about 50,000 (ceiling 100,000) | 70,566 synthesized, 74,067 placed | runs 001, 007 |
| SLVT share | at most 25% of cells | 7.8% | run 004 |
| Outline | 1.5:1 at 50% utilization | 211.968 x 141.210 um die | floorplan, `flow/floorplan.mk` |
| Routed timing, both corners and modes | slack >= 0 | not routed yet | |
| Static IR drop | at most 2% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

The lane count was chosen by trial synthesis (run 001): one lane gives 65,190 cells,
two 70,566 and three 78,297. One lane is nearest the estimate but overruns the
448-cycle pursuit slot (design review, finding 10), so `LANES` stays 2.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, constraints, floorplan, integration notes |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; simulation models of the macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and a record of each run that decided something |

## Tools needed

The installed `signoff` command is the project's sign-off; only its `SIGNOFF PASS`
counts. The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5,
Yosys, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
programs listed with their versions in `tools/README.rst`.

## Use

    make test        # model unit tests, case check, sign-off lock, design, bench and mutants
    make flow-ci     # synthesis, floorplan, global placement, checks, equivalence, early sign-off
    make place       # detailed placement and its timing report
    make sim         # every testbench run in the simulator, without the sign-off command

`make test` is the test command that CI runs, followed by `make flow-ci`.
