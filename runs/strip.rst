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

Channel budget
--------------

The budget sets, for every channel between the SRAMs and between an SRAM and the notch, the nets that cross
it against the tracks it offers. ``flow/channel_budget.py`` finds the channels from the macro boxes and the
core outline of the base's floorplan, and draws one cut across each at its middle: a vertical line for a
channel whose wires run east and west, a horizontal one for north and south. A net counts once if any of its
wires in the base's routed DEF (``5_route.def``) crosses the cut. The tracks are those of the DEF on the
layers that run along the channel (met1 and met3, or met2 and met4), less every track that lies within the
layer's minimum spacing and half its minimum width of a supply wire, supply via, SRAM obstruction or routing
blockage where it crosses the cut. The netlist of the revision is the base's, so the base's count stands as
the revision's demand. Only the north band changes, from 122.72 um (the SRAM tops at 1988.0 um to the core
top) to 62.88 um. The last two columns come from the revision's failed global route (R1 fixed): the gcell
edges whose usage exceeds their capacity with the centre inside the channel (in the north band, up to the die
edge), and the sum of usage less capacity over them. The bay east of the notch has one rectangle for both of
its cuts.

.. csv-table::
   :header: channel, flow, span um, nets, met1, met2, met3, met4, tracks, ratio, revision span um, revision tracks, revision ratio, overflowing edges, overflow

   north band over u_hist4, e-w, 122.72, 86, 274, , 180, , 454, 0.19, 62.88, 234, 0.37, 0, 0
   "north band, u_hist4 to u_hist6", e-w, 122.72, 209, 270, , 180, , 450, 0.46, 62.88, 230, 0.91, 33, 91
   north band over u_hist6, e-w, 122.72, 243, 274, , 180, , 454, 0.54, 62.88, 234, 1.04, 683, 1999
   "north band, u_hist6 to u_hist5", e-w, 122.72, 139, 270, , 180, , 450, 0.31, 62.88, 230, 0.6, 47, 166
   north band over u_hist5, e-w, 122.72, 236, 274, , 180, , 454, 0.52, 62.88, 234, 1.01, 660, 3133
   "north band, u_hist5 to u_hist7", e-w, 122.72, 227, 270, , 180, , 450, 0.5, 62.88, 230, 0.99, 71, 201
   north band over u_hist7, e-w, 122.72, 193, 274, , 180, , 454, 0.43, 62.88, 234, 0.82, 111, 247
   "north band, u_hist7 to u_store3", e-w, 122.72, 193, 270, , 180, , 450, 0.43, 62.88, 230, 0.84, 19, 26
   north band over u_store3, e-w, 122.72, 119, 274, , 180, , 454, 0.26, 62.88, 234, 0.51, 192, 344
   bay east of notch, n-s, 370.3, 454, , 805, , 364, 1169, 0.39, 370.3, 1169, 0.39, 259, 1061
   bay east of notch, e-w, 1047.2, 844, 2310, , 1540, , 3850, 0.22, 1047.2, 3850, 0.22, 259, 1061
   u_hist0 to u_hist2, n-s, 90.16, 114, , 196, , 90, 286, 0.4, 90.16, 286, 0.4, 127, 547
   u_hist0 to u_hist4, e-w, 64.8, 55, 151, , 95, , 246, 0.22, 64.8, 246, 0.22, 0, 0
   u_hist2 to u_hist6, e-w, 64.8, 187, 151, , 95, , 246, 0.76, 64.8, 246, 0.76, 698, 3305
   u_hist4 to u_hist6, n-s, 90.16, 74, , 196, , 90, 286, 0.26, 90.16, 286, 0.26, 2, 5
   u_hist1 to u_hist3, n-s, 90.16, 155, , 196, , 90, 286, 0.54, 90.16, 286, 0.54, 262, 1205
   u_hist1 to u_hist5, e-w, 64.8, 194, 151, , 95, , 246, 0.79, 64.8, 246, 0.79, 384, 1764
   u_hist3 to u_hist7, e-w, 64.8, 130, 151, , 95, , 246, 0.53, 64.8, 246, 0.53, 0, 0
   u_hist5 to u_hist7, n-s, 90.16, 137, , 196, , 90, 286, 0.48, 90.16, 286, 0.48, 78, 105
   u_hist2 to u_hist1, n-s, 292.56, 616, , 636, , 288, 924, 0.67, 292.56, 924, 0.67, 211, 547
   u_hist3 to u_store2, n-s, 80.96, 227, , 176, , 79, 255, 0.89, 80.96, 255, 0.89, 43, 57
   u_hist6 to u_hist5, n-s, 292.56, 535, , 636, , 288, 924, 0.58, 292.56, 924, 0.58, 6, 18
   u_hist7 to u_store3, n-s, 80.96, 131, , 176, , 79, 255, 0.51, 80.96, 255, 0.51, 553, 1429
   u_store0 to u_store1, e-w, 100.88, 131, 231, , 148, , 379, 0.35, 100.88, 379, 0.35, 219, 609
   u_store1 to u_store2, e-w, 100.96, 154, 231, , 149, , 380, 0.41, 100.96, 380, 0.41, 165, 234
   u_store2 to u_store3, e-w, 100.96, 112, 231, , 149, , 380, 0.29, 100.96, 380, 0.29, 53, 140
   u_store4 to u_store0, n-s, 120.06, 110, , 261, , 119, 380, 0.29, 120.06, 380, 0.29, 5, 11
   u_store4 to u_store5, e-w, 100.88, 143, 231, , 148, , 379, 0.38, 100.88, 379, 0.38, 118, 210
   u_store5 to u_hist1, e-w, 175.2, 337, 395, , 258, , 653, 0.52, 175.2, 653, 0.52, 131, 250
   u_store5 to u_hist3, e-w, 175.2, 389, 395, , 258, , 653, 0.6, 175.2, 653, 0.6, 68, 90
   u_store5 to u_store1, n-s, 120.06, 227, , 261, , 119, 380, 0.6, 120.06, 380, 0.6, 373, 991
   u_hist0 to notch edge, e-w, 61.96, 34, 141, , 91, , 232, 0.15, 61.96, 232, 0.15, 0, 0
   u_hist2 to notch edge, e-w, 61.96, 112, 141, , 91, , 232, 0.48, 61.96, 232, 0.48, 29, 38

