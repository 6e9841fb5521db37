Quiet restart and release 2.1
=============================

Cause
-----

Release 2.0 slices at the midpoint of an upper and a lower envelope of the symbol sums, each of which decays towards the sums inside it over 64 symbols. A packet at -150 kHz leaves the lower envelope below every level of a packet at +150 kHz, on the far side of that packet's carrier. Through a gap of 8 us and the next preamble it keeps about 80% of its distance, and half of it at the end of the access address. The threshold then lies far below the new packet's center, and its weaker 0 bits, those after a 1, are read as 1. The plan's argument for the envelopes covered only packets 150 us apart.

The reference model shows the same losses as the bench of the fault, in 48 pairs at each gap, half of them -150 then +150 kHz and half the reverse, on unit 2 at channel 22 (``python3 tests/model/run_tests.py test_opposite`` with release 2.0's model):

.. list-table::
   :header-rows: 1

   * - Gap from the first packet's last bit to the second's first
     - Second packets lost, release 2.0
     - Distances of the others, release 2.0
     - Second packets lost, release 2.1
     - Distances, release 2.1
   * - 4 us
     - 22
     - 2 to 4
     - 22
     - 2 to 4
   * - 5 us
     - 22
     - 2 to 4
     - 0
     - 0
   * - 8 us
     - 21
     - 2 to 4
     - 0
     - 0
   * - 12 us
     - 21
     - 1 to 4
     - 0
     - 0
   * - 16 us
     - 10
     - 1 to 4
     - 0
     - 0
   * - 24 us
     - 0
     - 0 to 4
     - 0
     - 0
   * - 32 us
     - 0
     - 0 to 3
     - 0
     - 0
   * - 150 us
     - 0
     - 0
     - 0
     - 0

Rule
----

The envelopes now restart in the quiet between packets (doc/plan.rst, Channel unit). A symbol sum within 64 of zero after the drop of 3 bits is quiet, and at the eighth quiet sum in a row, and every one after it, both envelopes are set to 0 as a restart sets them. With no packet on the channel the gate drops nearly every sample, since no channel center lies within 96 of 0, so the sums are zero. Inside a packet no more than two sums in a row were quiet at offsets up to 225 kHz, in 240 random packets at random symbol phase through the model's front end (test_quiet_sums_inside_packets). A packet whose first bit starts 5 us or more after the end of the one before meets both envelopes at 0 and reads as it does after 150 us. At 4 us the sums of the first packet's tail leave too little quiet, and the second packet is lost as before.

A faster decay alone cannot serve both cases, since a run of 11 equal bits lasts 44 quarter-symbols and must move the far envelope little, while a gap of 8 us and a preamble last only 64. An envelope held within 4,608 of the other (a span clamp, tried with the model outside the tree) changed nothing at any gap, because the envelopes of one packet never span that much in the units of the coarse sum, so the clamp never acted (runs/silent.rst, Rule).

Each unit gains a registered quiet flag beside the two steps and a 3-bit count of quiet sums, which holds at 7. The count clears at a restart and at a sum that is not quiet.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.0
     - Release 2.1
   * - bench run ``opposite_pairs``: pairs at 8, 12, 16, 24 and 32 us in both orders, every payload bit as sent, each second packet at a distance no larger than after 150 us
     - fails with 18 record errors (``tests/slicer/release20_check.sh``)
     - passes, all 20 records at distance 0
   * - bench run ``clean_packets`` on release 1.3's slicer (``tests/slicer/release13_check.sh``)
     - fails, as it must
     - fails, as it must, with 2 record errors
   * - model, test_opposite_offset_pairs (48 pairs a gap)
     - fails
     - passes from 5 to 32 us
   * - model, test_slicer_envelopes (the rule restated, with 7 and 11 quiet sums)
     - fails
     - passes
   * - model, test_clean_sweep
     - 1,200 records, 353,968 bits, none wrong
     - 1,200 records, 353,968 bits, none wrong
   * - unit bench ``chan_unit_tb`` (quiet gaps of 7, 8, 6 and 7, 13, and sums at -64, 63, 64 and -65)
     - fails (22 bits)
     - passes

The unit bench also fails on copies of the RTL with the count's limit at 7 or 9, the bound at 65, either bound moved by one, or a count that a loud sum does not clear. Every case file was generated again. Only the bits after each packet's CRC change, since the quiet after a packet is now sliced against envelopes at 0 and reads as 1.

Layout
------

Release 2.1 is laid out anew by the base flow (``make eco-final``, 8 threads, 16 minutes from synthesis), in release 1.0's outline with release 2.0's floorplan.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.0
     - Release 2.1
   * - synthesis (sign-off's count)
     - 88,808 cells
     - 89,714 cells, 19,843 registers
   * - utilization by the plan's definition
     - 53.22%
     - 53.68% (1.0777 mm2 of cells and taps over 2.0077 mm2)
   * - placed, setup and hold
     - +0.192 ns, +0.048 ns
     - +0.208 ns, +0.046 ns
   * - global route
     - 2 gcell edges short
     - 0 gcell edges short
   * - detailed route
     - 0 violations, 96 s
     - 0 violations, 71 s
   * - routed, setup and hold before repair
     - +0.293 ns, +0.070 ns
     - +0.248 ns, +0.082 ns
   * - repair (``make eco``)
     - 329 diodes, 391 nets routed again, two rounds, +0.331 ns and +0.104 ns
     - 348 diodes, 397 nets routed again, three rounds, +0.301 ns and +0.100 ns

The stage figures are from ``make report-3_place`` and ``make report-5_route`` on sign-off's extraction, and the repair's from its own timer (build/flow/eco.log). The repair's second round read +0.175 ns at ss after its buffers and the third +0.301 ns, with no slew or capacitance violator left.

Utilization
-----------

The base keeps release 1.0's outline and pins, which chip integration holds, so the cells of both slicer mends raise its utilization to 53.68% against the specification's 52%, and the revision's 22 rows to 59.07% against 57%. Both are misses. CI judges both again (``make check-floorplan`` and ``make check-utilization-strip`` in ``make ci-flow``), each against a row of signoff/pending that holds the measured figure, and fails on any higher one. ``make check-utilization-bad`` shows the gate failing with the row 0.01 point below the figure, without the row and with a row that gives no figure.

Revision
--------

``make strip-grt`` on release 2.1's base in the working build (8 threads) left 930 gcell edges short of free tracks against the gate of 20, tightest at (1269.6, 1021.2) um near the notch corner at 257% of what detailed routing can fill, where release 2.0's base left 492. The 22 ceded rows now hold 59.07% by the plan's definition, against 58.57% with release 2.0's cells. The router's summary gave 15,523 tracks over 115%, 10% of the die above what detailed routing can fill, and 1,492 nets to cross the edge of the area east of x = 1828.5 um and north of y = 945.3 um over 1,221 tracks.

The revision stays built to its clock tree, with its logic items, pins (769 shapes: 445 kept, 316 moved by 59.84 um, 8 ceded, 0 failed) and abstract passing in ``make signoff``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the working build, started at commit ``29e9aad``, gave SIGNOFF PASS for the base (29 checks passed; frozen, rebuilt, levels, faults and record do not apply, the last since the run wrote runs/signoff.csv) in 2,057 s:

::

    PASS  bench        16 of 16 items passed, 180 s
    PASS  slack        45 of 45 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 1807 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: survivor 27 (all): g_unit[18].u_unit.offset[52] stuck at 0 in 'memwr_v2', in the logic of g_unit[18].u_unit.gated (Yosys's $memwr_v2, pin DATA, bit 1 of 13)
            note: survivor 92 (control): rtl/hist_ram.sv:30: u_hist2.write_n stuck at 1 in '!select_n && write_n', in the logic of u_hist2.read_issued
    PASS  drc          3 of 3 items passed, 2039 s
    figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=89714 die_area_um2=6.8039e+06
    core_area_um2=6.6015e+06 cell_area_um2=1.1465e+06 wire_length_um=5.39e+06 power_mw=300.68 period_ns=10
    setup_slack_ns=0.30008 hold_slack_ns=0.099145 timed_endpoints=90510 exceptions=20 excepted_endpoints=7944
    max_delays_ns=50
    SIGNOFF PASS upland_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static drop is 0.98% on ``VDD`` and 1.01% on ``VSS``, the ``clk`` insertion 3.544 ns at ss (3.874 ns in release 2.0) and its skew 0.453 ns, the port skew 0.136 ns and the clock slew 116.7 ps at tt. The mutant check caught 28 of 30 and 19 of 20 control mutants. Survivor 27 is release 2.0's survivor 26 under a new number, and release 2.0's survivor 19, in the correlator's start collector, is not among them.

The first attempt at this sign-off failed its design check with "bench/runs: 13 runs (at most 12)", since the pairs then had a bench run of their own; it was stopped, and the pairs joined the ``clean_packets`` run.

CI
--

CI on a clean clone of ``51202b4`` with an empty HOME (``.ci/run``, 979 s) passed all 10 steps: the flow through detailed routing in 479 s, with the base's utilization judged again (53.68% against 52% within 1 point, or up to the 53.68% of ``flow_base_utilization``), the gate seen failing on the three bad pending lists, the revision's utilization (59.07% up to ``flow_strip_utilization``), global route 0 edges short and no router violation; the model tests but the length sweep (163 s); scenarios; unit benches; capture path; latency; four-state; the clean-packet run failing on release 1.3's and on release 2.0's slicer; and sign-off's lock, design, bench, coverage and mutant checks (mutants 977 s).
