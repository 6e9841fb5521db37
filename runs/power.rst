Power recovery
==============

Release 1.4 takes release 1.3's function to lower power as a new tapeout (doc/plan.rst, Power recovery). Its two
targets are measured against release 1.3 on the same workload and power settings: power at most 270.9 mW by
sign-off's figure, and power outside the SRAM macros at most 150.23 mW, which is 0.9 times release 1.3's
166.92 mW. This record gives the breakdown that the measures come from, the saving expected of each before it was
made, and the attempts.

Release 1.3 under these settings
--------------------------------

The power table of signoff/upland_rx_power.toml equals release 1.3's but for the path to the copy, which
``make check-power-table`` compares (and ``make check-power-table-bad`` shows failing on a table with a window).
Release 1.3's final layout was run under release 1.4's configuration before its goals were written::

    signoff run signoff/upland_rx_power.toml --only power -D design=build/lenbound/src/design.json \
      -D synth=build/lenbound/synth/upland_rx.v -D final=build/flow/results/sky130hd/upland_rx/lenbound/6_final

It gave ``power_mw=301.02`` and ``macro_power_mw=134.10``, release 1.3's recorded figures, with internal
171.52 mW, switching 59.32 mW, leakage 0.18 mW, clock 51.73 mW, sequential 90.32 mW and combinational 24.87 mW.
The goals were then committed.

Breakdown
---------

``make power-breakdown`` sums sign-off's table of each instance of release 1.3's final layout
(runs/power_release13.rst, generated). The netlist keeps hierarchical names on registers, clock gates and
macros only, so every other cell is counted with the first named cells that its outputs reach, by majority.
0.27 mW reaches none and stays unattributed. The SRAM rows come from the Liberty's energy for each edge of
``clk0`` and ``clk1`` (9.59 pJ for the 256x32 macro and 13.81 pJ for the 512x32 one, on both edges, whatever
``csb`` says) times the workload's edges, and sign-off adds 5 mW for each macro on top. They rest on the
typical-only SRAM model.

The register groups' share of cycles with a new value is bounded from the workload's activity of each bit: at
least the busiest bit's changes per cycle, and at most the sum over the group's bits (for a unit's groups, over
one unit). Where the RTL loads a unit's group on a flag, the flag's share of cycles high is given as well.

The table shows four places where power goes without work:

- Port 1 of every SRAM is clocked from ``clk`` and never read: 31.91 mW, half of the 63.83 mW of clock edges
  in the macros.
- The clock tree draws 51.26 mW, 31% of the power outside the macros, and feeds every register on every edge.
- In each channel unit, ``quarter_sum`` and ``held_sum`` (2,560 bits in all) take a new value in at most 0.7% of
  cycles and load only on ``lane_mark``, high in 4.0% of cycles; ``newer_half``, ``older_half``, ``difference``
  and ``estimate`` (3,008 bits) change in at most 1.7%. These groups hold 22.05 mW in their flip-flops.
- The register file's per-unit settings (``unit_center``, ``unit_channel``, ``unit_aa_select``) and the access
  registers change in no more than 0.1% of cycles and hold 4.2 mW.

The front end (20.57 mW) and the units' input, gate and adder stages load new samples in every cycle and have
no enable to gate.

Measures and expected savings
-----------------------------

Each saving was estimated from the breakdown before the measure was made.

.. list-table::
   :header-rows: 1

   * - Measure
     - Where the breakdown shows it
     - Expected saving
   * - Port 1 of every SRAM tied off, ``clk1`` included
     - 31.91 mW on ``clk1`` pins
     - 31.9 mW in the macros (typical-only model)
   * - Each unit's ``quarter_sum`` and ``held_sum`` on ``lane_mark``, halves on ``quarter_done``, ``difference`` on
       ``half_done``, ``estimate`` on ``difference_done``, each behind a gate of its own inside the unit's gate
     - 22.05 mW in the groups' flip-flops, and the tree's leaves that feed their 5,568 clock pins (28% of the
       core clock's sinks)
     - about 18 mW in the flip-flops and 10 mW in the tree, less some 3 mW for 128 gates and their own leaves
   * - Register file, engines and store: groups of 8 bits or more on their write or load enables
     - 4.2 mW in the register file's settings, about 2 mW in the engines' counters and the store's queue
     - about 5 mW with the tree's share
   * - Synthesis priced for power, and downsizing after the tree's repair on paths with slack
     - 9.45 mW in setup-repair buffers, 24.87 mW combinational
     - 1 to 3 mW
   * - Clock tree built for the gated design
     - 51.26 mW
     - not estimated; judged at placement

Together these were expected to take release 1.3's 301.02 mW to about 235 mW, and the power outside the macros
from 166.92 mW to about 135 mW.

Attempts
--------

Attempt 1 made every measure of the table above at once: port 1 tied off, the 255 new clock gates of
eco/power, synthesis priced for power, and the stock tree builder. Each layout was judged at the clock tree
with ``make power-estimate``, which prices the placed layout with estimated wires under release 1.3's activity
of the ports and registers. The estimate reads release 1.0's base after its tree at 343.07 mW (209.06 mW
outside the macros) and release 1.3's final layout 14.5% above sign-off, nearly all of it in the combinational
logic, so it ranks layouts and gives no sign-off figure.

