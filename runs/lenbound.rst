Release 1.3: the capture-length bound
=====================================

A capture's length comes from the PDU length byte, up to ``CAP_LEN``. When the slicer misreads a length bit,
which it can do at a carrier offset of +150 kHz, a capture on an advertising channel runs on to as many as
``CAP_LEN`` words, and candidates decided meanwhile are dropped as busy. Release 1.3 bounds such a capture at
11 words, the longest advertising PDU, as a metal-only change on release 1.2's spares. This record covers the
function. rtl/, tb/, model/ and tests/ are unchanged, and the changes are patches in eco/length_bound that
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

* Gate-level simulation of release 1.3's final netlist is not recorded here. ``make lenbound-gatesim`` passed
  on the lenbound variant's 6_final that another run had just written (17:13), whose stage and release this
  record does not know, and it must run again on the released layout.
* The two surviving mutants, both in the read register of ``hist_ram`` (``!select_n`` stuck at 1 and
  ``write_n`` stuck at 1 in ``read_issued``), survive in release 1.2's sign-off run as well, and no better test
  was written for them.
* ``test_boundary_sweep`` of release 1.1 did not run on the copy. Its packets go to no advertising channel.
* Equivalence and the own checks of make signoff (scan, four-state reset, latency) on the copy.
* The capture-path unit bench ran by hand with tools/sim.sh on the copy's files.
  ``tests/unit/run_capture_path.sh`` and tests/ci.sh do not run the copy yet.
* The synthesis ran with ``SYNTH_THREADS=4``, which is part of its key, so a make at the default setting
  synthesizes the copy again.
