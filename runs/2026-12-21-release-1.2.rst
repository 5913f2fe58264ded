Release 1.2
===========

Release 1.2 is commit b7b8cd9, tagged v1.2. It is the block laid out afresh from its RTL, with the gap count of release 1.1 folded into the RTL, the pins and outline of release 1.1, and spare cells for metal-only ECOs (doc/plan.rst, Spare cells). The first candidate, commit 25bad15 (run release-1.2), passed sign-off, but its global route overflowed by 2 on M4, and ``make ci`` failed on it. Commit cff69fb mends the CI, and commits 04f84e9 and b7b8cd9 the overflow. Run release-1.2d at b7b8cd9 is the release. The commits after it add the records and the documents and change no stage of the flow.

Sources
-------

Commit fc8b3f5 applied the patches of eco/gap_count to rtl/, model/, tests/cases/ and tb/ with ``--fuzz=0``. To show that the function is release 1.1's, we unpacked tag v1.1 into a scratch folder, let its scripts/eco_source.py write the patched copy, and compared it with the folded files::

    git archive v1.1 | tar -x -C /tmp/v11
    (cd /tmp/v11 && python3 scripts/eco_source.py --eco eco/gap_count --out /tmp/v11_patched)
    for d in rtl tb model tests constraints; do diff -r -q $d /tmp/v11_patched/$d; done

No file differed. design.json differs from the copy's only in the copy's rebased paths. eco/gap_count/ and signoff/oeiras_svd_gap_count.toml then left main (commit 4d2cd0b), and signoff/oeiras_svd_gap_count.limits.toml stays.

Run release-1.2d
----------------

