Release 1.5
===========

Release 1.5 is commit ec9970e, tagged v1.5. It recovers power on a new layout with the function, testbench, pins, outline and SRAMs of release 1.4.1 (doc/plan.rst, Power):

- a clock gate in each of the nine SRAM wrappers, open in exactly the SRAM's access cycles, at the head of the SRAM's clock branch beside the clk_ch pin (DR-22, DR-26, DR-27)
- 24 pipeline clock gates in front of 2,990 registers of the combiner, interpolators, capture windows, wedge control's flags and the position divider, each enable from a register of its own and taking the reset where its group has one (DR-23, DR-24)
- one write-data select per seed bank, beside its own bank's SRAMs
- a leakage stage after the post-route ECO (flow/leakage.tcl)

The trial trees that came first are in runs/2026-12-22-release-1.5-trial-tree.rst.

.. image:: ../doc/layout.png

The floorplan of the release layout, drawn by ``make pictures`` (doc/layout_routed.png and doc/clock_tree.png show its routing and clock trees). The nine SRAM clock gates sit in the rows under the clk_ch pin on the north edge.

Run release-1.5
---------------

The repository was cloned at ec9970e beside the project's own folder, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run there. It took 40 minutes (2,372 s) on 8 threads. The GDS has sha256 c442e884, byte for byte the layout that the same commits built in the project's folder. The run gave SIGNOFF PASS with 28 checks under signoff/oeiras_svd_1g2.toml and under signoff/oeiras_svd.toml, the power and leakage goals included, and every project check passed: clock schedule and port register arrivals, hold buffers, Vt share, size, spare cells, the spare assignment's refusal case, trunk spacing, the mutant proofs (the two new miters among them), the layout's own global route, the four-state and scan shift simulations, and for each grade the SRAM paths, the views against flat timing at every port and the abstract check. The figures are recorded in runs/signoff.csv.

::

    SIGNOFF PASS oeiras_svd_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=59.322 period_ns=0.833 setup_slack_ns=0.051805 hold_slack_ns=0.007638 ...
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=50.084 period_ns=1 setup_slack_ns=0.17832 hold_slack_ns=0.007638 ...

Power on the workload
---------------------

``make power-by-unit`` broke the sign-off's power down as in runs/2026-12-22-release-1.4-readings.rst, from the sign-off runs of the layout (each grade's power/instances.tsv, activity and TT extraction). The totals agree with the sign-off's power_mw to within 0.001 mW.

.. list-table::
   :header-rows: 1

   * - part, at TT on the workload (mW)
     - release 1.4.1, 1.2 / 1.0 GHz
     - release 1.5, 1.2 / 1.0 GHz
   * - SRAMs, full-rate figures of the limits file
     - 49.200 / 41.000
     - 49.200 / 41.000
   * - SRAMs, clock pins as their Liberty views charge them
     - 29.029 / 24.210
     - 1.001 / 0.973
   * - SRAMs, other pins and read data nets
     - 0.001 / 0.001
     - 0.001 / 0.001
   * - SRAMs, leakage
     - 1.160 / 1.160
     - 1.160 / 1.160
   * - clock buffers and inverters, with their nets
     - 4.175 / 3.502
     - 2.486 / 2.130
   * - clock gates
     - 0.025 / 0.021
     - 0.065 / 0.055
   * - register clock pins
     - 8.263 / 6.889
     - 4.005 / 3.400
   * - registers, data and outputs
     - 0.554 / 0.540
     - 0.487 / 0.473
   * - logic
     - 1.143 / 1.112
     - 0.917 / 0.891
   * - total, as the sign-off gives it
     - 93.550 / 78.435
     - 59.322 / 50.084

