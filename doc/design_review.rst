Design review
=============

The plan was read against the requirements three times, each reading after one class of failure: ordinary operation, limits and mode changes, and budgets. A second reading later added four cases (R2 rows), a reading of the metal-only change plan of release 1.3 added DR-12 to DR-15, a reading of the 1.2 GHz grade's plan added DR-16 to DR-20, the tests of release 1.4.1 added DR-21, and a reading of the power recovery plan of release 1.5 added DR-22 to DR-25, with DR-26 and DR-27 from its own RTL and trial tree. Cases run at the ports of release 1.5 added DR-28 to DR-30. Each row gives the failing case as found, its severity, the fix now in the specification, and the test or run that shows it. A row whose run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A host write completes and rst_ch_n then pulses. The clk_ch copy of the request toggle resets against a ring toggle of 1, so the write runs again after the reset and can cancel a write-back. rst_ring_n replays a frame the same way.
     - high
     - Toggles clear only while both joined domains are in reset. Each side sees the other's reset through a synchronizer. The ring side forwards nothing while it sees the clk_ch reset flag, and drops responses that no request waits for.
     - bench runs ``test=reset_ch`` and ``test=reset_ring``, each with a ring write in flight and an access in the first cycle after the reset, checking by read-back that the write took effect at most once
   * - DR-2
     - rst_ch_n after three words of a group are in the FIFO: the rest is lost and the next header is read as the fourth word. Resetting the write pointer from 8 to 0 moves two Gray bits, so clk_svc can read stale entries.
     - high
     - A FIFO entry is a whole group. No reset of one domain moves a pointer. A flush moves the read pointer to the synchronized write pointer.
     - bench runs ``test=reset_ch``, ``test=reset_svc`` and ``test=backpressure``, checking that every delivered group is whole and in order
   * - DR-3
     - A two-cycle wedge on zone 300 ends before its seeds reach the taps, so the taps of the previous wedge on zone 7 are written into zone 300. Updates from a wedge's tail land after an early write-back and on top of the next wedge's seeds.
     - high
     - Symbols carry a wedge tag. The write-back waits for the wedge's own seed load and its last tagged update (G + 12). A wedge that ends before its seeds load skips the write-back and is flagged.
     - bench run ``test=short_wedges``: a two-cycle wedge, a five-cycle gap and the same zone back to back, with the seeds read back
   * - DR-4
     - Two-reader mode holds reader 2's taps at zero, and the SRAMs have no write mask, so every write-back zeroes reader 2's seeds in every zone visited.
     - medium
     - Reader 2's products are zeroed in the combiner, and its seed fields are written back from the loaded seeds.
     - bench run ``test=two_reader``, which adapts with three readers, switches to two and back, and reads reader 2's seeds back
   * - DR-5
     - With a 1.0 ns bound, one bit of a pointer step can arrive 0.99 ns late and a bit of the next step 0.03 ns early from a flop clocked 80 ps before it, so clk_svc can see a pointer that was never written.
     - medium
     - Gray pointer bits are bounded at 0.8 ns, one clk_ch period less the launch skew, with that reason beside the constraint.
     - the constraint and its reason in constraints/, and the sign-off checks ``constrained`` and ``crossings``
   * - DR-6
     - A frequency offset of 0.1% moves the integer phase by one sample every 1,000 cycles, so the ±8 range saturates after 8,000 cycles and a longer wedge decodes wrongly.
     - medium
     - A common symbol NCO makes bubbles in all readers at once, and the readers' loops only track phase. The combiner, Viterbi detector and DFTs advance on the symbol strobe.
     - bench run ``test=long_wedge`` (over 100,000 cycles at a symbol ratio of 1.002) against the reference model, with ``loop_saturated`` clear
   * - DR-7
     - The fallback meant to give the timing loop a cycle back described the existing pipeline and saved nothing.
     - medium
     - The SRAM may latch the NCO adder output beside the phase register, with the window select run from the phase register, leaving about 727 ps for the add.
     - the cycle table in the specification, the reference model's latency self-check, and the bit-exact comparison of every bench run, which a different loop latency would break
   * - DR-8
     - The plan chose LVT clock buffers but booked the SLVT insertion figure: 300 + 32 + 40 + 15 is 387 ps against the 350 ps cap.
     - high
     - SLVT clock tree and gates, each group budgeted as its mean plus 15 ps plus its spread above the mean, ch_core skew target 50 ps, no late group, and a trial tree before the outline is frozen.
     - ``make check-clock-schedule`` on the routed database (doc/skew_schedule.rst gives the latency reached per group)
   * - DR-9
     - 12 um channels between zone SRAMs hold 777 row segments with no taps, which fails the tap rule and the early check's 2% bound.
     - high
     - Channels of at least 15 um with rows and taps.
     - the floorplan check in CI (scripts/check_floorplan.py) and ``signoff run --early`` on the placed design
   * - DR-10
     - The SRAM clock offset shrinks to about 36 ps at FF while the SRAM hold stays 50 ps. With 80 ps of group skew the SRAM can be clocked after its launching flop, costing up to 4.8% of cell area in hold buffers on top of 2% for scan shift.
     - medium
     - ch_sram skew target 30 ps, SRAM-driving registers beside their SRAM with their skew bounded at FF, and the 8% hold budget written line by line.
     - ``make check-hold-buffers`` (the budget line by line) and ``make check-clock-schedule`` on the routed database
   * - DR-11
     - The plan booked 36% area growth from the scan netlist to placement, against the kit's measured 8 to 24%, so the LMS_TAPS rule would aim several thousand cells short.
     - medium
     - LMS_TAPS is set from the measured ratio of a first placement with repair, and every value tried is recorded.
     - the runs/ record of the first synthesis and placement
   * - R2-1
     - Taps keep adapting through the bursts. A burst at 20% of the slicer level drives every update towards a gain five times too high, a null burst makes the taps follow noise, and the spoiled taps are written back as seeds. Tests with full-amplitude bursts pass.
     - high
     - Taps and timing loops adapt only in the preamble, the address mark search and the track ID, and hold through the bursts. The held taps are written back.
     - bench run ``test=bursts`` (bursts at 20% and a null burst, seeds read back against the model)
   * - R2-2
     - A reader whose main tap has adapted to a negative weight gets positive feedback in its timing loop, because the same lateness moves the error in the opposite direction, and its phase runs to the ±8 limit.
     - high
     - Each reader's timing error is multiplied by the sign of its main tap, with the slope taken at that tap.
     - bench run ``test=negative_tap`` against the reference model, with ``loop_saturated`` clear
   * - R2-3
     - The asynchronous assertion of a reset reaches synchronous-reset logic through a buffer tree at different times, so one seed SRAM's write enable can still be captured while another's is cleared, and half an entry is written.
     - high
     - The asynchronous first stage of each reset synchronizer is followed by two plain flops on the domain's clock, and only their output is distributed, so assertion and release are both timed.
     - the sign-off ``crossings`` check (scheme ``reset``: the raw reset reaches only the synchronizer chains) and the timed reset paths in the placed design's setup and hold reports
   * - R2-4
     - A ring request in flight when rst_ch_n asserts can run after the host was told it failed, and a reset shorter than a clk_ring cycle can leave the ring waiting for ever.
     - high
     - The clk_ch side holds its reset flag until the ring side has seen it, answers every request left pending with ABORTED without running it, and only then takes new requests.
     - bench run ``test=reset_ch`` (a write in flight, and a 3 ns reset right after a request was forwarded)
   * - DR-12
     - The top follows notes that list only the netlist, parasitics and timing views as changed by release 1.3, keeps release 1.2's GDS and test patterns, and builds the chip without the change. The used spare flops and word 0's staging registers no longer capture a tied 0, so release 1.2's patterns fail.
     - high
     - The integration notes list the GDS (its hash and the mask layers that changed), the netlist, parasitics and timing views as changed, the abstract, constraints, pins, chains and skew schedule as unchanged, and the test patterns as to be generated again from the ECO's netlist.
     - doc/integration.rst at v1.3, Release 1.3
   * - DR-13
     - The frozen start is the routed database before fill, so every filler reads as added. A used spare renamed to its register reads as removed and added. The ECO is compared with a rebuild of release 1.2 that nothing ties to the tagged GDS.
     - high
     - The stage starts from release 1.2's final, filled layout, every spare keeps its instance name, and the stage stops unless the rebuilt release 1.2 GDS has the hash of run release-1.2d (eco/gap_events/start.sha256).
     - the frozen check's figures of the release 1.3 sign-off (cells added, removed, resized and moved 0) and the stage's hash check, runs/2026-12-21-release-1.3.rst
   * - DR-14
     - A rerouted net crosses one of the 108 windows that release 1.2's DRC draws never reached. The draw favours wire-dense windows, so more seeds rarely reach it, and each takes 22 to 28 minutes.
     - medium
     - Ten draws at most, release 1.2's seeds first, and every crossed window left undrawn listed as unchecked.
     - runs/2026-12-21-release-1.3.rst, DRC
   * - DR-15
     - The incremental global route writes no congestion report when it finds no overflow, so overflow again goes unmeasured, as in release 1.1.
     - medium
     - A full global route with the flow's layer adjustments and blockages on a scratch copy of the ECO's database gives the overflow figure (``make ECO=gap_events check-overflow``).
     - runs/2026-12-21-release-1.3.rst, Global routing
   * - DR-16
     - With a schedule written per grade, ch_sram at -80 ps for the fast grade would sit 20 ps off the 1.0 GHz schedule of -60 ps in the 1.0 GHz sign-off of the same GDS, over the 15 ps tolerance.
     - high
     - The schedule is written per layout (doc/skew_schedule.rst), and both sign-offs of the one layout are measured against it.
     - ``make check-clock-schedule`` on the release layout, cited in both grades' columns of the README (runs/2026-12-22-release-1.4.rst, Clock tree)
   * - DR-17
     - Folding the gap-event patch into the sources means that main's ``make signoff`` can no longer rebuild release 1.2 and apply the ECO on it, as the frozen-design rule asks of an ECO.
     - medium
     - No change to the plan: the patch is rolled into the sources at the next full layout, as release 1.2 did with the gap count. Releases 1.1 to 1.3 are rebuilt from their tags, and a rebuild at an older tag is judged against today's locked files, so its lock item fails there.
     - doc/releases.rst, Rebuilding a release
   * - DR-18
     - The worst path of release 1.3, the frequency terms into the symbol NCO's frequency sum, keeps +48 ps at 1.0 ns and about -118 ps at 0.833 ns, beyond what Vt and sizing give, inside the timing loop.
     - high
     - Release 1.3's database is timed at 0.833 ns before any placement, every short endpoint is listed by unit and loop stage, and the frequency sum and NCO adder, with every unit short by more than about 100 ps, are restructured.
     - runs/2026-12-21-paths-1g2.rst (the listing and the first placements at 0.833 ns)
   * - DR-19
     - The worst SRAM input path kept about 200 ps at 1.0 GHz and would keep about 35 ps at 0.833 ns, under the margin. Moving ch_sram earlier gives the read stages time and takes it from every address, data and enable path.
     - medium
     - SRAM paths are counted with the paths to repair, and the ch_sram offset is chosen from the worst input and output paths of all nine SRAMs.
     - ``make sram-paths`` at SS and FF for each grade in the release run (runs/2026-12-22-release-1.4.rst, SRAM paths)
   * - DR-20
     - Port budgets count from the mean arrival at the port registers. If ch_core and ch_io move later in the new tree, the 1.0 GHz product, which takes the same GDS, loses hold margin at its top, and the block's own check can't see it.
     - medium
     - The mean arrival at the port registers of each clock stays within 15 ps of release 1.3's, which ``make check-clock-schedule`` judges (doc/port_arrivals_release13.csv). ch_sram moves only by clocking the SRAMs earlier or later.
     - the port register arrivals against release 1.3's in doc/integration.rst, Release 1.4
   * - DR-21
     - The reset table says that ``svc_valid`` is low during a clk_svc reset. A reset reaches its domain's logic through the reset synchronizer at the third clock edge, so the ports go on for two cycles after the pin falls. With the shortest reset of release 1.4.1's tests, the servo controller took two words of the group that the reset then dropped, and the ring sent two bytes of a dropped response.
     - low
     - No change to the RTL. doc/interface.rst, Resets, states when a reset reaches each domain's logic, and that words and bytes passed in the two cycles after the pin falls belong to the group or frame that the reset drops.
     - the one-cycle reset phases of the ``reset_ch``, ``reset_svc`` and ``reset_ring`` runs (runs/2026-12-22-release-1.4.1.rst)
   * - DR-22
     - The first plan put each SRAM's clock gate beside its SRAM. An ICGx1 driving the 25 fF clock pin takes about 125 ps at SS with a 260 ps slew, over the SRAM view's 227 ps limit. The nearest SRAM branch had only 10 to 20 ps to give, so its pin would land about 35 ps after ch_core, ch_sram would miss its -60 ps mean and 30 ps skew, and the zone SRAM input hold at FF would fall from +46 to about -15 ps.
     - high
     - The gate heads its SRAM's clock branch beside the clk_ch pin and drives only the branch's first buffer, which sits beside it. Its enable is registered a cycle ahead beside it. A trial tree shows the ch_sram mean, skew, clock pin slew and SRAM input hold at FF before the route.
     - runs/2026-12-22-release-1.5-trial-tree.rst; ``make check-clock-schedule``, ``make sram-paths`` and the SRAM clock pins of the release run (runs/2026-12-22-release-1.5.rst)
   * - DR-23
     - Power-up with the block idle. The resets are synchronous, and a gate whose enable is only "unit active" is closed while rst is high, so a register behind it keeps its power-up value. The four-state run can't show it, since an X enable makes the gate's output step from 0 to X, which the simulator takes as an edge.
     - medium
     - Every enable of a group with a synchronous reset also takes the reset. ``make check-gate-resets`` proves on the RTL that each synchronous reset behind a gate forces the gate's enable high, and fails on tests/cases/gate_resets.
     - ``make check-gate-resets`` in CI; the power-up runs of the testbench
   * - DR-24
     - fmt_wedge_start is captured at edge S, and at edge S+1 the loop phases load theta_start, the NCO accumulator loads its step, and the wedge tag and slots update. An enable registered from these opens no earlier than S+1, so edge S+1 is lost and every wedge after an idle gap differs from the model.
     - medium
     - Registers that load at S+1 either take the start term decoded from the port registers in their enable or stay free-running. The gate list in doc/plan.rst, Power, gives each enable's source.
     - the testbench; doc/plan.rst, Power
   * - DR-25
     - The plan's 181 uW of leakage is the project's Vt check on its own basis (SLVT 163 uW), while the sign-off's power run gives 158 uW for the standard cells (SLVT 142 uW), so a 120 uW target meant -61 or -38 uW depending on the measure.
     - low
     - The target is on the sign-off's leakage figure: at most 1.28 mW with the SRAM views' 1.16 mW, so 120 uW of cells, as a goal in both sign-off configurations.
     - the sign-off's leakage figure at both grades; the leakage stage's record of swaps by slack band
   * - DR-26
     - A ring request to a coefficient SRAM is decoded in the first cycle that the request toggle's synchronizer shows it, so its chip-enable term is not known a cycle ahead. Taking it from the synchronizer's first stage would let the gate's enable and the request resolve a metastable sample differently, and the SRAM would miss an access.
     - medium
     - The coefficient SRAM's gate takes the registered next-cycle wedge term and the ring term of its own cycle through one OR beside the gate. The ring term's path starts at clk_ch registers and is timed as a full cycle to the gate's clock pin.
     - the assertion in each SRAM wrapper that the gate's enable equals ce, in every run of the testbench; the gate enable paths in the release run's path listing
   * - DR-27
     - On the trial tree, hanging the nine SRAM clock gates on the net between the clk_ch root's first buffer and the tree delayed ch_core by 29 ps, and a BUFx12f on the clk_ch pin net by 12 ps, since the constraints drive the pin with a BUFx2. Either would move the port register arrivals that the 1.0 GHz product is timed to.
     - medium
     - A BUFx4f on the clk_ch pin net, put in before the root balance, drives the nine gates. With the SRAM gates alone the tree stage's ch_core mean was 1.9 ps later than release 1.4.1's (212.3 against 210.4 ps).
     - runs/2026-12-22-release-1.5-trial-tree.rst; ``make check-clock-schedule``
   * - DR-28
     - Identity coefficients, seeds 0x55 at the main tap, bursts A and C of zeros and B and D of amplitude 60. With 7 taps and main tap 5, A and C read 189 and B 63. Decision n is formed mainly from the sample of symbol n - m, while each DFT took u of symbol n, so every burst window started m symbols late.
     - high
     - Each DFT takes the decision's sample at the cursor, the tap of reader 0's largest coefficient, which the seeds put on the main tap. Taking the main tap itself would misplace the windows of a wedge whose seeds put the cursor elsewhere, as the directed frames of the testbench do (cursor on tap 0, main tap 2). The fields are counted in decisions, and the plan states that they lie c symbols after the written signal, with ``sam_window`` at least 16 + c.
     - the burst alignment wedges at the end of the ``bursts`` case, seeded on main taps 1, 2, 3 and 5, on tap 0 under main tap 2 and on tap 6 under main tap 3; the model's self-checks of burst alignment and of the cursor off the main tap
   * - DR-29
     - A wedge whose next start comes 1 to 11 cycles after the gate falls reports word 6 as 0x8000_0000_0000_0000, the next wedge's start values, since word 6 was taken live in G + 12 and the loops restart in S + 1.
     - medium
     - Word 6 takes the loop state of cycle G + 11, or of cycle S when the next start comes earlier. Each entry of the wedge end ring keeps that copy until its group is staged.
     - the word 6 pairs at the end of the ``short_wedges`` case, with next starts 1 to 5 and 8 to 11 cycles after the gate falls against one 12 cycles after; the model's self-check of word 6
   * - DR-30
     - The constraints derated the SRAM checks late only, so every SRAM hold check kept the typical view's requirement unscaled at SS and FF, while the comment and the integration notes give 10% both ways.
     - low
     - The SRAM cells take ``-early 1.10 -cell_check`` as well, in the functional constraints of both grades and in shift.
     - ``make sram-paths`` at both grades and the sign-off's slack at SS and FF in the release run

The readings found these sound: macro area and outline, word widths for LMS_TAPS 4 to 7, the 56-sample delay line, the loop cycle counts, the derated SRAM access of 240 ps, port budgets, pin counts per edge, and static drop with M9 pins. The reading of the release 1.3 plan found sound the spare flops' clock leaves and chain places against the frozen clock tree, the result word's staging registers and FIFO bits, the spare count within 30 um of the result unit, and setup at SS with x1 spares over 40 um hops. The reading of the power recovery plan found sound the SRAM clock-pin power after gating, the planned totals against the goals, static drop with the SRAMs still at their full-rate figures, scan shift with SE at scan_en and ce_in low, the SRAM models holding rd_out without an access, hold on the enables, the Vt swap lengthening only data paths, and the per-bank write-data selects, since no read or host access overlaps a write-back.
