Slicer mend and release 2.0
===========================

Cause
-----

Release 1.3 sliced each symbol sum against E, the mean of all symbol sums with a time constant of eight symbols. E follows the data as well as the carrier offset. After a run of equal bits it lies far toward that run's level, and a bit of the run's sign that the Gaussian filter leaves short, because it follows an opposite bit, falls on the wrong side. The reference model computed the same arithmetic, so the bench agreed with the RTL and no scenario saw the fault. The first packet of the scenario ``clean_packets`` (channel 12, header 0x42 with length 20, first symbol 64 samples into a quarter-symbol, no offset) came out of release 1.3's model with payload bits 23, 27, 76 and 108 inverted (bit b of word j counted as 32 j + b).

Rule
----

The mend slices at the midpoint of an upper and a lower envelope of the symbol sums (doc/plan.rst, Channel unit). Each envelope moves a quarter of the way to a sum beyond it and decays towards the sums inside it with a time constant of 64 symbols, and both work on the symbol sum without its low 3 bits.

The first form tried kept the means of the sums decided 1 and decided 0, and read every bit of clean packets that each followed a restart. With packets one after another on the same unit it lost a packet at -150 kHz that came 150 us after one at +150 kHz: the silence between them is decided 0, so the mean of the sums decided 1 stayed at the first packet's level, and the second packet's preamble and access address were read all 0. On the scenarios of the bench it lost 2 of the 34 packets of ``workload`` and 3 of the 11 of ``r6_two_addresses``, each the second of a pair at opposite offsets. The envelopes decay in such a gap, so that no level is left where an earlier packet put it.

A sweep of the reference model outside the repository compared the rules on clean packets of 0 to 66 bytes with random symbol phase, half of them with the symbol boundary on a quarter-symbol mark:

.. list-table::
   :header-rows: 1

   * - Rule
     - Single packets after a restart (0, +-75, +-100, +-150 kHz)
     - Six packets a unit, offsets from 0, +-100 and +-150 kHz, gaps of 150 or 400 symbols
   * - release 1.3, mean of all sums
     - 174 bits wrong in 900 packets at 0 and +-150 kHz
     - 392 bits wrong and 2 packets lost in 2,400
   * - means of the sums decided 1 and 0
     - 0 bits wrong in 7,500 packets at 0, +-100 and +-150 kHz
     - 46 packets lost in 240
   * - envelopes (the mend)
     - 0 bits wrong in 10,500 packets
     - 0 bits wrong and 0 packets lost in 2,400

With 5 low bits dropped the envelopes read 1 bit wrong at +150 kHz in 600 packets, and with 3 or none dropped none. Offsets of +-200 kHz and more lie outside what the gate passes at ``GATE`` 96 and were not judged. The committed checks of the rule are the bench run ``clean_packets`` and the model tests of tests/model (below).

Area and the layout
-------------------

Each form was synthesized for the base flow, which keeps release 1.0's outline, pins and macro places (the outline is sized by the cell area of release 1.0's first synthesis), and taken to global route. The gate before detailed routing is 20 gcell edges short of free tracks.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area with macros (um2)
     - Global route, edges short
   * - release 1.0 (for reference, this machine)
     - 85,395
     - 4,120,273
     - 10
   * - means of decided sums, full width
     - 95,367
     - 4,202,591
     - 226 (failed)
   * - means of decided sums, 5 low bits dropped
     - 89,339
     - 4,140,647
     - 53; detailed routing left 1,499 violations after its first call, at the bus root
   * - envelopes, update in one cycle
     - 97,334
     - 4,193,324
     - 35
   * - envelopes, steps registered
     - 92,561
     - 4,176,720
     - not routed
   * - envelopes, one adder of four operands for S (the mend)
     - 88,822
     - 4,148,721
     - 26; detailed routing still left 178 to 374 violations after three calls, at the bus root, and was stopped
   * - the mend, with the screen round the bus root
     - 88,822
     - 4,148,721
     - 15; detailed routing left 29 violations after six calls

In the one-cycle form the subtraction, the choice of shift and the addition sat in series, and synthesis met the clock with 0.02 ns by building fast adders. Registering the two steps s - U and s - L leaves one adder in each cycle, and their sum is twice the distance above the threshold, so the comparison needs no adder of its own. Forming S in one adder of four operands in place of the two halves removes 20 registers from each unit. The mend adds 3,427 cells and 28,448 um2 to release 1.0's synthesis.

First layout
~~~~~~~~~~~~

The detailed route's remaining violations lay north-east of the bus root, where its wires to the regional registers and the converter's wires meet at the notch corner, under "more nets than tracks". A screen of 40% placement density round the root (60 um west, 40 um south, 90 um east and north of it) took global route from 26 to 15 edges short.

