Mutant draws on the release 1.2 sources
=======================================

The sources are those of commit fc8b3f5, with the gap count in the RTL, model, cases and testbench. We ran the mutant draw at the default seed and at seeds 1 to 4 on them, each as ``signoff run signoff/oeiras_svd.toml --only design,bench,mutants -j 4`` with its own output folder, found why the testbench missed each survivor, and answered it with a test or with the reasoning that it changes nothing at the ports. The RTL was not changed. All five draws were then repeated on the new testbench.

Draws
-----

.. list-table::
   :header-rows: 1

   * - seed
     - all, before
     - control, before
     - survivors before
     - all, after
     - control, after
     - survivors after
   * - default
     - 30 of 30
     - 19 of 20
     - 93
     - 30 of 30
     - 19 of 20
     - 93
   * - 1
     - 27 of 30
     - 15 of 20
     - 3, 15, 20; 90, 97, 98, 107, 109
     - 28 of 30
     - 20 of 20
     - 3, 15
   * - 2
     - 25 of 30 (fail)
     - 18 of 20
     - 4, 20, 25, 26, 28; 94, 107
     - 28 of 30
     - 19 of 20
     - 4, 20; 108
   * - 3
     - 22 of 30 (fail)
     - 19 of 20
     - 4, 10, 11, 17, 24, 26, 28, 30; 107
     - 29 of 30
     - 19 of 20
     - 11; 107
   * - 4
     - 28 of 30
     - 18 of 20
     - 0, 23; 93, 95
     - 29 of 30
     - 20 of 20
     - 0

Numbers are those of each draw's mutants/mutants.csv, all-module survivors first. The bars are 26 of 30 and 14 of 20. The RTL did not change, and each draw took the same mutants again but for one control mutant at seeds 2 and 4, caught both before and after (at seed 2 one in rtl/svd_timing_loop.sv:62 gave way to one in rtl/svd_position.sv:127, at seed 4 one in rtl/svd_position.sv:125 to one at line 129). That moved the numbers of seed 2's control mutants, so its survivor 107 before (``position_start``) is survivor 108 after. Seeds 2 and 3 missed the first bar before::

    FAIL  mutants      1 of 2 items passed, 698 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  mutants      1 of 2 items passed, 791 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

