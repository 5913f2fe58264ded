Oeiras-SVD integration notes
============================

Oeiras-SVD goes into the SoC top as one flat hard block with nine SRAMs inside it. It has no partitions. Every input is registered at its pin and every output comes from a register through a buffer, so no path crosses the block without a register. One layout serves two products, a 1.2 GHz grade with clk_ch at 0.833 ns and a 1.0 GHz grade with clk_ch at 1.0 ns. ``make handoff`` writes the views below from the final layout once for each grade, into build/handoff/1g2 and build/handoff/1g0, and checks that each grade's written constraints read back on the final netlist at SS and at FF with no name that matches nothing.

The sections below describe the views as release 1.4 introduced them, and their figures come from run release-1.4 (commit 9471ce8) unless a section names another run. Releases 1.5 (run release-1.5, commit ec9970e) and 1.6 (run release-1.6, commit 7f50603) are new layouts on the same pins and outline, and what changes for the top is given under Release 1.5 and Release 1.6 below, with their own figures. The current sign-off figures stand under Targets and results in the project's overview.

Views
-----

Each grade has its own set of views, in its own folder. The GDS, abstract, netlist and parasitics belong to the one layout and are the same files in both folders. The timing views, ``oeiras_svd_func.sdc``, ``oeiras_svd_shift.sdc`` and ``timing_view.sdc`` are written in a session of their own grade, with that grade's clk_ch period, scan budgets and crossing bounds. The shift constraints of the two grades read the same, since shift mode has no clk_ch period.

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

- Each timing view was written in a session that held only its own corner's libraries and its own grade's constraints. The top of each product reads the views of its own grade. Shift mode has no timing view. Its paths are timed flat with ``oeiras_svd_shift.sdc``.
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

The requirements allow a static drop of 3% per rail, and the drops of the top and the block add. The drop is computed at the 1.2 GHz grade, on the testbench's workload with clk_ch at 0.833 ns, with every SRAM at its full-rate power at 1.2 GHz (3.6 mW for a 128x64, 4.8 mW for a 256x64 and 7.2 mW for a 256x128 SRAM, which are estimates) and each M9 strap held at the supply over its whole length. In run release-1.4 the block's own drop was 1.50% on VDD (10.5 mV) and 1.13% on VSS (7.9 mV), both worst at the coefficient SRAM of reader 0. The top's drop up to the block's straps must therefore stay within 1.50% on VDD and 1.87% on VSS, that is 10.5 and 13.1 mV of the 0.70 V typical supply at which the drop is computed. Where the top feeds the straps at fewer points, the block's share grows and must be measured again at the top. The 1.0 GHz grade's sign-off in the same run, with clk_ch at 1.0 ns and its SRAMs at 3, 4 and 6 mW, gave 1.26% on VDD and 0.94% on VSS, so the shares above hold for its top as well.

The block drew 93.6 mW at TT on the workload at 0.833 ns in run release-1.4. Of this, 79.4 mW was in the SRAMs, their full-rate figures included, 8.8 mW in the registers, 4.2 mW in the clock network and 1.1 mW in the other logic. At 1.0 ns it drew 78.4 mW, 66.4 mW of it in the SRAMs, 7.4 mW in the registers and 3.5 mW in the clock network.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - side and layer
     - period, 1.2 GHz grade
     - period, 1.0 GHz grade
     - mean arrival at the registers, SS
     - mean arrival at the registers, FF
   * - ``clk_ch``
     - north, M5
     - 0.833 ns
     - 1.0 ns
     - 212.0 ps
     - 136.6 ps
   * - ``clk_svc``
     - east, M4
     - 2.5 ns
     - 2.5 ns
     - 196.1 ps
     - 125.9 ps
   * - ``clk_ring``
     - north, M5
     - 10 ns
     - 10 ns
     - 201.8 ps
     - 126.8 ps

The mean arrivals are those that sign-off measured in run release-1.6 (commit 7f50603) over the registers at each clock's data and scan ports (61 on clk_ch, 67 on clk_svc and 20 on clk_ring), from the clock pin to the registers' clock pins, midway between early and late arrival. Both grades share them, since they share the layout. The three clocks are asynchronous to each other, and every crossing between them lies inside the block. In shift mode the tester applies scan_clk (100 MHz) at all three clock pins, so the clk_svc and clk_ring trees carry a buffer chain ahead of their roots that brings them to the clk_ch mean. The top should feed the three pins of one scan clock with equal latency.