The router takes 20% off every layer, so a ratio above 0.8 already fills a channel in its terms. Well below
that lie the bay east of the notch (0.39 north to south and 0.22 east to west, 844 nets on 3,850 tracks), the
channels round the west column of the west history block (``u_hist0`` to the notch edge 0.15, ``u_hist0`` to
``u_hist4`` 0.22, ``u_hist4`` to ``u_hist6`` 0.26), the north band over ``u_hist4`` and ``u_store3`` (0.37
and 0.51 in the revision), and the channels of the store column. Between ``u_store0`` and ``u_store1``,
``u_store1`` and ``u_store2``, ``u_store2`` and ``u_store3``, ``u_store4`` and ``u_store5``, and ``u_store4``
and ``u_store0``, 37 to 51 um would keep the ratio at 0.8, against 100.88 to 120.06 um now. Below the history
blocks there is less: the channel from ``u_hist2`` to the notch edge needs 37 um of its 61.96 um, and those
from ``u_store5`` to ``u_hist1`` and ``u_hist3`` need 113 and 131 um of their 175.2 um, so the west block can
move south by about 25 um and the east block by about 45 um. The bay's north and south traffic needs 180 um
of its 370 um width.

The north band must grow. Over ``u_hist6`` 243 nets cross 234 tracks of the revision (1.04), over ``u_hist5``
236 (1.01), between ``u_hist5`` and ``u_hist7`` 227 cross 230 (0.99) and between ``u_hist4`` and ``u_hist6``
209 (0.91). In the base the same cuts stood at 0.46 to 0.54. The band offers 3.7 free tracks per micron of
height, so the cut over ``u_hist6`` needs 66 um to hold its nets at all and 82 um at 0.8, 19 um more than the
revision leaves. Moving the north SRAMs about 20 um south fits the room found above. The band holds 1,816 of
the route's 6,720 overflowing edges (6,207 of 22,165 tracks). The next channels that run east and west, the
history blocks' cross channels, cannot take the band's excess: they are near full in the base already
(``u_hist2`` to ``u_hist6`` 0.76, ``u_hist1`` to ``u_hist5`` 0.79) and carry the largest overflows of the
revision (698 edges and 3,305 tracks, 384 edges and 1,764 tracks). Of the channels that run north and south,
only ``u_hist3`` to ``u_store2`` lies above 0.8 (0.89, 227 nets on 255 tracks) and needs 90 um against
80.96 um.

Some channels with low ratios overflowed in the revision all the same (``u_hist7`` to ``u_store3`` at 0.51
with 553 edges, ``u_store5`` to ``u_store1`` at 0.60 with 373). The cut counts only what passes through a
channel. It does not see wires that run along it to the SRAM pins on its edges, or the revision's own
placement, which differs from the base's. The router's own cut (GRT-1285, 850 nets over 752 tracks) uses a
region and a track count of its own and is not reproduced here. Tracks between the core and the die edge
are left out.

``make channel-budget`` writes the table from the base's routed DEF and the revision's last congestion
report. The budget above is from the base of ``f91a11a`` and the global route of R1 fixed.

Own floorplan
-------------

