Gap-count ECO on the release 1.0 layout
=======================================

Release 1.1 adds the gap count to result word 5 (doc/interface.rst, Result group) as a functional ECO on the routed database of release 1.0. The RTL change is eco/gap_count/rtl.patch: an 8-bit saturating counter beside the gate-high count at edge 9 of the wedge controller, its copy taken with word 7 at the wedge end, and a staging register in the result unit that feeds word 5 bits 63 to 56 of the FIFO. These runs built the ECO stage (``make ECO=gap_count finish``) with 8 threads on the release 1.0 layout of build/flow, and judged each layout with parts of ``signoff run signoff/oeiras_svd_gap_count.toml``.

Finding the change
------------------

Synthesis of the patched copy gave 39,616 cells against release 1.0's 39,686. A first comparison of the two synthesized netlists by the structure of each register's input cone found 5,201 register inputs changed, since synthesis restructured logic far from the patch. scripts/eco_cones.py therefore compares the patched netlist with the start database's netlist (build/flow/10_eco.v) by simulation: 2,048 random patterns on every register, SRAM and clock gate output and every input port, the same in both netlists, with the cells' functions from the kit's Liberty files. It found the 24 new registers and 16 changed register inputs, the D pins of ``u_results.u_fifo.entry0_high[127:120]`` and ``entry1_high[127:120]``, which release 1.0 ties low. Nets of the patched cones whose values equal a net of the database are taken from that net, and the rest are new: 61 gates. The patch's synthesized size is therefore 85 cells, and the 16 tie cells of the FIFO bits are what it no longer needs. The sign-off equivalence and rtl checks prove the result, so a net matched by chance would fail there.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - eco-1
     - e047382
     - first ECO layout
     - equiv and rtl failed: 8 registers' next states differ (``gap_cycles[7:0]``)
   * - eco-2
     - 444ccdc
     - clock leaf reached through tree buffers alone
     - equiv, rtl and frozen passed; parasitics failed on 78 nets and hold read -2.4 ps at FF
   * - eco-3
     - 47b803c
     - scan link chosen on the new flop's own leaf
     - no repair needed, 85 cells added (layout not judged by sign-off)
   * - eco-4
     - 5e957b6
     - new registers named as the database names registers
     - parasitics, slack, frozen and equiv passed: +46.0 ps setup, +8.9 ps hold

eco-1. The counter's registers took their clock from the nearest register that clk_ch reaches, but the search went through clock gates, so ``gap_cycles[0]`` took the leaf ``clknet_leaf_4__08752_`` of a FIFO entry's gated clock. The sign-off equivalence check read it as an enable that the RTL does not have::

    FAIL  equiv        5 of 6 items passed, 263 s
        fail registers: 8 of 7932 registers' next states differ from the synthesised netlist: u_datapath.u_wedge_ctrl.gap_cycles[0], ...

A new register now takes a leaf that its clock source reaches through tree buffers alone.

eco-2. equiv, rtl, frozen, placement, grid, lvs, routing, macros, electrical, corners, constrained, clocks, exceptions and sdc passed. The flow's timer read 6.4 ps of hold at FF after routing, and the repair of the new logic added 22 hold buffers, all on the scan links of new flops, which the link choice had put between registers of other leaves. Sign-off then failed two checks::

    FAIL  parasitics   0 of 3 items passed, 649 s
        fail SS: 78 of 48185 loaded nets have no or partial parasitics (unrouted or open?): _04427_, _04504_, _04747_, _04939_, _05100_ and 73 more
    FAIL  slack        37 of 39 items passed, 651 s
        fail hold/func/FF: -0.00238 ns (at least 0), u_datapath.u_wedge_ctrl.gap_cycles[4]$_DFFE_PP_/QN to u_results.u_fifo.entry0_high[206]$_DFF_P_/SI

The 78 nets are those on the new registers' pins. The database keeps the brackets of synthesized register names escaped (``entry0_high\[65\]``), and the new registers were made under their plain names, so the extraction's names did not match them and their wires counted as missing. The hold miss was on such a net.