The clk_ch tree follows the written skew schedule (clk_ch skew schedule, Latency reached), and ``skew_schedule_reached.csv``, the same file for both grades, gives what each group reached. In run release-1.6 (commit 7f50603):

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
     - 212.3 ps
     - 0
     - 16.9 ps
     - 238.4 ps
     - 136.3 ps
     - 0
   * - ``ch_io``
     - 0
     - 210.3 ps
     - -2.0 ps
     - 8.8 ps
     - 230.8 ps
     - 134.0 ps
     - -2.3 ps
   * - ``ch_sram``
     - -60 ps
     - 155.8 ps
     - -56.5 ps
     - 11.2 ps
     - 174.9 ps
     - 97.3 ps
     - -39.0 ps

The AFE and the formatter are built to the clk_ch latency at the block's registers, which must stay within 350 ps at SS. The timing views carry the insertion of each clock as its clock tree paths (earliest and latest), so the top's tree can balance the block's clock pins against its own registers.

The 1.0 GHz product takes this GDS, and its AFE, formatter, servo controller and register ring were closed to the clock arrivals of release 1.3. ``make check-clock-schedule`` therefore also holds the mean arrival at the port registers of each clock within 15 ps of release 1.3's, at SS and at FF, against doc/port_arrivals_release13.csv. The check takes the data ports alone: the capture registers of ``afe_*`` and ``fmt_*`` (``ch_io``) for clk_ch, and the registers that capture or launch the data ports of clk_svc and of clk_ring. A later arrival takes hold margin from the top's paths into the block and setup margin from its paths out of it. In run release-1.6 every mean is within 13.8 ps of release 1.3's:

.. list-table::
   :header-rows: 1

   * - port registers
     - registers
     - mean at SS
     - against release 1.3
     - mean at FF
     - against release 1.3
   * - ``ch_io`` (clk_ch)
     - 35
     - 210.3 ps
     - +13.8 ps (196.5 ps)
     - 134.0 ps
     - +5.2 ps (128.8 ps)
   * - clk_svc
     - 66
     - 196.4 ps
     - -3.7 ps (200.1 ps)
     - 126.0 ps
     - -0.4 ps (126.4 ps)
   * - clk_ring
     - 18
     - 203.0 ps
     - +2.9 ps (200.1 ps)
     - 128.0 ps
     - +2.6 ps (125.4 ps)

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers on that clock, at the corner being timed, and not from the clock pin. An input delay of 450 ps thus lets the data reach the pin up to 450 ps after the clock reaches the block's registers, about 653 ps after the edge at the clk_ch pin at SS in run release-1.4, and a minimum of 0 ps asks it to hold until the clock has reached them. The constraint files name the register nearest that mean at both corners, and the timer takes that register's late arrival for setup and its early arrival for hold. Each input is assumed to be driven by BUFx2_ASAP7_75t_R, and each output to carry 10 fF.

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

The budgets are the same in ns at both grades, because the AFE's and the formatter's launch and flight times do not shrink with the period. At 1.2 GHz the AFE inputs therefore keep about 353 ps (833 ps less 450 ps and 30 ps of setup uncertainty) and the formatter inputs about 253 ps to their capture registers in ``ch_io``, which stand beside their pins. In func mode chains 0 to 13 run on clk_ch, with half its period each side (416.5 ps at 1.2 GHz and 500 ps at 1.0 GHz), chain 14 on clk_svc (1.25 ns) and chain 15 on clk_ring (5.0 ns).

Crossings
---------

Every crossing between the clocks lies inside the block, and none of the crossing exceptions ends at a port, so the top adds no constraint for them. Every crossing has clk_ch on one side, so its bound is derived from the clk_ch period and differs by grade. Each grade's ``oeiras_svd_func.sdc`` holds its own bounds.

.. list-table::
   :header-rows: 1

   * - crossing
     - 1.2 GHz grade
     - 1.0 GHz grade
   * - held data, toggles and reset states to or from clk_ch, one clk_ch period
     - 833 ps
     - 1,000 ps
   * - Gray pointer bits of the result FIFO, one clk_ch period less 200 ps of launch skew
     - 633 ps
     - 800 ps

A top that times the block flat reads the func constraints of its own product's grade.

Scan and shift mode
-------------------

