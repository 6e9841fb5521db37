Upland-RX integration
=====================

Upland-RX is delivered as one flat hard block, ``upland_rx``, in sky130 (sky130_fd_sc_hd) on a notched outline. Its signal pins are on met2 and met3, and its supply pins on met4 and met5. The block comes in two revisions. The base is signed off. The second revision cedes a strip of height h = 59.84 um (22 rows) along the whole north edge to the chip and keeps everything else in place. It is placed and has its clock tree, but it is not routed yet (runs/strip.rst), so its outline and pins below are final and its timing and drop figures are not yet available. This page gives what the chip's integrator does with either revision. The ports and registers are specified in the interface document, and the floorplan and clocking in the design plan.

Coordinates are in um from the lower left corner of the bounding box, which is the origin of every view.

Outline
-------

The outline is a rectangle less a notch at its south-west corner. The notch belongs to the converter's neighbour. The abstract obstructs every layer from nwell to met5 over the notched outline, so the chip routes around the block and not across it, and may place and route in the notch.

On the layer of each pin, signal or supply, the obstruction leaves a channel open from the pin to the edge that the pin faces, so that the chip's router reaches every pin on its own layer from outside. The channel is wider than the pin on every side by the layer's spacing to a wide shape, 0.28 um on met2, 0.40 um on met3 and met4 and 1.60 um on met5, and a wire that lands on the pin keeps that spacing to the obstruction. At the notch pins the channel also spans the gap between the outline and the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Second revision
   * - bounding box
     - 3194.70 x 2129.76
     - 3194.70 x 2069.92
   * - notch
     - x from 0 to 1299.50, y from 0 to 1047.20
     - unchanged
   * - vertices, counterclockwise from the notch corner on the south edge
     - (1299.50, 0), (3194.70, 0), (3194.70, 2129.76), (0, 2129.76), (0, 1047.20), (1299.50, 1047.20)
     - the same, with 2069.92 in place of 2129.76
   * - area
     - 5.443 mm2
     - 5.252 mm2

The strip height h is a whole number of 2.72 um standard-cell rows, derived in the design plan (Second revision).

Pins
----

Signal pins are 1 um deep and lie on routing tracks. On the outer edges they touch the die edge. On the two notch edges they stand off the edge by 0.28 um on met2 and 0.40 um on met3, because the block's router takes the notch as an obstruction on every layer. The chip's wire to such a pin crosses that gap inside the outline.

Supply pins are 2 um deep and lie where a met4 or met5 strap of the block's grid meets the edge, on the outer edges and on the notch edges alike. Where the grid itself ends a strap at the die edge, the abstract holds that end as a second, shallower shape inside the same pin (0.3 um deep on met4, 1.6 um on met5).

.. list-table:: Pins of the base by edge
   :header-rows: 1

   * - Edge
     - Signal ports
     - Signal layer
     - Supply pins of each rail
   * - north, y = 2129.76
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``, from west to east
     - met2
     - 58 on met4
   * - east, x = 3194.70
     - ``cap_data``, ``cap_valid``, ``cap_last``, ``cap_ready``
     - met3
     - 31 on met5
   * - south, y = 0
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - met2
     - 9 on met4
   * - notch, vertical, x = 1299.50
     - ``clk``, ``rst_n``, ``adc_valid``, ``adc_q``, from the notch corner down
     - met3
     - 15 on met5
   * - notch, horizontal, y = 1047.20
     - ``adc_i``
     - met2
     - 23 of ``VDD`` and 24 of ``VSS`` on met4
   * - west, x = 0
     -
     -
     - 16 on met5

In the second revision every north pin, signal and supply, lies lower by exactly h, with the same x, layer and order. The west and east met5 pins whose straps lie above the new north edge are ceded with the strip. The highest straps are ``VDD`` at y = 2110.04 and ``VSS`` at y = 2076.04, and the next ones lie 68.0 um lower, so the strip of 59.84 um takes one pin of each rail from each of the two edges, 8 shapes in all. Every other pin keeps its shape and place. ``flow/compare_pins.py`` checks these rules on the DEF of each revision, supply shapes included (``make pin-report``). On the placed revision it passed with 445 shapes kept, 316 moved by 59.840 um and those 8 ceded.

The tables below list every pin shape of the base abstract, with runs of one bus or one supply at a single pitch shown as one row. They are generated from ``upland_rx.lef`` by ``flow/lef_pins.py`` (``make pin-table``) and are not edited by hand.

