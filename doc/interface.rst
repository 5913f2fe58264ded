Oeiras-SVD interface
====================

This is what the block shows at its ports and registers. The function behind it is given in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - description
   * - ``clk_ch``
     - in
     - 1
     -
     - north
     - channel clock, 1.0 GHz
   * - ``clk_svc``
     - in
     - 1
     -
     - east
     - servo controller clock, 400 MHz, asynchronous
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - register ring clock, 100 MHz, asynchronous
   * - ``rst_ch_n``, ``rst_svc_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous assertion
     - north, east, north
     - reset of each domain, active low
   * - ``afe_sample``
     - in
     - 21
     - clk_ch
     - west
     - reader r in bits 7r+6 to 7r, two's complement
   * - ``afe_valid``
     - in
     - 1
     - clk_ch
     - west
     - samples are valid; a low cycle enters zeros
   * - ``fmt_servo_gate``
     - in
     - 1
     - clk_ch
     - north
     - high for the length of a wedge
   * - ``fmt_wedge_start``
     - in
     - 1
     - clk_ch
     - north
     - one-cycle pulse at the start of a wedge
   * - ``fmt_zone``
     - in
     - 9
     - clk_ch
     - north
     - head zone, taken with the start pulse
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - clk_ring
     - north
     - request bytes
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - clk_ring
     - north
     - response bytes
   * - ``svc_data``, ``svc_valid``
     - out
     - 64, 1
     - clk_svc
     - east
     - result words
   * - ``svc_ready``
     - in
     - 1
     - clk_svc
     - east
     - the servo controller takes a word when valid and ready are high
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - south
     - scan chains

All inputs are registered at the port before any logic, and all outputs come straight from registers.

Because ``svc_ready`` is registered at the port, the result FIFO offers a word in every other clk_svc cycle at most. A word is taken in a cycle in which ``svc_valid`` and ``svc_ready`` are both high. ``svc_valid`` then falls for one cycle, and the next word follows. A word that is offered and not taken is withdrawn for one cycle and offered again, unchanged. A group of eight words takes at least 16 clk_svc cycles.

Register ring
-------------

The host reaches the registers through the ring, one byte per clk_ring cycle when valid is high. A request frame is one command byte, followed for a write by eight data bytes, least significant byte first. Bytes of a frame may have idle cycles between them.

.. list-table::
   :header-rows: 1

   * - command bit
     - meaning
   * - 7
     - 1 for a write, 0 for a read
   * - 6
     - 0
   * - 5 to 0
     - register address

A response frame is one status byte, followed by eight data bytes (least significant first) for a read with status OK. Its bytes are sent on consecutive clk_ring cycles. Between response frames ``ring_out_data`` holds the last byte sent, and after a ring reset the byte that it holds then. A ring reset during a response may leave ``ring_out_data`` at the next byte of the dropped response. Bit 7 of the status byte is the overrun bit: a request frame was discarded since the last response. It shows in the first status byte that is on ``ring_out_data`` five or more cycles after the discarded frame's last byte was on ``ring_in_data``, and otherwise in the next one. Bits 6 to 0 give the status.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - OK
     - the access was executed
   * - 1
     - BUSY
     - a coefficient SRAM access during a wedge, refused with no effect
   * - 2
     - NOT_READY
     - the clk_ch side is in reset or has not yet shown its reset to the ring side; not executed
   * - 3
     - ABORTED
     - the request was forwarded before a clk_ch reset and was closed after it without being executed
   * - 4
     - BAD_ADDRESS
     - no such register, a write to a read-only register, a read of ``MEM_WRITE``, or a memory select with no memory; no effect

The host sends one request and waits for its response. The ring side sees a request byte three clk_ring cycles after it is on ``ring_in_data``. It holds one request at a time, from the cycle in which it sees the frame's last byte until the last byte of the response is on ``ring_out_data``. A frame whose last byte it sees before then is discarded with no response and sets the overrun bit. A frame whose last byte is on ``ring_in_data`` three or fewer cycles before the last byte of the previous response is on ``ring_out_data`` is therefore taken after that response and answered. Every forwarded request gets exactly one response.

The ring side forwards a request to clk_ch only while it does not see the clk_ch reset flag. While it sees the flag it answers each request at once with NOT_READY. The clk_ch side sets the flag at reset and clears it once the ring side has seen it and no forwarded request is left unanswered, so even a reset shorter than a clk_ring cycle is seen. A request that the clk_ch side finds pending while its flag is set is answered ABORTED and not executed.

