Placed timing on the full RTL
=============================

The runs take the RTL at 32 channel units (85,395 cells and 19,587 registers after synthesis) through
the floorplan and placement, and time the placed design at ss 1.60 V 100 C with the scan flip-flops,
the clock gates, 5% derates and 0.3 ns of setup uncertainty, on ideal clocks. The aim was a worst
setup slack of no less than -0.5 ns at placement.

Floorplan
---------

With the scan flip-flops counted, the cells take 1.010 mm2. The packing of the floorplan script
needed 1.020 mm2 at 52%, because its zone at the notch corner also held the 100 um square beyond
the corner. The architecture asks only for a zone of at least 100 um along both inner edges of the
notch, so the square was dropped from the rule. The east history block then moves 37 um west, its
channel to the store column grows from 53 to 90 um, and the box is derived at 52% as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die box
     - 3194.70 x 2129.76 um
   * - notch
     - 1302.72 x 1047.20 um
   * - core, SRAMs, free area
     - 5.2406, 3.2329, 2.0077 mm2
   * - utilization, planned and measured on the floorplan
     - 51.95%, 51.74%

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (ns)
     - Total (ns)
     - Cell area (mm2)
   * - place-stock
     - stock placement of the flow
     - -0.091
     - -0.24
     - 1.0725
   * - synth-derate
     - synthesis with a 10% late derate
     - -0.576
     - -6.16
     - 1.0792
   * - bus-anchored
     - bus root and regional registers placed by the floorplan
     - -0.490
     - -11.22
     -
   * - stock-repair
     - stock placement, setup repair before legalization
     - +0.207
     - 0
     - 1.0818
   * - bus-anchored-repair
     - both, the flow as kept
     - +0.322
     - 0
     - 1.0850

place-stock met the aim, but the layout did not follow the architecture. The front end went to
the north-west band, 1 mm from the converter pins, and the regional registers of the bus were
scattered, so each unit group was spread along whatever channel its neighbours left. The failing
paths were all inside channel units::

    -0.091  g_unit[31].u_unit.pair_low[0]  -> g_unit[31].u_unit.lane_sum[11]
    -0.043  g_unit[21].u_unit.gated[0][0]  -> g_unit[21].u_unit.pair_low[12]
    -0.037  u_cap_ctrl.store_commit_valid  -> u_pkt_store.used_count[11]

Each is a chain of fa_1 or maj3_1 cells at 0.8 to 1.0 ns a carry, with no wire delay of note. The
stock flow sizes nothing for timing before the clock tree, so these are paths that synthesis left
at its own estimate of the layout (0.16 ns to spare).

synth-derate gave synthesis a late derate 5% above the layout's, to make it build faster adders.
It built different ones, and the placed result was worse (input_freq to gated in unit 31 at
-0.576 ns). The change was taken back.

bus-anchored places the root register block of the bus at the notch corner and one block of
regional registers at each group's point, as the floorplan script derives them, and leaves them
fixed through global placement. The unit groups then gather round their regional register and the
front end stays at the notch corner. The failing paths were the same adder chains, now in units
3, 20 and 28, and the last CORDIC stage into the bus root (-0.440 ns), whose registers can no longer
move towards the arctangent.

The flow now repairs setup on the global placement before legalization (flow/place_repair.tcl).
Sizing 11,678 cells and adding 32 buffers closed every path, at 0.2% of area. The same repair on the
stock placement gave +0.207 ns, so the anchored placement is kept for its layout and its margin.

After the fix the tightest paths are still logic inside the units and the front end (newer_half,
estimate, the two-iteration CORDIC stage), with 8.0 to 8.3 ns of cells and under 0.04 ns of wire.
They are listed with their expressions for the RTL. No RTL was changed.

Checks
------

The floorplan and scan check passes 689 items. Every chain holds one clock (chains 0 to 14 on
``clk``, 1,299 or 1,300 flip-flops each, chain 15 on ``pclk`` with 89), and each of the six
synchronizer first stages (four ``sync2``, two ``reset_sync``, all named ``first_stage``) is followed
in its chain by its second stage. The early sign-off check passes lock, placement, constrained, sdc
and exceptions. The placed netlist is equivalent to the RTL (19 s).
