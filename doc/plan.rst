Oeiras-SVD specification
========================

Oeiras-SVD is the servo demodulator of the array-reader disk SoC. It takes free-running 7-bit samples from three readers on clk_ch, interpolates each reader to the symbol timing, combines the readers in a sign-error LMS equalizer, decodes the Gray-coded track ID with a two-track Viterbi detector, measures the A, B, C and D bursts of every reader with single-bin DFTs, and hands one group of eight 64-bit results per wedge to the servo controller on clk_svc. Zone tables hold per-head-zone offsets, gains and equalizer seeds. They are read at each wedge start and the seeds are written back after the wedge.

The block is one flat ASAP7 design of about 50,000 placed cells and nine SRAMs, closed at SS 0.63 V 100 C. One layout serves two speed grades, clk_ch at 1.0 GHz and at 1.2 GHz (0.833 ns), and is signed off at both (1.2 GHz grade, below). Ports, registers and result words are given in the interface specification (doc/interface.rst). This document gives the function, the pipeline, the clocking and the physical plan.

Numbers
-------

All arithmetic is two's complement. ``sat(x, n)`` clamps ``x`` to the range of an n-bit signed number, ``usat(x, n)`` to ``0 .. 2^n - 1``. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity. The parameter ``LMS_TAPS`` (written T below) gives the equalizer taps per reader. It is 5 and may be set from 4 to 7.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instances
     - function
   * - capture
     - ``svd_capture``
     - one per reader
     - port register, 56-sample delay line, 6-sample window select
   * - interpolator
     - ``svd_interp``
     - one per reader
     - coefficient SRAM, 6-tap FIR, gain
   * - symbol timing
     - ``svd_symbol_nco``
     - one
     - common symbol NCO, symbol strobe
   * - timing loop
     - ``svd_timing_loop``
     - one per reader
     - timing error, frequency integrator, reader phase offset
   * - combiner
     - ``svd_combiner``, ``svd_lms_tap``
     - one, with 3 x T taps
     - equalizer, slicer, error, tap update
   * - Viterbi
     - ``svd_viterbi``, ``svd_acs``
     - one
     - two-track detector of the track ID
   * - burst DFT
     - ``svd_burst_dft``
     - one per reader
     - single-bin DFT magnitudes of bursts A to D
   * - position
     - ``svd_position``
     - one
     - position error per reader, cross-check
   * - wedge control
     - ``svd_wedge_ctrl``
     - one
     - wedge state, field sequence, servo address mark, tags
   * - zone tables
     - ``svd_zone_tables``
     - one
     - six SRAMs, seed load, write-back, host access
   * - results
     - ``svd_results``, ``svd_async_fifo``
     - one
     - result group, FIFO of two groups to clk_svc
   * - register ring
     - ``svd_ring_if``, ``svd_regs``
     - one
     - ring framing on clk_ring, registers on clk_ch
   * - wrappers
     - ``svd_sram_128x64``, ``svd_sram_256x64``, ``svd_sram_256x128``, ``svd_clock_gate``, ``svd_sync``, ``svd_reset_sync``
     -
     - kit macros and cells

Three readers are always built. Two-reader mode (register bit ``two_reader``) zeroes reader 2's products in the combiner, leaves reader 2 out of the timing error, the NCO frequency and the results, and keeps its stored seeds.

Datapath pipeline
-----------------

Cycles are clk_ch cycles. A register named at edge n of the table below takes its value at the clock edge that ends cycle n - 1. Every symbol travels with a valid bit, its wedge tag, its symbol index and its field. The data of a bubble (valid low) is computed but never used.

Capture
~~~~~~~

The port register of reader r takes ``afe_sample[7r+6:7r]`` when ``afe_valid`` is high and 0 otherwise. The delay line ``line[0..55]`` shifts every cycle, gate high or low: ``line[0]`` takes the port register and ``line[p]`` takes ``line[p-1]``. The window of a symbol starts at ``p0 = offset_r + k + 8``, where ``offset_r`` (0 to 31) comes from the zone table and k (-8 to 8) is the integer part of the reader phase. ``p0`` lies between 0 and 47, so the window ``line[p0 .. p0+5]`` never leaves the line.

Symbol NCO
~~~~~~~~~~

The common NCO has a 16-bit accumulator ``acc`` and a 17-bit step. While a wedge is active it adds the step in every cycle: ``sum = acc + step``, ``acc`` takes ``sum[15:0]`` and the cycle carries a symbol when ``sum[16]`` is set. A step of 0x10000 (ratio 1.0) gives a symbol in every cycle. A smaller step gives a bubble, a cycle with no symbol, in all readers at once. The combiner, the Viterbi detector and the DFTs advance only on symbols.

The NCO steps in every cycle n in which the port register shows the gate high and a wedge is active or starts, and the phase register holds the result in cycle n + 1. The last symbol of a wedge thus reaches the phase register by cycle G (defined under Write-back). In the start cycle S the NCO adds ``nominal_step`` to an accumulator of 0. From cycle S + 1 the step register, the frequency terms and the phase offsets start from ``nominal_step``, 0 and 0.

The step is registered and renewed in every cycle as ``step = nominal_step + mean_frequency``, clamped to 0 .. 0x10000. Each timing loop keeps its term scaled beside it, ``f_r * 21845`` with three readers and ``f_r * 2^15`` with two, so the step register takes bits 32 to 16 of ``nominal_step * 2^16`` plus the three scaled terms, with the clamp decided beside that add. ``nominal_step`` is the register ``nco_step`` (0x10000 divided by the nominal symbol ratio). A value above 0x10000 would need two symbols in a cycle: the step is then held at 0x10000 and the wedge's ``nco_saturated`` flag is set. ``mean_frequency`` is ``((f0 + f1 + f2) * 21845) >>> 16`` with three readers and ``(f0 + f1) >>> 1`` with two, from the readers' 16-bit frequency terms. 
The reader phase is ``theta_r = acc_new + tau_r``, formed in each timing loop from the accumulator and the step, a 21-bit number with 16 fraction bits, where ``acc_new`` is the accumulator value written in the same cycle and ``tau_r`` is the reader's phase offset. ``theta_r`` is clamped to ``-8.0 .. 8.0 + 65535/65536`` (the clamp sets ``loop_saturated``). Its integer part is k and its bits 15 to 9 are the coefficient index.

