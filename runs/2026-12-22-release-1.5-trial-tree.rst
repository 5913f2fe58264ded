Trial trees of release 1.5
==========================

Release 1.5 puts a clock gate at the head of each SRAM's clock branch (doc/plan.rst, Power). Before any full route we built the tree stage with the gates and judged them there, by ``make trial-tree``: the ch_sram mean and skew from the tree stage's report, the arrival and slew at every SRAM clock pin, the SRAM paths at SS and FF, and the clock power at TT, all with wires estimated from the placement. The clock power holds every data input still and opens each SRAM gate in its SRAM's access cycles of the workload (10,328 of 99,996 for each coefficient SRAM, 5 to 14 for the zone SRAMs), so it gives the clock network, the register clock pins and the SRAM clock pins alone. The pipeline gates' enables take the timer's default activity there, so the register clock pins of the second trial are a rough figure.

Where the gates take the clock
------------------------------

The constraints drive the clk_ch pin with a BUFx2, so whatever the SRAM branch hangs on the pin net slows the whole register tree. Four places were tried, each a full run of the tree stage at 3952be6 and the commits after it:

.. list-table::
   :header-rows: 1

   * - the nine gates take the clock from
     - gate outputs (ps)
     - ch_core mean (ps)
     - ch_sram offset and skew (ps)
   * - the root balance buffer's output, directly
     - 60
     - 235.0 (+29 against the balance)
     - -62.5, 25.9
   * - a BUFx12f on the clk_ch pin net
     - 60
     - 218.0 (+12)
     - -63.0, 34.9
   * - a BUFx4f on the clk_ch pin net
     - 60 to 68
     - 212.3 (+6)
     - -60.1, 20.2
   * - a BUFx4f on the root balance buffer's output, as release 1.4.1's SRAM chains
     - 89 to 94
     - 210.5
     - -41.8, 43.7

The first trial, with the chain's first buffer a share of the way to the SRAM, left the ICGx1 driving up to 40 um of wire, with gate outputs at 129 to 175 ps and ch_sram at -31.8 ps with 68.3 ps of skew. Every chain now starts with a buffer beside its gate. The BUFx4f on the pin net keeps both groups in place, at a cost of about 6 ps on ch_core, and it goes in before the root balance.

The layout with the SRAM gates alone (48da0a2) was routed and read by ``make check-clock-schedule``. ch_sram kept -61.2 ps at SS, but its skew was 32.2 ps against the 30 ps target, because bank 1's low seed SRAM, 50 um from the root, came 23 ps early. Its chain had one stage, and the tuning rule then added a stage, which only made it earlier, since a chain that starts at its gate gains speed with every repeater on a long wire. The tree stage now tries every chain at 1 to 4 stages of BUFx2 to BUFx16f, all nine at once, because the gates keep each chain's load off the others, and keeps the nearest (98480eb).

Trial tree with every gate
--------------------------

At 98480eb, with the nine SRAM gates and the 24 pipeline gates of the RTL, the tree stage reported::

    CLOCK ch_core  pins  9164 mean  215.4 offset    0.0 (schedule    0) min  208.7 max  222.6 skew  13.9 (target 50)
    CLOCK ch_io    pins    35 mean  215.9 offset    0.5 (schedule    0) min  212.5 max  220.1 skew   7.6 (target 30)
    CLOCK ch_sram  pins     9 mean  156.4 offset  -59.0 (schedule  -60) min  153.5 max  165.5 skew  11.9 (target 30)

.. list-table::
   :header-rows: 1

   * - SRAM
     - chain
     - clock pin at SS, arrival and slew (ps)
     - input hold at FF (ps)
   * - ``u_interp0.u_coef_ram``
     - 3 x BUFx6f
     - 168.7, 37.4
     - +111.3
   * - ``u_interp1.u_coef_ram``
     - 3 x BUFx12f
     - 169.3, 22.9
     - +95.9
   * - ``u_interp2.u_coef_ram``
     - 2 x BUFx12f
     - 170.4, 24.6
     - +94.0
   * - ``g_bank[0].u_og_ram``
     - 2 x BUFx12f
     - 181.2, 25.3
     - +106.8
   * - ``g_bank[0].u_seed_ram_hi``
     - 4 x BUFx12f
     - 172.4, 22.8
     - +43.7
   * - ``g_bank[0].u_seed_ram_lo``
     - 3 x BUFx6f
     - 168.0, 37.5
     - +59.7
   * - ``g_bank[1].u_og_ram``
     - 2 x BUFx12f
     - 175.0, 25.1
     - +104.3
   * - ``g_bank[1].u_seed_ram_hi``
     - 4 x BUFx6f
     - 169.6, 37.6
     - +36.7
   * - ``g_bank[1].u_seed_ram_lo``
     - 3 x BUFx4f
     - 168.6, 53.3
     - +56.3

The slowest edge at an SRAM clock pin is 53.3 ps, against the view's 227 ps limit. The latest clk_ch sink lies at 242.1 ps at SS, under the 350 ps cap. The SRAM input hold at FF is +36.7 ps or more at every SRAM, where DR-22 found about -15 ps for a gate beside its SRAM. ``g_bank[0].u_og_ram``, the SRAM farthest from the root, stays 10 ps late with its best chain.

Clock power at TT and 1.2 GHz of the tree stage's database (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4.1 (6dffe74)
     - SRAM gates (48da0a2)
     - every gate (98480eb)
   * - register clock pins and register leakage
     - 8.94
     - 8.88
     - 7.11
   * - clock buffers, inverters and gates
     - 5.53
     - 5.14
     - 4.83
   * - SRAM clock pins and SRAM leakage
     - 30.24
     - 2.16
     - 2.16
   * - total
     - 44.71
     - 16.18
     - 14.10

The SRAM clock pins fall from 29.1 to 1.00 mW, as planned, and the SRAM gates also stop the chains behind them (0.39 mW of clock buffers). We kept the gates as placed and went on to the full route.

After the route
---------------

The routed layout of 98480eb, with the leakage stage, was read by ``make check-clock-schedule``::

    CLOCK ss ch_sram  pins     9 mean  151.3 offset  -57.6 (schedule   -60) skew  11.3 (target 30) insertion  172.6 at u_zone_tables.g_bank[0].u_og_ram.u_macro/clk
    CLOCK ff ch_sram  pins     9 mean   92.8 offset  -41.1 (schedule   -60) skew  19.0 (target 30) insertion  112.7 at u_zone_tables.g_bank[0].u_og_ram.u_macro/clk
    PORTS ss ch_io    registers   35 mean  208.3 release 1.3  196.5 difference +11.8
    PASS: clk_ch insertion, skew and schedule, port register arrivals

The port registers of clk_ch lie 11.8 ps later at SS than in release 1.3, against 2.6 ps in release 1.4 and a limit of 15 ps. The pipeline gates put an ICG into the path of 2,990 registers, and the tree balances the others to them, so the tree is some 6 ps longer, and the SRAM gates' buffer on the pin net adds about 6 ps more.

Not checked here: the trial's power holds the data still, so it says nothing of data power, and the pipeline gates' open shares were not given to the timer. The sign-off power run of the release layout is the measured figure.
