RTL freeze and the frozen outline
=================================

These runs laid the design out again on the outline that the specification fixes at RTL freeze, 54% utilization at 1.5:1, and ran the whole sign-off on it. All are ``make signoff SIGNOFF_FLAGS=--record`` runs with 8 threads at LMS_TAPS = 7, rebuilt from the stage that changed.

signoff-2
---------

The core went from 207.36 x 138.24 um to 204.12 x 136.08 um (doc/plan.rst, Floorplan), on commit 1662128 with only flow/floorplan.tcl changed (as committed in dce254e). The flow rebuilt from the floorplan in 4 minutes, and the project checks passed: 54.36% utilization, 1.5000:1, 44,879 placed cells, 2.12% hold buffers, 0.99% SLVT, clk_ch insertion 217.5 ps at SS. The whole sign-off failed on one item::

    FAIL  electrical   12 of 13 items passed, 351 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_ch_n, rst_ring_n, rst_svc_n

The tree script had put a BUFx2 behind each of the three reset pins (``port buffer on rst_ch_n`` in the log), and setup repair later removed them. A reset path carries only a maximum delay, so the buffer's input and output see the same slack and the buffer looks useless to repair. The same three pins had failed in route-t7a, and signoff-1 passed because repair happened to keep its buffers. The tree script now marks every cell that an input port drives so that no later repair removes it (commit dce254e). Every other check passed, with clk_ch setup at +36.5 ps (SS) and hold at +3.2 ps (FF).

signoff-3, shift budgets on each tree
-------------------------------------

signoff-2 also showed 351 hold buffers on port paths (0.45% of cell area, against a plan line of 0.1%). We traced them with a short script over the final DEF: 213 sat on ``svc_data``, ``svc_valid`` and ``ring_out_*``. In shift mode every port counts from the mean arrival of scan_clk, which the 7,534 clk_ch registers set, while the clk_svc and clk_ring trees are much shorter. The sign-off's mean arrivals on signoff-4, the same trees, show the gap::

    clock_arrival_scan_clk_shift_SS   185.0 ps     clock_arrival_scan_clk_shift_FF   121.8 ps
    clock_arrival_clk_svc_func_SS      83.4 ps     clock_arrival_clk_svc_func_FF      50.3 ps
    clock_arrival_clk_ring_func_SS    126.8 ps     clock_arrival_clk_ring_func_FF     75.0 ps

Output hold in shift therefore counted the clk_svc outputs against an edge about 100 ps (SS) after the one that launched them, on data that nothing captures in shift, and each output took three or four buffers.

This run (the code of dce254e with the shift constraints changed, never committed) tried counting the clk_svc and clk_ring ports in shift from their own port registers (``u_results.u_fifo.ready_port``, ``u_ring_if.in_valid[0]``). The port line fell to 0.16%, but the sign-off judges every port against the mean arrival of its clock, so the budgets of those ports no longer matched the specification's window::

    FAIL  sdc          20 of 22 items passed, 790 s
            fail output_delay/shift: ... svc_data[0], svc_data[10] and 63 more: [0.1003, 5.1] ns against the mean clock arrival at SS (min at most 0, max at least 5)

The run was stopped there and the constraint change was dropped.

signoff-4
---------

Commit adc0b8f, the outline of signoff-2 with the port buffers kept, and the hand-off views built by ``make signoff``.

Commit adc0b8f, the outline of signoff-2 with the port buffers kept, and the hand-off views built by ``make signoff``. The flow rebuilt from the clock tree, and the whole run took 33 minutes. It ended in SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed, 318 s
    PASS  drc          3 of 3 items passed, 1519 s
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.037296 ns, u_datapath.u_combiner.reader_rows[0][3][8]/QN to u_datapath.u_combiner.equalized7[1]/D
    hold/func/FF   0.006798 ns, u_datapath.u_combiner.lane[1].tap_line[1][8]/QN to u_regs.mem_data_hi[22]/SI
    drop/VDD       1.2567 % (at most 3), 8.8 mV at u_datapath.u_interp0.u_coef_ram.u_macro

The project checks passed on the same layout: 54.31% utilization on 204.12 x 136.08 um, 44,872 placed cells, 1,905 hold buffers (2.14% of cell area), 0.99% SLVT, 16 chains of 7,905 flops shifted without a break, no unknown control output after reset, and clk_ch at 215.8 ps of insertion with the skews and offsets below.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (trial outline)
     - signoff-4 (frozen outline)
   * - core
     - 207.36 x 138.24 um
     - 204.12 x 136.08 um
   * - utilization
     - 52.9%
     - 54.3%
   * - setup slack, clk_ch at SS
     - +39.9 ps
     - +37.3 ps
   * - hold slack at FF
     - +8.5 ps
     - +6.8 ps
   * - clk_ch insertion (SS)
     - 231.0 ps
     - 215.8 ps
   * - skew ch_core, ch_io, ch_sram (SS)
     - 30.6, 5.5, 27.2 ps
     - 20.2, 7.0, 25.8 ps
   * - ch_sram offset (SS), schedule -60 ps
     - -60.6 ps
     - -54.8 ps
   * - hold buffers
     - 1.87%
     - 2.14%
   * - static drop, VDD
     - 1.22%
     - 1.26%
   * - wire length
     - 449 mm
     - 413 mm
   * - power on the workload (TT)
     - 75.7 mW
     - 75.7 mW

