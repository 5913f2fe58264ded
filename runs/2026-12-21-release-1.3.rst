Release 1.3
===========

Release 1.3 is commit 0ba0057, tagged v1.3. It adds the gap-event count to result word 0, bits 63 to 60 (doc/interface.rst, Result group), as a change in metal alone on the final layout of release 1.2: the RTL, model, case and testbench changes are the patches of eco/gap_events, and the layout is the stage of ``make ECO=gap_events`` (doc/plan.rst, Post-route ECO). Run release-1.3 at 0ba0057 is the release. The commits after it add the records and documents, a mutant proof and the package that CI needs for the ECO's bench, and change no stage of the flow.

The reason for the change after the freeze is the servo controller's: the gap count of word 5 says how many gate-high cycles the AFE dropped, not whether one long dropout or many short ones, which it judges differently.

Run release-1.3
---------------

The repository was cloned at 0ba0057 beside the project's own folder, with no build folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run there (8 threads). It built release 1.2 from synthesis to GDS, ran its checks, views and whole sign-off, then wrote the patched copy of the sources, synthesized it, ran the ECO stage and the checks, views and pictures on the ECO's layout, and the ECO's whole sign-off. It took 74 minutes (4,439 s), with DRC draws of other seeds beside it. A first attempt (run release-1.3a) was cloned under /var/cache, where the lock check found no locked folder to compare, and was stopped once release 1.2 had passed everything else.

Release 1.2 was rebuilt with the GDS of run release-1.2d (sha256 b445f08e), which the ECO stage checks before it starts. Its sign-off::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   13 of 13 items passed, 292 s
    PASS  slack        39 of 39 items passed, 303 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  crossings    8 of 8 items passed, 481 s
    PASS  macros       15 of 15 items passed, 704 s
    PASS  routing      6 of 6 items passed, 864 s
    PASS  rtl          6 of 6 items passed, 875 s
    PASS  power        5 of 5 items passed, 939 s
    PASS  coverage     3 of 3 items passed, 966 s
    PASS  bench        17 of 17 items passed, 990 s
    PASS  exceptions   3 of 3 items passed, 1095 s
    PASS  constrained  19 of 19 items passed, 1096 s
    PASS  clocks       16 of 16 items passed, 1096 s
    PASS  sdc          22 of 22 items passed, 1096 s
    PASS  ir           2 of 2 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  gatesim      24 of 24 items passed, 1519 s
    PASS  mutants      2 of 2 items passed, 1619 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  frozen       12 of 12 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 239 s
    PASS  slack        39 of 39 items passed, 247 s
    PASS  corners      11 of 11 items passed, 257 s
    PASS  crossings    8 of 8 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  coverage     3 of 3 items passed, 498 s
    PASS  exceptions   3 of 3 items passed, 585 s
    PASS  constrained  19 of 19 items passed, 586 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  sdc          22 of 22 items passed, 586 s
    PASS  equiv        6 of 6 items passed, 647 s
    PASS  routing      6 of 6 items passed, 748 s
    PASS  bench        17 of 17 items passed, 787 s
    PASS  power        5 of 5 items passed, 842 s
    PASS  macros       15 of 15 items passed, 923 s
    PASS  rtl          6 of 6 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  gatesim      24 of 24 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oeiras_svd_gap_events: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 in this run
     - release 1.3 (the ECO)
   * - setup slack at SS, func and shift
     - +48.42 ps, +4,372 ps
     - +48.39 ps, +4,372 ps
   * - hold slack at FF
     - +7.79 ps
     - +7.79 ps
   * - clk_ch latency and skew (sign-off)
     - 200.4 ps, 21.7 ps
     - 200.4 ps, 21.7 ps
   * - power on the workload (TT)
     - 76.07 mW
     - 76.07 mW
   * - static IR drop, VDD and VSS
     - 1.26% and 0.94%
     - 1.26% and 0.94%
   * - signal wire
     - 404,480 um
     - 405,325 um
   * - DRC on the default draw
     - 0 violations, 48,475 markers of stock rules
     - 0 violations, 48,475 markers of stock rules
   * - GDS sha256
     - b445f08e
     - 240b803e
   * - abstract LEF sha256
     - 3610045f
     - 3610045f

