Oeiras-SVD integration notes
============================

Oeiras-SVD goes into the SoC top as one flat hard block with nine SRAMs inside it. It has no partitions. Every input is registered at its pin and every output comes from a register through a buffer, so no path crosses the block without a register. ``make handoff`` writes the views below from the final layout into build/handoff, and checks that the written constraints read back on the final netlist at SS and at FF with no name that matches nothing.

The figures in these notes come from run release-1.2d (commit b7b8cd9), the layout of release 1.2 on the outline and pins frozen with release 1.0. Its sign-off figures stand under Targets and results in the project's overview. What changes for the top against release 1.1 is given under Release 1.2 below, and what release 1.3 changes under Release 1.3.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - file
     - contents
     - corner and mode
   * - ``oeiras_svd.gds``
     - final layout with fill, in which the nine SRAMs stand as their LEF abstracts, since the kit has no layout for them
     -
   * - ``oeiras_svd.lef``
     - abstract with the signal pins, the supply pins on M9, and M1 to M8 blocked over the whole block
     -
   * - ``oeiras_svd_ss.lib``
     - timing view
     - SS 0.63 V 100 C, func
   * - ``oeiras_svd_ff.lib``
     - timing view
     - FF 0.77 V 0 C, func
   * - ``oeiras_svd.v``
     - final netlist, with the spare cells and without fill
     -
   * - ``oeiras_svd.spef``
     - routed parasitics, from the kit's one set of extraction rules, for both corners
     -
   * - ``oeiras_svd_func.sdc``, ``oeiras_svd_shift.sdc``
     - the block's constraints as signed off, with the reference register of every port budget written out
     - func and shift, both corners
   * - ``timing_view.sdc``
     - the functional constraints without port drivers, from which both timing views were written
     - func
   * - ``skew_schedule_reached.csv``
     - each clk_ch group's scheduled offset, and its mean, offset, skew and latest arrival at SS and FF
     -

- Each timing view was written in a session that held only its own corner's libraries. Shift mode has no timing view. Its paths are timed flat with ``oeiras_svd_shift.sdc``.
- The timing views hold no driving cell at the ports, because the model writer would count it into every arc. The top's own driver of each pin takes its place.
- The delay arcs of the views (clock to output, clock tree paths) carry no OCV derate, while their setup and hold checks already include the block's 5% derates. Keep the top's 5% cell derate on the oeiras_svd instance as on every other cell. Without it the output arcs read up to 7 ps optimistic against flat timing (measured on run signoff-5).
- The views leave out the block's crossing exceptions. None of them ends at a port, so no port arc depends on them.
- The two SDC files name registers inside the block, so they serve flat timing with the netlist and its parasitics, not the abstract. The budgets in the section below give the same constraints in numbers.

Supply pins and IR drop
-----------------------

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - direction
     - straps
     - width
     - pitch
   * - ``VSS``
     - M9
     - north-south, the block's full height
     - 10
     - 1.6 um
     - 21.6 um
   * - ``VDD``
     - M9
     - north-south, the block's full height
     - 10
     - 1.6 um
     - 21.6 um

Each VDD strap lies 4.32 um east of a VSS strap, centre to centre. M8 straps at the same pitch run east-west under them, and M1 to M8 belong to the block, so the top routes nothing over it below M9. The abstract leaves M9 open between the pins, so the top's grid can join each strap along its length, with M9 straps of its own on the same tracks or from the layer above.

The requirements allow a static drop of 3% per rail, and the drops of the top and the block add. The block's own drop was 1.26% on VDD and 0.94% on VSS in run release-1.2d, with every SRAM at its full-rate power (3, 4 and 6 mW, which are estimates) and each M9 strap held at the supply over its whole length. The top's drop up to the block's straps must therefore stay within 1.74% on VDD (11.0 mV) and 2.06% on VSS (13.0 mV). Where the top feeds the straps at fewer points, the block's share grows and must be measured again at the top. The block drew 76.1 mW at TT on the testbench's workload in run release-1.2d, 66.4 mW of it in the SRAMs at full rate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - side and layer
     - period
     - mean arrival at the registers, SS
     - mean arrival at the registers, FF
   * - ``clk_ch``
     - north, M5
     - 1.0 ns
     - 194.8 ps
     - 128.3 ps
   * - ``clk_svc``
     - east, M4
     - 2.5 ns
     - 199.3 ps
     - 126.0 ps
   * - ``clk_ring``
     - north, M5
     - 10 ns
     - 200.4 ps
     - 126.4 ps

