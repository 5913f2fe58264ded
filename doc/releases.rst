Oeiras-SVD releases
===================

Each release of Oeiras-SVD is a tagged commit whose ``make signoff``, run on a fresh clone with an empty build folder, gave SIGNOFF PASS. Releases 1.0 to 1.3 are closed at clk_ch 1.0 GHz on the outline and pins fixed at RTL freeze (run signoff-4). Release 1.0 needed no RTL change after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 15 53

   * - release
     - tag
     - commit
     - run
     - change
   * - 1.0
     - v1.0
     - c39194c
     - release-1.0
     - first layout on the frozen outline
   * - 1.1
     - v1.1
     - 44a070b
     - release-1.1
     - gap count in result word 5, as a functional ECO on release 1.0
   * - 1.2
     - v1.2
     - b7b8cd9
     - release-1.2d
     - gap count folded into the RTL, new layout with spare cells
   * - 1.3
     - v1.3
     - 0ba0057
     - release-1.3
     - gap-event count in result word 0, as a change in metal alone on release 1.2
   * - 1.4
     - v1.4
     - 9471ce8
     - release-1.4
     - new layout at clk_ch 0.833 ns, signed off at 1.2 GHz and at 1.0 GHz; the gap-event change in the sources
   * - 1.4.1
     - v1.4.1
     - ab9bc7a
     - release-1.4.1
     - tests added for the mutant survivors and the shortest resets, release 1.4's layout signed off again
   * - 1.5
     - v1.5
     - ec9970e
     - release-1.5
     - power recovery on a new layout: SRAM and pipeline clock gates, per-bank write-data selects and a leakage stage
   * - 1.6
     - v1.6
     - 7f50603
     - release-1.6
     - burst DFTs on the sample at the cursor, word 6 kept before the next wedge restarts the loops, and the SRAM hold checks derated, on a new layout

Release 1.6 is the current release. Its figures stand beside release 1.5's in the README, release 1.4.1's are under Results of release 1.4.1 below and release 1.4's under Results of release 1.4 (runs/2026-12-23-release-1.6.rst, runs/2026-12-22-release-1.5.rst, runs/2026-12-22-release-1.4.1.rst, runs/2026-12-22-release-1.4.rst).

Release 1.0
-----------

Release 1.0 is commit c39194c, tagged v1.0. Run release-1.0 built it from a fresh clone with an empty build folder and signed it off (runs/2026-12-21-release-1.0.rst), and run release-1.1 rebuilt the same GDS. Its trunk rule asked for double width and spacing, which the router did not apply, as release 1.2's measurement found.

Release 1.1
-----------

Release 1.1 is commit 44a070b, tagged v1.1. It added the gap count to result word 5, bits 63 to 56, which is the number of the wedge's gate-high cycles in which ``afe_valid`` was low, saturating at 255 (doc/interface.rst, Result group). The servo controller needs the length of an AFE dropout to judge a wedge's PES.

The change was made as a functional ECO on the release 1.0 layout, with the RTL, model, case and testbench changes as patches that make applied to a copy of the sources, and signed off with its own configuration (runs/2026-12-21-release-1.1.rst, runs/2026-12-21-eco-gap-count.rst). The ECO stage put 85 cells into release 1.0's routed database, removed 16 tie cells, moved and resized no release cell and routed 141 nets again. Its incremental global route wrote no congestion report, so its overflow was not measured.

Release 1.1 left open the mutant bar over all modules at seeds 2 and 3, 119 DRC windows of its layout and the trunk's spacing. Release 1.2 answers the first and the last on its own layout, and has DRC draws of its own.

Release 1.2
-----------

Release 1.2 is commit b7b8cd9, tagged v1.2. The gap count of release 1.1 is part of its RTL, model, cases and testbench (commit fc8b3f5), bit for bit the patched copy that release 1.1's make wrote. The block was laid out afresh from synthesis on the frozen outline, with every pin where release 1.1 has it and with spare cells for metal-only ECOs (doc/plan.rst, Spare cells). Run release-1.2d built it from a fresh clone with an empty build folder and signed it off (runs/2026-12-21-release-1.2.rst).

The first candidate, commit 25bad15 (run release-1.2), also passed sign-off, but its global route overflowed by 2 on M4 and ``make ci`` failed on its placed database, whose spare cells had no supply connection yet. Commits cff69fb, 04f84e9 and b7b8cd9 mend both. Global routing of release 1.2 has no overflow, since M4 is kept out of the die margin under the zone SRAMs, where the first candidate overflowed. The first layouts of the spare cells are in runs/2026-12-21-spare-cells.rst, and the mutant draws in runs/2026-12-21-mutant-draws.rst.