.. include:: integration_pins_base.rst

Supply and static drop
----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. The grid has met4 straps 1.6 um wide at a pitch of 54.28 um per rail, running north to south outside the SRAMs, and met5 straps 3.2 um wide at a pitch of 68.0 um per rail, running west to east across the whole core. The SRAMs' supply rings (``vccd1``, ``vssd1``) are joined to the met5 straps inside the block.

The static drop was analysed with the met5 pins as the only sources. The chip must therefore connect every met5 pin, both on the west or notch edge and on the east edge, since each met5 strap is fed at its two ends. The met4 pins can be connected as well, but the analysis did not count them.

The limit is 3% of 1.8 V, 54 mV per rail, from the chip's supply to every cell. The block's own share was measured in release 2.3's release run (runs/release.rst, Release 2.3) at 303.6 mW on the workload, with each SRAM modelled at 5 mW.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Figure
     - Base
   * - drop in the block, ``VDD``
     - 17.7 mV, 0.98%
   * - drop in the block, ``VSS``
     - 18.3 mV, 1.02%
   * - share left for the chip's grid up to the met5 pins, on the worse rail
     - 35.7 mV, 1.98%
   * - design bound of the block, from the plan
     - 39 mV, which leaves 15 mV for the chip's grid

The SRAM power is an estimate, so the chip's grid should be planned for the 15 mV that the block's design reserves. The 35.7 mV is the share that the measured base actually leaves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Drives
   * - ``clk``
     - notch vertical edge, met3, centre (1300.40, 1037.34)
     - 10 ns in ``func``, 40 ns in ``shift``
     - every register but the 89 on ``pclk``, and the SRAMs
   * - ``pclk``
     - north edge, met2, centre (1520.99, 2129.26), and (1520.99, 2069.42) in the second revision
     - 40 ns in both modes
     - the APB bridge and the ``irq`` synchronizer, 89 registers

The two clocks are asynchronous to each other, and every crossing between them is synchronized inside the block.

The port budgets count from the mean clock arrival at the block's registers, which lies later than the clock pin by the insertion delays below. The chip's clock tree is balanced against these delays, and the timing models carry them in their arcs.

.. list-table:: Clock insertion at the registers
   :header-rows: 1

   * - Figure
     - Corner
     - Base
   * - ``clk`` mean arrival
     - ss_100C_1v60
     - 3.381 ns
   * - ``clk`` mean arrival
     - tt_025C_1v80
     - 1.886 ns
   * - ``clk`` mean arrival
     - ff_n40C_1v95
     - 1.265 ns
   * - ``pclk`` mean arrival
     - ss_100C_1v60
     - 0.910 ns
   * - ``pclk`` mean arrival
     - tt_025C_1v80
     - 0.523 ns
   * - ``pclk`` mean arrival
     - ff_n40C_1v95
     - 0.359 ns
   * - ``clk`` skew over all registers
     - ss_100C_1v60
     - 0.537 ns
   * - port skew, the largest distance of a register on a port path from the mean arrival
     - ss_100C_1v60
     - 0.137 ns
   * - clock slew at the register clock pins
     - tt_025C_1v80
     - 106 ps

The figures come from release 2.3's release run (runs/release.rst, Release 2.3). The second revision's tree is built again, and its sign-off figures wait for its routed layout.

Port budgets
------------

A budget is the part of the period that the chip uses outside the block. An input budget of 3.5 ns means that the data reaches the port at most 3.5 ns after the clock edge at the block's registers. An output budget of 5.0 ns means that the chip needs 5.0 ns after the port before that edge. The minimum delay is 0 on every port. The chip holds each input until the clock edge at the block's registers, and each output holds its value until that edge. The constraints drive every input with ``sky130_fd_sc_hd__buf_4`` and load every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - ``clk``
     - input 3.5 ns
     - input 10.0 ns
   * - ``cap_ready``
     - ``clk``
     - input 5.0 ns
     - input 10.0 ns
   * - ``cap_data``, ``cap_valid``, ``cap_last``
     - ``clk``
     - output 5.0 ns
     - output 10.0 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input 18.0 ns
     - input 10.0 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output 18.0 ns
     - output 10.0 ns
   * - ``scan_in[0]`` to ``scan_in[14]``
     - ``clk``
     - input 2.5 ns
     - input 10.0 ns
   * - ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     - output 2.5 ns
     - output 10.0 ns
   * - ``scan_in[15]``
     - ``pclk``
     - input 10.0 ns
     - input 10.0 ns
   * - ``scan_out[15]``
     - ``pclk``
     - output 10.0 ns
     - output 10.0 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk`` and ``pclk``
     - held at 0, input 2.5 ns to ``clk`` and 10.0 ns to ``pclk``
     - held at 1, input 10.0 ns to both
   * - ``rst_n``
     - none
     - at most 10.0 ns from the port
     - at most 40.0 ns from the port
   * - ``presetn``
     - none
     - at most 40.0 ns from the port
     - at most 40.0 ns from the port

