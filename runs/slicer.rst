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

Release 2.0 is therefore not made. Two trials outside the tree followed, from the same placement:

- A stronger density screen (20%, reaching 180 um east of the root) gave 52 edges short at global route and was not routed.
- Half the global route's capacity on met1 to met4 withheld over the notch corner and ``u_hist1``'s corner (1280 to 1380, 1030 to 1140 um, by ``set_global_routing_region_adjustment`` before global route) gave 12 edges short, and the first detailed-route call ended with 635 violations at the same places, against 639 without it; it was stopped.

The notch corner holds the pins of ``clk``, ``rst_n`` and ``adc_valid`` on the notch's side within 16 um of the corner and the converter pins on both of its edges, whose nets all leave through it. Not tried yet: a bus root further from the corner, which changes the bus tree, and pins of the corner moved along the notch edges, which the chip's floorplan would have to take.

Not run on release 2.0: the repaired and final layout, the full sign-off, the views, the scan, store-full and gate-level runs on a final netlist, and the revision.

CI on a clean clone of ``b4680b6`` with an empty HOME (``.ci/run``, 53 minutes) passed every step: the flow through detailed routing in 2,775 s (global route 15 edges short; placed setup +0.235 ns; routed setup +0.178 ns and hold +0.079 ns; 29 router violations against the 29 listed; the routed netlist proved equal to the RTL in 20 s), the model tests but the length sweep (89 s), scenarios, unit benches, latency, four-state, the slicer check on release 1.3's slicer, and sign-off's lock, design, bench (12 runs, 42 s in all), coverage and mutants:

::

    PASS  mutants      2 of 2 items passed, 961 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: survivor 19 (all): rtl/corr_engine.sv:604: u_corr0.stage8_index[1] stuck at 1 in 'run_start[stage8_index]', in the logic of u_corr0.collect_start
            note: survivor 26 (all): g_unit[18].u_unit.offset[52] stuck at 0 in 'memwr_v2', in the logic of g_unit[18].u_unit.gated
    9 passed, 0 failed

Survivors 19 and 26 have no test that catches them yet. In 26, bit 1 of one lane's gated sample is held at 0, an error of 2 in one sample of 400 in a symbol sum, which the slicer's sum without its low 3 bits rarely shows.

