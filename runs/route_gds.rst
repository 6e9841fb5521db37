Notch pins, congestion and detailed routing
===========================================

These runs start from the kept flow of the clock tree and global route record and take the layout
through detailed routing and the final stage. Each global route run rebuilds the layout from the
floorplan, which takes about 1.5 minutes with 8 threads.

Pins on the notch edges
-----------------------

The router's trial left 83 shorts, one for each converter and clock pin on the notch's inner edges.
The die is a polygon, and the router turns the notch into an obstruction on every layer from li1 to
met5. The pin placer writes each pin 1 um deep from the edge, so its outer side lies exactly on the
obstruction's edge, and touching metal of two nets counts as a short. The pin placer of the flow leaves
the notch edges out for this reason (it reports 2,177 slots dropped at a notch). The check without
routing shows it on the placed layout::

    [WARNING DRT-9950] 83 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: adc_i[0]). No wire mends them.

Moving the pins into the die by 0.14 um gave 83 spacing violations in place of the shorts, and by
0.28 um left the 43 met3 pins in violation. The notch is wider than 3 um, so the wide-metal spacing of
each layer applies. The floorplan script now stands each notch pin off its edge by 0.28 um on met2 and
0.4 um on met3. With that, the check on the placed layout and the detailed routes below report none
of these violations. Pin order, sides and track positions are unchanged, and the floorplan check
accepts the setback and nothing else on those edges.

Congestion
----------

With the pins moved, the kept flow overflowed the platform's 20% reserve by 10,263 tracks, not 6,164
as before, with the east history block's horizontal cross channel the worst region (2,750 tracks).
The cross channels hold the engine's datapath, and the four SRAMs of a block turn their port-0 pins
to them. Every read and write wire runs along the 60 um horizontal channel to the crossing.

The router's log also states how many gcell edges carry more wires than they have free tracks. That
figure is what detailed routing meets, and it stayed between 0 and 4 in every run below. Where an edge
ran short, the router detoured single nets by millimetres (0.43 to 0.50 pF on one net), which shows
as the worst slack of the global route report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one above
     - Over the reserve (tracks)
     - Edges short of free tracks
     - Worst setup (ns)
   * - ``grt-notch-pins``
     - notch pins stood off, otherwise the kept flow
     - 10,263
     - 1
     - +0.148 after repair
   * - ``place-cross-cap-hard``
     - density cap of 40% over both horizontal cross channels, kept through legalization
     -
     -
     - legalization stopped (DPL-0033), taps under the blockage
   * - ``grt-cross-cap-40``
     - the cap removed before legalization
     - 7,721
     - 2
     - -1.237 after repair
   * - ``grt-free-tracks``
     - global route with no reserve
     - 3 over free tracks
     - 3
     - -10.75, one net detoured round the east block
   * - ``grt-vertical-90``
     - vertical cross channels 90 um wide
     - 0 over free tracks
     - 0
     - -1.45, one read data net of ``u_hist5`` detoured
   * - ``grt-cap-20``
     - cap of 20%
     - 4 over free tracks
     - 3
     - -0.59, one read data net of ``u_hist5`` detoured
   * - ``grt-horizontal-80``
     - horizontal cross channels 80 um high
     - 42 over free tracks
     - 26
     - -2.29
   * - ``grt-reserve``
     - 60 um horizontal, reserve of the platform again
     - 7,568
     - 0
     - -0.64

The density cap over the horizontal cross channels took a third of the overflow there. The partial
blockage that holds it serves global placement alone, because the legalizer takes every blockage that
is not soft as a wall. The wider vertical channel gave the crossing room for the wires that run north
and south to the upper SRAMs. A taller horizontal channel relieved the cross channels, but the block
grew by 20 um, the notch lost that height, and the corner round the bus root and the converter pins
overflowed instead (27 of 42 tracks), as in the earlier ``grt-horizontal-cross-100`` run.

Without the reserve the global route had no overflow in ``grt-vertical-90``, but its guides filled the
channels to the last track. Detailed routing of ``grt-cap-20`` in that form took 12 minutes and was
still moving between 30 and 250 violations in its twelfth iteration, so it was stopped. The reserve
stays, and the gate in ``make grt`` now counts the gcell edges short of free tracks, which the router
states after each call. ``grt-reserve`` passes it.

Detailed route and GDS
----------------------

