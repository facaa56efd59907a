# Guanaco-SB

Guanaco-SB is one channel of an emulator speed bridge. It answers the
emulated SoC's coherent 64-byte reads and writes on the emulation clock,
exactly four emulation cycles after each read is accepted, and serves them
from a 256-line prefetched line cache or from the host memory controller on
the core clock. A stride prefetcher with a restart table keeps the cache
ahead of the emulator's streams. The block is hardened once as one flat level,
`guanaco_sb`, in ASAP7, with four clocks and two modes (functional and scan
shift), in three builds that fit the same channel slot: two speed grades with
eleven SRAM macros, core_clk at 1.0 GHz and at 1.1 GHz (0.909 ns), and the
wide-memory derivative `guanaco_sb_wide` at 1.0 GHz, whose line cache data
stand in two 256x256 macros (nine SRAM macros in all).

![Floorplan of the 1.0 GHz grade, release run r24: macros, placed cells, spare clusters in red, pins; routing left out](runs/r24_floorplan.png)

## Status

**Release 1.7 is signed off: the core reset mends in the RTL of the three
builds**, the 1.0 GHz and 1.1 GHz grades and the wide-memory derivative. A
core reset now changes one bit of the answer slots that the emulator link
reads, so a read that a core reset cuts near its load edge is answered with
error or with its own line, never with another read's line or a torn beat.
It makes no acknowledgement edge in the register handshake, and the
handshake keeps running through it, so counter reads return the cleared
count and every register access is acknowledged at the normal latency while
the core is held in reset (*Guanaco-SB design review*, rows C1 to C3). The
three builds were laid out again from synthesis, with no ECO or metal-only
change; their floorplans, die and pins are those of release 1.6. The only
metal-only ECO of the project, ECO 1 of release 1.4, runs at commit 64ec74a.

