Releases
========

Release 2.3
-----------

A clean checkout of ``d2c80d8``, with build/ and HOME empty, ran ``make signoff SIGNOFF_ARGS=--record`` from
02:13 UTC on 2026-12-27 to 04:24, which built the base from synthesis through its repaired final layout and
wrote runs/signoff.csv. Its final DEF equals the working build's byte for byte (runs/junction.rst, Sign-off).
The record commit ``38cfc30`` differs from ``d2c80d8`` only in records, documents, pending rows and one
comment of the unit bench. A clean checkout of ``38cfc30``, with HOME empty and a copy of the first
checkout's build/flow, then ran ``signoff run signoff/upland_rx.toml --release -j 8 --out
build/signoff/release`` from 04:13 to 05:05, beside the first checkout's last own steps. This run names
release 2.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx``
     - SIGNOFF PASS, 28 passed (2,609 s); lock, frozen, rebuilt, levels, faults and record do not apply
   * - ``make signoff``, own steps
     - 14 passed, 0 failed (scan, floorplan with the utilization gate, four-state, latency, store-full, views,
       the clean-packet run on the slicers of releases 1.3, 2.0, 2.1 and 2.2, and the revision's layout with the
       clock tree, logic items, pins and abstract)
   * - ``signoff run signoff/upland_rx.toml --release``
     - SIGNOFF PASS, 29 passed (52 minutes); lock, frozen, rebuilt, levels and faults do not apply

::

   PASS  bench        16 of 16 items passed, 316 s
           note: the runs took 125 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 2639 s
   PASS  mutants      2 of 2 items passed, 3102 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=90264 die_area_um2=6.8039e+06
   core_area_um2=6.6015e+06 cell_area_um2=1.1606e+06 wire_length_um=5.4511e+06 power_mw=303.61 period_ns=10
   setup_slack_ns=0.30294 hold_slack_ns=0.096749 timed_endpoints=91022 exceptions=20 excepted_endpoints=7752
   max_delays_ns=50
   SIGNOFF PASS upland_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of ``make signoff`` to the last digit. The mutant check's survivors were 7 and 27 of
the draw of all mutants and 92 of the control draw, as in runs/junction.rst. The static drop was 0.98%
(17.7 mV) on ``VDD`` and 1.02% (18.3 mV) on ``VSS``, and the ``clk`` insertion 3.381 ns at ss. The revision's
logic step read the same 44 notch pins as moved (the ``tool:`` row ``upland_rx_strip:frozen:pin_order``), and
its pins passed: 769 shapes, 445 kept, 316 moved by 59.840 um, 8 ceded. runs/final.png is ``make
picture-final`` in the working build, whose final DEF equals this run's.

Release 2.2
-----------

A clean checkout of ``75c06c8``, with build/ empty and an empty HOME, ran ``make signoff`` from 09:34 UTC on
2026-12-26 to 11:48, which built the base from synthesis through its repaired final layout, and then
``signoff run signoff/upland_rx.toml --release --out build/signoff/release`` to 12:40. This run names release
2.2. It ran on another machine of the same kind as the working build's run in runs/silent.rst, Sign-off, whose
build is gone, so the two final DEFs were not compared byte for byte; the sign-off figures below equal that
run's to the last digit, and the record check passed against runs/signoff.csv, which that run wrote.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx``
     - SIGNOFF PASS, 29 passed (3,392 s); lock, frozen, rebuilt, levels and faults do not apply
   * - ``make signoff``, own steps
     - 14 passed, 0 failed (scan, floorplan with the utilization gate, four-state, latency, store-full, views,
       the clean-packet run on the slicers of releases 1.3, 2.0 and 2.1, and the revision's layout with the
       clock tree, logic items, pins and abstract)
   * - ``signoff run signoff/upland_rx.toml --release``
     - SIGNOFF PASS, 29 passed (52 minutes); lock, frozen, rebuilt, levels and faults do not apply

::

   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=88621 die_area_um2=6.8039e+06
   core_area_um2=6.6015e+06 cell_area_um2=1.1482e+06 wire_length_um=5.4179e+06 power_mw=299.51 period_ns=10
   setup_slack_ns=0.31164 hold_slack_ns=0.13354 timed_endpoints=90512 exceptions=20 excepted_endpoints=7756
   max_delays_ns=50
   SIGNOFF PASS upland_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed 17 of 17 items against runs/signoff.csv in both runs. The mutant check's survivors were
