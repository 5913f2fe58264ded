Spare cells: first layouts of release 1.2
=========================================

Release 1.2 lays the block out afresh from the RTL with the gap count folded in, the pins frozen at release 1.0's positions and the spare cells of doc/plan.rst (Spare cells). These are the first layouts of that plan. Each ran every stage from synthesis with 8 threads in a clone of its own with an empty build folder. The release run itself is recorded in runs/2026-12-21-release-1.2.rst.

Pins
----

The first floorplan of the folded sources put 138 of the 156 signal pins elsewhere than release 1.0, since the pin placer works from the netlist, and clk_ch would have moved with the centroid of the new sinks. flow/pins.csv, written by scripts/freeze_pins.py from release 1.0's final DEF, now places every pin, and the floorplan stops on a port that it lacks. The floorplan of spare-1 then had all 156 pins where release 1.0 and 1.1 have them, in layer, shape and place.

Spare-1
-------

Commit ac44b05. 68 groups of 22 spares and a tie cell (1,496 cells): 49 on the 21.6 um grid and 19 over the dense units. The placement with spares passed the floorplan and scan check, and equivalence with the RTL (equivalent, with 3,986 instances of the placed netlist dropped by the checker). The layout routed with 0 violations, and the ECO stage left +40.0 ps of setup at SS and +8.0 ps of hold at FF in the flow's timer. The project checks passed: hold buffers 0.592%, SLVT 1.02%, utilization 54.74% (53.97% without the spares), 45,003 placed cells, spare check, four-state and scan shift simulations, views against flat timing and the abstract.

Sign-off failed on two checks, and global routing overflowed::

    FAIL  electrical   11 of 13 items passed, 572 s
            fail slew/func/SS: 40 pins over; worst u_zone_tables.g_shadow_gate[0].u_gate.u_cell/SE 0.3591 ns (at most 0.32)
    FAIL  crossings    7 of 8 items passed, 1078 s
            fail synchroniser/u_results.u_fifo.write_gray*: ... stage 1 of 2 (u_results.u_fifo.u_write_gray_sync.meta[0])
            must feed one flip-flop of its own clock and nothing else, and feeds scan_out[14], ...
    Total          3969188        727781           18.34%             1 /  0 /  2

The router gave the tightest area as (107.2, 0.0) to (109.4, 2.3) um, at 121% of what detailed routing can fill (tools/log_excerpts.rst).

- Slew. The spare flops took the SE net of their nearest scan flop, so some scan enable leaves grew. The flow never saw their slew, because the case analysis on ``scan_en`` makes the whole tree constant for the timer's electrical checks. On the same database the flow counted 0 slew misses with the case analysis and 43 without it. Release 1.0's tree had met the limit, though the flow never checked it. Every repair stage now runs its electrical repair with ``scan_en`` free in both modes.
- Crossings. The chain reorder keeps a synchronizer's first stage off a chain's end by its name, and the database names that bit ``meta\[0\]``, which the pattern did not match. Chain 14 ended on it in spare-1, and by chance on another flop in releases 1.0 and 1.1. The stitch, the reorder and the floorplan check now allow the backslash.
- Overflow. The tightest place of every layout so far is the die's margin under the bank 1 low seed SRAM, which the nets between two channels cross on M4. Release 1.0 filled it to 117% with no overflow. Spare-1 put two columns of groups into each of two channels, moved there from grid points beside them, and the channels' logic then spread further. A moved grid point is now dropped within 0.75 of a pitch of a kept one, which leaves 60 groups (1,320 cells).

Trunk rule
----------

The spacing measurement that now runs in ``make checks`` (scripts/clock_wire.py) failed on release 1.0's layout before any spare-cell layout was judged::

    narrowest trunk spacing M5 0.024 um, M6 0.032 um, M7 0.032 um against the rule's 0.048, 0.064 and 0.064 um
    shapes closer than the rule: 99 on M5, 337 on M6, 96 on M7 (24, 54 and 28 nets)

The router had warned that wires of wide rules on M5 to M7 keep the least width and are written as a taper, without the rule's spacing (tools/log_excerpts.rst).

