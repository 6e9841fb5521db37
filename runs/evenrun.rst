Release 1.1: the even-run rule as an ECO
========================================

Release 1.0 takes the earlier middle position of an even run of equal best positions (doc/interface.rst,
Matching and capture). With a symbol boundary exactly on a quarter-symbol mark the first two positions match
equally, the earlier one samples a quarter symbol early, and payload bits are misread. Release 1.1 changes the
rule as an ECO on release 1.0's final layout. rtl/, tb/, model/ and release 1.0's flow are unchanged, and the
changes to the RTL, model and bench are patches in eco/even_run that make applies to a copy in
build/evenrun/src (eco/even_run/apply.sh).

Rule
----

The model decided the rule before any RTL. ``tests/model/test_even_run.py`` (added by
eco/even_run/model_test.patch) places the boundary at each of the 100 sample alignments within a quarter
symbol, at carrier offsets of 0, +-50 and +-150 kHz, for the five access addresses of the scenarios at their
threshold of 4, and on the mark at each of the four phases. Each packet is the preamble, the access address
and a 78-bit body with a lone bit after every run of 2 to 7 equal bits. Five rules were compared: release
1.0's (``earlier``), the later middle position (``later``), the middle position next to the smaller distance
just outside the run (``outside``), the later position of a run of two at the window's first position
(``start_pair``), and the same only when the window's third position matches too (``pair_match``). The
table gives the payload bits read wrong, from the run of the committed copy, by carrier offset and by the
boundary's place: on the mark, 1 to 49 samples after it, 50 samples after it, 51 to 99 samples after it, and
on the mark at the other three phases. Each cell holds five figures, one for each rule in the order
earlier/later/outside/start_pair/pair_match:

.. code-block:: text

          kHz              mark              1-49                50             51-99         mark q1-3
           +0         4/0/0/0/0       16/68/0/0/0         0/0/0/0/0      72/0/7/29/29        12/0/0/0/0
          +50         4/0/0/0/0       24/81/0/0/0         0/0/0/0/0     86/1/15/28/28        12/0/0/0/0
          -50         4/0/0/0/0       24/76/0/0/0         0/0/0/0/0        67/0/0/1/1        12/0/0/0/0
         +150         2/0/0/0/0   72/296/58/58/58         3/6/4/4/3   174/80/68/68/71         6/0/0/0/0
         -150         2/0/0/0/0       14/52/0/0/0         0/0/0/0/0       97/0/7/7/13         6/0/0/0/0

.. list-table::
   :header-rows: 1

   * - Rule
     - Payload bits wrong
     - At the mark
     - Packets worse than release 1.0
     - Packets better
     - Register bits added
   * - ``earlier`` (release 1.0)
     - 713
     - 64
     - 0
     - 0
     - 0
   * - ``later``
     - 660
     - 0
     - 340
     - 427
     - 0
   * - ``outside``
     - 159
     - 0
     - 12
     - 397
     - 6 a collector
   * - ``start_pair``
     - 195
     - 0
     - 12
     - 366
     - 0
   * - ``pair_match`` (release 1.1)
     - 203
     - 0
     - 0
     - 346
     - 1 a collector

The later middle position, the first candidate, reads the mark right but reads 340 packets worse, nearly all
with the boundary 1 to 49 samples after a mark, where the earlier position is the nearer one. ``outside``
and ``start_pair`` read worse at +-150 kHz on runs of two at the window's first position whose third
position does not match either: both sides of the run then lie above the threshold, and the side before the
window is not known to be the farther one. ``pair_match`` takes the later position only when the third
position matches, which shows that the signal lies on the later side, since the position before the window
did not match. It reads the mark right at every offset and phase and no packet worse, and it needs one
register bit in each of the 32 collectors, whether the third position matched. It was taken.