After the new tests every draw passed both bars, for example::

    PASS  mutants      2 of 2 items passed, 572 s
        note: survivor 11 (all): rtl/svd_async_fifo.sv:125: u_results.u_fifo.entry1_high[249] stuck at 0 (Yosys's $dff, pin Q, bit 249 of 256)
        note: survivor 107 (control): rtl/svd_interp.sv:186: u_zone_tables.load_valid stuck at 1 as the condition of 'for (int digit = 0; digit < GAIN_DIGITS; digit++) begin', in the logic of u_datapath.u_interp0.gain_negative

The default draw's survivor 93 (``u_results.commit_timer[2]`` inverted, rtl/svd_results.sv:68) is handled separately and is only listed here.

Why the testbench missed them
-----------------------------

Most survivors sat in values that no run reached: a tap or a phase offset at its limit, samples in the top eighth of the range of u, gain digits that are 0 in every zone of the cases, a main tap below zero only on reader 1, delay line entries that need a phase offset of -5 samples or more, and coefficient words whose bits 63 to 60 were always 0. Others sat in orders of events that no run set up: an access that meets a seed read on the same SRAM bank, a seed write for the next wedge that meets the write-back of the one before, a one-cycle wedge after a cancelled write-back, a mark search right after a wedge of +1 decisions. Two were answered by checks that had not been made: that every register shows its reset value after a request cut by a clk_ch reset, and that ``ring_out_data`` holds between response frames. The memory window test wrote and read each memory in turn with the same low word in all three coefficient memories, so an SRAM that took another's writes passed it.

Answers
-------

Numbers are those of the draws before the new tests.

.. list-table::
   :header-rows: 1

   * - seed, number
     - place
     - change
     - answer
   * - 1, 3
     - rtl/svd_burst_dft.sv:131
     - ``burst_done9`` of reader 2 is 1 during reset
     - none can catch it (below)
   * - 1, 15
     - rtl/svd_symbol_nco.sv:41
     - the accumulator steps in every cycle, not only while the NCO advances
     - none can catch it (below)
   * - 1, 20
     - rtl/svd_datapath.sv:441
     - bit 63 of the coefficient read data of readers 0 and 1 is lost
     - smoke, memory addresses: every data bit of every memory is read back as 0 and as 1
   * - 1, 90
     - rtl/svd_combiner.sv:246
     - the main tap sign of reader 0 at main tap 2 is lost
     - case negative_tap: readers 0 and 2 inverted, main tap 1 to 5
   * - 1, 97
     - rtl/svd_ring_if.sv:204
     - ``ring_out_data`` shifts on between frames
     - ring host: ``ring_out_data`` must hold between frames
   * - 1, 98
     - rtl/svd_wedge_ctrl.sv:181
     - the decision history is not cleared at a wedge's first symbol
     - smoke, mark search after a wedge of ones
   * - 1, 107
     - rtl/svd_lms_tap.sv:96
     - tap 1 of reader 2 does not saturate at its lower limit
     - smoke, taps at the lower and upper limits
   * - 1, 109
     - rtl/svd_regs.sv:162
     - no carry into bit 4 when a zone SRAM address steps
     - smoke, memory address steps: a carry out of every address bit and the wrap
   * - 2, 4
     - rtl/svd_burst_dft.sv:117
     - bit 1 of the lower limit of Q in reader 1 is 1
     - none can catch it (below)
   * - 2, 20
     - rtl/svd_acs.sv:19
     - bit 1 of the saturated cross sum of the detector is 0
     - none can catch it (below)
   * - 2, 25
     - rtl/svd_interp.sv:35
     - the coefficient SRAM of reader 0 takes every coefficient access
     - smoke, memory addresses: all memories written before any is read, select in the low word
   * - 2, 26
     - rtl/svd_lms_tap.sv:47
     - Booth digit 4 of tap 5 of reader 2 loses its double (u from 384 to 511)
     - case bursts: loud wedges with every tap seeded
   * - 2, 28
     - rtl/svd_capture.sv:67
     - window entry 3 of reader 0 reads delay line entry 35
     - smoke, phase offsets after a rise and a fall
   * - 2, 94
     - rtl/svd_zone_tables.sv:106
     - a seed write for the zone in use no longer yields to a write-back due next cycle
     - contention, write-back meeting a seed write for the next wedge
   * - 2, 107
     - rtl/svd_results.sv:91
     - ``position_start`` is 1 during reset
     - none can catch it (below)
   * - 3, 4
     - rtl/svd_zone_tables.sv:163
     - a wedge that ends in its start cycle takes the cancel flag of the wedge before
     - contention, one-cycle wedge after a cancelled write-back
   * - 3, 10
     - rtl/svd_ring_if.sv:137
     - bit 3 of a write request's address is lost
     - contention, bad address: reads and writes one address bit above each register
   * - 3, 11
     - rtl/svd_async_fifo.sv:125
     - bit 249 of FIFO entry 1 stuck at 0, word 7 bit 57
     - left as a survivor (below)
   * - 3, 17
     - rtl/svd_sram_256x64.sv:17
     - the og SRAM of bank 1 is clocked on the falling edge
     - contention, read meeting a seed read in its bank
   * - 3, 24
     - rtl/svd_lms_tap.sv:97
     - tap 6 of reader 0 never reports saturation
     - smoke, each tap alone at the lower limit
   * - 3, 26
     - rtl/svd_interp.sv:180
     - the sign of Booth digit 3 of reader 2's gain inverted
     - case bursts: gains 0x6AA, 0x76A and 0x5AA
   * - 3, 28
     - rtl/svd_timing_loop.sv:126
     - bit 9 of the upper limit of reader 2's phase offset is 0
     - smoke, phase offsets after a falling ramp
   * - 3, 30
     - rtl/svd_interp.sv:228
     - the gained sample of reader 0 does not saturate upwards
     - case bursts: a wedge at 2.5 times the nominal gains
   * - 3, 107
     - rtl/svd_interp.sv:186
     - the gain sign digits of reader 0 load in every cycle
     - none can catch it (below)
   * - 4, 0
     - rtl/svd_zone_tables.sv:129
     - a wedge that ends in its start cycle leaves ``wedge_running`` set
     - none can catch it (below)
   * - 4, 23
     - rtl/svd_sram_256x64.sv:17
     - the og SRAM of bank 0 is clocked on the falling edge
     - contention, read meeting a seed read in its bank
   * - 4, 93
     - rtl/svd_regs.sv:210
     - a request answered ABORTED writes ``MEM_DATA_HI``
     - reset_ch: every register at its reset value after each write cut by the reset
   * - 4, 95
     - rtl/svd_regs.sv:210
     - a request answered ABORTED writes ``FIELDS``
     - the same

The new tests:

- smoke, taps at the limits. With the slicer level at 4095 and samples of 1, every adapting symbol pushes each tap outwards. All 21 taps seeded at -2048 and then at +2047 must stay there, raise ``tap_saturated`` and be written back unchanged. Then each tap alone is seeded at -2048, with the others at 0, and must raise the flag by itself (21 wedges of 150 cycles).
- smoke, mark search. A wedge of +1 decisions, then a wedge of -1 decisions from its first symbol, with no preamble, a 16-symbol window and the mark 0xFFFE. Both must time out.
- smoke, phase offsets. With ``kp_shift`` 15 a ramp steps every timing loop by half a sample a symbol, and a reader offset of 1 puts the window at the start of the delay line when the phase clamps at -8 samples. ``NCO_STEP`` 0x1FFFF holds the step at 0x10000, so only coefficient words 0, 63 and 127 are read. The three readers see the same samples and must end with equal phase offsets: 0x8000 after a rising ramp, 0x7FFF after a falling one, and equal after a rise and a fall, each with ``loop_saturated``.
- smoke, memory addresses and steps. The patterns carry the select and the address in both halves and complementary masks on odd and even addresses, and every memory is written before any is read. A window access from each address whose low bits are all 1 must step ``MEM_ADDR`` with the carry, and wrap at the memory's depth (coefficient, og and seed memories).
- contention. Reads and writes of an address one bit above each writable register give BAD_ADDRESS and leave the register alone. Reads of an og word of the wedge's own bank are swept in 1 ns steps across the seed read, in both banks. A seed write for the zone of a wedge that starts right after another's end is swept in 1 ns steps across that wedge's write-back, and both the write and the write-back must land. A one-cycle wedge after a cancelled write-back is ``seeds_late`` and not ``writeback_cancelled``.
- reset_ch. After each write cut by a clk_ch reset, ``CONTROL``, ``NCO_STEP``, ``FIELDS``, ``MEM_ADDR`` and ``MEM_DATA_HI`` read their reset values.
- ring host, in every run. Between response frames ``ring_out_data`` must keep the last byte sent. The byte held is taken again in the first four cycles after a ring reset, because the reset reaches the transmitter through its synchronizer.
- case negative_tap. Five more wedges with readers 0 and 2 inverted and reader 1 upright, at main taps 1 to 5, so every reader runs its loop on a negative main tap at every position.
- case bursts. Two more wedges with all seven taps of every reader seeded: gains 0x6AA, 0x76A and 0x5AA, whose Booth digits are mostly negative and which take u near the top of its range, and gains at 2.5 times nominal, which saturate the gain stage both ways.

Each answer was confirmed before the new draws. We built the bench of each draw's mutated netlist (mutants/mutated.v with rtl24.sv and nets.v) with the new testbench, by the draw's own build command at -O0, and repeated each survivor's run as its mutants/runs/NUMBER.log.cmd gives it, with ``+signoff_mutant=NUMBER``, going through the twelve runs until one failed. The benches of seeds 1, 3 and 4 were built before the last two additions (the select in the low word of the memory patterns and the write-back meeting for the next wedge), which none of their survivors needed. Every mutant answered by a test failed, for example::

    seed 2 mutant 94: contention write-back meeting a seed write for the next wedge: gate fell 0 ns off the meeting, status 00, zone 400 seed word 0000000000000100, expected 00 and 0000000000000205
    seed 4 mutant 95: reset_ch write in flight: register 03 reads 0002000100008002, expected 0100a5f0030f2040
    seed 3 mutant 26: line 5724: register 06 reads 4affc008002fff00, expected 4affb008002fff00

The same four builds with no mutant passed all twelve runs, and so did ``signoff run signoff/oeiras_svd.toml --only design,bench -j 4`` (run bench_new). The survivors left without a test went through all twelve runs unseen. The five new draws then caught every answered mutant with the final testbench.

Mutants that change nothing at the ports
----------------------------------------

- 1, 3. ``burst_done10`` is then 1 in the first cycle after the reset, and one burst magnitude register takes a stale value. ``CONTROL.enable`` is 0 after the reset, so the next wedge starts hundreds of cycles later. Its first symbol clears all four magnitudes 10 cycles after the start, and its result word is assembled 11 cycles after its end, which comes at least one cycle after the start.
- 1, 15. The accumulator differs only in cycles in which the NCO does not advance, which are the cycles outside a wedge. A wedge start adds ``NCO_STEP`` to an accumulator of 0 without reading it. The phase of a cycle with no NCO step goes into a slot that holds no symbol, and every consumer is enabled by the slot's symbol bit (tap lines, updates, timing loops, field machine, detector, DFTs), the coefficient SRAM is disabled outside a wedge, and the wedge flags are taken only for present slots.
- 2, 4. The changed value is taken only when Q leaves its 24-bit range. Q sums at most one burst of 256 symbols, and ``|S|`` adds to 308 over each 8 symbols, so ``|Q|`` is at most 32 x 308 x 512 = 5,046,272, below 2^23 = 8,388,608. The same bound holds for I, so ``dft_saturated`` can never be set.
- 2, 20. The cross sum is ``M0 + bx``. Each dibit adds ``min(b0, b1) = ||y| - L|`` to M0, at most 4095, and ``bx = |y|`` is at most 2048. With at most 16 dibits, M0 + bx is at most 15 x 4095 + 2048 = 63,473 and never reaches 65,536, so the saturation is never taken.
- 2, 107. The divider then runs once after the reset, about 60 cycles, on stale staging. The first group after the reset comes far later (enable must be written again), and its own start clears PES, cross-check and ``pes_invalid`` and restarts the sequence. ``busy`` feeds only an assertion.
- 3, 107. The digit registers load from the shadow, which changes only at the edge on which ``load_valid`` rises, so after the first load they hold what a load would give. Between a reset and the next load the one and two registers are 0, and a negative digit of a zero multiple adds -2^(2d) in its own row and +2^(2d) in the next, which cancel (the top digit is never negative).
- 4, 0. ``wedge_running`` stays set until the next wedge start, which sets it correctly. In between no seed read or write-back can be pending, since no wedge has started, so a seed write to that zone is granted at once whether it counts as in use or not. The cancel flag that such a write sets is cleared by the next start before any wedge end takes it. This is reasoning and no proof.

Left as a survivor
------------------

- 3, 11. Bit 249 of the upper half of FIFO entry 1 is word 7 bit 57, bit 25 of the wedge's symbol count. Only a wedge of 2^25 symbols (33.6 ms of clk_ch) sets it, which would take over 700 s of simulation at the testbench's 47 us/s, against the 40 s that all runs together may take. Long counters are allowed for in the bars.

Simulation time
---------------

The twelve runs simulate 880 us of time together, against 694 us before: smoke 139 us (87 before), contention 196 us (132), bursts 43 us (12), negative_tap 62 us (39) and reset_ch 77 us (61). The bench check measured ``rtl_simulation_s`` from 14.3 to 17.9 s in the five draws before and from 13.9 to 15.1 s in the five draws after, and 16.0 s in run bench_new, so the machine's load moves it more than the new tests do. The limit is 40 s.

Coverage
--------

We ran ``signoff run signoff/oeiras_svd.toml --only design,bench,coverage -j 4`` once on the new testbench (run final_coverage). It printed::

    PASS  coverage     3 of 3 items passed, 215 s

and in its report.json::

    lines     98.079 % (at least 90), 1021 of 1041 covered
    branches  95.248 % (at least 90), 441 of 463 covered

Among the 22 branches not reached are the saturations of I and Q in the burst DFTs, of the cross sum in the detector and of M0, which the bounds above show that no input reaches.

What was not run
----------------

- The mutant benches used for the confirmations were built with our own copy of the draw's build command at -O0, not by the sign-off command. The new draws above are the sign-off command's own.
- Gate-level simulation, the four-state simulation and the scan shift simulation were not run with the new testbench.
- ``doc/interface.rst`` does not yet say that ``ring_out_data`` holds between response frames, which the ring host now checks. The register ring section needs that sentence.