Sign-off of the ECO
-------------------

- frozen: 12 of 12 items passed against release 1.2's final DEF: base_layers, ports, pins, pin_order, outline and clock_tree with 0 changes, and M7, M8, M9, V6, V7 and V8 with 0 changes. The check counted 62 rerouted nets, as the stage printed.
- goals: cells added, removed, resized and moved 0 (at most 0 each), setup slack 0.048387 ns (at least 0.0434) and hold slack 0.007785 ns (at least 0.0028), with the locked goals on throughput and die area.
- bench (17 of 17), coverage (3 of 3), mutants (2 of 2) on the patched copy, and gate simulation (24 of 24) on the synthesized and the ECO's final netlists.
- equiv and rtl: the final netlist equals the patched synthesized netlist and the patched RTL, although the 8 flops that hold ``gap_events[3:0]`` and ``result_gap_events[3:0]`` keep their spare names.
- record: 14 figures of each configuration were written to runs/signoff.csv. The rows of release 1.2 were written again with the values of run release-1.2d.

Project checks on the ECO's layout
----------------------------------

All ran in run release-1.3 on the ECO's final layout (``make ECO=gap_events signoff`` from the top-level target) and passed:

- Stage comparison with release 1.2: 0 cells added, removed, resized or moved, 62 nets rerouted (33 new, 8 tie nets of the used groups, 4 tie nets of the staging bits, 8 chain links from the used flops and 9 nets of the release that now reach new pins), 0 router violations in the scratch route and on the filled layout, 0 antenna violations. New shapes lie on M1 (via pads) to M3; 10, 3 and 2 nets lose wire on M4, M5 and M6.
- Flow's timer after extraction: setup +39.8 ps at SS and hold +7.9 ps at FF, as on release 1.2. The worst new path keeps 228.3 ps of setup and the least hold through a used spare is 21.0 ps (``result_gap_events[0]`` on spare_g43_flop_r1). No new cell was near-critical in the timing pass (worst estimate 274.7 ps), so only the OAI21 cells and one AO22 take LVT spares.
- Clock schedule at SS: ch_core mean 195.0 ps, skew 22.1 ps, insertion 224.9 ps; ch_io offset +1.5 ps, skew 5.2 ps; ch_sram offset -58.7 ps against -60 ps, skew 19.2 ps. At FF the ch_core skew is 16.4 ps. Every figure is within 0.1 ps of release 1.2's.
- Hold buffers 0.47% of cell area (408, none added), SLVT 1.02% of cells, outline and utilization (54.79% with the spare cells, 54.11% without), trunk spacing 0.049, 0.066 and 0.074 um on M5 to M7.
- check-spares: 41 spares used, each listed with the cell that it serves, 1,219 left, 52 of the 60 groups whole. From every point along the rows a whole free group lies within 26.8 um, the farthest point being (201.3, 66.4) um beside the used groups, and from the result unit's registers within 0.4 to 27.2 um. Within 30 um of the gap count's registers 20 free spare flops and 82 free spare gates remain.
- check-spare-refusal: the assignment stops on the 94-XOR2 case beside the result unit.
- check-overflow: a full global route of a scratch copy of the final database, all signal wires removed, with the flow's layer adjustments, trunk rule and margin blockages, found no overflow on any layer. The tightest place is (57.0, 0.0) um at 116% of what detailed routing can fill, and the last iteration's line reads 1 track on 1 gcell edge with no edge short of tracks. The same route of release 1.2's final database (``make check-overflow``, on the same rebuild) found no overflow, tightest at the same place at 114%. The ECO's own global route, in the scratch layout with every other net held, sees the held wires as free space and measures no overflow.
- Four-state simulations on the RTL, the synthesized and the final netlists: no unknown control output after reset. Scan shift through every chain of release 1.2's chain file on the final netlist: passed.
- Mutant proofs: commit_timer[2] proved and commit_timer[0] told apart.
- Views against flat timing at every port: inputs within 0.16 ps at SS and FF, outputs pessimistic by up to 29.5 ps (``scan_out[15]`` at SS). Abstract check: 156 signal pins, VDD and VSS as in the final DEF, and the abstract LEF byte-identical to release 1.2's (sha256 3610045f).
- The written constraints of the ECO keep every budget but name ``u_results.u_fifo.entry0_high[67]`` as clk_ch's reference register where release 1.2's name ``entry0_high[11]``. The two share a clock leaf and their arrivals differ by 0.01 ps at most. The skew schedule reached differs from release 1.2's by 0.1 ps at most.