``scan_en`` (south) is low in func mode. In shift mode it is high, scan_clk drives ``clk_ch``, ``clk_svc`` and ``clk_ring``, and the three resets are held high. The clock gates then pass the clock, and every SRAM's chip enable is held low, so shifting writes no SRAM.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, each ordered by leaf cluster of its clock tree once the tree was built, and listed with their first and last flop in ``build/flow/7_cts.chains``. In run release-1.4 they held the following flops, 9,502 in all.

.. list-table::
   :header-rows: 1

   * - chains
     - group
     - flops each
   * - 0 to 12
     - ``ch_core``, with the 240 spare flops
     - 702 or 703
   * - 13
     - ``ch_io``
     - 35
   * - 14
     - clk_svc
     - 82
   * - 15
     - clk_ring
     - 255

The kit's scan flop has only an inverted output, so a chain of odd length returns its pattern inverted. In run release-1.4 shift mode had 4.31 ns of setup slack at SS and 6.9 ps of hold slack at FF, with the same shift constraints at both grades.

Resets
------

``rst_ch_n`` (north), ``rst_svc_n`` (east) and ``rst_ring_n`` (north) are active low, one for each clock domain. Each asserts asynchronously at its own synchronizer's first stage and is released on its own clock inside the block. From the pin each is bounded at one period of its clock with no hold check: 0.833 ns for ``rst_ch_n`` at 1.2 GHz and 1.0 ns at 1.0 GHz, 2.5 ns for ``rst_svc_n`` and 10 ns for ``rst_ring_n``. At power-up all three must be asserted together for at least four clk_ring cycles. What a reset of one domain alone does is given in the interface specification (Oeiras-SVD interface, Resets). A reset reaches the logic of its domain at the third edge of its clock after the pin falls, so the ports go on for two cycles after the pin falls. The servo controller and the ring host must discard the words and bytes of those cycles with the group or frame that the reset drops. Two resets overlap when the second pin falls before the first domain's logic has left reset at the third edge of its clock after its pin rises. The top's reset control must not let resets overlap, except at power-up with all three held together for at least four clk_ring cycles. Overlapping resets lie outside the plan, and two such cases go wrong: a one-cycle clk_svc reset inside a clk_ch reset offers one stale result word after it, and a clk_ch reset whose pin falls while the clk_svc logic is still in reset clears the FIFO's write pointer but not its read pointer, so the servo controller is offered groups that were never committed.

SRAM paths
----------

The nine SRAMs have a typical timing view only, which the block's timing takes at both corners with a 10% derate on its delays and on its setup and hold checks, so every slack here is an estimate. ``make sram-paths`` reports for each grade the worst setup and hold path into each SRAM (address, write data and enables) and out of it (read data) at SS and at FF. The two grades have the same worst paths. Hold is the same at both, and every setup slack of the 1.0 GHz grade is 167 ps larger, the difference of the periods. In run release-1.6 (commit 7f50603), in picoseconds, with the SRAM checks derated both ways:

.. list-table::
   :header-rows: 1

   * - SRAM
     - in, setup SS, 1.2 GHz
     - in, setup SS, 1.0 GHz
     - in, hold SS
     - in, hold FF
     - out, setup SS, 1.2 GHz
     - out, setup SS, 1.0 GHz
     - out, hold SS
     - out, hold FF
   * - coefficients, reader 0
     - 90.8
     - 257.8
     - 168.3
     - 69.4
     - 210.0
     - 377.0
     - 77.6
     - 107.7
   * - coefficients, reader 1
     - 64.2
     - 231.2
     - 191.5
     - 65.7
     - 182.2
     - 349.2
     - 80.0
     - 120.7
   * - coefficients, reader 2
     - 55.7
     - 222.7
     - 181.2
     - 59.3
     - 186.8
     - 353.8
     - 73.6
     - 119.4
   * - offsets and gains, bank 0
     - 55.2
     - 222.2
     - 209.1
     - 84.5
     - 189.9
     - 356.9
     - 118.9
     - 144.6
   * - offsets and gains, bank 1
     - 51.6
     - 218.6
     - 211.5
     - 86.4
     - 144.7
     - 311.7
     - 116.1
     - 138.9
   * - seeds low, bank 0
     - 58.6
     - 225.6
     - 106.2
     - 43.5
     - 201.6
     - 368.6
     - 108.4
     - 124.5
   * - seeds high, bank 0
     - 65.9
     - 232.9
     - 95.4
     - 29.2
     - 140.7
     - 307.7
     - 105.3
     - 133.0
   * - seeds low, bank 1
     - 60.7
     - 227.7
     - 107.3
     - 36.4
     - 163.7
     - 330.7
     - 102.4
     - 126.6
   * - seeds high, bank 1
     - 52.8
     - 219.8
     - 98.3
     - 27.9
     - 182.4
     - 349.4
     - 112.3
     - 136.4