The mean arrivals are those that sign-off measured in run release-1.2d, from the clock pin to the registers' clock pins, midway between early and late arrival. The three clocks are asynchronous to each other, and every crossing between them lies inside the block. In shift mode the tester applies scan_clk (100 MHz) at all three clock pins, so the clk_svc and clk_ring trees carry a buffer chain ahead of their roots that brings them to the clk_ch mean. The top should feed the three pins of one scan clock with equal latency.

The clk_ch tree follows the written skew schedule (clk_ch skew schedule, Latency reached), and ``skew_schedule_reached.csv`` gives what each group reached. In run release-1.2d:

.. list-table::
   :header-rows: 1

   * - group
     - scheduled offset
     - mean at SS
     - offset at SS
     - skew at SS
     - latest at SS
     - mean at FF
     - offset at FF
   * - ``ch_core``
     - 0
     - 195.0 ps
     - 0
     - 22.1 ps
     - 224.8 ps
     - 127.8 ps
     - 0
   * - ``ch_io``
     - 0
     - 196.4 ps
     - +1.5 ps
     - 5.2 ps
     - 215.4 ps
     - 128.8 ps
     - +0.9 ps
   * - ``ch_sram``
     - -60 ps
     - 136.3 ps
     - -58.7 ps
     - 19.2 ps
     - 154.0 ps
     - 89.6 ps
     - -38.2 ps

The AFE and the formatter are built to the clk_ch latency at the block's registers, which must stay within 350 ps at SS. The timing views carry the insertion of each clock as its clock tree paths (earliest and latest), so the top's tree can balance the block's clock pins against its own registers.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers on that clock, at the corner being timed, and not from the clock pin. An input delay of 450 ps thus lets the data reach the pin up to 450 ps after the clock reaches the block's registers, about 645 ps after the edge at the clk_ch pin at SS in run release-1.2d, and a minimum of 0 ps asks it to hold until the clock has reached them. The constraint files name the register nearest that mean at both corners, and the timer takes that register's late arrival for setup and its early arrival for hold. Each input is assumed to be driven by BUFx2_ASAP7_75t_R, and each output to carry 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - side
     - clock
     - input delay, min and max
     - output delay, min and max
   * - AFE
     - ``afe_sample[20:0]``, ``afe_valid``
     - west
     - clk_ch
     - 0 and 450 ps
     -
   * - formatter
     - ``fmt_servo_gate``, ``fmt_wedge_start``, ``fmt_zone[8:0]``
     - north
     - clk_ch
     - 0 and 550 ps
     -
   * - register ring
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``, ``ring_out_valid``
     - north
     - clk_ring
     - 0 and 4.5 ns
     - 0 and 4.5 ns
   * - servo controller
     - ``svc_data[63:0]``, ``svc_valid``, ``svc_ready``
     - east
     - clk_svc
     - 0 and 1.0 ns (``svc_ready``)
     - 0 and 1.0 ns
   * - scan, func mode
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - the chain's clock
     - 0 and half its period
     - 0 and half its period
   * - every data and scan port, shift mode
     -
     -
     - scan_clk
     - 0 and 5.0 ns
     - 0 and 5.0 ns

In func mode chains 0 to 13 run on clk_ch (500 ps each side), chain 14 on clk_svc (1.25 ns) and chain 15 on clk_ring (5.0 ns).

Scan and shift mode
-------------------

``scan_en`` (south) is low in func mode. In shift mode it is high, scan_clk drives ``clk_ch``, ``clk_svc`` and ``clk_ring``, and the three resets are held high. The clock gates then pass the clock, and every SRAM's chip enable is held low, so shifting writes no SRAM.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, each ordered by leaf cluster of its clock tree once the tree was built, and listed with their first and last flop in ``build/flow/7_cts.chains``. In run release-1.2d they held the following flops, 8,169 in all.