Before routing, the layout of attempt 1 was changed for routability alone, with the measures held:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock buffers
     - Tree skew (ps)
     - Global route: gcell edges short
     - Setup at global route (ns)
     - Outcome
   * - release 1.0's settings, power recovery after the tree
     - 3,535
     - 234
     - 35
     - +0.108
     - detailed routing left 54 violations, 48 of them shorts at the notch's inner corner and the lower left
       corner of ``u_hist1``; the repair's route left 45
   * - power recovery dropped, clock nets on the default rule
     - 3,535
     - 234
     - 45
     - +0.102
     - detailed routing stopped by hand after 30 minutes at 50 to 70 violations in the same place
   * - as above, with a density cap of 40% at the notch's inner corner during global placement
     - not recorded
     - not recorded
     - 165
     - -2.428
     - not routed
   * - clock skew bounded at 0.3 ns, clock nets on the default rule
     - 3,011
     - 199
     - 16
     - +0.077
     - detailed routing closed with no violation (below)

Power recovery after the tree (``repair_timing -recover_power``) was dropped because the repair at global
route sized the cells up again. The stock recovery after global route stops on ``report_power`` with two
scenes loaded. The tree builder balances every gated branch to the least skew, and behind the small gates of
the register file and the store it added chains of up to 20 buffers, so the gated design's tree grew from
release 1.3's 1,946 buffers to 3,535. A skew bound of 0.3 ns brought it to 3,011.

.. list-table:: Estimates after the clock tree (mW)
   :header-rows: 1

   * - Layout
     - Total
     - Outside the macros
     - Clock tree
     - Macros
   * - release 1.0's base
     - 343.07
     - 209.06
     - 54.46
     - 134.01
   * - attempt 1, skew bounded
     - 269.03
     - 165.34
     - 42.15
     - 103.69

Attempt 1 after routing
~~~~~~~~~~~~~~~~~~~~~~~

The routed layout before its repair was signed off in part, ``signoff run signoff/upland_rx_power.toml --only
power,slack,electrical,antenna,clocks -D final=build/power/flow/results/sky130hd/upland_rx/base/6_final``
(build/power/so_a1_base), and its power summed as for release 1.3 (runs/power_attempt1.rst, generated)::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   7 of 19 items passed
    PASS  slack        45 of 45 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 156.4 ps (at most 150), u_regfile.gate_limit[4]$_DFF_PP0_/CLK; 3 of 19618 pins over
    PASS  power        4 of 4 items passed
    figures: power_mw=225.75 period_ns=10 setup_slack_ns=0.18578 hold_slack_ns=0.09727

.. list-table:: Release 1.4, attempt 1, routed before its repair, beside release 1.3 (mW, ns)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Attempt 1
     - Expected
   * - power
     - 301.02
     - 225.75
     - about 235
   * - macro power
     - 134.10
     - 102.20
     - 102.2
   * - power outside the macros
     - 166.92
     - 123.55
     - about 135
   * - internal, switching, leakage
     - 171.52, 59.32, 0.18
     - 107.04, 48.53, 0.18
     -
   * - clock, sequential, combinational
     - 51.73, 90.32, 24.87
     - 40.42, 57.66, 25.47
     -
   * - SRAM clock pins, ``clk0`` and ``clk1``
     - 31.91 and 31.91
     - 31.91 and 0.00
     - 31.9 saved
   * - channel units (eight groups)
     - 59.56
     - 39.56
     - about 25 saved with their share of the tree
   * - clock tree
     - 51.26
     - 39.14
     -
   * - register file and bridge
     - 6.08
     - 0.80
     - about 5 saved with the engines and store
   * - engines; capture controller and store
     - 16.60; 4.73
     - 13.10; 3.19
     -
   * - setup at ss; hold at ff
     - +0.315; +0.099
     - +0.186; +0.097
     -
   * - clock slew at tt; skew; latency at ss
     - 122.6 ps; 0.336; 3.476
     - 156.4 ps; 0.527; 3.993
     -

Both goals would be met by this layout, 45.2 mW under the first and 26.7 mW under the second, but it is not
signed off: its repair, spares stage and full sign-off are still open. Release 1.3's figures are from its
release run; the attempt's come from a partial run on the routed layout before repair, which sign-off reports
as SIGNOFF FAIL for electrical and clocks.