``make route`` on ``grt-reserve`` (8 threads) reached no violation in its 18th iteration, in 14 min 19 s.
It left 5,275,472 um of wire (met1 1,580,252, met2 1,637,273, met3 1,211,126, met4 846,819) and 852,479
vias. No violation lies at the notch, and antenna checks after routing found none. The 77 markers among
cells and supply shapes that the router does not count are those of the placed layout as well, and
were not looked into.

``make final`` first stopped in the GDS merge, because the SRAMs' GDS was not given to the flow. The
configuration now names it (``ADDITIONAL_GDS``). ``flow/gds_pins.py`` copied the top cell's pin shapes to
drawn metal (158 merged shapes on met2 and 78 on met3, all signal pins; the supply pins on met4 and met5
were drawn already). Its first version read the shapes of every cell below the top as well, and was
corrected before the GDS that sign-off reads was streamed again.

The flow's own report after extraction gives a worst setup slack of +0.12 ns (minimum period 9.88 ns),
with 33 pins over the slew limit of 1.5 ns and 3 over their capacitance limit.

Sign-off timing
---------------

``signoff run ... --only slack,electrical`` on the routed layout (2 min 15 s, 8 threads) failed both::

    fail setup/func/ss_100C_1v60: -0.17826 ns (at least 0), u_regfile.access_addr[4]$_DFFE_PP_/Q to u_regfile.read_unit[11]$_DFFE_PP_/D; 2 of 40853 endpoints miss, by 0.1966 ns in all
    fail slew/func/ss_100C_1v60: 44 pins over; worst u_corr1.stage2_bit_index[1]$_DFF_P_/D 2.579 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst rebuffer1438/Y 456.5 fF (at most 360.7)
    fail slew/func/tt_025C_1v80: 5 pins over; worst u_hist1.u_sram/din0[26] 1.651 ns (at most 1.5)

The shift mode shows the same pins. Hold slack is +0.094 ns. Paths that touch the SRAMs rest on their
typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, func at ss
     - -0.178 ns (2 endpoints, -0.197 ns in all)
   * - worst hold
     - +0.094 ns
   * - slew over the limit at ss, tt
     - 44 pins (worst 2.579 ns), 5 pins (worst 1.651 ns)
   * - capacitance over the limit at ss
     - 7 pins (worst 456.5 fF against 360.7 fF)
   * - router violations
     - 0

The setup misses are the register file's read select, whose inverters drive 230 to 240 fF across the
north band. The slew and capacitance misses lie on nets round the east history block's crossing
(``u_corr1``, ``din0[26]`` of ``u_hist1`` and ``u_hist5``), which the router took round the congested
cross channel. No repair ran on the routed layout. The next step is a scripted ECO on the routed
database (repair_design and repair_timing, then an incremental route), and it was not started.

Open points
-----------

- Slew, capacitance and setup at sign-off, as above.
- ``make ci-flow`` still stops at placement. The routed stages were run by hand with ``make route`` and
  ``make final``, with make told not to redo the stages that the edits of ``tools/tools.mk`` touched.
- A full sign-off run was started on this layout and had not finished when this record was written. By
  then it had passed placement, macros (with the run-time SRAM LEFs named under ``[[macro]]``), grid,
  parasitics, corners, clocks, constrained, sdc and exceptions, and failed antenna on one net that the
  router's own check passed::

      fail nets: 1 nets break an antenna rule: net8581 on met4 at u_store4.u_sram/din0[5] (ratio 1378.00, at most 400.00)
- The supply pins on the notch edges were not checked against the notch in the same way as the signal pins.

Clean build
-----------

The flow as committed was then run from an empty build folder by ``make ci`` in a fresh clone. Detailed
routing again ended with no violation, and the routed netlist was proved equal to the RTL in 23 s. The
flow's timer gave different figures from the runs above, which had been reached stage by stage::

    placed:  setup worst -0.081 ns, total -0.081 ns, 1 endpoints; hold worst 0.045 ns
    routed:  setup worst -0.831 ns, total -2.981 ns, 23 endpoints; hold worst 0.099 ns

The placed miss is the register file's read select (``u_regfile.access_addr[3]`` to ``read_unit[24]``,
7.63 ns of cells in 15 levels). Both figures stand in ``signoff/pending`` under ``flow_placed_setup`` and
``flow_routed_setup`` until the routed layout gets its repair. The sign-off run described above read the
layout of the stage-by-stage runs, not this one.