The repository was cloned at b7b8cd9 beside the project's own folder, with no build folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run there (8 threads). It built every stage from synthesis to GDS, ran the project's checks, the clock schedule, the SRAM path report, the hold buffer trace, the hand-off views with their comparison against flat timing and the abstract check, drew the pictures and ran the whole sign-off. It took 41 minutes (2,477 s), with the DRC draws of two other seeds beside its sign-off. The GDS has sha256 b445f08e. The sign-off::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  electrical   13 of 13 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 306 s
    PASS  corners      11 of 11 items passed, 311 s
    PASS  slack        39 of 39 items passed, 312 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  crossings    8 of 8 items passed, 812 s
    PASS  bench        17 of 17 items passed, 872 s
    PASS  macros       15 of 15 items passed, 962 s
    PASS  routing      6 of 6 items passed, 1031 s
    PASS  coverage     3 of 3 items passed, 1085 s
    PASS  rtl          6 of 6 items passed, 1126 s
    PASS  exceptions   3 of 3 items passed, 1437 s
    PASS  constrained  19 of 19 items passed, 1438 s
    PASS  clocks       16 of 16 items passed, 1438 s
    PASS  sdc          22 of 22 items passed, 1438 s
    PASS  power        5 of 5 items passed, 1479 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  mutants      2 of 2 items passed, 1743 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run release-1.1)
     - first candidate (run release-1.2)
     - release 1.2 (run release-1.2d)
   * - setup at SS, func and shift
     - +46.0 ps, +4,372 ps
     - +43.5 ps, +4,393 ps
     - +48.4 ps, +4,372 ps
   * - hold at FF
     - +8.9 ps
     - +7.8 ps
     - +7.8 ps
   * - clk_ch insertion, latest pin at SS
     - 218.0 ps
     - 224.7 ps
     - 224.8 ps
   * - group skew at SS, ch_core, ch_io, ch_sram
     - 22.1, 7.8, 23.4 ps
     - 21.8, 5.2, 19.4 ps
     - 22.1, 5.2, 19.2 ps
   * - group offsets at SS, ch_io and ch_sram
     - -0.6 and -55.7 ps
     - +1.5 and -58.6 ps
     - +1.5 and -58.7 ps
   * - hold buffers
     - 0.72% (605)
     - 0.47% (408)
     - 0.47% (408)
   * - SLVT cells
     - 1.05%
     - 1.03%
     - 1.02%
   * - utilization
     - 54.02%
     - 54.69%, 54.00% without the spare cells
     - 54.79%, 54.11% without the spare cells
   * - placed cells
     - 43,620
     - 45,077, 43,757 without the spare cells
     - 45,423, 44,103 without the spare cells
   * - post-route ECO stage
     - (release 1.0's)
     - 92 resized, 39 added
     - 364 resized, 383 added
   * - IR drop, VDD and VSS
     - 1.26%, 0.94%
     - 1.26%, 0.94%
     - 1.26%, 0.94%
   * - power at TT on the workload
     - 75.7 mW
     - 76.1 mW, 2.9 mW in the clock tree
     - 76.1 mW, 2.9 mW in the clock tree
   * - coverage, lines and branches
     - 96.7%, 93.3%
     - 98.1%, 95.2%
     - 98.1%, 95.2%
   * - global routing overflow
     - not measured (incremental route)
     - 2 on M4
     - 0 on every layer
   * - narrowest trunk spacing, M5, M6, M7
     - 0.024, 0.032, 0.032 um
     - 0.049, 0.066, 0.074 um
     - 0.049, 0.066, 0.074 um
   * - views against flat timing
     - inputs within 0.2 ps, outputs pessimistic up to 28 ps
     - inputs within 0.13 ps, outputs pessimistic up to 29.5 ps
     - inputs within 0.15 ps, outputs pessimistic up to 29.5 ps

Setup is 2.4 ps above and hold 1.1 ps below release 1.0's figures (+46.0 and +8.9 ps), inside the 5 ps allowed. The worst setup path at SS runs from ``u_datapath.u_timing_loop0.frequency_term[0]`` to ``u_datapath.u_symbol_nco.frequency_sum[14]``, and the worst hold path at FF from ``u_datapath.u_timing_loop2.frequency_increment[0]`` to the scan input of ``u_zone_tables.end_zone[1][7]``. The layout is that of the first candidate up to the clock tree: the DEFs written after detailed placement and after the clock tree are byte-identical to those of run rebuild-1.2 below, since the only change ahead of global routing joins the spare cells to the supply nets, which detailed placement did before. From the same tree the routed layout came out with 24.8 ps of setup at SS in the flow's timer, against 25.6 ps, and the post-route ECO stage, which repairs setup to 40 ps, then buffered 49 endpoints with 346 buffers, against 39 buffers in all on the first candidate, and added 37 hold buffers. That is why the cell count and utilization are higher than the first candidate's, and setup at sign-off is 4.9 ps better. The ``ch_core`` chains hold 599 or 600 flops each, the 240 spare flops among them, and the longest chain is 12 flops longer than release 1.1's 588. The abstract LEF is byte-identical to release 1.1's (sha256 3610045f), so pins, outline, blockages and supply straps are unchanged: the new M4 blockage lies in the die margin, inside the abstract's M1 to M8 blockage over the whole block. The spare check found 60 groups of the planned mix, every input on its group's routed tie net, every output open, and every spare flop on a ``ch_core`` leaf and in a chain. The four-state simulations on the RTL, the synthesized and the final netlist passed, and the scan shift simulation flushed all 16 chains. ``make prove-mutants`` passed within ``make checks``.

Global routing
--------------

The global route of the first candidate overflowed by 2 tracks on M4::

    M4              639704        135167           21.13%             1 /  0 /  2
    Total          3969126        720758           18.16%             1 /  0 /  2

The router gave the tightest area as (107.2, 1.1) to (109.4, 3.4) um, at 121% of what detailed routing can fill (tools/log_excerpts.rst).

The two edges lie in the die margin under the bank 1 low seed SRAM. The zone SRAMs block M1 to M4, so the 2.16 um strip between them and the die edge is the only M4 path along the zone row, with 16 tracks of derated capacity, and the nets between the two seed pairs' channels crossed there. M2 was already kept out of that strip (run signoff-6). That place had been the tightest of every layout (117% in release 1.0, with no overflow), and run spare-1 had overflowed there too. A trial that gave M4 its full capacity in the margins made it worse (29 on M4, with the tightest place moved to the top of the bank 0 seed SRAMs). The fix goes the other way: M4 is kept out of the strip under each zone SRAM as well, so that those nets cross on M6 over the SRAMs, which no macro blocks.

- Trial gr-margin-1 (commit 04f84e9's global route stage on the first candidate's tree, the strip up to the core's edge): no overflow on any layer, the tightest place at 115% inside the core, at (86.6, 82.1), and the same slack at every corner as before.
- Run release-1.2c (commit 04f84e9, fresh clone): global routing had no overflow, but detailed routing left 8 violations at the pin corners of the zone SRAMs, spacing to the new strip and one short. The lowest pins of each SRAM lie 0.048 um above the core's edge, and M4 asks 0.072 um of a wide shape. Extraction stopped on the short, and the run ended in the route stage.
- Trial gr-margin-2 (commit b7b8cd9's stage on the same tree, the strip 0.096 um short of the pin edges and of the core's edge): no overflow, detailed routing with 0 violations, and after routing 24.8 ps of setup at SS and 6.6 ps of hold at FF in the flow's timer, against 25.6 and 6.7 ps on the first candidate.

Run release-1.2d then gave the same global route::

    M4              632584        131897           20.85%             0 /  0 /  0
    Total          3962006        721698           18.22%             0 /  0 /  0

Its tightest area lies at (86.6, 82.1) to (88.9, 84.4) um, at 115%.

The incremental route after repair in the same stage wrote no congestion report. The post-route ECO stage's incremental route reported 1 gcell edge 1 track over its derated capacity, with tracks free, where the first candidate's had 19 (tools/log_excerpts.rst). Detailed routing after it ended with 0 violations.

The first candidate, run release-1.2
------------------------------------

Run release-1.2 built commit 25bad15 from a fresh clone with an empty build folder and passed sign-off (28 checks) in 54 minutes, GDS sha256 74599016. Its figures are in the table above. A later fresh clone at 25bad15 on an empty cache (run rebuild-1.2) rebuilt the same GDS, sha256 74599016, with the same overflow of 2 on M4. That run was stopped in its sign-off, after lvs, once the overflow fix was ready.

``make ci`` on a clean checkout at b0ce9da failed in ci-flow with ``2640 supply pins unconnected``. The spare cells are made after the grid's global connection, so their supply pins stayed on no net in the placed database that CI checks, until detailed placement connected them. Every commit from ac44b05, which added the spare cells, to b0ce9da has that fault. Commit cff69fb connects them where they are made, and ci-flow passed on a clean checkout at 04f84e9 (``.ci/run`` with 6 threads, 749 s).

Earlier runs of the release
---------------------------

- release-1.2a (commit e290d41, fresh clone). Sign-off's electrical check failed: 324.5 ps of slew at SS on the output of the new port buffer of ``scan_out[12]``, against 320 ps, on both modes. That buffer stood beside the chain's last flop, drove the long wire to the pin and may not be resized, and the flow's timer had read the slew under the limit. The output buffers now stand at their pins, and the post-route ECO stage repairs to 95% of each slew and capacitance limit (commit 25bad15). Its sign-off was stopped after the corners check. Of its remaining checks, run on the same layout with ``--only`` and an output folder of their own, rtl, power, exceptions, constrained, clocks, sdc and routing passed, and the run was stopped before gatesim, ir, drc and macros had ended, once run release-1.2 had begun.
- release-1.2b (commit edc5e5e, the new testbench) was stopped during global routing, since its flow was that of release-1.2a.

The ECO stage's count of rerouted nets
--------------------------------------

flow/functional_eco.tcl counted 124 rerouted nets on the gap-count ECO where the frozen check counted 141. Its comparison took only each net's length, extent and segment count. One branch of ``_06527_`` had moved four M2 tracks with the same length and extent, and the 16 nets of the removed tie cells were printed but not counted. The stage now compares every segment, patch and via of each wire with its layer and box, and counts a new or removed net that has a wire. We ran it again on the gap-count ECO from a copy of commit 49e11a3 with release 1.0's database: it counted 141, the same nets as a comparison of the routed statements of the two final DEFs, and wrote the same database, DEF and GDS (sha256 601fea72). The frozen check's report gives only the count, so the list was compared with the DEFs and not with sign-off. Two unchanged nets moved by one M2 track in a scratch copy of the stage were counted (143), and a copy of the comparison without vias missed one of them (142).

Mutants
-------

The draws at the default seed and at seeds 1 to 4 and the tests that answer their survivors are in runs/2026-12-21-mutant-draws.rst. Every draw passes both bars on the new testbench.

The survivor of the default draw, ``u_results.commit_timer[2]`` read inverted, is now proved to change no output of svd_results. The equivalence checker gave no answer for it (inconclusive, exit status 2, tools/log_excerpts.rst), with no relation found between the registers, after 480 s on the module and 785 s on the whole block, and with other settings for registers without a reset. It told the bit 0 control apart in 26 s. A formal miter of the RTL and the patched RTL (tests/cases/mutants/, ``make prove-mutants``) then proved it by k-induction at depth 1, in 48 s, with the timer relation (while a result is staged the mutant's timer equals ``t ^ (t[0] << 2)``, and while idle the original equals it with bit 2 clear) and the equality of every other register pair as assertions, all proved. Plain induction and the relation alone ended unknown at depth 20. The bit 0 control fails the same miter at step 67 on ``aborted_count``. The proof covers free inputs and unrelated clk_ch and clk_svc after both resets, with registers that no reset sets starting at 0. It does not cover the netlist or the scan chains, or other power-up states. ``make prove-mutants`` passed at commit 970d406 in 215 s, and again within ``make checks`` of run release-1.2d. The checker's own attempt stays as a make target of its own, named in tools/README.rst, which fails.

DRC draws
---------

The drc check runs the deck on 63 of the die's 315 windows, drawn by seed. On the GDS of release 1.2 (sha256 b445f08e), ``signoff run signoff/oeiras_svd.toml --only drc -j 3 --seed N --out build/signoff/drc_seedN`` was run for seeds 3 to 12, each with its own output folder, two of them beside the sign-off of run release-1.2d and the rest after it. The default draw of that sign-off is the eleventh. Every draw passed with 0 violations. Their markers, 48,475 to 51,963 a draw, lie in 13 to 16 rules, all of which the check counts as broken by stock blocks too. Together the eleven draws checked 207 of the 315 windows, 65.7% of the die: 173 of the 177 windows with more than 100 logic cells, and 15 of the 85 with none, most of them over SRAMs. The 108 unchecked windows hold 1,877 of the 45,423 logic cells (4.1%). The default draw brought 63 windows and seeds 3 to 12 added 44, 22, 22, 14, 14, 9, 11, 3, 2 and 3, so further seeds add little. Along the south edge under the zone row, where the new M4 blockage changed the routing of the die margin, 7 of the 16 windows were checked. The checks write no list of their windows, so each window file was placed on the 21 by 15 grid of the die from the shapes that it holds, three ways: the median of its layers' bounding-box centres, the grid cell that holds most of its shapes' centres, and the grid cell that most of its layers' bounding boxes cover to at least half. The third is counted. They agreed on 692 of the 693 files. The one other, window 62 of seed 12, lies over the east edge of the reader 0 coefficient SRAM, where only the cells across its east edge have shapes, and the first two ways put it on the window east of the one that its routing layers cover. Seed 12 had drawn that window too, so they would have counted 62 windows for that draw. The logic cells per window are the final DEF's placed components without taps, fill, decap and SRAMs. Each draw took 22 to 28 minutes with 3 jobs.

Release 1.1's global routing
----------------------------

The README gave release 1.1's global routing overflow as met. The ECO stage of release 1.1 routed its changed nets with an incremental global route, which prints no overflow table, and it wrote no congestion report. In release 1.2's runs the router wrote that report only where edges were over their capacity, so the absent report suggests none, but no overflow figure was measured on that layout. Release 1.0's global route, from which the ECO started, had none, and the ECO's detailed route ended with 0 violations. The README now says so.

What failed or went unchecked
-----------------------------

- The first candidate's global routing ended with 2 tracks of overflow on M4 (above); release 1.2 has none at global route. Its post-route ECO's incremental route left 1 gcell edge 1 track over the derated capacity, with tracks free.
- Run release-1.2c ended in the route stage with 8 router violations (above).
- ``make ci`` failed at b0ce9da, and every commit from ac44b05 on has the same fault (above).
- Run rebuild-1.2 was stopped in its sign-off after lvs, once the overflow fix was ready.
- The mutant proof covers svd_results in RTL, from reset with registers that no reset sets at 0. The netlist, the scan chains and other power-up states are not covered. The equivalence checker's attempt at the same proof ends with no answer and stays a failing target.
- The draws at seeds 1 to 4 ran on the RTL with the new testbench before run release-1.2, in runs of their own; runs release-1.2 and release-1.2d drew only the default seed.
- The trunk spacing measurement does not model the LEF58 spacing tables or the cut layers, and its reading of the DEF's patches was not compared with the router's.
- The SRAM timing views are typical only, so every slack that touches an SRAM is an estimate.
- Run release-1.2a's sign-off and release-1.2b were stopped before they ended, as above.
- 108 of the 315 windows, 34.3% of the die with 1,877 logic cells, were not checked by DRC on this layout, most of them sparse or over SRAMs.