Timing loop (10 cycles)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - value
   * - 0
     - phase
     - ``theta_r``, valid = symbol carry of the NCO while the wedge is active
   * - 1
     - coefficient SRAM address, k, window selects
     - the SRAM latches ``theta_r[15:9]``, k is registered, and ``p0`` is decoded into one-hot selects of ``p0[5:3]`` and ``p0[2:0]``, with the offset that takes effect at the same edge
   * - 2
     - coefficients, window
     - ``c_j = rd_out[10j+9:10j]`` (signed 10 bits, j = 0..5), and the radix-4 Booth digits of ``x_j = line[p0+j]`` as one-hot selects
   * - 3
     - products
     - ``sum_j c_j * x_j + 16`` in carry-save form
   * - 4
     - interpolated sample
     - the radix-8 Booth digits of the low 10 bits of ``(sum_j c_j * x_j + 16) >>> 5``, with flags for its overflow and sign, which give ``y = sat((sum_j c_j * x_j + 16) >>> 5, 10)``
   * - 5
     - gained sample u
     - ``u = sat((y * gain_r + 512) >>> 10, 10)``, gain unsigned 12 bits, 1.0 = 0x400
   * - 6
     - combiner products
     - ``w[r][t] * v_r[t]`` in carry-save form, from the Booth digits that the tap line holds beside each ``v_r[t]``
   * - 7
     - equalizer sum
     - ``sum + 128`` in carry-save form
   * - 8
     - equalizer output, decision and error
     - ``z = sat((sum + 128) >>> 8, 12)``, ``d = z >= 0``, ``e = (d ? L : -L) - z``, error sign ``e < 0``, in copies for fan-out
   * - 9
     - timing error, loop filter
     - ``te_r``, the frequency term ``f_r`` and its scaled copy ``f_r * 21845`` (``f_r * 2^15`` with two readers)
   * - 10
     - phase offset
     - ``tau_r = sat(tau_r + te_r * 2^kp_shift, 21)``

A phase written at edge 0 thus reaches the next phase update at edge 10, and the loop has no spare cycle.

The equalizer vector of reader r is ``v_r[0] = u`` of the current symbol and ``v_r[t] = u`` of the t-th previous symbol of the same wedge, kept in a tap line that shifts only on symbols. At a wedge start the tap lines are not cleared. A clk_ch reset clears them, with the tap accumulators and the reader offsets and gains, which the first symbols after a clk_ch reset use.

The timing error of reader r uses the slope at the main tap m (register ``main_tap``, 1 to T - 2): ``s = sign(v_r[m+1] - v_r[m-1])``, the older neighbour less the newer one. ``te_r = 0`` when s is 0. Otherwise ``te_r = s * q_r * g``, where ``q_r`` is the sign of reader r's main tap coefficient ``w[r][m]`` (+1 when it is 0 or more) and g is +1 when e is 0 or more and -1 when it is negative. The factor ``q_r`` keeps the loop's feedback negative for a reader whose main tap has adapted to a negative weight. ``te_r`` is forced to 0 for a symbol that does not adapt (see below), for reader 2 in two-reader mode, and while ``loop_enable`` is low. The frequency term is ``f_r = sat(f_r + te_r * 2^ki_shift, 16)``, updated at edge 9. 

Combiner loop (7 cycles)
~~~~~~~~~~~~~~~~~~~~~~~~

Each tap holds a 20-bit accumulator ``a[r][t]`` whose top 12 bits are the coefficient ``w[r][t]`` (signed, 1.0 = 0x100). The sum runs over all 3 x T taps, held in carry-save form at edge 7 and added at edge 8, with reader 2's products taken as 0 in two-reader mode. L is the register ``slicer_level``.

The update of a symbol is formed at edge 9 from a copy of its vector delayed to line up with its error: ``delta = v_r[t] >>> mu_shift``, taken positive when e is 0 or more and negative otherwise. It is added at edge 10, ``a = sat(a + delta, 20)``. The loop thus runs from the equalizer input at edge 5 to the applied update at edge 10, five cycles against the bound of seven. Products at edge 6 use the coefficients of that cycle, so a symbol's product sees the updates of symbols up to four places before it.

A tap takes an update only from a symbol that adapts, whose wedge tag equals the tag of the seeds that the tap holds, while ``adapt_enable`` is high, and never for reader 2 in two-reader mode.

Adapting symbols
~~~~~~~~~~~~~~~~

A symbol adapts when it lies in the preamble, the servo address mark search or the track ID, and its wedge tag equals the tag of the seeds that the taps hold. Symbols that reach the taps before their wedge's seeds have loaded therefore adapt neither the taps nor the timing loops. The timing loops compare a symbol's tag with the taps' tag in the cycle that ends at edge 9, and the taps compare it in the cycle that ends at edge 10. Taps and timing loops are held through bursts A to D and after them. A burst reads at an amplitude that depends on head position, so an update there would pull the taps away from the slicer level, and the spoiled taps would be written back as seeds.

Wedge operation
---------------

A wedge starts with a one-cycle ``fmt_wedge_start`` pulse while ``fmt_servo_gate`` is high and ``enable`` is set, and lasts while the gate stays high. ``fmt_zone`` is taken with the pulse. A pulse while the gate is low is ignored. A pulse while a wedge is active aborts that wedge (no result group, no write-back, counted in the next header) and starts a new one.

The wedge control counts the decisions of a wedge from 0 at edge 8, where they are known, and the fields below are counted in decisions. A decision is formed mainly at the cursor c, the tap of reader 0's largest coefficient, so decision n is that of the symbol written c places before symbol n. The seeds put the cursor on the main tap in normal operation. Each field therefore takes the written symbols c places before its decision numbers. The first c decisions of the preamble come from samples taken before the wedge started, and a mark written right after a preamble of ``preamble_len`` symbols is found at decision ``preamble_len + 15 + c``, so ``sam_window`` must be at least 16 + c. Field lengths are registers.

.. list-table::
   :header-rows: 1

   * - field
     - decisions
     - use
   * - preamble
     - 0 to ``preamble_len`` - 1
     - adapt
   * - address mark search
     - from ``preamble_len`` until the mark is found, at most ``sam_window`` decisions
     - adapt; the last 16 decisions (newest in bit 0) are compared with ``sam_pattern``, in a history that starts at 0 with every wedge
   * - track ID
     - ``2 * tid_bits`` decisions after the mark
     - adapt; dibits to the Viterbi detector
   * - bursts A, B, C, D
     - ``burst_len`` decisions each, after the track ID
     - DFT of every active reader
   * - end
     - all later decisions
     - none

If the mark is not found within the window, the ``sam_timeout`` flag is set and all later symbols are in the end field. A wedge that ends early keeps what its fields gave so far, and marks the incomplete fields in its flags.

Wedge tags and seeds
~~~~~~~~~~~~~~~~~~~~

Every wedge start increments a 2-bit wedge tag, which symbols carry from edge 0. Let S be the cycle in which the start pulse is taken at the port register. The zone tables read the og and seed words of the zone in the first cycle R at or after S + 1 in which no write-back is pending and no host access is executing. A host access granted before the seed read became pending is executed first, which delays R by one cycle, and one that arrives while the seed read is pending waits for it. The words are registered in the 320-bit shadow, and offsets, gains, tap accumulators (seed in the top 12 bits, lower 8 bits 0) and the taps' tag take their new values in cycle R + 3. The window selects are decoded at edge 1 with the offset that takes effect at the same edge, so the symbol whose phase is in cycle R + 2 is the first one windowed with the new offset. Until then the taps hold the previous wedge's coefficients and tag, and symbols of the new wedge do not adapt them. With no write-back pending, R is S + 1: the SRAMs are read in cycle S + 1, the shadow holds the words in cycle S + 3, and the taps, offsets and gains show the new values from cycle S + 4, before the preamble ends for every ``preamble_len`` of 8 or more.