eco-3. A link end on another leaf net than the new flop's now costs 20 um more. Every new flop found a link on its own leaf, the flow's timer read 8.9 ps of hold at FF before repair, and the repair had nothing to do.

eco-4. The new registers are made under the escaped names. Sign-off on this layout::

    PASS  frozen       7 of 7 items passed, 158 s
        note: placement: frozen.except allows 16 changes
        note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  parasitics   3 of 3 items passed, 262 s
    PASS  slack        39 of 39 items passed, 263 s
    figures: period_ns=1 setup_slack_ns=0.046024 hold_slack_ns=0.008853

Before and after
----------------

Flow timer after the ECO stage, except the last two rows, which are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - eco-2
     - eco-4
   * - cells added, removed, resized, moved
     - (start)
     - 107, 16, 0, 0
     - 85, 16, 0, 0
   * - repair cells
     - (start)
     - 22 hold buffers
     - none
   * - nets routed again
     - (start)
     - 162
     - 124
   * - router violations
     - 0
     - 0
     - 0
   * - flow setup at SS, hold at FF
     - +40.0, +8.9 ps
     - +40.0, +8.9 ps
     - +40.0, +8.9 ps
   * - sign-off setup at SS
     - +46.0 ps
     - +46.0 ps
     - +46.0 ps
   * - sign-off hold at FF
     - +8.9 ps
     - -2.4 ps (no parasitics on the new pins)
     - +8.9 ps

Tests of the change
-------------------

eco/gap_count/tests.patch carries the model, the regenerated cases and the bench. The model puts the count in word 5 and its self-checks gain ``gap_count``, which recounts the dropouts of each group from the stimulus alone. The cases add dropouts of 1,000, 256 and 3 cycles to ``long_wedge`` (both long ones read 255), two that add to exactly 255 and dropouts across a wedge's start and end to ``bursts``, dropouts in every wedge of ``two_reader``, and one through the abort chain of ``short_wedges``. The bench reads the copy's cases through ``+case_dir=`` and checks the field in every group that it checks. The reset runs cut a wedge in mid-dropout with each domain's reset, and check the first wedge after each reset with a dropout of its own. In ``contention`` a new wedge starts inside a dropout and must count only its own four cycles. The bench still has 12 runs, which take 12.7 s of simulation together.

Each check was seen to fail once:

- The patched bench on a scratch RTL whose counter does not saturate fails ``long_wedge`` with ``case long_wedge: group 0 word 5 (expect.hex line 6) is eb0627e93d6d27ff, expected ff0627e93d6d27ff``, and on one that misses the wedge's first cycle fails ``reset_ch`` with ``group 0 word 5 is 0638000000000000, expected a gap count of 7``.
- A model that wraps the count fails its self-check with ``FAIL gap_count: ... 'wedge 1: 300 gaps, word 5 2c03d79dc8a7d705 ...'``.
- The release 1.0 bench fails on the patched RTL in ``workload`` and ``smoke``, the two runs whose wedges have a dropout (``group 2 differs from the model in 1 of 8 words``).
- scripts/eco_source.py stops with ``FAIL: /tmp/bad_eco/rtl.patch does not apply`` on a patch whose context no longer matches the sources.
- The ECO stage stops with ``ECO: u_no_such.register[0]$_DFF_P_ is not in the database`` on a plan that names a register which the database lacks.

Nine mutants of the counter and its pipeline, built by hand and chosen by a plusarg (no saturation, saturation at 254, the first cycle missed, no restart at a wedge start, every gate-high cycle counted, a stuck result or staging bit, the field at bits 61 to 54, one stage early), were each caught by one to eleven runs.

What failed or went unchecked
-----------------------------

- The comparison by simulation can miss a function that differs on very few input patterns. The sign-off equivalence check is what proves the ECO.
- eco-3 was not judged by sign-off, since eco-4 followed it at once.
- The bench on the patched copy, coverage, mutants, gate-level simulation, power, IR and DRC ran only in the release run (runs/2026-12-21-release-1.1.rst).
