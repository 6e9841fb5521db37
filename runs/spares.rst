Release 1.2: spare cells
========================

Release 1.2 adds clusters of spare cells to release 1.1's final layout, so that a later release can mend a
fault in the shared logic by a change of met1 to met4 alone. The stage is the flow variant ``spares``
(``make spares-final``), run on release 1.1's final database with every start cell kept in place. rtl/, tb/,
model/ and the flows of releases 1.0 and 1.1 are unchanged, and the spares reach no output, so the design and
the synthesized netlist are release 1.1's.

.. image:: spares.png
   :width: 640

Release 1.2's final layout at 3.5 um a pixel, coloured as in the README, with each cluster labelled at the
mean place of its cells: E engines, C capture controller and store interface, R register file and APB bridge,
F front end, G the grid over the unit groups (``make spares-picture``).

Mix
---

Two candidate changes of the shared logic sized the mix (runs/spares_candidates.rst). Mapped onto the spare
types alone, the capture-length bound takes 40 cells and the interrupt on waiting words 53. Neither used a
mux, an exclusive-or or a buffer, and both were mostly two-input NAND and NOR gates, inverters and
and-or-invert gates. The plan's first cluster (two of each mux, xor and buffer, four NAND, four NOR) was
therefore changed to more NAND gates and one of each mux, xor and buffer, which a later change can still need:

.. list-table::
   :header-rows: 1

   * - Cell
     - Plan's first mix
     - Release 1.2
     - Length bound
     - Waiting interrupt
   * - sdfrtp_2
     - 2
     - 2
     - 0
     - 1
   * - nand2_2
     - 4
     - 6
     - 12
     - 24
   * - nor2_2
     - 4
     - 4
     - 11
     - 9
   * - inv_2
     - 4
     - 4
     - 8
     - 7
   * - a21oi_2
     - 2
     - 3
     - 3
     - 10
   * - o21ai_2
     - 2
     - 2
     - 6
     - 2
   * - mux2_2, xor2_2, buf_2
     - 2 each
     - 1 each
     - 0
     - 0
   * - conb_1
     - 1
     - 1
     - 
     - 
   * - area (um2)
     - 234.0
     - 222.7
     - 
     - 

A cluster holds 25 cells. Either candidate needs the spares of several clusters, so the shared logic gets
clusters close together (next section).

Places and count
----------------

``flow/spares_plan.py`` places the clusters from release 1.1's final DEF (``make spares-plan``). For each
dense group it puts a cluster at the register that has the most registers of the group within 70 um not yet
covered, until 95% of the group is covered or the group has its count. A grid of 400 um tiles then takes one
cluster at the centre of the cells of each tile that has no cluster within 200 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Clusters
     - Registers within 70 um
   * - engines' collectors and decision logic (E)
     - 1,978
     - 10
     - 1,249
   * - capture controller and store interface (C)
     - 331
     - 9
     - 313
   * - register file and APB bridge (R)
     - 667
     - 10
     - 589
   * - front end (F)
     - 1,850
     - 6
     - 835
   * - grid over the unit groups (G)
     - 
     - 25
     - 

runs/spares_clusters.tsv, written by the stage, gives each cluster's place and cell count. The 60 clusters
hold 1,320 gates, 60 tie cells and 123 flip-flops, 1,503 cells. Their area, measured by the stage, is
13,460.4 um2, 0.670% of the plan's free area of 2.0077 mm2, so 51.74% and the spares' share make 52.41%,
within the 52.49% that the plan allows.

Stage
-----

``flow/spares.tcl`` places each cell in the nearest run of abutting fillers within 60 um of rows and 200 um
along them, with every start cell locked. Each tie cell keeps a free site on either side, so that no neighbour
can break npc.2, and legalization holds that padding for the stage's ties only, since release 1.1's own ties
do not all have it. Every input of a gate is tied to the cluster's tie cell at a level that holds its output
still (nand2, nor2 and mux2 low, the others high), each tie output with at most 24 loads. The constraints and
the Liberty set no fanout limit, so that bound is the stage's own. Gates and ties are dont_touch, and every
spare is FIRM (FIXED in the DEF).

Each spare output gets its contact and a short met1 wire at placement (``flow/spares_stubs.tcl``): a contact
on a met1 track inside the output pin, and 0.25 um of met1 across the track in the pin's own column, or along
the track where that does not fit, kept at met1 spacing from every routed shape, the rails and the stubs
before it. A place is taken for a gate only where each of its outputs has such room. Of the 1,320 outputs,
1,241 have the wire across the track and 79 along it.