Setup at FF had at least 339.5 ps on every one of these paths at 1.2 GHz and at least 506.5 ps at 1.0 GHz. The tightest figures are the hold into the seed SRAMs at FF (27.9 ps into ``wd_in[27]`` of the bank 1 high seed SRAM, and 29.2 ps into the same pin of the bank 0 high seed SRAM, both from a combiner tap accumulator) and, at 1.2 GHz, the setup into the zone SRAMs at SS (51.6 ps into ``ce_in`` of the bank 1 offset SRAM from ``u_zone_tables.end_cancelled[1]``). The early derate takes 5.0 ps from every hold into an SRAM against release 1.5's constraints, which gave the view's requirement unscaled. The coefficient read that the timing loop takes every cycle leaves 73.6 ps of hold at SS, and every read path of the coefficient SRAMs keeps at least 182.2 ps of setup at SS at 1.2 GHz. The SRAMs' own hold requirement is part of each hold figure.

The ``ch_sram`` offset stays at -60 ps at both grades. It is chosen from the worst input and output paths of all nine SRAMs, because every picosecond that an earlier SRAM clock gives the read stages is taken from the address, data and enable paths. At 1.2 GHz the read paths keep at least 140.7 ps of setup at SS and the input paths at least 51.6 ps, so the schedule of release 1.3 is kept. Once real SRAM views with SS and FF corners replace the typical ones, these paths must be timed again.

Accuracy of the views
---------------------

``make check-views`` times every port of the block twice at SS and at FF, one corner a session, for each grade. One side is a top that holds a single ``oeiras_svd`` instance, read from the abstract and that corner's timing view. The other is flat timing of the routed block, the final database with the parasitics that the views were written from. Both read the grade's ``oeiras_svd_func.sdc``. In the top, each reference register of a port budget is replaced by its arrival in flat timing at the same corner, the late arrival for an input's setup and an output's hold and the early one for the other two, and the constraints on the block's own cells are left out, since they lie inside the view. The 5% derates stay on the instance. Every check of every port is compared by its worst slack: setup and hold of each input, and the late and early arcs of each output. The tables and logs go to ``compare/`` beside each grade's views.

The figures below come from the views of run release-1.4. Each figure is the view's slack less flat timing's, so a positive figure is optimistic. Both grades gave the same figures, apart from the one cell marked 1.0 GHz, and no check read more than 0.11 ps optimistic.

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``afe_*``, 22 inputs
     - -0.09 to -0.04 ps
     - -0.01 to +0.07 ps
     - -0.05 to -0.02 ps
     - -0.01 to +0.03 ps
   * - ``fmt_*``, 11 inputs
     - -0.15 to -0.05 ps
     - -0.01 to +0.11 ps
     - -0.10 to -0.02 ps (1.0 GHz: -0.10 to -0.03 ps)
     - 0.00 to +0.07 ps
   * - ``ring_in_*``, 9 inputs
     - -0.08 to -0.04 ps
     - -0.02 to +0.04 ps
     - -0.05 to -0.02 ps
     - -0.01 to +0.02 ps
   * - ``ring_out_*``, 9 outputs
     - -19.22 to -18.92 ps
     - -18.98 to -18.90 ps
     - -11.22 to -11.17 ps
     - -11.19 to -11.03 ps
   * - ``svc_ready``
     - -0.06 ps
     - +0.04 ps
     - -0.03 ps
     - +0.01 ps
   * - ``svc_data[63:0]``, ``svc_valid``
     - -28.86 to -23.59 ps
     - -28.55 to -23.61 ps
     - -17.60 to -13.86 ps
     - -17.15 to -13.96 ps
   * - ``scan_in[15:0]``
     - -0.09 to -0.06 ps
     - +0.01 to +0.05 ps
     - -0.05 to -0.02 ps
     - 0.00 to +0.03 ps
   * - ``scan_out[15:0]``
     - -25.18 to -10.94 ps
     - -25.69 to -10.78 ps
     - -15.25 to -6.10 ps
     - -15.33 to -6.21 ps
   * - ``scan_en``
     - held at 0 on both sides
     - held at 0 on both sides
     - held at 0 on both sides
     - held at 0 on both sides
   * - ``rst_ch_n``, ``rst_svc_n``, ``rst_ring_n``
     - -0.15 ps
     - no check on either side
     - -0.09 to -0.08 ps
     - no check on either side