Write-back
~~~~~~~~~~

Let G be the first cycle in which the port register shows the gate low after a wedge. Every symbol of the wedge has reached the phase register by G, and its last tagged update lands by G + 10. A write-back is pending from G + 1 until it is issued in cycle G + 12, so a seed read that waits for it is issued in G + 13 at the earliest. In G + 12 both seed SRAMs of the zone are written with the shadow word in which the 12-bit fields of every adapting reader are replaced by the current coefficients. Reader 2's fields in two-reader mode and the unused bits above ``12 * 3 * T`` keep the loaded values.

The write-back is skipped, and flagged, in three cases: the seeds had not loaded by G (``seeds_late``), a host write reached the seed entry of the zone in use (``writeback_cancelled``), or the wedge was aborted. A write-back and the next wedge's seed read run in that order, so a wedge on the same zone reads the written-back taps.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write-back and the next wedge's seed read run in that order.
- A host write to the seed entry of the zone in use, from the wedge's start to its write-back, cancels the write-back. A host write to that zone's offsets or gains takes effect at the next wedge.
- A host write to the seed entry of the zone in use is taken at once, even while the write-back is pending, because it cancels that write-back. Every other host access to a zone SRAM waits while a seed read or write-back is pending, except one granted before the seed read became pending, which is executed first and delays the seed read by one cycle.
- A host access to a coefficient SRAM while a wedge is active is refused with status BUSY and has no effect.
- A new wedge start while a wedge is active aborts the active wedge.

Track ID detector
-----------------

The track ID is written as ``tid_bits`` Gray-coded bits, most significant first. A bit of 1 is written as the symbol pair (+1, -1) and a 0 as (-1, +1). The readers straddle two tracks, whose Gray codes differ in at most one bit. A dibit b gives ``y = (z_first - z_second) >>> 1``, taken from the equalizer outputs of its two symbols. The expected y is +L when both tracks hold 1, -L when both hold 0, and 0 when they differ.

The detector has two states: M0 (the tracks agree so far) and M1 (one difference seen). Path metrics are 16-bit and saturate at 0xFFFF. M0 starts at 0 and M1 at 0xFFFF. Branch metrics are ``b1 = |y - L|``, ``b0 = |y + L|``, ``bx = |y|``, saturated at 13 bits unsigned. For each dibit:

- ``M0' = M0 + min(b0, b1)``, with bit 1 when ``b1 < b0``.
- ``M1' = min(M0 + bx, M1 + min(b0, b1))``, taking the path from M1 on a tie.
- The survivor of M0 appends its bit. The survivor of M1 is M0's survivor with a 0 and the difference position b when M1 comes from M0, or M1's survivor with the bit otherwise.

Each comparison runs in one cycle (add, compare, select), and survivors are exchanged in registers. After the last dibit the state with the smaller metric is taken, M0 on a tie. With M0 the track is the binary value of the Gray word. With M1 (straddle) the word has its difference bit set to 0 and to 1, and the track is the smaller of the two binary values.

Burst DFTs
----------

For decision j (0 to ``burst_len`` - 1) of a burst, with ``q = j mod 8``, each active reader adds ``u * C[q]`` to I and ``u * S[q]`` to Q, where u is the decision's sample at the cursor, ``v_r[c]``, that of the symbol written c places earlier. The cursor c is the tap whose coefficient ``w[0][c]`` has the largest magnitude, the lowest such tap on a tie, registered at edge 5 from the coefficients of that cycle. Reader 0 is never switched off, and the zone offsets line the readers up on the same taps, so every reader takes the same c. ``v_r[c]`` is selected from the tap line into a register at edge 6 and delayed to edge 8. ``C = 64, 45, 0, -45, -64, -45, 0, 45`` and ``S = 0, 45, 64, 45, 0, -45, -64, -45``. I and Q are 24-bit and saturate (flag ``dft_saturated``). At the end of the burst the magnitude is ``usat((max(|I|, |Q|) + (min(|I|, |Q|) >> 1)) >> 8, 16)``, and I and Q are cleared. A burst that the wedge cut short gives the magnitude of the symbols it had. ``burst_len`` is a multiple of 8 from 8 to 256.

Position
--------

For each active reader the position error is ``PES = sign(A - B) * floor(|A - B| * 16384 / (A + B))``, 16-bit signed, from a restoring divider that takes one bit per cycle. When A + B is 0 the PES is 0 and the reader's ``pes_invalid`` bit is set. The cross-check compares the burst quadrant ``{C >= D, A >= B}`` with the Gray code of the track's two low bits, ``t[1:0] ^ (t[1:0] >> 1)``. It passes only when the track ID was decoded.

Results
-------

At G + 12 the wedge's results are copied into the result staging registers, the divider then runs for each reader, and the group is committed at G + 72. It goes into the FIFO only if a whole entry is free; otherwise it is dropped and counted in the next header. While the staging registers hold a group, a further wedge that ends is dropped and counted too. The words are given in the interface specification. Word 6 takes the phase offsets and the step of cycle G + 11, or of cycle S when the next wedge starts earlier, since the loops restart in S + 1. Each ended wedge's entry of the wedge end ring keeps that copy until its group is staged.

The FIFO holds two entries of eight 64-bit words. An entry is written in one cycle and the write pointer steps in the next, so a group is committed in one pointer step and never delivered in part. The clk_svc side sends the eight words one by one with valid and ready, and steps its read pointer after the last word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - logic
   * - clk_ch
     - 1.0 ns, 0.833 ns in the 1.2 GHz grade
     - 30 / 10 ps
     - capture, datapath, zone tables, registers, FIFO write side
   * - clk_svc
     - 2.5 ns
     - 75 / 10 ps
     - FIFO read side, east ports
   * - clk_ring
     - 10 ns
     - 300 / 10 ps
     - ring framing
   * - scan_clk
     - 10 ns
     - 300 / 10 ps
     - shift mode only, on all three clock ports

The clocks are asynchronous to each other. Each domain has its own reset. A reset asserts asynchronously at the first stage of its ``svd_reset_sync`` and leaves it on its own clock. That output passes through two further plain flops on the same clock, and only their output is distributed, as a synchronous reset. Assertion and release are then both timed paths. An asynchronous assertion spread through a buffer tree would reach flops at different times, and could leave a seed write with half its enables or a cleared address.