Testbench of the change
-----------------------

eco/gap_events/tests.patch changes the reference model, its self-check, the generated cases and the testbench (files: model/README.rst, block.py, gen_cases.py, selfcheck.py; tb/svd_tb_case_player.sv, svd_tb_channel.sv, svd_tb_contention_runs.sv, svd_tb_reset_runs.sv, svd_tb_servo.sv; tests/cases/README.rst and the generated files of seven case folders). The bench keeps its 12 runs. Every group of a case is compared with the model, bits 63 to 60 of word 0 included, and every group that a run checks must have a gap-event count that is 0 exactly when the gap count is and never larger.

- Cases: 15 one-cycle gaps one valid cycle apart, from the first gate-high cycle to the last, then 16 gaps (bursts); 40 one-cycle gaps (negative_tap); two-reader wedges with 1, 3 and 18 gaps (two_reader); a dropout from a wedge's last cycles through 8 gate-low cycles into the next wedge's first, and gaps in an aborted wedge (short_wedges); gaps in dropped and aborted wedges and a dropout across an abort (backpressure); a 1,000-cycle dropout as one gap (long_wedge).
- Directed runs: a gap running from before the start pulse, exactly 15, 16 and 40 gaps and a gap of 385 cycles (smoke); the gap across an abort counted once in the new wedge (contention); a clk_ch reset in mid-gap, with the groups in delivery carrying their counts and an access in the first clk_ring cycle after the reset (reset_ch); the group dropped in a clk_svc reset and the first group after it (reset_svc); a clk_ring reset in mid-gap with a STATUS read in the first clk_ring cycle after it (reset_ring).

Each run was made with ``signoff run signoff/oeiras_svd_gap_events.toml --only ...`` and 4 jobs after ``make eco-sources``:

.. list-table::
   :header-rows: 1

   * - run folder (build/signoff/)
     - checks
     - result
   * - bench_ge_final
     - lock, design, bench, coverage, mutants
     - all pass; lines 98.095% (1,030 of 1,050), branches 95.289% (445 of 467); mutants all 30 of 30, control 19 of 20 (the proved commit_timer[2] survivor)
   * - bench_ge_final_seed1 to seed4
     - mutants at seeds 1 to 4
     - all pass both bars: all 28, 28, 29 and 29 of 30, control 20, 19, 19 and 20 of 20

The 9 lines and 4 branches that the change adds are all covered. No drawn mutant lies in the counter. At seed 4 the check set one control mutant aside by its own rule, without a proof: the enable of ``result_gap_events`` stuck at 1. ``make prove-mutant-gap_events_enable`` (commit 519e6fd) proves it harmless by k-induction, and its control, the enable stuck at 0, is told apart (tests/cases/mutants/README.rst). The other survivors of seeds 1 to 4 are those of release 1.2, in logic that the change does not touch (runs/2026-12-21-mutant-draws.rst).

The checks were seen to fail on bad input: release 1.2's bench on the patched RTL failed 10 of its 12 runs (for instance a header with unlisted bits set), a model that wraps the count instead of holding it at 15 failed the self-check, as did one that carries ``afe_valid`` into a new wedge, and eight changed copies of the counter (no saturation, saturation at 14, every gap cycle counted, a gap ending with the gate missed, no restart at a wedge start, the field's bits rotated, bit 63 stuck at 0) were each caught by 4 to 11 runs of a scratch build of the bench. One change was seen by no run: ``gap_run_ends`` without its ``~symbol_first[8]`` term, which changes only the count of an aborted wedge for one cycle. It is listed with its reasoning and a bounded check in tests/cases/mutants/README.rst, not proved.

