..
   ==========================================================================
   r08_release.rst : release run of guanaco_sb 1.0 from a clean checkout
   ==========================================================================

==================
r08 Release run
==================

Run r08 is the release run of commit 5dd32c8. The commit was cloned into an
empty folder with an empty build folder, and ``make signoff RUN_NAME=r08`` ran
synthesis, every layout stage at eight threads, the hand-off views, the own
checks with their planted faults and the whole sign-off. The release bars were
then run on the same checkout with ``signoff run signoff/guanaco_sb.toml
--release``.

The synthesized netlist and the routed DEF equal those of run r07 byte for
byte, so every layout figure of run r07 holds for r08. The hand-off views
equal those of run r07 too. The make target ended with exit status 0, and the
sign-off run read as follows.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 275 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  gatesim      22 of 22 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  clocks       16 of 16 items passed, 1499 s
   PASS  mutants      2 of 2 items passed, 1608 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   figures: synth_cells=39689 cell_area_um2=9275.3 wire_length_um=6.0149e+05
     power_mw=50.274 setup_slack_ns=0.055807 hold_slack_ns=0.007827

The own checks read as follows.

.. code-block:: text

   func   core_clk insertion delay SS        208.2 ps   <= 350 ps   PASS
   func   skew outside the schedule SS        21.2 ps   <= 80 ps    PASS
   func   L1 hit path slack SS               131.7 ps   >= 0 ps     PASS
   func   stride issue loop slack SS          80.5 ps   >= 0 ps     PASS
   final  hold buffers (4146 cells)   340.2 um2, 3.67 %   < 10 %    PASS
   final  SLVT cells (1299 of 50260)            2.58 %   <= 25 %   PASS
   scan_flush: PASS
   reset_four_state: PASS

The achieved arrivals of the skew schedule from this run are committed as
``doc/skew_achieved.tsv``.

The release bars passed on the same checkout.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The project's own row for the global-route overflow (27 gcell edges over the
adjusted capacity, run record r06, section 3) stays in the pending list, and
sign-off does not judge it. The two surviving mutants are listed in the
specification, section 11.4.1.