- Spare cells: 60 groups of 22 spares and a tie cell, 1,320 cells in all (240 scan flops and 1,020 gates in RVT and LVT, 189 um2), on a 21.6 um grid and denser over wedge control, the results unit, the ring, the registers and the zone table control. Every point along the rows has a whole group within 30 um, and 36 flops and 152 gates lie within 40 um of the gap count's registers. Utilization is 54.79% with the spares and 54.11% without them (doc/plan.rst, Spare cells).
- Changes of the flow: the pins come from a frozen table, the scan enable tree is repaired for slew with ``scan_en`` free, a synchronizer's first stage is kept off a chain's end under its escaped name, the SRAM clock chains keep each chain's closest pass, every output port has a buffer at its pin, the post-route repair keeps 5% of the slew and capacitance limits in hand, the spare cells join the supply nets where they are made, and global routing keeps M4 out of the die margin under the zone SRAMs.
- The clock trunk's rule is double spacing at the default width. Measured on the routed DEF (``make check-clock-wire``), the narrowest trunk spacing is 0.049, 0.066 and 0.074 um on M5, M6 and M7, against the rule's 0.048 and 0.064 um. The rule of releases 1.0 and 1.1 asked for double width as well, which the layers' width tables lack, so the router wrote their trunk at the default width and spacing: 0.024, 0.032 and 0.032 um.
- The surviving mutant of the default draw is proved to change no output of svd_results by a formal miter (``make prove-mutants``, tests/cases/mutants/README.rst). The equivalence checker gave no answer for it.
- Closed: every target of the specification, the whole sign-off, global routing without overflow at the global route stage, the project's checks (hold buffers, SLVT share, size and outline, spare cells, trunk spacing, clock schedule, four-state and scan shift simulations), the mutant bars at the default draw and at seeds 1 to 4, the views against flat timing at every port, and the abstract, which is byte-identical to release 1.1's.
- Open: the typical-only SRAM views and the SRAM abstracts in the GDS, the view pessimism on outputs (up to 29.5 ps at SS), 108 of the 315 DRC windows (34.3% of the die, 1,877 of its 45,423 logic cells) not checked by DRC on this layout, one gcell edge 1 track over its derated capacity in the post-route ECO's incremental route (tracks free, detailed routing clean), and the equivalence checker's own attempt on the surviving mutant, which ends with no answer (runs/2026-12-21-release-1.2.rst; doc/integration.rst at v1.2, What is left open).

Release 1.3
-----------

Release 1.3 is commit 0ba0057, tagged v1.3. It adds the gap-event count to result word 0, bits 63 to 60. This is the number of gaps of the wedge, a gap being a run of gate-high cycles with ``afe_valid`` low, and it saturates at 15 (doc/interface.rst, Result group). The servo controller judges one long AFE dropout otherwise than many short ones.

At v1.3 the RTL, model, case and testbench changes are patches in eco/gap_events, which make applies to a copy of the sources, and the layout is a change in metal alone on release 1.2's final layout (``make ECO=gap_events``, doc/plan.rst, Post-route ECO). At that tag make builds release 1.2 from its committed sources and then the ECO on it. Run release-1.3 built both from a fresh clone with an empty build folder and signed both off (runs/2026-12-21-release-1.3.rst). The first layouts of the stage are in runs/2026-12-21-spare-eco-gap-events.rst. Release 1.4 folds the change into the sources, bit for bit the patched copy, so the ECO's patches and configuration are no longer on main.

