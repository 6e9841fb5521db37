Repair of the routed layout
===========================

The first full sign-off run (runs/signoff_full.rst) failed setup by 0.178 ns on the register file's read
select, found 44 slew and 7 capacitance misses at ss on nets round the east history block's crossing, and
one antenna miss on ``net8581`` into ``u_store4.u_sram/din0[5]``. Two fixes were tried: a register stage in
the read select, and a scripted repair of the routed database. The second one was kept.

Register stage in the read select
---------------------------------

The register file registered a one-hot unit select in its decode state and gathered the unit's fields in a
new state, one core cycle later. The sign-off bench passed (16 items). Synthesis gave 84,130 cells, and the
flow's global route then failed (GRT-0116)::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 302% near (1269.6, 1021.2) um.
    With 6057 tracks over 115% and 498 gcell edges short of free tracks ...

The committed RTL had routed with 7,568 tracks over the reserve and no gcell edge short of free tracks.
Here 13,042 tracks were over, 2,717 of them in the 200 um square at the notch corner, where the front end and
the bus root already fill the channels. The new select flops and their and-or gates were placed at that hub
(115 register file cells in the square north-east of the corner, against 41). The change was reverted, and
the RTL was frozen with its earlier content. A rebuild of the reverted RTL gave a routed DEF identical to the
one that sign-off had read.

Scripted repair
---------------

``flow/eco.tcl`` (flow/README.rst) repairs the routed database on parasitics extracted with the kit's
maximum and minimum rules. Before the repair its timer read +0.036 ns of setup where sign-off read -0.178 ns,
so setup is repaired with a margin of 0.3 ns. The first runs were made on a copy of the routed layout with
4 threads, then the stage ran in the build with 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one above
     - Own report: setup ss, hold ff (ns), slew and capacitance misses
     - Sign-off: setup, hold (ns), misses
   * - before
     - routed layout
     - +0.036, +0.058, 43 and 8
     - -0.178, +0.094, 44 + 5 slew, 7 capacitance, 1 antenna
   * - ``eco-one-round``
     - one round of repair, antenna margin 30
     - +0.302, +0.111, 23 and 8
     - not run
   * - ``eco-diode-rounds``
     - three rounds, antenna margin 10
     - +0.302, +0.111, 17 and 1
     - not run
   * - ``eco-first-nets``
     - changed and detoured nets routed again ahead of the rest
     - +0.300, +0.110, 3 and 1
     - +0.192, +0.103, 4 slew, 1 capacitance, 1 antenna
   * - ``eco-pin-diode``
     - diode beside ``u_store4.u_sram/din0[5]``, detoured nets routed again before each round
     - +0.298, +0.110, none
     - +0.202, +0.103, none
   * - ``eco-build``
     - the same stage by ``make eco-final`` with 8 threads
     - +0.298, +0.110, none
     - +0.202, +0.103, none

In the first run the new buffers were routed round whole SRAM blocks (2.4 mm of wire for spans of 100 to
200 um), because the cross channels were full of the wires that the run left in place. Diodes alone then
stacked up to 13 on such nets. Routing the changed nets again with priority (``-first_nets``), together
with every net whose wire is more than 2.5 times its pins' span plus 300 um, cured both.

The antenna miss stayed through every route. The router's check divides all the met4 on a net by all its
gate areas (1,428 on ``net8581``, over four SRAM pins), while sign-off's check reads the met4 piece at
``u_store4`` apart from the via that joins it to the driver (1,378 against 400). Routing the net again gave
the same jog. A diode beside the pin gave 1,395 against a limit of 2,774, and sign-off passed it.

In ``eco-pin-diode`` the stage added 131 hold buffers, 27 repair buffers, 32 diodes and 61 cells of antenna
repair, resized 131 cells and added 1,094 um2 of cell area, and most of its time went to two detailed routes
round one hot spot at the south-west corner of ``u_hist1``. In the build, ``make eco-final`` took 9 minutes
with 8 threads. Sign-off's partial run on the result of ``eco-build``::

    PASS  antenna      1 of 1 items passed, 107 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  slack        45 of 45 items passed, 129 s
    figures: period_ns=10 setup_slack_ns=0.20234 hold_slack_ns=0.10347

The repaired DEF is the same with 4 and 8 threads: ``make eco-final`` in a clean clone after CI's flow, with
8 threads, wrote a DEF equal line for line (dates aside) to the one of ``eco-pin-diode`` and to a rebuild in
the build folder with 4 threads, whose routed base DEF also equalled the one sign-off had first read.

The own report reads setup about 0.1 ns more optimistically than sign-off after the repair, and hold about
7 ps more pessimistically. Hold repair adds buffers even where no hold miss is reported, because of its
margin of 0.05 ns.

Open points
-----------

- The diode's pin list is kept in the script and has to be read again on any new layout.
- A root fix in the main flow (antenna repair after global route with a ratio margin of 30) was tried on the
  global route alone, where it flagged this net and repaired 535 nets; it was not taken through detailed
  routing and is not in the flow.
- The flow's own slack before the repair stays in signoff/pending (``flow_placed_setup``,
  ``flow_routed_setup``), since CI gates the stock stages.