.. list-table::
   :header-rows: 1

   * - chains
     - group
     - flops each
   * - 0 to 12
     - ``ch_core``, with the 240 spare flops
     - 599 or 600
   * - 13
     - ``ch_io``
     - 35
   * - 14
     - clk_svc
     - 82
   * - 15
     - clk_ring
     - 255

The kit's scan flop has only an inverted output, so a chain of odd length returns its pattern inverted. Shift mode was signed off with 4.37 ns of setup slack at SS and 7.8 ps of hold slack at FF (run release-1.2d).

Resets
------

``rst_ch_n`` (north), ``rst_svc_n`` (east) and ``rst_ring_n`` (north) are active low, one for each clock domain. Each asserts asynchronously at its own synchronizer's first stage and is released on its own clock inside the block. From the pin each is bounded at one period of its clock (1.0, 2.5 and 10 ns) with no hold check. At power-up all three must be asserted together for at least four clk_ring cycles. What a reset of one domain alone does is given in the interface specification (Oeiras-SVD interface, Resets).

SRAM paths
----------

The nine SRAMs have a typical timing view only, which the block's timing takes at both corners with a 10% derate, so every slack here is an estimate. ``make sram-paths`` reports the worst setup and hold path into each SRAM (address, write data and enables) and out of it (read data) at SS and at FF. In run release-1.2d, in picoseconds:

.. list-table::
   :header-rows: 1

   * - SRAM
     - in, setup SS
     - in, hold SS
     - in, hold FF
     - out, setup SS
     - out, hold SS
     - out, hold FF
   * - coefficients, reader 0
     - 238.3
     - 185.3
     - 67.6
     - 427.3
     - 101.3
     - 132.3
   * - coefficients, reader 1
     - 202.4
     - 191.0
     - 70.5
     - 417.5
     - 99.2
     - 128.6
   * - coefficients, reader 2
     - 212.7
     - 192.8
     - 70.4
     - 423.4
     - 96.2
     - 134.2
   * - offsets and gains, bank 0
     - 131.1
     - 203.6
     - 81.3
     - 357.2
     - 140.9
     - 161.3
   * - offsets and gains, bank 1
     - 172.4
     - 204.3
     - 81.7
     - 366.9
     - 138.2
     - 160.1
   * - seeds low, bank 0
     - 139.3
     - 150.5
     - 59.8
     - 433.7
     - 117.6
     - 138.8
   * - seeds high, bank 0
     - 138.3
     - 155.2
     - 59.1
     - 325.6
     - 104.1
     - 128.0
   * - seeds low, bank 1
     - 141.6
     - 167.6
     - 74.9
     - 326.7
     - 102.0
     - 123.4
   * - seeds high, bank 1
     - 154.0
     - 152.3
     - 57.7
     - 423.7
     - 115.7
     - 130.9

Setup at FF had at least 501 ps on every one of these paths. The tightest figures are the hold into the seed SRAMs at FF (57.7 ps into ``wd_in[116]`` of the bank 1 high seed SRAM, from ``u_regs.mem_data_hi[52]``) and the setup into the zone SRAMs at SS (131.1 ps, from the clk_ch reset synchronizer ``u_reset_sync_ch.rst_sync`` to ``ce_in`` of the bank 0 offsets and gains SRAM). The coefficient read that the timing loop takes every cycle leaves 96.2 ps of hold at SS and over 415 ps of setup. The SRAMs' own hold requirement is part of each hold figure. Once real SRAM views with SS and FF corners replace the typical ones, these paths must be timed again.

Accuracy of the views
---------------------

``make check-views`` times every port of the block twice at SS and at FF, one corner a session. One side is a top that holds a single ``oeiras_svd`` instance, read from the abstract and that corner's timing view. The other is flat timing of the routed block, the final database with the parasitics that the views were written from. Both read ``oeiras_svd_func.sdc``. In the top, each reference register of a port budget is replaced by its arrival in flat timing at the same corner, the late arrival for an input's setup and an output's hold and the early one for the other two, and the constraints on the block's own cells are left out, since they lie inside the view. The 5% derates stay on the instance. Every check of every port is compared by its worst slack: setup and hold of each input, and the late and early arcs of each output. The tables and logs go to ``compare/`` beside the views.