The macros are not frozen in the revision, so ``flow/strip_floorplan.py`` places them again inside the
revision's outline by the base's floorplan rules (channels of 60 um or flush with the core edge, the corner
zones, port-0 corners toward the engines, SRAM tops on the 6.9 um grid) and writes the macro places, the
cross-channel caps and the bus points into ``build/flow/strip/floorplan``. ``flow/strip.tcl`` then moves the
macros, derives rows and taps anew around them and builds the grid with the base's scripts. A new rule came
from the first trial: a macro edge with its 2 um halo must not cross a met5 strap, since the grid builder
then cuts the strap and adds one of its own in the channel, which can reach the block's edge as a new supply
pin. ``flow/strip.tcl`` now fails on any supply pin that the base does not have. Each trial ran the base's
placement stages, the clock tree and global route with 8 threads; the pictures below are drawn from the
routes' congestion reports by ``flow/congestion_map.py``.

The budget asks for 82 um of north band above the west history block, where the revision leaves 62.88 um.
That block stands on the notch with the 60 um channel below it, so it can move south only onto the notch's
edge. The store column and the east block have room to give, so the trials lowered them and moved the unit
groups that gathered in the band:

.. list-table::
   :header-rows: 1

   * - Run
     - Macro places
     - Bus points
     - Edges short of free tracks
   * - R1 fixed (``STRIP_VARIANT=strip``, the flow's)
     - every macro at the base's place, the base's rows and taps
     - the base's
     - 940
   * - sv1
     - west block flush on the notch's top edge (band 124.98 um above it), the column's upper pair 20.7
       and 55.2 um lower (band 118.08 um)
     - group 4 in the band over the column, group 5 beside the east block's cross channel
     - 728, but the block's top edge at 1463.74 um falls under the VDD strap at 1464.04 um, and the grid
       builder added a VSS strap to the west edge, a supply pin the base lacks
   * - sv2
     - west block kept, east block 55.2 um lower and 20.7 um east (band 104.28 um, cross channel 78.6 um,
       63.5 um between it and the notch corner, but no channel left under it toward the gap), column's
       upper pair lower
     - groups 6 and 7 both in the gap between the blocks
     - 2,227, with the notch corner at 394%
   * - sv3
     - column's upper pair lower only
     - groups 6 and 7 in the gap
     - 1,795, notch corner at 347%
   * - sv4
     - column's upper pair lower only
     - as the base's, the band's groups in the middle of the band
     - 2,293; the router's cut: 888 nets over 692 tracks above the east block
   * - sv5
     - every macro at the base's place, rows and taps derived anew
     - the band's groups in the middle of the band
     - 1,719
   * - strip, first run
     - as R1 fixed
     - the band's groups in the middle of the band
     - 1,426
   * - sv6 (``--keep-macros --band-need 82``)
     - every macro at the base's place, the base's rows and taps
     - groups 5 and 6, whose band above the history blocks is under the 82 um of the budget, in the channels
       below those blocks (bus tree 5.70 mm against 7.49 mm)
     - 2,455; the router's cut: 1,085 nets over 914 tracks round the east block and the band above it

Rows sv5 and "strip, first run" hold the macros of R1 fixed and differ from it only in rows, taps or in bus
points a few tens of microns lower, yet leave 1,426 and 1,719 edges against 940. Taking the two groups out of
the band altogether (sv6) shortened the bus but left more overflow, since the units' wires to the engines
and the register file still cross the band. At 57% on met1 to met4 the revision's global
route moves by that much with small changes of placement, so no margin is left to plan with. Every trial
leaves the notch corner and the history blocks' cross channels over capacity. Lowering the east block
brings its band back but closes the channel below it, through which the bay reaches the gap between the
blocks, and the corner then overflows three to four times over. The flow keeps the base's places
(``STRIP_PLAN_ARGS = --keep-macros``), the only arrangement that reproduces 940.

.. image:: strip_congestion.png
   :width: 400

Gcell edges over capacity in the revision's global route (R1 fixed): horizontal overflow in red, vertical
in yellow, brighter where further over; the SRAMs in grey. The base's own route at the end of its repairs,
drawn the same way, shows the same places at a lower level (``base_congestion.png``).

A base with a wider band
------------------------

The third attempt changes the base. ``flow/floorplan.py`` sizes the band as the strip plus 60 um; with 90 um
the revision keeps 90 um of band, above the 82 um of the budget. The box is limited to 6.81 mm2 by the
outline goal and the east half has no width to spare, so the wider band comes from the notch and from the
other channels. Two such bases were taken to global route in a build folder of their own, from the same
netlist:

.. list-table::
   :header-rows: 1

   * - Base
     - Outline
     - North band
     - Edges short of free tracks in the base's own route
   * - signed off
     - box 3194.70 x 2129.76 um, notch 1299.50 x 1047.20 um (20%)
     - 122.72 um
     - 10
   * - band margin 90 um, notch a fifth
     - box 3194.70 x 2129.76 um, notch 1334.00 x 1020.00 um; the east block 19.8 um from the notch corner
     - 148.08 um
     - 551, notch corner at 257%
   * - band margin 90 um, notch 19.5%
     - box 3186.88 x 2124.32 um, notch 1301.34 x 1014.56 um
     - 150.42 um
     - 197, the mouth of the channel between the south pair and the column at 154%

Neither base routes, so neither was taken further, and the signed-off base stands. A wider band leaves the
base short of tracks in the channels that gave the room, as the budget's low ratios there are for wires that
cross them, not for those that run along them to the SRAM pins.

Configuration held where it is used
-----------------------------------

The first three attempts worked on the supply of tracks. The fourth asked what the nets across the failing cuts
are. ``make cut-classes`` (flow/cut_classes.py) takes every net that crosses a cut of the channel budget in the
base's routed DEF, follows it through buffers and inverters, and through logic cones where an end is
combinational, to the registers and ports at its ends, and gives it one class. It then removes the classes
that a configuration bus would take over (unit configuration, the channel table of ``cap_ctrl`` and the engines'
configuration) and adds the bus's own nets where its planned tree crosses the cut: 18 write nets and the 5 nets
of the gather chain twice. The table below is its output for the cuts whose revision ratio is above 0.6, and
for the router's failing cut (GRT-1285: 850 nets across the edge of the area from (1366.2, 1980.3) to (3194.7,
2069.9) um), counted once on the base's placement and once on the revision's.