- The change: 8 new registers and 33 gates, mapped by synthesis onto the spare types alone (AO22 8, AOI21 2, INV 12, NAND2 4, NOR2 3, OAI21 4), on 41 spares of 8 groups beside wedge control and the result unit. The four staging registers of word 0 bits 63 to 60 now take the count where they took a tied 0, and their four tie cells stay in place with no load.
- The layout: no cell added, removed, resized or moved, fill included. 62 nets are routed anew, all on M2 and M3, in a scratch layout that holds every other net as fixed wire. New shapes lie on M1 (via pads) to M3, old wire of the nets that now reach new pins leaves M4 to M6, and M7 to M9 are frozen. The stage stops unless the rebuilt release 1.2 GDS has run release-1.2d's hash.
- Spares left: 1,219 of 1,320, with 52 of the 60 groups whole. A whole group of free spares lies within 26.8 um of every point along the rows, the farthest point being (201.3, 66.4) um beside the used groups, and within 0.4 to 27.2 um of every register of the result unit.
- The review of release 1.2's post-route ECO, whose repair kept one bulk buffering pass of 346 setup buffers for 2 ps where the first candidate's was taken back, is in runs/2026-12-21-post-route-eco-1.2.rst, with the change that the next full layout should make.
- The abstract is byte-identical to release 1.2's, the chains keep their order and lengths, and the clocks reach the registers within 0.1 ps of release 1.2. The test patterns must be generated again (doc/integration.rst at v1.3, Release 1.3).
- Closed: both sign-offs (release 1.2 with 28 checks and the ECO with 29, frozen among them), every target of the change (no cell added, removed, resized or moved, 0.03 ps of setup and no hold given up, no overflow in a full global route), the project's checks on the ECO's layout, the bench on the patched RTL and both netlists, the mutant bars at the default draw and seeds 1 to 4 with the set-aside mutant of seed 4 proved harmless, the views against flat timing at every port, and the abstract, byte-identical to release 1.2's.
- Open: DRC window 15,8, which the rerouted net ``_07741_`` crosses, and 106 other windows (1,483 logic cells) unchecked after the budget of ten draws; the clk_ch reference register of the written constraints renamed for an equal one on the same leaf; old wire of 10 nets removed from M4 to M6; a change in the gap-event count that no test sees, resting on reasoning and a bounded check; and release 1.2's open items (doc/integration.rst at v1.3, What is left open).

Release 1.4
-----------

Release 1.4 is commit 9471ce8, tagged v1.4. It lays the block out afresh on the frozen outline with clk_ch at 0.833 ns and signs the one layout off at 1.2 GHz and at 1.0 GHz (doc/plan.rst, 1.2 GHz grade). Run release-1.4 built it from a fresh clone with an empty build folder in 86 minutes and gave SIGNOFF PASS with 28 checks under each configuration (runs/2026-12-22-release-1.4.rst). The GDS has sha256 a00de045.

The listing of release 1.3's database at 0.833 ns had 1,814 endpoints under the 40 ps hand-off margin, the worst at -127.2 ps, all in the symbol NCO and timing loops, the combiner and the capture and interpolators (runs/2026-12-21-paths-1g2.rst). Those stages were restructured without adding a cycle to any loop. The flow gained SLVT in synthesis and repair, setup repair to 40 ps at global route, sizing alone after routing, and a root chain on clk_ch that keeps the insertion near release 1.3's. The gap-event change of release 1.3 became part of the sources.

- Figures at 1.2 and 1.0 GHz: setup +75.9 and +202.5 ps (func), hold +21.0 ps at SS and +6.9 ps at FF, power on the workload 93.6 and 78.4 mW, static drop on VDD 1.50% and 1.26%. SLVT is 17.92% of the cells and the leakage 181.3 uW at TT.
- Closed: both sign-offs, every target of the specification at both grades, the project's checks, the port register arrivals within 5.1 ps of release 1.3's, and the abstract, byte-identical to release 1.3's.
- Open: mutant draw seed 2 caught 24 of 30 over all modules, under the bar of 26, with ten survivors of three draws in the restructured stages and the testbench held as release 1.3 had it. 98 of the 315 DRC windows were not drawn, and a full global route of a scratch copy of the final database ends 1 track over on M2.

Release 1.4.1
-------------

Release 1.4.1 is commit ab9bc7a, tagged v1.4.1. It adds tests and changes no RTL, constraint or flow script, so ``make signoff`` rebuilds release 1.4's GDS byte for byte (sha256 a00de045). Run release-1.4.1 built it from a fresh clone with an empty build folder and gave SIGNOFF PASS with 28 checks at both grades (runs/2026-12-22-release-1.4.1.rst).

