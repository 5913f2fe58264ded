Closure after the freeze: clock trunk rule, chain order, post-route ECO
=======================================================================

These runs took the signed-off layout of signoff-5 (commit 7691f11) to hand-off margins on the frozen RTL and outline. Every stage ran with 8 threads at LMS_TAPS = 7 and was rebuilt from the stage that changed. Slacks marked "flow" are the flow's own timer after extraction, which reads setup about 6 ps worse than sign-off. The others are sign-off's.

Limits
------

The lock now carries the frozen outline as a goal on the die area, 29,264 to 29,266 um2. The limits file was copied from it unchanged (commit 3de46a7), and ``signoff lock`` passed. Run signoff-6 measured 29,265 um2 (``goals`` passed).

Clock wire by level and layer
-----------------------------

``scripts/clock_wire.py`` sums the routed clock wire from the final DEF. A leaf net reaches a register or SRAM clock pin, and a trunk net feeds only buffers and clock gates. On signoff-5:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - on M5 to M7
   * - trunk
     - 131
     - 24 um
     - 40 um
     - 66 um
     - 318 um
     - 2,346 um
     - 2,980 um
     - 97.8% of 5,773 um
   * - leaf
     - 331
     - 1,815 um
     - 4,079 um
     - 2,960 um
     - 1,442 um
     - 1,035 um
     - 624 um
     - 25.9% of 11,956 um

The trunk does not run low. Its 130 um below M5 are the vias' landings at the buffer pins. The clock wire below M5 is leaf wire, the hops of a few micrometres between the registers of one cluster, which the router keeps on M2 to M4 because each would otherwise need a via stack at both ends.

Trunk rule
----------

flow/global_route.tcl gives the 131 trunk nets a non-default rule of double width and double spacing on M5 to M7 before global routing (commit e3959ee). The tree builder's own rule was left off (``-apply_ndr none``), because repair after the tree stops on ruled nets. Only global and detailed routing see the rule.

The first attempt (run ndr-1, from the tree of signoff-5) routed clean, and the group means moved by 0.1 ps or less. Setup at SS came out 14 ps worse after extraction (flow: +17.3 ps against +31.4 ps) and hold at FF 5.7 ps worse (+1.3 against +7.0). The same endpoint was worst in both, ``u_datapath.u_combiner.reader_rows[0][0][22]``, with data arrivals of 1,111 and 1,098 ps through differently sized cells. The rule changed the wire estimate at global routing (setup -4.9 ps there against +5.7 ps), so the repair at that stage sized the combiner differently and added 1,388 hold buffers against 1,240. Since no clock arrival moved, we kept the rule and gave the layout a post-route ECO stage to recover the margin (below). With it, sign-off on that layout read +46.3 ps of setup and +8.1 ps of hold (run ndr-eco-1, ``--only slack,electrical,clocks``, all three passed).

Scan shift hold buffers
-----------------------

``scripts/trace_hold_buffers.tcl`` (``make hold-trace``) lists every hold buffer ahead of a scan input or on an input port path, with the launch and capture registers, their leaf buffers, their clock arrivals at FF, the Q-to-SI distance and the stage that inserted it. On signoff-5, with extracted parasitics:

- 7,889 scan links, 4,360 inside one leaf cluster and 3,529 between two. No link inside a cluster had a hold buffer. 1,430 links between clusters had 1,463 buffers, all on ``ch_core`` chains.
- The capture's late arrival less the launch's early one, less the credit of the shared tree, was 0.4 ps (median) inside a cluster and 10.1 ps between clusters, 12.9 ps on the buffered links. Clock paths through two branches carry the 5% derate on both, so even 495 links whose capture clock came earlier at the midpoint needed a buffer.
- The Q-to-SI distance was short either way, 2.15 um (median) on buffered links.
- 359 of these buffers came from the tree stage and 1,104 from global routing. Before its hold repair, global routing had only 53 scan inputs under the 5 ps margin. The repair pads every end below about 12 ps, and so buffered 1,097 scan inputs. The tree stage pads up to about 8 ps.

The rise of the scan line from 1.41% (signoff-4) to 1.58% (signoff-5) is that padding moving between lines. Rebuilt from the same placement with each commit's scripts, both runs reproduced their figures exactly. Their clk_ch clock and scan slacks agree within 0.9 ps for 90% of the scan inputs, global routing added about 1,260 buffers in both, and signoff-4 spent about 306 of them on the ports and paths of the unbalanced shift trees, against 155 in signoff-5. The port line fell from 0.47% to 0.22% while the scan line rose from 1.41% to 1.58%, and the total fell. Why the padding's upper edge moved by about 1 ps between the two was not found.