.. csv-table::
   :header: channel, nets, frequency bus, unit config, channel table, engine config, timestamp, unit symbols, history SRAM, store SRAM, capture, APB, scan, clock and reset, other, revision tracks, revision ratio, removed nets, added bus nets, ratio after

   "north band, u_hist4 to u_hist6 (e-w)", 209, 62, 40, 0, 0, 0, 0, 0, 0, 0, 0, 12, 18, 77, 230, 0.91, 40, 0, 0.73
   north band over u_hist6 (e-w), 243, 82, 74, 0, 0, 0, 0, 4, 0, 1, 0, 9, 16, 57, 234, 1.04, 74, 28, 0.84
   north band over u_hist5 (e-w), 236, 63, 56, 1, 2, 0, 3, 4, 2, 3, 13, 9, 9, 71, 234, 1.01, 59, 28, 0.88
   "north band, u_hist5 to u_hist7 (e-w)", 227, 103, 73, 0, 0, 0, 0, 1, 1, 0, 0, 8, 12, 29, 230, 0.99, 73, 28, 0.79
   north band over u_hist7 (e-w), 193, 56, 52, 0, 0, 0, 1, 1, 2, 0, 0, 6, 7, 68, 234, 0.82, 52, 28, 0.72
   "north band, u_hist7 to u_store3 (e-w)", 193, 66, 91, 0, 0, 0, 0, 0, 0, 0, 0, 8, 14, 14, 230, 0.84, 91, 28, 0.57
   u_hist2 to u_hist6 (e-w), 187, 0, 1, 0, 0, 0, 0, 74, 0, 13, 0, 9, 3, 87, 246, 0.76, 1, 28, 0.87
   u_hist1 to u_hist5 (e-w), 194, 0, 11, 1, 2, 0, 0, 82, 18, 12, 0, 8, 3, 57, 246, 0.79, 14, 28, 0.85
   u_hist2 to u_hist1 (n-s), 616, 72, 72, 12, 1, 1, 3, 14, 11, 121, 94, 74, 28, 113, 924, 0.67, 85, 0, 0.57
   u_hist3 to u_store2 (n-s), 227, 22, 32, 0, 0, 0, 4, 0, 46, 0, 0, 6, 12, 105, 255, 0.89, 32, 28, 0.87
   "router's cut, area (1366.2, 1980.3, 3194.7, 2069.9)", 525, 71, 133, 1, 3, 0, 11, 12, 3, 4, 62, 35, 39, 151, 798, 0.66, 137, 28, 0.52
   "router's cut on the revision's placement, area (1366.2, 1980.3, 3194.7, 2069.9)", 861, 213, 192, 0, 0, 0, 0, 2, 3, 0, 80, 48, 39, 284, 798, 1.08, 192, 28, 0.87

