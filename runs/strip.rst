North strip revision
====================

The revision cedes 22 rows (59.84 um) along the north edge, which brings utilization by the plan's
definition from 51.74% to 56.94% (doc/plan.rst, Second revision). ``make strip-cts`` of commit ``af36076`` builds
it from the base's final database, which the flow of commit ``f91a11a`` built: new outline, the base's rows below the new edge, 84 north
pins moved down, the grid built again (206 straps, all at the base's positions), 114 taps added to the new
top row, 1,946 clock tree cells and the repair buffers taken out, every cell but the taps placed again by
the base's placement stages (without the stitching of the chains), then the base's clock tree stage. Its
checks pass on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pin comparison against the base (``make pin-report``)
     - PASS, 769 shapes of 238 pins: 445 kept, 316 moved with the north edge by 59.840 um, 8 ceded
   * - floorplan and scan rules (``make check-floorplan-strip``)
     - 689 passed, 0 failed; utilization 56.94% (1.0356 mm2 over 1.8188 mm2)
   * - scan shift through every chain (``make strip-scan``)
     - 16 chains, 19,587 flip-flops, in the base's order
   * - clock tree and its repair
     - ``clk`` latency 3.41 to 3.57 ns, 154.9 ps of skew; ``pclk`` 6.6 ps; setup +0.003 ns and hold
       +0.101 ns in the flow's timer after the tree

Sign-off's checks that need no routing ran on the same layout, from a copy of the revision's configuration
that names the placed DEF (``--only equiv,rtl,frozen,structure,crossings,placement,grid,macros``)::

    PASS  grid         7 of 7 items passed, 20 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  macros       11 of 11 items passed, 38 s
    PASS  crossings    8 of 8 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 81 s
    FAIL  frozen       1 of 2 items passed, 149 s
            fail pin_order: 44 changes: adc_i[0] (was bottom edge after the corner, is top edge after the corner), ...
    PASS  rtl          7 of 7 items passed, 446 s

equiv proves the revision's netlist equal to the base's final one, and rtl to the RTL. frozen keeps the
logic, but names the edge of a notch pin by the nearer side of the bounding box: the 40 ``adc_i`` pins on
the notch's top edge lie below the middle of the base's box and above the middle of the revision's, which is
59.84 um lower, so they read as moved from the bottom to the top edge. Their shapes are the same in both
DEFs, as the pin comparison shows; the row in signoff/pending starts with 'tool:'.

The 8 ceded shapes are the met5 supply pins of the west and east edges inside the strip. They go with the
straps that ended there, and every other shape on those edges is unchanged.

Global route fails
------------------

Global routing of the revision ends with GRT-0116::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 340% near
    (1269.6, 1021.2) um. With 11983 tracks over 115% and 940 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The base's global route on the same flow left 10 edges short of free tracks after its repairs. The SRAMs
block met1 to met4 over 3.23 mm2, so the routable area outside them is 2.21 mm2 at the base and 2.02 mm2 in
the revision: the strip takes 8.6% of it, all from the north band, while the wires stay the same. The base
had no such margin. The overflow lies in the north half, in the channels beside the north SRAMs, the
history blocks' cross channels and at the notch corner, and most of the ceded cells belong to units 16 to
30, whose groups gather round regional registers at the top of the north band. The router names the cut
that fails on the kept placement::

    [WARNING GRT-1285] 850 nets must cross the edge of the area from (1366.2, 1980.3) to (3194.7, 2069.9) um,
    but at these settings the router counts 752 tracks across it, so the route can't finish.
    Macros there: u_hist5.u_sram, u_hist7.u_sram, u_store3.u_sram.

That is the north band above the east SRAMs, whose only openings are its west end, now 57 um high against
117 um at the base, and the two channels between those SRAMs. Capping the band's density there (P30, P50)
moved the failing cut to the channels round the east history block and the store column, with more nets
across it (1,442 to 1,578 against 1,235 to 1,292 tracks).

Placements tried, each followed by the clock tree stage and global route (gcell edges short of tracks in
the first routes, then short of free tracks at the end):

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - First routes, edges short
     - At the end
   * - base
     - the base flow, base outline
     - 20,578
     - 10
   * - strip-all
     - every cell from its base place, timing and routes weighed (base of ``397cf56``)
     - 53,087
     - failed
   * - strip-ceded
     - only the ceded cells placed, the others fixed (base of ``397cf56``)
     - 68,604
     - failed, 22% of the die above 100%
   * - A
     - repair buffers out, full placement from the base places
     - 95,997
     - 53,540
   * - B
     - repair buffers out, every cell from its base place, routes weighed
     - 42,376
     - 6,851
   * - C
     - as B, timing weighed too
     - 42,992
     - 6,872
   * - D
     - repair buffers out, placement from the centre in one step
     - 42,719
     - 19,551
   * - E
     - as C, with the base's 20% density cap over the cross channels
     - 47,277
     - 8,745
   * - F
     - as E, repair buffers kept
     - 57,189
     - 12,793
   * - R
     - repair buffers out, the base's placement stages (bus anchors, cross-channel caps, repairs)
     - 37,070
     - 1,783
   * - R1
     - as R, with taps added to the new top row, which the placement stages then moved
     - 37,782
     - 833
   * - R1 fixed (kept in ``flow/strip.tcl``)
     - as R1, with the added taps fixed, so that sign-off's tap rule holds
     - 37,734
     - 940
   * - R2
     - as R1, with a 40% density cap over the channel between the history blocks
     - 44,585
     - 2,516
   * - R3
     - as R1 fixed, without the base's caps over the cross channels
     - 37,475
     - 1,474
   * - R4
     - as R1 fixed, with a 50% cap over the two zones at the notch corner
     - 44,462
     - 1,564
   * - P30, P50
     - as R1 fixed, with a 30% or 50% cap over the north band east of the history blocks' west edge
     - 36,761, 33,843
     - 3,208, 1,933
   * - R1a, R1b
     - global route of R1 with layer reserves of 60, 45, 20 and 15%, or 20, 20, 10 and 10%
     -
     - 859, 859
   * - Z
     - as D on the base outline (a control)
     - 24,696
     - 1,292

A control run of ``flow/strip.tcl`` with no rows ceded (base of ``397cf56``) took out and built again the
grid and the clock tree, and ended with 10 edges short, as the base did, so the stage itself does not cause
the overflow. Detailed routing with the global route's congestion allowed did not converge: on C it went from 60,611 to
19,979 violations in six iterations, the sixth taking 8 minutes with 6 threads, and on R1 from 46,616 to
19,496 in seven. Both were stopped. The layer reserves of R1a and R1b moved the shortage by no more than
3%, since the edges are short of physical tracks.

Open
----

The revision is not routed, and so not signed off. The base's own placement stages come nearest, 833 to 940 edges,
where the base's route kept 10. Routing it needs routable area that the fixed macros and the 57% outline do not leave. A north band
planned as the strip plus about 120 um, which moves the history blocks south, would give it, and anchoring
the three north unit groups below the band might relieve the band. Neither was tried, since both change
the base's floorplan, which is frozen with its sign-off.
