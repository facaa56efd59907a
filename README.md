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

![Floorplan of the wide derivative, release run r23: macros, placed cells, spare clusters in red, pins; routing left out](runs/r23_wide_floorplan.png)

## Status

**Release 1.6 is signed off: the wide-memory derivative `guanaco_sb_wide`
and both speed grades of release 1.5.** The derivative holds the line cache
data in two 256x256 macros instead of four 256x128 macros and replaces the
1.0 GHz grade in the same channel slot: the same function, registers, ports,
die and pins, and port timing that holds against the 1.0 GHz grade's clock
balance (*Guanaco-SB specification*, section 14). It has nine SRAM macros
instead of eleven, and takes 42.76 mW at SS on the workload run against the
1.0 GHz grade's 48.44 mW (typical-only macro views, so an estimate). The two
grades keep release 1.5's RTL and floorplan, and their design rule and clock
gate repairs now run after the first global route instead of in the timing
ECO (run record r22).

The release run is r23 (run record `runs/r23_release.rst`). Its build
folder began empty in a clean clone of commit 1a0e88b, where `make signoff
RUN_NAME=t10 SIGNOFF_FLAGS=--record` built the three builds side by side
and signed off the two grades (SIGNOFF PASS each). The derivative had missed
its host request pair check there, so after the fix (commits b76a5b8 and
9ac13d6) it was built again in the same folder, with the checkout at commit
974ccb3, by `make GRADE=wide signoff-grade SIGNOFF_FLAGS=--record`, which
ended with exit 0 and SIGNOFF PASS. No file that the two grades' builds read
changed between the two commits except the port register step, whose
placement of the grades is the same database. With the records committed
(commit 7396fc1), `make signoff-release` ran the three `signoff run ...
--release` runs side by side on that checkout, four processes each:
each ended with SIGNOFF PASS (29 passed; goals and the record against `runs/signoff.csv` met), in 42 minutes. The drop-in check against the 1.0 GHz grade of the same run
passed, and so did the same check against release 1.5's own views (run
r21). The release note is `doc/release.rst` and the integration notes
`doc/integration.rst`.

**Release 1.5** (run r21, commit 7e59081) and **release 1.4** (run r15,
commit 64ec74a) are rebuilt from their own commits; their figures follow as
their records. Neither is signed off again on the present lock: `signoff
lock` on commit 7e59081 fails, since the lock now also holds the
derivative's limits, which that commit lacks.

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

Open: the mutant survivors listed in the specification, section 11.4.1,
and the items of `signoff/pending`.

### Release 1.5 results (run r21)

The table compares the targets of the specification and the floors of
release 1.5 with the layout of each grade as signed off and checked in
release run r21 (commit 7e59081), at SS 0.63 V 100 C unless a corner is
named; release 1.4's figures are from run r15 (commit 64ec74a). The die and
core are those of release 1.4. Figures that involve the SRAM macros rest on
their typical-only views and are estimates.

| Target | Limit or floor | 1.0 GHz grade, r21 | 1.1 GHz grade, r21 | Source |
|---|---|---|---|---|
| standard-cell power, workload run | at most 7.50 / 8.64 mW (85% of release 1.4) | **6.43 mW** (release 1.4: 8.82 mW) | **6.94 mW** (release 1.4: 10.17 mW) | sign-off goal, total less macro power |
| split: clock tree, clock gates, registers, other cells, leakage | report | 2.98, 0.43, 1.99, 0.78, 0.25 mW | 3.14, 0.48, 2.23, 0.80, 0.30 mW | `scripts/power_split.py` on sign-off's power report |
| total power, macros included | report | 48.46 mW (macros 42.03 mW, estimate) | 51.93 mW (macros 44.99 mW, estimate) | sign-off power |
| setup, func | at least +10 / +1.5 ps | +27.3 ps | +5.2 ps | sign-off slack |
| setup, shift | met | +493.6 ps | +351.3 ps | sign-off slack |
| hold, func and shift | at least +5 ps at FF | +6.1 ps func FF, +7.4 ps shift FF | +6.8 ps func FF, +7.8 ps shift FF | sign-off slack |
| register clock slew at TT | at most 60 ps | 54.9 ps | 49.5 ps | sign-off clocks |
| core_clk insertion delay (main register tree) | at most 350 ps (250 ps) | 240.5 ps | 219.5 ps | own clock check |
| skew outside the schedule | at most 80 ps | 35.8 ps (FF 25.4 ps) | 32.5 ps (FF 23.5 ps) | own clock check |
| L1 hit path, stride issue loop | at least 69 / 55 ps and 41 / 35 ps | +153.4 ps (estimate), +44.5 ps | +114.4 ps (estimate), +62.4 ps | own clock check |
| host request pairs at placement | at most 2 x (period - 680 ps) | 421.1 ps of 640 ps | 422.6 ps of 458 ps | own path check |
| hold buffers, SLVT cells | under 10%, at most 25% | 4.71%, 0.56% | 4.41%, 0.47% | own cell mix check |
| static IR drop | at most 2.5% per rail | 1.77% | 1.92% | sign-off ir |
| global-route overflow at the first route | at most 78 / 158 edges | 72 edges, 66 after repair | 103 edges, 71 after repair | flow |
| timing ECO after routing | hold to 6 ps in both modes, slew, clock gate slew | 8 cells changed (2 design rules, 2 clock gates, 4 hold buffers) | 9 cells changed (6 setup, 3 hold buffers) | flow, `5_2_eco_cells.tsv` |
| spare cells | no row point more than about 15 um from a cluster | 83 clusters, 1,245 cells, 14.79 um | 83 clusters, 1,245 cells, 14.85 um | flow, floorplan check |
| port table margins | none below zero | lowest +8.9 ps (emu_req_data hold FF) | lowest +8.8 ps (host_req_ready setup SS) | `scripts/port_timing.py` on the views |
| host and emulator throughput | 2.0 and 4.0 cycles per line | 2.000, 4.000 | 2.000, 4.000 | sign-off bench |
| router DRC, DRC, LVS | clean | 0, pass, pass | 0, pass, pass | sign-off |
| cells | about 40,000 planned (ceiling 80,000) | 40,083 synthesized, 52,589 placed | 40,241 synthesized, 52,597 placed | synthesis, sign-off |