DRC
---

The drc check runs the deck on 63 of the die's 315 windows (a grid of 21 by 15 windows of 9.93 by 9.36 um), drawn by seed and favouring windows with more wire. Besides the default draw of run release-1.3, nine seeds were drawn on the same GDS (sha256 240b803e, checked before and after each draw) with ``signoff run signoff/oeiras_svd_gap_events.toml --only drc -j 3 --seed N --out build/signoff/ge13_drc_seedN``, two side by side, 21 to 25 minutes each: ten draws in all. Every draw passed with 0 violations. Their 48,475 to 51,961 markers lie in 13 to 16 rules that the check counts as broken by stock blocks too, and on each seed that release 1.2 also drew they number 0 to 8 fewer than there.

The windows of each draw were located from the shapes of its clips as for release 1.2, and all three ways agreed on every one of the 630 clips. Each seed that release 1.2 had drawn (3, 4, 5, 7, 9 and 10), and the default draw, took exactly release 1.2's windows, whose lists were rebuilt from release 1.2's kept draw folders. The 62 rerouted nets cross 45 windows with new or removed wire (40 with new wire, 33 with old, 5 with old wire alone, the removed run of ``_11147_``). The seeds were chosen in the order that adds most crossed windows to the default draw's 15 on release 1.2's record (3, 4, 5, 9, 7 and 10, for 43), and the rest of the budget went to new seeds 13, 14 and 15, of which 13 drew window 20,7.

.. list-table::
   :header-rows: 1

   * - draw
     - markers
     - crossed windows drawn
     - new to the union
   * - default (run release-1.3)
     - 48,475
     - 15
     - 15
   * - seed 3
     - 51,331
     - 18
     - 13
   * - seed 4
     - 50,162
     - 18
     - 6
   * - seed 5
     - 50,222
     - 14
     - 3
   * - seed 9
     - 49,248
     - 15
     - 3
   * - seed 7
     - 51,961
     - 11
     - 2
   * - seed 10
     - 49,202
     - 13
     - 1
   * - seed 13
     - 49,696
     - 15
     - 1
   * - seed 14
     - 48,534
     - 15
     - 0
   * - seed 15
     - 49,439
     - 17
     - 0

Together the ten draws checked 208 of the 315 windows (66.0%) and 44 of the 45 crossed windows. Window 15,8 (148.89 to 158.81 um by 74.88 to 84.24 um), which ``_07741_`` crosses with its new and its old wire, was drawn by no draw and is unchecked by DRC. The 107 unchecked windows hold 1,483 of the 45,423 logic cells (3.3%, counted by each cell's lower-left corner, without taps, fill, decap and SRAMs). Crossing was judged on the window cells alone, and the markers' places were not mapped to nets.

What failed or went unchecked
-----------------------------

- Window 15,8, which the rerouted net ``_07741_`` crosses, and 106 other windows (107 in all, 1,483 logic cells) were not checked by DRC on this layout. The draw budget of ten was spent.
- The written constraints name another reference register for clk_ch than release 1.2's (``entry0_high[67]`` for ``entry0_high[11]``, on the same leaf), and the skew schedule reached moves by up to 0.1 ps. Budgets, clocks and exceptions are unchanged.
- Nets of release 1.2 that now reach new pins were routed anew on M2 and M3, so M4 to M6 change by removed wire on 10, 3 and 2 nets. Keeping their old wire would have needed the router to extend a routed net, which it does not.
- The scratch layout's own global route measures no overflow, since it sees the held nets as free space; overflow comes from the full global route of ``make check-overflow``.
- The set-aside control mutant of seed 4 is proved harmless after the run (commit 519e6fd). The change ``gap_run_ends`` without ``~symbol_first[8]``, which no test sees, rests on reasoning and a bounded check of 30 cycles.
- Carried from release 1.2: the typical-only SRAM views and the SRAM abstracts in the GDS, the views' output pessimism (up to 29.5 ps at SS), the post-route ECO's one gcell edge over derated capacity, and the equivalence checker's own attempt on the commit_timer[2] mutant, which ends with no answer.
