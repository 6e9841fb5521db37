Release status
==============

Release 1.0 is the first signed-off base, and releases 1.1 to 1.3 are each a change on the final layout of the one before it, signed off under a configuration of its own in signoff/. Releases 2.0 to 2.3, the newest, are each laid out anew by the base flow and signed off under ``upland_rx.toml``. The README gives each release's verdict and main figures. This record keeps what each release changed and how, and the base and the second revision against the targets of doc/plan.rst. The runs themselves, with the lines of their reports, are in runs/release.rst.

Release 2.3
-----------

Release 2.3 is release 2.2's function with the slicer's envelopes restarted only at a quarter-symbol that is silent throughout or holds a far sample (runs/junction.rst), built by the base flow under ``upland_rx.toml`` in release 1.0's outline, pins, macro places and grid, with release 2.0's bus root. It is commit ``38cfc30``, which differs from ``d2c80d8`` only in records, documents, pending rows and one comment of the unit bench: a clean checkout of ``d2c80d8`` passed ``make signoff``, and a clean checkout of ``38cfc30`` on a copy of that build passed the release run (runs/release.rst, Release 2.3). The second revision cedes the same 22 rows and is built to its clock tree; it is not routed.

.. list-table:: Release 2.3 against the targets
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Second revision
   * - Core clock setup at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty
     - slack >= 0 at 10 ns
     - +0.303 ns at sign-off, -1.556 ns on the routed layout before its repair
     - not routed
   * - Hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.097 ns at sign-off
     - not routed
   * - Slew, capacitance and fanout
     - within Liberty's and the constraints' limits
     - no pin over a limit at any corner
     - not routed
   * - Routing
     - no violation
     - 0 router violations, 0 antenna misses, 5.45 m of wire
     - not routed; on release 2.3's base its global route left 1,271 gcell edges short of free tracks, against a gate of 20
   * - Port budgets (converter 3.5 ns, stream 5.0 ns, APB 18 ns)
     - no easier than specified
     - constraints held to the locked limits, port skew 0.137 ns
     - the same constraints
   * - Converter sample to filter input
     - fixed, at most 14 cycles
     - 13 cycles in every unit
     - the same netlist, proved equal
   * - Throughput
     - 4 converter samples per cycle into every unit
     - 4.0 on the sign-off bench's workload
     - the same netlist, proved equal
   * - Utilization
     - 52% at base, 57% after the strip
     - 53.97% by the plan's definition, a miss, in release 1.0's outline, which was sized at 52% (51.88% counted with release 1.0's cells); the pending row ``flow_base_utilization`` holds it
     - 59.39% with the base's cells, a miss (57.09% counted with release 1.0's, 22 rows of 2.72 um); the pending row ``flow_strip_utilization`` holds it
   * - Outline
     - within 7 mm2, about 1.5 to 1, notch about a fifth
     - 5.44 mm2, box 3194.70 x 2129.76 um, notch 1299.50 x 1047.20 um, as in release 1.0
     - 5.25 mm2, box 3194.70 x 2069.92 um, same notch
   * - Kept pins
     - east, south, west and notch pins unchanged, north pins moved with the edge in order
     - the pin table of release 1.0's base, unchanged
     - 445 shapes kept, 316 moved by 59.840 um in order, 8 supply shapes ceded with their straps
   * - Static IR drop
     - within 3% per rail
     - 1.02% (18.3 mV) on ``VSS`` and 0.98% (17.7 mV) on ``VDD``, at 303.61 mW on the workload (estimate, with the SRAMs modelled at 5 mW each)
     - not routed
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean
     - not routed
   * - Scan
     - 16 chains, every flip-flop on a chain
     - 20,003 flip-flops on 15 chains of 1,327 or 1,328 and one ``pclk`` chain of 89, shifted through the final netlist
     - the base's logic, chains included (frozen's logic item); its shift simulation was not run

The base's figures are those of the release run; the revision's pins are from ``make pin-report`` in that run.

Release 2.2
-----------