With the planned bus, two cuts of the north band stay above 0.8: over ``u_hist5`` at 0.88 and over ``u_hist6`` at
0.84. What is left on them is mostly the frequency bus (63 and 82 nets, the branches to the three unit groups
that stand in the band) and the nets inside those groups. Before the trial the APB pins were also moved from
the middle of the north edge to the gap between the history blocks, where the bridge and the register file
sit, and the frequency bus was given a branch buffer below each history block's vertical cross channel, so
that the band's groups take their branch up that channel (the survey of obstacle-avoiding rectilinear Steiner
minimum trees, section II, buffering-aware construction). The change itself kept the register map, the
restart, drop and abort rules and the 13-cycle latency. Each unit held its ``CENTER`` and ``ENABLE``, each
engine the ``AA_SEL`` of its units and a copy of the access addresses and threshold, and ``cap_ctrl`` the
channels, all written over an 18-wire bus in three beats and read back over a 5-wire chain. A write reached the
unit, its engine and ``cap_ctrl`` in one cycle, w = s + 4. A review of the changed specification found eight
faults, among them a late acknowledge that could end the bridge's next transfer after an APB reset at its
minimum length, and the growth of the outline with the netlist. Both were fixed before the third trial. The
RTL, the flow changes and the specification of the change are kept on the branch ``config-bus-2`` (commit
``7ca946b``), and the sign-off bench passed on it (16 of 16) before its trials.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``base-cfg-1``
     - configuration bus, register file's bus drivers in the gap
     - global route of the base 183 gcell edges short; the outline grew with the cells to 3207.12 x 2137.92 um, over the outline goal
   * - ``base-cfg-2``
     - APB pins over the gap, branch buffers on the frequency bus, no acknowledge to a request withdrawn by an APB reset
     - 59 edges short, all at the junction of the channels at the notch corner, where the front end crowded round the bus root; same grown outline
   * - ``base-cfg-3``
     - outline held at the freeze's, placement density capped at 30% in a 200 um square round the notch corner, ``GATE`` and the unit enables held once, a 4-bit chain
     - 0 edges short; detailed route with no violation and 5.30 m of wire; placed cell area 1.0973 mm2 against 1.0917 (+0.52%), utilization 52.34%; setup -0.746 ns on the routed layout before repair (the read data of ``u_hist1``, at the middle block's crossing), and the repair stage left 7 router violations at that crossing
   * - ``strip-cfg-3``
     - the revision from ``base-cfg-3``'s routed layout, 22 rows
     - utilization 57.60%; its first global route left 1,634 edges short (940 for the signed-off base's revision), and the router's failing cut moved to the area from (1828.5, 945.3) to (3194.7, 1890.6) um, 1,788 nets on 1,519 tracks
   * - ``base-cfg-4``, ``strip-cfg-4``
     - as ``base-cfg-3`` without the branch buffers (branch ``config-bus-3``, commit ``046c2a8``)
     - base: 1 edge short, detailed route with no violation, 5.33 m of wire; revision: 989 edges short, its failing cut the area from (1828.5, 945.3) to (3194.7, 1980.3) um, 1,737 nets on 1,503 tracks

The routed ``base-cfg-3`` measured against the signed-off base gives the north band's cuts as follows (nets in
the base's routed DEF, ratio against the revision's tracks).

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets before
     - Ratio before
     - Nets after
     - Ratio after
   * - north band, ``u_hist4`` to ``u_hist6``
     - 209
     - 0.91
     - 226
     - 0.98
   * - north band over ``u_hist6``
     - 243
     - 1.04
     - 191
     - 0.82
   * - north band over ``u_hist5``
     - 236
     - 1.01
     - 162
     - 0.69
   * - north band, ``u_hist5`` to ``u_hist7``
     - 227
     - 0.99
     - 235
     - 1.02
   * - north band over ``u_hist7``
     - 193
     - 0.82
     - 197
     - 0.84
   * - north band, ``u_hist7`` to ``u_store3``
     - 193
     - 0.84
     - 177
     - 0.77

The cuts over ``u_hist5`` and ``u_hist6`` fell as planned, but the two cuts at the band's groups rose, since the
groups' own nets and the bus's branch between groups 5 and 4 still run along the band, and the revision's
overflow spread over the whole die (runs/strip4_congestion.png, of ``strip-cfg-3``). The branches through the
cross channels crowded the middle block's crossing, where the engine and the SRAMs' port-0 corners sit: without
them the revision came to 989 edges, near the 940 of the signed-off base's revision and as far from the gate.
The fourth attempt therefore missed too. The
base keeps its signed-off RTL and layout, and the change was not taken.

.. image:: strip4_congestion.png
   :width: 480

Fifth attempt: no north band
----------------------------

All four attempts kept the rule that a band along the north edge holds no macro. The fifth withdraws it
(doc/plan.rst, Second revision): the north SRAMs, both history blocks and the store column's upper pair, stand
at the north core edge, the band's area goes into the channels below them, and the RTL is unchanged.
``flow/floorplan.py --candidate N`` writes each candidate, ``make floorplan-trial`` judges it
(``flow/floorplan_trial.sh``), and ``flow/trial_summary.py`` writes the figures below into ``trial.json``. Each
trial ran in a build folder of its own from the same working tree, 8 threads a run, and the six were run a
second time from the final scripts with the same figures.

- Candidate 1 (``nb-c1``): the history blocks and the store column's upper pair 117.3 um higher, tops at
  2105.3 um, 5.42 um below the core edge and 1.14 um clear of the VDD strap centred at 2110.04 um; every other
  macro at release 1.0's place. The west channel (above the notch) grows from 62 to 179 um, the room under the
  east block from 175 to 293 um and the channel between the store column's pairs from 101 to 218 um. The APB
  pins stand over the gap between the history blocks, and the bus points of the three groups of the old band
  go under the east block (group 4) and into that gap (groups 5 and 6, group 7 between them).
- Candidate 2 (``nb-c2``): as candidate 1, with the east history block 99.82 um further west (gap 193 um,
  channel to the store column 181 um).

The sliver above each flush SRAM holds a hard placement blockage and, while the grid is built, a met4
obstruction. On both candidates' layouts the floorplan check passed (720 items on ``nb-c1`` placed and 721 on its
revision with its clock tree, which read 57.07% utilization by the plan's definition; 716 and 717 on
``nb-c2``), and ``make
check-floorplan-bad`` on ``nb-c1`` showed each new rule failing once on a bad input made from the good one:

