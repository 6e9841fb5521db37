Far samples and release 2.3
===========================

Cause
-----

Release 2.2 restarts both envelopes at every quarter that holds one silent cycle, a cycle whose four valid samples all lie outside the gate. That rule fails in two ways.

Inside a clean packet at a low level the discriminator's noise is large enough to carry all four samples of a cycle at the far side of a run past ``GATE``. At 160 LSB with 0.5 LSB rms of noise on each of I and Q this happens in every packet at every offset, and each such cycle restarted both envelopes inside the packet. At the channel's center a threshold at 0 is right, but at 150 kHz either side it lies 150 kHz from the packet's center until the envelopes have settled again, and the bits sliced in that time can be read wrong.

Between two packets that meet with fewer than about 8 samples without a carrier, no whole cycle need be silent. The envelopes then keep the first packet's levels, and a second packet at the opposite offset meets an envelope beyond its own levels on the far side of its carrier, as in release 2.0.

The reference model, with the rule of release 2.2 (``python3 tests/model/run_tests.py test_low_level_packets test_touching_pairs`` with model/unit.py of release 2.2):

.. list-table::
   :header-rows: 1

   * - Case
     - Packets
     - Outcome under release 2.2
   * - four runs of 36 packets at 160 to 200 LSB, a third each at 0 and +-150 kHz, random units and channels
     - 144
     - none lost, 25 misread (107 payload bits), 13 at +150 and 12 at -150 kHz
   * - the same at 150 LSB
     - 144
     - 2 lost, 80 misread (473 bits)
   * - the same at 120 LSB
     - 144
     - 17 lost, 85 misread (983 bits)
   * - pairs at 450 LSB with noise on unit 5 at channel 10, -150 then +150 kHz and the reverse, the second signal 0 to 7 samples after the first
     - 128 second packets
     - 42 lost, 26 at a larger distance than after 150 us of quiet

Rule
----

A quarter is now silent when every one of its 25 cycles is silent, or when one of its valid samples lies outside -1024..1023 of the channel's center, a far sample (doc/plan.rst, Channel unit). The sum of a silent quarter sets both envelopes to 0 at its slice, as before.

In silence the gate drops every sample, so whole quarters of silence are silent as they were. Where a signal ends and the next begins, the discriminator's phase jumps, and the frequency of that sample is far from the channel unless the two phases happen to agree within 1024 of the 65,536 steps either way. A converter input of 0 between the signals gives the offset -C, far from every channel whose center C is -1024 or less, or above 1024. Inside clean packets there is no far sample: the largest offset in the packets of test_no_silent_quarter_inside_packets is 466 at 120 LSB, 355 at 160 LSB and 185 at 450 LSB, at offsets up to 250 kHz, and no quarter in them is silent at ``GATE`` 72, 80, 88 or 96, although up to 8,986 of their cycles are in one setting.

The far limit is a constant. A first version compared each sample with eight times ``GATE``, which took two 17-bit comparators in each lane of each unit and gave 96,289 cells in synthesis (55.57% utilization at placement) against 90,278 with the constant.

What is left is the junction at an unchanged phase. The test signals start every packet at phase 0, and at 150 kHz a packet ends at one of a few phases, so some pairs that touch meet without a phase step: in test_touching_pair_without_phase_step, 4 of the first 62 drawn pairs on channel 10 did, and the second packet of each was lost. With random phases, about 3% of touching junctions would.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.2
     - Release 2.3
   * - model, test_low_level_packets (144 packets at 160 to 200 LSB; 150 and 120 LSB measured)
     - fails: 25 misread
     - passes: 144 records, every bit as sent; 150 LSB 1 packet misread (1 bit), 120 LSB 18 misread (23 bits), none lost
   * - model, test_touching_pairs (128 pairs, every separation 0 to 7 in both orders)
     - fails: 42 second packets lost and 26 worse
     - passes: every packet a record with every payload bit as sent, every second packet at a distance no larger than after 150 us
   * - model, test_touching_pair_without_phase_step
     - fails
     - fails: all four second packets lost (a known weakness, left out of CI)
   * - model, test_opposite_offset_pairs (48 pairs a gap, 1 to 32 us, and 1 to 4 us with 40 units)
     - passes
     - passes; its measured case of signals under 8 samples apart at 1 us gives 1 second packet lost and 1 at distance 4 of 48 (18 lost under release 2.2), both at a junction without a phase step
   * - model, test_no_silent_quarter_inside_packets and test_silent_quarters
     - fail
     - pass
   * - model, test_clean_sweep and test_given_pairs
     - pass
     - pass: 1,200 records, 353,968 bits, none wrong; every given packet at distance 0
   * - bench run ``clean_packets``: 36 packets at 160 to 200 LSB with noise on unit 10, and 32 pairs 0 to 7 samples apart on unit 13, after the earlier parts
     - fails: 47 records differ before their last word (``tests/slicer/release22_check.sh``)
     - passes: 4,241,958 cycles, 157 packets, 156 records
   * - ``tests/slicer/release21_check.sh``, ``release20_check.sh`` and ``release13_check.sh``
     - fail, as they must
     - fail, as they must, with 34, 46 and 27 records differing
   * - unit bench ``chan_unit_tb``
     - fails (55 bits)
     - passes: 1,244 bits checked, 39 silent quarters (17 by a far sample), 35 wrong rules each changing bits

