Gap-event ECO on the spare cells of release 1.2
===============================================

Release 1.3 adds the gap-event count to result word 0, bits 63 to 60 (doc/interface.rst, Result group), as a change in metal alone on release 1.2's final, filled layout. The RTL change is eco/gap_events/rtl.patch: a 4-bit count in the wedge controller beside the gap count, counted in the last cycle of each gap and saturating at 15, and its result register, taken at the wedge end on a free-running clock with an enable. The staging registers of word 0 bits 63 to 60 in the result unit already exist and captured a tied 0. These runs built the stage (``make ECO=gap_events finish``, 8 threads) on the rebuilt release 1.2 of build/flow, whose GDS has the hash of run release-1.2d (b445f08e).

Finding and mapping the change
------------------------------

scripts/eco_cones.py compares the patched synthesized netlist with release 1.2's final netlist by simulation, as for the functional ECO of release 1.1, with the 1,320 unused spare cells left out of the start. It found 8 new registers (``gap_events[3:0]`` and ``result_gap_events[3:0]``), 4 changed register inputs (the D pins of ``u_results.g_staging[0].words[63:60]``) and 25 new gates of any type, reusing 9 nets of the release (among them ``slot_present[8]``, ``slot_afe_gap[8]``, ``symbol_first[9]`` and ``end_delay[10]``). scripts/spare_cone.py writes those gates as one module of Liberty functions, and synthesis maps it with every cell but the eight spare gate types barred (tools/spare_map.tcl). The mapping proved itself equal to the module and gave 33 gates::

    AO22x1 8, AOI21x1 2, INVx1 12, NAND2x1 4, NOR2x1 3, OAI21x1 4

Assignment
----------

scripts/spare_assign.py takes as in reach the free spares within 40 um of the box of the change's fixed cells (819 here), and stops with a message that names the type and counts if a type is short. Objects with most fixed ends are assigned first, each to the free spare of its type that adds least half-perimeter wire, and moves and swaps within a type are then kept while they shorten the wire. A first assignment is timed in a session of its own with wires estimated from placement, and the second puts every cell whose path has less than 150 ps of setup slack on an LVT spare. The worst estimated slack of a new path was 278 ps, so no cell was near-critical.

In the first layouts below, a cell that was not near-critical paid 2 um of wire for an LVT spare, and 14 of the 41 spares were LVT for no timing reason. LVT spares are the ones that a later timing fix needs, so from commit 7db6f9a such a cell pays 20 um. The assignment then takes LVT spares only for the four OAI21 cells, whose spares are LVT alone, and for one AO22 whose RVT spares lie more than 20 um further away. The 41 spares lie in 8 groups (g23, g29, g30, g43, g45 to g48) and the change's wire grew from 750.6 to 808.3 um of half perimeter, the longest net 77.5 um in both.

The 8 spare flops keep their ch_core leaves and chain places. The stage follows each clock pin back to clk_ch and finds tree buffers alone (for instance clkbuf_0_clk_ch, clkbuf_1_0__f_clk_ch, clkbuf_leaf_4_clk_ch, clkbuf_leaf_8_clk_ch, clkbuf_4_7__f_clk_ch and clkbuf_leaf_113_clk_ch for ``gap_events[0]``), so they are ungated, which the count must be since it sees every gate-high cycle. The result register could take a leaf gated by ``end_delay[10]``, but no spare has one, and it holds its value through an AO22 instead. The four TIELO cells that held the staging bits drive nothing after the splice and are left in place, since a tie cell has no input.

A change that the spares near the result unit cannot hold, two parity chains of 47 XOR2 each over staged words 0 and 1 (tests/cases/spare_eco), stops the assignment with::

    ECO STOP: the change needs 94 xor2 (in reach: 54) within 40 um of the box 130.2 -8.0 245.5 160.6 um around its cells

``make check-spare-refusal`` passes only on that stop. With one chain of 47, which 54 XOR2 spares in reach can take, the target failed as it should.

Routing the change
------------------

.. list-table::
   :header-rows: 1

   * - run
     - routing
     - nets rerouted
     - layers with changed shapes
     - result
   * - spare-eco-1
     - incremental global and detailed route on the start database, M2 to M7
     - 70: 61 touched and 9 neighbours, among them the clock leaf ``clknet_leaf_5__08780_``
     - M2 to M7 and their vias
     - 0 router violations; setup +39.7 ps at SS and hold +7.9 ps at FF in the flow's timer (release 1.2: +39.9 and +7.9)
   * - spare-eco-2
     - as spare-eco-1 with the change's global routes held to M2 to M5
     - 62
     - M2 to M7 (40 shapes on M6, 10 on M7)
     - 0 router violations; the detailed router still climbed to M6 and M7
   * - spare-eco-3
     - detailed route with M5 as top layer
     - not finished
     -
     - the router took up anew 3,249 nets that had wire above M5 and ended with 14,325 violations; extraction refused the layout
   * - spare-eco-4
     - every other net held as special wire, the change on M2 to M4
     - 61
     - M1 to M4 and the removed wires
     - 0 violations in 13 s
   * - spare-eco-5
     - every other net held, the change on M2 and M3
     - 61
     - new wire on M1 to M3, removed wire on M4 to M6
     - 0 violations in 9 s; kept (commit 934c5ef)
   * - spare-eco-6
     - as spare-eco-5, with the assignment's 20 um charge for an LVT spare
     - 62: one more tie net, since the change takes 8 groups
     - new wire on M1 to M3, removed wire on M4 to M6
     - 0 violations; setup +39.8 ps at SS and hold +7.9 ps at FF in the flow's timer (commit 7db6f9a, the layout of release 1.3)

