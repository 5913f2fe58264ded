Oeiras-SVD integration notes
============================

Oeiras-SVD goes into the SoC top as one flat hard block with nine SRAMs inside it. It has no partitions, and every input is registered at its pin and every output comes from a register, so no path crosses the block without a register. ``make handoff`` writes the views below from the final layout of the latest release, release 1.1, into build/gap_count/handoff (``make handoff-release-1.0`` writes those of release 1.0 into build/handoff), and checks that the written constraints read back on the final netlist at SS and at FF with no name that matches nothing.

The figures in these notes come from run release-1.0 (commit c39194c), the layout of release 1.0 on the frozen outline, whose figures stand under Targets and results in the project's overview. Release 1.1 changes the layout only where the gap count was added, and its own section below gives what changes for the top.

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
     - final netlist, without fill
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

The requirements allow a static drop of 3% per rail, and the drops of the top and the block add. The block's own drop was 1.26% on VDD and 0.94% on VSS in run release-1.0, with every SRAM at its full-rate power (3, 4 and 6 mW, which are estimates) and each M9 strap held at the supply over its whole length. The top's drop up to the block's straps must therefore stay within 1.74% on VDD (11.0 mV) and 2.06% on VSS (13.0 mV). Where the top feeds the straps at fewer points, the block's share grows and must be measured again at the top. The block drew 75.7 mW at TT on the testbench's workload, 66.4 mW of it in the SRAMs at full rate.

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
     - 188.3 ps
     - 124.3 ps
   * - ``clk_svc``
     - east, M4
     - 2.5 ns
     - 193.3 ps
     - 121.9 ps
   * - ``clk_ring``
     - north, M5
     - 10 ns
     - 183.8 ps
     - 115.8 ps

The mean arrivals are those that sign-off measured in run release-1.0, from the clock pin to the registers' clock pins, midway between early and late arrival. The three clocks are asynchronous to each other, and every crossing between them lies inside the block. In shift mode the tester applies scan_clk (100 MHz) at all three clock pins, so the clk_svc and clk_ring trees carry a buffer chain ahead of their roots that brings them to the clk_ch mean. The top should feed the three pins of one scan clock with equal latency.

The clk_ch tree follows the written skew schedule (clk_ch skew schedule, Latency reached), and ``skew_schedule_reached.csv`` gives what each group reached. In run release-1.0:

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
     - 187.8 ps
     - 0
     - 22.1 ps
     - 218.0 ps
     - 123.3 ps
     - 0
   * - ``ch_io``
     - 0
     - 187.3 ps
     - -0.5 ps
     - 7.8 ps
     - 207.9 ps
     - 123.8 ps
     - 0.5 ps
   * - ``ch_sram``
     - -60 ps
     - 132.2 ps
     - -55.6 ps
     - 23.4 ps
     - 152.3 ps
     - 87.0 ps
     - -36.3 ps

The AFE and the formatter are built to the clk_ch latency at the block's registers, which must stay within 350 ps at SS. The timing views carry the insertion of each clock as its clock tree paths (earliest and latest), so the top's tree can balance the block's clock pins against its own registers.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers on that clock, at the corner being timed, and not from the clock pin. An input delay of 450 ps thus lets the data reach the pin up to 450 ps after the clock reaches the block's registers, about 640 ps after the edge at the clk_ch pin at SS, and a minimum of 0 ps asks it to hold until the clock has reached them. The constraint files name the register nearest that mean at both corners, and the timer takes that register's late arrival for setup and its early arrival for hold. Each input is assumed to be driven by BUFx2_ASAP7_75t_R, and each output to carry 10 fF.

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

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, each ordered by leaf cluster of its clock tree once the tree was built, and listed with their first and last flop in ``build/flow/7_cts.chains``. In run release-1.0 they held the following flops.

.. list-table::
   :header-rows: 1

   * - chains
     - group
     - flops each
   * - 0 to 12
     - ``ch_core``
     - 579 or 580
   * - 13
     - ``ch_io``
     - 35
   * - 14
     - clk_svc
     - 82
   * - 15
     - clk_ring
     - 255

The kit's scan flop has only an inverted output, so a chain of odd length returns its pattern inverted. Shift mode was signed off with 4.37 ns of setup slack at SS and 8.9 ps of hold slack at FF (run release-1.0).

Resets
------

