Silent restart and release 2.2
==============================

Cause
-----

Release 2.1 restarts the slicer's envelopes at the eighth quiet symbol sum in a row. The symbol sums of a packet stay far from 0 for about two symbols after its last bit period, because the Gaussian pulse reaches a symbol beyond it and the symbol sum another, and those of the next packet leave 0 with its first pulse. A gap of less than about 4 us therefore holds fewer than eight quiet sums, the envelopes do not restart, and the next packet meets the far envelope of the one before, as in release 2.0.

Here the gap runs from the end of the first packet's last bit period to the start of the second packet's signal, which begins a symbol before its first bit period with the leading part of that bit's pulse. The first signal ends a symbol after its last bit period, so from 1 us on the signals never overlap, and at 1 us plus f they are f apart. The reference model, with 48 pairs a gap, half of them -150 then +150 kHz and half the reverse, on unit 2 at channel 22, each second packet a random fraction of a microsecond further (``python3 tests/model/run_tests.py test_opposite``):

.. list-table::
   :header-rows: 1

   * - Gap
     - Second packets lost, release 2.1
     - Read worse than after 150 us, release 2.1
     - Lost, release 2.2
     - Read worse, release 2.2
   * - 1 us
     - 26
     - 48
     - 0
     - 0
   * - 2 us
     - 23
     - 48
     - 0
     - 0
   * - 3 us
     - 15
     - 35
     - 0
     - 0
   * - 4 us
     - 0
     - 0
     - 0
     - 0
   * - 5 to 32 us
     - 0
     - 0
     - 0
     - 0

The same pairs with 40 units give the same figures at 1 to 4 us. A scratch run of the model outside the tree with the settings of a single unit 0 on channel 10 (``CENTER`` -2785) gave the same shape, and at offsets of 125 kHz and 100 kHz either side every second packet read as after 150 us at 1 to 4 us with the new rule (32 pairs a gap).

Rule
----

A cycle is silent when all four samples are valid and the gate drops every one, and a quarter is silent when one of the cycles summed into it is. The sum of a silent quarter sets both envelopes to 0 at its slice, as a restart does (doc/plan.rst, Channel unit). The quiet-sum rule is gone. Between packets the front end's frequency is 0 or noise, and no channel center lies within 96 of 0, so every cycle of the silence is silent. Inside a packet the discriminator's noise carries some samples at the far side of a run past the gate, up to 50 of a quarter's 100 at 225 kHz, but in 192 random packets at offsets of 0 to 250 kHz through the model's front end no cycle lost all four (test_no_silent_cycle_inside_packets).

The restart needs about a cycle and a half of silence. With the second packet's signal exactly 0 to 7 samples after the first one's end, the scratch run of the model gave these losses in 48 pairs each:

.. list-table::
   :header-rows: 1

   * - Silence between the signals
     - 0 to 2 samples
     - 3
     - 4
     - 5
     - 6 to 16
   * - second packets lost
     - 17 or 18
     - 13
     - 11
     - 4
     - 0

At 1 us with under 8 samples of silence, 18 of 48 second packets were lost and 32 read worse than after 150 us (measured in test_opposite_offset_pairs, not judged). This stays a known weakness.

A rule on the span of the envelopes was tried first with the model outside the tree: both envelopes set to 0 when a sum lies more than 2,900 beyond the opposite one. It caught the touching pairs but restarted the envelopes inside single packets, and the clean sweep read 144 records wrong. The envelopes of one packet span up to about 3,570 in the units of the coarse sum, and a far envelope left by a packet at the opposite offset lies 3,300 to 3,400 from the next packet's first far sums, so no bound tells the two apart. The span clamp at 4,608 of release 2.1's trials never acted for the same reason.

A smaller ``GATE`` leaves less margin. With the same packets, cycles inside packets were silent from 175 kHz at 88 and 80, and from 100 kHz at 72 (scratch runs of the model test with the gate changed). The reset value 96 leaves none up to 250 kHz.

