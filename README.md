# Guanaco-SB

Guanaco-SB is one channel of an emulator speed bridge. It answers the
emulated SoC's coherent 64-byte reads and writes on the emulation clock,
exactly four emulation cycles after each read is accepted, and serves them
from a 256-line prefetched line cache or from the host memory controller on
the 1 GHz core clock. A stride prefetcher with a restart table keeps the cache
ahead of the emulator's streams. The block is hardened once as one flat level,
`guanaco_sb`, in ASAP7, with eleven SRAM macros, four clocks and two modes
(functional and scan shift).

![Routed layout, run r05](runs/routed.png)

## Status

The design is **not signed off**. The whole flow runs from the RTL to GDS and
the hand-off views, and the whole sign-off run of r05 passes every check but
the static drop and the crossing search (scan outputs in func mode), which
stand in `signoff/pending` with their figures, as does the four-state reset
check of the routed netlist. The RTL is frozen with a die of 143.424 x 226.800 um (32,528.6 um2) and a core of 139.104 x 222.480 um. The
table compares the targets of the specification with run r05 (commit of this
README unless noted), at SS 0.63 V 100 C unless a corner is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, func | met at SS | +8.5 ps | sign-off slack, r05 |
| setup, shift | met at SS | +484 ps | sign-off slack, r04 and r05 |
| hold, func and shift | met at SS and FF | +2.8 ps func FF, +7.4 ps shift FF | sign-off slack, r05 |
| core_clk insertion delay | at most 350 ps | 209.1 ps (FF 133.8 ps) | own clock check, r05 |
| skew outside the schedule | at most 80 ps | 22.1 ps (FF 16.1 ps) | own clock check, r05 |
| achieved arrival against target | within 20 ps | tag macros -1.3 ps, data macros +2.2 ps (no offset scheduled) | own clock check, r05 |
| hold buffers | under 10% of cell area | 4.29% | own cell mix check, r05 |
| SLVT cells | at most 25% | 2.50% (clock tree only) | own cell mix check, r05 |
| starting utilization | 52% | 52.0%, core 139.104 x 222.480 um | own cell mix and floorplan checks |
| static IR drop | at most 2.5% per rail | **2.86% VDD (missed)** | sign-off ir at SS, r05 |
| host throughput | at most 2.0 core cycles per line | 2.000 | bench workload run |
| emulator throughput | at most 4.0 emulation cycles per line | 4.000 | bench workload run |
| router DRC, DRC, LVS | clean | 0, pass, pass | sign-off, r05 |
| cells | about 50,000 (ceiling 100,000) | 39,548 at NUM_STREAMS = 32 | synthesis, r01 and r03 |

What is open is listed in `signoff/pending` and in the run records. The
clock schedule holds no offset: the routed cache hit path has about 190 ps
to spare and the stride issue loop 68 ps, so each offset would only have cost
hold buffers (`flow/skew_schedule.tsv`, specification section 9).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `guanaco_sb` |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM models, Murphi protocol models |
| `doc/` | specification, interface, design review, protocol models (reStructuredText) |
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
| `make ci` | the test command: function checks on the RTL (bench, coverage, mutants), synthesis and placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make sim` | the eleven testbench runs in Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage to GDS, the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), the own checks and the whole sign-off run |