The goals are 64 and 54 mW, and the plan's estimate 61.4 and 51.8 mW. The clock buffers came out 1.5 mW below the plan's 4.0 mW at 1.2 GHz, because the leaf nets behind the pipeline gates, and the SRAM chains behind the SRAM gates, stop with their registers. The register clock pins lost 4.26 mW, against the plan's 3.9 mW. Of the 59.32 mW, 51.36 mW is the SRAMs, 49.20 mW of it the full-rate figures that the limits add for the drop check.

The 69 clock gates, each open in the share of the workload's 99,996 cycles at 0.834 ns that the gate-level simulation gave its enable (build/readings/power/1g2/clock_gates.tsv):

.. list-table::
   :header-rows: 1

   * - gates
     - registers behind each
     - open
     - clock pins behind each at 1.2 GHz (uW)
   * - ``u_interp{0,1,2}.u_coef_ram.u_clock_gate``
     - the coefficient SRAM
     - 10.33%
     - 333 (SRAM clock pin)
   * - ``g_bank[0,1].u_og_ram.u_clock_gate``, ``u_seed_ram_{lo,hi}.u_clock_gate``, six
     - a zone SRAM
     - 0.005% to 0.014% (5 to 14 cycles)
     - 0.1 to 0.2 (SRAM clock pin)
   * - ``u_combiner.lane[r].u_line_gate``, three
     - 180
     - 10.26%
     - 27
   * - ``u_combiner.lane[r].u_delayed_line_gate``, three
     - 60
     - 10.26%
     - 9
   * - ``u_combiner.lane[r].u_rows_gate``, three
     - 168
     - 10.22%
     - 24
   * - ``u_combiner.u_output_gate``
     - 161
     - 10.22%
     - 23
   * - ``u_combiner.lane[r].u_update_gate``, three
     - 105
     - 10.21%
     - 15
   * - ``u_interp{0,1,2}.u_pipeline_gate``
     - 174
     - 10.22%
     - 26
   * - ``u_interp{0,1,2}.u_gain_gate``
     - 54
     - 0.09%
     - 0.1
   * - ``u_capture{0,1,2}.u_window_gate``
     - 118
     - 10.21%
     - 18
   * - ``u_wedge_ctrl.u_flags_gate``
     - 84
     - 10.20%
     - 12
   * - ``u_results.u_position.u_divider_gate``
     - 168
     - 0.42%
     - 1.0
   * - the 36 gates of release 1.4.1
     - 3,825 in all
     - 0.01% to 10.3%, as in release 1.4.1
     - as in release 1.4.1

Each SRAM is clocked in exactly its access cycles: 10,328 for each coefficient SRAM, 8 and 5 for the two offset SRAMs, 14 for each seed SRAM of bank 0 and 9 for each of bank 1, as in release 1.4.1.

Leakage
-------

In the sign-off's power run at TT the standard cells leak 62.4 uW (SLVT 44.97, LVT 11.83, RVT 5.57 uW), against 158 uW in release 1.4.1, and the SRAM views 1,160.1 uW. The sign-off's leakage figure is 1.2225 mW at 1.2 GHz and 1.2219 mW at 1.0 GHz, under the 1.28 mW goal. SLVT is 3.70% of the cells (1,851), LVT 17.33%.