those of runs/silent.rst (7 and 26 of the draw of all mutants, 92 of the control draw). The static drop was
0.97% (17.5 mV) on ``VDD`` and 1.01% (18.1 mV) on ``VSS``, and the ``clk`` insertion 3.366 ns at ss. The
revision's logic step read the same 44 notch pins as moved (the ``tool:`` row
``upland_rx_strip:frozen:pin_order``), and its pins passed: 769 shapes, 445 kept, 316 moved by 59.840 um,
8 ceded. runs/final.png is ``make picture-final`` in this checkout, after the release run.

Release 2.1
-----------

A clean checkout of ``7a078bb``, with build/ empty and an empty HOME, ran ``make signoff`` from 03:20 UTC on
2026-12-26 to 04:25, which built the base from synthesis through its repaired final layout, and then
``signoff run signoff/upland_rx.toml --release --out build/signoff/release`` to 05:03. This run names release
2.1. Its final DEF is byte-identical to that of the working build's run in runs/quiet.rst, Sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx``
     - SIGNOFF PASS, 29 passed (2,127 s); lock, frozen, rebuilt, levels and faults do not apply
   * - ``make signoff``, own steps
     - 13 passed, 0 failed (scan, floorplan with the utilization gate, four-state, latency, store-full, views,
       the clean-packet run on release 1.3's and on release 2.0's slicer, and the revision's layout with the
       clock tree, logic items, pins and abstract)
   * - ``signoff run signoff/upland_rx.toml --release``
     - SIGNOFF PASS, 29 passed (38 minutes); lock, frozen, rebuilt, levels and faults do not apply

::

   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=89714 die_area_um2=6.8039e+06
   core_area_um2=6.6015e+06 cell_area_um2=1.1465e+06 wire_length_um=5.39e+06 power_mw=300.68 period_ns=10
   setup_slack_ns=0.30008 hold_slack_ns=0.099145 timed_endpoints=90510 exceptions=20 excepted_endpoints=7944
   max_delays_ns=50
   SIGNOFF PASS upland_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed 17 of 17 items against runs/signoff.csv. The mutant check's survivors were those of
runs/quiet.rst (7 and 27 of the draw of all mutants, 92 of the control draw).

Release 2.0
-----------

A clean checkout of ``ec53ae0``, with build/ empty and an empty HOME, ran ``make signoff`` from 22:28 UTC on
2026-12-25 to 23:18, which built the base from synthesis through its repaired final layout, and then
``signoff run signoff/upland_rx.toml --release`` to 23:48. This run names release 2.0. Its final DEF is
byte-identical to that of the working build's run in runs/slicer.rst, Sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx``
     - SIGNOFF PASS, 29 passed (1,771 s); lock, frozen, rebuilt, levels and faults do not apply
   * - ``make signoff``, own steps
     - 11 passed, 0 failed (scan, floorplan, four-state, latency, store-full, views, the clean-packet run on
       release 1.3's slicer, and the revision's layout with the clock tree, logic items, pins and abstract)
   * - ``signoff run signoff/upland_rx.toml --release``
     - SIGNOFF PASS, 29 passed (30 minutes); lock, frozen, rebuilt, levels and faults do not apply

::

   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=88808 die_area_um2=6.8039e+06
   core_area_um2=6.6015e+06 cell_area_um2=1.1449e+06 wire_length_um=5.4536e+06 power_mw=301.93 period_ns=10
   setup_slack_ns=0.33147 hold_slack_ns=0.10688 timed_endpoints=89807 exceptions=20 excepted_endpoints=7754
   max_delays_ns=50
   SIGNOFF PASS upland_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed 17 of 17 items against runs/signoff.csv. The mutant check's survivors were those of
runs/slicer.rst (7 and 19 and 26 of the draw of all mutants, 92 of the control draw).

Release 1.3
-----------

Clean run
~~~~~~~~~