The reset bounds cover the asynchronous assertion and have no hold check. Release is timed inside the block behind the reset synchronizers.

Resets
------

Both resets are low active. Each asserts asynchronously and releases through a two-flip-flop synchronizer on its own clock, ``rst_n`` on ``clk`` and ``presetn`` on ``pclk``. The chip brings the block up as follows.

#. Hold ``rst_n`` and ``presetn`` low and start ``clk`` and ``pclk``.
#. Keep both resets low for at least 4 ``pclk`` periods (160 ns) with both clocks running. The order in which they rise is free.
#. Start APB transfers more than 3 ``pclk`` cycles after ``rst_n`` rises. A transfer that starts earlier can complete with ``pslverr`` high, and a write is then lost.
#. Count converter samples from core cycle 0, the third rising edge of ``clk`` after ``rst_n`` rises.

The same minimum length applies to every later reset. ``rst_n`` alone clears the core and the store, and the APB side goes on answering with ``pslverr``. ``presetn`` alone clears the APB bridge, holds ``pready`` and ``irq`` low, and leaves the core working. In ``scan_mode`` both synchronizers are bypassed, so the resets reach the registers straight from the ports.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, none of its links inverts, and it holds registers of one clock only.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0
     - ``clk``
     - 1,320
   * - 1 to 14
     - ``clk``
     - 1,319
   * - 15
     - ``pclk``
     - 89

The 16 chains hold 19,875 flip-flops. To shift, the tester holds ``scan_mode`` and ``scan_en`` at 1 and ``rst_n`` and ``presetn`` at 1, and runs ``clk`` and ``pclk`` at 25 MHz. The channel units' clock gates take ``scan_en`` as their test enable, so every unit shifts. The shift simulation of the final base netlist ran ``pclk`` a quarter period behind ``clk`` and moved every chain bit for bit.

Two modes are timed, ``func`` and ``shift``. A capture cycle, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not timed as a mode of its own.

Hand-off views
--------------

``make views`` writes the views of each revision's final layout into ``build/flow/handoff/base`` and ``build/flow/handoff/strip`` and reads each one back. The second revision has no routed layout yet, so only the base's views exist. Its abstract, with the final outline and pins (238 pins, 761 shapes), is written from its layout with the clock tree by ``make strip-abstract`` into ``build/flow/handoff/strip_placed``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Left out
   * - ``upland_rx.gds``
     - the final layout with the SRAMs, pin shapes on both the pin and the drawn datatype
     -
   * - ``upland_rx.lef``
     - outline, pins with their antenna figures, and an obstruction on every layer used, over the notched outline, open from each pin to the edge on the pin's layer
     - all inner geometry
   * - ``upland_rx.v``
     - gate-level netlist with the SRAMs
     - fill, decap and tap cells, and supply connections
   * - ``upland_rx.pg.v``
     - the same netlist with its supply connections
     - fill, decap and tap cells
   * - ``upland_rx_ss_100C_1v60.spef``, ``upland_rx_tt_025C_1v80.spef``, ``upland_rx_ff_n40C_1v95.spef``
     - parasitics, extracted by sign-off's extractor with the kit's maximum, nominal and minimum rules and contact resistances
     -
   * - ``upland_rx_func.sdc``, ``upland_rx_shift.sdc``
     - the two modes as resolved on the routed clock tree, with the port budgets against the registers at the mean arrival
     - the library name on the driving cells
   * - ``upland_rx_ss_100C_1v60.lib``, ``upland_rx_tt_025C_1v80.lib``, ``upland_rx_ff_n40C_1v95.lib``
     - timing models in the ``func`` mode, one corner each, without driving cells on the inputs
     - the ``shift`` mode, and exceptions with ``-to`` or ``-through``, which are the crossings' ``set_max_delay`` and ``set_false_path -hold``

