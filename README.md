# Guanaco-SB

Guanaco-SB is one channel of an emulator speed bridge. It answers the
emulated SoC's coherent 64-byte reads and writes on the emulation clock,
exactly four emulation cycles after each read is accepted, and serves them
from a 256-line prefetched line cache or from the host memory controller on
the 1 GHz core clock. A stride prefetcher with a restart table keeps the cache
ahead of the emulator's streams. The block is hardened once as one flat level,
`guanaco_sb`, in ASAP7, with eleven SRAM macros, four clocks and two modes
(functional and scan shift).

![Routed layout, run r10 (the layout of r11 is the same DEF)](runs/routed.png)

## Status

**Release 1.2 is signed off.** It is commit 13de9e3, built by run r11 from a
clean checkout with an empty build folder: `make signoff RUN_NAME=r11` ran the
flow, the hand-off views, every own check with its planted faults, the proof
of the routed netlist against the RTL and its own sign-off step, all passing,
and `signoff run signoff/guanaco_sb.toml --release` on the same checkout ended
with SIGNOFF PASS (29 checks passed, 5 not applicable: frozen, antenna, rebuilt,
levels and faults). Release 1.2 makes the testbench and the reference model
hold at every clock relation that the interface allows: every run passes at
core_clk 1.0, 0.95 and 0.909 ns, three runs move the phase between the clocks
with emu_clk at 41.3 ns, and each race is judged by the distance in cycles that
it reached. No design fault was found, so the RTL, the netlist and the layout
are those of release 1.1. The release note is `doc/release.rst` and the
integration notes `doc/integration.rst`. One target of the project's own stays
open, the global-route overflow in the table below, which `signoff/pending`
lists as a row of the project's own; sign-off does not judge it.

The RTL is frozen with a die of 143.424 x 226.800 um (32,528.6 um2) and a
core of 139.104 x 222.480 um. The table compares the targets of the
specification with run r11 at SS 0.63 V 100 C unless a corner is named. The
figures that involve the SRAM macros rest on their typical-only views and are
estimates: the macro timing (the L1 hit path, every path through a macro) and
the macro power.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, func | met at SS | +56.1 ps (paths through a macro: estimates) | sign-off slack, r11 |
| setup, shift | met at SS | +615 ps | sign-off slack, r11 |
| hold, func and shift | met at SS and FF | +8.9 ps func FF, +9.0 ps shift FF | sign-off slack, r11 |
| clock tree wire below M4 above the sinks | pin landings only | 0 um beyond landings (36.3 um of landings) | own clock wire check, r11 |
| core_clk insertion delay | at most 350 ps | 207.3 ps | own clock check, r11 |
| skew outside the schedule | at most 80 ps | 21.1 ps (FF 18.4 ps) | own clock check, r11 |
| achieved arrival against target | within 20 ps | tag macros +0.5 ps, data macros -3.5 ps (no offset scheduled) | own clock check, r11 |
| L1 hit path and stride issue loop | met at SS | +145.9 ps (estimate) and +79.5 ps | own clock check, r11 |
| hold buffers | under 10% of cell area | 3.62% | own cell mix check, r11 |
| SLVT cells | at most 25% | 2.59% (clock tree only) | own cell mix check, r11 |
| starting utilization | 52% | 52.0%, core 139.104 x 222.480 um | own cell mix and floorplan checks, r11 |
| static IR drop | at most 2.5% per rail | 1.69% VDD, 1.49% VSS (estimate: macro power) | sign-off ir at SS, r11 |
| power | report | 50.28 mW on the workload run (estimate: macro power) | sign-off power at SS, r11 |
| host throughput | at most 2.0 core cycles per line | 2.000 | sign-off bench, workload run, r11 |
| emulator throughput | at most 4.0 emulation cycles per line | 4.000 | sign-off bench, workload run, r11 |
| router DRC, DRC, LVS | clean | 0, pass, pass | sign-off, r11 |
| global-route overflow | zero | **53 edges over the adjusted capacity at the first route, 32 after repair (missed)**, each by one track with free tracks left | flow, r11 |
| cells | about 40,000 planned (ceiling 80,000) | 39,700 at NUM_STREAMS = 32 | synthesis, r11 |

Closed since r05: the static drop (2.86% to 1.69%), the crossing search
(scan pins now timed against their own chain's clock), the four-state reset
check of the routed netlist (a design fault in the request queue, fixed) and
the structure check. Closed in release 1.1: the Gray crossing assertions
(specification section 6.1), the interlock run (section 11.2.1), the clock
tree layers (run record r09) and the proof of the routed netlist. Closed in
release 1.2: the bench at every clock period and phase that the interface
allows (specification section 11.2.2, run record r11). Open: the
global-route overflow above (run records r06, section 3, and r09), which
stands in `signoff/pending` as a row of the project's own, and the two
surviving mutants listed in the specification, section 11.4.1.

## Hand-off views

`make handoff` builds the views from the final routed database into
`build/handoff/`, and `make signoff` builds them too. None is committed.

| View | File in `build/handoff/` |
|---|---|
| GDS, with the macro cells merged as the kit gives them (the SRAM macros are abstracts, so their cells are empty) | `guanaco_sb.gds` |
| LEF abstract: pins on their edges and layers, obstructions over the whole block on M1 to M9, VDD and VSS pins on M9 | `guanaco_sb.lef` |
| Liberty timing models, func and shift mode, at SS, TT and FF | `guanaco_sb_func_slow.lib`, `guanaco_sb_func_typical.lib`, `guanaco_sb_func_fast.lib`, `guanaco_sb_shift_slow.lib`, `guanaco_sb_shift_typical.lib`, `guanaco_sb_shift_fast.lib` |
| Verilog netlist | `guanaco_sb.v` |
| SPEF per corner | `guanaco_sb_slow.spef`, `guanaco_sb_typical.spef`, `guanaco_sb_fast.spef` |
| SDC per mode, written out resolved | `guanaco_sb_func.sdc`, `guanaco_sb_shift.sdc` |

The skew schedule with its achieved arrivals is written by the clock check to
`build/checks/skew_achieved.tsv`, and the copy of the release run is committed
as `doc/skew_achieved.tsv`. The integration notes are `doc/integration.rst`,
and the release note is `doc/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `guanaco_sb` |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM models, Murphi protocol models |
| `doc/` | specification, interface, design review, protocol models, integration notes, release note, skew hand-off file (reStructuredText) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | place and route settings and hooks: outline, macros, pins, power grid, scan, clock schedule |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
| `make ci` | the test command: function checks on the RTL (bench, coverage, mutants), the bench at core_clk 1.0 and 0.909 ns with the six planted RTL faults failing at both, synthesis and placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make sim` | the twelve testbench runs of `design.json` in Verilator, at the core clock period `SIM_PERIOD_NS` (default 1.0 ns) |
| `make sim-periods` | the twelve runs at each period of `SIM_PERIODS` (default 1.0 and 0.909 ns) |
| `make sim-faults` | the planted RTL faults of `tests/cases/`, each of which must fail its run at each period of `SIM_PERIODS` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage to GDS, the hand-off views, the own checks with their planted faults, the equivalence of the routed netlist with the RTL and the whole sign-off run |
| `make handoff` | the hand-off views from the routed database |