Release 2.2 is release 2.1's function with the slicer's envelopes restarted at every silent quarter-symbol (runs/silent.rst), built by the base flow under ``upland_rx.toml`` in release 1.0's outline, pins, macro places and grid, with release 2.0's bus root. It is commit ``75c06c8``, whose clean checkout passed ``make signoff`` and the release run (runs/release.rst, Release 2.2). The second revision cedes the same 22 rows and is built to its clock tree; it is not routed.

.. list-table:: Release 2.2 against the targets
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Second revision
   * - Core clock setup at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty
     - slack >= 0 at 10 ns
     - +0.312 ns at sign-off, -0.176 ns on the routed layout before its repair
     - not routed
   * - Hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.134 ns at sign-off
     - not routed
   * - Slew, capacitance and fanout
     - within Liberty's and the constraints' limits
     - no pin over a limit at any corner
     - not routed
   * - Routing
     - no violation
     - 0 router violations, 0 antenna misses, 5.42 m of wire
     - not routed; on release 2.2's base its global route left 1,019 gcell edges short of free tracks, against a gate of 20
   * - Port budgets (converter 3.5 ns, stream 5.0 ns, APB 18 ns)
     - no easier than specified
     - constraints held to the locked limits, port skew 0.109 ns
     - the same constraints
   * - Converter sample to filter input
     - fixed, at most 14 cycles
     - 13 cycles in every unit
     - the same netlist, proved equal
   * - Throughput
     - 4 converter samples per cycle into every unit
     - 4.0 on the sign-off bench's workload
     - the same netlist, proved equal
   * - Utilization
     - 52% at base, 57% after the strip
     - 53.51% by the plan's definition, a miss, in release 1.0's outline, which was sized at 52% (51.88% counted with release 1.0's cells); the pending row ``flow_base_utilization`` holds it
     - 58.89% with the base's cells, a miss (57.09% counted with release 1.0's, 22 rows of 2.72 um); the pending row ``flow_strip_utilization`` holds it
   * - Outline
     - within 7 mm2, about 1.5 to 1, notch about a fifth
     - 5.44 mm2, box 3194.70 x 2129.76 um, notch 1299.50 x 1047.20 um, as in release 1.0
     - 5.25 mm2, box 3194.70 x 2069.92 um, same notch
   * - Kept pins
     - east, south, west and notch pins unchanged, north pins moved with the edge in order
     - the pin table of release 1.0's base, unchanged
     - 445 shapes kept, 316 moved by 59.840 um in order, 8 supply shapes ceded with their straps
   * - Static IR drop
     - within 3% per rail
     - 1.01% (18.1 mV) on ``VSS`` and 0.97% on ``VDD``, at 299.51 mW on the workload (estimate, with the SRAMs modelled at 5 mW each)
     - not routed
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean
     - not routed
   * - Scan
     - 16 chains, every flip-flop on a chain
     - 19,875 flip-flops on 15 chains of 1,319 or 1,320 and one ``pclk`` chain of 89, shifted through the final netlist
     - the base's logic, chains included (frozen's logic item); its shift simulation was not run

The base's figures are those of the release run; the revision's pins are from ``make pin-report`` in that run.

Release 2.1
-----------

Release 2.1 is release 2.0's function with the slicer's envelopes restarted in the quiet between packets (runs/quiet.rst), built by the base flow under ``upland_rx.toml`` in release 1.0's outline, pins, macro places and grid, with release 2.0's bus root. It is commit ``7a078bb``, whose clean checkout passed ``make signoff`` and the release run (runs/release.rst, Release 2.1). The second revision cedes the same 22 rows and is built to its clock tree; it is not routed.