- The outputs read pessimistic in the view by the part of the clock tree that the launching register shares with the reference register, which flat timing credits and a view can't. On the views of run signoff-5 the difference equalled the flat path's reconvergence credit within 0.9 ps on every output at both corners.
- The inputs agree within 0.15 ps, which is the interpolation of the view's tables between their slew points.
- The view folds each input's wire into the pin's capacitance, so the top's driver is timed into the whole wire instead of the smaller load that the wire's resistance lets it see. On signoff-5, whose chains began far from the scan pins, this read ``scan_in[15]`` 2.4 ps late at FF, optimistic for hold. With the chains ordered by leaf cluster the scan wires are short, and every input agrees within 0.15 ps.
- The reset arcs agree within 0.15 ps. The block bounds each reset from its pin to its synchronizer at one period with clock latency ignored. The model writer can only write that bound as a setup check against the clock pin, and it subtracts the synchronizer's early clock arrival from the check, which left the resets 105 to 174 ps optimistic on signoff-5. ``make handoff`` therefore measures that arrival in the session that writes each view, at the clock pin of the register that the arc ends on, and adds it back to the reset's constraint table (``scripts/view_reset_arcs.py``). The arrival is taken at each clock slew that the table is indexed by, 174.4 to 202.2 ps at SS and 116.4 to 129.1 ps at FF in run release-1.4 at both grades, so each table reads the same at every clock slew, as the bound does. On signoff-5 the arrival at zero slew alone would have left the resets up to 4.6 ps optimistic at SS, because the top's driver gives the clock pin a slew and the insertion grows with it. The step fails when a reset has no arc, a table can't be read or an arrival is missing.

The top can take the reset bounds from the views like any other check.

Bound on optimism
~~~~~~~~~~~~~~~~~

A view differs from flat timing of the same layout in three ways: it has no reconvergence credit, its tables are interpolated, and each input wire is folded into the pin's capacitance. The first only makes it pessimistic. The others can make it optimistic. The model writer's own reset arcs would be a fourth, since they cannot hold a bound that ignores clock latency, but the hand-off corrects them as described above.

The top closes the paths at the block's pins against the views. We ask it to keep at least 5 ps of setup and hold slack there, the margin with which the block repairs its own hold. A view that reads at most 5 ps more slack than flat timing then leaves every such path met in flat timing, while a larger optimism lets a path that the top closed at its margin miss. ``make check-views`` therefore fails when any check of any port reads more than 5 ps more slack in the view than in flat timing at either corner. Pessimism is reported and not failed. The interpolation and the folded wires gave at most 0.15 ps in run release-1.4, and 2.4 ps on signoff-5. A port missing on either side, a check without a slack where the constraints do not remove it, a table cut short and a corner that did not run are failures too.

Abstract check
~~~~~~~~~~~~~~

``make check-abstract`` reads the abstract and the SS timing view of a grade into a top of one ``oeiras_svd`` instance placed at the origin, and fails on any of the following.