The figures below come from the views of run release-1.2d. Each figure is the view's slack less flat timing's, so a positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``afe_*``, 22 inputs
     - -0.11 to -0.02 ps
     - -0.02 to +0.10 ps
     - -0.06 to +0.07 ps
     - -0.14 to -0.02 ps
   * - ``fmt_*``, 11 inputs
     - -0.12 to -0.04 ps
     - -0.03 to +0.08 ps
     - -0.01 to +0.07 ps
     - -0.13 to -0.05 ps
   * - ``ring_in_*``, 9 inputs
     - -0.09 to -0.06 ps
     - +0.01 to +0.04 ps
     - -0.07 to -0.04 ps
     - +0.01 to +0.03 ps
   * - ``ring_out_*``, 9 outputs
     - -18.60 to -18.27 ps
     - -18.65 to -18.37 ps
     - -10.53 to -10.29 ps
     - -10.64 to -10.43 ps
   * - ``svc_ready``
     - -0.07 ps
     - +0.04 ps
     - -0.04 ps
     - +0.01 ps
   * - ``svc_data[63:0]``, ``svc_valid``
     - -28.71 to -23.64 ps
     - -28.86 to -23.93 ps
     - -16.63 to -13.41 ps
     - -16.64 to -13.54 ps
   * - ``scan_in[15:0]``
     - -0.10 to -0.03 ps
     - -0.03 to +0.04 ps
     - -0.05 to +0.07 ps
     - -0.13 to +0.03 ps
   * - ``scan_out[15:0]``
     - -28.92 to -11.32 ps
     - -29.46 to -11.85 ps
     - -16.72 to -6.29 ps
     - -16.83 to -6.45 ps
   * - ``scan_en``
     - held at 0 on both sides
     - held at 0 on both sides
     - held at 0 on both sides
     - held at 0 on both sides
   * - ``rst_ch_n``, ``rst_svc_n``, ``rst_ring_n``
     - -0.15 ps
     - no check on either side
     - -0.09 ps
     - no check on either side

- The outputs read pessimistic in the view by the part of the clock tree that the launching register shares with the reference register, which flat timing credits and a view can't. On the views of run signoff-5 the difference equalled the flat path's reconvergence credit within 0.9 ps on every output at both corners. It is largest on clk_svc and clk_ring, whose balance chains ahead of the tree lie on both paths.
- The inputs agree within 0.2 ps, which is the interpolation of the view's tables between their slew points.
- The view folds each input's wire into the pin's capacitance, so the top's driver is timed into the whole wire instead of the smaller load that the wire's resistance lets it see. On signoff-5, whose chains began far from the scan pins, this read ``scan_in[15]`` 2.4 ps late at FF, optimistic for hold. With the chains ordered by leaf cluster the scan wires are short, and every input agrees within 0.2 ps.
- The reset arcs agree within 0.2 ps. The block bounds each reset from its pin to its synchronizer at one period with clock latency ignored. The model writer can only write that bound as a setup check against the clock pin, and it subtracts the synchronizer's early clock arrival from the check, which left the resets 105 to 174 ps optimistic on signoff-5. ``make handoff`` therefore measures that arrival in the session that writes each view, at the clock pin of the register that the arc ends on, and adds it back to the reset's constraint table (``scripts/view_reset_arcs.py``). The arrival is taken at each clock slew that the table is indexed by, 164.4 to 200.3 ps at SS and 108.2 to 125.1 ps at FF in run release-1.2d, so each table reads the same at every clock slew, as the bound does. On signoff-5 the arrival at zero slew alone would have left the resets up to 4.6 ps optimistic at SS, because the top's driver gives the clock pin a slew and the insertion grows with it. The step fails when a reset has no arc, a table can't be read or an arrival is missing.

The top can take the reset bounds from the views like any other check.

Bound on optimism
~~~~~~~~~~~~~~~~~

A view differs from flat timing of the same layout in three ways: it has no reconvergence credit, its tables are interpolated, and each input wire is folded into the pin's capacitance. The first only makes it pessimistic. The others can make it optimistic. The model writer's own reset arcs would be a fourth, since they cannot hold a bound that ignores clock latency, but the hand-off corrects them as described above.