.. list-table:: Release 2.1 against the targets
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Second revision
   * - Core clock setup at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty
     - slack >= 0 at 10 ns
     - +0.300 ns at sign-off, +0.248 ns on the routed layout before its repair
     - not routed
   * - Hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.099 ns at sign-off
     - not routed
   * - Slew, capacitance and fanout
     - within Liberty's and the constraints' limits
     - no pin over a limit at any corner
     - not routed
   * - Routing
     - no violation
     - 0 router violations, 0 antenna misses, 5.39 m of wire
     - global route leaves 930 gcell edges short of free tracks, against a gate of 20
   * - Port budgets (converter 3.5 ns, stream 5.0 ns, APB 18 ns)
     - no easier than specified
     - constraints held to the locked limits, port skew 0.136 ns
     - the same constraints
   * - Converter sample to filter input
     - fixed, at most 14 cycles
     - 13 cycles in every unit
     - the same netlist, proved equal
   * - Throughput
     - 4 converter samples per cycle into every unit
     - 4.0 on the sign-off bench's workload
     - the same netlist, proved equal
   * - Utilization
     - 52% at base, 57% after the strip
     - 53.68% by the plan's definition, a miss, in release 1.0's outline, which was sized at 52% (51.88% counted with release 1.0's cells); the pending row ``flow_base_utilization`` holds it
     - 59.07% with the base's cells, a miss (57.09% counted with release 1.0's, 22 rows of 2.72 um); the pending row ``flow_strip_utilization`` holds it
   * - Outline
     - within 7 mm2, about 1.5 to 1, notch about a fifth
     - 5.44 mm2, box 3194.70 x 2129.76 um, notch 1299.50 x 1047.20 um, as in release 1.0
     - 5.25 mm2, box 3194.70 x 2069.92 um, same notch
   * - Kept pins
     - east, south, west and notch pins unchanged, north pins moved with the edge in order
     - the pin table of release 1.0's base, unchanged
     - 445 shapes kept, 316 moved by 59.840 um in order, 8 supply shapes ceded with their straps
   * - Static IR drop
     - within 3% per rail
     - 1.01% (18.2 mV) on ``VSS`` and 0.98% on ``VDD``, at 300.68 mW on the workload (estimate, with the SRAMs modelled at 5 mW each)
     - not routed
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean
     - not routed
   * - Scan
     - 16 chains, every flip-flop on a chain
     - 19,843 flip-flops on 15 chains of 1,316 or 1,317 and one ``pclk`` chain of 89, shifted through the final netlist
     - the base's logic, chains included (frozen's logic item); its shift simulation was not run

The base's figures are those of the release run; the revision's pins are from ``make pin-report`` in that run.

Release 2.0
-----------

Release 2.0 is release 1.3's function with the slicer mended (runs/slicer.rst), built by the base flow under ``upland_rx.toml``. Its RTL, model, case files and bench stand in the tree in place of release 1.0's with the patch series, and the stages of releases 1.1 to 1.3 and release 1.4's variant run at commit ``f2049d8``. Its layout keeps release 1.0's outline, pins, macro places and grid, with the bus root moved east of the notch corner, and it has no spare cells. It is commit ``ec53ae0``, whose clean checkout passed ``make signoff`` and the release run (runs/release.rst, Release 2.0). The second revision cedes the same 22 rows and is built to its clock tree; it is not routed.

.. list-table:: Release 2.0 against the targets
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Second revision
   * - Core clock setup at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty
     - slack >= 0 at 10 ns
     - +0.331 ns at sign-off, +0.293 ns on the routed layout before its repair
     - not routed
   * - Hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.107 ns at sign-off
     - not routed
   * - Slew, capacitance and fanout
     - within Liberty's and the constraints' limits
     - no pin over a limit at any corner
     - not routed
   * - Routing
     - no violation
     - 0 router violations, 0 antenna misses, 5.45 m of wire
     - global route leaves 492 gcell edges short of free tracks, against a gate of 20
   * - Port budgets (converter 3.5 ns, stream 5.0 ns, APB 18 ns)
     - no easier than specified
     - constraints held to the locked limits, port skew 0.106 ns
     - the same constraints
   * - Converter sample to filter input
     - fixed, at most 14 cycles
     - 13 cycles in every unit
     - the same netlist, proved equal
   * - Throughput
     - 4 converter samples per cycle into every unit
     - 4.0 on the sign-off bench's workload
     - the same netlist, proved equal
   * - Utilization
     - 52% at base, 57% after the strip
     - 53.22% by the plan's definition, in release 1.0's outline, which was sized at 52% (51.88% counted with release 1.0's cells)
     - 57.09% counted with release 1.0's cells, 58.57% with release 2.0's (22 rows of 2.72 um)
   * - Outline
     - within 7 mm2, about 1.5 to 1, notch about a fifth
     - 5.44 mm2, box 3194.70 x 2129.76 um, notch 1299.50 x 1047.20 um, as in release 1.0
     - 5.25 mm2, box 3194.70 x 2069.92 um, same notch
   * - Kept pins
     - east, south, west and notch pins unchanged, north pins moved with the edge in order
     - the pin table of release 1.0's base, unchanged
     - 445 shapes kept, 316 moved by 59.840 um in order, 8 supply shapes ceded with their straps
   * - Static IR drop
     - within 3% per rail
     - 1.01% (18.1 mV) on ``VSS`` and 0.97% on ``VDD``, at 301.9 mW on the workload (estimate, with the SRAMs modelled at 5 mW each)
     - not routed
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean
     - not routed
   * - Scan
     - 16 chains, every flip-flop on a chain
     - 19,715 flip-flops on 15 chains of 1,308 or 1,309 and one ``pclk`` chain of 89, shifted through the final netlist
     - the base's logic, chains included (frozen's logic item); its shift simulation was not run