The leakage stage moved 2,554 cells from SLVT to LVT, 1,155 from SLVT to RVT and 4,231 from LVT to RVT, and took back 9,287 trial swaps whose paths then missed a margin. It keeps 50 ps of setup in the flow's timer, since on release 1.4.1's database a 40 ps margin there read +33.0 ps in sign-off, and 5 ps of hold at SS and FF. In its own figures (the mean over each cell's states of the TT Liberty, the basis of ``make check-vt-mix``):

::

    before, ps        SLVT        uW     LVT        uW     RVT        uW  total uW
    40 to 100         2311     42.24    3937      6.40    2082      0.39     49.03
    100 to 200        2828     41.62    5663      8.11   10374      1.66     51.39
    200 and above      421     16.71     328      0.57   20237      3.06     20.34
    total             5560    100.57   10349     15.58   34138      5.26    121.40
    after, ps
    40 to 100         1265     28.25    4309      6.93    2756      0.48     35.66
    100 to 200         318      9.47    3821      5.76   14726      2.23     17.46
    200 and above      268     14.53     122      0.32   20596      3.11     17.95
    total             1851     52.25    8672     13.50   39524      5.97     71.72

The bands are the worst setup slack through the cell before the stage (421 LVT and 1,445 RVT cells on no timed path are left out of the bands). The flow's worst setup at SS went from +53.5 to +50.0 ps, and hold from +24.0 to +24.9 ps at SS and from +7.3 to +7.8 ps at FF. The SLVT cells left are 674 that the stage leaves as built (the clock tree and its gates, port cells and cells kept from repair, 28.0 uW) and 1,177 on paths that a swap would take under the margin, 1,173 of them with 40 to 100 ps of slack and 4 with 100 to 200 ps (17.0 uW in all). Placement and wires are unchanged, since the kit's three flavours of a cell share the footprint and pins.

Timing
------

Sign-off reads the worst setup at SS as +51.8 ps at 0.833 ns and +178.3 ps at 1.0 ns (func), and hold as +24.9 ps at SS and +7.6 ps at FF. The worst endpoints at SS at 0.833 ns, listed by scripts/short_paths.tcl with sign-off's SS extraction, are in the burst DFTs, the combiner's rows, the interpolators, the capture windows and the timing loops, which the leakage stage has brought to about 50 ps in the flow's timer. No clock gate's enable is among the first 251 endpoints under 60 ps.

::

    slack_ps  startpoint                                          endpoint
    51.1      u_burst_dft2.larger[3]                              u_burst_dft2.result_word[59]
    51.6      u_combiner.lane[0].tap_unit[1].u_tap.product_coefficient[2]   u_combiner.lane[0].lane_rows[0][4]
    51.9      u_burst_dft1.larger[3]                              u_burst_dft1.result_word[13]
    51.9      u_interp2.interpolated[1][7]                        u_interp2.sample[1]
    52.0      u_capture1.low_select[1][7]                         u_capture1.window[61]
    52.6      u_symbol_nco.step[2]                                u_timing_loop2.phase[16]
    53.7      u_results.u_position.divisor[2]                     u_results.u_position.remainder[11]

Every clock gate's enable keeps at least +118.3 ps of setup at SS (``u_regs.u_config_gate``, from the ring's request address), and the nine SRAM gates at least +300.5 ps (the coefficient SRAMs' ring term) and +388.0 ps (their registered enables), with their clock pins at 57 to 59 ps (``make gate-enables``). The pipeline gates' enables keep +219 ps or more. Hold into every enable is +169.8 ps or more at SS.

Clock tree
----------

``make check-clock-schedule`` on the release layout::

    CLOCK ss ch_core  pins  9164 mean  208.9 offset    0.0 (schedule     0) skew  16.6 (target 50) insertion  235.5
    CLOCK ss ch_io    pins    35 mean  208.3 offset   -0.6 (schedule     0) skew   3.4 (target 30) insertion  227.1
    CLOCK ss ch_sram  pins     9 mean  151.3 offset  -57.6 (schedule   -60) skew  11.3 (target 30) insertion  172.6
    CLOCK ff ch_sram  pins     9 mean   92.8 offset  -41.1 (schedule   -60) skew  19.0 (target 30) insertion  112.7
    PORTS ss ch_io    registers   35 mean  208.3 release 1.3  196.5 difference +11.8
    PORTS ss svc_io   registers   66 mean  208.9 release 1.3  200.1 difference  +8.8
    PORTS ss ring_io  registers   18 mean  208.6 release 1.3  200.1 difference  +8.5
    PORTS ff ch_io    registers   35 mean  134.2 release 1.3  128.8 difference  +5.4
    PORTS ff svc_io   registers   66 mean  134.9 release 1.3  126.4 difference  +8.5
    PORTS ff ring_io  registers   18 mean  133.5 release 1.3  125.4 difference  +8.1
    PASS: clk_ch insertion, skew and schedule, port register arrivals

The port registers lie 5.4 to 11.8 ps later than release 1.3's, against 2.2 to 5.1 ps in release 1.4, and within the 15 ps that the 1.0 GHz product's top relies on. The pipeline gates put an ICG into the clock path of 2,990 registers, which lengthens the tree, and the SRAM gates' buffer loads the clk_ch pin (runs/2026-12-22-release-1.5-trial-tree.rst).

Size, routing and checks
------------------------

- Cells: 43,663 after synthesis (release 1.4.1: 43,267) and 50,047 placed (49,276), of them 1,320 spare cells. The clock gates, their 33 enable registers and the SRAM enable terms added 396 cells at synthesis. Utilization is 57.54%.
- The full global re-route of the final database (``make check-overflow``) ends with no overflow, where release 1.4's ended 1 track over on M2 among the write-data selects that the two seed banks shared. Its row in the pending list is gone.
- Hold buffers take 0.554% of the cell area (543 buffers). The trunk keeps 0.049, 0.066 and 0.074 um of spacing on M5 to M7.
- The four-state simulations show 0 unknown cycles on the RTL, the synthesized and the final netlist, so every gate's enable is known after reset, and the scan shift simulation passes through all 16 chains (9,535 flops, 33 more than release 1.4.1, the enable registers).
- ``make check-gate-resets`` proves on the RTL that all 69 gates open under the synchronous resets of their registers (1,010 of the 7,027 registers behind gates have one).

Mutants and coverage
--------------------

The default draw and seeds 1 to 4 were drawn on the release RTL (``signoff run signoff/oeiras_svd_1g2.toml --only mutants --seed N -j 2``, the default draw also in each sign-off):

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.4.1 (ab9bc7a)
     - release 1.5
   * - default
     - 30 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - seed 1
     - 29, 20
     - 28, 19
   * - seed 2
     - 27, 19
     - 26, 18
   * - seed 3
     - 29, 20
     - 29, 20
   * - seed 4
     - 29, 20
     - 28, 19

Every draw passes both bars (26 of 30 and 14 of 20). Of the 17 survivors, seven change a gate's enable and only the power, and are proved by formal miters (``make prove-mutant-sram_gate`` and ``make prove-mutant-zone_prediction``). One is the commit timer survivor proved since release 1.2. Nine are listed in tb/pending with the stimulus that each needs, since the locked testbench takes no new test in this release: one SRAM enable prediction that can miss a seed read after a host write cancels a write-back (seed 1 #106, a real miss that the testbench does not reach), one pipeline gate opened in a superset of its cycles that no miter covers (seed 2 #92), and seven outside the gates, three of them in logic where earlier releases argued the same change harmless (tests/cases/mutants/README.rst, Release 1.5 draws).

Coverage of the bench is 98.99% of lines (release 1.4.1: 98.94%) and 94.81% of branches (95.43%). Four branches were lost, each the else of a load condition now behind a gate that opens only under that condition or the reset: ``if (symbol_valid5)`` and ``if (symbol_valid8)`` of the combiner's tap lines, ``if (load_valid)`` of the interpolator gains and ``if (slot_present[9])`` of wedge control's flags. No line was lost.

What failed or went unchecked
-----------------------------

- The SRAM gates' open shares, and all SRAM power, rest on the typical-only SRAM views.
- The formal proofs of the gate enables assume the wrappers' contract that the gate's enable equals ``ce``, which the wrapper's assertion checks in every bench run but no proof covers.
- The sign-off's equivalence of the RTL and the netlist left 123 of 28,867 compare points, all in the combiner's row registers behind the new gates, to 20,000 random cycles.
- The trial trees judged the gates on estimated wires, and their clock power held the data still.