- Tests: five new cases and directed phases in eight of the twelve runs, for the ten survivors of release 1.4's draws, the shortest reset of each domain, and the survivors of four held-out draws. Coverage rose to 98.94% of lines and 95.43% of branches.
- Mutants: the default draw catches 30 of 30 and 18 of 20, and seeds 1 to 4 pass both bars. Seeds 5 to 8, drawn once as a held-out measure, caught 104 of 120 and 73 of 80, with seeds 5 and 6 under the bar, and 111 and 78 after their survivors were answered.
- Specification: the one-cycle reset tests showed that the ports go on for two cycles after a reset pin falls, and doc/interface.rst now says that the words and bytes of those cycles belong to what the reset drops (DR-21).
- Records: the readings of release 1.4's database, on the re-route's M2 overflow, the workload power by SRAM, clock gate and unit, and leakage by Vt (runs/2026-12-22-release-1.4-readings.rst).
- Open: three held-out survivors without a test and seven resting on reasoning, two release 1.4 survivors argued not to reach the ports, a one-cycle clk_svc reset inside a clk_ch reset outside the plan's reset rule, and release 1.4's open items.

Release 1.5
-----------

Release 1.5 is commit ec9970e, tagged v1.5. It lays the block out afresh with release 1.4.1's function, locked testbench, pins, outline and SRAMs, and recovers power (doc/plan.rst, Power). Run release-1.5 built it from a fresh clone with an empty build folder and gave SIGNOFF PASS at both grades, with goals of at most 64 and 54 mW on the workload and 1.28 mW of leakage in both configurations (runs/2026-12-22-release-1.5.rst). The trial trees that placed the SRAM gates are in runs/2026-12-22-release-1.5-trial-tree.rst.

- Changes: a clock gate in each SRAM wrapper, open in exactly the SRAM's access cycles and placed at the head of its branch beside the clk_ch pin; 24 pipeline gates in front of 2,990 registers; one write-data select per seed bank; and a leakage stage after the post-route ECO.
- Figures at 1.2 and 1.0 GHz: power 59.32 and 50.08 mW (93.55 and 78.44), leakage 1.222 mW with 62 uW of cells (about 1.32 mW and 158 uW), setup +51.8 and +178.3 ps, hold +24.9 ps at SS and +7.6 ps at FF. SLVT is 3.70% of the cells.
- Closed: both sign-offs with their goals, every target of the specification at both grades, the project's checks, no overflow in the full re-route of the final database, and the abstract, byte-identical to release 1.3's.
- Open: nine mutant survivors listed in tb/pending, one of them a real miss of an SRAM gate's enable prediction that the locked testbench does not reach (seed 1 #106); four branches lost to the gates; the other DRC windows; and the open items of earlier releases that still stand.

Release 1.6
-----------

Release 1.6 is commit 7f50603, tagged v1.6. It lays the block out afresh on the frozen outline and pins, with two faults at the ports of release 1.5 mended and the SRAM hold checks derated (runs/2026-12-23-release-1.6.rst). Run release-1.6 built it from a fresh clone with an empty build folder in 47 minutes and gave SIGNOFF PASS at both grades with the goals of release 1.5. The GDS has sha256 e7cd24f3.

- Changes: each burst DFT takes the decision's sample at the cursor, the tap of reader 0's largest coefficient, in place of u of its own symbol; each entry of the wedge end ring keeps the loop state of a start that comes before its word 6 is taken; the SRAM cells take ``-early 1.10 -cell_check``; the post-route ECO keeps 46 ps of setup; and the clk_svc and clk_ring chains stop at the estimate of release 1.3's arrivals.
- Figures at 1.2 and 1.0 GHz: power 59.60 and 50.32 mW, leakage 1.229 and 1.228 mW with 69 uW of cells, setup +52.0 and +157.2 ps, hold +22.9 ps at SS and +7.0 ps at FF. SLVT is 3.97% of the cells, and 51,689 cells are placed.
- Closed: both sign-offs with their goals, every target of the specification at both grades, the project's checks, the new wedges of the ``bursts`` and ``short_wedges`` cases, which fail on release 1.5's RTL, and the abstract, byte-identical to release 1.3's.
- Open: a full re-route of the final database ends 1 track over on M2 at one gcell edge; the clk_ch port registers lie within 1.2 ps of their 15 ps bound; the mutant survivors and branches of release 1.5; the other DRC windows; and the open items of earlier releases.

Results of releases 1.0 to 1.3
------------------------------

The release 1.2 column is from run release-1.2d at commit b7b8cd9, and the release 1.0 and 1.1 columns are from runs release-1.0 (commit c39194c) and release-1.1 (commit 44a070b). A row that names another run takes its figure from that run. The release 1.3 column is from run release-1.3 at commit 0ba0057, which signed off the gap-event ECO with 29 checks and release 1.2 again with 28 (runs/2026-12-21-release-1.3.rst).