.. code-block:: text

   pass good input: exit 0, 0 failures
   pass strap across an edge: exit 1, FAIL u_store1.u_sram keeps its edges and their 2.0 um halo clear of met5 straps (strap at 952.44 to 955.64 um) (1 failures in all)
   pass top off the sram grid: exit 1, FAIL u_hist4.u_sram top edge at 2104.30 um lies 0.8 um above a multiple of 6.9 um (3 failures in all)
   pass row inside a blockage: exit 1, FAIL blockage (2487.22, 2105.30) to (3180.44, 2110.72) holds no row (ROW_BAD) (1 failures in all)
   pass tap inside a blockage: exit 1, FAIL blockage (2487.22, 2105.30) to (3180.44, 2110.72) holds no tap (TAP_BAD) (1 failures in all)
   pass met4 strap inside a blockage: exit 1, FAIL blockage (2487.22, 2105.30) to (3180.44, 2110.72) holds no met4 strap (1) (1 failures in all)
   pass flush blockage missing: exit 1, FAIL blockage (2487.22, 2105.30) to (3180.44, 2110.72) is a hard placement blockage of the layout (1 failures in all)
   7 passed, 0 failed

(The strap case puts the unmoved ``u_store1`` under the rule: its top, at release 1.0's place, meets the met5
strap at 954.04 um, as does ``u_store5``'s. The rule covers the SRAMs that move.)

Against release 1.0 the base of candidate 1 loses the 194 met4 supply pin shapes of the north edge above the flush
SRAMs and gains none; every other supply shape is unchanged. In each revision, derived from its base's
database after the clock tree, the north SRAMs move down 69 um (tops at 2036.3 um, 14.58 um below the new edge,
the smallest grid step that keeps the strap rule), and the pin comparison against its base passed on all six
trials (575 shapes of 238 pins: 445 kept, 122 moved with the edge by 59.84 um, 8 ceded). The stream pins
(1039.0 to 1085.3 um) lie inside the revision's channel between the store column's pairs (953.0 to 1102.3 um).

Global routes, placed setup at ss with the fitted parasitics, and the frequency bus tree from the floorplan
script (gcell edges short of free tracks at the first and the last global route call; the revision's route
stops at its first call):

.. list-table::
   :header-rows: 1

   * - Trial
     - Base: edges short, first / end
     - Base placed setup
     - Bus tree, base / revision
     - Revision: edges short
     - Revision's tightest gcell
     - Router's failing cut in the revision
   * - ``nb-c1``, candidate 1
     - 0 / 0
     - +0.303 ns
     - 3.88 / 3.83 mm
     - 1,325
     - 263% at the notch corner
     - 809 nets over 720 tracks, area (2359.8, 0) to (3194.7, 945.3): the store column's lower pair and the store channel
   * - ``nb-c2``, candidate 2
     - 0 / 0
     - +0.464 ns
     - 3.93 / 3.88 mm
     - 3,745
     - 1,169% at the notch corner
     - 1,669 nets over 1,345 tracks, area (1262.7, 0) to (3194.7, 1642.2): the east block's lower row and everything south-east
   * - ``nb-t1``, candidate 2 with a 42.78 um shift
     - 0 / 0
     - +0.233 ns
     - 3.90 / 3.85 mm
     - 836
     - 471% at the notch corner
     - 439 nets over 404 tracks, area (2497.8, 0) to (3194.7, 538.2): ``u_store0`` and the channel to ``u_store1``
   * - ``nb-t2``, candidate 1, group 1 under the east block
     - 0 / 0
     - +0.246 ns
     - 3.31 / 3.25 mm
     - 2,577
     - 285% at the notch corner
     - 1,323 nets over 1,192 tracks, area (1932.0, 945.3) to (3194.7, 1414.5)
   * - ``nb-t3``, as ``nb-t1``, east lower row 27.6 um lower
     - 0 / 0
     - +0.315 ns
     - 3.88 / 3.87 mm
     - 1,458
     - 581% at the notch corner
     - 855 nets over 723 tracks, the area of ``nb-c1``
   * - ``nb-t4``, as ``nb-t3``, west lower row 13.8 um lower
     - 0 / 0
     - +0.315 ns
     - 3.88 / 3.87 mm
     - 1,315
     - 818% at the notch corner
     - 422 nets over 391 tracks, the area of ``nb-t1``

Every base routed globally with no edge short, met the placed setup bound (-0.5 ns) and kept the bus tree
far below release 1.0's 7.6 mm, since the groups of the old band now stand near the root. No revision came
within the gate of 20 edges. Total global route wire grew from base to revision by 2% to 8% (``nb-c1``: 6.69 to
7.25 m), on 8.8% fewer tracks; the placer read 58% of its free area filled in the base and 68% in the
revision, and raised its target density to 0.82 to spread the crowded spots.

Channel budget from each base's global route (``make channel-budget BUDGET_FROM=grt``), nets that cross each cut
against the revision's free tracks on its own layout, with the revision's overflowing gcell edges inside each
channel's area in brackets (the entry cuts are lines and hold none). Counts from guides read high at SRAM pin
edges, where a guide ends in the gcell of the cut:

.. list-table::
   :header-rows: 1

   * - Cut
     - ``nb-c1``
     - ``nb-c2``
     - ``nb-t1``
     - ``nb-t3``
     - ``nb-t4``
   * - west channel, east mouth
     - 319 / 409 = 0.78
     - 315 / 409 = 0.77
     - 276 / 409 = 0.67
     - 255 / 409 = 0.62
     - 329 / 359 = 0.92
   * - west crossing, south / north / west / east entry
     - 0.40 / 0.95 / 0.48 / 0.89
     - 0.87 / 0.77 / 0.47 / 1.02
     - 0.71 / 0.75 / 0.48 / 0.92
     - 0.74 / 0.83 / 0.47 / 0.90
     - 0.51 / 0.86 / 0.51 / 0.80
   * - east crossing, south / north / west / east entry
     - 1.09 / 1.13 / 0.75 / 0.78
     - 0.82 / 1.08 / 0.83 / 0.69
     - 0.65 / 1.06 / 0.96 / 0.79
     - 0.80 / 1.12 / 0.81 / 0.78
     - 0.58 / 0.99 / 0.84 / 0.60
   * - west block's cross channel, east arm (``u_hist2`` to ``u_hist6``)
     - 0.79 (425)
     - 0.81 (458)
     - 0.83 (463)
     - 0.80 (513)
     - 0.71 (314)
   * - east block's cross channel, west arm (``u_hist1`` to ``u_hist5``)
     - 0.54 (111)
     - 0.72 (527)
     - 0.72 (367)
     - 0.64 (317)
     - 0.59 (595)
   * - gap between the blocks (``u_hist2`` to ``u_hist1``)
     - 0.65 (553)
     - 0.81 (222)
     - 0.60 (370)
     - 0.77 (48)
     - 0.66 (525)
   * - east block to store column (``u_hist3`` to ``u_store2``)
     - 1.16 (584)
     - 0.60 (3)
     - 0.69 (28)
     - 0.81 (826)
     - 0.67 (244)
   * - room under the east block (``u_store5`` to ``u_hist1``)
     - 0.71 (157)
     - 0.81 (91)
     - 0.71 (248)
     - 0.88 (126)
     - 0.79 (383)
   * - store channel (``u_store5`` to ``u_store1``)
     - 0.87 (202)
     - 0.73 (295)
     - 0.73 (89)
     - 0.83 (246)
     - 0.76 (140)

The classification of the router's failing cut (``make cut-classes``) names the store SRAM interface as the
largest class on ``nb-c1``, ``nb-t1``, ``nb-t3`` and ``nb-t4`` (184 to 240 nets of 286 to 877), and nets without a
named function on ``nb-c2`` and ``nb-t2``; the unit configuration is never the largest (46 to 209 nets). The
configuration bus of the fourth attempt therefore stays out.

Reading the maps and cuts, trial by trial:

- ``nb-c1``: overflow at the east block's crossing and its dead-end upper vertical channel, the west block's
  cross channel towards the gap, the notch corner, the 81 um channel from the east block to the store column
  (1.16 of its tracks) and the store pairs' channels (runs/strip5_c1_congestion.png).
- ``nb-c2``: the wider channel to the store column cleared (0.60), but the east block's lower-left SRAM stood over
  the notch corner, where all traffic between the bay and the gap turns, and the corner reached 1,169%
  (runs/strip5_c2_congestion.png).
- ``nb-t1`` names the first cause, the channel from the east block to the store column, and keeps the second
  clear: the block moves west by 42.78 um only, so its west edge stays at the notch corner's x (1318.82 um).
  The channel came to 0.69 and the revision to 836 edges, the best of all five attempts
  (runs/strip5_t1_congestion.png). What remains is spread: the two cross channels' arms next to the gap (463 and
  367 edges), the gap, the east block's upper vertical channel and the store pairs' channels, and the router's
  cut at ``u_store0``, where 499 nets of the revision's placement cross 399 tracks against 286 of the base's.