A clock gate in front of registers with a synchronous reset must also be enabled by that reset, or a register keeps its power-up value while its unit is idle. ``make check-gate-resets``, which CI runs, proves this on the RTL with Yosys. It follows every ``svd_clock_gate`` to the registers and SRAMs that it clocks, and takes as resets the flops of each ``svd_reset_sync`` and their plain copies. For each register whose synchronous reset one of them forces, a SAT call proves that the gate's enable is high whenever that reset is asserted with ``scan_en`` low. Register outputs are free in that proof, so the reset must reach the enable through logic, not through a register. A load of a constant from other logic (a state or configuration bit), which Yosys extracts as a reset too, is counted but not held to the rule. A clock from anything but a port or a gate, or a proof left undecided, fails the check. ``make check-gate-resets-bad`` shows it failing on the case in tests/cases/gate_resets.

Crossings
~~~~~~~~~

- Ring request: a toggle ``request_toggle`` on clk_ring through ``svd_sync`` to clk_ch, with the request held in ``request_*`` registers until the response.
- Ring response: a toggle ``response_toggle`` on clk_ch through ``svd_sync`` to clk_ring, with the response held in ``response_*``.
- Reset states: each domain's reset state reaches the others through ``svd_sync``.
- Result FIFO: Gray pointers ``write_gray`` and ``read_gray`` through ``svd_sync``, entry words read on clk_svc qualified by the synchronized write pointer.

Held data and toggles are bounded at one period of the faster clock. Gray pointer bits are bounded at 0.8 ns, one clk_ch period less the launch skew. With a 1.0 ns bound, one bit of a step could arrive 0.99 ns late and a bit of the next step 0.03 ns early from a flop clocked 80 ps before it, and the clk_svc side could see a pointer that was never written.

In the 1.2 GHz grade every bound derived from the clk_ch period is derived again. Held data, toggles and reset states to or from clk_ch are bounded at 833 ps, and Gray pointer bits at 633 ps, one period less the same 200 ps of launch skew. A two-flop synchronizer on clk_ch then keeps about 690 ps of resolution time. The bounds on clk_svc and clk_ring alone do not change.

No reset of one domain moves a FIFO pointer or a handshake toggle. They are cleared only while the resets of both domains that they join are asserted together, as at power-up, for which all three resets must be held together for at least four clk_ring cycles.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_ch_n`` drops the wedge in progress with no result group or write-back, and returns every clk_ch register to its reset value. Groups already committed to the FIFO are still delivered. The clk_ch side keeps a reset flag, set by the reset and cleared only once the clk_ring side has seen it, so the ring side sees even the shortest reset. While it sees the flag, ring requests are answered NOT_READY by the ring side. A request that was forwarded before the reset and not yet answered is closed by the clk_ch side after the reset with status ABORTED, without being executed, before any other request is taken.
- ``rst_svc_n`` holds ``svc_valid`` low and, when it ends, flushes the FIFO by moving the read pointer to the synchronized write pointer. Groups committed before the clk_ch side sees the reset are lost in the flush. Groups completed while it sees the reset are dropped and counted in the next header.
- ``rst_ring_n`` drops a request or response frame in progress. A request already forwarded to clk_ch completes there exactly once, and its response is dropped.
- SRAM contents survive every reset.

Scan
~~~~

The design has full scan with 16 chains, stitched by location after placement, none crossing a clock domain or a clk_ch skew group. Clock gates pass the clock while ``scan_en`` is high, and every SRAM's ``ce_in`` is low while ``scan_en`` is high. Shift runs at 100 MHz from scan_clk on all three clock ports with the resets held inactive. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

Size
----

The plan estimated 32,000 cells at synthesis with 5 taps. The first placements measured 36,040 cells at synthesis and 38,872 placed with repair at 5 taps, 40,823 placed at 6 and 43,130 at 7 (the record is in runs/). A tap per reader costs about 2,000 placed cells. ``LMS_TAPS`` is therefore 7, the largest value allowed, and the planned size is corrected to about 45,000 placed cells, the 7-tap placement plus the clock tree and hold buffers. Nothing is added to reach the earlier figure of 50,000. Release 1.4's restructured stages and the SLVT repair of the 1.2 GHz grade bring it to 49,276 placed cells, 1,320 spare cells among them, and utilization to 57.4% on the frozen outline.

Floorplan
---------

The outline was frozen at RTL freeze from the first routed layout (run signoff-1 in runs/), whose cells, taps and SRAMs take 15,162 um2. The core is 204.12 x 136.08 um, exactly 1.5:1 with the long side east-west, inside a margin of 2.16 um:

- at 54% utilization the core needs 15,162 / 0.54 = 28,078 um2, which at 1.5:1 is 205.2 x 136.8 um
- the height is rounded down to the 2.16 um grid (63 pitches, 136.08 um), because ``coef_ram0`` lies flush with the north edge and the macros stand on the M4 track grid, and the width is 1.5 times that, 204.12 um (3,780 sites of 0.054 um); no macro touches the east edge
- the core is 27,777 um2, 54.6% at the area of signoff-1
- the die is 208.44 x 140.40 um, 29,265 um2 (0.0293 mm2)

The west and south edges, the height and the margin are whole multiples of 2.16 um, so a macro can lie flush with the north, south and west edges. The layout at RTL freeze fills 54.3% of the core (run signoff-4). The 7-tap placement that sized the trial outline of 207.36 x 138.24 um is in runs/.

The SRAMs are placed from the data flow:

- ``coef_ram0..2`` lie flush with the west edge, reader 0 at the north-west corner, each mirrored so that its pins face east into its reader's band. The ``afe_sample`` pins of each reader enter between the SRAMs, beside their band.
- The six zone SRAMs stand in a row flush with the south edge, under the combiner. ``og_ram0..1`` sit at the west end, below the coefficient SRAMs, then the seed pairs of bank 0 and bank 1. Each pair faces a shared channel of 17.28 um, the west one mirrored, and the backs of neighbouring pairs abut. A channel leaves rows of at least 15 um inside the macros' halo of 1.08 um, since rows under 14 um get no tap.
- Wedge control and the register ring sit under the north edge near their pins, and the results and FIFO against the east edge near the ``svc_*`` pins. The placer puts them there from the pin positions.
- ``clk_ch`` enters on the north edge at the centroid of its sinks (x = 120.492 um in release 1.0), ``clk_svc`` on the east edge and ``clk_ring`` on the north edge. The scan pins lie on the south edge east of the zone row.
- The pins are frozen with the outline. From release 1.2 the floorplan places every pin where release 1.0 had it, from flow/pins.csv, which scripts/freeze_pins.py wrote from release 1.0's final DEF. A new synthesis would otherwise let the pin placer move them.

Signals route on M2 to M7. M1 is left to the cells' pins and rails, and M8 and M9 carry power.

Power grid
----------