``rst_ch_n`` (north), ``rst_svc_n`` (east) and ``rst_ring_n`` (north) are active low, one for each clock domain. Each asserts asynchronously at its own synchronizer's first stage and is released on its own clock inside the block. From the pin each is bounded at one period of its clock (1.0, 2.5 and 10 ns) with no hold check. At power-up all three must be asserted together for at least four clk_ring cycles. What a reset of one domain alone does is given in the interface specification (Oeiras-SVD interface, Resets).

SRAM paths
----------

The nine SRAMs have a typical timing view only, which the block's timing takes at both corners with a 10% derate, so every slack here is an estimate. ``make sram-paths`` reports the worst setup and hold path into each SRAM (address, write data and enables) and out of it (read data) at SS and at FF. In run release-1.0, in picoseconds:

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
     - 163.1
     - 215.0
     - 80.2
     - 428.2
     - 93.3
     - 125.5
   * - coefficients, reader 1
     - 151.7
     - 199.1
     - 76.0
     - 430.2
     - 101.1
     - 126.9
   * - coefficients, reader 2
     - 181.2
     - 178.4
     - 63.3
     - 424.8
     - 101.6
     - 134.1
   * - offsets and gains, bank 0
     - 211.0
     - 188.9
     - 70.8
     - 357.6
     - 135.9
     - 160.4
   * - offsets and gains, bank 1
     - 211.3
     - 189.3
     - 70.9
     - 368.2
     - 132.1
     - 158.4
   * - seeds low, bank 0
     - 129.6
     - 160.6
     - 62.1
     - 428.4
     - 120.9
     - 147.5
   * - seeds high, bank 0
     - 178.4
     - 129.2
     - 44.7
     - 319.2
     - 121.8
     - 139.7
   * - seeds low, bank 1
     - 117.7
     - 167.5
     - 71.4
     - 331.5
     - 106.4
     - 129.0
   * - seeds high, bank 1
     - 161.7
     - 134.7
     - 49.1
     - 423.0
     - 118.1
     - 139.8

