Release 1.3: the capture-length bound
=====================================

A capture's length comes from the PDU length byte, up to ``CAP_LEN``. When the slicer misreads a length bit,
which it can do at a carrier offset of +150 kHz, a capture on an advertising channel runs on to as many as
``CAP_LEN`` words, and candidates decided meanwhile are dropped as busy. Release 1.3 bounds such a capture at
11 words, the longest advertising PDU, as a metal-only change on release 1.2's spares. This record covers the
function, then the stage that changes the wires, its trials and its sign-off. rtl/, tb/, model/ and tests/ are unchanged, and the changes are patches in eco/length_bound that
``eco/length_bound/apply.sh DEST`` applies to a copy after release 1.1's series. ``make lenbound-src`` builds
the copy in build/lenbound/src.

Rule
----

On a unit whose ``CHANNEL`` is 37, 38 or 39, every load of ``length_limit`` in the capture controller takes 11
when ``length_limit`` (``CAP_LEN`` taken at acceptance, 0 as 1) is above 11. The decoded length is the smaller
of the field's word count and the limit, so the capture is never longer than 11 words there, and
payload_words(37) = ceil((40 + 8 x 37) / 32) = 11 holds the longest advertising PDU. For every length and
``CAP_LEN`` this gives the same length as the candidate's clamp, a PDU length above 37 taken as 37
(runs/spares_candidates.rst, Capture-length bound). ``test_bound_is_the_clamp`` checks both forms over every
channel, ``CAP_LEN`` from 0 to 127 and PDU length from 0 to 255.

The bound goes on the limit rather than on the length (doc/plan.rst, Metal-only change: the capture-length
bound, and doc/design_review.rst, R29). The fit on release 1.2 missed setup at ss by 2.5 ns into
``length[0..3]`` with the bound after the decode. The select here reads only ``channel`` and
``length_limit``, which are loaded once at acceptance, so no gate or load is added on the length byte's path.

Patch series
------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Content
   * - rtl.patch
     - the bound on the limit in ``rtl/cap_ctrl.sv``
   * - model.patch
     - ``capture_limit`` in ``model/ble.py``, used by the receiver for every capture. The model has no switch
       back to release 1.2's rule.
   * - model_test.patch
     - ``tests/model/test_length_bound.py``: the clamp comparison, the candidate's packet sweep against release
       1.2, and the scenarios under both limits. Release 1.2's limit is put in place by the test alone.
   * - bench.patch
     - the scenario ``length_misread`` (generator, case files, README, the list in ``test_cases.py``), played
       after ``r1_word_positions`` by ``+then=length_misread`` so that the bench keeps twelve runs, and a
       bounded capture with a final-read check in the capture-path unit bench