.. list-table::
   :header-rows: 1
   :widths: 18 14 17 17 17 17

   * - target
     - limit
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed with frozen, and release 1.2 again with 28
   * - testbench, 12 runs on the RTL and on the synthesized and final netlists
     - all pass
     - all pass
     - all pass, with the gap-count tests
     - all pass, with the checks added for the mutant draws
     - all pass, with the gap-event tests
   * - throughput, samples per reader per cycle
     - at least 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
   * - coverage, lines and branches
     - 90% each
     - 96.7% and 93.3%
     - 96.7% and 93.3%
     - 98.1% and 95.2%
     - 98.1% and 95.3%
   * - mutants caught, all and control
     - 85% and 70%
     - 100% and 95% (one survivor, listed below)
     - 100% and 95% (the same survivor)
     - 100% and 95% at the default draw (the survivor, proved harmless); seeds 1 to 4 all pass both bars
     - 100% and 95% at the default draw (the same survivor); seeds 1 to 4 all pass both bars
   * - setup at SS with 5% OCV, both modes
     - no negative slack
     - +46.0 ps (func), +4,371 ps (shift)
     - +46.0 ps (func), +4,372 ps (shift)
     - +48.4 ps (func), +4,372 ps (shift)
     - +48.4 ps (func), +4,372 ps (shift)
   * - hold at SS and FF, both modes
     - no negative slack
     - +8.9 ps at FF
     - +8.9 ps at FF
     - +7.8 ps at FF
     - +7.8 ps at FF
   * - clk_ch insertion at every flop and SRAM
     - 350 ps
     - 218.0 ps (SS)
     - 218.0 ps (SS)
     - 224.8 ps (SS)
     - 224.9 ps (SS)
   * - skew within each clk_ch group
     - 80 ps, and the schedule's targets
     - ch_core 22.1, ch_io 7.8, ch_sram 23.4 ps (SS)
     - ch_core 22.1, ch_io 7.8, ch_sram 23.4 ps (SS)
     - ch_core 22.1, ch_io 5.2, ch_sram 19.2 ps (SS)
     - ch_core 22.1, ch_io 5.2, ch_sram 19.2 ps (SS)
   * - group means against doc/skew_schedule.rst
     - within 15 ps
     - ch_io -0.5 ps, ch_sram -55.6 ps against -60 ps (SS)
     - ch_io -0.6 ps, ch_sram -55.7 ps against -60 ps (SS)
     - ch_io +1.5 ps, ch_sram -58.7 ps against -60 ps (SS)
     - ch_io +1.5 ps, ch_sram -58.7 ps against -60 ps (SS)
   * - hold buffers
     - under 8% of cell area
     - 0.72% (605 buffers)
     - 0.72% (605 buffers, none added by the ECO)
     - 0.47% (408 buffers)
     - 0.47% (408 buffers, none added)
   * - SLVT cells
     - at most 32%
     - 1.05%
     - 1.05%
     - 1.02%
     - 1.02% (LVT 30.3%, leakage 49.9 uW at TT)
   * - utilization and outline at RTL freeze
     - 54%, 1.5:1, long side east-west
     - 54.3% on 204.12 x 136.08 um, 1.5:1 (signoff-4); 54.0% at release, die 29,265 um2
     - 54.0% on the frozen outline, die 29,265 um2
     - 54.79% with the spare cells, 54.11% without them, on the frozen outline
     - 54.79% with the spare cells on the frozen outline
   * - routing layers
     - signals M1 to M7, M8 and M9 power
     - signals on M2 to M7, none above
     - signals on M2 to M7, none above
     - signals on M2 to M7, none above
     - signals on M2 to M7, none above; the change on M2 and M3
   * - static IR drop per rail
     - 3%
     - VDD 1.26%, VSS 0.94%
     - VDD 1.26%, VSS 0.94%
     - VDD 1.26%, VSS 0.94%
     - VDD 1.26%, VSS 0.94%
   * - DRC and LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers on the default draw and on 196 of 315 windows over seven draws; LVS clean
     - 0 violations on the default draw and on 207 of 315 windows over eleven draws; LVS clean
     - 0 violations on the default draw and nine further seeds, 208 of 315 windows and 44 of the 45 that the rerouted nets cross; LVS clean
   * - global routing overflow
     - none
     - none on any layer
     - not measured: the ECO's incremental global route wrote no congestion report; release 1.0's route, which it started from, had none
     - none on any layer at global route (the tightest place at 115% of what detailed routing can fill); the post-route ECO's incremental route left 1 gcell edge 1 track over its derated capacity with tracks free, and detailed routing ended with 0 violations. The first candidate, commit 25bad15, overflowed by 2 on M4 (runs/2026-12-21-release-1.2.rst)
     - none on any layer in a full global route of the final database (tightest place 116%)
   * - views against flat timing, every port at SS and FF
     - optimistic by at most 5 ps
     - inputs within 0.2 ps, outputs pessimistic by up to 28 ps
     - inputs within 0.2 ps, outputs pessimistic by up to 28 ps
     - inputs within 0.15 ps, outputs pessimistic by up to 29.5 ps
     - inputs within 0.16 ps, outputs pessimistic by up to 29.5 ps
   * - placed cells
     - about 50,000 planned
     - 43,551 at LMS_TAPS 7, the largest allowed; plan corrected to about 45,000
     - 43,620
     - 45,423, of them 1,320 spare cells (44,103 without)
     - 45,423, the same cells as release 1.2
   * - power on the workload (TT)
     - none
     - 75.7 mW, 66.4 mW of it in the SRAMs at full rate, 2.8 mW in the clock tree
     - 75.7 mW, 2.8 mW in the clock tree
     - 76.1 mW, 66.4 mW of it in the SRAMs at full rate, 2.9 mW in the clock tree
     - 76.1 mW, 66.4 mW of it in the SRAMs at full rate, 2.9 mW in the clock tree
   * - ECO: release cells moved
     - 0
     - not an ECO
     - 0
     - not an ECO
     - 0
   * - ECO: cells added, removed
     - at most 170 and 16
     - not an ECO
     - 85 and 16
     - not an ECO
     - none added or removed: 8 registers and 33 gates on 41 spare cells
   * - ECO: setup at SS and hold at FF given up
     - at most 5 ps each
     - not an ECO
     - none: +46.0 ps and +8.9 ps
     - not an ECO
     - 0.03 ps of setup, no hold
   * - setup at SS and hold at FF against release 1.0
     - at most 5 ps below +46.0 and +8.9 ps
     - +46.0 and +8.9 ps
     - +46.0 and +8.9 ps
     - +48.4 ps (2.4 above) and +7.8 ps (1.1 below)
     - +48.4 ps (2.4 above) and +7.8 ps (1.1 below)
   * - pins and abstract
     - those of release 1.1
     - frozen with the outline
     - abstract identical to release 1.0's
     - abstract LEF byte-identical to release 1.1's (sha256 3610045f)
     - abstract LEF byte-identical to release 1.2's (sha256 3610045f)
   * - spare cells for metal-only ECOs
     - groups within reach of every point (doc/plan.rst)
     - none
     - none
     - 60 groups, 1,320 cells (240 scan flops, 1,020 gates), 189 um2; 4 flops and 17 gates within 30 um of every point along the rows
     - 41 used, 1,219 left; 52 whole groups
   * - clock trunk rule, double spacing on M5 to M7
     - 0.048, 0.064 and 0.064 um
     - 0.024, 0.032 and 0.032 um: the router wrote the trunk at the default width and spacing (measured since on its final DEF, runs/2026-12-21-spare-cells.rst)
     - the same trunk as release 1.0
     - 0.049, 0.066 and 0.074 um
     - 0.049, 0.066 and 0.074 um