In the bench run, release 2.2's slicer reads 12 of the 24 low-level packets at +-150 kHz and 13 of the 32 second packets of touching pairs worse. Pair 1 of the touching pairs meets at an unchanged phase, and its second packet gets no record in the model or the RTL. The generator allows that one packet no record and prints it, and the bench expects none.

The testbench makes the samples of a packet at another level than 400, or with noise, by the model's arithmetic. A harness outside the tree compared 393,332 samples of 11 packets from both, at levels 1 to 509, in both simulators, and none differed. The unit bench's wrong rules include release 2.2's, the far limit at 8 G, at 512 and at 2048, each limit one step off on either side, and a far sample in one lane, cycle or side left out. Copies of the RTL with the far limit at 512, with ``>`` for ``>=``, with ``<=`` for ``<`` and with release 2.2's slicer each fail it.

Layout
------

Release 2.3 is laid out anew by the base flow (``make eco-final``, 8 threads), in release 1.0's outline with release 2.0's floorplan, as release 2.2 was. Synthesis through detailed routing took 10 minutes on this machine, and the repair of the routed layout 65 minutes with the tie padding of Sign-off below (20 minutes without it).

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.2
     - Release 2.3
   * - synthesis
     - 88,635 cells, 19,875 registers
     - 90,278 cells, 20,003 registers
   * - utilization by the plan's definition
     - 53.51%, and 58.89% in the revision
     - 53.97% (1.0835 mm2 of cells and taps over 2.0077 mm2), and 59.39% in the revision (1.0802 mm2 over 1.8188 mm2)
   * - placed, setup and hold
     - +0.159 ns, +0.048 ns
     - +0.139 ns, +0.047 ns
   * - global route
     - 0 gcell edges short, 7% of the die above what detailed routing can fill, up to 145% near (2484.0, 538.2) um
     - 0 gcell edges short after the first routes and 9 after the incremental routes of the repairs, 6% of the die above what detailed routing can fill, up to 145% near (2484.0, 1117.8) um
   * - detailed route
     - 0 violations, 158 s
     - 0 violations, 166 s
   * - routed, setup and hold before repair
     - -0.176 ns, +0.104 ns
     - -1.556 ns on 186 endpoints, +0.085 ns
   * - repair (``make eco``)
     - 327 diodes, 400 nets routed again, then two rounds of repair; +0.308 ns and +0.134 ns by its own timer
     - 359 diodes and the nets of the ties that moved for their free sites, 518 nets routed again, then two rounds of repair; +0.303 ns and +0.097 ns by its own timer

Each unit gains four registers over release 2.2 (128 in all): the far flag beside the silent flag at the gate, its copies beside the pair and lane sums, and a second accumulated flag, since the quarter now needs both every cycle silent and any sample far. The routed layout misses setup before its repair on the register file's gate limit into the units' gated samples, worst from ``u_regfile.gate_limit[1]`` to ``g_unit[20].u_unit.gated[0][0]`` (23 cells, 9.41 ns in cells and 0.19 ns in wire), since the router led some of these nets round a channel. The repair's first reroute of 518 nets (the 359 diode nets, the nets of the moved ties and the nets led round a channel) alone brought setup to +0.085 ns before any resizing, and the row ``flow_routed_setup`` of signoff/pending holds the routed figure for CI's gate of the routed stage. The first round's reroute of its 388 changed nets left violations three times (12, 4 and 4 nets routed again) before the fourth call cleared them, the last call that the script allows.

The utilization rows of signoff/pending (``flow_base_utilization`` and ``flow_strip_utilization``) now hold 53.97% and 59.39%. Counted by release 2.3's own cells the strip would be 13 rows (35.36 um; ``flow/strip_outline.py`` without ``--cell-area``).

Revision
--------

``make strip-grt`` on release 2.3's base in the working build (8 threads) left 1,271 gcell edges short of free tracks against the gate of 20, where release 2.2's base left 1,019, release 2.1's 930 and release 2.0's 492. The tightest place is (1807.8, 1476.6) um, at 205% of what detailed routing can fill, again in the east history block's vertical cross channel beside u_hist1, and 9.9% of the die lies above 100%. The router counted 1,814 nets to cross the edge of the area east of x = 1828.5 um and north of y = 945.3 um over 1,508 tracks. The 22 ceded rows now hold 59.39% by the plan's definition. The revision stays built to its clock tree.

Sign-off
--------

