..
   ==========================================================================
   r11_release.rst : release run of guanaco_sb 1.2 from a clean checkout
   ==========================================================================

==================
r11 Release run
==================

Run r11 is the release run of commit 13de9e3, release 1.2. The commit was
cloned into an empty folder with an empty build folder, and ``make signoff
RUN_NAME=r11`` ran synthesis, every layout stage, the hand-off views, the own
checks with their planted faults, the equivalence of the routed netlist and
its own whole sign-off run, which ended with SIGNOFF PASS. ``signoff run
signoff/guanaco_sb.toml --release`` then ran on the same checkout, with the
release bars on top of every check of the plain run.

Release 1.2 changes the testbench, the reference model, the bench runs of
``design.json`` and the make targets, not the RTL or the layout scripts. The
synthesized netlist and the routed DEF equal those of run r10 byte for byte
(md5 of ``6_final.def`` eab21efb...), so the layout figures are those of r10.

Every bench run passed at core_clk 1.0 ns, the period that sign-off applies,
in the bench, coverage, mutant and gate-level checks. The coherence,
reset_sweep and interlock runs used emu_clk at 41.3 ns. ``make sim-periods``
on the same commit passed every run at 1.0, 0.95 and 0.909 ns.

The own checks read as follows.

.. code-block:: text

   func   core_clk insertion delay SS        207.3 ps   <= 350 ps   PASS
   func   skew outside the schedule SS        21.1 ps   <= 80 ps    PASS
   func   skew outside the schedule FF        18.4 ps   <= 80 ps    PASS
   func   L1 hit path slack SS               145.9 ps   >= 0 ps     PASS
   func   stride issue loop slack SS          79.5 ps   >= 0 ps     PASS
   final  hold buffers (4088 cells)   335.7 um2, 3.62 %   < 10 %    PASS
   final  SLVT cells (1299 of 50202)            2.59 %   <= 25 %   PASS
   check  tree wire below M4 beyond landings    0.0 um   PASS
   scan_flush: PASS
   reset_four_state: PASS

Every planted fault failed as it must: the clock, clock wire, cell mix, scan
and reset cases, the bench with a 15 ns core clock, the routed netlist with
one gate changed, and the six RTL faults of ``tests/cases/bench_faults.mk`` at
both core clock periods.

.. code-block:: text

   gray_write_clear_early at 1.0 ns:   failed as planted (wr_gray_steps)
   gray_write_clear_early at 0.909 ns: failed as planted (wr_gray_steps)
   interlock_without_invalidates at 1.0 ns:   failed as planted (MISMATCH at
     4563.650 ns: ... accepted after the invalidate was taken returned the line
     from before it)
   interlock_without_invalidates at 0.909 ns: failed as planted (MISMATCH at
     4522.350 ns)
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register

The sign-off step of ``make signoff`` read as follows.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1387 s
   PASS  gatesim      24 of 24 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=39689 cell_area_um2=9270.9 power_mw=50.279
     setup_slack_ns=0.056092 hold_slack_ns=0.008857
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The sign-off run with the release bars read as follows.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 634 s
   PASS  bench        18 of 18 items passed, 729 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   setup/func/SS  +0.056092 ns  u_prefetch.pf_distance[3] to u_prefetch.u_issue.last_index[0]
   drop/VDD 1.6925 %, drop/VSS 1.4916 % (at most 2.5) at u_line_cache.u_tag1
   mutants 29 of 30 caught, control 19 of 20 (survivors 28 and 96)
   lines 98.747 %, branches 97.688 %

The global-route overflow row stays in the pending list (53 edges at the
first route, 32 after repair), and sign-off does not judge it. The surviving
mutants 28 and 96 are those of release 1.1, listed in the specification,
section 11.4.1.
