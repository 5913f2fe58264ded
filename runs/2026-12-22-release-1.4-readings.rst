Readings of release 1.4
=======================

Release 1.4 (commit 9471ce8, GDS sha256 a00de045) was read from the build of run release-1.4 with no change to the design: its final database and DEF, its extraction, and the outputs of its two sign-off runs (signoff/oeiras_svd_1g2.toml at 0.833 ns and signoff/oeiras_svd.toml at 1.0 ns). We ran ``make readings overflow-picture LAYOUT=<release build>/flow THREADS=4`` at commit d27e83c, on four cores, and then ``make slack-by-vt`` once more with ``SLACK_SPEF`` set to the sign-off's SS extraction, 7.4 minutes in all. The outputs are written to build/readings.

Global routing overflow
-----------------------

``make overflow-gcells`` copies final.odb and routes the copy globally from scratch, as ``make check-overflow`` does (flow/overflow_check.tcl), and then lists each gcell over capacity (scripts/overflow_gcells.tcl). The re-route ended 1 track over on M2 again, in a single gcell. The layout's own global route, whose guides are kept in 8_global_route.odb, is read at the same gcell by scripts/gcell_guides.tcl::

    GCELL 108.30 88.35 108.87 88.92 horizontal capacity 26 usage 26 over 1 nets 26
    LAYER M2 nets 10 _000256_ _000258_ _010456_ _010556_ _015622_ net1486 net1563 net2494 net3670 net6754
    CELLS window 106.59 86.64 110.58 90.63 cells 57 pins 248 pins_per_um2 15.6
    CORE pins 208381 area_um2 19671 pins_per_um2 10.6
    MACRO u_zone_tables.g_bank[0].u_seed_ram_hi.u_macro fakeram_256x128 R0 edge north away x 4.70 y 2.19 box 86.88 2.16 103.60 86.16
    MACRO u_zone_tables.g_bank[1].u_seed_ram_lo.u_macro fakeram_256x128 MY edge north away x 0.00 y 2.19 box 103.60 2.16 120.32 86.16
    GUIDES 108.30 88.35 108.87 88.92 M2 nets 9 _000258_ _000666_ _001301_ _010329_ _010599_ net1528 net2494 net3669 net695

The congestion report gives one capacity and usage for the gcell's horizontal edge (26 of 26, 1 over), which the router's layer table puts on M2. There the re-route took 10 nets through the gcell and the layout's own route 9. The router counts the overflow against the capacity left after the quarter that M2 keeps for pin access (flow/global_route.tcl), and it reports that the edge still has free tracks. Detailed routing of the layout ended with 0 violations, and the sign-off routing check passed.

.. list-table::
   :header-rows: 1

   * - gcell (um)
     - layer
     - nets on M2, full re-route
     - nets on M2, the layout's own route
     - pins per um2 within 3 gcells
     - nearest SRAM edges
   * - 108.30 to 108.87, 88.35 to 88.92
     - M2
     - 10
     - 9
     - 15.6 (10.6 over the core outside the SRAMs)
     - 2.19 um above the north edge of bank 1's ``seed_ram_lo``, 4.70 um east of the corner where its back meets bank 0's ``seed_ram_hi``