The nine SRAMs are abstracts in the GDS of every release, since the kit ships no layout for them, and their timing views are typical only, so every figure that touches them is an estimate. The surviving mutant of the default draw, bit 2 of the result commit timer read inverted, is proved by a formal miter to change no output of svd_results (``make prove-mutants``).

Results of release 1.4.1
------------------------

These figures are from run release-1.4.1 at commit ab9bc7a on release 1.4's layout (runs/2026-12-22-release-1.4.1.rst), and stood in the README until release 1.6. Where the grades differ, a cell gives the 1.2 GHz figure first.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - target
     - limit
     - release 1.4.1 (1.2 / 1.0 GHz)
   * - whole sign-off, goals included
     - SIGNOFF PASS
     - SIGNOFF PASS at both grades, 28 checks each
   * - testbench, 12 runs on the RTL and on the synthesized and final netlists
     - all pass
     - all pass, with the added phases of runs/2026-12-22-release-1.4.1.rst (5 new cases and directed phases in 8 of the 12 runs)
   * - throughput, samples per reader per cycle
     - at least 1.0
     - 1.0
   * - coverage, lines and branches
     - 90% each
     - 98.94% and 95.43%
   * - mutants caught, all and control
     - 85% and 70%
     - default draw 100% and 90%; seeds 1 to 4 pass both bars, drawn at ab9bc7a (seed 2 90% and 95%). Held-out seeds 5 to 8: 104 of 120 and 73 of 80 when first drawn, 111 and 78 after their answers
   * - power on the workload (TT)
     - at most 64 / 54 mW (goals of release 1.5)
     - 93.55 / 78.44 mW, 79.39 / 66.37 mW of it in the SRAMs
   * - leakage at TT, sign-off figure
     - at most 1.28 mW, 1.16 mW of it the SRAM views (goal of release 1.5)
     - about 1.32 mW, 158 uW of it in cells
   * - setup at SS with 5% OCV, both modes
     - no negative slack; 40 ps hand-off margin at 0.833 ns
     - +75.9 / +202.5 ps (func; +239.9 ps at the 1.0 GHz registers), +4,313 ps (shift)
   * - hold at SS and FF, both modes
     - no negative slack
     - +21.0 ps at SS, +6.9 ps at FF
   * - four-state and scan shift simulations
     - pass
     - 0 unknown cycles on the RTL, the synthesized and the final netlist; 16 chains, 9,502 flops
   * - clk_ch insertion at every flop and SRAM
     - 350 ps
     - 232.7 ps (SS)
   * - skew within each clk_ch group
     - 80 ps, and the schedule's targets
     - ch_core 22.1, ch_io 7.7, ch_sram 23.0 ps (SS)
   * - group means against doc/skew_schedule.rst, written per layout
     - within 15 ps
     - ch_io -3.8 ps, ch_sram -60.3 ps against -60 ps (SS)
   * - port register arrivals against release 1.3
     - within 15 ps, each clock
     - +2.2 to +5.1 ps at SS and FF
   * - hold buffers
     - under 8% of cell area
     - 0.65% (634 buffers)
   * - SLVT cells
     - at most 32%
     - 17.92% (LVT 17.41%, leakage 181.3 uW at TT)
   * - utilization and outline at RTL freeze
     - 54%, 1.5:1, long side east-west
     - 57.42% with the spare cells on the frozen outline
   * - routing layers
     - signals M1 to M7, M8 and M9 power
     - signals on M2 to M7, none on M1, M8 or M9
   * - static IR drop per rail
     - 3%
     - VDD 1.50 / 1.26%, VSS 1.13 / 0.94%, SRAMs at each grade's rate
   * - DRC and LVS
     - clean
     - 0 violations on the default draw and nine further seeds, 217 of 315 windows; LVS clean
   * - global routing overflow
     - none
     - none in the layout's own global route; a full re-route of the final database ends 1 track over on M2
   * - views against flat timing, every port at SS and FF
     - optimistic by at most 5 ps
     - no port optimistic by more than 0.11 ps; outputs pessimistic by up to 28.9 ps
   * - placed cells
     - about 50,000 planned
     - 49,276, of them 1,320 spare cells
   * - pins and abstract
     - those of release 1.3
     - abstract LEF byte-identical to release 1.3's (sha256 3610045f)
   * - spare cells for metal-only ECOs
     - groups within reach of every point (doc/plan.rst)
     - 60 whole groups, 1,320 cells; one within 22.2 um of every point along the rows
   * - clock trunk rule, double spacing on M5 to M7
     - 0.048, 0.064 and 0.064 um
     - 0.048, 0.066 and 0.074 um

