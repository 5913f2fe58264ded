Post-route ECO of release 1.2 against its first candidate
=========================================================

The post-route ECO stage (flow/eco.tcl) of run release-1.2d added 346 setup buffers and 37 hold buffers on a clock tree identical to that of the first candidate (commit 25bad15), whose stage added 39 cells. Those 39 were all hold buffers, so the comparison is 346 setup buffers against none, with hold repair alike (37 and 39). The two layouts differ only in global routing, where release 1.2 keeps M4 out of the die margin under the zone SRAMs.

For this record the first candidate was built again to its post-route ECO in a clone of its own at 25bad15 (4 threads). Its detailed placement, clock tree DEF and clock tree netlist are byte-identical to release 1.2's, and it reproduced the recorded overflow of 2 on M4, +25.6 ps after routing and 92 resized cells and 39 added in the ECO. Release 1.2's figures come from its rebuild in build/flow, whose GDS has the hash of run release-1.2d. Both routed databases were timed with their extraction in the four scenes, as the ECO stage times them.

Before the ECO
--------------

Both layouts reach the ECO with nearly the same paths under its 40 ps setup margin at SS: 48 and 49 endpoints, 47 of them common, on deep datapath paths (11 to 27 nets, 23 to 109 um of wire) in the Viterbi branch metrics, the symbol NCO, the combiner rows and interpolator 2. All of them lie 55 um or more above the core's south edge, and no net on them has wire in the die margin. Of the 392 nets on these paths, 347 are routed exactly alike, and on the 47 common endpoints slack differs by -5.5 to +2.1 ps, -0.85 ps on average. The M4 strip did move the 122 nets that had 2,211 um of M4 in the margin (mostly the zone SRAMs' read data, scan and port nets) to M5 and M6, 231 um longer in all, but none of them lies on a path under the margin.

What the ECO did
----------------

Sizing alone brought both layouts to about 36 ps. The repair then tried one buffering pass over the whole design and weighed its slack gain against its area. It kept the pass in release 1.2 and took it back in the candidate, whose repair then stopped short of the margin::

    run        pass   resized  inserted  WNS (ps)  endpoints under 40 ps
    release    0        0        0       24.8      49
    release    2c      92        0       35.9       4
    release    4b      92      346       38.1      12
    release    5c     102      346       40.5       0
    candidate  0        0        0       25.6      48
    candidate  1c      89        0       36.4       2
    candidate  4bx     89        0       36.4       2   (pass taken back)

The kept pass put 346 cells on 318 nets, one buffer on 290 of them and two on 28, no chain longer than two. Only 12 lie on the worst path of one of the 49 endpoints, and 25 endpoints got none. Before the ECO the buffered nets had less than 40 ps of slack on 21 of them and more than 60 ps on 207. The pass gained 2.2 ps of WNS and left 12 endpoints under the margin where sizing had left 4, which ten more resizes mended. Which nets the pass chose, and the 260 resizes that came with it, were not followed further.

.. list-table::
   :header-rows: 1

   * - figure
     - first candidate (25bad15, rebuilt)
     - release 1.2 (release-1.2d)
   * - setup at SS after routing, flow's timer
     - +25.6 ps
     - +24.8 ps
   * - endpoints under 40 ps, shortfall summed
     - 48, 262.3 ps
     - 49, 302.8 ps
   * - after sizing in the ECO
     - +36.4 ps, 2 short
     - +35.9 ps, 4 short
   * - setup buffers, hold buffers added
     - 0, 39
     - 346, 37
   * - cells resized
     - 92
     - 364
   * - setup at SS after the ECO, flow's timer
     - +35.9 ps
     - +39.9 ps
   * - setup at SS at sign-off
     - +43.5 ps
     - +48.4 ps

So the same tree needed nine times the buffers because the 40 ps margin lies about 4 ps beyond what sizing reaches in either layout, and the last picoseconds are on offer only as one bulk buffering pass on the routed layout, which the repair keeps or drops by its area price. Release 1.2 came to that choice 40 ps further short in sum and with two more endpoints short after sizing, and the pass was kept. The repair reports no price for a pass that it takes back, so how near the candidate came to keeping it is not known. The candidate's stage ended at +35.9 ps, under its own margin.

Change for the next full layout
-------------------------------

Trials on copies of the stage scripts (4 threads, from each layout's routed or clock-tree database) showed:

- The post-route setup repair without buffering gave 92 resized cells, no setup buffer and 37 hold buffers on release 1.2 (+35.8 ps), the candidate's result.
- Setup repair at global route to the same 40 ps margin gave +52.9 and +53.3 ps after detailed routing, and the post-route ECO then had only hold buffers to add (41 in each). About half of the 6,600 to 6,800 resizes were RVT to LVT swaps: LVT rose from 30.3% to 35.6% of cells, SLVT stayed at 1.0%, and movable cell area grew by 1.1 to 1.8%. A margin of 32 ps cost about the same.

The next full layout should repair setup to the hand-off margin of 40 ps at the global route stage (``repair_timing -setup -setup_margin 40`` in flow/global_route.tcl), since that stage is the last to add cells ahead of detailed routing and now repairs to 0 ps only, and keep the post-route setup repair to sizing (``-skip_buffering`` in flow/eco.tcl), so that a routed layout never takes a bulk buffering pass for a few picoseconds. The two were not tried together, and power, IR drop, DRC and sign-off were not run on any trial, so the LVT cost is not yet judged against the targets. Release 1.2 is not rebuilt for this, and release 1.3 keeps its layout.