- ``nb-t2`` names the failing cut of ``nb-c1``, with group 1's register inside it (112 frequency bus and 145
  configuration nets across it on the revision's placement); moved under the east block, the group crowded
  that room and the channel beside it instead (2,577 edges).
- ``nb-t3`` names the arm of the east block's cross channel (367 edges in ``nb-t1``) and widens that channel to
  92.4 um as the plan allows; the room under the block lost the same 27.6 um and the revision rose to 1,458.
- ``nb-t4`` adds the west block's arm (463 edges) and widens its channel to 78.6 um; the west channel's mouth
  rose to 0.92, above the 0.8 it is held to, and the revision came to 1,315.

Each change relieved the cut that it named and moved the overflow to the region that gave up the room. The
revision's 5% more utilization by the plan's definition is 10 points in the placer's terms (58% to 68% of its
free area), and at that fill the channels around the crossings, the gap and the store pairs all run out of
met1 to met4 tracks together. The fifth attempt missed as well: its best revision, ``nb-t1``, left 836 edges
short of free tracks against the gate of 20. The base stays at release 1.0, whose layout the working tree's
flow rebuilds unchanged (floorplan, placed, clock tree and routed DEFs identical to those of commit
``3d12104``; the repair stage was not run again), and the candidates stay available as options of the
floorplan script.