``make pin-access`` tries the abstract of each revision in OpenROAD as the chip's router, and ``make pin-access-one ABSTRACT=file`` tries one. The block is placed as a fixed macro in a die 156.4 um larger on every side, two periods of the tracks' common pitch of 78.2 um, so that its pins stay on the top's tracks. Each signal pin is wired to a top pin of its own shape and layer on the die edge that it faces, and the top is routed globally and in detail. The run fails unless the router reports no violation and every wire joins its two pins. On both revisions all 236 nets were routed with no violation, in 9 s each. An earlier abstract that obstructed the pins too stopped the router at the first notch pin, with no access point (runs/pin_access.rst).

The timing models carry the ``func`` derates (5% on cells and nets, 10% on the SRAMs), so a chip that derates the block again counts them twice. Scan timing at the chip is taken from the netlist, the parasitics and ``upland_rx_shift.sdc``, since no model holds the ``shift`` mode.

The SRAMs have a typical view only, so their delays at ss and ff are estimates. No port path passes through an SRAM, and the estimate reaches the models only through the SRAMs' clock-pin load on the tree.

Release 1.1
-----------

Release 1.1 changes the candidate rule for a run of two equal best positions at the start of a unit's candidate window (interface document, Matching and capture). It was made as an ECO on release 1.0's final layout, so what the chip sees of the block changes only as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.0
   * - outline, pins and supply shapes
     - none: sign-off's frozen check keeps the pins, outline, placement and clock tree of release 1.0's layout
   * - abstract LEF
     - none in its outline, pins and obstructions; the antenna figures of ``scan_out[12]``, whose chain takes added registers, grow (met4 partial area 198.4 to 208.9 um2)
   * - netlist, parasitics, SDC and timing models
     - written again from the ECO's layout, with 170 cells added and 4 removed inside the correlator engines
   * - records
     - a capture from a run of two at the window's first position, with a matching third position, is a quarter symbol later in phase and timestamp, and its payload is read from the later phase
   * - busy and abort windows
     - for such a capture, a quarter symbol later than in release 1.0: a candidate decided in that quarter counts in ``DROP_BUSY``, and a ``UNIT_CFG`` write of its unit in it aborts the capture

Software that compares records with release 1.0's can expect the difference above and no other. Ports, registers, latency, throughput and the record format are unchanged.

Release 1.2
-----------

Release 1.2 adds 1,503 spare cells to release 1.1's final layout for metal-only changes (runs/spares.rst). The function is release 1.1's.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.1
   * - outline, pins and supply shapes
     - none: sign-off's frozen check keeps the pins, outline, placement and clock tree of release 1.1's layout, with the 123 spare flip-flops as new clock sinks
   * - abstract LEF
     - none in its outline, pins and obstructions; the antenna figures of 11 pins change (``rst_n``, ``adc_valid``, seven converter data pins, ``prdata[6]`` and ``prdata[17]``), whose nets the router moved while routing the spares' nets
   * - netlist, parasitics, SDC and timing models
     - written again from the spares base's layout; the ``clk`` chains 0 to 14 take 1 to 18 more flip-flops each (120 in all), and the ``pclk`` chain 15 takes 3
   * - power
     - 301.02 mW on the workload against 300.23 mW, with the same estimate for the SRAMs


Release 1.3
-----------

Release 1.3 bounds a capture on the advertising channels at 11 words when ``CAP_LEN`` is above 11, so that a
length field above 37 bytes on those channels, as in a corrupted packet, no longer lengthens a capture (interface document, Release 1.3: capture length on the
advertising channels). It was made on release 1.2's final layout by rewiring 22 of its spare gates into the
capture controller, with wires and vias of met1 to met4 alone (runs/lenbound.rst).

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.2
   * - function
     - the capture length on channels 37 to 39, as the interface document states; registers, record format,
       latency and throughput are unchanged
   * - masks
     - met1, via, met2, via2, met3, via3 and met4 (GDS layers 68/20, 68/44, 69/20, 69/44, 70/20, 70/44 and 71/20) differ, and every other layer and datatype is as in release 1.2 (``make masks-lenbound``), so these seven masks are made again
   * - outline, pins, supply shapes and abstract LEF
     - none: the same 238 pins, shapes, antenna figures and obstructions
   * - netlist
     - the same 103,403 instances and cell types, with spare gates of the capture controller wired into its logic
   * - timing models
     - the same pins and arcs. The clock-to-output delay of ``scan_out[7]`` grows by up to 52 ps at ss, 27 ps at
       tt and 12 ps at ff, since its register, ``length_limit[1]`` at the end of chain 7, now drives the change's
       new wires. Every other arc changes by at most 1.85 ps (the Liberty of both releases' views, compared arc by
       arc)
   * - SDC
     - the same constraints; the converter ports' budgets take another reference register with the same delays