The first sign-off of the new layout, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of ``0cbacf7`` with build/ and HOME empty, passed 27 checks and failed drc on one marker:

::

    FAIL  drc          3 of 4 items passed, 2692 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2590.13, 444.20) in upland_rx
    figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=90264 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1606e+06 wire_length_um=5.4503e+06 power_mw=303.61 period_ns=10 setup_slack_ns=0.24643 hold_slack_ns=0.096701 timed_endpoints=91022 exceptions=20 excepted_endpoints=7752 max_delays_ns=50
    SIGNOFF FAIL upland_rx (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The marker lies between the tie cell ``u_store0.u_sram_287`` (``conb_1``, tying a write mask pin of ``u_store0``'s SRAM) and the ``o21ai_0`` that abutted it on its right from placement on. The flow pads no cell, and of the base's 232 tie cells 104 had a logic cell, another tie or a diode abutting; only this pair broke the rule. The repair of the routed layout (``flow/eco.tcl``) now gives every tie cell one free site on either side before its first legalization, and keeps that padding for every later one. A trial on the final database moved 104 ties by at most 16 um, and the placement check passed before and after filling. In the stage the ties of 99 nets moved, and those nets are routed again with the diode nets; in the repaired layout no tie cell has any cell but a filler beside it. ``signoff run signoff/upland_rx.toml --only drc`` on the repaired layout in the working build then passed (3 of 3 items, 1,867 s). The same run's own steps to that point passed: scan, floorplan, four-state, latency, store-full, views and the clean-packet run on the slicers of releases 1.3, 2.0, 2.1 and 2.2 (16 s for 2.2), and the revision's layout with its clock tree; it was stopped there.

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of ``d2c80d8``, the commit of that change, with build/ and HOME empty, built the base from synthesis to its repaired final layout, byte for byte the working build's final DEF, and gave SIGNOFF PASS (2,609 s; lock does not apply in that checkout, and record does not apply since the run wrote runs/signoff.csv):

::

    PASS  bench        16 of 16 items passed, 247 s
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 435 s
    PASS  drc          3 of 3 items passed, 2421 s
    PASS  mutants      2 of 2 items passed, 2590 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: survivor 27 (all): g_unit[18].u_unit.offset[52] stuck at 0 in 'memwr_v2', in the logic of g_unit[18].u_unit.gated (Yosys's $memwr_v2, pin DATA, bit 1 of 13)
            note: survivor 92 (control): rtl/hist_ram.sv:30: u_hist2.write_n stuck at 1 in '!select_n && write_n', in the logic of u_hist2.read_issued
    figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=90264 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1606e+06 wire_length_um=5.4511e+06 power_mw=303.61 period_ns=10 setup_slack_ns=0.30294 hold_slack_ns=0.096749 timed_endpoints=91022 exceptions=20 excepted_endpoints=7752 max_delays_ns=50
    SIGNOFF PASS upland_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The bench's sixteen runs took 97 s in this sign-off and 142 s in the first, beside a CI run in another checkout, against 59 s at release 2.2, since ``clean_packets`` now runs 4,241,958 cycles; the mutant check took 2,590 s. The static drop is 0.98% (17.7 mV) on ``VDD`` and 1.02% (18.3 mV) on ``VSS``. The ``clk`` insertion is 3.381 ns at ss (3.366 ns in release 2.2), 1.886 ns at tt and 1.265 ns at ff, and ``pclk``'s 0.910, 0.523 and 0.359 ns, with a ``clk`` skew of 0.537 ns, a port skew of 0.137 ns and a clock slew of 106.4 ps at tt. The 20,003 flip-flops lie on 15 ``clk`` chains, nine of 1,328 and six of 1,327, and the ``pclk`` chain of 89. The mutant check caught 28 of 30 and 19 of 20 control mutants, with release 2.2's survivors (27 is release 2.2's 26); its draw held one mutant of the far flag, ``gate_far`` inverted in unit 29, which the workload run caught. The run's own steps passed: scan, floorplan, four-state, latency, store-full (67 s), views, and the clean-packet run failing on the slicers of releases 1.3, 2.0, 2.1 and 2.2 (11 s for 2.2).

CI
--

CI on a clean clone of ``0cbacf7`` with an empty HOME (``.ci/run``, 1,488 s), beside the first sign-off above, passed all 12 steps: the flow through detailed routing with its gates in 707 s, the model tests but the length sweep and ``test_touching_pair_without_phase_step`` (366 s), scenarios, unit benches, capture path, latency, four-state, the clean-packet run failing on the slicers of releases 1.3, 2.0, 2.1 and 2.2, and sign-off's lock, design, bench, coverage and mutant checks (mutants 1,486 s). The repair's tie padding of ``d2c80d8`` lies outside CI, which stops at the routed layout.

A second CI run, on a clean clone of ``25c70d3`` with an empty HOME, after the release run, passed the same 12 steps in 1,392 s (flow 628 s, model tests 316 s, mutants 1,390 s).