M1 and M2 carry the rails. M5 straps (0.12 um at a 2.16 um pitch) and M6 straps (0.288 um at 4.32 um) join them to a mesh of 1.6 um straps on M8 and M9 at a pitch of 21.6 um. Narrow M7 straps (0.544 um) under the M8 straps take the connection from M6 to M8, because vias stacked straight from M5 to M8 drew M6 pads wider than the deck allows. The M9 straps are the block's supply pins, so the mesh is fed along their whole length. Over each SRAM a macro grid of M5 straps (0.216 um at 2.16 um), M6 straps and M7 straps at 4.32 um crosses the SRAM's M4 supply bars and joins the M8 mesh. With M7 straps at only 21.6 um over the SRAMs the drop at coef_ram0 read 3.2%, hence the denser macro grid.

The mesh pitch comes from the densest load, a 256x128 SRAM at its full-rate 6 mW:

- the limit is 3% of 0.63 V, 18.9 mV
- the SRAM draws 6 mW / 0.63 V = 9.5 mA over 16.72 x 84 um, 6.8 uA/um2
- an M8 strap of width w fed at both ends every P by M9 drops j P^3 R / (8 w), with R about 0.4 ohm a square; keeping this within a third of the limit needs P of 31 um or less
- at P = 21.6 um the M8 drop is 2.1 mV, the SRAM's M5 straps add about 1.8 mV between M8 crossings, and the via stacks about 2.3 mV, about 6 mV in all

This estimate rests on the SRAMs' stated power. The sign-off drop check on the routed layout is the measured figure (runs/).

Clock tree and skew schedule
----------------------------

The insertion delay of clk_ch must stay within 350 ps at every flop and SRAM clock pin at SS, scheduled offsets included, because the AFE and formatter are built to that latency. We build the clk_ch tree and its clock gates in SLVT, route clock wires on M5 and above, and keep clock gates at the leaf level with at most 256 registers each.

.. list-table::
   :header-rows: 1

   * - group
     - members
     - scheduled offset
     - skew target
   * - ``ch_core``
     - every clk_ch register not in another group
     - 0 ps, mean at most 270 ps
     - 50 ps
   * - ``ch_io``
     - capture registers of ``afe_*`` and ``fmt_*``
     - 0 ps
     - 30 ps
   * - ``ch_sram``
     - clock pins of all nine SRAMs
     - -60 ps
     - 30 ps

Each group is budgeted as its scheduled mean plus 15 ps plus its spread above the mean, and that sum must stay within 350 ps. The limits are 80 ps of skew within each group and each group's mean within 15 ps of the schedule. The early SRAM clock gives the coefficient read 60 ps more and covers most of the SRAMs' 50 ps hold, which their typical-only view keeps at every corner while the offset shrinks to about 36 ps at FF.

Hold buffers must stay under 8% of the standard-cell area. The budget is 2% for scan shift, 1% for SRAM inputs, 0.3% for the ports and 2% for functional paths at FF, about 5% in all.

The port line is set by the inputs. Their minimum delay of 0 ns counts from the register nearest the mean clock arrival, and the capture registers lie at about that mean, so each input needs the register's hold time and the hold uncertainty in delay, two or three buffers. That is the 33 inputs on clk_ch and the 16 scan inputs in both modes, and in shift mode the 10 inputs on clk_svc and clk_ring as well. The first estimate of 0.1% left the scan and shift inputs and the uncertainty out.

The trunk of each tree, every clock net from the port down to the last buffer ahead of the registers, is routed with a non-default rule of double spacing on M5 to M7, at the layers' default width. The spacing keeps coupling off the nets whose skew the schedule depends on. Twice the width is not in the width tables of M5 to M7, which go from 0.024 um to 0.12 um on M5 and from 0.032 um to 0.16 um on M6 and M7, and with a rule of double width the router wrote the whole trunk as a taper without the rule's spacing. That was so in releases 1.0 and 1.1. ``make check-clock-wire`` measures the spacing of every trunk wire against the rule on the routed DEF, since the sign-off routing check holds a ruled net to the LEF's spacing only. The leaf nets keep the default rule, since they must reach the register pins on M1 and a wide rule would cost pin access and tracks among the cells. About a quarter of the leaf wire lies on M5 to M7, and the rest on M2 to M4 over the short hops between neighbouring registers.

In shift mode scan_clk drives all three trees, and every port counts from its mean arrival over all registers, which the clk_ch tree sets. The clk_svc and clk_ring trees are built with a buffer chain ahead of their roots that brings their register mean to the clk_ch mean, but no later than the tree stage's estimate of release 1.3's arrivals (203.7 ps), to which the 1.0 GHz product's servo controller and ring are timed. Without it their outputs and the paths between the domains took hold buffers against a clock about 100 ps later than their own at SS (runs/, signoff-4).

The block is flat, so timing across a hierarchy of hardened partitions does not arise.

1.2 GHz grade
-------------

A faster product of the SoC runs clk_ch at 1.2 GHz. From release 1.4 the block is laid out once with clk_ch at 0.833 ns and signed off twice, under signoff/oeiras_svd_1g2.toml at 0.833 ns and under signoff/oeiras_svd.toml at 1.0 ns, so both products take the same GDS. Each grade has its own functional constraints (constraints/oeiras_svd_1g2_func.sdc and constraints/oeiras_svd_func.sdc), timing views and sign-off. Shift mode has no clk_ch period, and constraints/oeiras_svd_shift.sdc serves both grades. The function, the cycle behaviour at the ports, the outline, pins, SRAMs, power grid, spare cells and skew schedule are the same at both grades. The port budgets stay in ns (450, 550, 4,500 and 1,000 ps), since the AFE's and the formatter's launch and flight times do not shrink with the period, so the AFE inputs keep about 353 ps and the formatter inputs about 253 ps to their capture registers. For static drop each SRAM is taken at its full rate at 1.2 GHz: 3.6, 4.8 and 7.2 mW.

Stage budget
~~~~~~~~~~~~

At SS a stage has 833 ps less clock-to-output (91 ps in RVT), setup (55 ps) and 30 ps of uncertainty, about 657 ps, and about 625 ps after the 5% derates, 20% less than at 1.0 GHz. Release 1.3's final layout, timed at 0.833 ns, had 1,814 clk_ch endpoints under the 40 ps hand-off margin, worst -127 ps, almost all on LVT cells already (runs/2026-12-21-paths-1g2.rst).

Vt plan
~~~~~~~

Synthesis and every repair may use RVT, LVT and SLVT. LVT is not restricted. SLVT goes where LVT misses: synthesis maps the cones that it can't close at 0.833 ns onto SLVT, and repair swaps further cells on paths under the margin. SLVT is counted against its cap of 32% of cells by ``make check-vt-mix``, which also gives the LVT share and the leakage at TT. Scan flops keep the Vt that synthesis gave their plain flops, and the clk_ch tree and its clock gates stay SLVT.

From release 1.5 a leakage stage after the post-route ECO takes back to LVT and RVT every cell whose paths keep the margin (Power, Leakage).

Setup is repaired to the 40 ps hand-off margin at global route, the last stage that adds cells ahead of detailed routing. The post-route repair only sizes cells for setup and buffers for hold, so that a routed layout never takes a bulk buffering pass for a few picoseconds (runs/2026-12-21-post-route-eco-1.2.rst).