Each unit drops release 2.1's quiet flag and 3-bit count, and gains a registered silent flag at the gate, its copies beside the pair and lane sums, an accumulated flag and the quarter's flag, one register more than before.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.1
     - Release 2.2
   * - bench run ``clean_packets``: 16 pairs at 1, 2, 3 and 4 us plus a random fraction, two in each order at every gap, after release 2.1's ten pairs at 8 to 32 us; every payload bit as sent and each second packet at a distance no larger than after 150 us
     - fails: 51 of 57 records, 6 second packets lost and 5 at distance 3 or 4, 25 records differing before their last word (``tests/slicer/release21_check.sh``)
     - passes, 57 of 57 records, every pair at distance 0
   * - ``tests/slicer/release20_check.sh`` and ``release13_check.sh``
     - fail, as they must
     - fail, as they must, with 40 and 22 records differing
   * - model, test_opposite_offset_pairs (48 pairs a gap, 1 to 32 us, and 1 to 4 us with 40 units)
     - fails
     - passes
   * - model, test_given_pairs: two given pairs on unit 0 at channel 10, the second signal 1.27 and 2.31 us after the first packet's last bit, at four symbol phases
     - fails: the first pair's second packet at distance 3 or 4, the other lost
     - passes, every packet at distance 0
   * - model, test_slicer_envelopes and test_silent_cycles (the rule and the flag restated)
     - fail
     - pass
   * - model, test_no_silent_cycle_inside_packets
     - not run
     - passes, no silent cycle at 0 to 250 kHz, and fails with the gate at 60
   * - model, test_clean_sweep
     - 1,200 records, 353,968 bits, none wrong
     - 1,200 records, 353,968 bits, none wrong
   * - unit bench ``chan_unit_tb``
     - fails (86 bits)
     - passes: 980 bits checked, 57 silent quarters, 83 bits that the restarts change

The unit bench drives silent gaps of 1 to 8 quarters, quarters whose only silent cycle is their first or their last, cycles with three samples outside the gate and one at exactly G, and cycles with all four outside and one invalid. Its reference also runs six wrong rules, and copies of the RTL with each of them fail: the flag a cycle early (7 bits) or late (5), the previous quarter's flag (11), three lanes outside (122 and 117), valid ignored (33) and no restart (83). The clean_packets run takes 1,559,361 cycles, and the bench's twelve runs took 59 s in the sign-off below, against 58 s at release 2.1 (and 72 s in a check beside a running flow). Every case file was generated again. In the other runs only the bits after each packet's CRC change.

Layout
------

Release 2.2 is laid out anew by the base flow (``make eco-final``, 8 threads, 48 minutes from synthesis), in release 1.0's outline with release 2.0's floorplan.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.1
     - Release 2.2
   * - synthesis
     - 89,714 cells, 19,843 registers
     - 88,635 cells, 19,875 registers
   * - utilization by the plan's definition
     - 53.68%, and 59.07% in the revision
     - 53.51% (1.0743 mm2 of cells and taps over 2.0077 mm2), and 58.89% in the revision
   * - placed, setup and hold
     - +0.208 ns, +0.046 ns
     - +0.159 ns, +0.048 ns
   * - global route
     - 0 gcell edges short
     - 0 gcell edges short, 7% of the die above what detailed routing can fill, up to 145% near (2484.0, 538.2) um
   * - detailed route
     - 0 violations, 71 s
     - 0 violations, 158 s
   * - routed, setup and hold before repair
     - +0.248 ns, +0.082 ns
     - -0.176 ns, +0.104 ns
   * - repair (``make eco``)
     - 348 diodes, 397 nets routed again, three rounds
     - 327 diodes, 400 nets routed again, then two rounds of repair; +0.308 ns and +0.134 ns by its own timer

The routed layout misses setup before its repair on one path of the register file's read multiplexer, from ``u_regfile.access_addr[0]`` to ``u_regfile.read_unit[17]`` (13 cells, 7.99 ns in cells and 0.29 ns in wire). The repair meets it, and the row ``flow_routed_setup`` of signoff/pending holds the figure for CI's gate of the routed stage. The repair's first reroute of 400 nets (the 327 diode nets and the nets that the router had led round a channel) took six calls of the detailed router in two rounds, the second for the 27 nets of the 21 violations that the first left, before its violations came to 0. They lay in the crossing of the channels between the store SRAMs, beside group 1's bus point at (2432.25, 486.02) um. The global route's most crowded place lies there as well.