The cause of the count is the chain order. The chains are stitched by location before the tree exists, so 45% of their links join two leaf clusters. flow/scan_reorder.tcl, sourced by the tree script once the tree is built and balanced, orders each chain again with the same flops, length and ports (commit b5f068b). It visits the leaf clusters one after the other, pricing a jump between clusters by its wire plus 3 um for every picosecond of hold skew above 8 ps at SS, and takes the flops of a cluster by nearest neighbour. Links between clusters fell from 3,529 to 635, and the scan wire from 21,297 to 20,887 um.

The 186 buffers on input port paths (0.26% of cell area in signoff-6) are needed. Without them those paths would have missed hold by 24 ps (median), since the inputs have a minimum delay of 0 ns counted from the mean clock arrival and the capture register sits near that mean. They stay within the plan's revised port line of 0.3%. The plan's first line of 0.1% left out the scan inputs and the hold uncertainty (doc/plan.rst, Clock tree and skew schedule).

Post-route ECO
--------------

flow/eco.tcl is a stage between detailed routing and fill (commit 88a1864). It reads the extraction for each of the four scenes, repairs slew, capacitance and fanout, setup to 40 ps at SS and hold to 5 ps, with cells sized and buffered in place, routes the changed nets incrementally and extracts again. It prints each cell that it adds or resizes.

- On the layout of ndr-1 it resized 114 cells and added 316 hold buffers, on 981 nets. Flow setup went from +17.3 to +39.9 ps and hold from +1.3 to +8.3 ps, with no router violation, no slew, capacitance or fanout miss before or after, and 2.5 s of detailed routing.
- On signoff-6 (chains in the new order) it resized 40 cells and added 57 buffers, on 271 nets: flow setup from +32.0 to +40.0 ps, hold from +7.5 to +8.9 ps.

The hold buffers it adds are judged by ``make check-hold-buffers`` with the rest.

Global routing overflow
-----------------------

The overflow of 1 that runs.csv gives for signoff-5 was the interim line of the 7th extra iteration. The 8th cleared it, and the final congestion report had none. That was luck. The same edges were full, and signoff-6 ended six tracks over: six gcell edges over the adjusted capacity by one track each, all with free tracks (tools/log_excerpts.rst), all on M2::

    M2              503379         73832           14.67%             1 /  0 /  6

All six edges lie at x = 108.3 um between y = 0 and 2.28 um, in the 2.16 um margin between the zone SRAMs and the south die edge, under the abutting backs of the bank 0 hi and bank 1 lo seed SRAMs. The congestion report names the nets on them: SRAM read data and mux outputs that join the two seed channels (x = 70 to 87 um and 120 to 138 um), and nets from the scan pins at x = 157 um westward. The SRAMs block M1 to M4, so the margin is the only low way round them. It holds no cell, yet its M2 was counted with the quarter that the flow keeps free for pin access.

flow/global_route.tcl now keeps M2 out of the margin under and over a macro flush with the core's south or north edge, and M3 out of the margin beside one flush with its west or east edge (commit de310f1). On the tree of signoff-6, global routing then ended with no overflow on any layer, and detailed routing with 0 violations. Flow setup after routing was +32.1 ps and hold +7.6 ps, against +32.0 and +7.5 ps without the blockages. Blocking M2 to M7 in those strips instead (run margin-1) pushed the wires onto M5 to M7 over the SRAMs, among the straps of the macro grid, and detailed routing ended with 8 violations.

signoff-6
---------

Commit b5f068b (trunk rule, chain order, ECO stage), rebuilt from the tree, 30 minutes for ``make signoff SIGNOFF_FLAGS=--record``. SIGNOFF PASS, 28 checks passed::

    PASS  slack        39 of 39 items passed, 683 s
    PASS  clocks       16 of 16 items passed, 1274 s
    PASS  drc          3 of 3 items passed, 1583 s
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.043795 ns, u_datapath.u_combiner.reader_rows[0][3][10]/QN to u_datapath.u_combiner.equalized7[8]/D
    hold/func/FF   0.008852 ns

The project checks passed: 0.728% hold buffers (scan 0.179%, ports 0.259%, functional 0.290%), 1.05% SLVT, 53.98% utilization, 43,556 placed cells, 16 chains of 7,905 flops shifted from the new chain file, the views within 5 ps of flat timing at every port, and the abstract check. Global routing had ended six tracks over the adjusted M2 capacity (above), so the run was followed by signoff-7.

signoff-7
---------

Commit de310f1, the margin blockages added to signoff-6, rebuilt from global routing, 32 minutes for ``make signoff SIGNOFF_FLAGS=--record``. Global routing ended with no overflow on any layer, detailed routing with 0 violations, and the ECO stage resized 46 cells and added 58 buffers on 306 nets (flow setup +32.1 to +40.0 ps, hold +7.6 to +8.9 ps). SIGNOFF PASS, 28 checks passed::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.046023 ns, u_datapath.u_combiner.lane[1].tap_unit[2].u_tap.accumulator[10]/QN to u_datapath.u_combiner.reader_rows[1][0][6]/D
    hold/func/FF   0.008853 ns, u_datapath.u_timing_loop0.frequency_increment[0]/QN to u_datapath.u_timing_loop0.frequency_term[3]/SI
    drop/VDD       1.2567 % (at most 3), 8.8 mV at u_datapath.u_interp0.u_coef_ram.u_macro

