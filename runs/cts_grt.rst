Clock tree and global route
===========================

These runs continue the kept placement (``bus-anchored-repair``) through the clock tree and global
routing. The constraints are read again behind the tree, and setup and hold are repaired there with a
hold margin of 0.1 ns, at ss for setup and ff for hold.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ps)
     - Skew (ps)
     - Largest slew at a register (ps)
   * - ``clk``
     - 19,526
     - 1,904
     - 2,928 to 3,047
     - 120
     - 165
   * - ``pclk``
     - 89
     - 4
     - 477 to 481
     - 3
     - 136

The SRAM clock pins are sinks of the same tree as their read data registers. At ss the rising edge
reaches ``u_hist0`` at 3.081 ns and its ``rdata`` registers at 3.096 to 3.101 ns, and ``u_store0`` at
3.095 ns against 3.122 to 3.174 ns for its registers. The half-cycle read path from the falling edge
keeps 2.81 ns, and the address path into ``u_hist0`` 8.01 ns for setup and 0.35 ns for hold at ff.
No further setting was needed to balance them.

The repair behind the tree resized 1,008 cells and added 29 hold buffers. Worst setup is +0.206 ns
(``u_regfile.dc_shift`` to ``u_fe_input.loop_i``) and worst hold +0.101 ns.

Global route
------------

The router reports its overflow against capacities that the platform derates by 20% on met1 to met4.
After the repairs that follow global routing (278 buffers for slew and capacitance, 474 hold buffers)
worst setup is +0.111 ns, worst hold +0.103 ns, and 3,022 gcell edges exceed the derated capacity by
6,164 tracks in all. No edge holds more wires than it has free tracks::

    [WARNING GRT-9016] 3831 gcell edges exceed the adjusted capacity by 5280 tracks, and 0 have more wires than free tracks
    [INFO GRT-9011] Tightest area (1380.0, 1131.6) (1407.6, 1159.2) um: 175% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow (tracks)
   * - horizontal cross channel of the east history block, x 1380 to 2000 um
     - 2,190
   * - horizontal cross channel of the west history block, x 380 to 720 um
     - 586
   * - junction of the channel under the east history block with the store column, x 2300 to 2500 um, y 1000 to 1300 um
     - 851
   * - notch corner, round the bus root and the converter pins, x 1200 to 1400 um, y 1000 to 1200 um
     - 769
   * - store channels near group 1, x 2200 to 2600 um, y 380 to 520 um
     - 476

The cross channels carry each engine's SRAM datapath. In the east one the placed registers are
``u_corr1.stage4_previous_word`` and ``stage4_current_word``, ``u_corr1.ram_wdata``, the ``rdata``
registers of ``u_hist1``, ``u_hist5`` and ``u_hist7`` and 453 gates of the read select. The four SRAMs
of a block turn their port-0 pins to that 60 um channel, so 128 read and 40 write and address wires
meet in it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``grt``
     - Overflow (tracks)
     - Result
   * - ``grt``
     - the kept flow
     - 6,164
     - kept
   * - ``grt-cross-90``
     - both cross channels of the history blocks 90 um wide
     - 9,378
     - worse at the notch corner, whose shape follows the block height
   * - ``grt-horizontal-cross-100``
     - horizontal cross channels 100 um, vertical 60 um
     - 11,212
     - cross channels relieved, the corner and the channel under the east block worse
   * - ``grt-density-55``
     - placement density 0.55 in place of 0.60
     - 7,967
     - worse in the store channels
   * - ``grt-root-free``
     - bus root not anchored
     - 7,278
     - corner relieved, cross channels worse
   * - ``grt-engine-anchors``
     - each engine's SRAM port registers anchored at its crossing
     - 13,791
     - the router stopped (GRT-0116), 470 nets short of tracks over the east block's upper half
   * - ``grt-stock-placement``
     - no bus anchors
     - 20,201
     - the router stopped (GRT-0116), 914 nets short of tracks across the east history block

The bus anchors are needed for routing as well as for the layout's structure. None of the changes
removed the overflow. The gate in ``make grt`` fails on it, so ``make route`` and ``make final`` do not
start.

Detailed routing trial
----------------------

Detailed routing was run once by hand on the ``grt`` database (8 threads, 7 min 11 s) to judge the
overflow. It converged from 3,801 violations in the second iteration to 83, with 5,340,692 um of
wire and 851,197 vias. Every one of the 83 is a short between a
converter or clock pin on an inner edge of the notch and the notch itself, which the router takes as
an obstruction::

    [WARNING DRT-9950] 83 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: adc_i[0]). No wire mends them.
    Violations left: 43 Short on met3, 40 Short on met2.
      8 at ( 1238.02 1047.20 ) - ( 1251.04 1047.20 ): an obstruction takes the tracks

The 40 ``adc_i`` pins on the notch's top edge (met2) and the 43 pins on its side edge (``adc_q``,
``adc_valid``, ``clk``, ``rst_n``, met3) each touch the notch along their outer edge, so the overflow
of the global route left no marker of its own. Antenna checks after routing found nothing. Timing and
hold were not read on the routed database.