Under the new rule the records of the existing scenarios change only where a run of two began at the window's
first position with a matching third position: ``r7_alignments`` records 0, 1 and 3 (phase and timestamp a
quarter symbol later, the last word past the packet's end) and ``store_ring`` record 133 (one payload bit).
The test fails when release 1.0's rule or the later middle position is given as the new rule
(``--new-rule earlier``: 32 faults, the first on the mark with distances [0, 0, 1, 15]).

Bench
-----

The patched bench (eco/even_run/bench.patch) adds the scenario ``exact_mark``, run after ``r3_abort`` so that
the bench keeps twelve runs. It holds eight packets with the boundary on a mark, at each of the four phases,
a packet in the busy window's last quarter symbol, and eleven groups of abort probes that pair an even-run and
an odd-run capture of one unit and phase, each aborted by a ``UNIT_CFG`` write at the same time after its
last payload quarter. On the patched RTL all twelve runs pass (sign-off's bench, 16 of 16 items). On release
1.0's RTL the run fails:

.. code-block:: text

   [1300277.000 ns] error: record 0 differs from the model
   [1300277.000 ns]   word 0: got a0088004 expected a008c004
   [1300277.000 ns]   word 1: got 000013d2 expected 000013eb
   [2614257.000 ns] error: record 13 is not expected before probe group 0: header a09e8002 timestamp 00022e1a
   [3483257.000 ns] error: probe group 3: record 13 was aborted and record 17 committed by a UNIT_CFG write as far after their last payload quarter
   [5006847.217 ns] error: RECORDS reads 26, expected 25
   [5006847.217 ns] error: DROP_BUSY reads 0, expected 1
   BENCH FAIL

``make evenrun-release10-check`` runs sign-off's bench and gate-level simulation with the patched bench on
release 1.0's RTL, its synthesized netlist and its final netlist, and ``eco/even_run/expect_fail.py`` requires
the exact-mark run and the two runs with changed records to fail and every other run to pass.

ECO stage
---------

``make evenrun-final`` synthesizes the copy with release 1.0's settings in build/evenrun/synth, then
``flow/evenrun_patch.py`` computes the patch and ``flow/evenrun.tcl`` applies it to release 1.0's final
database as the flow variant ``evenrun`` (the routed-layout repair stays the variant ``eco``). Register names
match between the two netlists and gate names do not. The patch simulates both netlists with 4,096 random
samples from the registers, inputs and macro outputs, and copies the fan-in cones of the changed registers
(``decision_offset`` of both engines) back to the first nets whose function equals a net of the released
netlist, or its inverse through a new inverter. Registers that the released netlist lacks (``third_match``)
are added as scan flip-flops, with their own cones, and take clock and reset nets of their neighbours, as
below. Where equal nets exist in several copies, as behind a buffer tree, each new pin
joins the copy whose driver is nearest.

The trial copy gave 170 cells, 32 of them registers, 3 inverters and 135 gates, and 4 gates of the old cones
left without a load. The cut holds 71 nets, among them the nets behind the D inputs of ``run_start`` and
``run_length`` that carry ``collect_start`` and ``collect_length``. It does not go back to the 16-to-1
selection of the run fields. The goals of signoff/upland_rx_evenrun.toml are the trial's figures with an
allowance for the repair round: cells added at most 174, the patch's 170 and 4 for the repair round's buffers,
cells removed at most 4, and nets routed again at most 1,500. They were committed with the configuration
(commit dd935b2), after the stage's first runs and before its release run, and no allowance was stated then.
From release 1.2 on, a goal is set from the trial and a stated allowance before the stage's release run, and
the record says when.

Each new cell goes to the centre of its drivers and loads, into the nearest run of abutting fillers wide
enough for it (306 fillers removed in all), with every start cell locked. Each added register takes the
clock leaf whose buffer is nearest, at most two to a leaf, and stands beside that buffer, and it joins the
scan chain just ahead of its nearest neighbour on the same clock. Only nets whose pins changed lose their wires
before the incremental global and detailed routes.

The first runs found five faults of the stage, each fixed before the next run:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and fix
   * - 1
     - stopped: ``check_placement`` padding failures on 133 start cells
     - a padding on ``conb_1`` that release 1.0's final layout does not keep; taken out
   * - 2
     - routed; setup -0.818 ns after routing, 227 endpoints; the round then stopped on a destroyed filler
     - new pins joined the root of each buffer tree; they now join the nearest copy, and the filler runs are read afresh each round
   * - 3
     - setup -0.387 ns after routing, +0.316 ns after the repair round; sign-off found 125 nets without parasitics
     - added registers had unescaped brackets in the database, so the DEF and netlist named them apart; they now take the escaped form
   * - 4
     - sign-off failed only ``clocks``: 274 ps of clock slew at the typical corner against 150 (release 1.0: 109 to 116 ps), 69 pins over
     - each added register had taken the leaf of its nearest neighbour, so ten of them hung on one leaf; a leaf now takes at most two
   * - 5
     - 168 ps of clock slew, 60 pins over
     - the registers stood by their logic and stretched each leaf's wire (94 to 191 um on one); each now stands beside its leaf's buffer
   * - 6
     - ``clocks`` passed with 122 ps of clock slew, and the frozen figures as the trial's
     -

The repair round holds every start cell untouched, so that only the patch's cells are resized and buffers
go on their nets. In the last run it resized 13 new cells and added 4 buffers. The round recognises the 522
diodes in place and would name any new diode ``evenrun_diode_N``; the antenna check found no violation, so
none was added. The worst setup paths into the patched registers at ss, from the stage's own timer on
extracted parasitics (build/flow/reports/sky130hd/upland_rx/evenrun/5_evenrun_patch_path.rpt):

.. code-block:: text

   Startpoint: u_corr0.stage8_index[0]$_DFF_P_
   Endpoint: u_corr0.decision_offset[0]$_DFF_P_
                                        0.632   slack (MET)
   Startpoint: u_regfile.unit_write[14]$_DFF_PP0_
   Endpoint: u_corr0.third_match[11]$_DFFE_PP0P_
                                        0.359   slack (MET)

The stage took 3.1 minutes from its key to the GDS, and the patched synthesis about a minute more, where the
rebuild of release 1.0 from synthesis to its final GDS took 29.5 minutes in the same build (8 threads).

.. image:: evenrun.png
   :width: 480

The ECO's final layout (``make evenrun-picture``), coloured as runs/final.png, with a frame round each of
the two clusters of the patch's cells, one under the west history block above the notch and one at the notch
corner, where the engines' collectors sit. The frames' labels are their lengths in um.

Sign-off
--------

In the working build the full sign-off of the fifth run failed only ``clocks`` (above), and the sixth run's
``clocks``, ``slack``, ``frozen``, ``parasitics`` and ``electrical`` passed on their own. ``make signoff`` on
a clean checkout of commit ``d56e9ff`` then gave SIGNOFF PASS (30 checks passed) for ``upland_rx_evenrun``. Its figures
against release 1.0's base from the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at ss, 1.60 V, 100 C (ns)
     - +0.317
     - +0.317
   * - hold slack at ff (ns)
     - +0.099
     - +0.099
   * - power on the workload (mW, SRAMs at 5 mW each: estimate)
     - 299.98
     - 300.23
   * - static drop on VDD
     - 0.99% (17.8 mV)
     - 0.99% (17.8 mV)
   * - static drop on VSS
     - 1.03% (18.5 mV)
     - 1.03% (18.5 mV)
   * - wire length (m)
     - 5.2636
     - 5.2798
   * - cell area (um2)
     - 1,111,401
     - 1,113,128
   * - clock slew, worst sink at tt (ps)
     - 109.0
     - 121.9
   * - registers
     - 19,587
     - 19,619
   * - cells added, removed, resized and moved against release 1.0
     - 
     - 174, 4, 0, 0
   * - nets routed again
     - 
     - 1,280

The frozen check held the placement, pins, outline and clock tree, with the four removed gates and the 32
added registers as the only exceptions, and the goals on its figures passed. The ECO stage took
3.3 minutes from the patched copy to the final GDS (copy and synthesis 11 s, patch 12 s, layout, finish and GDS 2.9 minutes) in that checkout, against 34.7 minutes, with a CI run sharing the machine for part of it for release 1.0's rebuild from synthesis to its final
GDS.

Revision of the ECO base
------------------------

The revision that cedes the north strip is built from the ECO's final layout as the flow variant
``strip_evenrun`` (``make strip-cts STRIP_VARIANT=strip_evenrun STRIP_SOURCE=evenrun/6_final``), with
release 1.0's revision floorplan. Its configuration, signoff/upland_rx_evenrun_strip.toml, takes the ECO
netlist as files.synth and as the start of its [frozen] table, and the patched design. Release 1.0's revision
configuration is unchanged. The checks that need no routed layout were run on the layout with the clock tree
of the clean checkout of release 1.1 (``--only structure,crossings,placement,macros,grid,frozen,equiv,rtl
-D layout=strip_evenrun/4_cts``, signoff 1.6d). Every item passed, apart from the items that sign-off adds
where a pending row of the full run finds nothing to hold, and frozen's ``pin_order``:

.. list-table::
   :header-rows: 1

   * - Check
     - Items passed
     - Failed
   * - structure
     - 7 of 8
     - the pending row's item
   * - crossings
     - 8 of 9
     - the pending row's item
   * - placement
     - 4 of 5
     - the pending row's item
   * - macros
     - 11 of 12
     - the pending row's item
   * - grid
     - 7 of 8
     - the pending row's item
   * - equiv
     - 6 of 7
     - the pending row's item
   * - rtl
     - 7 of 8
     - the pending row's item (130 of 59,736 points rest on random cycles)
   * - frozen
     - 1 of 2 (logic)
     - ``pin_order``, 44 changes, under the ``tool:`` row

``pin_order`` fails on the 44 converter pins of the notch, which sign-off names by the nearer side of the
bounding box (the ``tool:`` row of signoff/pending). The pin comparison against the ECO base passed with its
supply shapes:

.. code-block:: text

   PASS 769 shapes of 238 pins: 445 kept, 316 moved with the north edge by 59.840 um, 8 ceded, 0 failed

``make strip-abstract STRIP_VARIANT=strip_evenrun`` wrote its abstract again (238 pins, 761 shapes). A full
run of its configuration ends OPEN: design, bench, coverage, mutants, size and lock pass, and every other
check fails for lack of a routed layout and is named by a row of its own in signoff/pending, with no
wildcard. The revision stays unrouted, so its release run fails, as at release 1.0.
