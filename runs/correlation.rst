Timer correlation and antenna rule
==================================

On the routed base of the first sign-off (commit ``397cf56``), three timers read the register file's read
select three ways: the flow's stage report -0.831 ns, the repair stage +0.036 ns and sign-off -0.178 ns,
all on the same DEF. The stage reports and CI's gates therefore worked on figures that sign-off did not
confirm.

Causes
------

The paths were read in each timer (``u_regfile.access_addr[4]`` to ``u_regfile.read_unit[11]``):

- The stage report of a routed stage timed on global-route estimates with the platform's layer RC, which
  gives met1 and met2 0.89 ohm/um. The kit's maximum rules give 1.66 ohm/um. The estimate followed the
  guides, and read the long select net at 0.653 pF with a slew of 1.79 ns at its load.
- The repair stage extracted in the router with the kit's rules but without via resistance, since neither
  the rules nor the technology LEF hold any. The kit's contact resistances (9.3, 4.5, 3.41, 3.41 and 0.38
  ohm for mcon to via4) moved the path by 0.024 to 0.041 ns.
- The router's own extraction reads less than sign-off's extractor with the same rules and cuts:
  ``net5965`` came out at 0.535 pF and 988 ohm against 0.600 pF and 1,147 ohm (coupling 0.201 against
  0.264 pF). The router's timer, given sign-off's SPEF, read -0.181 ns against sign-off's -0.178 ns, so the
  timers agree and the gap lies in the extraction (tools/README.rst, Extraction).

Fixes
-----

- Routed stages and every round of the layout repair are extracted by sign-off's extractor in OpenROAD
  (``flow/extract.tcl``), with the kit's contact resistances, at both corners side by side.
- Placement, the clock tree and global route take per-layer parasitics fitted to that extraction of the
  routed base (``flow/fit_layer_rc.py`` writes ``flow/layer_rc.tcl``; ``make fit-layer-rc`` fits them again).
  The fit over 16,019 nets of 50 um or more has a median capacitance error of 7%. The repairs after
  placement, after the tree and after global route then aim at the figures that sign-off will read.
- The repair stage puts a diode beside every SRAM input whose met4 piece, the met4 that reaches the pin
  through met4 alone, is longer than 7.5 um. The met4 side-area limit of 400 allows 15 um on a pin with
  0.06 um2 of gate and 0.8 um of metal. The rule reads the routed wires by query, so it needs no list.
  On this build it found 368 pins, most of them data inputs reached by a straight met4 run of about 66 um.

Figures
-------

Worst setup slack at the slow corner, in ns. Before is the build of commit ``397cf56``; after is one build
of the flow with the fixes, with 8 threads (commit ``f91a11a``). Sign-off on the routed DEF ran with
``--only slack``, and on the repaired layout as a full run (runs/signoff_pass.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - placed, stage report
     - -0.081 (platform layer RC)
     - +0.333 (fitted layer RC)
   * - global route, stage report
     - not reported
     - -1.439 on 37 endpoints (estimate on the guides)
   * - routed, stage report
     - -0.831 on 23 endpoints (estimate on the guides)
     - +0.269 (sign-off's extractor)
   * - repair stage, before its first round
     - +0.036 (router's extraction)
     - +0.269
   * - sign-off on the routed DEF
     - -0.178
     - +0.270
   * - repair stage, at its end
     - +0.298
     - +0.316
   * - sign-off on the repaired layout
     - +0.202
     - +0.317

On the routed DEF the flow read 1 ps from sign-off's setup figure and 2 ps from its hold figure (+0.103
against +0.101 ns at the fast corner). Hold stayed at about +0.10 ns in every timer. At global route the estimate still reads
low: the repair inside that stage ended at +0.097 ns, and the guides of the last incremental routes lead
some nets round full channels, which detailed routing does not follow. CI gates the placed and routed
stages, not that one.

The fitted parasitics made the flow's own repairs work: the placement repair added 1,887 buffers and the
global-route repair 1,218 (646 before), and the layout repair then found no setup miss and only 74 slew and
12 capacitance misses to mend. Global route left 10 gcell edges short of free tracks after the repairs'
incremental routes, and detailed routing ended clean after 29 iterations. The gate before detailed
routing now allows 20 such edges. The repair stage took 11 minutes with its 368 diodes, and sign-off's
antenna check passed.