The rule asked for double width, which is not in the width tables of M5 to M7, so the router wrote all 5,666 um of the trunk's upper wire as a taper, at the LEF's width and spacing. The trunk of releases 1.0 and 1.1 therefore had the spacing of a trunk without a rule, and the change that run ndr-1 measured came from global routing's estimate, not from the routed wire. The measurement failed the same way on two layouts routed without the rule: signoff-5's final DEF and the release 1.0 tree routed again with the assignment removed (131 of 131 trunk nets without the rule, 691, 340 and 114 shapes under its spacing). The release 1.0 tree routed with a rule of double spacing alone kept the rule on 99.9 to 100% of the trunk wire, with 0 router violations, and passed: narrowest 0.048, 0.066 and 0.074 um on M5, M6 and M7. Its setup in the flow's timer after routing was +27.6 ps against +32.1 ps, before the ECO stage. The rule is now double spacing at the default width.

The measurement takes every trunk wire, patch and via on each layer and the nearest other metal on that layer: other nets' wires and vias, supply wires and fill stripes, pins, and cell pins and obstructions. It does not model the LEF58 spacing tables or cut layers. Its reading of the release DEF's segments, vias, supply shapes and cell shapes was compared with the router's own reading of the same DEF and agreed shape for shape; the patches were not compared.

Spare-2
-------

Commit ee0be2e, with the four fixes above. 60 groups (1,320 spare cells). Global routing ended with no overflow on any layer, the route with 0 violations, and the ECO stage with +40.0 ps of setup at SS and +8.3 ps of hold at FF in the flow's timer, having resized 143 cells and added 29 and found no slew, capacitance or fanout miss with ``scan_en`` free. The 13 ``ch_core`` chains hold 599 or 600 flops each, and chain 14 ends on a flop that is no synchronizer stage.

The project's clock schedule check then failed before sign-off ran::

    CLOCK ss ch_sram  pins     9 mean  139.0 offset  -56.5 (schedule   -60) skew  39.2 (target 30) insertion  168.7 at u_datapath.u_interp1.u_coef_ram.u_macro/clk
    FAIL: ss ch_sram: skew 39.2 ps, over the target of 30

The tree stage builds one buffer chain for each SRAM from a buffer beside the root, sets each chain's length in two passes and its buffers' drive in three more. The last pass upsized the chain of the interp1 coefficient SRAM and moved it from 150.8 to 167.6 ps, since the chains share their root buffer and a larger buffer loads the stage before it, and the bank 1 low seed SRAM stayed 19 ps early with one stage of the smallest buffer. Each chain is now built again as it stood in its closest pass, and a chain at the end of the drive list gets a stage more or less (commit f049424).

Spare-3
-------

Commit f049424, from the tree stage on. The tree stage put the SRAM pins between 131.1 and 153.5 ps (skew 22.4 ps, mean 58.4 ps before ``ch_core``), and the routed layout passed the clock schedule at SS (``ch_sram`` skew 19.2 ps) and every project check. Sign-off passed every check that it reached but one::

    FAIL  electrical   12 of 13 items passed, 329 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The chains' last flops drove those two scan outputs directly. Until then a hold buffer had stood on every such link by chance, since hold repair treats the scan outputs like any output with a minimum delay of 0. The tree stage now gives every output port a buffer of its own, as it does the inputs. Sign-off of spare-3 was stopped after its bench, power and sdc checks passed, to start the release run.

What failed or went unchecked
-----------------------------

- Spare-1's sign-off was stopped after its crossings, equivalence, rtl, routing, IR and macro checks, since its layout files were then being rebuilt for spare-2. Its drc, power, gatesim and bench checks did not finish.
- The spare check (scripts/spare_cells.py) was seen to fail on a DEF with one spare input taken off its tie net (``FAIL: spare_g05_nand2_r0/A is on None, not on spare_g05_tie_lo``) and on the placed DEF before routing (``FAIL: spare_gNN_tie_lo has no routed wire on M2 to M7``, 68 times).