Sign-off's frozen check, whose pin_order item has a 'tool:' row in signoff/pending, was tried again with
signoff 1.6d on the revision of ``nb-t1`` from a copy of the revision's configuration whose start is that
trial's base after the clock tree (``--only frozen``): pin_order read 72 changes, the converter pins on the
notch's top edge again named by the box (``adc_i[0]`` "was bottom edge after the corner, is top edge after
``prdata[5]``"), now also ordered among the APB pins that stand above them over the gap. The logic item failed
on that start as well (2,088 changes, the first at a unit's clock gate); that start is not the final layout
that the revision's configuration names, and the cause was not examined.

Layout of the better base, ``nb-c1`` after placement, with the groups coloured as in the README's picture:

.. image:: strip5_c1_base.png
   :width: 480

Revisions of ``nb-c1``, ``nb-c2`` and ``nb-t1`` after their global routes, overflowing gcell edges over the macros:

.. image:: strip5_c1_congestion.png
   :width: 400

.. image:: strip5_c2_congestion.png
   :width: 400

.. image:: strip5_t1_congestion.png
   :width: 400

Timing figure at global route
-----------------------------

The flow's estimate at global route reads -1.439 ns on 37 endpoints where the routed layout reads +0.270 ns.
It follows the guides of the last incremental routes of the repairs, which detour on crowded gcells: the worst
paths are two to twenty cells long with 0.75 to 1.8 ns of wire, one of them an SRAM output to the register
beside it. The placement estimate with the per-layer parasitics fitted to sign-off's extraction tracks the
routed figure (+0.333 against +0.270 ns), so that estimate judges a run before routing, and the global
route's figure judges only its overflow.

Open
----

The revision is not routed and not signed off. Its best global route of five attempts leaves 836 gcell edges
short of free tracks against a gate of 20, on a base without the north band (``nb-t1``, Fifth attempt); on the
signed-off base's macro places it left 940. What limits it is room for wires: the strip takes 8.6% of the
routable area, and at the revision's fill the channels round the crossings, the gap between the history blocks,
the notch corner and the store pairs' channels run out of met1 to met4 tracks together, so that every change
of the macros so far moved the overflow instead of removing it. Neither a floorplan of its own, a base with a
wider band, a base that held the configuration at its users, nor a base without the north band got within the
gate.
