..
   ==========================================================================
   r10_release.rst : release run of guanaco_sb 1.1 from a clean checkout
   ==========================================================================

==================
r10 Release run
==================

Run r10 is the release run of commit ee7aac4. The commit was cloned into an
empty folder with an empty build folder, and ``make signoff RUN_NAME=r10`` ran synthesis, every layout stage, the hand-off views, the own checks with
their planted faults and the equivalence of the routed netlist. All of these
passed. The make target's own sign-off step was stopped before it began, for
time, and ``signoff run signoff/guanaco_sb.toml --release`` was run on the
same checkout in its place. It runs every check of the plain run and the
release bars on top.

The synthesized netlist equals that of release 1.0 (r08) byte for byte, since
the RTL gained assertions only. The routed DEF equals that of run r09, which
holds the clock tree nets above the sinks to M4 to M7.

The own checks read as follows.

.. code-block:: text

   func   core_clk insertion delay SS        207.3 ps   <= 350 ps   PASS
   func   skew outside the schedule SS        21.1 ps   <= 80 ps    PASS
   func   skew outside the schedule FF        18.4 ps   <= 80 ps    PASS
   func   L1 hit path slack SS               145.9 ps   >= 0 ps     PASS
   func   stride issue loop slack SS          79.5 ps   >= 0 ps     PASS
   final  hold buffers (4088 cells)   335.7 um2, 3.62 %   < 10 %    PASS
   final  SLVT cells (1299 of 50202)            2.59 %   <= 25 %   PASS
   total  all  tree  all   7730.4 um, below M4 36.3 um
   check  tree wire below M4 beyond landings    0.0 um   PASS
   scan_flush: PASS
   reset_four_state: PASS

Every planted fault failed as it must: the clock, clock wire, cell mix, scan
and reset cases, the six RTL faults of ``tests/cases/bench_faults.mk``, the
bench with a 15 ns core clock, and the routed netlist with one gate changed.
Both steps of the routed netlist proof ended with exit 0.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register,
     ... cloned_gates: allow (copies of a clock gate are taken to power up alike)

The sign-off run with the release bars read as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 902 s
   PASS  clocks       16 of 16 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1221 s
   PASS  gatesim      24 of 24 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1455 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   figures: synth_cells=39689 cell_area_um2=9270.9 wire_length_um=6.0179e+05
     power_mw=50.279 setup_slack_ns=0.056092 hold_slack_ns=0.008857
   setup/func/SS  +0.056092 ns  u_prefetch.pf_distance[3] to u_prefetch.u_issue.last_index[0]
   hold/func/FF   +0.008857 ns  emu_req_line[27] to u_emu_link.write_line[27]
   setup/shift/SS +0.6152 ns, hold/shift/FF +0.008981 ns
   drop/VDD 1.6925 %, drop/VSS 1.4916 % (at most 2.5) at u_line_cache.u_tag1
   mutants 29 of 30 caught, control 19 of 20 (survivors 28 and 96)

The global-route overflow row stays in the pending list with its new figure
(53 edges at the first route, 32 after repair), and sign-off does not judge
it. The surviving mutants are listed in the specification, section 11.4.1.