Restructured stages
~~~~~~~~~~~~~~~~~~~

The units that release 1.3's listing left short by more than about 100 ps inside the loops were restructured, the frequency sum and the NCO adder first. No stage was added to either loop, and the tables above give the stages as they now stand.

- Symbol NCO and timing loops: the loops keep their frequency terms scaled, so the NCO's nine-row scaling tree and its frequency sum register are gone, and the step target is one short tree and one add with the clamp decided beside it. The accumulation stays one add a cycle. Each loop forms its own phase, with both clamped integer parts prepared from the phase offset alone, and the frequency term and phase offset add their steps with saturation decided off the carry chain.
- Combiner: samples enter the tap line with their Booth digits, so a product row is one AND-OR of a coefficient copy with registered selects. The equalizer sum is kept in carry-save form at edge 7, and edge 8 adds and saturates it, with the decision and the error sign each taken from an add of its own. The tap update is a conditional sum whose outcomes are saturated before the carry selects one.
- Capture and interpolators: the window is chosen by one-hot selects decoded a cycle earlier and registered as Booth digits, the interpolated sample is registered as Booth digits of its unsaturated value with two flags, and the gain stage picks from multiples of the gain loaded with the seeds.

The Viterbi add-compare-select, the burst DFTs, the position divider and wedge control are outside the loops and were left to Vt and sizing, which closed them on the first layouts (runs/2026-12-21-paths-1g2.rst).

SRAM offset and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ch_sram offset is chosen from the worst input and output paths of all nine SRAMs, since time given to the read stages is taken from the address, data and enable paths. On the first layouts at 0.833 ns the inputs kept over 115 ps at SS and the read paths over 200 ps, with over 50 ps of hold at FF each way, so the offset stays at -60 ps and the schedule is that of release 1.3 (doc/skew_schedule.rst). Both sign-offs of the one layout are measured against it.

The 1.0 GHz product takes this layout, and its AFE, formatter, servo controller and ring timing was closed to release 1.3's clock arrivals. The mean arrival at the port registers of each clock (``ch_io``, and the clk_svc and clk_ring port registers) must stay within 15 ps of release 1.3's, at SS and at FF. ``make check-clock-schedule`` judges it against doc/port_arrivals_release13.csv, which was written by the same scripts from release 1.3's final layout. With SLVT repair the clk_ch tree came out about 10 ps shorter, so a chain of buffers ahead of the clk_ch root brings the ``ch_core`` mean, as the tree stage estimates it, to that stage's estimate on release 1.3's tree (203.7 ps).

Scan
----

The flops are swapped for scan flops after the floorplan, 9,500 of them with 7 taps and the restructured stages of release 1.4 (7,900 before). The three asynchronous first stages of the reset synchronizers have no scan twin and stay out of the chains. After the first global placement 16 chains are stitched by location: 13 in ``ch_core`` of about 700 flops each (600 before release 1.4), one in ``ch_io``, one on clk_svc and one on clk_ring. ``scan_en`` gets its own buffer tree.

Once the tree is built, each chain is ordered again with the same flops, length and ports. The first order knows nothing of the tree, and in shift mode a link from one leaf buffer to another sees the derated clock of two branches, which made almost every such link take a hold buffer. The new order walks the leaf clusters one after the next. A jump between clusters is priced by its wire and by the hold skew above 8 ps at SS, and the flops inside a cluster follow their nearest neighbour. No chain ends on a synchronizer's first stage. The order is written to ``7_cts.chains``, which the scan shift simulation reads.

Spare cells
-----------

From release 1.2 the layout carries spare cells, so that a small change after tape-out can be made in metal alone. The gap count of release 1.1 is the measured example of a change that this block needs. Its functional ECO added 24 registers and 61 gates (29 inverters, 21 AO32, 11 others) around wedge control and the results unit, with the counter beside the gate-high count and the staging register beside the FIFO's write side. A metal-only change has to be built from the spare types alone, where one AO32 takes two or three spare gates, so the same change would need 24 flops and about 130 gates within reach of those two units. Most changes that we expect are smaller: a status bit with its set and clear, a field that is held or inverted, or a counter of a few bits with its enable and saturation.

A group holds 22 spare cells and the tie cell that holds their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - RVT
     - LVT
     - use
   * - SDFHx1 scan flop
     - 2
     - 2
     - register, at the datapath's drive
   * - NAND2x1, NOR2x1
     - 2 each
     - 1 each
     - logic, gating
   * - INVx1
     - 2
     - 1
     - inversion, a multiplexer's select
   * - BUFx2
     - 1
     - 1
     - drive, delay on a hold path
   * - XOR2x1
     - 1
     - 1
     - counters, compares, polarity
   * - AO22x1
     - 1
     - 1
     - a two-input multiplexer with an inverter, since the kit has no multiplexer cell
   * - AOI21x1, OAI21x1
     - 1
     - 1
     - set and clear, enables
   * - TIELOx1
     - 1
     -
     - ties the group's inputs

RVT and LVT are the flavours that repair uses. SLVT is kept for the clock tree. One group takes a few status bits with their set and clear, or a 2-bit counter with its enable. A larger change draws on the neighbouring groups.

The groups are placed by flow/spare_cells.tcl after global placement and before the scan chains and the clock tree:

- one group at each point of a 21.6 um grid over the core, the pitch of the M8 and M9 mesh, moved to the nearest row within half a pitch, so that the channels between the zone SRAMs get groups too, and dropped where no row lies that close or where a moved point comes within 0.75 of a pitch of a kept one, so that a channel gets one group at each height (two there crowded the channel's logic out under the seed SRAMs)
- one more group for every 200 registers of wedge control, the results unit and FIFO, the register ring, the registers and the zone table control, at the mean position of that share of the unit's registers, since these are the units that a change of the interface touches
- each group on free sites of two neighbouring rows nearest its point, the flops in one row and the gates in the next, with one site between cells for pin access, and fixed there (FIRM) so that legalization moves the placed logic around it

Every input is tied to the group's TIELOx1 by a net that the router wires on the signal layers, never by abutment or a rail, so that a metal change can cut it free. Outputs are left open. The spare gates and the tie nets are kept from repair (dont_touch). The flops are left free, since the tree builder stops on a flop that it may not touch.

The spare flops are clocked from the clk_ch root, so the tree builder puts them on ``ch_core`` leaves and balances them with the rest. A metal change cannot add a clock buffer, and a flop hung on a leaf later adds load to a leaf that was balanced without it. The cost is the clock pin load of the spare flops in the clk_ch tree. A change on clk_svc or clk_ring moves the flop's clock wire to the nearest leaf of that clock and takes that leaf's skew change, on clocks of 2.5 and 10 ns.

The spare flops join the ``ch_core`` scan chains and are stitched by location like every other flop. A register made from a spare is then scanned with no chain change, and the chain lengths that the test program shifts stay as released. In capture the spare flops load their tied 0. A spare flop moved to clk_svc or clk_ring leaves its chain's domain, and the change must then join its neighbours in the chain around it.

In release 1.2 (run release-1.2d) this gave 60 groups, 41 on the grid and 19 over the dense units (9 for the results unit, 3 each for wedge control and zone table control, 2 each for the ring and the registers): 1,320 cells, of which 240 flops and 1,020 gates, 189 um2, 0.68% of the core. Every point along the rows has at least one whole group, 4 flops and 17 gates, within 30 um. Within 30 um of the gap count's 24 registers lie 24 spare flops and 102 spare gates, and within 40 um 36 and 152, so a change of the gap count's size near the results unit could be made in metal alone from spares up to 40 um away.

Each spare is named ``spare_gNN_KIND_FLAVOURn`` (for example ``spare_g07_nand2_r0``), its tie cell ``spare_gNN_tie`` and the tie net ``spare_gNN_tie_lo``, so that a later ECO finds them by query. ``make check-spares`` lists every spare with its type, flavour, place and nearest unit (build/checks/spare_cells.tsv), checks the mix of each group, its ties, open outputs, clock and chain, and counts the spares within 30 um of points along the rows. The spares count as standard cells in the hold-buffer and SLVT shares and in utilization, and check-size gives utilization with and without them.

Post-route ECO
--------------

A last stage works on the routed and extracted layout. It reads the extraction at SS and at FF and repairs whatever is left: slew and capacitance to 95% of their limits, since sign-off's extraction read slews up to 1.5% higher, fanout, setup to 46 ps at SS and hold to 5 ps at FF. The scan enable tree is repaired with ``scan_en`` free, because its case analysis would hide the tree from the timer's electrical checks. The setup margin is the 40 ps hand-off margin and 6 ps more, since sign-off read the input port paths of ``fmt_zone`` up to 3.7 ps worse than the flow's timer in release 1.6 (runs/2026-12-23-release-1.6.rst). Cells are only resized or buffered where they stand. Every unchanged cell is locked while the changed ones are legalized, the touched nets are routed again incrementally and the layout is extracted once more. The stage prints every cell that it adds or resizes, and where nothing is left to repair it passes the routed layout on unchanged. From release 1.5 it writes 10_repair, the leakage stage reads that and writes 10_eco, and fill, the GDS and the hand-off views come from 10_eco.

A change asked for after the freeze goes the same way. The frozen RTL and scripts stay as they are, so that ``make`` rebuilds the database, and the change is a script on that database, with any RTL or test change as a patch in eco/ and a sign-off configuration of its own with the same limits.

A functional change (``make ECO=NAME``) starts from the release's post-route database. The patched copy of the sources is synthesized as a whole, and its netlist is compared with the database's netlist by random simulation at every register, SRAM and clock gate input and every output port, since synthesis restructures logic far from the change. New registers and inputs whose function changed get the patched netlist's logic in front of them, where a net of the database with the same function is not already there. Logic of the database that then drives nothing is removed. New cells start at the mean position of the cells on their nets and are legalized into free sites with every release cell locked. A new register takes its clock from the leaf net of the nearest register of the same clock source and skew group, reached through tree buffers alone, and goes into the ch_core chain link that it lengthens least. The changed nets are routed incrementally and extracted, and repair then works only on the new cells and the nets that reach them, with the margins above. The stage prints every cell that it adds, removes or resizes and every net whose wires differ in any segment or via from the start database. Fill, the GDS, the project's checks and the views then follow as for the release, in build/NAME.

A change in metal alone (``make ECO=NAME`` for an ECO listed in ``METAL_ECOS``) starts from the release's final, filled layout, since the fill cells are base layers too, and stops unless the release GDS that make rebuilt has the hash on record in eco/NAME/start.sha256. Its cones are found as for a functional change, with the unused spares left out of the start netlist. The new gates are written as one module of their Liberty functions and mapped by synthesis onto the eight spare gate types alone, in RVT, and the new registers become spare flops one for one, since both have only an inverted output. Each new cell then goes to a free spare of its type within 40 um of the box of the cells that the change joins. Cells with most fixed ends are placed first, each on the spare that adds least half-perimeter wire, and moves and swaps within a type are kept while they shorten the wire. A timing pass with wires estimated from placement follows, and every cell whose path has less than 150 ps of setup slack takes an LVT spare. Any other cell is charged 20 um of wire for an LVT spare, so that those stay free for later timing fixes. The OAI21 spares are LVT only. A type that the spares in reach can't give, or a net longer than 120 um, stops the stage with a message that names it. Timing is repaired with spares alone. The stage does it by that choice of LVT spares, and a new path that still misses setup or hold after extraction stops it, to be mended by a spare buffer on the hold path or a shorter assignment.

A used spare keeps its instance name and place. Its inputs leave the tie net for the logic, its output drives the new net, and a start cell's input that the change feeds leaves its old net. A spare flop keeps its clock leaf, which the stage follows back to the clock port through tree buffers alone, and its place in its ch_core chain, so the chains keep their order and lengths. Logic of the release that then drives nothing stays in place and connected. The touched nets are routed in a scratch layout read from the connected DEF, in which every other net is special with its wire as special boxes, so that the router neither moves nor rips any wire of the release. The change takes M2 and M3 only, and its wires are written into the connected database, which is extracted and timed. The stage prints every net whose wire differs from the start and every cell whose master or placement does, and fails on the latter. Overflow is measured by a full global route of a scratch copy of the final database (``make check-overflow``), since the scratch layout's own route sees the held nets as free space.

Power
-----

Release 1.4.1 takes 93.55 mW at 1.2 GHz and 78.44 mW at 1.0 GHz on the workload at TT (runs/2026-12-22-release-1.4-readings.rst). Most of what a design change can move is clock: the SRAM views charge 1.345 pJ on every clock edge whatever ``ce_in`` does, although the coefficient SRAMs are enabled in 10.3% of the workload's cycles and the zone SRAMs in at most 14 of 99,996, and 5,700 free-running clk_ch registers are clocked while ``fmt_servo_gate`` is low in 90% of the cycles. From release 1.5 every SRAM and most of the symbol pipeline are clocked only when they work, and a leakage stage after the post-route ECO moves cells with setup slack to higher Vt.

The budget below is derived from the readings. The SRAM clock pins are charged per edge in their access cycles only (3 x 3.225 mW x 10,328 / 99,996 at 1.2 GHz, and 3 x 2.690 mW x 10,328 / 85,800 at 1.0 GHz, with the zone SRAMs below 3 uW). The register clock pins lose the 2,990 registers that the pipeline gates stop in about 90% of the cycles, at 1.45 uW each at 1.2 GHz. The full-rate SRAM figures stay in the limits for static drop, so no gating eases the drop check.

.. list-table::
   :header-rows: 1

   * - part, at TT on the workload
     - release 1.4.1, 1.2 / 1.0 GHz (mW)
     - release 1.5, planned (mW)
   * - SRAMs, full-rate figures of the limits
     - 49.20 / 41.00
     - 49.20 / 41.00
   * - SRAMs, clock pins
     - 29.03 / 24.21
     - 1.00 / 0.97
   * - SRAMs, leakage
     - 1.16 / 1.16
     - 1.16 / 1.16
   * - register clock pins
     - 8.26 / 6.89
     - 4.4 / 3.7
   * - clock buffers, inverters and gates
     - 4.20 / 3.52
     - 4.0 / 3.4
   * - logic, register data and standard-cell leakage
     - 1.70 / 1.65
     - 1.66 / 1.61, with 40 uW less leakage
   * - total
     - 93.55 / 78.44
     - 61.4 / 51.8

The goals are at most 64 mW at 1.2 GHz and 54 mW at 1.0 GHz, and a leakage figure of at most 1.28 mW (120 uW of cells beside the SRAM views' 1.16 mW), each in both sign-off configurations. The plan leaves 2.6 and 2.2 mW of margin, about what the clock buffers behind the new gates and the enable registers could add if the estimate is wrong.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock with ``svd_clock_gate``, SE at ``scan_en`` as for every gate, and ``ce_in`` stays low in shift. The gate is open in exactly the cycles with the wrapper's ``ce`` high, which an assertion in the wrapper checks in every simulation. The model of each SRAM keeps ``rd_out`` between accesses, as the view does with no clock edge.

The gate sits at the head of its SRAM's clock branch, beside the clk_ch pin, and drives only the first buffer of its chain, which lies beside it. An ICGx1 beside the SRAM would drive the 25 fF clock pin in about 125 ps with a 260 ps slew, over the view's 227 ps limit (DR-22). Its enable is therefore loaded a cycle ahead into a register beside the gate, from the next state of the chip-enable terms:

- zone SRAMs: the read, write-back and host terms of the next cycle, from the zone tables' registers, the next wedge bank from wedge control and ``rst_sync_next`` from the clk_ch reset synchronizer
- coefficient SRAMs: ``nco_advance & ~rst``, which is the next cycle's ``wedge_active``, and the ring term of the present cycle, joined after the register, because a ring request is decoded in the first cycle that its synchronizer shows it (DR-26)

The flow fixes the nine gates in the rows under the clk_ch pin before placement, so that the enable registers are placed beside them, and the tree stage joins them to a BUFx4f of their own on the clk_ch pin net (DR-27).

Pipeline clock gates
~~~~~~~~~~~~~~~~~~~~

A register group that no port or later wedge reads while the block is idle is clocked only while its unit works. Each gate has at most 256 registers behind it, and its enable comes from a register of its own beside it, loaded a cycle ahead from the slot or symbol lines of wedge control (``slot_present`` and ``symbol_valid``, a stage earlier). Every enable of a group with a synchronous reset also takes the reset (DR-23), which ``make check-gate-resets`` proves on the RTL. Registers that load at the edge after ``fmt_wedge_start`` is captured (the NCO accumulator, the loop phases, the wedge tag and slots, ``wedge_zone`` and ``wedge_number``) stay free-running (DR-24), as do the capture delay lines, the port registers, the timing loops, the field machine and the registers that the ring reads.

.. list-table::
   :header-rows: 1

   * - gates
     - registers behind each
     - enable, and the register it is loaded from
     - reset in the enable
     - open on the workload
   * - ``u_combiner.lane[r].u_line_gate``, three
     - 180: tap line and Booth digit line
     - ``symbol_valid5``, loaded from ``symbol_valid[4]``; the group loads only then
     - yes
     - 10.26%
   * - ``u_combiner.lane[r].u_delayed_line_gate``, three
     - 60: delayed tap line
     - ``symbol_valid8``, loaded from ``symbol_valid[7]``; the group loads only then
     - yes
     - 10.26%
   * - ``u_combiner.lane[r].u_rows_gate``, three
     - 168: product rows, row enables, slopes of edges 6 to 8
     - a slot at edges 4 to 6
     - no reset in the group
     - 10.22%
   * - ``u_combiner.u_output_gate``
     - 161: sample copies of edges 6 to 8, sum rows, edge-8 decision, level and error
     - a slot at edges 4 to 6
     - no reset in the group
     - 10.22%
   * - ``u_combiner.lane[r].u_update_gate``, three
     - 105: step size and update terms of the reader's seven taps
     - a slot at edges 6 and 7
     - no reset in the group
     - 10.21%
   * - ``u_interp{0,1,2}.u_pipeline_gate``
     - 174: coefficients, product rows, y and gained sample of edges 2 to 5
     - a slot at edges 0 to 3
     - no reset in the group
     - 10.22%
   * - ``u_interp{0,1,2}.u_gain_gate``
     - 54: gain and its multiples
     - ``load_valid``, loaded from the zone tables' ``load_valid_next``; the group loads only then
     - yes
     - 0.08%
   * - ``u_capture{0,1,2}.u_window_gate``
     - 118: window selects of edge 1 and Booth window of edge 2
     - ``nco_advance`` and a slot at edge 0
     - no reset in the group
     - 10.21%
   * - ``u_wedge_ctrl.u_flags_gate``
     - 84: the wedge's flags and counts
     - ``slot_present[9]``, loaded from ``slot_present[8]``; the group loads only then
     - no reset in the group
     - 10.20%
   * - ``u_results.u_position.u_divider_gate``
     - 168: divider operands, PES and cross-check
     - a staging load, a start or a busy divider
     - no reset in the group
     - 0.42%

Open shares are counted over the 99,996 cycles of the workload at 0.833 ns in the RTL simulation. Each register of edge n is clocked in every cycle with a slot at edge n-1, so in every slot of a wedge it holds what a free-running clock would give it, and every reader of these registers masks them with the slot's own valid bit (the field machine, the Viterbi detector, the DFT sums, the timing loops through ``adapt8`` and the tap accumulators through ``apply``). Every enable path starts at a register beside its gate, so the gate's early clock pin costs the path nothing.

With the 36 gates of release 1.4.1 the block has 69 gates: 9 in front of SRAMs and 60 in front of 7,027 of its 9,500 registers (``make check-gate-resets``).

Leakage
~~~~~~~

Standard-cell leakage in the sign-off's power run is 158 uW at TT, 142 uW of it in 8,829 SLVT cells, and every SLVT cell lies on paths with more than the 40 ps hand-off margin at SS (runs/2026-12-22-release-1.4-readings.rst). A stage after the post-route ECO (flow/leakage.tcl) moves cells from SLVT to LVT and from LVT to RVT wherever the worst setup slack through the cell stays at or above 40 ps at SS at 0.833 ns and hold at SS and FF stays met. The kit's three flavours of a cell share the footprint and pins, so the routing stands. Clock-tree cells, clock gates, port registers and buffers, spare cells and cells kept from repair are left as built. The stage's report gives the swaps and the leakage by slack band.
