First placements and the tap count
==================================

These runs took the full design from synthesis through detailed placement with repair, with ideal clocks, to measure the placed size and set ``LMS_TAPS``. Timing is at SS 0.63 V 100 C with scan flops, clock gates, 5% derates (10% on the SRAMs) and the clock uncertainties in. The runs are ``make all`` with 8 threads.

Size
----

The plan expected about 32,000 cells at synthesis with 5 taps and a placed count that the first placement would fix. We measured:

.. list-table::
   :header-rows: 1

   * - run
     - LMS_TAPS
     - cells at synthesis
     - placed cells with repair
   * - synth-t5, place-t5
     - 5
     - 36,040
     - 38,872
   * - place-t6
     - 6
     - 37,684
     - 40,823
   * - place-t7-trial
     - 7
     - 39,434
     - 42,148
   * - synth-t7, place-t7
     - 7
     - 39,686
     - 43,130

Cell counts include the nine SRAMs. The 6 and 7-tap trials ran on the 5-tap outline and before synthesis was told to build choices as gates where the cells would show an unknown, so they are close but not exact. A tap per reader costs about 2,000 placed cells, and the growth from synthesis to placement was 7.9% (5 taps) and 8.7% (7 taps), at the low end of the kit's 8 to 24%.

Seven taps, the largest value allowed, come nearest the planned 50,000 placed cells. The tree and hold buffers still to come will add some hundreds to a few thousand cells, so we correct the planned size to about 45,000 placed cells. Nothing is padded to reach the old figure.

Timing
------

With 7 taps, global placement read -270 ps (TNS -14.8 ns) before repair, and detailed placement with repair +30.3 ps on clk_ch, TNS 0. The worst paths after repair ran from the interpolator's gained sample to the combiner's product rows, from a timing loop's frequency increment to the NCO's frequency sum, from the capture window to the interpolator's product rows, and from the Viterbi metric to the result registers, all between +30 and +48 ps. clk_svc had +904 ps and clk_ring +4,337 ps. Worst hold was -6.6 ps on input-port paths, which have no clock tree yet.

::

    FIGURE cells 43130
    FIGURE cell_area_um2 6720.6
    FIGURE utilization_pct 52.1
    FIGURE slvt_pct 0.08
    FIGURE wns_clk_ch_ps 30.3
    FIGURE tns_ps 0.0
    FIGURE worst_hold_ps -6.6

Not run here: the clock tree, hold repair at FF, routing and any sign-off timing. A one-off global route of the 5-tap placement (layer adjustment 0.3, clk_ch still one net) left 1,217 overflowing tracks, mostly on M6 at the mouths of the seed-SRAM channels, which the routing stage must address.
