Paths at 0.833 ns and the first layouts of the 1.2 GHz grade
============================================================

Release 1.4 lays the block out afresh with clk_ch at 0.833 ns. Before any new layout, we timed release 1.3's final database with the 0.833 ns constraints, listed every endpoint short of the hand-off margin, and then ran the flow as it stood with the Vt plan at 0.833 ns. Slacks marked "flow" are the flow's own timer. The others are sign-off's.

Release 1.3 at 0.833 ns
-----------------------

``scripts/short_paths.tcl`` timed the final layout of release 1.3 (rebuilt at v1.3, its GDS being run release-1.3's) with its own parasitics at SS, under constraints/oeiras_svd_1g2_func.sdc and a margin of 40 ps. It found 1,814 clk_ch endpoints under the margin, 1,404 of them under 0 ps and 562 under -60 ps, that is, short of the margin by more than the 100 ps that the architecture gives Vt and sizing. The worst is -127.2 ps. The paths were closed at 1.0 ns to about +48 ps, and repair had stopped at its margin, so a wall of near-equal paths moved down together. Almost every cell on them was LVT already.

Endpoints under -60 ps, by register and stage (timing loop edges as in doc/plan.rst, Timing loop):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoint registers
     - stage
     - endpoints
     - worst slack
   * - combiner
     - ``equalized7``
     - edge 7, equalizer sum and saturation
     - 12
     - -127.2 ps
   * - combiner
     - ``reader_rows``
     - edge 6, products in carry-save form
     - 275
     - -126.8 ps
   * - symbol NCO
     - ``step``, ``step_was_clamped``
     - step register, nominal plus mean frequency, clamped
     - 18
     - -125.4 ps
   * - symbol NCO
     - ``frequency_sum``
     - sum of the readers' frequency terms as they load at edge 9
     - 16
     - -123.6 ps
   * - interpolators
     - ``product_rows``
     - edge 3, products of window and coefficients
     - 191
     - -123.3 ps
   * - wedge control
     - ``symbol_count``, ``adapting_ahead``, ``slot_theta_clamped``
     - outside the loops
     - 16
     - -120.2 ps
   * - interpolators
     - ``sample``
     - edge 5, gained sample u
     - 30
     - -119.7 ps
   * - position
     - ``remainder``, ``divisor``, ``cross_check``
     - divider of the result unit, outside the loops
     - 24
     - -118.5 ps
   * - timing loops
     - ``phase``
     - edge 0, reader phase from the NCO
     - 36
     - -114.0 ps
   * - Viterbi
     - ``branch_best10``, ``result_track``, ``metric1``, ``survivor1``, ``position1``, ``bit10``
     - track ID detector, add-compare-select recursion
     - 62
     - -108.3 ps
   * - interpolators
     - ``interpolated``
     - edge 4, interpolated sample y
     - 30
     - -103.4 ps
   * - timing loops
     - ``tau``
     - edge 10, phase offset
     - 63
     - -97.5 ps
   * - burst DFTs
     - ``in_phase``, ``quadrature``, ``larger``, ``smaller``, ``sample_times45``
     - outside the loops
     - 142
     - -89.9 ps
   * - combiner
     - tap ``accumulator``, ``tap_saturated10``, ``negation_count``
     - edge 10, tap update
     - 389
     - -88.7 ps

The zone tables (-53.6 ps), register file (-45.0 ps) and capture (-39.3 ps) were short by less than 100 ps. The full listing, with the cells of each path, is written by the script as a tab-separated file.

SRAM paths of all nine SRAMs at 0.833 ns (``scripts/sram_paths.tcl``, worst of each direction):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - into, setup at SS
     - out, setup at SS
     - into, hold at FF
     - out, hold at FF
   * - coefficient SRAMs (3)
     - +34.7 to +70.8 ps
     - +250.4 to +260.0 ps
     - +67.6 to +70.7 ps
     - +128.5 to +134.1 ps
   * - zone SRAMs (6)
     - -36.9 to +4.7 ps
     - +156.5 to +266.4 ps
     - +57.9 to +81.8 ps
     - +123.3 to +161.3 ps

The input paths are the short ones. Those of the zone SRAMs start at the clk_ch reset synchronizer and at ``end_valid``, the enables and addresses of the write-back, and those of the coefficient SRAMs at the ring response toggle, the host's access. The read paths keep over 150 ps, so a ch_sram offset earlier than -60 ps would only take time from the inputs.

First layouts at 0.833 ns
-------------------------

Run 1g2-att1 (commit 749b690, 8 threads) ran the flow as it stood on the release 1.3 RTL with three changes, each from the plan. Synthesis and repair may map onto SLVT (doc/plan.rst, Vt plan), setup is repaired to the 40 ps hand-off margin at global route, and the post-route repair only sizes, as runs/2026-12-21-post-route-eco-1.2.rst proposed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (flow)
     - cells
     - LVT
     - SLVT
   * - synthesis (ideal clocks, wires by fan-out)
     - -106.4 ps
     - 40,751
     - 23.5%
     - 10.2%
   * - global placement
     -
     - 49,948
     - 28.2%
     - 9.9%
   * - detailed placement and repair (ideal clocks)
     - +15.3 ps
     - 50,077
     - 25.1%
     - 16.1%
   * - clock tree and repair
     - +4.6 ps
     - 50,712
     - 24.9%
     - 15.8%
   * - global route and repair to 40 ps
     - +37.8 ps
     - 51,135
     - 20.7%
     - 21.2%
   * - detailed route
     - +40.5 ps
     - 51,135
     - 20.7%
     - 21.2%
   * - post-route repair (sizing) and hold
     - +40.4 ps
     - 51,196
     - 20.7%
     - 21.2%

Cell counts and shares include the 3,986 tap cells (RVT). Synthesis at the same settings without SLVT gave -148.3 ps, and at 1.0 ns without SLVT it had given -179.0 ps, so its ideal figure is far from what the layout reaches. Placed timing at SS was within 5% of the period from detailed placement on. Repair at global route resized cells and put SLVT on the cones that LVT could not close. The post-route stage added 61 hold buffers and resized 9 cells, with no setup buffer. Detailed routing ended with 0 violations.

Sign-off on this layout (``--only slack,electrical,clocks,sdc,constrained,exceptions``) passed every item at 0.833 ns, with setup +41.7 ps at SS and hold +6.9 ps.

The SRAM paths on this layout keep +117.5 ps into the SRAMs and +208.0 ps out of them at SS, and +51.3 and +121.8 ps of hold at FF. The ch_sram offset therefore stays at -60 ps.

The clk_ch tree came out about 10 ps shorter than release 1.3's: the port register means at SS were 10.6 ps (ch_io), 10.5 ps (clk_svc) and 12.7 ps (clk_ring) earlier than release 1.3's, within the 15 ps tolerance but near it. The clock tree stage now puts a chain ahead of the clk_ch root that brings the ch_core mean, as that stage estimates it, to release 1.3's estimate of 203.7 ps.

Run 1g2-att1c (commit bc7d0c2, 8 threads) rebuilt att1's layout from the clock tree on with that chain, one BUFx4f stage, which took the stage's estimate from 191.3 to 199.9 ps. The port register means then came within 3.0 ps of release 1.3's at SS and within 6.0 ps at FF, and setup was +40.0 ps after the post-route stage (flow), with 35 hold buffers added there. The first route of the global route stage ended 10 tracks over on M3 in the channel between bank 0's seed SRAMs, whose pins face each other across it. Repair's incremental route reported no overflow, and a full global route of the final database gave 0, its tightest place at 125% of what detailed routing can fill (release 1.3: 116%).

Restructured RTL
----------------

The units short by more than 100 ps inside the loops were then restructured: the symbol NCO and timing loops (commit 29db05d), the combiner (26ba6e9) and the capture and interpolators (5cfb80a), each against the endpoints above (doc/plan.rst, Restructured stages). Each passed the locked bench and a random comparison with the unit it replaced. Synthesis gave no clear measure of the change, since it sizes every path only until its own layout estimate just meets the period: the worst synthesis slack of each unit moved by 20 to 60 ps and by as much again between runs of the same RTL. Synthesized alone between registers for a 400 ps clock, the old NCO and timing loops missed by 139 ps and the new ones by 29 ps, and the combiner alone went from 551 to 433 ps at its shortest period. The layout decided it.

Run 1g2-att2 built the tree of commit 5cfb80a (the three changes on the flow of att1c) with 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - 1g2-att1c (release 1.3 RTL)
     - 1g2-att2 (restructured)
   * - cells and registers at synthesis
     - 40,751 and 7,940
     - 43,276 and 9,265
   * - setup at SS after detailed placement (flow, ideal clocks)
     - +15.3 ps
     - +14.9 ps
   * - overflow of the global route stage's first route
     - 10 tracks on M3
     - 0
   * - setup at SS after repair at global route (flow)
     - +30.5 ps
     - +60.7 ps
   * - setup at SS after the post-route stage (flow)
     - +40.0 ps
     - +67.5 ps
   * - hold at FF after the post-route stage (flow)
     - +7.5 ps
     - +7.1 ps
   * - hold buffers added at the tree, global route and post-route stages
     - 153, 397 and 35
     - 171, 358 and 95
   * - logic cells in the final layout
     - 47,210
     - 49,276
   * - utilization after global route
     - 55.6%
     - 57.6%
   * - RVT, LVT and SLVT shares of logic cells
     - 54.9%, 22.9% and 22.1%
     - 64.7%, 17.4% and 17.9%
   * - leakage at TT (``make check-vt-mix``)
     - 203.1 uW
     - 181.3 uW

The restructured RTL keeps 27 ps more setup after routing with 4 points less SLVT and 11% less leakage, at the cost of 1,325 registers and 4% more cells, and its global route has no overflow at any step. Release 1.4 takes it.