The project checks passed on the same layout: 605 hold buffers, 0.723% of cell area (scan 0.179%, ports 0.261%, functional 0.283%, SRAM inputs 0), 1.05% SLVT, 53.98% utilization on the frozen outline, 43,551 placed cells, the 16 chains of 7,905 flops shifted from ``7_cts.chains``, no unknown control output after reset, every port of the views within 5 ps of flat timing, and the abstract check. ``make hold-trace`` found 146 of the 7,889 scan links buffered, all between two leaf clusters, with 159 buffers, and 187 buffers on input port paths.

.. list-table:: The clock tree and the margins before and after
   :header-rows: 1

   * - figure
     - signoff-5, no rule
     - ndr-1 and ndr-eco-1, trunk rule
     - signoff-7, rule, chain order, ECO
   * - clk_ch insertion (SS)
     - 217.6 ps
     - 216.2 ps
     - 218.0 ps
   * - skew ch_core, ch_io, ch_sram (SS)
     - 20.8, 6.8, 23.9 ps
     - 20.5, 6.6, 23.8 ps
     - 22.1, 7.8, 23.4 ps
   * - offset ch_io, ch_sram (SS), schedule 0 and -60 ps
     - -0.4, -55.5 ps
     - -0.2, -55.3 ps
     - -0.5, -55.6 ps
   * - hold buffers
     - 1.92% (1,732)
     - 1,875 put in by the tree and global routing (ndr-1), 2.43% after the ECO (ndr-eco-1)
     - 0.72% (605)
   * - router violations, sign-off DRC markers
     - 0, 0
     - 0, not run
     - 0, 0
   * - clock power (TT, workload)
     - 2.82 mW
     - not run
     - 2.81 mW
   * - setup, clk_ch at SS
     - +37.7 ps (flow +31.4)
     - flow +17.3 ps (ndr-1), sign-off +46.3 ps (ndr-eco-1)
     - +46.0 ps (flow +40.0)
   * - hold at FF
     - +6.2 ps (flow +7.0)
     - flow +1.3 ps (ndr-1), sign-off +8.1 ps (ndr-eco-1)
     - +8.9 ps (flow +8.9)

Setup at SS rose from +37.7 to +46.0 ps and hold at FF from +6.2 to +8.9 ps, so no margin was given up for the rule, the chain order or the blockages. Clock power stayed at 2.81 mW. The trunk's double spacing pays little on a tree this short and mostly on M6 and M7, where its neighbours are few, but it costs nothing that the reports show.

SRAM paths
----------

``make sram-paths`` lists the worst path into each SRAM (address, write data, enables) and out of it (read data) for setup and hold, at SS and at FF. The SRAMs have a typical view only, taken at both corners with a 10% derate, so these slacks are estimates. On signoff-7, the worst of the nine:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - setup into an SRAM
     - +117.7 ps, ``u_zone_tables.end_valid[11]`` to ``wd_in[9]`` of the bank 1 lo seed SRAM
     - +509.4 ps
   * - hold into an SRAM
     - +129.2 ps
     - +44.7 ps, a combiner tap's accumulator to ``wd_in[113]`` of the bank 0 hi seed SRAM
   * - setup out of an SRAM
     - +319.2 ps, the bank 0 hi seed SRAM to ``u_regs.response_data[32]``
     - +523.0 ps
   * - hold out of an SRAM
     - +93.3 ps, reader 0's coefficient SRAM to ``u_datapath.u_interp0.coefficient[18]``
     - +125.5 ps

The table for every SRAM is in doc/integration.rst.

Not checked
-----------

- The sign-off routing check held the trunk nets to the LEF's spacing, not to their rule's (its note says so), and no project check measures the spacing that the rule asks for. The router was given the rule, and the routed DEF carries it on all 131 trunk nets.
- Why the hold repair's padding reached 1 ps higher in signoff-5 than in signoff-4 was not found. With the chains in the new order the padding meets few scan inputs.
- The reorder prices skew at SS only, the one corner loaded at that point of the tree stage.
- Clock power and DRC were not run on ndr-1 and ndr-eco-1.
- A second ECO round on the layout of signoff-7, in a scratch folder, found no end under its margins but still resized 2 cells and added 11 hold buffers on 26 nets. Hold repair padded 13 ends that it judged to meet hold too narrowly for coupling and variation (the padding that the scan trace above describes), and setup at SS and hold at FF stayed at +40.0 and +8.9 ps in the flow's timing. A third round found nothing, printed ``ECO nothing to repair`` and passed the layout and its extraction on unchanged. The flow runs one round.