Results of release 1.4
----------------------

These figures are from run release-1.4 at commit 9471ce8 (runs/2026-12-22-release-1.4.rst), and stood in the README until release 1.5. Release 1.4.1 signed the same GDS off again, and its figures are under Results of release 1.4.1 above. Where the grades differ, a cell gives the 1.2 GHz figure first.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - target
     - limit
     - release 1.4 (1.2 / 1.0 GHz)
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS at both grades, 28 checks each
   * - testbench, 12 runs on the RTL and on the synthesized and final netlists
     - all pass
     - all pass, with release 1.3's runs
   * - throughput, samples per reader per cycle
     - at least 1.0
     - 1.0
   * - coverage, lines and branches
     - 90% each
     - 98.6% and 94.6%
   * - mutants caught, all and control
     - 85% and 70%
     - default draw 93.3% and 90%; seeds 1, 3 and 4 pass both bars; seed 2 80% over all modules, under the bar
   * - setup at SS with 5% OCV, both modes
     - no negative slack
     - +75.9 / +202.5 ps (func; +239.9 ps at the 1.0 GHz registers), +4,313 ps (shift)
   * - hold at SS and FF, both modes
     - no negative slack
     - +21.0 ps at SS, +6.9 ps at FF
   * - four-state and scan shift simulations
     - pass
     - 0 unknown cycles on the RTL, the synthesized and the final netlist; 16 chains, 9,502 flops, shifted on the final netlist
   * - clk_ch insertion at every flop and SRAM
     - 350 ps
     - 232.7 ps (SS)
   * - skew within each clk_ch group
     - 80 ps, and the schedule's targets
     - ch_core 22.1, ch_io 7.7, ch_sram 23.0 ps (SS)
   * - group means against doc/skew_schedule.rst, written per layout
     - within 15 ps
     - ch_io -3.8 ps, ch_sram -60.3 ps against -60 ps (SS)
   * - port register arrivals against release 1.3
     - within 15 ps, each clock
     - +2.2 to +5.1 ps at SS and FF
   * - hold buffers
     - under 8% of cell area
     - 0.65% (634 buffers)
   * - SLVT cells
     - at most 32%
     - 17.92% (LVT 17.41%, leakage 181.3 uW at TT)
   * - utilization and outline at RTL freeze
     - 54%, 1.5:1, long side east-west
     - 57.42% with the spare cells on the frozen outline, reported and not held after the freeze
   * - routing layers
     - signals M1 to M7, M8 and M9 power
     - signals on M2 to M7, none on M1, M8 or M9
   * - static IR drop per rail
     - 3%
     - VDD 1.50 / 1.26%, VSS 1.13 / 0.94%, SRAMs at each grade's rate
   * - DRC and LVS
     - clean
     - 0 violations on the default draw and nine further seeds, 217 of 315 windows; LVS clean
   * - global routing overflow
     - none
     - none in the layout's own global route; a full re-route of the final database ends 1 track over on M2
   * - views against flat timing, every port at SS and FF
     - optimistic by at most 5 ps
     - no port optimistic by more than 0.11 ps; outputs pessimistic by up to 28.9 ps
   * - placed cells
     - about 50,000 planned
     - 49,276, of them 1,320 spare cells
   * - power on the workload (TT)
     - none
     - 93.6 / 78.4 mW, 79.4 / 66.4 mW of it in the SRAMs, 4.2 / 3.5 mW in the clock network
   * - pins and abstract
     - those of release 1.3
     - abstract LEF byte-identical to release 1.3's (sha256 3610045f)
   * - spare cells for metal-only ECOs
     - groups within reach of every point (doc/plan.rst)
     - 60 whole groups, 1,320 cells; one within 22.2 um of every point along the rows
   * - clock trunk rule, double spacing on M5 to M7
     - 0.048, 0.064 and 0.064 um
     - 0.048, 0.066 and 0.074 um