Release 2.0
-----------

Release 2.0 is release 1.3's function with the slicer mended: each symbol is sliced at the midpoint of the upper and lower envelopes of the symbol sums, so the threshold follows the carrier offset and not the data (design plan, Channel unit). It is a new layout by the base flow, not a change on release 1.3's layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.3
   * - function
     - the payload of a clean packet is read as sent, where release 1.3 read isolated bits next to runs of equal bits inverted; ports, registers, record format, latency and throughput are unchanged
   * - masks
     - every mask, since the layout is new
   * - outline, pins and supply shapes
     - none: the same outline and the same 238 pins and 769 shapes (the pin tables below, generated from release 2.0's abstract, are unchanged)
   * - abstract LEF
     - the same outline, pins and obstructions; the pins' antenna figures come from the new routing
   * - netlist
     - synthesized anew (88,808 cells in synthesis) and proved equal to the RTL; it holds no spare cells, so release 1.2's spares and metal-only changes on them are gone
   * - scan
     - 16 chains of 19,715 flip-flops, 1,308 or 1,309 on each ``clk`` chain and 89 on the ``pclk`` chain
   * - timing models and SDC
     - written again; the ``clk`` insertion at ss is 3.874 ns, and the port budgets are unchanged
   * - power and drop
     - 301.9 mW on the workload, and 0.97% and 1.01% static drop
   * - second revision
     - the same strip of 22 rows (59.84 um), the same outline and pins; it is built to its clock tree and not routed

Release 2.1
-----------

Release 2.1 is release 2.0's function with the slicer's envelopes restarted at 0 in the quiet between packets, so that a packet that follows one at the opposite carrier offset within a few tens of microseconds is read as after the interframe space (design plan, Channel unit). It is again a new layout by the base flow.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 2.0
   * - function
     - a clean packet that starts 5 us or more after the end of one at the opposite offset on the same unit is captured with the distance and payload that it gets after 150 us; ports, registers, record format, latency and throughput are unchanged. The bits of a record's last word after the packet's last CRC bit, which hold no sent bit, now read 1 where quiet follows the packet
   * - masks
     - every mask, since the layout is new
   * - outline, pins and supply shapes
     - none: the same outline, 238 pins and 769 shapes
   * - abstract LEF
     - the same outline, pins and obstructions; the pins' antenna figures come from the new routing
   * - netlist
     - synthesized anew (89,714 cells in synthesis) and proved equal to the RTL; no spare cells
   * - scan
     - 16 chains of 19,843 flip-flops, 15 of 1,316 or 1,317 and the ``pclk`` chain of 89
   * - timing models and SDC
     - written again; the ``clk`` insertion at ss is 3.544 ns, and the port budgets are unchanged
   * - power and drop
     - 300.7 mW on the workload, and the static drop above
   * - utilization
     - 53.68% at the base and 59.07% in the revision by the design plan's definition, against 52% and 57%
   * - second revision
     - the same strip of 22 rows (59.84 um), the same outline and pins; it is built to its clock tree and not routed

Release 2.2
-----------

Release 2.2 is release 2.1's function with the slicer's envelopes restarted at 0 at every silent quarter-symbol, one in which the gate drops all four valid samples of a cycle, in place of release 2.1's eighth quiet symbol sum in a row (design plan, Channel unit). A packet that follows one at the opposite carrier offset is then read as after the interframe space once two cycles without a carrier separate their signals. It is again a new layout by the base flow.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 2.1
   * - function
     - a clean packet whose signal starts 8 samples or more after the end of the signal of one at the opposite offset on the same unit is captured with the distance and payload that it gets after 150 us, where release 2.1 needed a gap of about 4 us from the end of the first packet's last bit; ports, registers, record format, latency and throughput are unchanged. With ``GATE`` below its reset value of 96, cycles inside packets at large offsets can be silent (at 80, from 175 kHz), and each restarts the envelopes
   * - masks
     - every mask, since the layout is new
   * - outline, pins and supply shapes
     - none: the same outline, 238 pins and 769 shapes
   * - abstract LEF
     - the same outline, pins and obstructions; the pins' antenna figures come from the new routing
   * - netlist
     - synthesized anew (88,635 cells in synthesis) and proved equal to the RTL; no spare cells
   * - scan
     - 16 chains of 19,875 flip-flops, in the lengths above
   * - timing models and SDC
     - written again; the ``clk`` insertion at ss is 3.366 ns, and the port budgets are unchanged
   * - power and drop
     - 299.5 mW on the workload, and the static drop above
   * - utilization
     - 53.51% at the base and 58.89% in the revision by the design plan's definition, against 52% and 57%
   * - second revision
     - the same strip of 22 rows (59.84 um), the same outline and pins; it is built to its clock tree and not routed

Release 2.3
-----------

Release 2.3 is release 2.2's function with the slicer's envelopes restarted at 0 only at a quarter-symbol in which every cycle is silent or one valid sample lies 1024 or more from the channel's center, in place of release 2.2's quarter with one silent cycle (design plan, Channel unit). Clean packets at low levels keep their threshold through the packet, and a packet whose signal starts right after the end of one at the opposite carrier offset is read as after the interframe space where the phase steps between the two signals. It is again a new layout by the base flow.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 2.2
   * - function
     - a clean packet at 160 to 200 LSB with 0.5 LSB rms of noise at up to 150 kHz from the channel's center is read with every payload bit as sent, where release 2.2 misread bits next to runs at 150 kHz either side; a clean packet whose signal starts 0 to 7 samples after the end of one at the opposite offset on the same unit is captured with the distance and payload that it gets after 150 us, unless the two signals meet at an unchanged phase (about 3% of such junctions; the README's known weaknesses); a ``GATE`` of 72 to 96 makes no quarter inside a clean packet silent at offsets up to 250 kHz, where release 2.2 restarted the envelopes inside packets below 96; ports, registers, record format, latency and throughput are unchanged
   * - masks
     - every mask, since the layout is new
   * - outline, pins and supply shapes
     - none: the same outline, 238 pins and 769 shapes
   * - abstract LEF
     - the same outline, pins and obstructions; the pins' antenna figures come from the new routing
   * - netlist
     - synthesized anew (90,278 cells in synthesis) and proved equal to the RTL; no spare cells
   * - scan
     - 16 chains of 20,003 flip-flops, in the lengths above
   * - timing models and SDC
     - written again; the ``clk`` insertion at ss is 3.381 ns, and the port budgets are unchanged
   * - power and drop
     - 303.6 mW on the workload, and the static drop above
   * - utilization
     - 53.97% at the base and 59.39% in the revision by the design plan's definition, against 52% and 57%
   * - second revision
     - the same strip of 22 rows (59.84 um), the same outline and pins; it is built to its clock tree and not routed