The base's figures are those of the release run; the revision's pins are from ``make pin-report`` in that run.

Release 1.0
-----------

Release 1.0 is commit ``3d12104`` (runs/release.rst). The repository holds no tag, so the commit names it. ``make signoff`` on a clean checkout of it gave SIGNOFF PASS for the base, ``upland_rx`` (29 checks passed, and lock, frozen, rebuilt, levels and faults do not apply), and ``signoff run --release`` passed on the base too. The base's scan, floorplan, four-state and latency checks passed, and its views were written and read back. The second revision is not signed off. It has no routed layout, so its release run fails, and it is handed over as the abstract of its layout with the clock tree.

The same sign-off of the base passed earlier on commit ``cdb428b`` (runs/signoff_pass.rst, Bench with the history word check), whose layout is the same. Every stage of the flow now times with parasitics that track sign-off, so the flow's own routed figure reads within 1 ps of sign-off's, and the repair of the routed layout protects SRAM inputs against antenna faults by a rule instead of a list (runs/correlation.rst). The RTL is frozen with the content it has had since commit ``aa3e3a6`` (doc/plan.rst, RTL freeze).

.. list-table:: Targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Second revision
   * - Core clock setup at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty
     - slack >= 0 at 10 ns
     - +0.317 ns at sign-off, +0.270 ns on the routed layout before its repair
     - +0.003 ns in the flow's timer after the clock tree, not routed
   * - Hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.099 ns at sign-off
     - +0.101 ns in the flow's timer after the clock tree
   * - Slew, capacitance and fanout
     - within Liberty's and the constraints' limits
     - no pin over a limit at any corner
     - not routed
   * - Routing
     - no violation
     - 0 router violations, 0 antenna misses, 5.26 m of wire
     - best global route leaves 836 gcell edges short of free tracks, against a gate of 20, on a base without the north band (940 on the signed-off base's macro places)
   * - APB clock 25 MHz, asynchronous to the core
     - timed in ``func`` and ``shift``
     - timed at sign-off in both modes, crossings bounded by ``set_max_delay``
     - not routed
   * - Port budgets (converter 3.5 ns, stream 5.0 ns, APB 18 ns)
     - no easier than specified
     - constraints held to the locked limits, port skew 0.183 ns
     - the same constraints
   * - Converter sample to filter input
     - fixed, at most 14 cycles
     - 13 cycles in every unit
     - the same netlist, proved equal
   * - Throughput
     - 4 converter samples per cycle into every unit
     - 4.0 on the sign-off bench's workload
     - the same netlist, proved equal
   * - Utilization
     - 52% at base, 57% after the strip
     - 51.74% by the plan's definition
     - 56.94% by the plan's definition (22 rows of 2.72 um)
   * - Outline
     - within 7 mm2, about 1.5 to 1, notch about a fifth
     - 5.44 mm2, box 3194.70 x 2129.76 um, notch 1299.50 x 1047.20 um
     - 5.25 mm2, box 3194.70 x 2069.92 um, same notch
   * - Kept pins
     - east, south, west and notch pins unchanged, north pins moved with the edge in order
     -
     - 445 shapes kept, 316 moved by 59.840 um in order, 8 supply shapes ceded with their straps
   * - Static IR drop
     - within 3% per rail
     - 1.03% (18.5 mV) on ``VSS`` and 0.99% on ``VDD``, at 300.0 mW on the workload (estimate, with the SRAMs modelled at 5 mW each)
     - not routed
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean
     - not routed
   * - Scan
     - 16 chains, every flip-flop on a chain
     - 19,587 flip-flops on 15 chains of 1,299 or 1,300 and one ``pclk`` chain of 89, shifted through the final netlist
     - the base's chains in the base's order, shifted through the netlist after the clock tree
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - not run on a routed layout, listed in signoff/pending

The base's figures come from ``make signoff`` on the clean checkouts of commits ``d5176c8``, ``cdb428b`` and ``3d12104`` (release 1.0), whose layout is identical to that of the run ``base-signoff-2``. The second revision's come from the same run and from the build of commit ``af36076`` (runs/strip.rst). Sign-off's own ``tool:`` row for the revision concerns its frozen check, which names the edge of a notch pin by the nearer side of the bounding box and so reads the unchanged converter pins as moved once the box is lower. The pin comparison of ``flow/compare_pins.py`` stands in for it.

Second revision
---------------

The second revision, which cedes 22 rows (59.84 um) along the north edge, is built from the base's final layout up to its clock tree (doc/plan.rst, Second revision). On that layout its pins match the base's by the rules of the revision, its utilization by the plan's definition is 56.94%, its floorplan and scan rules pass, its chains shift, and sign-off proves its netlist equal to the base's and to the RTL. It is not routed and not signed off.

Its best global route, on the base's macro places, leaves 940 gcell edges short of free tracks against a gate of 20, where the base's left 10. A channel budget of the base's routed layout shows that the north band above the west history block needs 82 um where the revision leaves 62.88 um, and that block cannot move down. Floorplans of the revision's own, with the store column and the east history block lowered and the unit groups moved, left 1,426 to 2,455 edges, and two bases planned with a 90 um band margin overflowed in their own global route (197 and 551 edges), so the signed-off base stands (runs/strip.rst).

A fourth attempt held the configuration at its users behind a narrow bus, after a classification of the nets across each cut had shown the register file's static configuration wires among the largest classes. Its base routed with no gcell edge short of tracks, but its revision left 989 to 1,634, so the change was not taken and the base keeps its signed-off RTL and layout. A fifth attempt withdrew the north band itself. The north SRAMs stood at the north core edge in both revisions and the band's area went into the channels below them. All six bases of it routed globally with no edge short, but their revisions left 836 to 3,745 edges, so the base stays at release 1.0 (runs/strip.rst, Fifth attempt: no north band). The revision stays in signoff/pending with the best figure of the five attempts, 836 edges.

Release 1.0 was made with the base signed off and the revision handed over as its placed abstract. Sign-off's release run passes for the base and fails for the revision, which has no routed layout (runs/release.rst). The revisions of releases 1.1 to 1.3 are built in the same way, to their clock trees only, and stay unrouted.

Release 1.1
-----------

Release 1.1 changes the candidate rule for an even run of equal best positions, as an ECO on release 1.0's final layout (runs/evenrun.rst). Of a run of two at the start of a unit's candidate window it takes the later position when the window's third position matches too, so that a symbol boundary exactly on a quarter-symbol mark no longer misreads the payload (doc/interface.rst, Matching and capture). The reference model chose the rule. Over 2,575 packets at every sample alignment and at carrier offsets up to 150 kHz it reads the mark right and no packet worse than release 1.0, where the plain later position read 340 packets worse. Each of the 32 collectors keeps one more register bit for it.

rtl/, tb/, model/ and release 1.0's flow are unchanged. The changes to them are patches in eco/even_run that make applies to a copy, and the ECO stage ``make evenrun-final`` places and routes the patch (170 cells, 4 removed) on release 1.0's final database with every start cell locked. Its sign-off configuration, signoff/upland_rx_evenrun.toml, keeps release 1.0's placement, pins, outline and clock tree.

Release 1.1 is commit ``d56e9ff``. ``make signoff`` on a clean checkout of it gave SIGNOFF PASS for release 1.0's base, ``upland_rx``, and for release 1.1's, ``upland_rx_evenrun`` (30 checks passed, and lock, rebuilt, levels and faults do not apply), and ``signoff run --release`` on ``upland_rx_evenrun`` gave SIGNOFF PASS with 30 checks passed (runs/release.rst, Release 1.1). The figures of both releases' bases from that run, among them 174 cells added, 4 removed and 1,280 nets routed again, stand in runs/release.rst, Release 1.1, Figures.

Release 1.2
-----------

Release 1.2 adds 60 clusters of spare cells to release 1.1's final layout, so that a later release can mend a fault in the shared logic by a change of met1 to met4 alone (runs/spares.rst). The stage ``make spares-final`` places 1,320 spare gates, 60 tie cells and 123 spare flip-flops (13,460 um2, 0.67% of the free area) in filler runs with every start cell locked. They are dense by the engines, the capture controller and store interface, the register file and APB bridge, and the front end, and on a 400 um grid over the unit groups. Every spare output has a contact and a short met1 wire, and each spare flip-flop sits on a leaf of the ungated core clock, the core reset and a ``clk`` chain (``pclk`` by the APB bridge). The mix was set from two candidate changes mapped onto the spare types (runs/spares_candidates.rst). Its configuration, signoff/upland_rx_spares.toml, keeps release 1.1's placement, pins, outline and clock tree.

Release 1.2 is commit ``9e3730c``. ``make signoff`` on a clean checkout of it gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2 (29, 30 and 30 checks passed), and ``signoff run signoff/upland_rx_spares.toml --release`` gave SIGNOFF PASS with 30 checks passed, with setup +0.315 ns at ss, hold +0.099 ns at ff, 301.02 mW, static drop 1.03%, 1,503 cells added and 3,924 nets routed again (runs/release.rst, Release 1.2).

The trial of the first candidate on the spares routes clean, needs no hold buffer or diode, and misses setup at the slow corner by up to 2.5 ns (runs/spares.rst, Fit of the first candidate).

Release 1.3
-----------

Release 1.3 bounds a capture on the advertising channels at 11 words when ``CAP_LEN`` is above 11, which mends the captures that a length bit misread at +150 kHz lengthened, as a change of met1 to met4 alone on release 1.2's spares (runs/lenbound.rst, and doc/interface.rst, Release 1.3). The bound goes on the limit, so the length byte's path gains no load or level. The patches in eco/length_bound change the capture controller, the model and the bench, and the scenario ``length_misread`` fails on release 1.2's RTL and netlists (``make lenbound-release12-check``) and passes on release 1.3's.

The stage ``make lenbound-final`` maps the cone onto 22 spares, 20 of them in the cluster by the limit registers, cuts the changed nets at met1 and above with every pin contact and stub kept, and routes them in a scratch layout of their region with every other net fixed. Of two attempts the first missed setup at ss by 0.459 ns and the second met it. signoff/upland_rx_lenbound.toml holds release 1.2's base layers, pins, outline, clock tree and li1 and mcon shapes, and its goals of no cell change and at most 40 nets routed again were committed before any full run.

Release 1.3 is commit ``d3be271``. ``make signoff`` on a clean checkout, run a second time in that checkout once the step that builds the changed copy was added, gave SIGNOFF PASS for ``upland_rx_lenbound`` with 30 checks and 16 own checks passed, with releases 1.0 to 1.2 rebuilt to the final DEFs and netlists of their release runs. ``signoff run signoff/upland_rx_lenbound.toml --release`` then gave SIGNOFF PASS with 30 checks, with setup +0.315 ns at ss, hold +0.099 ns at ff, 301.02 mW, static drop 1.03%, no cell changed and 40 nets routed again (runs/release.rst, Release 1.3). Only met1, via, met2, via2, met3, via3 and met4 differ from release 1.2's GDS (``make masks-lenbound``, and doc/integration.rst, Release 1.3).