Closed in release 1.5: ECO 1 in the RTL, the power recovery of both grades,
the correlation of the flow's timing with sign-off and the first-route
overflow floor (design review rows L1 to L5, run records r16, r17 and r21).
Open: the three surviving mutants listed in the specification, section
11.4.1.

### Release 1.4 results (run r15)

The RTL is frozen with a die of 143.424 x 226.800 um (32,528.6 um2) and a
core of 139.104 x 222.480 um. The table compares the targets of the
specification with the ECO 1 layout of each grade of release 1.4, as signed
off and checked in run r15 (commit 64ec74a), at SS 0.63 V 100 C unless a
corner is named. It is the record of release 1.4, and the release run of
release 1.5 will give a table of its own.
The figures that involve the SRAM macros rest on their typical-only views
and are estimates: the macro timing (the L1 hit path, every path through a
macro) and the macro power.

| Target | Limit | Release 1.4, 1.0 GHz grade, ECO 1, r15 | Release 1.4, 1.1 GHz grade, ECO 1, r15 | Source |
|---|---|---|---|---|
| setup, func | met at SS | +54.6 ps (tag macro read into the victim way) | +1.5 ps (host_rsp_data[42] into the fill register) | sign-off slack |
| setup, shift | met at SS | +559.3 ps | +519.2 ps | sign-off slack |
| hold, func and shift | met at SS and FF | +6.9 ps func FF, +6.6 ps shift FF | +6.9 ps func FF, +9.4 ps shift FF | sign-off slack |
| slew | at most 0.32 ns | 0.306 ns (the ECO's flag reset NOR2) | 0.296 ns (the ECO's flag reset NOR2) | sign-off electrical |
| host request pairs at placement (ready in plus data out, each bit) | at most 2 x (period - 680 ps) | 409.7 ps of 640 ps | 363.6 ps of 458 ps | own path check, base placement |
| clock tree wire below M4 above the sinks | pin landings only | 0 um beyond landings | 0 um beyond landings | own clock wire check |
| core_clk insertion delay | at most 350 ps | 210.4 ps | 229.9 ps | own clock check |
| skew outside the schedule | at most 80 ps | 26.2 ps (FF 21.2 ps) | 25.1 ps (FF 18.3 ps) | own clock check |
| achieved arrival against target | within 20 ps | tag macros +1.7 ps, data macros -4.7 ps (no offset) | tag macros -3.3 ps, data macros -4.9 ps (no offset) | own clock check |
| port registers' mean against all registers | report | +2.5 ps SS, +1.5 ps FF | +4.1 ps SS, +1.5 ps FF | own clock check |
| L1 hit path and stride issue loop | met at SS | +138.3 ps (estimate), +81.7 ps | +110.7 ps (estimate), +70.2 ps | own clock check |
| hold buffers | under 10% of cell area | 4.43% | 4.06% | own cell mix check |
| SLVT cells | at most 25% | 2.45% | 2.69% | own cell mix check |
| starting and final utilization | 52% at start | 52.0%, 60.2% | 52.1%, 60.6% | own cell mix check |
| spare cells | no row point more than about 15 um from a cluster | 77 clusters, 1,155 cells, farthest row point 14.06 um | 80 clusters, 1,200 cells, farthest row point 13.98 um | own floorplan check, base placement |
| static IR drop | at most 2.5% per rail | 1.69% VDD, 1.49% VSS (estimate) | 1.84% VDD, 1.62% VSS (estimate) | sign-off ir |
| power | report | 50.85 mW (estimate: macro power) | 55.16 mW (estimate: macro power) | sign-off power, workload run |
| host throughput | at most 2.0 core cycles per line | 2.000 | 2.000 | sign-off bench |
| emulator throughput | at most 4.0 emulation cycles per line | 4.000 | 4.000 | sign-off bench |
| router DRC, DRC, LVS | clean | 0, pass, pass | 0, pass, pass | sign-off |
| timing ECO after routing (base) | last misses mended | no miss, no cell changed | -0.6 ps mended to +7.2 ps (flow timing) with 18 cells resized | flow, `5_2_eco_cells.tsv` |
| global-route overflow (base) | zero | **78 edges at the first route, 66 after repair (missed)** | **158 and 142 (missed)** | flow |
| cells | about 40,000 planned (ceiling 80,000) | 39,786 synthesized (base), 52,545 placed | 40,062 synthesized (base), 52,812 placed | synthesis, sign-off |

