Release 1.1
===========

Release 1.1 is commit 44a070b, tagged v1.1. It is release 1.0 with the gap count in result word 5 (doc/interface.rst, Result group), made as a functional ECO on the release 1.0 layout (runs/2026-12-21-eco-gap-count.rst). The commits after it change documents and run records, and the ECO stage's name lookup, whose fallback called itself where a name was missing from the database. That path never ran, and the stage rebuilt the same GDS after the fix.

Run release-1.1
---------------

We cloned the repository at 44a070b beside the project's own folder, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads. It rebuilt release 1.0 from synthesis to GDS, ran its project checks, views and sign-off, then wrote the patched copy of the sources, synthesized it, ran the functional ECO stage on release 1.0's post-route database, filled the ECO layout and streamed its GDS, and ran the same checks, the views, the pictures and the ECO's sign-off. It took 66 minutes (6 hours 48 minutes of processor time), with DRC runs of other seeds beside it. Release 1.0 came out identical to run release-1.0 (the same GDS) and again gave SIGNOFF PASS with 28 checks. The GDS of the ECO layout is the one of run eco-4.

The ECO stage printed::

    ECO nothing to repair
    FIGURE eco_cells_repaired 0
    FIGURE eco_cells_added 85
    FIGURE eco_cells_removed 16
    FIGURE eco_nets_rerouted 124

The sign-off of signoff/oeiras_svd_gap_count.toml::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 84 s
    PASS  design       14 of 14 items passed, 186 s
    PASS  crossings    8 of 8 items passed, 224 s
    PASS  frozen       7 of 7 items passed, 243 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  electrical   13 of 13 items passed, 274 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  corners      11 of 11 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 643 s
    PASS  constrained  19 of 19 items passed, 682 s
    PASS  clocks       16 of 16 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 683 s
    PASS  sdc          22 of 22 items passed, 683 s
    PASS  bench        17 of 17 items passed, 684 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  rtl          6 of 6 items passed, 859 s
    PASS  macros       15 of 15 items passed, 876 s
    PASS  power        5 of 5 items passed, 1156 s
    PASS  gatesim      24 of 24 items passed, 1205 s
    PASS  ir           2 of 2 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oeiras_svd_gap_count: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst paths and drop, from the run's report.json::

    setup/func/SS  0.046024 ns (at least 0), u_datapath.u_combiner.lane[1].tap_unit[2].u_tap.accumulator[10]$_SDFFE_PP0P_/QN to u_datapath.u_combiner.reader_rows[1][0][6]$_DFF_P_/D
    hold/func/FF   0.008853 ns (at least 0), u_datapath.u_timing_loop0.frequency_increment[0]$_DFF_P_/QN to u_datapath.u_timing_loop0.frequency_term[3]$_SDFF_PP0_/SI
    drop/VDD       1.2567 % (at most 3), 8.8 mV at u_datapath.u_interp0.u_coef_ram.u_macro (10.52, 127.44)

The frozen check gave cells_added 85, cells_removed 16, cells_resized 0, cells_moved 0 and nets_rerouted 141. Its count of rerouted nets is larger than the stage's own 124, which compares each net's wire length, extent and segment count and so misses a net whose wire changed shape within them. The 141 is the one to use.

ECO targets
-----------

The ECO's targets are goals of signoff/oeiras_svd_gap_count.toml. The bound on added cells comes from the patch's synthesized size: scripts/eco_cones.py takes 85 cells from the patched netlist (24 registers and 61 gates where it differs from the start database), and we allow one repair buffer for each, 170. The bound on removed cells is the 16 tie cells that held the FIFO's word 5 bits at 0, which the patched netlist does not have.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - release-1.1
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 170
     - 85
   * - cells removed
     - at most 16
     - 16
   * - setup at SS, no more than 5 ps below release 1.0's +46.0 ps
     - at least +41.0 ps
     - +46.0 ps
   * - hold at FF, no more than 5 ps below release 1.0's +8.9 ps
     - at least +3.9 ps
     - +8.9 ps

The worst setup and hold paths are those of release 1.0. Among the 24 new registers, the flow's timer read no setup end under its 40 ps margin and no hold end under 5 ps after routing, so the repair of the new logic had nothing to do.

Project checks on the ECO layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - clock schedule at SS (ch_io, ch_sram offsets; skews)
     - -0.5, -55.6 ps; 22.1, 7.8, 23.4 ps
     - -0.6, -55.7 ps; 22.1, 7.8, 23.4 ps
   * - hold buffers
     - 0.723% (605)
     - 0.722% (605)
   * - SLVT share
     - 1.05%
     - 1.05%
   * - utilization, placed cells
     - 53.98%, 43,551
     - 54.02%, 43,620
   * - four-state simulation, unknown control outputs after reset
     - 0 cycles (RTL and netlist)
     - 0 cycles (RTL and netlist)
   * - scan shift through every chain
     - 16 chains, 7,905 flops, none broken
     - 16 chains, 7,929 flops, none broken
   * - views against flat timing, largest optimism
     - +0.11 ps
     - +0.11 ps
   * - abstract in a top of one instance
     - pass
     - pass

The SRAM paths of release 1.1 equal those of release 1.0 but one, 0.1 ps less setup into the coefficient SRAM of reader 1. The abstract LEF is the same file in both releases.

DRC on further windows
----------------------

The drc check runs the deck on 63 of the die's 315 windows, drawn by seed. On the GDS of release 1.1 (sha256 601fea72...) we ran ``signoff run signoff/oeiras_svd_gap_count.toml --only drc -j 3 --seed N`` for seeds 3 to 8 and the default draw, each with its own output folder. Every run passed, with 0 violations. Their markers lie in 16 rules, all of which the check counts as broken by stock blocks too. Together they checked 196 of the 315 windows, 62.2% of the die, among them all 11 windows where cells differ from release 1.0. The draw favours dense windows: 171 of the 178 windows with more than 100 logic cells were checked, and 14 of the 87 with none, most of them over SRAMs. Seeds 5 to 8 added 6 to 13 new windows each. The checks write no list of their windows, so we placed each window file on the 21 by 15 grid of the die from the shapes and markers that it holds, two ways that agreed. Runs of the default draw and seeds 1 and 2 began on the earlier layout eco-2 and are not counted.

What failed or went unchecked
-----------------------------

- Mutants at seeds 2 and 3 missed the 85% bar on all modules (83.3% and 73.3%), on the ECO's bench and equally on release 1.0's, with the same survivors in the burst DFT, ACS, interpolator, LMS tap, capture and ring logic. No drawn mutant at seeds 1 to 3 fell in the new logic. The default draw put two there, both caught, and nine mutants of the counter built by hand were all caught.
- 119 of the 315 windows, 37.8% of the die, were not checked by DRC on this layout, most of them sparse or over SRAMs.
- The SRAM views remain typical only, so the SRAM paths and power are estimates, as in release 1.0.