- A pin of the final DEF, supply pins included, is missing from the abstract or lies on another layer or at another position, or the abstract has a pin or shape that the DEF lacks.
- VDD or VSS is not ten M9 straps, 1.6 um wide at a pitch of 21.6 um over the full height of the rows, with each VDD strap 4.32 um east of a VSS strap.
- A layer from M1 to M8 is not blocked over the whole block, another layer is blocked, or a signal pin lies off M2 to M7 or away from the block's edge.
- The timing view's pins differ from the abstract's in name or direction.
- A port of the top reaches no constrained check with the constraints of the comparison above, apart from the checks that those constraints remove (``scan_en`` and the resets' hold).

It passed on the views of both grades of run release-1.4, with 156 signal pins, VDD and VSS as in the final DEF and 153 ports of the top constrained.

The top routes nothing over the block below M9. The block routes signals on M2 to M7 across the whole core, its grid adds straps on M5 to M7 and the M8 mesh at 21.6 um, and no channel is kept free for the top, so the abstract blocks M1 to M8 over the whole outline. On M9 the top may route between the supply straps, in gaps of 2.72 um between each VSS strap and the VDD strap east of it and of 15.68 um between each VDD strap and the next VSS strap. Opening a lower layer to the top would need channels kept free in the block's routing and described in the abstract.

The SRAMs have a typical view only, which the block's timing takes at both corners with a 10% derate. No port arc passes through an SRAM, but every figure inside the block that touches one is an estimate. Hold inside the block can also read a few picoseconds worse in flat timing at the top than in the block alone, since the top's clocks and parasitics at the pins differ. The block's worst hold slack was 6.9 ps at FF in the 1.2 GHz sign-off of run release-1.4, so the top is timed flat (the final netlist with ``oeiras_svd.spef`` read for the instance) before its sign-off.

ECOs
----

The flow ends in a post-route ECO stage (``flow/eco.tcl``), which reads the extracted parasitics at SS and FF, repairs what is left of slew and capacitance (to 95% of each limit) and fanout, sizes cells for setup (to 46 ps at SS, since sign-off read input port paths up to 3.7 ps worse than the stage's timer in release 1.6) and adds buffers for hold (to 5 ps), routes the changed nets again and extracts once more. Setup buffers are added only up to the global route stage. In run release-1.4 the stage found no slew, capacitance, fanout or setup miss, resized 12 cells and added 95 hold buffers.

A change that the top needs after release 1.4 is asked for as an ECO on this release, with the reason (a failing path at the top with its report, a changed budget, or a functional change with its test), the ports or registers it touches and the corner and mode that show it. The frozen RTL and scripts stay as they are, so that ``make`` still rebuilds the release database. The change is a script on that database, with any RTL or test change as a patch in eco/ that make applies to a copy, and it is signed off at both grades, each with a configuration of its own that keeps that grade's limits and lists the frozen design, since both products take the one layout. The views of both grades are then written again by ``make handoff`` from the changed layout, and ``make check-views`` and ``make check-abstract`` are run on each. A small change after tape-out can be made in metal alone from the spare cells (plan, Spare cells).

Earlier releases
----------------

Releases 1.0 (tag v1.0, commit c39194c) to 1.3 (tag v1.3, commit 0ba0057) were closed at clk_ch 1.0 GHz on the same outline and pins. What each of them changed, its figures and how it is rebuilt from its tag are given in doc/releases.rst.

Release 1.4
-----------

Release 1.4 (run release-1.4) is a new layout of the block from its RTL, laid out once with clk_ch at 0.833 ns and signed off at both grades, under signoff/oeiras_svd_1g2.toml and signoff/oeiras_svd.toml, so the 1.2 GHz and the 1.0 GHz products take the same GDS. The gap-event count of release 1.3 is now part of the RTL, and the symbol NCO, timing loops, combiner, capture and interpolators are restructured for the shorter period with no cycle added to either loop (doc/plan.rst, 1.2 GHz grade). The function and the cycle behaviour at the ports are those of release 1.3. For the top:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 against release 1.3
   * - clk_ch period
     - 0.833 ns in the 1.2 GHz product, and 1.0 ns in the 1.0 GHz product as before. clk_svc, clk_ring and scan_clk are unchanged.
   * - port budgets
     - the same in ns at both grades (450, 550, 4,500 and 1,000 ps). In the 1.2 GHz product the AFE and the formatter must meet them within a 0.833 ns period, which leaves about 353 ps and 253 ps to their capture registers. The clk_ch scan chains take half the grade's period in func mode, 416.5 ps at 1.2 GHz (Port budgets).
   * - crossings
     - bounded at 833 ps and 633 ps in the 1.2 GHz grade, and at 1,000 and 800 ps in the 1.0 GHz grade as before (Crossings). ``rst_ch_n`` is bounded at the grade's clk_ch period.
   * - power and drop
     - each SRAM taken at 3.6, 4.8 or 7.2 mW for the drop. The block's own drop is 1.50% on VDD and 1.13% on VSS (release 1.3: 1.26% and 0.94%), so the top's share shrinks to 1.50% and 1.87% (from 1.74% and 2.06%). The block draws 93.6 mW at TT on the workload at 0.833 ns and 78.4 mW at 1.0 ns (release 1.3: 76.1 mW at 1.0 ns), where its drop is 1.26% and 0.94%.
   * - views
     - one set for each grade, in build/handoff/1g2 and build/handoff/1g0. The abstract, GDS, netlist and parasitics are the same files in both, and each grade has its own timing views, func and shift constraints and ``timing_view.sdc``.
   * - GDS, netlist, parasitics and timing views
     - new, from the new layout. The netlist holds 1,320 spare cells, tie cells included, in 60 groups placed afresh (plan, Spare cells). None is used. Their data inputs are tied low, the 240 spare flops lie in the ``ch_core`` chains, and the top needs to do nothing for them.
   * - constraints
     - every budget in ns, and every clock other than clk_ch, unchanged. The written files name new reference registers, the same at both grades: ``u_datapath.u_capture2.line[51][4]`` for clk_ch, ``u_results.u_fifo.svc_data[52]`` for clk_svc and ``u_ring_if.request_data[16]`` for clk_ring.
   * - scan chains and test patterns
     - the 16 chains are stitched anew on the new netlist. Chains 0 to 12 hold 702 or 703 flops (release 1.3: 599 or 600), and chains 13 to 15 keep 35, 82 and 255. The longest chain is 103 flops longer, so scan patterns need 103 more shift cycles. Test patterns must be generated again from the new netlist, since both the netlist and the chains are new.
   * - pins, outline, abstract and supply straps
     - unchanged. The abstract of both grades is byte for byte the file of release 1.3 (sha256 3610045f).
   * - port register arrivals
     - within 15 ps of release 1.3's at SS and at FF, at most 5.1 ps later, which the 1.0 GHz product's top relies on (Clocks)
   * - skew schedule
     - unchanged, with ``ch_sram`` at -60 ps (SRAM paths), and both grades measured against it

Release 1.4.1
-------------

Release 1.4.1 adds tests and changes no RTL, constraint or flow script. Its GDS is release 1.4's (sha256 a00de045), and the views, constraints, netlist, parasitics, chains and test patterns of release 1.4 stand unchanged. Its tests corrected one statement of the interface specification, which the SoC top must follow: in the two cycles after a reset pin falls, before the reset reaches the block's logic, the servo controller can still take result words and the ring can still send response bytes. They belong to the group or frame that the reset drops (Resets, and doc/design_review.rst, DR-21).

Release 1.5
-----------

Release 1.5 (run release-1.5) is a new layout with release 1.4.1's function and cycle behaviour at every port, which recovers power by SRAM and pipeline clock gates, one write-data select per seed bank and a leakage stage (doc/plan.rst, Power). It is laid out at clk_ch 0.833 ns on the frozen outline and pins and signed off at both grades. For the top:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5 against release 1.4.1
   * - GDS, netlist, parasitics and timing views
     - new, from the new layout (GDS sha256 c442e884). The netlist holds 69 clock gates, 33 more than before, with their enable registers, and 1,320 spare cells placed afresh, none used.
   * - power and drop
     - 59.32 mW at TT on the workload at 0.833 ns and 50.08 mW at 1.0 ns (93.55 and 78.44 mW before), 51.36 and 43.14 mW of it the SRAMs' estimates. The drop check still takes every SRAM at its full-rate figure, so gating eases no drop figure; the block's own drop is 0.88% on VDD and 0.66% on VSS at 1.2 GHz (1.50% and 1.13% before), since the cells draw less. Leakage at TT is 1.222 mW, 62 uW of it in cells.
   * - scan chains and test patterns
     - the 16 chains keep their ports and order of stitching, and chains 0 to 12 hold 704 or 705 flops (702 or 703 before), since the 33 enable registers of the new gates are scanned. The longest chain is 2 flops longer. Test patterns must be generated again from the new netlist.
   * - port register arrivals
     - 5.4 to 11.8 ps later than release 1.3's at SS and FF (2.2 to 5.1 ps in release 1.4.1), within the 15 ps that the 1.0 GHz product's top relies on. The new gates lengthen the clk_ch tree by about 6 ps, and the SRAM gates' buffer loads the clk_ch pin.
   * - views against flat timing
     - at both grades no port is optimistic by more than 0.13 ps, and outputs are pessimistic by up to 32.7 ps at SS (``scan_out[5]``, 29.95 ps on ``svc_data[6]``), against 28.9 ps in release 1.4.
   * - pins, outline, abstract and supply straps
     - unchanged. The abstract of both grades is byte for byte the file of release 1.3 (sha256 3610045f).
   * - constraints
     - every budget in ns, every clock and every exception as before. The written files name new reference registers, those nearest each clock's mean arrival on the new tree: ``u_datapath.u_interp2.product_rows[0][9]`` for clk_ch, which sits behind a pipeline gate and takes its clock's arrival through it, ``u_results.u_fifo.u_write_gray_sync.sync[1]`` for clk_svc and ``u_ring_if.request_data[41]`` for clk_ring.
   * - skew schedule
     - unchanged, with ``ch_sram`` at -57.6 ps at SS against the schedule's -60 ps, with 11.3 ps of skew

Release 1.6
-----------

Release 1.6 (run release-1.6) is a new layout on the frozen outline and pins, laid out at clk_ch 0.833 ns and signed off at both grades. Two results change at the ports, and the SRAM hold checks are derated as the SRAM paths above say. For the top:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.6 against release 1.5
   * - burst words 2 to 4 and position word 5
     - each DFT takes the decision's sample at the equalizer's cursor, the tap of reader 0's largest coefficient, so every burst window lines up with the written burst (Oeiras-SVD specification, Burst DFTs). With the seeds on the main tap, release 1.5 read its windows main_tap symbols late, and the servo controller's PES and cross-check change with the words.
   * - word 6
     - the loop state of the twelfth cycle after the gate falls, or of the cycle in which the port register holds the next start pulse when that comes earlier (Oeiras-SVD interface, Result group). Release 1.5 gave the next wedge's start values when the next start came 1 to 11 cycles after the gate fell.
   * - GDS, netlist, parasitics and timing views
     - new, from the new layout (GDS sha256 e7cd24f3). The netlist holds 465 more registers (the end ring's copies of the loop state and the cursor), the same 69 clock gates, and 1,364 spare cells in 62 groups placed afresh, none used.
   * - power and drop
     - 59.60 mW at TT on the workload at 0.833 ns and 50.32 mW at 1.0 ns (59.32 and 50.08 mW before), 51.36 and 43.13 mW of it the SRAMs' estimates. Leakage at TT is 1.229 mW, 69 uW of it in cells. The block's own drop is 0.89% on VDD and 0.66% on VSS at 1.2 GHz, as before.
   * - scan chains and test patterns
     - the 16 chains keep their ports and order of stitching, and chains 0 to 12 hold 740 or 741 flops (704 or 705 before). The longest chain is 36 flops longer. Test patterns must be generated again from the new netlist.
   * - port register arrivals
     - clk_ch 13.8 ps after release 1.3's at SS and 5.2 ps at FF, clk_svc and clk_ring -3.7 to +2.9 ps, within the 15 ps that the 1.0 GHz product's top relies on (Clocks above)
   * - views against flat timing
     - at both grades no port is optimistic by more than 0.45 ps, and outputs are pessimistic by up to 27.4 ps at SS (``svc_data[43]``, setup)
   * - pins, outline, abstract and supply straps
     - unchanged. The abstract of both grades is byte for byte the file of release 1.3 (sha256 3610045f).
   * - constraints
     - every budget in ns and every clock as before. The SRAM cells take ``-early 1.10 -cell_check`` beside their other derates in both modes. The written files name new reference registers, those nearest each clock's mean arrival on the new tree: ``u_results.g_staging[1].words[191]`` for clk_ch, ``u_results.u_fifo.svc_data[43]`` for clk_svc and ``u_ring_if.request_data[37]`` for clk_ring.
   * - skew schedule
     - unchanged, with ``ch_sram`` at -56.5 ps at SS against the schedule's -60 ps, with 11.2 ps of skew

What is left open
-----------------

- The SRAMs are LEF abstracts in the GDS and have a typical timing view only. Every figure that touches them is an estimate, the SRAM paths, power and IR drop among them, and the paths above must be timed again with real views.
- The output arcs of the views are pessimistic by the clock-tree credit that a view can't carry, up to 27.4 ps at SS in run release-1.6 at both grades (``svc_data[43]`` on clk_svc, setup). The top keeps that margin or times the block flat.
- Shift mode has no timing view, so the top times shift flat with ``oeiras_svd_shift.sdc``, the final netlist and its parasitics.
- DRC ran on the default draw of 63 of the die's 315 windows at each grade, with 0 violations. The other windows of the release 1.6 layout were not drawn.
- A full global re-route of the final database ends 1 track over on M2 at one gcell edge above the seed SRAMs, with free tracks. The layout's own route has no overflow and detailed routing is clean.
- The clk_ch port registers lie 13.8 ps after release 1.3's at SS, 1.2 ps inside the 15 ps bound. A top that closes the AFE and formatter paths to release 1.3's arrivals keeps that margin.