The frozen figures of ECO 1 against its base in release 1.4, from
sign-off's frozen and goals checks in run r15 and from the ECO records of
commit 64ec74a, are listed below.

| ECO 1 against its base, release 1.4 | Goal | 1.0 GHz grade, r15 | 1.1 GHz grade, r15 |
|---|---|---|---|
| cells added, moved, removed, resized | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 |
| base layers, placement, pins, pin order, outline, clock tree | kept | 0 changes each | 0 changes each |
| nets rerouted | the nets of the ECO record | 47 (13 that gained a pin, 13 that lost one, 21 new) | 47 (13, 13, 21) |
| spare cells used | report | 24: 3 scan flops, 2 INV, 6 NOR2, 3 NAND2, 2 OR2, 8 BUF | 24, the same kinds |
| spare cells left | report | 1,131 with the 77 tie cells (151 scan flops) | 1,176 with the 80 tie cells (157 scan flops) |

## Hand-off views

Release 1.6 hands off the views of the base layout of each build. `make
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
release run r23. The integration notes are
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
| `make ci` | the test command (`.ci/run` installs its packages and calls it): 19 steps in five lanes side by side, each lane's layout on its own cores, with the lanes that run at once bounded by the free memory (8 GB a lane) and the cores (three a lane). The lanes are the documents and the function checks on the RTL (bench, coverage, mutants); the bench at core_clk 1.0 and 0.909 ns, the nine planted RTL faults failing at both periods and the 256x256 model's test with the kit's model failing it; the 1.0 GHz grade's synthesis and placement, equivalence of the placed netlist, early constraint check, floorplan check with two planted faults and the kept-net check's planted fault; the 1.1 GHz grade through placement with its early check, floorplan check and host request pair check with its planted fault; the derivative's lock, design and bench items, placement, equivalence of the placed netlist, early check and floorplan check. Each step has its log in `build/ci/`, and the summary gives each step's time. On a clean clone of commit 0360150, alone on the machine (15 cores, 47 GB), `.ci/run` took 15.6 min (CI PASS, 19 of 19; `make ci` 933 s), and on one of commit 974ccb3 beside a sign-off run 14.6 min |
| `make sim` | the twelve testbench runs of `design.json` in Verilator, at the core clock period `SIM_PERIOD_NS` (default 1.0 ns) |
| `make sim-periods` | the twelve runs at each period of `SIM_PERIODS` (default 1.0 and 0.909 ns) |
| `make sim-faults` | the planted RTL faults of `tests/cases/bench_faults.mk`, the three of STATUS bit 2 among them, each of which must fail its run at each period of `SIM_PERIODS` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the three builds side by side on five cores each: for each, the base with its spare cells through every stage to GDS, its views, own checks with their planted faults, the proof of the routed netlist and its sign-off run with `SIGNOFF_JOBS` (4) processes, in the 1.1 GHz grade also the planted cases of the timing ECO stage (logs `build/signoff_1000.log`, `build/signoff_1100.log`, `build/signoff_wide.log`); then the planted RTL faults, the power split's planted reports, and the derivative's drop-in check against the 1.0 GHz grade with its two planted faults (`build/dropin.log`). It took 72 minutes in run t10 and peaked at about 30 GB |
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
