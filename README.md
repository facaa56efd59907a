# Guanaco-SB

Guanaco-SB is one channel of an emulator speed bridge. It answers the
emulated SoC's coherent 64-byte reads and writes on the emulation clock,
exactly four emulation cycles after each read is accepted, and serves them
from a 256-line prefetched line cache or from the host memory controller on
the core clock. A stride prefetcher with a restart table keeps the cache
ahead of the emulator's streams. The block is hardened once as one flat level,
`guanaco_sb`, in ASAP7, with eleven SRAM macros, four clocks and two modes
(functional and scan shift), in two speed grades that fit the same channel
slot: core_clk at 1.0 GHz and at 1.1 GHz (0.909 ns).

![Routed layout of the 1.0 GHz grade, run r13](runs/routed.png)

## Status

**Release 1.3 is signed off in both speed grades.** It is commit 91734b6,
built by run r13 from a clean checkout with an empty build folder: `make
signoff RUN_NAME=r13` built both grades, the hand-off views, every own check
with its planted faults, the proof of each routed netlist against the RTL and
each grade's own sign-off step, and `signoff run signoff/guanaco_sb.toml
--release` and `signoff run signoff/guanaco_sb_1100.toml --release` on the
same checkout each ended with SIGNOFF PASS. The 1.1 GHz grade serves a host
controller at DDR5-8800 and 1:4: the same die, pins, supply grid and macro
placement, the same RTL (that of release 1.2) and the same constraints, with
the core period set per grade. The release note is `doc/release.rst`, the
integration notes `doc/integration.rst`. One target of the project's own
stays open, the global-route overflow in the table below, which
`signoff/pending` lists as a row of the project's own; sign-off does not
judge it.

The RTL is frozen with a die of 143.424 x 226.800 um (32,528.6 um2) and a
core of 139.104 x 222.480 um. The table compares the targets of the
specification with run r13 (commit 91734b6) at SS 0.63 V 100 C unless a
corner is named. The figures that involve the SRAM macros rest on their
typical-only views and are estimates: the macro timing (the L1 hit path, every
path through a macro) and the macro power.

| Target | Limit | 1.0 GHz grade, r13 | 1.1 GHz grade, r13 | Source |
|---|---|---|---|---|
| setup, func | met at SS | +47.4 ps | +10.9 ps (host_req_ready into the request head) | sign-off slack |
| setup, shift | met at SS | +543.7 ps | +463.6 ps | sign-off slack |
| hold, func and shift | met at SS and FF | +8.9 ps func FF, +6.8 ps shift FF | +4.1 ps func FF, +9.1 ps shift FF | sign-off slack |
| host request pairs at placement (ready in plus data out, each bit) | at most 2 x (period - 680 ps) | 579.8 ps of 640 ps | 434.1 ps of 458 ps | own path check |
| clock tree wire below M4 above the sinks | pin landings only | 0 um beyond landings | 0 um beyond landings | own clock wire check |
| core_clk insertion delay | at most 350 ps | 218.7 ps | 213.4 ps | own clock check |
| skew outside the schedule | at most 80 ps | 20.4 ps (FF 15.2 ps) | 30.6 ps (FF 23.0 ps) | own clock check |
| achieved arrival against target | within 20 ps | tag macros -2.1 ps, data macros -0.5 ps (no offset) | tag macros -2.5 ps, data macros -3.9 ps (no offset) | own clock check |
| port registers' mean against all registers | report | +1.8 ps SS, +1.1 ps FF | +2.7 ps SS, -0.7 ps FF | own clock check |
| L1 hit path and stride issue loop | met at SS | +180.5 ps (estimate), +66.3 ps | +106.2 ps (estimate), +34.0 ps | own clock check |
| hold buffers | under 10% of cell area | 4.65% | 3.53% | own cell mix check |
| SLVT cells | at most 25% | 2.30% | 2.47% | own cell mix check |
| starting and final utilization | 52% at start | 52.0%, 59.7% | 52.1%, 59.5% | own cell mix check |
| static IR drop | at most 2.5% per rail | 1.69% VDD, 1.49% VSS (estimate) | 1.83% VDD, 1.62% VSS (estimate) | sign-off ir |
| power | report | 50.11 mW (estimate: macro power) | 53.94 mW (estimate: macro power) | sign-off power, workload run |
| host throughput | at most 2.0 core cycles per line | 2.000 | 2.000 | sign-off bench |
| emulator throughput | at most 4.0 emulation cycles per line | 4.000 | 4.000 | sign-off bench |
| router DRC, DRC, LVS | clean | 0, pass, pass | 0, pass, pass | sign-off |
| timing ECO after routing | last misses mended | no miss, no cell changed | no miss, no cell changed | flow, `5_2_eco_cells.tsv` |
| global-route overflow | zero | **114 edges at the first route, 72 after repair (missed)** | **187 and 138 (missed)** | flow |
| cells | about 40,000 planned (ceiling 80,000) | 39,689 synthesized, 51,179 placed | 40,065 synthesized, 50,304 placed | synthesis, sign-off |

Closed in release 1.3: the 1.1 GHz grade at every target of its limits
(design review rows G1 to G5, run records r12 and r13). Open: the
global-route overflow above, which doubled in release 1.3 with the port
registers packed at the west pins (detailed routing ends with no violation in
both grades), and the two surviving mutants listed in the specification,
section 11.4.1.

## Hand-off views

`make handoff` builds the views of the 1.0 GHz grade from its final routed
database into `build/handoff/`, and `make handoff GRADE=1100` those of the
1.1 GHz grade into `build/grade_1100/handoff/`, under the same names; `make
signoff` builds both. None is committed. The pins, the abstract's outline and
the supply pins are the same in both grades; the timing models, netlist and
parasitics are each grade's own.

| View | File in `build/handoff/` or `build/grade_1100/handoff/` |
|---|---|
| GDS, with the macro cells merged as the kit gives them (the SRAM macros are abstracts, so their cells are empty) | `guanaco_sb.gds` |
| LEF abstract: pins on their edges and layers, obstructions over the whole block on M1 to M9, VDD and VSS pins on M9 | `guanaco_sb.lef` |
| Liberty timing models, func and shift mode, at SS, TT and FF | `guanaco_sb_func_slow.lib`, `guanaco_sb_func_typical.lib`, `guanaco_sb_func_fast.lib`, `guanaco_sb_shift_slow.lib`, `guanaco_sb_shift_typical.lib`, `guanaco_sb_shift_fast.lib` |
| Verilog netlist | `guanaco_sb.v` |
| SPEF per corner | `guanaco_sb_slow.spef`, `guanaco_sb_typical.spef`, `guanaco_sb_fast.spef` |
| SDC per mode, written out resolved | `guanaco_sb_func.sdc`, `guanaco_sb_shift.sdc` |

The skew schedule with its achieved arrivals is written by the clock check to
`build/checks/skew_achieved.tsv` and `build/grade_1100/checks/skew_achieved.tsv`;
the copies of the release run are committed as `doc/skew_achieved.tsv` and
`doc/skew_achieved_1100.tsv`. The integration notes are `doc/integration.rst`,
and the release note is `doc/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `guanaco_sb` |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM models, Murphi protocol models |
| `doc/` | specification, interface, design review, protocol models, integration notes, release note, skew hand-off file (reStructuredText) |
| `constraints/` | SDC of the `func` and `shift` modes, shared by both grades (core period from `CORE_PERIOD_PS`) |
| `flow/` | place and route settings and hooks: outline, macros, pins, power grid, scan, clock schedule |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations of both grades, locked limits and the pending list; `design.json` and `design_1100.json` describe the grades |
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
| `make ci` | the test command: function checks on the RTL (bench, coverage, mutants), the bench at core_clk 1.0 and 0.909 ns with the six planted RTL faults failing at both, synthesis and placement, equivalence of the placed netlist, the early constraint check and the floorplan check; then the 1.1 GHz grade through placement with its early check, floorplan check and host request pair check with its planted fault |
| `make sim` | the twelve testbench runs of `design.json` in Verilator, at the core clock period `SIM_PERIOD_NS` (default 1.0 ns) |
| `make sim-periods` | the twelve runs at each period of `SIM_PERIODS` (default 1.0 and 0.909 ns) |
| `make sim-faults` | the planted RTL faults of `tests/cases/`, each of which must fail its run at each period of `SIM_PERIODS` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | both grades side by side: every stage to GDS, the hand-off views, the own checks with their planted faults, the equivalence of the routed netlist with the RTL and the whole sign-off run of each grade (logs `build/signoff_1000.log`, `build/signoff_1100.log`) |
| `make ... GRADE=1100` | any build or check target for the 1.1 GHz grade, in `build/grade_1100` |
| `make check-placed-paths` | failing endpoints by class at placement and the host request pairs; `check-placed-paths-bad` must fail |
| `make handoff` | the hand-off views from the routed database |