RTL freeze
----------

RTL freeze is declared on signoff-4. The RTL is that of commit 4d745b3, which no later commit has changed, at LMS_TAPS = 7. The outline is fixed with it:

- core 204.12 x 136.08 um, 27,777 um2, 1.5:1 with the long side east-west
- die 208.44 x 140.40 um, 29,265 um2 (0.0293 mm2), a margin of 2.16 um
- 54.3% utilization on the freeze layout, counting cells, taps and the nine SRAMs

From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. ``make checks`` now runs the size check with ``--frozen``, which holds utilization to 54% within one point. It reads 54.36% on signoff-5 and passes, and it fails on the unplaced floorplan DEF of the same outline (50.54%).

signoff-5, shift balance
------------------------

The layout was then rebuilt from the clock tree with a buffer chain ahead of the clk_svc and clk_ring roots (commit 7691f11), so that every tree reaches its registers at the clk_ch mean. The tree script chose 9 stages of BUFx4f for clk_svc and 6 of BUFx6f for clk_ring::

    clk_svc balanced with 9 stages of BUFx4f_ASAP7_75t_SL, mean 197.3 ps, clk_ch mean 192.4 ps
    clk_ring balanced with 6 stages of BUFx6f_ASAP7_75t_SL, mean 189.1 ps, clk_ch mean 192.4 ps

The stages from the clock tree were rebuilt in 3 minutes by ``make final-picture`` just ahead of the run, so ``make signoff`` found them current and spent its 31 minutes on the checks, the hand-off views and the sign-off. The whole sign-off passed again, with setup and hold within 1 ps of signoff-4::

    setup/func/SS       0.037688 ns, u_datapath.u_combiner.reader_rows[1][0][5]/QN to u_datapath.u_combiner.equalized7[7]/D
    hold/func/FF        0.006189 ns, ...lane[1].tap_unit[3].u_tap.delta[1]/QN to ...lane[1].tap_unit[3].u_tap.delta[2]/SI
    output_hold/shift/SS 0.117 ns, u_ring_if.ring_out_data[7]/QN to ring_out_data[7]
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - hold buffers, share of cell area
     - signoff-4
     - signoff-5
   * - scan shift
     - 1.408%
     - 1.583%
   * - SRAM inputs
     - 0.063%
     - 0
   * - ports
     - 0.465%
     - 0.223%
   * - functional paths
     - 0.199%
     - 0.116%
   * - total
     - 2.135% (1,905 buffers)
     - 1.922% (1,732 buffers)
   * - mean arrival clk_svc, clk_ring at SS (sign-off)
     - 83.4, 126.8 ps
     - 192.8, 184.3 ps

The port line fell by half and no output port took a hold buffer. The rest of the port line is on the inputs, two or three buffers each, since their minimum delay of 0 ns counts from the register nearest the mean (doc/plan.rst, Clock tree and skew schedule). The scan line rose by 0.18 points. A short script over the final DEF traced the clock of every scan input behind a hold buffer: 1,485 are on clk_ch and 2 on clk_svc, so the rise is not on the balanced trees. signoff-2 and signoff-3, with the same clk_ch tree settings, gave 1.41% and 1.48%, and we have not found what moved it further. Every other figure stayed within a few tenths: 54.36% utilization, 44,688 placed cells, 1.03% SLVT, clk_ch insertion 217.6 ps, drop 1.26% on VDD, 75.7 mW. The clk_svc and clk_ring trees gained 15 buffers, and the clock power on the workload rose from 2.80 to 2.82 mW.

Hand-off views
--------------

``make handoff`` ran inside ``make signoff`` in about a minute. Its own checks were each seen to fail once on a bad input, with no view written: the read-back of the written constraints on a copy with one cell renamed (a constraint that matches nothing), the same read-back at FF on a file that still named the slow library in ``set_driving_cell`` (the timer stopped on the library that it could not find), the guard on the view constraints with an indented ``set_driving_cell`` left in, and the schedule table on an unreadable arrivals file.

What was not checked
--------------------

- The hand-off views of signoff-5 were compared with flat timing for 13 ports only (doc/integration.rst, Accuracy of the views), not for every port.
- Global-route overflow was not kept for signoff-2 and signoff-4. signoff-5 ended global routing with 1 track of overflow on 1 gcell edge, which detailed routing cleared.
