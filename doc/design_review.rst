Design review
=============

The plan was reviewed against the requirements before design work. Each finding below came with a failing case, the plan was fixed as the table states, and each row names the test or run that covers it. A second reading of the plan against the requirements gave rows S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The newest 40 bits span three history words when the current word holds fewer than 8 bits. Reading only the current and previous words compares 33 to 39 real bits at 7 of 32 positions, and about 22% of packets are missed.
     - high
     - A third read, of the word before the previous one, in those positions. The engine gives every bit four SRAM cycles, so the load is 80%.
     - bench run ``r1_word_positions``: access addresses ending at every bit position 0 to 31 of a word, all detected
   * - R2
     - After a reset or a unit's reconfiguration, compares read words that were never written. The four-state simulation turns match and capture state to X, and in silicon random contents give false records.
     - high
     - A unit takes part only once 40 symbols have been written since its restart.
     - four-state reset simulation (``tools/xprop.sh``); bench run ``resets``: no record in the first 40 symbols after a reset and after a ``UNIT_CFG`` write
   * - R3
     - A capture open on a unit that is disabled or retuned never completes, holds store space and drops every later match, or commits a record that mixes two channels.
     - high
     - A write to the capturing unit's ``UNIT_CFG`` aborts the capture, returns the write pointer to the last commit and counts the abort.
     - bench run ``r3_abort``: disable and retune during a capture, then a clean capture on another unit
   * - R4
     - The 14 SRAMs do not fit the stated arrangement in the stated 3.15 by 2.10 mm box, and that box gives 48.6%, not 52%.
     - high
     - The box is derived by the floorplan script from a packing of the SRAMs and the first synthesis's cell area. The strip is derived from the cells of the base's floorplan, by the same definition of utilization.
     - floorplan script and its rule checks; utilization check at 52% (``make check-floorplan``, 51.74%) and at 57% on the second revision (``make check-floorplan-strip``, 56.94%)
   * - R5
     - Port 0 of each SRAM has pins on the south edge and the lower west edge, and port 1's tied pins lie on the other edges, so "one edge toward the logic" cannot hold.
     - medium
     - Each macro turns its port-0 corner toward its logic, every pin edge keeps a routing gap, and port 1 is tied in the wrapper.
     - floorplan check of orientation and gaps (``flow/check_floorplan.py``); global routing without overflow at the macros comes with the first full pass
   * - R6
     - One access address register cannot watch the advertising channels and a followed connection at once.
     - medium
     - Four access address registers and a select in each unit's configuration.
     - bench run ``r6_two_addresses``
   * - R7
     - "Smallest distance, ties to the lower phase" picks a window a quarter symbol off center in three of four alignments, and drops the better phase that completes after the first match. Matches from both engines in one cycle had no winner.
     - medium
     - The four phases of a unit within one symbol form one candidate, the middle of the first run of equal best distances wins, and the lower unit wins between engines.
     - bench run ``r7_alignments``: the four alignments and simultaneous matches on two units
   * - R8
     - ``presetn`` released just after the master's setup phase: the bridge misses it, and ``pready`` either completes unseen or hangs.
     - medium
     - ``pready`` resets low, and a transfer starts on ``psel`` and ``penable`` without a seen setup phase.
     - bench run ``resets``: access with the setup phase in each cycle of the reset synchronizer
   * - R9
     - The first arctangent stage with the fold and two CORDIC iterations takes 7.2 to 7.9 ns of cell delay at the slow corner before wires, against about 8.5 ns.
     - medium
     - The fold has a stage of its own. The latency is 13 of the allowed 14, with the differentiator as the bus root.
     - placed timing at the slow corner (runs/place_timing.rst); latency check (``tests/latency/run.sh``)
   * - R10
     - About 250 mW fed only at the boundary, with only met5 conducting over the SRAMs, gives about 100 mV with 1.6 um straps at a 153 um pitch, against 54 mV.
     - medium
     - The grid is derived in the plan from the power estimate, with the boundary pins as the only sources.
     - the grid derivation in the plan; sign-off's static IR analysis with boundary sources comes with the first full pass
   * - S1
     - A fixed capture length keeps the capture open long after a short packet. A scan request's capture set for the longest advertising packet is still open when the scan response's access address arrives 150 us after the request ends, so the response gets no record.
     - high
     - The capture dewhitens the PDU length and closes the record at the packet's end, with ``CAP_LEN`` as the upper limit. The header's length is written at commit.
     - bench runs ``workload`` and ``r7_alignments`` (records of the model's length); a request and response pair in ``workload``
   * - S2
     - Slicing at zero misreads every lone bit of a transmitter 150 kHz off its channel center, which Bluetooth LE allows, because the Gaussian filter leaves a symbol mean of about 144 kHz.
     - high
     - Each unit slices at the midpoint of the upper and lower envelopes of its symbol sums, which follow the carrier offset (row R35).
     - bench run ``r6_two_addresses`` at +150 kHz and -150 kHz
   * - S3
     - An asynchronous reset of one domain clears the crossing address, data or read data while the other domain samples it, so a wrong value is written or a corrupt read completes.
     - medium
     - Crossing address, write data and read data are registers without reset, loaded only outside reset and only when the previous handshake has completed.
     - bench run ``resets``, with each reset swept over an APB transfer
   * - S4
     - The effect of ``adc_valid`` on marks, differences and timestamps was undefined, so stalling and free-running readings disagree.
     - medium
     - The pipeline never stalls, marks and timestamps count cycles, validity travels with the samples, and units zero every difference that uses an invalid sample.
     - bench run ``invalid_cycles``
   * - S5
     - The middle of an even run of equal distances was undefined, which moves the header's phase and the timestamp by 25 cycles. Equal best distances that are not adjacent had no rule.
     - medium
     - The earlier of the two middle positions wins, and the first run of equal best distances is taken.
     - bench run ``r7_alignments``, packet midway between two marks

Floorplan without the north band
--------------------------------

A reading of the plan's floorplan without the north band (doc/plan.rst, Second revision) against the route
record, the SRAM views, the grid's strap positions and release 1.0's macro places gave rows R15 to R19. The
floorplan was tried and not taken (runs/strip.rst, Fifth attempt: no north band), so the rows are covered by the
trials' checks and not by the signed-off design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - Tops flush at 2110.72 um break the rule that an SRAM top lies 0.8 um above a multiple of 6.9 um and lie inside the VDD strap centred at 2110.04 um, where the grid builder adds a strap that can reach a kept edge as a new supply pin.
     - high
     - Tops at 2105.3 um (a raise of 117.3 um, 1.14 um clear of the strap), a hard placement blockage and a met4 grid obstruction over the 5.42 um left, and the floorplan check takes the SRAM as flush.
     - ``make check-floorplan`` on each candidate base (720 items passed on ``nb-c1``) and ``make check-floorplan-bad`` (each rule seen to fail once); the candidate base's supply pins compared with release 1.0's: 194 north met4 shapes above the flush SRAMs gone, none added, the rest unchanged
   * - R16
     - Moving the north SRAMs down by 68 um in the revision puts their tops inside the strap at 2042.04 um, off the grid, and leaves an 8.16 um gap that gets rows, taps and met4 straps whose ends become north supply pins the base lacks.
     - high
     - ``flow/strip_floorplan.py --lower-north`` takes the smallest grid step that keeps the strap rule (69 um, tops at 2036.3 um) and the same blockage over the 14.58 um gap.
     - the revision flow's strap and supply-pin check and ``make check-floorplan-strip`` (721 items, no row, tap or strap in the gaps) on each trial's revision; ``make pin-report`` with supply shapes, passed on all six trials
   * - R17
     - Moving pins with a channel's centre would move the 35 stream pins in the revision, whose channel between the store pairs loses 69 um, and east pins must stay exactly.
     - medium
     - Pins follow a moved channel at base only; in the revision every kept-edge pin keeps the base's place.
     - ``make pin-report`` on each trial's revision (445 shapes kept); stream pins at 1039.0 to 1085.3 um inside the revision's channel, 953.0 to 1102.3 um
   * - R18
     - The west channel above the notch and the store channel are dead ends, the west one reached only through its east mouth above the notch corner and the lower cross channel.
     - medium
     - The west channel holds no unit group, and its east mouth is a cut of the channel budget, held to 0.8 in the revision.
     - ``make channel-budget`` of each trial: the mouth at 0.62 to 0.78 of the revision's tracks, and 0.92 where the west block's lower row came down (``nb-t4``)
   * - R19
     - With the upper rows at the edge the crossings lose their north entries as ways in, and the nets from the north must enter from the other three sides.
     - medium
     - All four entries of each crossing are cuts of the budget, and the horizontal cross channels may widen where a crossing's budget asks.
     - ``make channel-budget`` of each trial with the eight entry cuts; trials ``nb-t3`` and ``nb-t4`` widened the cross channels, and their revisions did not route

Late functional change: the even run
------------------------------------

A reading of the plan's late change to the candidate rule (doc/plan.rst, History and correlator engines) against the requirements gave rows R20 to R22. The rule itself was decided by the reference model before the RTL: the later middle position, the first candidate, read 340 of the model sweep's 2,575 packets worse than release 1.0, so release 1.1 takes the later position only for a run of two at the window's first position whose third position matches too (runs/evenrun.rst, Rule).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - A copy of the decision offset's fan-in cone back to registers copies each engine's 16-to-1 selection of the collector's run fields, which also feeds the unchanged ``run_start``, ``run_length``, ``best_distance`` and ``decision_distance``, so almost nothing goes dead and about 270 register outputs an engine are routed again.
     - high
     - The copy stops at nets of the released netlist with the same function as the new netlist's, found by random simulation from the registers (4,096 samples), among them the nets behind the D inputs of ``run_start`` and ``run_length``, and proved by the ECO's equivalence. The trial copy's size is an ECO target.
     - sign-off's frozen figures and goals (cells added at most 174, removed at most 4) and equiv and rtl of ``signoff/upland_rx_evenrun.toml``
   * - R21
     - Running release 1.0's repair stage again creates ``pin_diode_0`` where that name exists, and lets resized cells move, so the frozen placement fails on them.
     - high
     - The ECO has its own round (``flow/evenrun.tcl``): it counts the 522 diodes in place, names any new one ``evenrun_diode_N``, holds every start cell locked and untouched, and resizes or buffers only the patch's cells.
     - frozen placement with only the four removed gates excepted, and the goals cells moved 0 and cells resized 0
   * - R22
     - The revision's configuration takes release 1.0's final netlist and the unpatched design, so a revision of the ECO base fails equiv, rtl and frozen logic, and its wildcard pending row turns that into an open item.
     - medium
     - ``signoff/upland_rx_evenrun_strip.toml`` takes the ECO netlist and the patched design, and its pending rows name each check that fails for lack of a routed layout. Release 1.0's revision configuration stays.
     - equiv, rtl and frozen logic of that configuration on the revision's layout with the clock tree (``make signoff``, step ``evenrun_strip_logic``)

A reading of the plan for spare cells and metal-only changes gave rows R23 to R26 (runs/spares.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R23
     - A spare flip-flop on the nearest leaf, the neighbours' reset and the neighbours' chain could take a gated unit clock, ``pclk`` (an unsynchronized crossing), the APB reset, or no reset at all beside the front end's registers.
     - high
     - Each spare flip-flop takes a leaf of the ungated core clock traced from ``clk`` with every clock gate stopping the trace, the core reset traced from its synchronizer, and a ``clk`` chain ahead of a register whose scan input comes from no synchronizer stage. The three clusters within 150 um of the APB bridge add a ``pclk`` flip-flop on the APB reset and the ``pclk`` chain.
     - sign-off's clocks, crossings and structure checks of ``upland_rx_spares`` (passed), the scan shift through all 16 chains (passed), runs/spares_flops.tsv
   * - R24
     - An output left unrouted has no li1 to met1 contact, so a later change held to met1 to met4 would need new contacts.
     - high
     - Every spare output gets its contact and a short met1 wire at placement, clear of every routed shape; the tied inputs get theirs from the router through the tie wires.
     - drc and lvs of ``upland_rx_spares`` (passed); the later change's frozen check is not run yet
   * - R25
     - 25 cells, 234 um2 a cluster, and a plan utilization that does not see cells added after synthesis.
     - medium
     - The stage measures the spares' area over the plan's free area of 2.0077 mm2: 13,460.4 um2, 0.670%, so 52.41% against the 52.49% allowed.
     - the stage's report, runs/spares.rst
   * - R26
     - Goals equal to the planned count fail on the first repair buffer, and on the nets that each spare flip-flop joins and the neighbours that the router moves.
     - medium
     - Goals set from the trial before the full runs: cells added at most 1,523 (1,503 and 20), nets routed again at most 4,900 (the trial's 3,924 and a quarter).
     - sign-off's goals of ``upland_rx_spares`` (passed)

A reading of the plan for the metal-only change of release 1.3 gave rows R27 to R29 (runs/lenbound.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - Destroying a changed net's wire removes the contacts that the change must keep: a spare output's stub and contact, a tied input's contact and the pin access of the limit's loads. The router then draws new li1 pieces and contacts, which a metal-only change and its mask comparison cannot take.
     - high
     - A changed net is cut at met1 and above only. Each pin's contact, each spare output's stub and each tied input's contact stay as fixed wiring and move with their pin to its new net, and the new wire ends on their met1.
     - frozen layers item of ``upland_rx_lenbound`` holding li1 and mcon to release 1.2's shapes (passed on the second trial); ``make masks-lenbound``, the GDS comparison by layer and datatype
   * - R28
     - A goal of the trial's count with a margin budgets for the router ripping up neighbours, which take new pin access and may move a clock wire under the +0.099 ns hold at ff, where no buffer can be added.
     - high
     - The changed nets are routed in a scratch layout of their region in which every other net is fixed wiring, and only their new wire is spliced into release 1.2's DEF. The goal for nets routed again is the trial's 40 with no margin.
     - sign-off's frozen figures and goals of ``upland_rx_lenbound`` (40 nets routed again, no cell change); hold at ff in the trial, +0.099 ns
   * - R29
     - A bound after the decoded length puts a gate and a trip to a cluster on the length byte's path, where the fit missed by 2.5 ns, and spare loads on released decode nets cost ``state[2]`` 0.226 ns. One gate level a bit fails on polarity, since every spare type but mux2 inverts.
     - high
     - The bound goes on the limit, whose every load takes 11 when the held channel is 37 to 39 and the limit is above 11, so the length byte's path gains no load and no level. The mapping counts each spare's polarity and the values of the inputs left on their ties.
     - setup at ss into ``length[*]`` and ``state[*]`` in both trials (runs/lenbound.rst, Attempts) and in the release 1.3 sign-off; the model's sweep, the scenario ``length_misread`` and the bench on the patched copy

A reading of the plan for the power recovery of release 1.4 gave rows R30 to R34 (runs/power.rst). The column
"Covered by" names the run or check; where it has not passed yet, runs/power.rst says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R30
     - Sign-off counts each SRAM twice: 5 mW a macro, and the Liberty's energy on every edge of ``clk0`` and ``clk1`` whatever ``csb`` says (9.59 pJ and 13.81 pJ). The wrappers clocked the unused port 1 from ``clk``, 31.9 mW in all, more than the whole cut, so the target could be met by a figure of a typical-only model.
     - high
     - Port 1 tied off, its clock included. A second goal bounds the power outside the macros at 0.9 times release 1.3's 166.92 mW. The breakdown gives each SRAM pin a row of its own, marked as an estimate.
     - both power goals of signoff/upland_rx_power.toml; the breakdown (runs/power_release13.rst)
   * - R31
     - Gating every group on the mark would update ``estimate`` twice from one symbol sum and slice a stale ``difference``; the slicer outputs load a second time while the unit is disabled; a rule that gated only where the outputs stay the same would leave the halves and ``difference`` ungated.
     - high
     - Each group takes its enable from the RTL: ``quarter_sum`` and ``held_sum`` on ``lane_mark``, the halves on ``quarter_done``, ``difference`` on ``half_done``, ``estimate`` on ``difference_done``. The slicer outputs stay ungated.
     - the reset-mode equivalence of a channel unit against release 1.3's (make power-equiv); the lockstep simulation (make lockstep); the bench on the copy
   * - R32
     - A lockstep simulation alone would carry the claim of equal outputs where register states differ, and with clock gates compared as cells the proof might pair no register at all.
     - medium
     - Output equality from reset by the equivalence checker's reset mode for each changed module and at the top, with the registers left without reset and the clock-gate treatment (as enables) stated, and an unfinished proof a failure. The lockstep simulation checks the harness and fails on a planted late ``estimate``.
     - make power-equiv and power-equiv-bad; make lockstep-self, lockstep-bad and lockstep
   * - R33
     - Gating removes the enable multiplexers of the gated bits, so utilization falls below 52%. Deriving the outline from the new cell area would move the pins and fail the frozen table; keeping release 1.0's box fails the floorplan rule at 52 +- 1.
     - medium
     - The outline and pins are inputs of the power variant, taken from release 1.0's floorplan folder as it stands. Utilization is stated beside the 52% that sized the outline, and no logic is added to restore it. The variant's floorplan rules state it without judging it.
     - sign-off's frozen pins and outline against release 1.3's final DEF; make compare-floorplan-power (macros, rows, grid, die) and make compare-floorplan-bad; make check-floorplan-power
   * - R34
     - Holding the bench does not hold the activity that sign-off prices. A window after configuration would lower the figure with no change to the design.
     - medium
     - The power table of the new configuration equals release 1.3's but for the path to the copy, and release 1.3's final layout gave its recorded 301.02 mW under the new settings before the goals were committed.
     - make check-power-table and check-power-table-bad in CI; runs/power.rst, Release 1.3 under these settings

Clean packets read with isolated payload bits inverted gave rows R35 to R37 (runs/slicer.rst), and packets that follow one at the opposite carrier offset gave rows R38 (runs/quiet.rst), R39 (runs/silent.rst) and R41 (runs/junction.rst). Clean packets at low levels gave row R40 (runs/junction.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R35
     - A threshold at the mean of all symbol sums, with a time constant of eight symbols, follows the data. After a run of equal bits it lies far toward that run's level, and a short bit of the run's sign after an opposite bit falls on the wrong side: a clean packet on channel 12 read bits 23, 27, 76 and 108 of its payload inverted.
     - high
     - The slicer compares twice the coarse symbol sum with the sum of its upper and lower envelopes, each of which moves a quarter of the way to a sum beyond it and decays with a time constant of 64 symbols.
     - bench run ``clean_packets``; the model's sweep of clean packets; ``tests/slicer/release13_check.sh``, in which the run fails on release 1.3's slicer
   * - R36
     - Means of the sums decided 1 and decided 0 do not follow the data, but the mean of a side that no sum reaches stays where an earlier packet left it. A packet at -150 kHz 150 us after one at +150 kHz on the same unit was read all 0 until its access address had passed, and got no record.
     - high
     - The envelopes restart at 0 in the silence between packets (rows R38 and R39), so an earlier packet's envelope is gone before the next preamble.
     - bench run ``clean_packets``, with packets at other offsets following each other on one unit; the model's sweep of such sequences
   * - R37
     - CI judged setup alone on the routed stage, so a landing that broke hold on the routed base would pass it with no pending row.
     - medium
     - The routed stage's gate judges hold too. ``make check-flow-hold-bad`` shows the gate failing on a copy of the stage's summary with hold at -0.020 ns.
     - ``make ci-flow``
   * - R38
     - An envelope that one packet leaves beyond the levels of the next keeps most of its distance through a short gap and the next packet's preamble. A clean packet at +150 kHz that began 8 to 16 us after one at -150 kHz on the same unit, or the other way round, was often lost, and at 24 and 32 us often matched at distance 3 or 4.
     - high
     - Both envelopes restart at 0 in the silence between packets and at the junction of two signals (rows R39 and R41).
     - bench run ``clean_packets``, with pairs at 8 to 32 us; the model test test_opposite_offset_pairs; ``tests/slicer/release20_check.sh``, in which the run fails on release 2.0's slicer
   * - R39
     - The envelopes restarted only at the eighth quiet symbol sum in a row, and the symbol sums of a packet stay far from 0 for about two symbols after its last bit period. A gap of a few microseconds held too few quiet sums, so a clean packet whose signal began 1 to 3 us after the end of the last bit period of one at the opposite offset on the same unit was lost or matched at distance 3 or 4 (in the model, 26, 23 and 15 of 48 such packets lost at 1, 2 and 3 us).
     - high
     - The sum of a silent quarter sets both envelopes to 0. A quarter is silent when the gate drops every sample of every cycle, or when it holds a far sample (row R40), and a gap of a microsecond or more holds whole quarters of both kinds.
     - bench run ``clean_packets``, with pairs at 1 to 4 us; the model tests test_opposite_offset_pairs, test_silent_quarters and test_slicer_envelopes; ``chan_unit_tb``; ``tests/slicer/release21_check.sh``, in which the run fails on release 2.1's slicer
   * - R40
     - A quarter that held one silent cycle restarted both envelopes. Inside a clean packet at 160 to 200 LSB with 0.5 LSB rms of noise, the discriminator's noise carries all four samples of a cycle at the far side of a run past ``GATE`` a few times a packet, and after each restart at 150 kHz the threshold lay 150 kHz from the packet's center for several bits (in the model, 25 of 144 such packets read with 107 payload bits wrong, all at 150 kHz either side).
     - high
     - A quarter is silent only when every one of its cycles is silent, or when one of its valid samples lies 1024 or more from the channel's center. Neither happens inside clean packets at 120 LSB and more, at offsets of up to 250 kHz and ``GATE`` from 72 to 96.
     - bench run ``clean_packets``, with packets at 160 to 200 LSB; the model tests test_low_level_packets, test_no_silent_quarter_inside_packets and test_silent_quarters; ``chan_unit_tb``; ``tests/slicer/release22_check.sh``, in which the run fails on release 2.2's slicer
   * - R41
     - A packet whose signal began 0 to 7 samples after the end of one at the opposite carrier offset on the same unit left no cycle with all four samples dropped, so the envelopes did not restart and the second packet was lost or matched at a larger distance (in the model, of 128 such second packets at 450 LSB with noise, 42 lost and 26 read at a larger distance than after 150 us).
     - high
     - The phase jump where one signal ends and the next begins gives a far sample, which makes its quarter silent. A junction without a phase step gives none, and its second packet is still lost (a known weakness, test_touching_pair_without_phase_step, left out of CI).
     - bench run ``clean_packets``, with pairs 0 to 7 samples apart; the model test test_touching_pairs; ``chan_unit_tb``; ``tests/slicer/release22_check.sh``