The gcell lies in the rows just above the zone SRAM row, between the channels of the two seed banks (x 69.6 to 86.9 um and 120.3 to 137.6 um), whose pins lie 50 um apart. Both banks take the same write data (the write-back word or the host data), so synthesis built one select per bit, of OA332, AO332 and AO32 cells, wired it to the SRAM of the same half in both banks, and placed the selects in these rows. Four of the nets through the gcell are their select lines, with 26 to 36 sinks each, which run 22 to 36 um east-west between x = 88 and 139 um on M2 to M4. The others carry the host window data of ``u_regs.mem_data_hi``, seed read data and logic that feeds the combiner's registers across the same rows. Of the 57 cells within three gcells, 29 drive combiner registers and 20 drive the zone tables, and the pin density there is 47% above the core's. Every net through the gcell is a signal net with the default rule. No clock net crosses it in the re-route (one clk_ch leaf net crosses on M4 to M6 in the layout's own route), and the only supply wires in it are the M1 and M2 rails of the rows. The cause is therefore the pin density of the write-data selects and the east-west traffic between the two seed channels above the SRAM row, and neither the supply straps nor the trunk rule takes part. A select for each bank beside its own channel, or a lower placement density in the rows above the seed SRAMs, would relieve it. Nothing was changed here.

.. image:: 2026-12-22-release-1.4-readings.png

M2 wires of the final layout around the gcell (framed), drawn by ``make overflow-picture``. The two seed SRAMs fill the bottom of the picture, with the back of bank 0's ``seed_ram_hi`` on the left. Long M2 wires run east-west in the strip just above them.

Power on the workload
---------------------

``make power-by-unit`` breaks down the power that each sign-off run computed at TT on the workload, from its power/instances.tsv, its grouping of instances (power/clocks.log), its activity and the full-rate SRAM figures of the grade's limits file. The clock pin's share of each register's power is taken from OpenROAD's power trace of the same design, views, TT extraction and activity (scripts/power_trace.tcl), which gave 39.54 mW of internal power against the sign-off's 39.50 mW at 1.2 GHz and 33.06 mW against 33.06 mW at 1.0 GHz. Logic that synthesis or repair named by number is shared out among the units of the registers, SRAMs and ports that it drives, in proportion to its fan-out. The totals below add up to the sign-off's figures to within 0.001 mW, and scripts/power_by_unit.py fails when they do not (run with the 1.0 GHz limits against the 1.2 GHz sign-off, it stopped on ``FAIL: macro 71.190 mW against the sign-off's 79.390 mW``).

.. list-table::
   :header-rows: 1

   * - part
     - 1.2 GHz (mW)
     - 1.0 GHz (mW)
   * - SRAMs, clock pins as their Liberty views charge them
     - 29.029
     - 24.210
   * - SRAMs, other pins and read data nets
     - 0.001
     - 0.001
   * - SRAMs, leakage
     - 1.160
     - 1.160
   * - SRAMs, full-rate figures of the limits file (3.6, 4.8 and 7.2 mW at 1.2 GHz, 3, 4 and 6 mW at 1.0 GHz)
     - 49.200
     - 41.000
   * - clock buffers and inverters, with their nets
     - 4.175
     - 3.502
   * - clock gates
     - 0.025
     - 0.021
   * - register clock pins
     - 8.263
     - 6.889
   * - registers, data and outputs
     - 0.554
     - 0.540
   * - logic
     - 1.143
     - 1.112
   * - total, as the sign-off gives it
     - 93.550
     - 78.435

In the sign-off's groups the first four rows are its macro power (79.39 and 66.37 mW), the next two its clock power and the two register rows its sequential power.

SRAMs
~~~~~

The access duty is the share of clk_ch cycles with ``ce_in`` high in the workload: 99,996 cycles at 0.834 ns and 85,800 at 1.0 ns, with the same accesses in both. The three SRAM views charge exactly the same: 1.345 pJ on every rising and every falling clock edge, with no condition on ``ce_in``, 0.013 pJ for each transition of another pin, and 128.9 uW of leakage.

.. list-table::
   :header-rows: 1

   * - SRAM
     - contents
     - cycles with ce_in high (1.2 GHz, 1.0 GHz)
     - clock pin (mW)
     - other pins and read data (uW)
     - full-rate figure (mW)
     - total (mW)
   * - ``u_interp0.u_coef_ram``, ``u_interp1.u_coef_ram``, ``u_interp2.u_coef_ram`` (128x64), each
     - coefficients
     - 10,328 (10.33%, 12.04%)
     - 3.225, 2.690
     - 0.32 to 0.42
     - 3.6, 3.0
     - 6.955, 5.819
   * - ``g_bank[0].u_og_ram`` (256x64)
     - offsets and gains
     - 8 (0.008%, 0.009%)
     - 3.225, 2.690
     - 0.006
     - 4.8, 4.0
     - 8.154, 6.819
   * - ``g_bank[1].u_og_ram`` (256x64)
     - offsets and gains
     - 5 (0.005%, 0.006%)
     - 3.225, 2.690
     - 0.003
     - 4.8, 4.0
     - 8.154, 6.819
   * - ``g_bank[0].u_seed_ram_hi``, ``g_bank[0].u_seed_ram_lo`` (256x128), each
     - seeds
     - 14 (0.014%, 0.016%)
     - 3.225, 2.690
     - 0.012 to 0.015
     - 7.2, 6.0
     - 10.554, 8.819
   * - ``g_bank[1].u_seed_ram_hi``, ``g_bank[1].u_seed_ram_lo`` (256x128), each
     - seeds
     - 9 (0.009%, 0.010%)
     - 3.225, 2.690
     - 0.011 to 0.013
     - 7.2, 6.0
     - 10.554, 8.819

Each total includes 128.9 uW of leakage. The zone SRAMs are used in 5 to 14 of the 99,996 cycles, yet each carries the same 3.35 mW from its view as a coefficient SRAM read in one cycle of ten, and the limits file then adds its full-rate figure for the drop check on top. Of the 93.55 mW at 1.2 GHz, 79.39 mW (85%) thus rests on the SRAM estimates, and no figure of the SRAMs' own power was measured.

Clock network
~~~~~~~~~~~~~

The trees were followed from each clock port through the buffers, inverters and clock gates of the sign-off's clock group to the clock pins.

.. list-table::
   :header-rows: 1

   * - clock
     - buffers and inverters
     - clock gates
     - register clock pins
     - SRAM clock pins
   * - clk_ch
     - 425: 4.087 mW, 3.414 mW
     - 35: 0.025 mW, 0.021 mW
     - 9,166: 8.201 mW, 6.827 mW
     - 9: 29.029 mW, 24.210 mW
   * - clk_svc
     - 18: 0.067 mW, 0.067 mW
     - none
     - 83: 0.040 mW, 0.040 mW
     - none
   * - clk_ring
     - 31: 0.021 mW, 0.021 mW
     - 1: below 1 uW
     - 256: 0.022 mW, 0.022 mW
     - none

Each cell of the table gives the count, then the power at 1.2 GHz and at 1.0 GHz. The clock pins of the registers take 93 to 94% of the sequential power. The 36 clock gates stop the clock of 3,826 of the 9,505 registers, and the 240 spare flops, clocked from the clk_ch root, take 0.356 mW at 1.2 GHz.

Units
~~~~~

Power by unit at 1.2 GHz (mW), with the unit's total at 1.0 GHz. The SRAMs are left out, and the clock buffers and inverters form their own row.

=========================  ==================  ===========  ===========  =======  ========  ========
unit                       register clock      registers,   clock gates  logic    total     total
                           pins                other                              1.2 GHz   1.0 GHz
=========================  ==================  ===========  ===========  =======  ========  ========
clock buffers, inverters                                                          4.175     3.502
``u_combiner``             2.581               0.214        0.002        0.583    3.380     2.926
``u_capture0``             0.729               0.075                     0.037    0.841     0.715
``u_capture1``             0.740               0.080                     0.039    0.858     0.730
``u_capture2``             0.743               0.078                     0.033    0.854     0.726
``u_interp0``              0.369               0.019                     0.093    0.481     0.416
``u_interp1``              0.379               0.019                     0.099    0.497     0.430
``u_interp2``              0.394               0.020                     0.099    0.513     0.444
``u_wedge_ctrl``           0.402               0.003        0.005        0.008    0.418     0.350
``u_results``              0.359               0.002        0.004        0.003    0.367     0.313
spare cells                0.356                                         0.001    0.356     0.297
``u_zone_tables``          0.236                            0.001        0.004    0.242     0.202
``u_timing_loop0``         0.203               0.002                     0.014    0.219     0.185
``u_timing_loop1``         0.202               0.001                     0.014    0.218     0.184
``u_timing_loop2``         0.204               0.001                     0.014    0.219     0.185
``u_viterbi``              0.086               0.007        0.002        0.020    0.114     0.099
``u_burst_dft0``           0.049               0.008        0.003        0.022    0.082     0.073
``u_burst_dft1``           0.053               0.008        0.003        0.023    0.087     0.078
``u_burst_dft2``           0.049               0.007        0.003        0.023    0.082     0.073
``u_symbol_nco``           0.061               0.002                     0.004    0.067     0.056
``u_regs``                 0.040               0.001        0.003        0.003    0.047     0.040
``u_ring_if``              0.022               0.004                     0.004    0.030     0.030
port buffers                                                             0.006    0.006     0.006
reset synchronizers        0.006                                                  0.006     0.005
=========================  ==================  ===========  ===========  =======  ========  ========

Empty cells are below 0.5 uW. The capture delay lines and the combiner's registers outside its gated tap accumulators, none of them behind a clock gate, take 4.8 of the 8.26 mW at the register clock pins.

Clock gates
~~~~~~~~~~~

Each clock gate with the registers behind it and the duty of its enable in each grade's workload run:

==========================================  =================  =========  ==========  ==========
gate                                        unit               registers  enabled,    enabled,
                                                                          1.2 GHz     1.0 GHz
==========================================  =================  =========  ==========  ==========
``u_burst_dft0.u_halves_gate``              ``u_burst_dft0``   50         3.08%       3.59%
``u_burst_dft0.u_sums_gate``                ``u_burst_dft0``   52         3.08%       3.59%
``u_burst_dft0.u_magnitudes_gate``          ``u_burst_dft0``   64         0.04%       0.05%
``u_burst_dft0.u_result_gate``              ``u_burst_dft0``   64         0.01%       0.01%
``u_burst_dft1.u_halves_gate``              ``u_burst_dft1``   50         3.08%       3.59%
``u_burst_dft1.u_sums_gate``                ``u_burst_dft1``   52         3.08%       3.59%
``u_burst_dft1.u_magnitudes_gate``          ``u_burst_dft1``   64         0.04%       0.05%
``u_burst_dft1.u_result_gate``              ``u_burst_dft1``   64         0.01%       0.01%
``u_burst_dft2.u_halves_gate``              ``u_burst_dft2``   50         3.08%       3.59%
``u_burst_dft2.u_sums_gate``                ``u_burst_dft2``   52         3.08%       3.59%
``u_burst_dft2.u_magnitudes_gate``          ``u_burst_dft2``   64         0.04%       0.05%
``u_burst_dft2.u_result_gate``              ``u_burst_dft2``   64         0.01%       0.01%
``u_combiner.lane[0].u_accumulator_gate``   ``u_combiner``     224        1.41%       1.62%
``u_combiner.lane[1].u_accumulator_gate``   ``u_combiner``     224        1.41%       1.62%
``u_combiner.lane[2].u_accumulator_gate``   ``u_combiner``     224        1.41%       1.62%
``u_viterbi.u_state_gate``                  ``u_viterbi``      68         0.14%       0.16%
``u_viterbi.u_result_gate``                 ``u_viterbi``      53         0.01%       0.01%
``u_wedge_ctrl.ring[0].u_gate``             ``u_wedge_ctrl``   25         0.00%       0.00%
``u_wedge_ctrl.ring[1].u_gate``             ``u_wedge_ctrl``   25         0.00%       0.00%
``u_wedge_ctrl.ring[2].u_gate``             ``u_wedge_ctrl``   25         0.00%       0.00%
``u_wedge_ctrl.ring[3].u_gate``             ``u_wedge_ctrl``   25         0.00%       0.00%
``u_wedge_ctrl.ring[4].u_gate``             ``u_wedge_ctrl``   25         0.00%       0.00%
``u_wedge_ctrl.ring[5].u_gate``             ``u_wedge_ctrl``   25         0.00%       0.00%
``u_wedge_ctrl.u_result_gate``              ``u_wedge_ctrl``   107        0.01%       0.01%
``u_regs.u_config_gate``                    ``u_regs``         100        0.08%       0.08%
``u_regs.u_response_gate``                  ``u_regs``         67         0.45%       0.52%
``u_regs.u_window_gate``                    ``u_regs``         76         0.51%       0.58%
``u_results.g_staging[0].u_gate``           ``u_results``      208        0.01%       0.01%
``u_results.g_staging[1].u_gate``           ``u_results``      232        0.01%       0.01%
``u_results.u_fifo.u_entry0_low_gate``      ``u_results``      256        0.00%       0.00%
``u_results.u_fifo.u_entry0_high_gate``     ``u_results``      256        0.00%       0.00%
``u_results.u_fifo.u_entry1_low_gate``      ``u_results``      256        0.00%       0.00%
``u_results.u_fifo.u_entry1_high_gate``     ``u_results``      256        0.00%       0.00%
``u_ring_if.u_request_gate``                ``u_ring_if``      72         5.34%       5.19%
``u_zone_tables.g_shadow_gate[0].u_gate``   ``u_zone_tables``  179        0.01%       0.01%
``u_zone_tables.g_shadow_gate[1].u_gate``   ``u_zone_tables``  128        0.01%       0.01%
==========================================  =================  =========  ==========  ==========

Every gate is an ICGx1 in SLVT and takes 0.1 to 1.0 uW. The enable duty is the share of the run's time with ``ENA`` high, and ``SE`` stays low in the workload. The request gate is on clk_ring and the others on clk_ch. A duty shown as 0.00% is below 0.005%.

Leakage and Vt
--------------

Leakage at TT as the 1.2 GHz sign-off reports it (1.318 mW), by Vt:

.. list-table::
   :header-rows: 1

   * - Vt
     - cells
     - leakage (uW)
   * - RVT
     - 31,870 (64.68%)
     - 4.65
   * - LVT
     - 8,577 (17.41%)
     - 11.32
   * - SLVT
     - 8,829 (17.92%)
     - 142.04
   * - SRAMs
     - 9
     - 1,160.10

The 1.0 GHz run gives 4.62, 11.14 and 140.51 uW, since leakage follows the state of each cell. ``make check-vt-mix`` gave 181.3 uW for the same cells in run release-1.4, as a mean over the states of every cell. By unit, the standard cells of the combiner leak 50.2 uW (44.1 uW in SLVT), the clock buffers and inverters 20.3 uW (all SLVT), the interpolators 12.4, 12.4 and 8.4 uW, the Viterbi detector 6.9 uW and the burst DFTs 4.3 to 5.5 uW each. Every other unit leaks under 4 uW (build/readings/power/1g2/leakage.tsv).

Setup slack of the LVT and SLVT cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slack-by-vt`` times final.odb at SS with its own extraction (10_eco.spef) and constraints/oeiras_svd_1g2_func.sdc, which carries the 5% derates of sign-off, as scripts/sram_paths.tcl loads them, and writes the worst setup slack over all pins of every cell (scripts/slack_by_vt.tcl). The worst slack is +67.5 ps, the flow's own figure after the post-route stage (sign-off read +75.9 ps with its own extraction). Every LVT and SLVT cell therefore lies only on paths with more than the 40 ps hand-off margin. The clock tree and its gates stay SLVT and the spare cells keep their flavours (doc/plan.rst, Vt plan and Spare cells), so they are left out of the candidates:

.. list-table::
   :header-rows: 1

   * - worst setup slack at SS, 0.833 ns
     - SLVT cells
     - their leakage (uW)
     - LVT cells
     - their leakage (uW)
   * - +40 to +100 ps
     - 400
     - 6.51
     - 215
     - 0.31
   * - +100 to +200 ps
     - 6,042
     - 89.85
     - 6,659
     - 8.85
   * - +200 to +500 ps
     - 1,876
     - 24.26
     - 1,162
     - 1.46
   * - above +500 ps
     - 1
     - 0.01
     - 1
     - 0.00
   * - all above +40 ps
     - 8,319
     - 120.62
     - 8,037
     - 10.62
   * - kept (clock tree, spares)
     - 510
     - 21.42
     - 540
     - 0.70

With the sign-off's SS extraction in place of the flow's (``SLACK_SPEF``), the worst slack is +71.7 ps and the four bands hold 286, 5,881, 2,151 and 1 SLVT cells and 129, 6,537, 1,370 and 1 LVT cells. A cell's slack is shared with every other cell on its worst path, so the cells of one band cannot all be swapped together. The counts are an upper bound, and each pass of a swap must be timed again. No cell was swapped.

What was not run
----------------

- No sign-off check was run again. The power trace repeats the sign-off's power computation only to split internal power by pin, and the overflow re-route is the project's own ``make check-overflow``.
- The SRAM figures are estimates. The views are typical only, the same for all three sizes, and charge the clock pin on every edge whatever ``ce_in`` does, and the limits file adds a full-rate figure on top. Glitch power is not counted, since the workload's activity comes from a simulation without cell delays.
- The split of logic by unit rests on fan-out shares and is an estimate. The register clock pin figures come from a trace printed to three significant digits.
- Slack was read only for setup at SS in the functional mode at 0.833 ns. Shift mode, hold at FF and the 1.0 GHz constraints were not read, and a Vt swap would need them.
- The re-route and its overflow were not compared with the detailed routes at the gcell, beyond the clean detailed routing of run release-1.4.