That layout (``make route`` at commit ``b4680b6``, 8 threads) met setup at ss with +0.178 ns and hold at ff with +0.079 ns on sign-off's extraction before repair, with 82 slew and 17 capacitance violators at ss left to the repair. Its 29 router violations lie at the notch corner among the converter pins and at the lower left corner of ``u_hist1``, as the router's last summary gives:

::

    Violations left: 12 Short on met2, 9 Short on met3, 5 Short on met1, 3 Short on met4.
      9 at ( 1297.82 1048.66 ) - ( 1305.32 1052.54 ): more nets than tracks
      7 at ( 1357.00 1125.03 ) - ( 1360.14 1127.17 ): more nets than tracks
      6 at ( 1360.38 1126.87 ) - ( 1362.36 1128.40 ): more nets than tracks

The repair stage (``make eco``) routed the nets of those violations again first, with the diode and detoured nets (437 in all), and then, while violations stayed, only the nets of the violations with new guides (66, then 59, then 70 nets). No round closed the route:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed again
     - Violations after each of its three router calls
   * - first
     - 437
     - 49, 40, 40
   * - second
     - 66
     - 84, 39, 39
   * - third
     - 59
     - 55, 57, 55

The fourth round was stopped. Most of what stays lies at the notch corner, reported as "an obstruction takes the tracks", and at ``u_hist1``'s corner:

::

      16 at ( 1297.36 1046.90 ) - ( 1305.03 1056.46 ): an obstruction takes the tracks
      14 at ( 1350.85 1120.11 ) - ( 1360.06 1128.70 ): more nets than tracks

Two trials outside the tree followed, from the same placement:

- A stronger density screen (20%, reaching 180 um east of the root) gave 52 edges short at global route and was not routed.
- Half the global route's capacity on met1 to met4 withheld over the notch corner and ``u_hist1``'s corner (1280 to 1380, 1030 to 1140 um, by ``set_global_routing_region_adjustment`` before global route) gave 12 edges short, and the first detailed-route call ended with 635 violations at the same places, against 639 without it; it was stopped.

Cause
~~~~~