The utilization rows of signoff/pending (``flow_base_utilization`` and ``flow_strip_utilization``) now hold 53.51% and 58.89%. Counted by release 2.2's own cells the strip would be 15 rows (40.80 um).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the working build, at the commit before this record's, gave SIGNOFF PASS for the base (29 checks passed; frozen, rebuilt, levels, faults and record do not apply, the last since the run wrote runs/signoff.csv) in 1,964 s, and its 14 own steps passed:

::

    PASS  bench        16 of 16 items passed, 190 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 1804 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: survivor 26 (all): g_unit[18].u_unit.offset[52] stuck at 0 in 'memwr_v2', in the logic of g_unit[18].u_unit.gated (Yosys's $memwr_v2, pin DATA, bit 1 of 13)
            note: survivor 92 (control): rtl/hist_ram.sv:30: u_hist2.write_n stuck at 1 in '!select_n && write_n', in the logic of u_hist2.read_issued
    PASS  drc          3 of 3 items passed, 1948 s
    figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=88621 die_area_um2=6.8039e+06
    core_area_um2=6.6015e+06 cell_area_um2=1.1482e+06 wire_length_um=5.4179e+06 power_mw=299.51 period_ns=10
    setup_slack_ns=0.31164 hold_slack_ns=0.13354 timed_endpoints=90512 exceptions=20 excepted_endpoints=7756
    max_delays_ns=50
    SIGNOFF PASS upland_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static drop is 0.97% (17.5 mV) on ``VDD`` and 1.01% (18.1 mV) on ``VSS``. The ``clk`` insertion is 3.366 ns at ss (3.544 ns in release 2.1), 1.878 ns at tt and 1.263 ns at ff, and ``pclk``'s 0.667, 0.380 and 0.262 ns, with a ``clk`` skew of 0.485 ns, a port skew of 0.109 ns and a clock slew of 116.4 ps at tt. The 19,875 flip-flops lie on 15 ``clk`` chains, the first of 1,320 and the others of 1,319, and the ``pclk`` chain of 89. The mutant check caught 28 of 30 and 19 of 20 control mutants, with release 2.1's survivors under the same numbers but one (26, release 2.1's 27). The revision's logic step still reads the 44 notch pins as moved (the ``tool:`` row ``upland_rx_strip:frozen:pin_order``), and its pins passed: 769 shapes, 445 kept, 316 moved by 59.840 um, 8 ceded.

Revision
--------

``make strip-grt`` on release 2.2's base in the working build (8 threads), after ``make signoff`` had built the revision to its clock tree, left 1,019 gcell edges short of free tracks against the gate of 20, where release 2.1's base left 930 and release 2.0's 492. The tightest place is (1821.6, 1490.4) um, at 163% of what detailed routing can fill, in the east history block's vertical cross channel beside u_hist1, and 10% of the die lies above 100%. The router counted 1,567 nets to cross the edge of the area east of x = 1828.5 um and north of y = 945.3 um over 1,231 tracks. The 22 ceded rows now hold 58.89% by the plan's definition. The revision stays built to its clock tree.

CI
--

CI on a clean clone of ``05a5f7f`` with an empty HOME (``.ci/run``, 930 s) passed all 11 steps: the flow through detailed routing in 467 s, with the base's utilization (53.51% up to ``flow_base_utilization``) and the revision's (58.89% up to ``flow_strip_utilization``), the gates seen failing on the bad pending lists, global route 0 edges short, no router violation, and the routed setup held by ``flow_routed_setup``; the model tests but the length sweep (163 s); scenarios; unit benches; capture path; latency; four-state; the clean-packet run failing on the slicers of releases 1.3, 2.0 and 2.1; and sign-off's lock, design, bench, coverage and mutant checks (mutants 929 s).

A second such run of ``05a5f7f``, on another machine of the same kind and beside the release run's flow, passed the same 11 steps in 1,171 s (the flow step 714 s, the model tests 314 s, the mutant check 1,170 s).