The 128 new gates in the channel units and the 127 in the engines, store and register file hold 5,568 and
about 2,900 register bits. The gating checks at ss and the ``scan_en`` tree are reported by ``make
power-report`` from a sign-off run's layout; on release 1.3's final layout they read +3.099 ns over its 32
unit gates, and 19,774 test-enable pins with a worst slew of 0.959 ns and 1.00 to 10.37 ns from the port at ss.
The same report of release 1.4 waits for its full sign-off run.

.. image:: power.png
   :width: 480

Attempt 1's routed layout before its repair (``make power-picture``), with the wires hidden and each group of
the data flow in its colour as in the README's picture of release 1.0; the macro places are release 1.0's.

Repair of the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's repair (flow/eco.tcl) stopped with 3 shorts, two at the lower left corner of ``u_hist1`` and one
at the lower right corner of ``u_hist5``, after it placed antenna diodes beside the SRAM inputs; the routed
layout had passed sign-off's antenna check without them. The power variant repairs with flow/power_eco.tcl:
slew, capacitance, setup and hold on sign-off's extraction, clock drivers of slow leaves one size up (5 of
them), and the 513 touched nets routed again first. Detailed routing closed with no violation. The partial
sign-off of the repaired layout (build/power/so_a1_eco) then failed setup::

    fail setup/func/ss_100C_1v60: -1.7283 ns (at least 0), u_corr1.capture_return_sram[1]$_DFFE_PP_/Q to u_cap_ctrl.read_word[20]$_DFFE_PP_/D; 6 of 40789 endpoints miss
    fail output_setup/func/ss_100C_1v60: -0.39193 ns (at least 0), g_unit[17].u_unit.input_freq[0][10]$_DFF_P_/Q to scan_out[12]

These paths met before the repair, so the repair's rerouted nets were led round SRAM blocks, which release
1.0's repair avoids by routing detoured nets again over several rounds; the power variant's stage has no such
round yet. Its slew violators at ss fell from 71 to 46 in the flow's count.

Open in attempt 1
~~~~~~~~~~~~~~~~~

- The repair's setup misses above, and the slew and capacitance that remain.
- The spares stage stopped on the repaired layout in its search of the ``pclk`` tree (flow/spares.tcl,
  ``clock_leaves pclk``, "invalid command name NULL"). The same search of the repaired DEF in OpenROAD found
  every buffer of that tree with its output net, so the cause is not yet known.
- Sign-off's rtl check could not read the copy's RTL: its reader left a multi-clock memory (``$mem_v2``) for
  the store's queue, whose entries are written under clock gates of their own. The patch now reads the queue
  into the output registers through a whole-array copy, and the reader maps every register to a flip-flop
  (reproduced with the reader's own passes: one memory before, none after, none in release 1.3). The proofs,
  their planted-fault failure, the lockstep simulation and the copy's bench, latency and four-state checks
  passed again on it. Attempt 1's layout is of the RTL before this change, so the next layout starts from
  synthesis. Sign-off's second reader still stops on the package's ``unit_group`` function and on the import
  in ``cap_ctrl``'s header; release 1.3's RTL has the same lines, and its first reader served.
- The full sign-off of release 1.4, its own checks, views and the revision of its base wait for these.

Utilization
~~~~~~~~~~~

By the plan's definition (cells and taps over the free core area), the power variant's floorplan reads 51.28%
(``make check-floorplan-power``), against the 52% that sized the outline and release 1.0's 51.74%. The gated bits
lose their enable multiplexers, but synthesis priced for power used larger cells elsewhere, so the standard-cell
area fell by 5,200 um2 from release 1.3's synthesis (876,438 against 881,622 um2), where synthesis of the
same RTL with the base's settings gives 23,400 um2 less (858,208 um2). The outline and pins are release 1.0's, and no logic is added to restore the
figure.

Function checks of the copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI on a clean clone of ``3f78ae7``, the RTL with the store's queue mended (34 passed, 0 failed, 32 minutes),
ran the copy's model tests and scenarios, latency (13 cycles) and four-state checks, ``make power-equiv`` and
``power-equiv-bad``, the lockstep simulation (``lockstep-self``, ``lockstep-bad`` and ``lockstep``, about 25 s
each), the power table's comparison and sign-off's lock, design, bench, coverage and mutant checks of
upland_rx_power. The bench on the copy gave 472,037 cycles at 4 samples a cycle, as release 1.3's. Sign-off's
mutant check caught 28 of 30 (one more proved equivalent) and 19 of 20 (one set aside by its rule). The
survivors, each a listed miss until a test catches it:

- ``hist_ram.sv`` line 30, ``read_issued`` of ``u_hist6`` and ``u_hist2``, a survivor of every release, which
  reaches no output;
- ``corr_engine.sv`` line 693, ``u_corr1.run_open`` never reset.

CI on the RTL before the change (``d382027``, 34 passed) had caught 27 of 30 and 18 of 20, with no survivor
tried for equivalence, since the reader then left the store's queue as a memory.

Gate-level simulation of the copy's netlists waits for its final layout.