The two places of the violations are the two ends of one gap: from the core's inner notch corner (1318.82, 1066.24) to the lower left corner of ``u_hist1`` (1361.60, 1128.20), 75 um across. Every net between the block's west part (west of the notch and the channel between the history blocks) and its south part passes it, or goes round the east history block. In that layout 335 nets crossed the line between the two corners, 241 of them driven by buffers of the repair. The bus root stood one grid step inside the corner, and ``flow/bus_registers.tcl`` placed its 71 registers in the rows nearest it within 30 um to either side: a block across the gap itself, from 1298.8 to 1358.8 um, whose pins took the tracks that the crossing nets needed (31 scan flip-flops lay under the first call's five worst places). The margin square of the notch, outside the core at the corner, carried crossing nets as well.

A repair trial outside the tree led the 190 nets with wire and no pin in the margin square and in ``u_hist1``'s halo corner round them, under routing obstructions over both: its first router pass gave 21,482 violations, all about the gap, and it was stopped. The margin square's tracks are part of the gap's capacity, so the demand had to fall.

Bus root moved
~~~~~~~~~~~~~~

``flow/floorplan.py`` now puts the root 120 um east and 10 um north of the core's corner, under ``u_hist1`` and out of the gap, and keeps the 40% screen at the corner itself (commit ``f039f09``). The bus tree is 7.59 mm long, with paths of 630 to 2330 um to the regional registers, against 7.59 mm and 700 to 2440 um with the root at the corner. A fault of the flow showed on the way: the placement's key held only the floorplan database, not the bus points that placement reads, so a trial with only the root moved kept its old placement (commit ``198e2e9`` adds them).

.. list-table:: ``make route`` at 8 threads
   :header-rows: 1

   * - Layout
     - Global route, edges short
     - Router violations
     - Detailed route
     - Setup at ss, hold at ff (ns), extracted, before repair
   * - root at the corner (``b4680b6``)
     - 15
     - 29
     - about 35 minutes
     - +0.178, +0.079
   * - root moved (``f039f09``)
     - 2
     - 0
     - 96 s
     - +0.293, +0.070
   * - root moved, and the converter's sample registers fixed by their pins through global placement (trial outside the tree, 8 threads)
     - 0
     - 0
     - 87 s
     - +0.108, +0.098

The trial with the sample registers held by their pins routed as cleanly with less setup margin, so it was not taken.

Repair
~~~~~~

``make eco`` on the routed layout (7 minutes) put 329 diodes beside SRAM inputs, routed 391 nets again with no router violation left, and took two rounds of repair on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Slew violators at ss
     - Capacitance violators at ss
   * - before
     - +0.293
     - +0.070
     - 46
     - 10
   * - after the first route
     - +0.329
     - +0.070
     - 7
     - 1
   * - round 1
     - +0.331
     - +0.104
     - 2
     - 0
   * - round 2
     - +0.331
     - +0.104
     - 0
     - 0

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` in the working build, started at commit ``5c1e250`` (its revision steps ran with the strip sizing of ``0028ec9``, committed while it ran), gave SIGNOFF PASS for the base (29 checks passed; frozen, rebuilt, levels, faults and record do not apply, the last since the run wrote runs/signoff.csv) in 1,910 s, and 10 of its 11 own steps passed:

::

    PASS  slack        45 of 45 items passed, 606 s
    PASS  drc          3 of 3 items passed, 1892 s
    PASS  lvs          11 of 11 items passed, 1288 s
    figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=88808 die_area_um2=6.8039e+06
    core_area_um2=6.6015e+06 cell_area_um2=1.1449e+06 wire_length_um=5.4536e+06 power_mw=301.93 period_ns=10
    setup_slack_ns=0.33147 hold_slack_ns=0.10688 timed_endpoints=89807 exceptions=20 excepted_endpoints=7754
    max_delays_ns=50
    SIGNOFF PASS upland_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static drop is 0.97% on ``VDD`` and 1.01% on ``VSS``, the clock slew 122.7 ps at tt, the ``clk`` insertion 3.874 ns at ss and its skew 0.478 ns. The step that failed, the revision's logic items, stopped at once with SIGNOFF ERROR, since signoff/upland_rx_strip.toml had no ``[vars]`` entry ``layout`` for ``-D layout=strip/4_cts``. With the entry (commit ``536997a``), the same sign-off command passed equiv and rtl on the revision with its clock tree, and frozen's logic item, with pin_order open on its ``tool:`` row (the same 44 notch pins). The release run on a clean checkout is in runs/release.rst, Release 2.0.

Revision
~~~~~~~~

The revision's strip was first sized from release 2.0's own synthesis, 1.0686 mm2 of cells and taps, 53.22% of the kept outline, which gave 16 rows (43.52 um) instead of the 22 rows (59.84 um) of every earlier release. ``flow/strip_outline.py`` now counts the cell area that sized the outline (``FLOORPLAN_CELL_AREA``, commit ``0028ec9``): 22 rows, 51.88% at the base and 57.09% in the revision. The revision's pins then compare as before (``make pin-report``: 769 shapes of 238 pins, 445 kept, 316 moved with the north edge by 59.84 um, 8 ceded, 0 failed), and the pin tables generated from both abstracts equal the committed ones.

``make strip-grt`` on release 2.0's base (8 threads, outside the tree's build) left 492 gcell edges short of free tracks against the gate of 20, with the tightest area near the notch corner (1269.6, 1021.2 um) at 243% of what detailed routing can fill; release 1.0's base had left 836 at best. The revision keeps the base's macro places and bus points, the moved root included. It is not routed.

CI
~~

CI on a clean clone of ``6299627`` with an empty HOME (``.ci/run``, 12 minutes; 15 minutes on ``5c1e250``) passed every step: the flow through detailed routing in 336 s (global route 2 edges short; placed setup +0.192 ns and hold +0.048 ns; routed setup +0.293 ns and hold +0.070 ns; no router violation, with no pending row; the routed netlist proved equal to the RTL in 17 s), the model tests but the length sweep (82 s), scenarios, unit benches, capture path, latency, four-state, the slicer check on release 1.3's slicer, and sign-off's design, bench, coverage and mutants, whose survivors were 7, 19 and 26 of the draw of all mutants and 92 of the control draw (``u_hist2``'s read-issued flag). Lock does not apply outside the project's own checkout. Both runs routed the base to the same DEF as the working build.

The first layout's CI, as recorded then:

CI on a clean clone of ``b4680b6`` with an empty HOME (``.ci/run``, 53 minutes) passed every step: the flow through detailed routing in 2,775 s (global route 15 edges short; placed setup +0.235 ns; routed setup +0.178 ns and hold +0.079 ns; 29 router violations against the 29 listed; the routed netlist proved equal to the RTL in 20 s), the model tests but the length sweep (89 s), scenarios, unit benches, latency, four-state, the slicer check on release 1.3's slicer, and sign-off's lock, design, bench (12 runs, 42 s in all), coverage and mutants:

::

    PASS  mutants      2 of 2 items passed, 961 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: survivor 19 (all): rtl/corr_engine.sv:604: u_corr0.stage8_index[1] stuck at 1 in 'run_start[stage8_index]', in the logic of u_corr0.collect_start
            note: survivor 26 (all): g_unit[18].u_unit.offset[52] stuck at 0 in 'memwr_v2', in the logic of g_unit[18].u_unit.gated
    9 passed, 0 failed

Survivors 19 and 26 have no test that catches them yet. In 26, bit 1 of one lane's gated sample is held at 0, an error of 2 in one sample of 400 in a symbol sum, which the slicer's sum without its low 3 bits rarely shows.