Each spare flip-flop takes a leaf of the ungated core clock (traced from ``clk`` through the tree's buffers,
stopping at every clock gate), at most one spare to a leaf. Of the free leaves nearest the cluster it takes the
first with room within 20 um of the leaf's buffer, and stands in that room. It takes the nearest net of the
core reset (traced from the reset synchronizer through buffers and the test mode's reset mux), and joins a
``clk`` chain just ahead of the nearest register on its leaf whose scan input comes from no synchronizer
stage, with that register's scan enable. Its data input comes from the cluster's tie. The three clusters
within 150 um of a register of the APB bridge add a ``pclk`` flip-flop on a ``pclk`` leaf, the APB reset and
the ``pclk`` chain. runs/spares_flops.tsv, written by the stage, gives every spare flip-flop's leaf, the
leaf buffer's distance, the reset net, the register it stands ahead of and its scan enable: 90 stand within
20 um of their buffer and 33 within 40 um.

Only nets that the spares add or join are routed (686 in the stage, among them the clock leaves, the resets,
the scan enables and the chain links). The repair round found nothing to mend: setup +0.314 ns at the slow
corner, hold +0.101 ns at the fast corner, no slew or capacitance violation. Fill, extraction and GDS follow
as for release 1.1. The stage took about 2 minutes from release 1.1's final database to the final GDS.

Stage faults found on the way, each fixed in the script:

* A filler run split by a cell lost its orientation, which came from the removed filler.
* A padding set for every conb_1 failed the placement check on 133 of release 1.1's ties.
* Stubs drawn after routing found no room on 173 outputs: release 1.1's met1 runs over the filler runs on
  every track of some cells. Stubs are now drawn at placement, and a place is taken only where they fit.
* A stub along the track over an inverter shut the router's access to its input (DRT-0073), so stubs run
  across the track in the output's column first and keep out of the inputs.
* The stub's path started on li1, which the floorplan rules read as a li1 wire. It now runs on met1 and steps
  down by its contact, as the router writes its own.

Goals
-----

The goals of signoff/upland_rx_spares.toml were set at 12:38 UTC on 2026-12-24, after the stage's trial run
and before any full sign-off run of it. The trial's stage run (12:23) placed the planned 1,503 spares and 3 antenna
diodes, and sign-off's frozen check of that run (``--only frozen,equiv,structure,crossings``) counted 1,503
cells added and 3,924 nets routed again, since the router moves neighbours of every net it routes. The goals
are cells added at most 1,523 (the planned 1,503 and 20 for the repair round's buffers and diodes), none
removed, moved or resized, and nets routed again at most 4,900 (the trial's 3,924 and a quarter).

Sign-off
--------

The first full run of signoff/upland_rx_spares.toml passed every check but ``record``, which asks for a
recorded run (30 passed). The recorded run (``--record``), on the stage's final run with the stub paths on
met1, gave SIGNOFF PASS with 30 checks passed (rebuilt, levels, faults and record not applicable) and the same
figures, and its row is in runs/signoff.csv:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS upland_rx_spares: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2 against release 1.1 (release 1.1 from the release run of its clean checkout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack at ss, 1.60 V, 100 C (ns)
     - +0.317
     - +0.315
   * - hold slack at ff (ns)
     - +0.099
     - +0.099
   * - power on the workload (mW, SRAMs at 5 mW each: estimate)
     - 300.23
     - 301.02
   * - leakage at tt (mW)
     - 0.1829
     - 0.1829
   * - static drop on VDD, VSS
     - 0.99%, 1.03%
     - 0.99%, 1.03%
   * - wire length (m)
     - 5.2798
     - 5.3135
   * - cell area (um2)
     - 1,113,128
     - 1,126,595
   * - spares' area, and the plan's utilization with it
     - 0
     - 13,460.4 um2, 52.41%
   * - clock slew (ps), skew (ns)
     - 121.9, 0.330
     - 122.6, 0.336
   * - chain lengths, ``clk`` chains 0 to 14 and ``pclk`` chain 15
     - 1,299 to 1,314, 89
     - 1,301 to 1,329, 92
   * - cells added, removed, resized, moved (against the start)
     - 174, 4, 0, 0
     - 1,503, 0, 0, 0
   * - nets routed again
     - 1,280
     - 3,924

The clock tree check of frozen allowed the 123 spare flip-flops as new sinks and found nothing else.

Own checks on the spares base: the scan shift through all 16 chains passed (19,742 scan flip-flops, all on
the chains), the four-state reset simulation (8 seeds) and the latency check passed on release 1.1's RTL,
which the spares do not change. The floorplan rules on the final DEF then passed 702 of 703 items. The failed
item, signal wires only on met1 to met4, counted the router's li1 pieces at pins, since the rule was written for
the placed layout. It now tells them apart and passes (next section).

Wire-layer rule
---------------

The rule took every layer named in a net's routing, so it failed on li1 on the final DEF of every release.
Sign-off's routing check finds no li1 wire in any of them (``wire_length_li1_um`` in report.json), and every li1
piece of the final DEFs is a contact:

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off runs read
     - li1 wire in sign-off (um)
     - li1 pieces in the final DEF
     - pin access
     - li1 routing
   * - 1.0
     - ``upland_rx`` of release 1.1's clean run
     - 0.0
     - 365,469
     - 365,469
     - 0
   * - 1.1
     - ``upland_rx_evenrun`` and ``release_evenrun`` of release 1.1's clean run
     - 0.0, 0.0
     - 366,122
     - 366,122
     - 0
   * - 1.2
     - ``upland_rx_spares`` and ``release_spares``
     - 0.0, 0.0
     - 370,820
     - 370,820
     - 0

Each piece is an ``L1M1_PR`` contact at a point, whose li1 square of 0.17 um lies inside the li1 shapes of a pin
of its own net (the cell LEF's pin, placed and turned as the instance is). No li1 wire or patch was found. In
release 1.2, 369,500 contacts are the router's and 1,320 are those of the spares' output stubs, which step down
from met1.

On a routed DEF the rule now reads each li1 piece of a signal net. A piece is pin access when its li1 lies within
the li1 shapes of one pin of its net, or when it is a wire from such a pin to a contact of the net that stands on
no pin (the contact counts with the wire). Any other li1, such as a wire between pins of two cells or a contact
away from the net's pins, is li1 routing and fails the item with its count and the first nets. The rule takes
the via and li1 shapes from the technology LEF, which ``make check-floorplan-spares`` now passes. Without it the
item fails as not read. A placed DEF is judged as before. On release 1.2's final DEF all 703 items pass:

.. code-block:: text

   pass signal wires only on met1 to met4 (li1, met1, met2, met3, met4): li1 pin access 370820 (370820 contacts, 0 wires, 0 patches), li1 routing 0
   703 passed, 0 failed

``make check-floorplan-bad-li1`` (tests/floorplan/bad_li1.py) runs the rule on three copies of that DEF. The
first adds two li1 wires at a pin of net ``_000932_``, one inside the pin and one from the pin to a new contact
beside it, and must pass. The second adds a li1 wire from pin Y of ``_070277_`` (inv_2) to pin C of its
neighbour ``_091417_`` (and3_1) in the same row, and the third a contact of ``_000001_`` on none of its pins.
Both must fail the item with that net alone:

.. code-block:: text

   pass good input: exit 0, pass signal wires only on met1 to met4 (li1, met1, met2, met3, met4): li1 pin access 370820 (370820 contacts, 0 wires, 0 patches), li1 routing 0
   pass access wires: exit 0, pass signal wires only on met1 to met4 (li1, met1, met2, met3, met4): li1 pin access 370823 (370821 contacts, 2 wires, 0 patches), li1 routing 0
   pass wire between two cells: exit 1, FAIL signal wires only on met1 to met4 (li1, met1, met2, met3, met4): li1 pin access 370820 (370820 contacts, 0 wires, 0 patches), li1 routing 1 on net _000932_
   pass contact on no pin: exit 1, FAIL signal wires only on met1 to met4 (li1, met1, met2, met3, met4): li1 pin access 370820 (370820 contacts, 0 wires, 0 patches), li1 routing 1 on net _000001_
   4 passed, 0 failed

The rule now takes about 22 s on the final DEF, where it took 10 s. The routed DEFs of releases 1.0 and 1.1 were
classified with the same code but not run through the whole floorplan check. ``make check-floorplan-strip``
does not pass the technology LEF, so on a routed revision DEF the item would fail as not read.

Releases 1.0 and 1.1 rebuilt
----------------------------

This build rebuilt release 1.0 and 1.1 from synthesis on the way to the spares, since a change of the tools'
make include changed every stage's key. Their final DEFs are byte-identical to those of release 1.1's clean
run (commit ``d56e9ff``), and their GDS files are the same apart from the dates of writing
(``flow/gds_compare.py``, 17,478,710 and 17,554,156 records). Release 1.0's floorplan, placed, clock-tree and routed
DEFs are identical too.

Fit of the first candidate
--------------------------

``make spares-fit`` maps the capture-length bound's 40 cells onto the nearest free spare of each type, joins
their pins, routes the 79 nets so changed with every other wire and cell held, and times the result with
sign-off's extraction. Nothing of it is released.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - spares taken
     - 18 of cluster C0, 15 of R1, 5 of R0, 2 of C7
   * - distance from each cell's logic to its spare
     - 7.0 to 103.0 um, median 58.2 um, one over 100 um
   * - wire of the change
     - 7,084 um in all; longest nets 272, 226 and 213 um
   * - router and antenna violations
     - 0 and 0 (the router's checker with the kit's rules)
   * - hold at the fast corner into the changed registers
     - +0.320 ns or more
   * - setup at the slow corner into the changed registers
     - -2.509 ns (``length[1]``), -2.272, -1.709 and -1.491 ns into ``length[0]``, ``[3]`` and ``[2]``,
       -0.226 ns into ``state[2]``, the rest met

The spares stand where the candidate reaches them, the change routes clean and needs neither a hold buffer
nor a diode, but it misses setup at the slow corner by up to 2.5 ns. Each cell took the nearest spare of its
type on its own, so the cone zigzags between the clusters. A mapping that keeps a path's cells in one cluster,
or a cone written with fewer levels, was not tried. The antenna figure is the checker's pass or fail, and no
ratio was computed.

Revision of the spares base
---------------------------

The revision that cedes the north strip is built from the spares base's final layout as the flow variant
``strip_spares`` (``make strip-cts STRIP_VARIANT=strip_spares STRIP_SOURCE=spares/6_final
STRIP_FLOORPLAN_AFTER=flow/strip_spares.tcl``), with release 1.0's revision floorplan, which the flows of
releases 1.0 and 1.1 leave unchanged. The revision's floorplan leaves the cells of the ceded rows unplaced, and
``flow/strip_spares.tcl`` then moves those spares, 94 of them, and 2 more that stood where the new top row
takes the ceded row's taps, to the nearest free sites below the new edge, a tie with a free site on either
side. Every spare is then LOCKED (FIXED in the DEF), since the placement stages release every firm cell after
the bus registers' turn. Two faults were met on the way: the legalizer, run to move the spares, placed every
other cell too, so the script places them itself, and two spares of the new top row stood on its new taps.

On the layout with the clock tree all 1,503 spares are fixed and 1,407 stand where they stood in the spares
base. Its configuration, signoff/upland_rx_spares_strip.toml, takes the spares base's netlist as files.synth
and the start of its [frozen] table, and release 1.1's patched design. Run on that layout
(``--only structure,crossings,placement,macros,grid,frozen,equiv,rtl -D layout=strip_spares/4_cts``,
signoff 1.6d), structure, crossings, placement, macros, grid and equiv passed every item but the one that the
pending row of the full run holds, frozen passed logic and failed ``pin_order`` on the 44 converter pins of the
notch under the ``tool:`` row, and rtl passed every item but the pending row's (130 of 59,736 points rest on random
cycles, as for release 1.1). The pin comparison against the spares base passed with its
supply shapes:

.. code-block:: text

   PASS 769 shapes of 238 pins: 445 kept, 316 moved with the north edge by 59.840 um, 8 ceded, 0 failed

``make strip-abstract STRIP_VARIANT=strip_spares`` wrote its abstract again (238 pins, 761 shapes). The revision stays unrouted, with a pending row for each check, and no full run of its configuration was made.

Not done
--------

* The release run (``signoff run signoff/upland_rx_spares.toml --release``) was made in the working build, on
  the layout that the recorded run judged, at commit ``cf6a2e5``: SIGNOFF PASS with 31 checks passed (rebuilt,
  levels and faults not applicable). No run of release 1.2 on a clean checkout was made, so no commit is named
  release 1.2 yet. The revision's logic step after commit
  ``388970f``, release 1.1's views and the store-full run on release 1.1's sources are in ``make signoff``
  (tests/signoff.sh) but were run here only in the working build: the store-full run on the patched copy passed
  (3 captures refused for lack of room, 18 s), and the revision's logic items on its clock-tree layout passed
  in the clean checkout of release 1.1 (runs/evenrun.rst).
* The spares base's views were written and read back only in the working build (``make views-one
  VIEW_VARIANT=spares HANDOFF_NAME=spares``), not from a clean checkout. doc/integration.rst describes them in
  its Release 1.2 section.