Runs spare-eco-1 to spare-eco-4 ran the stage's scripts as they stood ahead of commit 934c5ef. The detailed router moves neighbouring wires and the clock trunks and leaves, whatever the global routes, so spare-eco-5 routes the change in a scratch layout read from the connected DEF, in which every other net is special with its wire as special boxes of the same layers and vias. The router can then neither move nor rip them. Only the touched nets change. In spare-eco-5 they were 61: 33 new, 7 tie nets of the used groups, 4 tie nets of the staging bits, 8 chain links from the used flops' outputs and 9 nets of the release that now reach new pins. The last two kinds are routed anew, so 11 of them lost old wire on M4, 3 on M5 and 2 on M6, and no shape was added above M3. In spare-eco-6 the 62 nets include 8 tie nets, and 10, 3 and 2 nets lose wire on M4, M5 and M6. M7 to M9 and the vias above M6 are frozen in the sign-off configuration. The first frozen check, which listed M1 too, failed on the M1 pads of the new vias to the pins (60 nets), so M1 is no longer listed.

The scratch layout's global route sees the held nets as free space, and its overflow line (1 track on 1 gcell edge after 59 on 21 in the first routes) measures nothing. ``make ECO=gap_events check-overflow`` measures overflow by a full global route, with the flow's layer adjustments, trunk rule and margin blockages, on a scratch copy of the final database, all signal wires removed first. It found no overflow on any layer, with the tightest place at (57.0, 0.0) um, 116% of what detailed routing can fill. The same route on release 1.2's final database found none either, tightest at the same place at 114%. The last iteration's line reads 1 track on 1 gcell edge, with no edge short of tracks, in both.

The first final database was read back from the spliced DEF. It listed the supply pins first, and the abstract written from it differed from release 1.2's in that order alone (sha256 2da2614a against 3610045f). The final stage now reads the connected database and writes each changed net's wire from the router's layout, segment by segment (commit 09d084a). The GDS stayed the same (sha256 1d5a1537) and the abstract is byte-identical to release 1.2's. The layout of spare-eco-6 has the GDS 240b803e.

Checks on the layout of commit 09d084a
--------------------------------------

- Stage comparison with the start (scripts/def_nets.py): 0 cells added, removed, resized or moved, 61 nets rerouted, 0 router violations before and after fill, 0 antenna violations. On spare-eco-2's layout the sign-off frozen check counted 62 rerouted nets, as the stage did there. Its figures on the final layout stand in the release record.
- Flow's timer after extraction: setup +39.8 ps at SS and hold +7.9 ps at FF, against +39.9 and +7.9 ps on release 1.2. The worst new path has 234.8 ps of setup, and the least hold through a used spare is 15.2 ps (``result_gap_events[0]``).
- Clock schedule, hold buffers (0.47%), SLVT (1.02%), size and outline, spare cells (41 used, 1,219 left, 53 whole groups), the refusal case, trunk spacing, four-state simulations on the RTL and both netlists, the scan shift simulation through every chain with release 1.2's chain file, the mutant proof, views against flat timing at every port and the abstract check all passed.
- Every point along the rows still had a whole free group within 25.0 um, the farthest being (185.1, 61.3) um among the used groups, and the result unit's registers had one within 0.4 to 25.0 um. On spare-eco-6, with 8 groups used, these are 26.8 um at (201.3, 66.4) and 0.4 to 27.2 um.

The stage's checks were seen to fail on bad input: the start hash check with one digit changed in eco/gap_events/start.sha256, the comparison on release 1.2's routed database before the post-route ECO and fill (77,437 cells removed, 364 resized, 80 moved), and check-spares with the ECO's map on release 1.2's layout, where every mapped spare is still tied.

DRC on the layout of spare-eco-5
--------------------------------

The drc check was run alone on the GDS of spare-eco-5 (sha256 1d5a1537), at the default draw and at seeds 3, 4 and 5, each with its own output folder and 3 jobs, two side by side (22 to 24 minutes each). All four passed with 0 violations, their 48,475 to 51,331 markers in 13 or 14 rules that the check counts as broken by stock blocks too. The windows of each draw were located on the die's 21 by 15 grid (9.93 by 9.36 um) from the shapes of its clips, as for release 1.2, and each draw took exactly the windows that the same seed took on release 1.2's GDS. The 61 rerouted nets crossed 41 windows with new or removed wire, and the four draws reached 35 of them. The GDS changed with spare-eco-6 before further seeds were run, so these draws do not check the release layout. Seeds 4 and 5 read their GDS before it changed, although their reports name the new file.