A ring reset drops the frame being received and the response being sent, and clears the overrun bit. A frame whose last byte is taken at the last clk_ring edge before ``rst_ring_n`` falls is dropped with the reset, and one that ended earlier is forwarded. A request forwarded before a ring reset is executed exactly once on clk_ch, and its response is dropped by the ring side. A frame that ends after the ring reset while that request is still outstanding on clk_ch is discarded and sets the overrun bit.

Registers
---------

Registers are 64 bits wide and lie in the clk_ch domain. A clk_ch reset returns them to the values below. ``CONTROL``, ``NCO_STEP`` and ``FIELDS`` must not be written from a wedge start until 12 cycles after the wedge ends, because some of their decodes are registered and a write in that window reaches parts of the pipeline one cycle apart.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x5356_0001_0000_00TT
     - block identifier, TT = ``LMS_TAPS``
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - see below
   * - 0x02
     - ``NCO_STEP``
     - read, write
     - 0x10000
     - bits 16 to 0: nominal NCO step, 0x10000 divided by the symbol ratio
   * - 0x03
     - ``FIELDS``
     - read, write
     - 0x0100_A5F0_030F_2040
     - see below
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - see below
   * - 0x05
     - ``MEM_ADDR``
     - read, write
     - 0
     - bits 7 to 0: word address, bits 11 to 8: memory select
   * - 0x06
     - ``MEM_DATA_HI``
     - read, write
     - 0
     - upper 64 bits of a 128-bit memory word
   * - 0x07
     - ``MEM_WRITE``
     - write
     -
     - writes a memory word and steps the address
   * - 0x08
     - ``MEM_READ``
     - read
     -
     - reads a memory word and steps the address

Bits that the tables do not list read as 0 and are ignored on writes, such as ``NCO_STEP`` above bit 16 and ``MEM_ADDR`` above bit 11.

``CONTROL``:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ``enable``
     - wedge starts are taken
   * - 1
     - ``two_reader``
     - two-reader mode
   * - 2
     - ``adapt_enable``
     - taps adapt
   * - 3
     - ``loop_enable``
     - timing loops adapt
   * - 7 to 4
     - ``mu_shift``
     - tap step, ``v >>> mu_shift``
   * - 11 to 8
     - ``kp_shift``
     - phase step, ``te * 2^kp_shift``
   * - 15 to 12
     - ``ki_shift``
     - frequency step, ``te * 2^ki_shift``
   * - 18 to 16
     - ``main_tap``
     - main tap index, 1 to ``LMS_TAPS`` - 2
   * - 63 to 19
     -
     - read as 0

``FIELDS``:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 7 to 0
     - ``preamble_len``
     - preamble symbols
   * - 15 to 8
     - ``sam_window``
     - symbols in which the address mark is searched
   * - 19 to 16
     - ``tid_bits_m1``
     - track ID bits less one (1 to 16 bits)
   * - 23 to 20
     -
     - read as 0
   * - 28 to 24
     - ``burst_units_m1``
     - burst length in units of 8 symbols, less one (8 to 256 symbols)
   * - 31 to 29
     -
     - read as 0
   * - 47 to 32
     - ``sam_pattern``
     - address mark, last decision in bit 0
   * - 59 to 48
     - ``slicer_level``
     - L, unsigned
   * - 63 to 60
     -
     - read as 0

``STATUS``:

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 15 to 0
     - wedges started since the clk_ch reset; a start counts one cycle after bits 16 and 18 show it
   * - 16
     - a wedge is active
   * - 17
     - a write-back is pending, from G + 1 until it is issued in G + 12 (Oeiras-SVD specification, Write-back)
   * - 18
     - a seed read is pending
   * - 31 to 24
     - groups dropped since the last committed group
   * - 39 to 32
     - wedges aborted since the last committed group

Memory windows
~~~~~~~~~~~~~~

``MEM_ADDR`` selects a memory and a word. A ``MEM_WRITE`` writes its 64 data bits (with ``MEM_DATA_HI`` above them for a 128-bit memory) to that word. A ``MEM_READ`` returns the low 64 bits of the word and loads the upper 64 bits of a 128-bit word into ``MEM_DATA_HI``. Both then step the address, which wraps at the memory's depth. A word address at or beyond the memory's depth is taken modulo the depth (coefficient addresses 128 to 255). A refused access does not step it.

