Release 1.6
===========

Release 1.6 is commit 7f50603, tagged v1.6. It mends two faults at the ports of release 1.5 and one constraint, on a new layout of the frozen outline and pins:

- Every burst DFT took u of its own symbol, while decision n is formed mainly from the sample of the symbol written c places earlier, c being the equalizer's cursor. The windows of release 1.5 therefore started c symbols late. Each DFT now takes the decision's sample at the cursor, the tap of reader 0's largest coefficient (doc/plan.rst, Wedge operation and Burst DFTs; DR-28).
- Word 6 was taken live in G + 12, and the loops restart in S + 1, so a wedge whose next start came 1 to 11 cycles after the gate fell reported the next wedge's start values. Word 6 now holds the loop state of cycle G + 11, or of cycle S when the next start comes earlier, kept in the wedge's entry of the end ring (doc/interface.rst, Result group; DR-29).
- The SRAM cells took the 10% derate on their late checks only. The constraints of both grades and of shift mode now give them ``-early 1.10 -cell_check`` as well (DR-30).

.. image:: ../doc/layout.png

The floorplan of the release layout, drawn by ``make pictures``.

Run release-1.6
---------------

The repository was cloned at 7f50603 beside the project's own folder, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run there. It took 47 minutes (2,806 s) on 8 threads. The GDS has sha256 e7cd24f3, byte for byte the layout that the same commit built in the project's folder. The run gave SIGNOFF PASS with 28 checks under signoff/oeiras_svd_1g2.toml and under signoff/oeiras_svd.toml, the power and leakage goals of release 1.5 included, and every project check passed: clock schedule and port register arrivals, hold buffers, Vt share, size, spare cells, the spare assignment's refusal case, trunk spacing, the mutant proofs, the layout's own global route, the four-state and scan shift simulations, and for each grade the SRAM paths, the views against flat timing at every port and the abstract check. The figures are recorded in runs/signoff.csv.

::

    SIGNOFF PASS oeiras_svd_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=59.597 period_ns=0.833 setup_slack_ns=0.052036 hold_slack_ns=0.006982 ...
    SIGNOFF PASS oeiras_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=50.319 period_ns=1 setup_slack_ns=0.15718 hold_slack_ns=0.006982 ...

The tests
---------

The testbench files are locked as release 1.5 has them, and the bench takes at most 12 runs, all of them used. The new wedges are therefore case content, which the reference model writes and the case player checks word for word: six burst alignment wedges at the end of the ``bursts`` case and ten word 6 pairs at the end of the ``short_wedges`` case (tests/cases/README.rst). The model's self-checks hold the model itself to the expected values without the RTL: bursts A and C at 0 and B and D at 238 with the seed on main tap 1, 2, 3 or 5, and with the seed on tap 0 under main tap 2, and word 6 equal for next starts 1, 5, 10, 11, 12 and 40 cycles after the gate falls. Each self-check was seen to fail once on a copy of the model with the old rule.

The alignment wedges follow the case of the fault: identity coefficients, a seed of 0x55 on one tap of every reader, offsets 0 and gains 1.0, loops and adaptation off, 64 preamble symbols, the mark 0xA5F0, track 5, bursts of 8 symbols (A and C silent, B and D of 60 cos(2 pi j / 8)) and 16 zeros. Bursts A B C D of every reader:

.. list-table::
   :header-rows: 1

   * - main tap, seeded tap
     - release 1.5 RTL
     - release 1.6
   * - 1, 1
     - 63, 189, 63, 189
     - 0, 238, 0, 238
   * - 2, 2
     - 104, 163, 104, 163
     - 0, 238, 0, 238
   * - 3, 3
     - 105, 168, 105, 168
     - 0, 238, 0, 238
   * - 5, 5
     - 189, 63, 189, 63
     - 0, 238, 0, 238
   * - 2, 0
     - 0, 238, 0, 238
     - 0, 238, 0, 238
   * - 3, 6
     - 223, 44, 223, 44
     - 0, 238, 0, 238

238 is 4 x (2 x 60 x 64 + 4 x 42 x 45) / 256. The fifth row is the set-up of the testbench's directed frames, whose seed puts the cursor on tap 0 under main tap 2. A DFT that took the main tap's sample, the first form of the mend, read 30, 223, 44 and 223 there, and the locked frames failed in the smoke, contention and reset runs, so the DFT follows the cursor instead.

The word 6 pairs run a first wedge of 150 gate-high cycles with the timing loops on (40-symbol preamble, mark, 16-bit track ID, 32-symbol bursts of amplitude 36 with noise), then a short second wedge whose start pulse comes 12, 1, 2, 3, 4, 5, 8, 9, 10 and 11 cycles after the gate falls. Next starts 6 and 7 cycles after the gate falls always put the second wedge's first symbol on its own seed load, which the model refuses as an outcome that the specification leaves free, so they have no pair. Word 6 of the first wedge:

