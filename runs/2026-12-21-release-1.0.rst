Release 1.0
===========

Release 1.0 is commit c39194c. It holds the frozen RTL of commit 4d745b3 at LMS_TAPS = 7, the frozen outline, and the closure of runs/2026-12-21-closure.rst. The commits after it change only documents and run records.

Run release-1.0
---------------

We cloned the repository at c39194c beside the project's own folder, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads. Every stage ran from synthesis to GDS, then the project's checks, the SRAM path report, the hold buffer trace, the hand-off views with their comparison against flat timing and the abstract check, the pictures, and the whole sign-off. It took 29 minutes 41 seconds (3 hours 5 minutes of processor time). The sign-off summary::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  electrical   13 of 13 items passed, 227 s
    PASS  slack        39 of 39 items passed, 230 s
    PASS  corners      11 of 11 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  crossings    8 of 8 items passed, 381 s
    PASS  constrained  19 of 19 items passed, 624 s
    PASS  clocks       16 of 16 items passed, 624 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  sdc          22 of 22 items passed, 624 s
    PASS  bench        17 of 17 items passed, 728 s
    PASS  routing      6 of 6 items passed, 839 s
    PASS  macros       15 of 15 items passed, 921 s
    PASS  coverage     3 of 3 items passed, 1008 s
    PASS  rtl          6 of 6 items passed, 1053 s
    PASS  power        5 of 5 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1163 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1288 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.046023 ns, u_datapath.u_combiner.lane[1].tap_unit[2].u_tap.accumulator[10]/QN to u_datapath.u_combiner.reader_rows[1][0][6]/D
    hold/func/FF   0.008853 ns, u_datapath.u_timing_loop0.frequency_increment[0]/QN to u_datapath.u_timing_loop0.frequency_term[3]/SI
    drop/VDD       1.2567 % (at most 3), 8.8 mV at u_datapath.u_interp0.u_coef_ram.u_macro

The project checks on the same layout::

    PASS: clk_ch insertion, skew and schedule
    PASS: hold buffers take 0.723% of standard-cell area, under 8.0%
    PASS: SLVT is 1.05% of cells, at most 32.0%
    PASS: outline, utilization, and size on build/flow/final.def
    FIGURE four_state_unknown_cycles 0                 (RTL and synthesized netlist, BENCH PASS)
    FIGURE scan_chains_broken 0                        (16 chains, 7,905 flops, BENCH PASS)
    PASS: 156 ports at SS and FF, no view optimistic by more than 5.0 ps
    PASS: 156 signal pins, VDD and VSS as in the final DEF
    PASS: 10 straps of each supply on M9 at a pitch of 21.6 um, M1 to M8 blocked over the block and no other layer
    PASS: 153 ports of the top constrained, apart from the checks that the constraints remove (rst_ch_n, rst_ring_n, rst_svc_n, scan_en)

``make handoff`` wrote every view from this layout: the abstract LEF, the SS and FF timing views with their reset arcs corrected, both SDCs with their reference registers, which read back on the final netlist at SS and FF with no name that matches nothing, the netlist, GDS, SPEF and ``skew_schedule_reached.csv``.

The layout is the one of signoff-7. The final DEF, netlist, parasitics, chain file and pictures of this run are identical to those of signoff-7, built from commit de310f1 in the project's own build folder, and so are every sign-off figure and project check above.

A first run (release-1.0a) from a clone outside the project's folder gave the same figures and SIGNOFF PASS with 27 checks, but its lock check had nothing to compare and stood as not applicable, since the locked limits lie beside the project's folder and that clone stood elsewhere. The run was repeated from a clone in that place, so that the lock was compared too.

Hand-off checks seen to fail
----------------------------

Each new hand-off check was run once on a bad input made from the views of the signoff-5 layout, in a scratch folder, and failed as it should:

- ``make check-views`` on the views as the model writer wrote them, before the reset arcs were corrected: ``FAIL: ss: rst_svc_n setup view 2655.55 ps, flat 2481.57 ps, optimistic by 173.99 ps`` and five more reset lines, exit 2. With an SS view whose ``afe_sample[3]`` setup tables were lowered by 6 ps: ``optimistic by 5.97 ps``. Without the FF view, the FF session stopped and make failed. ``scripts/compare_views.py`` failed on a table with its end line cut off, on a port missing from one side, on a missing corner and on a check with no slack.
- ``make check-abstract`` on a LEF with ``afe_sample[0]`` moved by 48 nm, one VSS strap removed and M9 blocked, and on constraints without the input delays of ``afe_valid``: a FAIL line for each fault.
- ``scripts/view_reset_arcs.py`` on a model without the ``rst_svc_n`` arc, with a table row cut short, with a value that is not a number, and on an arrivals table cut short or missing a slew: exit 1 with the fault named each time.
- ``scripts/trace_hold_buffers.tcl`` on a chain file with one count off and on a layout with ``scan_out[5]`` cut: ``FAIL chain ...``, exit 1.
- ``make sram-paths``'s count of rows on a table cut after 19 lines: ``FAIL: ss SRAM paths cut short``. ``scripts/clock_wire.py`` on the final DEF with the wire of one leaf net removed: ``FAIL: clock net clknet_leaf_1__08746_ has no routed wire``, exit 1.
- ``scripts/layout_pictures.py`` on a DEF with a net deleted, a wire moved to M8 and a register without a hierarchical name: ``FAIL`` each time, and doc/ left unchanged.

What was not run
----------------

- Timing with SRAM views at SS and FF, which the kit does not have. Every figure that touches an SRAM is an estimate.
- A check of the trunk rule's spacing. The sign-off routing check held ruled nets to the LEF's spacing.
- Shift-mode timing views. Shift mode is timed flat.