.. list-table::
   :header-rows: 1

   * - select
     - memory
     - words
     - contents
   * - 0, 1, 2
     - ``coef_ram0..2``
     - 128 x 64
     - reader's coefficient set for index i, tap j in bits 10j+9 to 10j
   * - 4, 5
     - ``og_ram0..1``
     - 256 x 64
     - zone ``256 * select[0] + address``, reader r in bits 17r+16 to 17r (offset in the low 5 bits, gain in the upper 12)
   * - 8, 9
     - ``seed_ram0_lo``, ``seed_ram0_hi``
     - 256 x 128
     - zones 0 to 255, seed bits 127 to 0 and 255 to 128
   * - 10, 11
     - ``seed_ram1_lo``, ``seed_ram1_hi``
     - 256 x 128
     - zones 256 to 511, seed bits 127 to 0 and 255 to 128

Tap (r, t) of a seed lies in bits ``12(r * LMS_TAPS + t) + 11`` to ``12(r * LMS_TAPS + t)``. The SRAMs are never cleared, so the host loads them after power-up.

Contention
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host access to a coefficient SRAM while a wedge is active
     - BUSY, no effect
   * - host write to the seed entry of the zone in use (from the wedge start to its write-back)
     - executed at once, the wedge's write-back is cancelled and flagged
   * - host write to the offsets or gains of the zone in use
     - executed; takes effect at the next wedge
   * - other host access to a zone SRAM during a seed read or pending write-back
     - waits, then executes; the response comes later
   * - write-back of a wedge and seed read of the next
     - write-back first, so the same zone reads the written-back taps
   * - wedge start while a wedge is active
     - the active wedge is aborted (no group, no write-back, counted)
   * - group completed while both FIFO entries are full, or while the staging registers are busy, or while clk_ch sees the clk_svc reset
     - dropped, counted in the next header
   * - ring frame while a request is outstanding
     - discarded, overrun bit in the next response or the one after (see Register ring)

Result group
------------

Each wedge that ends normally gives eight 64-bit words, sent in order on ``svc_data``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0
     - 15 to 0
     - wedge number, counting from 0 after the clk_ch reset
   * - 0
     - 24 to 16
     - zone
   * - 0
     - 39 to 32
     - groups dropped since the last committed group, saturating
   * - 0
     - 47 to 40
     - wedges aborted since the last committed group, saturating
   * - 0
     - 59 to 48
     - flags: ``sam_found`` (48), ``sam_timeout`` (49), ``tid_complete`` (50), ``bursts_complete`` (51), ``seeds_late`` (52), ``writeback_cancelled`` (53), ``nco_saturated`` (54), ``loop_saturated`` (55), ``tap_saturated`` (56), ``dft_saturated`` (57), ``two_reader`` (58), ``afe_gap`` (59)
   * - 0
     - 63 to 60
     - gap events: gaps of the wedge, saturating at 15 (release 1.3)
   * - 1
     - 15 to 0
     - track number
   * - 1
     - 16
     - straddle
   * - 1
     - 20 to 17
     - bit index of the difference in the Gray word, bit 0 for the last dibit; 0 when there is no straddle
   * - 1
     - 47 to 32
     - decoded Gray word, difference bit 0
   * - 1
     - 63 to 48
     - path metric of the chosen state
   * - 2, 3, 4
     - 63 to 0
     - reader 0, 1, 2 burst magnitudes: A (15 to 0), B (31 to 16), C (47 to 32), D (63 to 48)
   * - 5
     - 47 to 0
     - PES of readers 0, 1, 2 in 16-bit fields
   * - 5
     - 50 to 48
     - cross-check passed, one bit per reader
   * - 5
     - 53 to 51
     - ``pes_invalid``, one bit per reader
   * - 5
     - 63 to 56
     - gap count: gate-high cycles of the wedge in which ``afe_valid`` was low, saturating at 255 (release 1.1)
   * - 6
     - 47 to 0
     - ``tau_r[20:5]`` of readers 0, 1, 2 at the end of the wedge (see below)
   * - 6
     - 63 to 48
     - NCO step bits 16 to 1 at the end of the wedge (see below)
   * - 7
     - 31 to 0
     - gate-high cycles of the wedge, saturating
   * - 7
     - 63 to 32
     - symbols of the wedge, saturating