The release run is r24 (run record `runs/r24_release.rst`). In a clean
clone of commit 8b2e6f3 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` built the three builds side by side, and each ended
with SIGNOFF PASS and passed every own check. The target ended with exit 2
on two planted cases that its new layouts made too shallow to plant: the
timing ECO's hold-after-setup case found no end to push 3 ps under the hold
target, and the drop-in check's late hold arc of 10 ps stayed above the
derivative's new margin. Both cases were made deeper (commit dc6de8d) and
passed on the same layouts. The clock check was run again on each layout
with the run's name for the skew hand-off files, with the same figures. With
the record committed (commit 670ae40), `make signoff-release` ran the three
`signoff run ... --release` runs side by side on that checkout, four
processes each: each ended with SIGNOFF PASS (29 passed; goals and the record against `runs/signoff.csv` met), in 38 minutes. The release note is `doc/release.rst` and the
integration notes `doc/integration.rst`.

**Release 1.6** (run r23, commit 7396fc1), **release 1.5** (run r21, commit
7e59081) and **release 1.4** (run r15, commit 64ec74a) are rebuilt from their
own commits; their figures stand in their run records and release notes, and
release 1.6's table follows as the record against which release 1.7 was
compared. None of them is signed off again on the present lock, which holds
the testbench of release 1.7.

### Release 1.7 results (run r24)

The table compares the targets of the specification and the floors of
release 1.5 with the three builds of release run r24, at SS 0.63 V 100 C
unless a corner is named. The die and core are release 1.4's. Figures that
involve the SRAM macros rest on their typical-only views and are estimates.

| Target | Limit or floor | 1.0 GHz grade | 1.1 GHz grade | wide derivative | Source |
|---|---|---|---|---|---|
| total power, workload run | derivative at most 44.0 mW | 48.68 mW (macros 42.03 mW) | 51.93 mW (macros 44.99 mW) | **42.52 mW** (macros 36.39 mW) | sign-off power, goal |
| standard-cell power, workload run | at most 7.50 / 8.64 / 7.50 mW | 6.65 mW | 6.93 mW | 6.13 mW | sign-off goal, total less macro power |
| split: clock tree, clock gates, registers, other cells, leakage | report | 3.22, 0.47, 2.01, 0.68, 0.27 mW | 3.05, 0.51, 2.20, 0.87, 0.31 mW | 2.73, 0.36, 1.99, 0.78, 0.27 mW | `scripts/power_split.py` |
| setup, func | at least +10 / +1.5 / +10 ps | +55.4 ps | **+1.7 ps** | +37.0 ps | sign-off slack |
| setup, shift | met | +494.4 ps | +419.1 ps | +553.0 ps | sign-off slack |
| hold, func and shift | at least +5 ps at FF | +7.7 ps func, +7.7 ps shift | +6.6 ps func, +8.8 ps shift | +7.5 ps func, +8.9 ps shift | sign-off slack |
| register clock slew at TT | at most 60 ps | 56.1 ps | 55.8 ps | 54.9 ps | sign-off clocks |
| core_clk insertion delay (main register tree) | at most 350 ps (250 ps) | 233.7 ps | 241.1 ps | 223.6 ps | own clock check |
| skew outside the schedule | at most 80 ps | 35.3 ps (FF 21.7 ps) | 44.0 ps (FF 31.0 ps) | 28.6 ps (FF 19.2 ps) | own clock check |
| achieved arrival of the macro groups against target | within 20 ps | tags -8.1, data -1.4 ps | tags -5.7, data -11.5 ps | tags -0.4, data -4.0 ps | own clock check |
| L1 hit path, stride issue loop | at least 69 / 55 / 69 ps and 41 / 35 / 41 ps | +148.7 ps, +72.9 ps | +134.9 ps, +60.7 ps | +159.8 ps, +74.9 ps | own clock check |
| host request pairs at placement | at most 640 / 458 / 640 ps | 376.1 ps | 426.4 ps | 416.8 ps | own path check |
| hold buffers, SLVT cells | under 10%, at most 25% | 4.45%, 0.55% | 4.73%, 0.46% | 4.99%, 0.50% | own cell mix check |
| starting and final utilization | about 52% at start | 52.2%, 60.1% | 52.3%, 60.3% | 52.1%, 59.7% | own cell mix check |
| static IR drop | at most 2.5% per rail | 1.77% | 1.92% | 1.99% | sign-off ir |
| global-route overflow at the first route | at most 78 / 158 / 78 edges | 56 edges | 118 edges | 42 edges | flow |
| repairs after the first route; timing ECO | report | 5 cells, 5 clock gates; 2 clock gates | 5 cells; 12 cells by the setup pass | 6 cells, 4 clock gates; none | flow logs |
| drop-in: abstract pins, port margins against the 1.0 GHz grade's arrivals | equal, none below zero | | | 788 pins equal, lowest +23.2 ps | `make GRADE=wide dropin-check` |
| port table margins | none below zero | none below zero | none below zero | none below zero | `scripts/port_timing.py` on the views |
| host and emulator throughput | 2.0 and 4.0 cycles per line | 2.000, 4.000 | 2.000, 4.000 | 2.000, 4.000 | sign-off bench |
| mutants caught, all and control logic | report | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| router DRC, DRC, LVS | clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| cells | about 40,000 planned (ceiling 80,000) | 40,107 synthesized, 52,517 placed | 40,337 synthesized, 53,354 placed | 40,028 synthesized, 52,580 placed | synthesis, sign-off |

The 1.1 GHz grade meets its setup floor by 0.2 ps: the timing ECO's setup
pass took the worst host input path from -10.8 to +0.9 ps by the flow's
timing, and sign-off reads +1.7 ps (release 1.6: +4.9 ps). Open: the mutant
survivors listed in the specification, section 11.4.1, and the items of
`signoff/pending`.

### Release 1.6 results (run r23)

The table compares the targets of the specification and the floors of
release 1.5 with the three builds of release run r23, at SS 0.63 V 100 C
unless a corner is named. The two grades' figures come from the build of
t10, the derivative's from its build in the same folder. The die and core
are release 1.4's. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

| Target | Limit or floor | 1.0 GHz grade | 1.1 GHz grade | wide derivative | Source |
|---|---|---|---|---|---|
| total power, workload run | derivative at most 44.0 mW | 48.44 mW (macros 42.03 mW) | 51.95 mW (macros 44.99 mW) | **42.76 mW** (macros 36.39 mW) | sign-off power, goal |
| standard-cell power, workload run | at most 7.50 / 8.64 / 7.50 mW | 6.42 mW | 6.96 mW | 6.37 mW | sign-off goal, total less macro power |
| split: clock tree, clock gates, registers, other cells, leakage | report | 2.97, 0.43, 1.99, 0.76, 0.26 mW | 3.13, 0.48, 2.23, 0.80, 0.32 mW | 2.84, 0.37, 1.98, 0.92, 0.26 mW | `scripts/power_split.py` |
| setup, func | at least +10 / +1.5 / +10 ps | +44.7 ps | +4.9 ps | +44.3 ps | sign-off slack |
| setup, shift | met | +497.8 ps | +448.5 ps | +516.2 ps | sign-off slack |
| hold, func and shift | at least +5 ps at FF | +5.9 ps func, +7.4 ps shift | +6.3 ps func, +8.4 ps shift | +8.4 ps func, +8.4 ps shift | sign-off slack |
| register clock slew at TT | at most 60 ps | 55.2 ps | 49.1 ps | 57.0 ps | sign-off clocks |
| core_clk insertion delay (main register tree) | at most 350 ps (250 ps) | 237.6 ps | 219.8 ps | 231.9 ps | own clock check |
| skew outside the schedule | at most 80 ps | 34.4 ps (FF 25.3 ps) | 33.0 ps (FF 24.4 ps) | 28.6 ps (FF 23.4 ps) | own clock check |
| achieved arrival of the macro groups against target | within 20 ps | tags -11.7, data -8.1 ps | tags -5.1, data -2.8 ps | tags -1.4, data +3.3 ps | own clock check |
| L1 hit path, stride issue loop | at least 69 / 55 / 69 ps and 41 / 35 / 41 ps | +144.0 ps, +46.5 ps | +119.7 ps, +62.4 ps | +176.5 ps, +65.4 ps | own clock check |
| host request pairs at placement | at most 640 / 458 / 640 ps | 421.1 ps | 422.6 ps | 424.8 ps | own path check |
| hold buffers, SLVT cells | under 10%, at most 25% | 4.88%, 0.55% | 4.31%, 0.47% | 5.53%, 0.59% | own cell mix check |
| starting and final utilization | about 52% at start | 52.1%, 60.1% | 52.2%, 60.1% | 52.1%, 59.8% | own cell mix check |
| static IR drop | at most 2.5% per rail | 1.77% | 1.92% | 1.99% | sign-off ir |
| global-route overflow at the first route | at most 78 / 158 / 78 edges | 72 edges | 103 edges | 31 edges | flow |
| repairs after the first route; timing ECO | report | 6 cells, 7 clock gates; 3 hold buffers | 7 cells; 5 setup, 2 hold | 1 cell, 5 clock gates; 4 stride issue loop gates | flow logs |
| drop-in: abstract pins, port margins against the 1.0 GHz grade's arrivals | equal, none below zero | | | 788 pins equal, lowest +8.7 ps | `make GRADE=wide dropin-check` |
| port table margins | none below zero | none below zero | none below zero | none below zero | `scripts/port_timing.py` on the views |
| host and emulator throughput | 2.0 and 4.0 cycles per line | 2.000, 4.000 | 2.000, 4.000 | 2.000, 4.000 | sign-off bench |
| router DRC, DRC, LVS | clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| cells | about 40,000 planned (ceiling 80,000) | 40,083 synthesized, 52,905 placed | 40,241 synthesized, 52,607 placed | 40,090 synthesized, 52,961 placed | synthesis, sign-off |

## Hand-off views

Release 1.7 hands off the views of the base layout of each build. `make
signoff` builds them into `build/handoff/` (1.0 GHz), `build/grade_1100/handoff/`
(1.1 GHz) and `build/wide/handoff/` (the wide derivative), under the same
names, and `make handoff` (with `GRADE=1100` or `GRADE=wide`) builds them
again from an existing routed database. None is committed. The pins, the
abstract's outline and the supply pins are the same in the three builds, and
the timing models, netlist and parasitics are each build's own. The views of
release 1.4 are those of its ECO 1 layouts, which `make signoff` of commit
64ec74a builds into `build/eco1/handoff/` and `build/grade_1100/eco1/handoff/`.

| View | File in `build/handoff/`, `build/grade_1100/handoff/` or `build/wide/handoff/` |
|---|---|
| GDS, with the macro cells merged as the kit gives them (the SRAM macros are abstracts, so their cells are empty) | `guanaco_sb.gds` |
| LEF abstract: pins on their edges and layers, obstructions over the whole block on M1 to M9, VDD and VSS pins on M9 | `guanaco_sb.lef` |
| Liberty timing models, func and shift mode, at SS, TT and FF | `guanaco_sb_func_slow.lib`, `guanaco_sb_func_typical.lib`, `guanaco_sb_func_fast.lib`, `guanaco_sb_shift_slow.lib`, `guanaco_sb_shift_typical.lib`, `guanaco_sb_shift_fast.lib` |
| Verilog netlist | `guanaco_sb.v` |
| SPEF per corner | `guanaco_sb_slow.spef`, `guanaco_sb_typical.spef`, `guanaco_sb_fast.spef` |
| SDC per mode, written out resolved | `guanaco_sb_func.sdc`, `guanaco_sb_shift.sdc` |
| spare cells of the base, all free: name, master, place, orientation, cluster, and clock and scan chain of the flops | `spare_cells.tsv` |

The skew schedule with its achieved arrivals is written by the clock check on
the routed layout to `build/checks/skew_achieved.tsv` and
`build/grade_1100/checks/skew_achieved.tsv` (and under `build/wide` for the
derivative). The committed copies, `doc/skew_achieved.tsv`,
`doc/skew_achieved_1100.tsv` and `doc/skew_achieved_wide.tsv`, are those of
release run r24. The integration notes are
`doc/integration.rst`, and the release note is `doc/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `guanaco_sb`; `rtl/wide/` holds the derivative's line cache and 256x256 wrapper, read only through `design_wide.json` |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM models, Murphi protocol models |
| `doc/` | specification, interface, design review, protocol models, integration notes, release note, skew hand-off file (reStructuredText) |
| `constraints/` | SDC of the `func` and `shift` modes, shared by the three builds (core period from `CORE_PERIOD_PS`) |
| `flow/` | place and route settings and hooks: outline, macros, pins, power grid, scan, clock schedule, spare cells, kept nets |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations of the three builds, locked limits and the pending list; `design.json`, `design_1100.json` and `design_wide.json` describe them |
| `tools/` | make includes and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the own checks must reject |