.. list-table::
   :header-rows: 1

   * - next start after the gate falls
     - release 1.5 RTL
     - release 1.6
   * - 12 cycles (reference)
     - 0x7FFE_FFD0_FFE0_FFF0
     - 0x7FFE_FFD0_FFE0_FFF0
   * - 1, 2, 3, 4, 5, 8, 9, 10 and 11 cycles
     - 0x8000_0000_0000_0000
     - 0x7FFE_FFD0_FFE0_FFF0

On release 1.5's RTL (``git checkout v1.5 -- rtl`` in a scratch clone), the sign-off's bench failed 9 of its 17 items, since every case with bursts now expects the cursor's windows. The bench binary run on its own with ``+verilator+error+limit+1000`` shows the new wedges' own failures:

::

    case bursts: group 4 word 2 (expect.hex line 35) is 00bd003f00bd003f, expected 00ee000000ee0000
    case bursts: group 5 word 2 (expect.hex line 43) is 00a3006800a30068, expected 00ee000000ee0000
    case bursts: group 6 word 2 (expect.hex line 51) is 00a8006900a80069, expected 00ee000000ee0000
    case bursts: group 7 word 2 (expect.hex line 59) is 003f00bd003f00bd, expected 00ee000000ee0000
    case bursts: group 9 word 2 (expect.hex line 75) is 002c00df002c00df, expected 00ee000000ee0000
    case short_wedges: group 7 word 6 (expect.hex line 63) is 8000000000000000, expected 7ffeffd0ffe0fff0

Groups 8 to 15 of ``short_wedges`` fail word 6 in the same way. On the release RTL every run passes on the RTL and, in the sign-off's gate-level check, on the synthesized and the final netlist from three random starts and from all ones. The workload's stimulus is byte for byte release 1.5's; its expected burst and position words changed in all eight groups, and the cases were generated again from the model.

SRAM hold with the early derate
-------------------------------

``make sram-paths`` on release 1.5's layout, timed once with the old constraints and once with the new, took 5.0 ps off every hold into an SRAM at both corners (the smallest at FF went from +36.8 to +31.8 ps, into ``wd_in`` of the bank 1 high seed SRAM) and changed nothing else. On the release 1.6 layout the smallest SRAM hold slacks with the derate are:

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
   * - into an SRAM (``wd_in[27]`` of a seed SRAM, from a combiner tap accumulator)
     - +95.4 ps
     - +27.9 ps
   * - out of an SRAM (coefficient read data)
     - +73.6 ps
     - +107.7 ps

The sign-off's hold at both corners, SRAMs included, is +22.9 ps at SS and +7.0 ps at FF. The full table is in doc/integration.rst, SRAM paths.

Closing the layout
------------------

Five layouts came before the release's:

- At 02ca91f each DFT took the main tap's sample, and word 6 had a register of its own. The locked directed frames of the testbench failed on it, since their seed puts the cursor on tap 0 under main tap 2, so the DFT follows the cursor from 78a29b6 on.
- At 78a29b6 the post-route ECO met its 40 ps at +41.1 ps on ``fmt_zone[1]`` to ``zone_port[1]``, three hold buffers deep, and sign-off read +37.6 ps on ``fmt_zone[8]``, under the hand-off margin. The ECO stage now keeps 46 ps, and swaps the Vt of eight port registers to reach it (08966a8, sign-off +42.4 ps on that layout). With the same RTL at 9de7d93, the global placement filled 58.08% of the frozen core, over the 58% that the floorplan check allows, so ``make ci`` failed.
- At 0f4743c the cursor sample was selected from the delayed tap line at edge 7, saving 60 flops, and word 6 lost its register, saving 64. Synthesis grew the logic in front of the DFT's 45-times adder by more than the flops saved (14,697 against 14,659 um2), and the spare cells found no free run near one of their points.
- At 9feafe4, with the cursor registers of edges 6 and 7 back and word 6 read from its ring entry in G + 12, the placement filled 57.96% and sign-off read +46.8 ps. The clk_svc and clk_ring chains had followed the clk_ch register mean, which the ring's and the cursor's 465 flops moved 5.5 ps later in the tree stage's estimate, and their port registers lay 19.7 and 16.6 ps after release 1.3's, over the 15 ps bound. The chains now stop at 203.7 ps, the estimate that stands for release 1.3's arrivals.
- 7f50603 is the release.