A clean checkout of ``d3be271``, with build/ empty and an empty HOME, ran ``make signoff`` from 22:30 UTC on
2026-12-24 to 00:10 on 2026-12-25, and then ``signoff run signoff/upland_rx_lenbound.toml --release`` to
00:38. This run names release 1.3. The earlier runs below, whose passing ``make signoff`` was the second in a
checkout that was no longer empty, stay as they were recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, releases 1.0 to 1.2 rebuilt from synthesis against runs/release_layouts.sha256
     - pass (``earlier_layouts``, 493 s)
   * - ``make signoff``, sign-off of ``upland_rx_lenbound``
     - SIGNOFF PASS, 30 passed (1,537 s)
   * - ``make signoff``, own checks
     - 16 passed, 0 failed (scan, four-state, latency, store-full, views, the misread scenario on release 1.2,
       the mask comparison, the revision's floorplan, layout, logic, pins and abstract)
   * - ``signoff run signoff/upland_rx_lenbound.toml --release``
     - SIGNOFF PASS, 30 passed; lock, rebuilt, levels and faults do not apply

The release run's figures equal the earlier ones::

   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=84516 die_area_um2=6.8039e+06
   core_area_um2=6.6015e+06 cell_area_um2=1.1266e+06 wire_length_um=5.3149e+06 power_mw=301.02 period_ns=10
   setup_slack_ns=0.31473 hold_slack_ns=0.09948 timed_endpoints=89914 exceptions=20 excepted_endpoints=7998
   SIGNOFF PASS upland_rx_lenbound: 30 passed; not applicable: lock, rebuilt, levels, faults

First runs
~~~~~~~~~~

Release 1.3 is commit ``d3be271``. It is release 1.2 with the capture-length bound made on its spares as a
change of met1 to met4 alone (runs/lenbound.rst). ``make signoff`` ran on a clean checkout of ``063b8ba``,
with build/ empty and an empty HOME, from 19:25 UTC on 2026-12-24. Its own step rebuilt releases 1.0 to 1.2
from synthesis and found their final DEFs and netlists byte-identical to those of their release runs
(``earlier_layouts``, 486 s), but release 1.3's sign-off failed on every check, since make signoff had not
built the changed copy and its synthesis that the configuration reads, and the four own checks that read the
copy failed for the same reason. The run was stopped, ``d3be271`` added the missing step, and ``make signoff``
ran again in the same checkout after a pull, from 20:27, with the first run's build and HOME still in place.
Its stages were not redone, as their inputs were unchanged. ``signoff run signoff/upland_rx_lenbound.toml
--release`` then ran in the same checkout. Release 1.3's base is signed off, and releases 1.0 to 1.2 stand on
their own clean runs.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` (second), rebuilt releases 1.0 to 1.2 against runs/release_layouts.sha256
     - pass; the first run had rebuilt them from synthesis and passed too
   * - ``make signoff`` (second), sign-off of ``upland_rx_lenbound``
     - SIGNOFF PASS, 30 passed (25 min)
   * - ``make signoff`` (second), own checks
     - 16 passed, 0 failed
   * - ``signoff run signoff/upland_rx_lenbound.toml --release``
     - SIGNOFF PASS, 30 passed (lock, rebuilt, levels and faults do not apply), 21:17 to 21:43

The last lines of the release run:

.. code-block:: text

   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=84516 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1266e+06 wire_length_um=5.3149e+06 power_mw=301.02 period_ns=10 setup_slack_ns=0.31473 hold_slack_ns=0.09948 timed_endpoints=89914 exceptions=20 excepted_endpoints=7998 max_delays_ns=50
   SIGNOFF PASS upland_rx_lenbound: 30 passed; not applicable: lock, rebuilt, levels, faults

The last lines of the sign-off in ``make signoff``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=84516 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1266e+06 wire_length_um=5.3149e+06 power_mw=301.02 period_ns=10 setup_slack_ns=0.31473 hold_slack_ns=0.09948 timed_endpoints=89914 exceptions=20 excepted_endpoints=7998 max_delays_ns=50
   SIGNOFF PASS upland_rx_lenbound: 30 passed; not applicable: lock, rebuilt, levels, faults

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through the 16 chains of release 1.3's final netlist
     - pass, 19,742 flip-flops, chains 1,301 to 1,329 (clk) and 92 (pclk) as in release 1.2
   * - four-state reset simulation and latency on the changed copy's RTL
     - pass (8 of 8), pass
   * - store-full run on the changed copy's sources
     - pass: 3 captures refused for lack of room, 340 records as the model expects, 19 s of simulation
   * - release 1.3's views, written and read back
     - pass
   * - the changed bench on release 1.2's RTL and netlists (``make lenbound-release12-check``)
     - pass: only the runs with ``length_misread`` fail, in bench and in gate-level simulation of both netlists
   * - masks against release 1.2 (``make masks-lenbound``)
     - pass: only met1, via, met2, via2, met3, via3 and met4 differ (450 s)
   * - revision of release 1.3's base to its clock tree, its logic items, pins and abstract
     - pass: all 1,481 unused spares on release 1.2's revision sites and 21 used ones placed with the
       capture controller; equiv, rtl and frozen logic passed (the step's judge); 769 pin shapes, 0 failed;
       the abstract written (238 pins, 761 shapes)

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of release 1.3 in the README and runs/lenbound.rst was measured again and agrees: setup +0.315 ns
at ss, hold +0.099 ns at ff, 301.02 mW, 5.3149 m of wire, 1,126,595 um2 of cells, static drop 1.03%, clock slew
122.6 ps and skew 0.336 ns, no cell added, removed, moved or resized, and 40 nets routed again.

Not run
~~~~~~~

The revision's routing, views and sign-off, which wait for routing room as in the earlier releases. The full
sign-off of releases 1.0 to 1.2 in this checkout (``SIGNOFF_RELEASES=all``), which their own clean runs made.


Release 1.2
-----------

Release 1.2 is commit ``9e3730c``. It is release 1.1 with spare cells added to its final layout for
metal-only changes (runs/spares.rst). ``make signoff`` ran on a clean checkout of it, with build/ empty and an
empty HOME, from 16:25 to 18:38 UTC on 2026-12-24, and ``signoff run signoff/upland_rx_spares.toml --release``
ran in the same checkout after it, to 19:02. Release 1.2's base is signed off. The same run covered release
1.1's left-outs: the revision's logic step after commit ``388970f``, release 1.1's views, and the store-full run
on release 1.1's sources.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx`` (release 1.0's base)
     - SIGNOFF PASS, 29 passed (23 min)
   * - ``make signoff``, sign-off of ``upland_rx_evenrun`` (release 1.1's base)
     - SIGNOFF PASS, 30 passed (27 min)
   * - ``make signoff``, sign-off of ``upland_rx_spares`` (release 1.2's base)
     - SIGNOFF PASS, 30 passed (24 min)
   * - ``make signoff``, own checks
     - 29 passed, 7 failed: the four steps that need the revisions' routed layouts, both revisions' logic
       steps, and ``floorplan_spares`` (below)
   * - ``signoff run signoff/upland_rx_spares.toml --release``
     - SIGNOFF PASS, 30 passed (lock, rebuilt, levels and faults do not apply)

The last lines of the release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1435 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS upland_rx_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

The steps ``evenrun_strip_logic`` and ``spares_strip_logic`` failed because the step still took sign-off's exit
code, which the pending rows' own items make FAIL, before it judged the report, so the fix of ``388970f`` never
ran. Every proof item passed: equiv 6 of 7 and rtl 7 of 8 items, the one left being the pending row's, and
frozen passed logic with ``pin_order`` open under its ``tool:`` row. The judge of commit ``bc26abe`` reads both
reports of this checkout and prints ``equiv, rtl and frozen:logic passed`` for each. ``floorplan_spares``
failed 702 of 703 items on the wire-layer rule, which counted the router's li1 contacts at pins. Commit
``2c022a0`` reads them as pin access and passes all 703 items on the same DEF (runs/spares.rst, Wire-layer
rule).

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four-state reset and latency on each release's base
     - pass for releases 1.0, 1.1 and 1.2
   * - release 1.1's views (``views_evenrun``) and release 1.2's (``views_spares``), written and read back
     - pass, pass
   * - store-full run on release 1.1's sources (``store_fill_evenrun``)
     - pass: 3 captures refused for lack of room, 340 records as the model expects, 19 s of simulation
   * - trial of the first candidate on the spares (``spares_fit``)
     - as in the working build: 0 router violations, setup at ss down to -0.226 ns into ``state[2]``
   * - revisions' pins, floorplan rules, scan and equivalence to their bases, abstracts
     - pass, on their layouts with the clock tree

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's base gave setup +0.315 ns at ss, hold +0.099 ns at ff, 301.02 mW, 5.313 m of wire, 1,126,595 um2
of cells, 1,503 cells added and 3,924 nets routed again, each as in its working-build release run and the
README. Releases 1.0 and 1.1 gave the figures of their own release runs, and their final DEFs and netlists
are byte-identical to those of release 1.1's clean run (runs/release_layouts.sha256, written by
``make release-layouts`` from this checkout).

Not run
~~~~~~~

The revisions' routing, views from routed revisions and sign-off, and the release runs of releases 1.0 and
1.1, which their own clean runs made.


Release 1.1
-----------

Release 1.1 is commit ``d56e9ff``. It is release 1.0's base with the even-run rule changed as an ECO on
release 1.0's final layout (runs/evenrun.rst). ``make signoff`` ran on a clean checkout of it, with build/
empty and an empty HOME, and ``signoff run signoff/upland_rx_evenrun.toml --release`` ran in the same
checkout once the ECO's sign-off in it had passed, beside the revision's last steps of ``make signoff``.
An earlier clean run of commit ``6629d0d`` signed off release 1.0's base but stopped at the ECO stage, whose
source key read the patched copy's RTL before the copy existed; ``d56e9ff`` fixed that key. Release 1.1's base is signed off. Its revision, like release 1.0's, is not routed, so its own
configuration ends open and its release run would fail; it was not run.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx`` (release 1.0's base)
     - SIGNOFF PASS, 29 passed (23 min)
   * - ``make signoff``, sign-off of ``upland_rx_evenrun`` (release 1.1's base)
     - SIGNOFF PASS, 30 passed (24 min)
   * - ``make signoff``, own checks
     - 17 passed, 5 failed: the four steps that need the revisions' routed layouts (``strip_layout``, ``evenrun_strip_final`` and both revisions' sign-off), and ``evenrun_strip_logic`` (below)
   * - ``signoff run signoff/upland_rx_evenrun.toml --release``
     - SIGNOFF PASS, 30 passed

The last lines of the release run:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=85278 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1131e+06 wire_length_um=5.2798e+06 power_mw=300.23 period_ns=10 setup_slack_ns=0.3167 hold_slack_ns=0.099263 timed_endpoints=89422 exceptions=20 excepted_endpoints=7752 max_delays_ns=50
   SIGNOFF PASS upland_rx_evenrun: 30 passed; not applicable: lock, rebuilt, levels, faults

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0's base
     - Release 1.1's base
   * - scan shift through every chain of the final netlist
     - pass, 19,587 flip-flops
     - pass, 19,619 flip-flops on 16 chains
   * - floorplan, utilization and scan rules
     - pass
     - not run: the ECO keeps release 1.0's floorplan, which sign-off's frozen check holds
   * - four-state reset simulation, latency to the filter input
     - pass, pass
     - pass, pass, on the patched RTL
   * - revision's layout through routing
     - fail: global route short of tracks (runs/strip.rst)
     - fail, the same
   * - revision's pins against its base's, supply shapes included
     - pass: 769 shapes of 238 pins, 445 kept, 316 moved by 59.840 um, 8 ceded
     - pass: the same figures
   * - revision's floorplan, scan and equivalence to its base
     - pass, on its layout with the clock tree
     - equiv and rtl on its layout with the clock tree: every proof item passed (6 and 7), frozen logic passed; the step failed (see below)
   * - revision's abstract
     - written
     - written again, 238 pins, 761 shapes
   * - revision's sign-off
     - fail: no routed layout
     - fail: no routed layout

Figures
~~~~~~~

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

The step ``evenrun_strip_logic`` failed because sign-off added to equiv and rtl an item that found nothing
under the pending rows written for the revision's full run, which lacks a routed layout; every proof item
passed. Commit ``388970f`` makes the step judge the proof items alone, and was seen to fail on a report with
one proof item failed; the step was not run again in this checkout.

Release 1.0's floorplan, placed, clock tree and routed DEFs from this checkout are byte-identical to those
built from a clean checkout of ``3d12104``, so make still rebuilds release 1.0's layout unchanged.

Not run
~~~~~~~

The revision's routing, its views from a routed layout and its sign-off, for both releases, since its global
route does not get within the gate. The release run of either revision's configuration, which fails for lack
of a routed layout. The store-full run on release 1.1's sources. ``make views`` ran in the working build
(build/flow/handoff/evenrun, each view read back), not in this checkout.

Release 1.0
-----------

Release 1.0 is commit ``3d12104``. The repository carries no tag for it, so the commit names the release.
``make signoff`` ran on a clean checkout of it, with build/
empty and an empty HOME, and then ``signoff run --release`` ran on each configuration in the same checkout.
The base is signed off. The second revision is not routed, so its release run fails, and it is handed over as
the abstract of its layout with the clock tree (doc/integration.rst, Second revision).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, sign-off of ``upland_rx``
     - SIGNOFF PASS, 29 passed (31 min)
   * - ``make signoff``, own checks
     - 9 passed, 2 failed (``strip_layout``, ``signoff_upland_rx_strip``)
   * - ``signoff run signoff/upland_rx.toml --release``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/upland_rx_strip.toml --release``
     - SIGNOFF FAIL, 5 passed (the revision has no routed layout)

The last lines of the two release runs:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=85381 die_area_um2=6.8039e+06 core_area_um2=6.6015e+06 cell_area_um2=1.1114e+06 wire_length_um=5.2636e+06 power_mw=299.98 period_ns=10 setup_slack_ns=0.3167 hold_slack_ns=0.099261 timed_endpoints=89230 exceptions=20 excepted_endpoints=7688 max_delays_ns=50
   SIGNOFF PASS upland_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for upland_rx_strip: run once with --record, and commit it
   figures: bench_samples_per_cycle=4 bench_cycles=4.7204e+05 synth_cells=1.0119e+05
   SIGNOFF FAIL upland_rx_strip (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; not applicable: lock, rebuilt, levels, faults

Sign-off's lock comparison does not apply in a checkout of its own. The revision's run fails on every check that reads its
routed layout, and its record has no row, since no run of it has measured a figure. Its ``pin_order`` row in
signoff/pending is not what stops it.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain of the base's final netlist
     - pass
   * - floorplan, utilization and scan rules of the base
     - pass
   * - four-state reset simulation, latency to the filter input
     - pass, pass
   * - revision's layout (``make strip-final``)
     - fail: its global route leaves 940 gcell edges short of free tracks, against a gate of 20 (runs/strip.rst)
   * - revision's pins against the base's, supply shapes included
     - pass: 769 shapes of 238 pins, 445 kept, 316 moved with the north edge by 59.840 um, 8 ceded
   * - revision's floorplan rules, scan shift and equivalence to the base
     - pass, on its layout with the clock tree
   * - revision's sign-off
     - fail: no routed layout

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the base in the table of targets (runs/status.rst, Release 1.0) was measured again and agrees:
setup +0.317 ns at ss, hold +0.099 ns at ff, 5.26 m of wire, static drop 1.03% (18.46 mV), 300.0 mW on the
workload, die 6,803,944 um2, 4 samples per cycle. The revision's figures in that table were measured on its
layout with the clock tree, which this checkout rebuilt with the same results: utilization 56.94% by the
plan's definition, and the pins above.

Hand-off
~~~~~~~~

In the same checkout, ``make views-one VIEW_VARIANT=eco HANDOFF_NAME=base`` wrote the base's views from its
final layout and read each one back (GDS top cell, netlist with 101,727 instances and 236 ports, SPEF
covering every loaded net, both SDC modes, the LEF with 238 pins, and Liberty at the three corners, one corner
a session). ``make strip-abstract`` wrote the revision's abstract (238 pins, 761 shapes), ``make pin-table``
wrote both pin tables of the integration notes, byte-identical to the committed ones, and ``make pin-access``
routed all 236 signal pins of each abstract with no violation.

Not run
~~~~~~~

The revision's detailed route, repair, views from a routed layout, and sign-off, since its global route does
not get within the gate. ``make views`` as a whole fails for the same reason, at the revision, after the base's
views are written. The store-full run (``tests/long/store_fill.sh``) was not run when the release was made; it
ran later on the release's commit, as below.

Store-full run
~~~~~~~~~~~~~~

``tests/long/store_fill.sh`` ran on a clean checkout of commit ``3d12104`` (the release's RTL and bench) with
build/ empty, and passed in 36 s of wall time (17 s of simulation by its own count, 4 threads):

.. code-block:: text

   [92193047.217 ns] RECORDS 340 (expected 340)
   [92193047.217 ns] DROP_BUSY 0 (expected 0)
   [92193047.217 ns] DROP_FULL 3 (expected 3)
   [92193047.217 ns] ABORTS 0 (expected 0)
   FIGURE cycles 9219441
   BENCH PASS
   PASS store_fill: 3 captures refused for lack of room, 17 s

With ``cap_ready`` held low, the store refused three captures for lack of room and counted them, and after the
drain resumed all 340 committed records came out as the reference model expects.
