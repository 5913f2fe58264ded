clk_ch skew schedule
====================

The clk_ch tree is built to the schedule below. The table is the file ``doc/skew_schedule.csv``, which the clock tree script and the schedule check both read, so the schedule is written in one place only. Offsets count from the mean arrival of ``ch_core``. The schedule belongs to the layout, not to a speed grade: each layout from release 1.4 on is signed off at 1.2 GHz and at 1.0 GHz against this one table, since the arrivals do not depend on the period.

.. csv-table::
   :file: skew_schedule.csv
   :header-rows: 1

The limits are those of the specification. Every flop and SRAM clock pin must see at most 350 ps of insertion at SS, offsets included. The skew within each group must stay within 80 ps and within the group's target above, and each group's mean must lie within 15 ps of its scheduled offset.

How the tree is built
---------------------

We build the register tree first, with the nine SRAM clock pins taken off the clock net. The tree builder would otherwise put the SRAMs on a macro tree of their own, clocked far from the registers. The tree uses SLVT buffers and is planned with M5's wire resistance, since clock nets are routed on M5 to M7. The clock gates were SLVT from synthesis.

The tree reaches its second level at about 135 ps, so no tree net near an SRAM is early enough for the -60 ps offset, and hanging SRAMs on the trunk would delay every register. From release 1.5 each SRAM's clock gate is fixed beside the clk_ch pin, a BUFx4f on the pin net drives the nine gates, and each gate drives a chain of its own that starts beside it and ends at its SRAM. The tree script measures the register mean, then tries every chain at one to four stages of BUFx2 to BUFx16f and keeps the length and drive that bring the SRAM's pin nearest the scheduled offset. The gates and chain buffers are marked so that repair leaves them alone (runs/2026-12-22-release-1.5-trial-tree.rst).

Ahead of the SRAM chains, a chain of buffers between the clk_ch port and the tree's root brings the ``ch_core`` mean, as the tree stage estimates it with placement parasitics, to 203.7 ps. That is the same stage's estimate on release 1.3's tree, whose extracted arrivals the SoC top of the 1.0 GHz product was timed against (doc/port_arrivals_release13.csv). With SLVT repair the tree alone came out about 10 ps shorter.

The capture registers of ``afe_*`` and ``fmt_*`` need nothing of their own. The tree balances them with ``ch_core``, and their spread stays within a few picoseconds.

Before global routing, every trunk net of the three trees (from the port down to the last buffer ahead of the registers, 131 nets) gets a rule of double spacing on M5 to M7, and the leaf nets keep the default rule. The rule of releases 1.0 and 1.1 asked for double width as well, which the layers' width tables do not hold, so the router wrote that trunk at the default width and spacing. From release 1.2 the rule keeps the default width, and the router keeps its spacing. The scan chains are ordered again by leaf cluster once the tree is built, so that a chain seldom passes from one leaf buffer to another, and the post-route ECO stage touches no clock net.

The clk_svc and clk_ring trees are not part of the schedule. Each gets a buffer chain ahead of its root that brings its register mean to the ``ch_core`` mean, because in shift mode scan_clk drives all three trees and every port counts from one mean arrival, but no later than the tree stage's estimate of release 1.3's arrivals, 203.7 ps, which keeps its port registers within the 15 ps bound below.

How it is measured
------------------

``make check-clock-schedule`` times the routed database with extracted parasitics, once at SS and once at FF, and hands the arrivals to ``scripts/check_clock_schedule.py``.

- A pin's arrival is the rising edge midway between its early and late arrival, as the port budgets count it. The group mean and the skew (the spread of these arrivals within a group) are taken from it.
- Insertion is the late arrival, derate included, at the latest pin of a group.
- The schedule (offsets, skew targets and the 270 ps cap on the ``ch_core`` mean) is judged at SS. At FF every delay shrinks, and the SRAM offset with it (about 36 ps, as the specification expects), so only the 350 ps cap and the 80 ps skew limit are judged there.

- The mean arrival at the port registers of each clock (``ch_io``, and the registers that capture or launch the clk_svc and clk_ring ports) must lie within 15 ps of release 1.3's, at SS and at FF, with the same register count.

The check fails on any miss, on an arrivals file that is missing, cut short or unreadable, and on a count of SRAM pins other than nine.

Latency reached
---------------

Run release-1.6 (commit 7f50603), after the post-route ECO and leakage stages, on the layout that both grades sign off. ``make handoff`` writes the same figures to ``skew_schedule_reached.csv`` in each grade's folder. Release 1.4's figures are in doc/releases.rst, Results of release 1.4.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - mean at SS
     - offset at SS
     - skew at SS
     - latest at SS
     - offset at FF
     - skew at FF
   * - ``ch_core``
     - 9,629
     - 212.3 ps
     - 0
     - 16.9 ps
     - 238.4 ps
     - 0
     - 14.6 ps
   * - ``ch_io``
     - 35
     - 210.3 ps
     - -2.0 ps
     - 8.8 ps
     - 230.8 ps
     - -2.3 ps
     - 6.0 ps
   * - ``ch_sram``
     - 9
     - 155.8 ps
     - -56.5 ps
     - 11.2 ps
     - 174.9 ps
     - -39.0 ps
     - 20.9 ps

Every limit and target holds at SS. The largest insertion is 238.4 ps, which leaves 111 ps of the 350 ps cap. The clk_ch port register mean lies 13.8 ps after release 1.3's at SS and 5.2 ps after it at FF, within the 15 ps bound, and the clk_svc and clk_ring port registers lie -3.7 to +2.9 ps from release 1.3's. The clk_ch tree alone now ends later than its root chain's target, since release 1.6 adds 465 registers, and the clk_svc and clk_ring chains stop at the estimate that stands for release 1.3's arrivals rather than following it.