The top closes the paths at the block's pins against the views. We ask it to keep at least 5 ps of setup and hold slack there, the margin with which the block repairs its own hold. A view that reads at most 5 ps more slack than flat timing then leaves every such path met in flat timing, while a larger optimism lets a path that the top closed at its margin miss. ``make check-views`` therefore fails when any check of any port reads more than 5 ps more slack in the view than in flat timing at either corner. Pessimism is reported and not failed. The interpolation and the folded wires gave at most 0.2 ps in run release-1.2d, and 2.4 ps on signoff-5. A port missing on either side, a check without a slack where the constraints do not remove it, a table cut short and a corner that did not run are failures too.

Abstract check
~~~~~~~~~~~~~~

``make check-abstract`` reads the abstract and the SS timing view into a top of one ``oeiras_svd`` instance placed at the origin, and fails on any of the following.

- A pin of the final DEF, supply pins included, is missing from the abstract or lies on another layer or at another position, or the abstract has a pin or shape that the DEF lacks.
- VDD or VSS is not ten M9 straps, 1.6 um wide at a pitch of 21.6 um over the full height of the rows, with each VDD strap 4.32 um east of a VSS strap.
- A layer from M1 to M8 is not blocked over the whole block, another layer is blocked, or a signal pin lies off M2 to M7 or away from the block's edge.
- The timing view's pins differ from the abstract's in name or direction.
- A port of the top reaches no constrained check with the constraints of the comparison above, apart from the checks that those constraints remove (``scan_en`` and the resets' hold).

It passed on the views of run release-1.2d, with 156 signal pins, VDD and VSS as in the final DEF and 153 ports of the top constrained.

The top routes nothing over the block below M9. The block routes signals on M2 to M7 across the whole core, its grid adds straps on M5 to M7 and the M8 mesh at 21.6 um, and no channel is kept free for the top, so the abstract blocks M1 to M8 over the whole outline. On M9 the top may route between the supply straps, in gaps of 2.72 um between each VSS strap and the VDD strap east of it and of 15.68 um between each VDD strap and the next VSS strap. Opening a lower layer to the top would need channels kept free in the block's routing and described in the abstract.

The SRAMs have a typical view only, which the block's timing takes at both corners with a 10% derate. No port arc passes through an SRAM, but every figure inside the block that touches one is an estimate. Hold inside the block can also read a few picoseconds worse in flat timing at the top than in the block alone, since the top's clocks and parasitics at the pins differ. The block's worst hold slack was 7.8 ps at FF in run release-1.2d, so the top is timed flat (the final netlist with ``oeiras_svd.spef`` read for the instance) before its sign-off.

ECOs
----

The flow ends in a post-route ECO stage (``flow/eco.tcl``), which reads the extracted parasitics at SS and FF, repairs what is left of slew and capacitance (to 95% of each limit), fanout, setup (to 40 ps at SS) and hold (to 5 ps), routes the changed nets again and extracts once more. In run release-1.2d it resized 364 cells and added 383 buffers, 346 of them to bring 49 endpoints up to the setup margin and 37 for hold, and the routed layout had no slew, capacitance or fanout miss before or after it.

A change that the top needs after release 1.2 is asked for as an ECO on this release, with the reason (a failing path at the top with its report, a changed budget, or a functional change with its test), the ports or registers it touches and the corner and mode that show it. The frozen RTL and scripts stay as they are, so that ``make`` still rebuilds the release database. The change is a script on that database, with any RTL or test change as a patch in eco/ that make applies to a copy, and it is signed off with a configuration of its own that keeps the same limits and lists the frozen design. The views are then written again by ``make handoff`` from the changed layout, and ``make check-views`` and ``make check-abstract`` are run on them. A small change after tape-out can be made in metal alone from the spare cells (plan, Spare cells).

Earlier releases
----------------

Release 1.0 (tag v1.0, commit c39194c) is the first layout on the frozen outline. Release 1.1 (tag v1.1, commit 44a070b) added the gap count to result word 5, bits 63 to 56 (doc/interface.rst, Result group), as a functional ECO on the release 1.0 layout. Its abstract was the same file as that of release 1.0, and its port budgets were unchanged. For the top it differed from release 1.0 only in the netlist and GDS, which held the ECO's 85 new cells, and in the SPEF and timing views written from the ECO layout. Each release is rebuilt from its tag with ``make signoff`` in a clone of its own.

Release 1.2
-----------

Release 1.2 (tag v1.2, commit b7b8cd9) is a new layout of the same block from its RTL, which now holds the gap count. For the top it changes only the netlist and GDS, the parasitics and the timing views. The abstract is byte for byte the file of releases 1.0 and 1.1 (sha256 3610045f...), so pins, outline, blockages and supply straps are unchanged. The written constraints keep every budget and name other reference registers, each the one nearest its clock's mean arrival in the new layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run release-1.1)
     - release 1.2 (run release-1.2d)
   * - clk_ch mean arrival, SS and FF
     - 188.4 and 124.3 ps
     - 194.8 and 128.3 ps
   * - clk_svc mean arrival, SS and FF
     - 193.2 and 121.9 ps
     - 199.3 and 126.0 ps
   * - clk_ring mean arrival, SS and FF
     - 183.8 and 115.8 ps
     - 200.4 and 126.4 ps
   * - ``ch_io`` and ``ch_sram`` offsets at SS, against 0 and -60 ps
     - -0.6 and -55.7 ps
     - +1.5 and -58.7 ps
   * - setup slack at SS, hold slack at FF
     - +46.0 and +8.9 ps
     - +48.4 and +7.8 ps
   * - flops in chains 0 to 12
     - 579 to 588
     - 599 or 600
   * - longest chain
     - 588 flops
     - 600 flops

- The netlist holds 1,320 spare cells named ``spare_*``, in 60 groups (plan, Spare cells). Their inputs are tied low by each group's TIELOx1, and the outputs of the spare gates are left open. The 240 spare flops load a tied 0, are clocked from clk_ch leaves and lie in the ``ch_core`` chains. The top needs to do nothing for them.
- The spare flops lengthen chains 0 to 12 (``build/flow/7_cts.chains``). Chains 13 to 15 keep 35, 82 and 255 flops. The longest chain is 12 flops longer than the 588 of release 1.1, so scan patterns need 12 more shift cycles.
- Every output port is now driven by a BUFx2. The clock tree stage places one at the pin of each output whose driver was not already a buffer, 60 of the 90 outputs in run release-1.2d. The clock-to-output arcs of the views grow by that buffer.
- The clocks reach the registers later than in release 1.1, by 6.4 ps on clk_ch at SS, and the timing views carry the new insertion.

Release 1.3
-----------

Release 1.3 (tag v1.3, commit 0ba0057, run release-1.3) adds the gap-event count to result word 0, bits 63 to 60 (doc/interface.rst, Result group), as a change in metal alone on release 1.2's final layout (``make ECO=gap_events``, plan, Post-route ECO). ``make eco-sources`` and then ``make ECO=gap_events handoff`` write its views into build/gap_events/handoff. Every cell of release 1.2 keeps its master and place, fill included, and 41 spare cells became the new logic. For the top:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against release 1.2
   * - GDS
     - changed, sha256 240b803e (release 1.2: b445f08e). New shapes on M1 (the pads of new vias to the pins), V1, M2, V2 and M3; old wire removed on V3, M4, V4, M5, V5 and M6. The base layers and V6, M7, V7, M8, V8 and M9 are unchanged.
   * - netlist
     - changed: the 41 used spares keep their names, their 33 gates drive 33 new nets and their 8 flops' outputs, still the chain links, now reach the logic too, and the D pins of ``u_results.g_staging[0].words[63:60]`` leave their four TIELO cells, which stay in place and drive nothing
   * - parasitics and timing views
     - written again from the ECO's layout, in which the clocks reach the registers within 0.1 ps of release 1.2. Against flat timing (``make check-views``) they read every input within 0.16 ps and the outputs up to 29.5 ps pessimistic at SS, as release 1.2's did.
   * - abstract
     - unchanged, byte for byte the file of releases 1.0 to 1.2 (sha256 3610045f)
   * - constraints
     - every budget, clock and exception unchanged. The written files name each budget's reference register afresh, the register nearest the mean arrival, and for clk_ch that is now ``u_results.u_fifo.entry0_high[67]`` in place of ``entry0_high[11]``. The two share a clock leaf, and their arrivals differ by 0.01 ps at most at SS and FF.
   * - pins, outline, supply straps
     - unchanged
   * - scan chains
     - the same 16 chains in the same order and lengths (``build/flow/7_cts.chains`` of release 1.2)
   * - skew schedule
     - unchanged. The latencies reached differ from release 1.2's by at most 0.1 ps.
   * - test patterns
     - to be generated again from the ECO's netlist. The 8 used spare flops and the four staging registers of word 0 bits 63 to 60 now capture logic where they captured a tied 0, so release 1.2's patterns fail on them.

The used spares are ``spare_g23_inv_r0``, ``nor2_r1`` and ``oai21_l0``; ``spare_g29_ao22_r0``, ``aoi21_r0``, ``flop_r1``, ``inv_r0``, ``inv_r1``, ``nand2_r0``, ``nand2_r1``, ``nor2_r0`` and ``oai21_l0``; ``spare_g30_ao22_r0``; ``spare_g43_ao22_r0``, ``flop_r1`` and ``inv_r1``; ``spare_g45_ao22_r0``, ``flop_r1``, ``inv_r0`` and ``inv_r1``; ``spare_g46_ao22_l0``, ``ao22_r0``, ``aoi21_r0``, ``flop_r0``, ``flop_r1``, ``inv_r0``, ``inv_r1``, ``nand2_r0``, ``nand2_r1``, ``nor2_r1`` and ``oai21_l0``; ``spare_g47_ao22_r0``, ``flop_r1``, ``inv_r0``, ``inv_r1`` and ``oai21_l0``; and ``spare_g48_ao22_r0``, ``flop_r0``, ``flop_r1``, ``inv_r0`` and ``inv_r1``. Their 8 flops hold ``gap_events[3:0]`` and ``result_gap_events[3:0]`` of the wedge controller on their clk_ch leaves, which are ungated, and stay in their chains. ``make check-spares`` lists each with the cell that it serves. The other 1,219 spares are still tied, and 52 of the 60 groups are whole.

What is left open
-----------------

- The SRAMs are LEF abstracts in the GDS and have a typical timing view only. Every figure that touches them is an estimate, the SRAM paths, power and IR drop among them, and the paths above must be timed again with real views.
- The output arcs of the views are pessimistic by the clock-tree credit that a view can't carry, up to 29.5 ps at SS in run release-1.2d (``scan_out[15]`` on clk_ring, and 28.9 ps on ``svc_data[8]``). The top keeps that margin or times the block flat.
- Shift mode has no timing view, so the top times shift flat with ``oeiras_svd_shift.sdc``, the final netlist and its parasitics.
- The sign-off DRC check ran its deck on 63 of the die's 315 windows in run release-1.2d and found no violation, and ten further draws on the same GDS (seeds 3 to 12) found none either. Together they checked 207 windows. The other 108, which hold 1,877 of the 45,423 logic cells, were not checked by DRC on this layout.

Release 1.3 leaves these open as well:

- Its sign-off DRC check and nine further draws on its GDS found no violation, but window 15,8 (148.89 to 158.81 um by 74.88 to 84.24 um), which the rerouted net ``_07741_`` crosses, was drawn by none of them. With it, 107 of the 315 windows, holding 1,483 logic cells, were not checked by DRC on this layout.
- The written constraints of release 1.3 name ``entry0_high[67]`` as clk_ch's reference register where those of release 1.2 name ``entry0_high[11]``. The top may keep either file, since the budgets are the same and the two registers' arrivals differ by 0.01 ps at most.

Two items that release 1.0 left open are closed:

- The mutant that survived the testbench (bit 2 of the result commit timer inverted) is proved to change no output of ``svd_results`` by a formal miter (``make prove-mutants``, tests/cases/mutants/README.rst). The equivalence checker ends with no answer on the same pair, so its own target is kept and fails (same README, Misses).
- The trunk rule's spacing is measured on the routed DEF by ``make check-clock-wire``, since the sign-off routing check holds ruled nets to the LEF's spacing only. In run release-1.2d the narrowest trunk spacing was 0.049, 0.066 and 0.074 um on M5, M6 and M7, against the rule's 0.048, 0.064 and 0.064 um. In releases 1.0 and 1.1 the router had written the trunk at the default width and spacing, because their rule asked for a double width that the width tables of M5 to M7 lack.