Rebuilding a release
--------------------

We rebuild a release from its tag in a fresh clone of its own, placed beside the project's checkout, because the sign-off's lock check reads the locked files from beside the checkout that it runs in. In that clone, after ``git checkout`` of the tag, ``make signoff`` builds and signs off the following.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - tag
     - commit
     - what ``make signoff`` builds
   * - v1.0
     - c39194c
     - release 1.0
   * - v1.1
     - 44a070b
     - release 1.0, then the gap-count ECO of release 1.1 on it
   * - v1.2
     - b7b8cd9
     - release 1.2 alone
   * - v1.3
     - 0ba0057
     - release 1.2, then the gap-event ECO of release 1.3 on it
   * - v1.4
     - 9471ce8
     - release 1.4, signed off under signoff/oeiras_svd_1g2.toml and signoff/oeiras_svd.toml
   * - v1.4.1
     - ab9bc7a
     - release 1.4's layout, signed off under both configurations with the tests of release 1.4.1
   * - v1.5
     - ec9970e
     - release 1.5, signed off under both configurations with the power and leakage goals

Main rebuilds none of releases 1.0 to 1.3, since the gap-event change is now part of its sources.

Note that a rebuild at an older tag is judged against the locked files of today, not those of its release. They now hold the limits files, those of the 1.2 GHz grade among them, which tags before v1.4 lack, and the testbench and workload case of release 1.4.1, which tags before v1.4.1 lack, so the lock item fails in a rebuild at such a tag. The other checks of each release are recorded in runs/ as its release run gave them.