::

    CLOCK ss ch_core  pins  9629 mean  212.3 offset    0.0 (schedule     0) skew  16.9 (target 50) insertion  238.4
    CLOCK ss ch_io    pins    35 mean  210.3 offset   -2.0 (schedule     0) skew   8.8 (target 30) insertion  230.8
    CLOCK ss ch_sram  pins     9 mean  155.8 offset  -56.5 (schedule   -60) skew  11.2 (target 30) insertion  174.9
    CLOCK ff ch_sram  pins     9 mean   97.3 offset  -39.0 (schedule   -60) skew  20.9 (target 30) insertion  113.7
    PORTS ss ch_io    registers   35 mean  210.3 release 1.3  196.5 difference +13.8
    PORTS ss svc_io   registers   66 mean  196.4 release 1.3  200.1 difference  -3.7
    PORTS ss ring_io  registers   18 mean  203.0 release 1.3  200.1 difference  +2.9
    PORTS ff ch_io    registers   35 mean  134.0 release 1.3  128.8 difference  +5.2
    PORTS ff svc_io   registers   66 mean  126.0 release 1.3  126.4 difference  -0.4
    PORTS ff ring_io  registers   18 mean  128.0 release 1.3  125.4 difference  +2.6
    PASS: clk_ch insertion, skew and schedule, port register arrivals

The clk_ch port registers lie 13.8 ps after release 1.3's at SS, 2.0 ps more than in release 1.5 and within 1.2 ps of the bound, because the clk_ch tree alone now comes out later than the target of its root chain.

Size, power and checks
----------------------

- Cells: 45,632 after synthesis (release 1.5: 43,663) and 51,689 placed (50,047), of them 1,364 spare cells in 62 groups, two groups more over wedge control's new registers. The scan chains hold 465 more flops, 457 of them the end ring's copies of the loop state (390) and the cursor's registers (67). The global placement fills 57.96% of the core, 58.69% after the tree and repair.
- Power on the workload at TT: 59.60 mW at 1.2 GHz and 50.32 mW at 1.0 GHz (goals 64 and 54; release 1.5: 59.32 and 50.08 mW). Leakage: 1.2287 mW at 1.2 GHz and 1.2282 mW at 1.0 GHz (goal 1.28). The leakage stage ends at 78.6 uW in its own figures (71.7 uW in release 1.5), with SLVT at 3.97% of the cells.
- Hold buffers take 0.591% of the cell area (592), against 0.554% (543). The trunk keeps 0.048, 0.066 and 0.074 um on M5 to M7.
- Static drop at 1.2 GHz: 0.89% on VDD and 0.66% on VSS.
- The four-state simulations show 0 unknown cycles on the RTL, the synthesized and the final netlist, and the scan shift simulation passes through all 16 chains (10,000 flops; chains 0 to 12 hold 740 or 741).
- DRC: the default draw of 63 of the 315 windows at each grade, 0 violations. LVS clean.
- The layout's own global route has no overflow. A full global re-route of the final database (``make check-overflow``, run on the release clone after the sign-off) ends 1 track over on M2 at one gcell edge above the seed SRAMs, at (108.3, 87.2) um, with free tracks, where release 1.5's ended at 0. The edge carries the seed SRAMs' read data and the combiner's tap nets over the macros' north edge (``make overflow-gcells``). It stands in tb/pending, and no layout change was tried for it.

Mutants and coverage
--------------------

The default draw and seeds 1 to 4 were drawn on the release RTL (``signoff run signoff/oeiras_svd_1g2.toml --only mutants --seed N -j 2``, the default draw also in each sign-off):

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.5
     - release 1.6
   * - default
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - seed 1
     - 28, 19
     - 28, 19
   * - seed 2
     - 26, 18
     - 26, 18
   * - seed 3
     - 29, 20
     - 29, 20
   * - seed 4
     - 28, 19
     - 28, 20

Every draw passes both bars. The survivors are those of release 1.5, proved or listed in tb/pending as before, and no mutant of the new logic survived (tests/cases/mutants/README.rst, Release 1.6 draws).

Coverage of the bench is 99.02% of lines (1,214 of 1,226; release 1.5: 98.99%, 1,173 of 1,185) and 94.94% of branches (488 of 514; 94.81%, 475 of 501). No line or branch was lost: the 12 lines and 26 branches left are those of release 1.5, among them the else of the end ring's write, which now stands after the copy's branch.

What failed or went unchecked
-----------------------------

- No case shows that an update landing after the next start is left out of word 6, since both first wedges stop adapting at their track ID. Next starts 6 and 7 cycles after the gate falls have no pair.
- No case puts -2048 on reader 0's taps, so the cursor's magnitude of -2048 is untested, and no case can show at which edge the cursor is registered, since the taps hold through the bursts.
- The clk_ch port registers are within 1.2 ps of their 15 ps bound, and the floorplan check's 58% is 0.04 points away at global placement.
- The SRAM paths and all SRAM power rest on the typical-only SRAM views.