## Tools

The project needs the `signoff` command (sign-off of the block), the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Verilator, and rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs its packages and calls it): 19 steps in five lanes side by side, each lane's layout on its own cores, with the lanes that run at once bounded by the free memory (8 GB a lane) and the cores (three a lane). The lanes are the documents and the function checks on the RTL (bench, coverage, mutants); the bench at core_clk 1.0 and 0.909 ns, the twelve planted RTL faults failing at both periods and the 256x256 model's test with the kit's model failing it; the 1.0 GHz grade's synthesis and placement, equivalence of the placed netlist, early constraint check, floorplan check with two planted faults and the kept-net check's planted fault; the 1.1 GHz grade through placement with its early check, floorplan check and host request pair check with its planted fault; the derivative's lock, design and bench items, placement, equivalence of the placed netlist, early check and floorplan check. Each step has its log in `build/ci/`, and the summary gives each step's time. On a clean clone of commit 4454d39, alone on the machine (15 cores, 47 GB), `.ci/run` took 17.8 min (CI PASS, 19 of 19; `make ci` 1065 s, of which the twelve planted RTL faults at both periods 813 s) |
| `make sim` | the twelve testbench runs of `design.json` in Verilator, at the core clock period `SIM_PERIOD_NS` (default 1.0 ns) |
| `make sim-periods` | the twelve runs at each period of `SIM_PERIODS` (default 1.0 and 0.909 ns) |
| `make sim-faults` | the twelve planted RTL faults of `tests/cases/bench_faults.mk`, the three of STATUS bit 2 and the three of core resets among them, each of which must fail its run at each period of `SIM_PERIODS` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the three builds side by side on five cores each: for each, the base with its spare cells through every stage to GDS, its views, own checks with their planted faults, the proof of the routed netlist and its sign-off run with `SIGNOFF_JOBS` (4) processes, in the 1.1 GHz grade also the planted cases of the timing ECO stage (logs `build/signoff_1000.log`, `build/signoff_1100.log`, `build/signoff_wide.log`); then the planted RTL faults, the power split's planted reports, and the derivative's drop-in check against the 1.0 GHz grade with its two planted faults (`build/dropin.log`). It took 62 minutes in run r24; it peaked at about 30 GB in run t10. A release run gives `RUN_NAME`, which names the run in the clock check's skew hand-off files and in the pictures |
| `make signoff-release` | after `make signoff`: `signoff run CONFIG --release -j 4 --out build/signoff_release/NAME` for the three configurations side by side (logs in `build/signoff_release/`). Each run needs its `-j 4`: two runs at the default core count ran out of memory in run r21 |
| `make GRADE=wide dropin-check` | the derivative's abstract and port tables against the 1.0 GHz grade's views and mean arrivals (`DROPIN_REF_VIEWS`, `DROPIN_REF_REPORT`, default the 1.0 GHz grade in `build`); `dropin-check-bad` must refuse a moved pin and a late hold arc |
| `make sram-model-test` | the 256x256 model against two locked 256x128 models in four states; `sram-model-test-bad` must fail on the kit's model |
| `make ... GRADE=1100`, `make ... GRADE=wide` | any build or check target for the 1.1 GHz grade, in `build/grade_1100`, or for the wide derivative, in `build/wide` |
| `make check-placed-paths` | failing endpoints by class at placement and the host request pairs; `check-placed-paths-bad` must fail |
| `make handoff` | the hand-off views from the routed database |
| `make check-kept-nets` | the kept nets of `flow/kept_nets.txt` in the synthesized and routed netlists; `check-kept-nets-bad` must fail |
| `make floorplan-picture` | the floorplan picture of the final layout (macros, cells, spare clusters, pins) into `build/flow/floorplan.png` |
| `make routed-picture` | the routed layout without the supply straps into `build/flow/routed.png` |
| `make congestion-picture` | the gcell edges over capacity at the first global route, from the router's congestion report, over the final layout into `build/flow/congestion.png`; `congestion-picture-fault` must refuse a report with a garbled line |
| `make timing-eco-cases GRADE=1100` | the timing ECO stage alone on copies of the routed database with host inputs 20 ps late: the second hold pass must mend a hold buffer sped up between the passes, guarded hold buffers must keep their masters, the unguarded case must fail, and cells listed as raised must not change |
| `make port-timing` | the port tables of the integration notes from the grade's func views and sign-off report; `port-timing-bad` must fail on a view without a hold arc and list late host inputs as open items |
| `make power-split RUN_NAME=... RUN_COMMIT=...` | the standard-cell power of both grades split by cell role from sign-off's power reports into `doc/power_split.inc`; `power-split-bad` must refuse a report without the per-instance split and one without the macro power |
| `make integration-figures RUN_NAME=... RUN_COMMIT=...` | the figures of the integration notes from a release run's build |