Setup at FF had at least 509 ps on every one of these paths. The tightest figures are the hold into the seed SRAMs at FF (44.7 ps into ``wd_in[113]`` of the bank 0 high seed SRAM, from a combiner tap's accumulator) and the setup into them at SS (117.7 ps, from ``u_zone_tables.end_valid[11]`` to ``wd_in[9]`` of the bank 1 low seed SRAM). The coefficient read that the timing loop takes every cycle leaves 93.3 ps of hold at SS and over 420 ps of setup. The SRAMs' own hold requirement is part of each hold figure. Once real SRAM views with SS and FF corners replace the typical ones, these paths must be timed again.

Accuracy of the views
---------------------

``make check-views`` times every port of the block twice at SS and at FF, one corner a session. One side is a top that holds a single ``oeiras_svd`` instance, read from the abstract and that corner's timing view. The other is flat timing of the routed block, the final database with the parasitics that the views were written from. Both read ``oeiras_svd_func.sdc``. In the top, each reference register of a port budget is replaced by its arrival in flat timing at the same corner, the late arrival for an input's setup and an output's hold and the early one for the other two, and the constraints on the block's own cells are left out, since they lie inside the view. The 5% derates stay on the instance. Every check of every port is compared by its worst slack: setup and hold of each input, and the late and early arcs of each output. The tables and logs go to ``compare/`` beside the views.

The figures below come from the views of run release-1.0. Each figure is the view's slack less flat timing's, so a positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``afe_*``, 22 inputs
     - -0.10 to -0.03 ps
     - -0.01 to +0.08 ps
     - -0.05 to +0.05 ps
     - -0.09 to 0 ps
   * - ``fmt_*``, 11 inputs
     - -0.16 to -0.03 ps
     - -0.02 to +0.11 ps
     - -0.09 to +0.04 ps
     - -0.09 to +0.04 ps
   * - ``ring_in_*``, 9 inputs
     - -0.07 to -0.06 ps
     - +0.03 to +0.05 ps
     - -0.03 to -0.02 ps
     - -0.02 to 0 ps
   * - ``ring_out_*``, 9 outputs
     - -22.8 to -18.9 ps
     - -22.7 to -18.8 ps
     - -13.1 to -11.0 ps
     - -13.2 to -10.9 ps
   * - ``svc_ready``
     - -0.09 ps
     - +0.04 ps
     - -0.04 ps
     - 0 ps
   * - ``svc_data[63:0]``, ``svc_valid``
     - -27.7 to -22.7 ps
     - -28.1 to -23.1 ps
     - -16.3 to -12.9 ps
     - -16.4 to -13.0 ps
   * - ``scan_in[15:0]``
     - -0.11 to -0.04 ps
     - -0.01 to +0.07 ps
     - -0.05 to +0.04 ps
     - -0.09 to +0.02 ps
   * - ``scan_out[15:0]``
     - -25.2 to -10.0 ps
     - -25.1 to -10.2 ps
     - -15.7 to -5.7 ps
     - -15.6 to -5.6 ps
   * - ``scan_en``
     - held at 0 on both sides
     - held at 0 on both sides
     - held at 0 on both sides
     - held at 0 on both sides
   * - ``rst_ch_n``, ``rst_svc_n``, ``rst_ring_n``
     - -0.16 ps
     - no check on either side
     - -0.09 to -0.08 ps
     - no check on either side

- The outputs read pessimistic in the view by the part of the clock tree that the launching register shares with the reference register, which flat timing credits and a view can't. On every output at both corners the difference equals the flat path's reconvergence credit within 0.9 ps. It is largest on clk_svc and clk_ring, whose balance chains ahead of the tree lie on both paths.
- The inputs agree within 0.2 ps, which is the interpolation of the view's tables between their slew points.
- The view folds each input's wire into the pin's capacitance, so the top's driver is timed into the whole wire instead of the smaller load that the wire's resistance lets it see. On signoff-5, whose chains began far from the scan pins, this read ``scan_in[15]`` 2.4 ps late at FF, optimistic for hold. With the chains ordered by leaf cluster the scan wires are short, and every input agrees within 0.2 ps.
- The reset arcs agree within 0.2 ps. The block bounds each reset from its pin to its synchronizer at one period with clock latency ignored. The model writer can only write that bound as a setup check against the clock pin, and it subtracts the synchronizer's early clock arrival from the check, which left the resets 105 to 174 ps optimistic. ``make handoff`` therefore measures that arrival in the session that writes each view, at the clock pin of the register that the arc ends on, and adds it back to the reset's constraint table (``scripts/view_reset_arcs.py``). The arrival is taken at each clock slew that the table is indexed by, 156.6 to 189.3 ps at SS and 103.4 to 122.8 ps at FF, so each table reads the same at every clock slew, as the bound does. The arrival at zero slew alone would leave the resets up to 4.6 ps optimistic at SS, because the top's driver gives the clock pin a slew and the insertion grows with it. The step fails when a reset has no arc, a table can't be read or an arrival is missing.

The top can take the reset bounds from the views like any other check.

Bound on optimism
~~~~~~~~~~~~~~~~~

A view differs from flat timing of the same layout in three ways: it has no reconvergence credit, its tables are interpolated, and each input wire is folded into the pin's capacitance. The first only makes it pessimistic. The others can make it optimistic. The model writer's own reset arcs would be a fourth, since they cannot hold a bound that ignores clock latency, but the hand-off corrects them as described above.

The top closes the paths at the block's pins against the views. We ask it to keep at least 5 ps of setup and hold slack there, the margin with which the block repairs its own hold. A view that reads at most 5 ps more slack than flat timing then leaves every such path met in flat timing, while a larger optimism lets a path that the top closed at its margin miss. ``make check-views`` therefore fails when any check of any port reads more than 5 ps more slack in the view than in flat timing at either corner. Pessimism is reported and not failed. The interpolation and the folded wires gave at most 0.2 ps on this layout, and 2.4 ps on signoff-5. A port missing on either side, a check without a slack where the constraints do not remove it, a table cut short and a corner that did not run are failures too.

Abstract check
~~~~~~~~~~~~~~

``make check-abstract`` reads the abstract and the SS timing view into a top of one ``oeiras_svd`` instance placed at the origin, and fails on any of the following.

- A pin of the final DEF, supply pins included, is missing from the abstract or lies on another layer or at another position, or the abstract has a pin or shape that the DEF lacks.
- VDD or VSS is not ten M9 straps, 1.6 um wide at a pitch of 21.6 um over the full height of the rows, with each VDD strap 4.32 um east of a VSS strap.
- A layer from M1 to M8 is not blocked over the whole block, another layer is blocked, or a signal pin lies off M2 to M7 or away from the block's edge.
- The timing view's pins differ from the abstract's in name or direction.
- A port of the top reaches no constrained check with the constraints of the comparison above, apart from the checks that those constraints remove (``scan_en`` and the resets' hold).

It passed on the views of run release-1.0.

The top routes nothing over the block below M9. The block routes signals on M2 to M7 across the whole core, its grid adds straps on M5 to M7 and the M8 mesh at 21.6 um, and no channel is kept free for the top, so the abstract blocks M1 to M8 over the whole outline. On M9 the top may route between the supply straps, in gaps of 2.72 um between each VSS strap and the VDD strap east of it and of 15.68 um between each VDD strap and the next VSS strap. Opening a lower layer to the top would need channels kept free in the block's routing and described in the abstract.

The SRAMs have a typical view only, which the block's timing takes at both corners with a 10% derate. No port arc passes through an SRAM, but every figure inside the block that touches one is an estimate. Hold inside the block can also read a few picoseconds worse in flat timing at the top than in the block alone, since the top's clocks and parasitics at the pins differ. The block's worst hold slack was 8.9 ps at FF in run release-1.0, so the top is timed flat (the final netlist with ``oeiras_svd.spef`` read for the instance) before its sign-off.

ECOs
----

The flow ends in a post-route ECO stage (``flow/eco.tcl``), which reads the extracted parasitics at SS and FF, repairs what is left of slew, capacitance, fanout, setup (to 40 ps at SS) and hold (to 5 ps), routes the changed nets again and extracts once more. In run release-1.0 it resized 46 cells and added 58 hold buffers, and the routed layout had no slew, capacitance or fanout miss before or after it.

A change that the top's team needs after release 1.0 is asked for as an ECO on this release, with the reason (a failing path at the top with its report, a changed budget, or a functional change with its test), the ports or registers it touches and the corner and mode that show it. The frozen RTL and scripts stay as they are, so that ``make`` still rebuilds the release database. The change is a script on that database, with any RTL or test change as a patch in eco/ that make applies to a copy, and it is signed off with a configuration of its own that keeps the same limits and lists the frozen design. The views are then written again by ``make handoff`` from the changed layout, and ``make check-views`` and ``make check-abstract`` are run on them.

Release 1.1
-----------

Release 1.1 adds the gap count to result word 5, bits 63 to 56 (doc/interface.rst, Result group), as a functional ECO on the release 1.0 layout (plan, Post-route ECO). The top sees it only in the data on ``svc_data``. Nothing changes at the pins.

- The abstract LEF of release 1.1 is the same file as that of release 1.0, so pins, outline, blockages and supply straps are unchanged.
- The budgets of the written constraints are unchanged. Each still counts from the register nearest the mean clock arrival, and since the means moved by 0.1 ps or less, some budgets name another register.
- The clk_ch group means and skews at SS are those of release 1.0 within 0.1 ps (ch_io -0.6 ps, ch_sram -55.7 ps against the schedule's -60 ps), and sign-off read the same setup and hold slack (+46.0 ps at SS, +8.9 ps at FF, run release-1.1).
- The 24 new registers are scan flops in chains 2, 3 and 5, which now hold 588, 588 and 586 flops (build/gap_count/flow/10_eco.chains). The longest chain is 8 flops longer, so scan patterns need 8 more shift cycles.
- The timing views and the SPEF are written again from the ECO's layout. ``make handoff`` writes those of release 1.1 into build/gap_count/handoff, and ``make handoff-release-1.0`` those of release 1.0 into build/handoff.

The ECO is signed off with signoff/oeiras_svd_gap_count.toml, which keeps the limits of release 1.0 and lists what the ECO may change in its ``[frozen]`` table: the 16 tie cells that it removes and the 24 registers that join the clock tree. No other cell of release 1.0 was moved, removed or resized.

What release 1.0 leaves open
----------------------------

- The SRAMs are LEF abstracts in the GDS and have a typical timing view only. Every figure that touches them is an estimate, and the paths above must be timed again with real views.
- One control mutant survives the testbench (bit 2 of the result commit timer inverted). It only reorders the count within each group of eight states, so no test can see it, but the sign-off command did not prove it equivalent.
- The trunk's double spacing is given to the router and carried in the DEF, but the sign-off routing check holds ruled nets to the LEF's spacing only, and no project check measures it.
- The output arcs of the views are pessimistic by the clock-tree credit that a view can't carry, up to 28 ps at SS. The top keeps that margin or times the block flat.
- Shift mode has no timing view, so the top times shift flat with ``oeiras_svd_shift.sdc``, the final netlist and its parasitics.

