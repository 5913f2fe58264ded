First routed layout and whole sign-off
======================================

These runs took the 7-tap placement through the clock tree, routing, fill and the GDS merge, and ran the whole sign-off on the result. All are ``make`` runs with 8 threads at LMS_TAPS = 7 on the 207.36 x 138.24 um core.

route-t7a
---------

The first pass reached GDS with clk_ch at +38.1 ps setup (SS) and +7.2 ps hold (FF) by the flow's own timing, 6 overflowing tracks after global routing and no router violation. The whole sign-off failed on every netlist check, because a buffer of the SRAM clock chains and its net had the same name and the final netlist could not be read::

    ERROR: Cannot add cell `\sram_clock_0_1' because a signal with the same name was already created

``port_buffers`` also failed on ``rst_ch_n``, ``rst_ring_n`` and ``scan_in[2]``, which reached logic with no buffer. The chain buffers were renamed, and the tree script now puts a BUFx2 on every input port that reaches logic (48 buffers, timing unchanged).

route-t7
--------

The second pass passed every item of the whole sign-off except two. ``record`` wanted a first ``--record`` run, and ``drc`` found markers on the power grid::

    fail rule/M6.W.2: 277 of 'Max. vertical width of M6 : 640nm' at (126.36, 47.60) ...
    fail rule/V7.M7.EN.1: 85 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (132.84, 48.38) ...

The vias stacked from the M5 straps to the M8 mesh drew M6 pads 1.54 um tall and M7 pads with no enclosure. Everything the router drew was clean. Other figures of this run: setup +53.1 ps (SS) and hold +6.5 ps (FF) at sign-off, static drop 7.0 mV (1.00%), 75.8 mW on the workload, 45,357 placed cells, 1,769 hold buffers (1.98% of cell area).

Grid trials
-----------

Two trials rebuilt the grid with M7 straps under the M8 straps, so that the connection steps M6 to M7 to M8. With M7 straps at 21.6 um over the SRAMs too (pdn-trial1), DRC came out clean but the drop on VDD read 3.18% (22.3 mV at coef_ram0) against the 3% limit. With M6 and M7 straps at 4.32 um over each SRAM (pdn-trial2), ``--only ir,drc`` gave no DRC marker and 1.22% (8.6 mV). That grid is now flow/pdn.tcl.

signoff-1
---------

``make signoff SIGNOFF_FLAGS=--record`` at commit 075a247 rebuilt from the grid onwards, ran the project checks and the whole sign-off in 31 minutes. It ended in SIGNOFF PASS, and its figures are in runs/signoff.csv::

    PASS  slack        39 of 39 items passed, 376 s
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  ir           2 of 2 items passed, 1833 s
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from a ``CONTROL`` bit to the NCO's step clamp flag, and the worst hold path at FF lies inside a combiner tap::

    setup/func/SS  0.039916 ns, u_regs.control[1]/QN to u_datapath.u_symbol_nco.step_was_clamped/D
    hold/func/SS   0.02867 ns, u_datapath.u_combiner.lane[2].tap_unit[1].u_tap.delta_negative/QN to ...accumulator
    ir drop/VDD    1.2223 % (at most 3), 8.56 mV at u_datapath.u_interp0.u_coef_ram.u_macro
    ir drop/VSS    0.92843 % (at most 3), 6.5 mV at u_datapath.u_interp0.u_coef_ram.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - route-t7
     - signoff-1
   * - router violations after detailed routing
     - 0
     - 0
   * - overflow after global routing (tracks)
     - 4
     - 3
   * - setup slack, clk_ch at SS (sign-off)
     - +53.1 ps
     - +39.9 ps
   * - hold slack at FF (sign-off)
     - +6.5 ps
     - +8.5 ps
   * - DRC markers (sign-off deck)
     - 362
     - 0
   * - static drop, worst rail
     - 1.00%
     - 1.22% (8.6 mV, VDD at coef_ram0)
   * - hold buffers, share of cell area
     - 1.98%
     - 1.87%
   * - SLVT cells
     - 0.95%
     - 0.84%
   * - placed cells
     - 45,357
     - 45,201
   * - utilization
     - 53.0%
     - 52.9%

The schedule check on signoff-1 (``make check-clock-schedule``)::

    CLOCK ss ch_core  pins  7534 mean  190.6 offset    0.0 (schedule     0) skew  30.6 (target 50) insertion  231.0
    CLOCK ss ch_io    pins    35 mean  188.8 offset   -1.8 (schedule     0) skew   5.5 (target 30) insertion  208.4
    CLOCK ss ch_sram  pins     9 mean  130.0 offset  -60.6 (schedule   -60) skew  27.2 (target 30) insertion  151.2
    CLOCK ff ch_core  pins  7534 mean  124.2 offset    0.0 (schedule     0) skew  22.4 (target 50) insertion  151.2
    CLOCK ff ch_io    pins    35 mean  123.0 offset   -1.2 (schedule     0) skew   4.5 (target 30) insertion  134.2
    CLOCK ff ch_sram  pins     9 mean   84.0 offset  -40.2 (schedule   -60) skew  25.8 (target 30) insertion  100.2
    PASS: clk_ch insertion, skew and schedule

Hold buffers by the plan's lines: scan shift 1.20%, SRAM inputs 0.03%, ports 0.37% (over its 0.1% line, since every port has a 0 ns minimum delay) and functional paths 0.27%, 1.87% in all against 8%.

Not done here
-------------

- About half the clock wire lies on M2 to M4, mostly short pin-access segments (22,591 with a median of 0.14 um). The plan routes clock wires on M5 and above, and the tree builder's wire model assumes M5.
- The nine SRAMs are LEF abstracts in the GDS, since the kit ships no layout for them.
- ASAP7 has no antenna rules, so the antenna check finds nothing to judge.

Outline at freeze
-----------------

signoff-1 fills 52.9% of the core, counting cells, taps and SRAMs (15,162 um2 of 28,665 um2). The specification asks for 54% at RTL freeze on a 1.5:1 outline. The core's height stays on the 2.16 um grid, because coef_ram0 lies flush with the north edge, while the width only needs the 0.054 um site. On that grid, 204.12 x 136.08 um is exactly 1.5:1 and gives 54.6% at today's area, and 207.36 x 138.24 um gives 52.9%. The next layout uses 204.12 x 136.08 um, and RTL freeze is declared on it once it signs off.