The interface document is not part of the copy. doc/interface.rst, Release 1.3: capture length on the
advertising channels, states the rule, the unchanged room check of 2 + max(``CAP_LEN``, 1) words, and what a
``CAP_LEN`` or ``UNIT_CFG`` write does during an open capture. Both were read from the RTL. ``length_limit``
and ``channel`` load only in ``IDLE`` on acceptance, and ``abort_request`` (a ``UNIT_CFG`` write of the
capture's unit, of any value) aborts in every state from ``START`` to ``COMMIT``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make lenbound-src``
     - the copy in build/lenbound/src
   * - ``make lenbound-synth SYNTH_THREADS=4``
     - build/lenbound/synth/upland_rx.v, 84,530 cells (85,292 for release 1.1's copy), the same messages as
       release 1.1's synthesis, in 8 s
   * - ``signoff run signoff/upland_rx_lenbound.toml -j 4 --only bench --out build/lenbound/bench_signoff``
     - ``PASS  bench  16 of 16 items passed``, every run BENCH PASS, 29.0 s of simulation
   * - the same with ``--only coverage --out build/lenbound/coverage_signoff``
     - ``PASS  coverage  3 of 3 items passed``, lines 99.1%, branches 98.8%, both arms of the bound covered
   * - the same with ``--only mutants --out build/lenbound/mutants_signoff``
     - ``PASS  mutants  2 of 2 items passed``, 29 of 30 caught over all modules and 19 of 20 in control
       logic, none drawn in the changed lines
   * - ``make lenbound-release12-check``
     - the changed bench on release 1.2's RTL and netlists, below (10 minutes)
   * - ``make lenbound-gatesim``
     - ``PASS  gatesim  24 of 24 items passed``, on the lenbound variant's 6_final as it stood in the build at
       17:13 (see Not run)
   * - ``python3 tests/model/run_tests.py`` with every test file but the two sweeps, in the copy
     - 63 passed, 0 failed, ``test_cases_are_current`` among them
   * - ``python3 -m model.check tests/cases/*.scn``, in the copy
     - 10 passed, 0 failed
   * - ``tools/sim.sh lint`` on the copy's RTL, as in ``tests/unit/run_capture_path.sh``
     - no message

Scenario
--------

``length_misread`` sets ``CAP_LEN`` to 65 and sends on unit 0, channel 38, a ``SCAN_RSP`` of 21 bytes at
+150 kHz and alignment 35, the first packet of the candidate's sweep that release 1.1 read as 15 words. Its
length field is read as 53 bytes. An ``ADV_NONCONN_IND`` of 37 bytes follows on unit 1, channel 37, 354
symbols after the first access address, which is after the 11-word capture's busy window and inside the
15-word one. Under the bound both are captured, each 11 words long, the second without a payload error.
Under release 1.2 the first capture runs to 15 words and the second packet is dropped as busy. The generator
checks both outcomes in the model and fails otherwise.

``make lenbound-release12-check`` applies the series to build/lenbound/release12/src, puts release 1.1's
patched RTL (build/evenrun/src/rtl, which release 1.2 did not change) in place of the copy's, and runs bench
and gatesim with release 1.1's synthesized netlist and release 1.2's final netlist (flow variant spares).
``eco/length_bound/expect_fail.py`` then requires the run with ``then=length_misread`` to fail in each and
every other run to pass. From the run's log:

.. code-block:: text

   [1721877.000 ns] record 8: unit 0 channel 38 phase 3 distance 0 length 15 timestamp 4699
   [1721877.000 ns] error: record 0 differs from the model
   [1955985.000 ns] error: 1 of 2 expected records arrived
   [1957127.217 ns] DROP_BUSY 1 (expected 0)
   BENCH FAIL

The verdicts and the script's summary:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 49 s
   FAIL  gatesim      22 of 24 items passed, 584 s
   bench run/test=r1_word_positions,then=length_misread,cases=: fail, expected fail
   gatesim synth/test=r1_word_positions,then=length_misread,cases=: fail, expected fail
   gatesim final/test=r1_word_positions,then=length_misread,cases=: fail, expected fail
   release 1.2 under the changed bench: as expected

In gate-level simulation the run fails from every start (three random and all ones) on both netlists. The
script was seen to fail on the patched copy's bench report, with 2 faults (the run passed, and gatesim was
missing), and on a missing report.

On the patched copy the same run ends with ``record 9: unit 1 channel 37 phase 3 distance 0 length 11`` and
BENCH PASS.

Model sweep
-----------

The candidate's sweep (``test_length_sweep``) was run again with the rule as the model now has it, at
``CAP_LEN`` 65, on 8,725 packets (1,500 and 2,500 random, 1,645 and 3,080 stress headers on the advertising
and data channels), with release 1.2's limit put in place for the comparison. Each cell holds release 1.2 and
then the bound, each as the count of captures longer/shorter than the PDU length gives:

.. code-block:: text

   headers                      +0 kHz        +50 kHz        -50 kHz       +150 kHz       -150 kHz   packets
   random advertising          0/0 0/0        0/0 0/0        0/0 0/0        2/0 2/0        0/0 0/0      1500
   random data                 0/0 0/0        0/0 0/0        0/0 0/0        0/0 0/0        1/0 1/0      2500
   stress advertising          1/0 1/0        0/0 0/0        0/0 0/0        2/2 2/2        2/1 2/1      1645
   stress data                 0/0 0/0        0/0 0/0        1/0 1/0        0/0 0/0        4/0 4/0      3080
     release 1.2  right 8709, longer  13 ( 128 words over), shorter   3, lost 0; as the rule: 8 faults, the first: unbounded, 8E89BED6 channel 38 +150 kHz alignment 35: release 1.2 reads 15 words
     bound        right 8709, longer  13 ( 103 words over), shorter   3, lost 0; as the rule: no fault

Every cell equals the candidate record's ``none`` and ``clamp`` cells, and so do the 16 packets listed with a
wrong length, one by one. The sweep ran with 4 processes in 802 s, in a scratch copy with the series applied
up to model_test.patch. Its model and test file are those of build/lenbound/src, and the scenario added
later leaves the swept addresses as they were (the same eight pairs of address and channel).

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate record, none / clamp
     - Release 1.3, release 1.2 / bound
   * - packets read with the right length
     - 8,709 / 8,709
     - 8,709 / 8,709
   * - lengthened, and words over
     - 13, 128 / 13, 103
     - 13, 128 / 13, 103
   * - shortened
     - 3 / 3
     - 3 / 3
   * - faults as the rule
     - 8 / none
     - 8 / none

The judge fails release 1.2's limit with 8 faults, so the test fails on release 1.2's rule.

Existing records
----------------

No record of an existing scenario changes. ``gen_cases.py`` regenerated every case file of the patched copy
under the bound, and all 18 files of the nine existing scenarios, with ``sincos.hex`` and ``pulse.hex``, are
byte for byte those of release 1.1's copy (build/evenrun/src). The bench's printed records and counters of
every existing run, and its FIGURE lines, are those of release 1.2's sign-off bench
(build/signoff/upland_rx_spares). The run that now also plays ``length_misread`` takes 195,849 cycles instead
of 119,385, and ``bench_cycles`` (472,037) and ``samples_per_cycle`` (4) are unchanged.

Final read before the length is known
-------------------------------------

In ``cap_ctrl``, ``length_bound`` is ``length`` once ``length_known`` is set and the limit before it, and
``final_read`` is ``offset != 0 && reads_done == length_bound``. The first payload word is ready after the
first read when ``offset`` is 0 and after the second otherwise. ``LENGTH`` then sets ``length_known``, so
``reads_done`` is at most 2 while the length is unknown. The bound changes the limit only from 12 or more to
11, and both exceed 2, so ``final_read`` is false either way until the length is known, and the read that
ends a capture does not move.

The capture-path unit bench (tests/unit/capture_path_tb.sv in the copy) checks this in every cycle in which
``length_known`` is low: ``reads_done`` is at most 2, and ``final_read`` equals the value that the unbounded
``length_limit`` gives. The bench now adds a capture on channel 37 with a length of 53 at ``CAP_LEN`` 65,
expected at 11 words, and fails if no cycle with a bounded limit was checked.

.. list-table::
   :header-rows: 1

   * - RTL of ``cap_ctrl``
     - Result
   * - the patched copy, seeds 1 to 3
     - UNIT PASS, 18 records, 4,855 cycles checked with a bounded limit
   * - release 1.2's (build/evenrun/src)
     - UNIT FAIL, a 15-word capture (``record 17 word 0 got a5a5800f expected a5a5800b``)
   * - the copy with the bound at 1 word instead of 11
     - UNIT FAIL (``final read 1 before the length is known differs from the unbounded limit 65``)

Not run
-------

* ``make lenbound-gatesim`` passed first on the first trial's layout. Gate-level simulation of the released
  layout's final netlist is sign-off's gatesim check, below.
* The two surviving mutants, both in the read register of ``hist_ram`` (``!select_n`` stuck at 1 and
  ``write_n`` stuck at 1 in ``read_issued``), survive in release 1.2's sign-off run as well, and no better test
  was written for them.
* ``test_boundary_sweep`` of release 1.1 did not run on the copy. Its packets go to no advertising channel.
* Equivalence and the own checks of make signoff (scan, four-state reset, latency) on the copy.
* The capture-path unit bench ran by hand with tools/sim.sh on the copy's files.
  ``tests/unit/run_capture_path.sh`` and tests/ci.sh do not run the copy yet.
* The synthesis above ran with ``SYNTH_THREADS=4``. ``make lenbound-synth`` at the default of 8 threads then
  gave the netlist that the layout's sign-off reads, again with 84,530 cells.

Metal-only stage
----------------

``make lenbound-final`` builds the flow variant ``lenbound`` from release 1.2's final DEF in three steps, and
changes wires alone.

1. Mapping (``flow/lenbound_map.py``). The bound is written as a cone of logic functions and mapped as a whole
   onto the spare gates within 150 um of the limit registers. Each function has the spare forms that give it:
   a nor2 is also an o21ai with B1 left high or an a21oi with one AND input left high, an inverter is also an
   xor2 with one input left high or a nand2 or nor2 with both inputs joined, and a bit that is cleared under
   the bound can be one mux2 with A1 left low. nand2, nor2 and mux2 inputs are tied low and the others high,
   and the mapped cone is checked against the rule for all 64 channels and 128 limits with each untaken input
   at its tie. The search starts from the spare nearest each gate's fixed ends and moves and swaps gates while
   the longest estimated wire from a held register to a load of the limit shortens. A new net longer than
   150 um gets a buf_2 spare. The limit's loads are traced through its buffers, and the scan inputs and the
   buffers to ``scan_out[7]`` stay on the register's output.
2. Cut (``flow/lenbound_edit.py``). Each moved pin takes its own contact, with its li1 piece, to its new
   net: the limit's loads, the spares' tied inputs, and the spare outputs with their met1 stubs. A contact that
   touches another pin of its cell is refused, as on the xor2, whose B pin is a met1 bar under A's contact. The
   old net then loses every piece above li1 that served only the moved pins, and the limit's nets lose their
   wire within 3 um of a moved contact, where a kept tree can box it in, with the pieces on either side kept.
   A patch left touching no wire goes, since it would stand alone below the minimum width.
3. Routing (``flow/lenbound_stage.py``, ``flow/lenbound_route.tcl``). A scratch DEF holds the region 30 um
   round the changed nets' small pieces: its cells, the supplies and every other net of the region as fixed
   wiring, routing blockages outside it, and each changed net with one pin for each kept piece. The router
   joins the pieces on met1 to met4. A violation at new wire sends the spare nearest to it out of the next
   round's mapping. The new wire of a clean round is spliced into release 1.2's DEF, and each changed net
   must then be one piece with its pins. ``flow/lenbound.tcl`` reads the patched DEF, checks antennas, which
   must give none since no diode can be added, and fill, reports and GDS follow as for the other variants.

The router's own violations between fixed shapes of the scratch layout, at its edge and between the pieces of
one kept net, are not counted, as no new wire touches them. Sign-off's routing and drc checks read the whole
patched layout.

Attempts
--------

The fit on release 1.2 showed three causes, depth, mapping and routing. Each trial was timed with sign-off's
extraction at ss and ff (``signoff run signoff/upland_rx_lenbound.toml --only slack,frozen,routing,antenna``),
and the paths into ``length[*]``, ``state[*]`` and ``capture_read[*]`` were read from the same parasitics.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - Setup at ss into length / state / capture_read (ns)
     - Hold at ff into length / state (ns)
     - Longest new net
     - Antenna
     - Nets changed
   * - release 1.2
     - 
     - +2.15 / +1.66 / +3.20
     - 
     - 
     - 
     - 
   * - 1
     - routing: the cone stays off the length byte's path, and a tied input leaves its tie only where the tie
       keeps no wire at its contact and stays in one piece
     - +1.013 / −0.324 / −0.459
     - +0.325 / +0.320
     - 299.9 um, the select's inverse
     - pass
     - 43
   * - 2
     - mapping: any tied input may be taken, the router joining the tie's pieces again, so that the cone stays
       in the cluster by the limit registers
     - +2.140 / +0.550 / +0.418
     - +0.324 / +0.322
     - 133.8 um
     - pass
     - 40

In the first attempt 80 of 146 spare forms were refused, since the tie wires of a cluster run through the
contacts of its spares, and the cone took clusters C0, C7 and R1, 528 um of estimated path wire. Its worst path
ran from ``channel[3]``, whose load grew to 87 fF, through seven levels, among them the select's inverse with
300 um of wire and 91 fF on six loads, to ``capture_read[0]``. The second attempt refused 9 forms and put 20
of the 22 spares in C0, with 330 um of estimated path wire and 1,930 um of new wire in all, and met every
target. Depth was not addressed, and a third attempt was not needed. The first attempt's figures come from its
sign-off folder, with its longest new net measured in the DEF written from that folder's database. The stage
had no buffer rule then. ``make lenbound-trial LENBOUND_TRIAL=build/lenbound/attempt1 LENBOUND_TIES=clean``
with the stage as committed adds buffers to that mapping and gives 44 changed nets and 3,072 um of new wire,
the longest net 333 um behind a buf_2 (one round). It was not timed.

The cone of the second attempt is 22 spares: 7 nand2, 5 nor2 (2 of them inverters), 4 inv, 3 a21oi (2 as
nor2), 2 o21ai (1 as nor2) and 1 mux2, against the fit's 40 cells. From the limit register each bit passes two
spares, one for bit 2 through its mux2, and from the channel registers seven. 20 stand in cluster C0, one in C7
and one in R1. 67 pins moved and 40 nets changed: the six ``channel`` nets, the seven limit nets and the
buffered net of bit 1, the tie nets of C0, and the spares' output nets.

li1 and mcon were compared shape for shape with release 1.2 by sign-off's frozen layers item, which holds the
layers that it names: li1 and mcon passed for both attempts. Note that ``layers`` names the layers held
unchanged, so the change's configuration lists li1 and mcon, the pin access that the change keeps, and not
the met1 to met4 that it changes.

Goals
-----

The goals of ``signoff/upland_rx_lenbound.toml`` were committed at 18:08 UTC, after the second trial and before
any full run: no cell added, removed, moved or resized, and at most 40 nets routed again, the trial's count
of changed nets with no margin.

Sign-off
--------

``signoff run signoff/upland_rx_lenbound.toml --record`` ran in the working build on the second attempt's
layout (commit ``1cf1379`` records it) and gave SIGNOFF PASS with 30 checks. The design is the patched copy and
files.synth its synthesis, 84,516 cells at the default of 8 threads.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 325 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=84516 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1266e+06 wire_length_um=5.3149e+06 power_mw=301.02 period_ns=10 setup_slack_ns=0.31473 hold_slack_ns=0.09948 timed_endpoints=89914 exceptions=20 excepted_endpoints=7998 max_delays_ns=50
   SIGNOFF PASS upland_rx_lenbound: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup at ss, worst (ns)
     - +0.315
     - +0.315
   * - setup at ss into length / state / capture_read (ns)
     - +2.15 / +1.66 / +3.20
     - +2.14 / +0.55 / +0.42
   * - hold at ff (ns)
     - +0.099
     - +0.099
   * - power on the workload (mW)
     - 301.02
     - 301.02
   * - static drop, VDD / VSS
     - 0.99% / 1.03%
     - 0.99% / 1.03%
   * - wire (m)
     - 5.3135
     - 5.3149
   * - cell area (um2)
     - 1,126,595
     - 1,126,595
   * - clock slew (ps) / skew (ns)
     - 122.6 / 0.336
     - 122.6 / 0.336
   * - scan chains, clk / pclk (flip-flops)
     - 1,301 to 1,329 / 92
     - the same cells in the same order
   * - frozen: cells added / removed / moved / resized
     - 1,503 / 0 / 0 / 0 against release 1.1
     - 0 / 0 / 0 / 0
   * - nets routed again
     - 3,924
     - 40

The worst setup path at ss is elsewhere in the design and unchanged. The change's paths start at the channel
and limit registers and meet with 0.42 ns to spare at ``capture_read[0]``, a capture controller register that
the limit reaches through the final-read compare.

Masks
-----

``make masks-lenbound`` compared release 1.3's GDS with release 1.2's, 53 layers and datatypes as flattened
geometry, in 442 s:

.. code-block:: text

   layer    name                    differing um2  tiles               texts moved texts  verdict
    68/20   met1.drawing                96.885450      2                 0/0           0  allowed
    68/44   via.drawing                  3.892500      2                 0/0           0  allowed
    69/20   met2.drawing               101.525500      2         29120/29120           0  allowed
    69/44   via2.drawing                 4.678000      2                 0/0           0  allowed
    70/20   met3.drawing               185.979950      2                 0/0           0  allowed
    70/44   via3.drawing                 0.520000      2                 0/0           0  allowed
    71/20   met4.drawing                31.096200      2                 0/0           0  allowed
   PASS 53 layers compared, differences only on allowed layers (442 s)

Every other layer, li1 and mcon and all base layers among them, is identical. The comparison was seen to fail
on a copy of release 1.2's GDS with one poly box added (``make masks-bad-input``) and on release 1.2 against
release 1.1, and to pass with met2 alone differing on a copy with one met2 box (``make masks-metal-input``).

Picture
-------

runs/lenbound.png shows the region from (1150, 1290) to (1340, 1440) um of release 1.3's final layout at
0.25 um a pixel (``make lenbound-picture``), with the clusters of the spares in use labelled and the changed
nets drawn in aquamarine. A changed net is drawn whole, its kept wire with the new.

Revision of release 1.3's base
------------------------------

The revision that cedes the north strip is built from release 1.3's final layout as the flow variant
``strip_lenbound``, with ``flow/strip_lenbound.tcl`` as its floorplan hook and the stage's plan as
``STRIP_CHANGE_PLAN`` (tests/signoff.sh gives the whole command). The hook runs release 1.2's revision script
and then puts every unused spare on the site that release 1.2's revision gave it, because release 1.3's base
lists its cells in another order and the script alone put 63 of them on other free sites. The 22 spares of
the change are logic of the capture controller and are left unplaced, to be placed with it. On the layout
with the clock tree in the working build, all 1,481 unused spares stand where release 1.2's revision has them
(96 moved below the new edge and 1,385 in place), and 21 used spares stand by ``u_cap_ctrl``. The placement's
repair took out ``spare_capture_0_inv_2_2`` with the inverter that it drives, an inverter pair on
``length_limit[0]``. The logic items, the pins and the abstract were checked on the first attempt's layout in
the working build: equiv and rtl passed every item but the pending row's own (130 of 59,736 points rest on
random cycles), frozen passed logic with ``pin_order`` under its ``tool:`` row, the pins matched the base's
(769 shapes, 445 kept, 316 moved with the north edge by 59.840 um, 8 ceded), and the abstract had release
1.2's revision's 238 pins and 761 shapes. The clean run of release 1.3 repeated them on the released layout
with the same results, and found all 1,481 unused spares on release 1.2's revision sites (runs/release.rst,
Release 1.3). The revision stays unrouted.

Not run
-------

* A third attempt, since the second met every target. Depth was not addressed.
* An antenna ratio of its own; only sign-off's antenna check and the router's report, both without violation.
* The sweep of the patched model in CI, which takes 13 minutes on four processes.