Unlisted bits are 0. In two-reader mode the fields of reader 2 in words 4 to 6 are 0. An abort counts in word 0 in the cycle after the port register holds the aborting start, and a drop in the cycle in which it happens. An abort or drop in the cycle of a commit counts in the next header. ``afe_gap`` is set when ``afe_valid`` was low in a gate-high cycle.

Word 6 holds the phase offsets and the step as they stand in the twelfth cycle after the first cycle in which ``fmt_servo_gate`` is low at the pin, when every update of the wedge has landed. The loops restart in the cycle after the one in which the port register holds the next start pulse. When that pulse is on ``fmt_wedge_start`` 11 or fewer cycles after the first gate-low cycle, word 6 holds the values of the cycle in which the port register holds it, and an update of the ended wedge that lands later is not in it.

The gap count takes the same cycles as the gate-high count in word 7, so it is nonzero exactly when ``afe_gap`` is set. It restarts with every wedge, and like the other per-wedge counts it is lost with an aborted wedge and needs no reset. Release 1.0 leaves word 5 bits 63 to 56 at 0. Every other bit of the result group is the same in both releases.

A gap is a run of consecutive gate-high cycles of the wedge in which ``afe_valid`` was low, so a gap is made of exactly the cycles that the gap count counts. The gap-event count in word 0 bits 63 to 60 is the number of gaps of the wedge, saturating at 15. It is 0 exactly when the gap count is 0, and never larger than it. One valid cycle between two low ones ends a gap, so the gaps of a wedge in which ``afe_valid`` alternates every cycle number half its gate-high cycles. The cases at the wedge's edges follow from the definition:

- A gap in the wedge's first gate-high cycle is counted, whether or not ``afe_valid`` was already low before the start pulse. Cycles before the wedge are not gate-high cycles of it.
- A gap that lasts up to the wedge's last gate-high cycle is counted once. The first gate-low cycle ends the wedge, so a wedge has no gate-low interval inside it and no gap can span one.
- A start pulse during a wedge aborts it. The aborted wedge gives no group, and the new wedge counts its gaps from its own first cycle, also where a gap runs across the pulse.
- Two-reader mode counts gaps in the same way, since ``afe_valid`` is common to the readers.
- A clk_ch reset loses the wedge in progress with its counts. The count needs no reset, because it restarts with every wedge. Resets of clk_svc and clk_ring leave it alone; a group dropped while clk_svc is in reset is dropped whole.

Releases 1.0 to 1.2 leave word 0 bits 63 to 60 at 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - what is seen
   * - ``rst_ch_n``
     - the wedge in progress gives no group and no write-back; committed groups are still delivered; ring requests are answered NOT_READY until the ring side has seen the reset; a request forwarded before it is answered ABORTED; registers return to their reset values
   * - ``rst_svc_n``
     - ``svc_valid`` is low during the reset; at its end the FIFO is flushed; groups completed while clk_ch sees the reset are dropped and counted. clk_ch sees it from the second clk_ch edge after the second clk_svc edge after the pin falls until the second clk_ch edge after the third clk_svc edge after the pin rises.
   * - ``rst_ring_n``
     - the frame in progress in each direction is dropped; a forwarded request completes once on clk_ch and its response is dropped
   * - all three together
     - power-up; FIFO pointers and handshake toggles are cleared; hold for at least four clk_ring cycles

After a reset ends, a port takes a transfer in its first cycle: a ring request byte at the first clk_ring edge after ``rst_ring_n`` rises, a word on ``svc_data`` as soon as a group is waiting, and a wedge start once ``enable`` has been written again after a clk_ch reset.

A reset reaches the logic of its domain through the domain's reset synchronizer (Oeiras-SVD specification, Clocks and resets). The logic takes its reset values at the third rising edge of its clock after the pin falls, and for the last time at the third rising edge after the pin rises. Its ports go on as before until the reset reaches them. The shortest reset of one domain alone has its pin low between two rising edges of that clock, and the logic then takes its reset values at one edge only. The servo controller can still take words, and the ring can still send response bytes, in the two cycles after such a reset. They belong to the group or frame that the reset drops, and the host discards them with it.

Two resets overlap when the second pin falls before the first domain's logic has left reset at the third edge of its clock after its pin rises. Overlapping resets lie outside the plan, except the power-up with all three held together for at least four clk_ring cycles.