Second revision
---------------

The second revision gives the chip the north strip and changes the block only as far as that needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Second revision
   * - outline
     - as given above
     - north edge lowered by h
   * - north pins, signal and supply
     - on y = 2129.76
     - lower by exactly h, with the same x, layer and order
   * - west and east met5 pins
     - 16 and 31 per rail
     - those above the new north edge ceded
   * - every other pin
     -
     - unchanged in shape and place
   * - met4 and met5 straps
     -
     - in their base places below the new north edge
   * - planned utilization
     - 52%
     - 57%
   * - netlist
     - synthesized from the frozen RTL, repaired after routing, proved equal to the RTL
     - the base's final netlist with its own sizing and buffering, proved equal to it and to the RTL

The SRAMs keep the base's places in the revision, and 62.9 um of the north band remain above the highest SRAM. Other macro places were tried and routed worse. The revision's best global route leaves 940 gcell edges short of free tracks, where the base's left 10, so it is not routed and not signed off (runs/strip.rst). A trial that held the configuration at its users behind a narrow bus did not come nearer (989 to 1,634 edges), and the block's RTL and pins are those of the signed-off base. Its clock insertion, skew and static drop are to be measured in its own sign-off run.

The revision's pin tables below are generated by ``make pin-table`` from its abstract, the same way as the base's. Until the revision is routed, that abstract comes from its layout with the clock tree (``make strip-abstract``), whose outline and pins are final. Every pin shape of the revision against the base's, with the verdict kept, moved or ceded, is in runs/strip_pins.txt (``make pin-report``).

.. include:: integration_pins_strip.rst
