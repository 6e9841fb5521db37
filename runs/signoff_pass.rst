Sign-off of the repaired layout
===============================

The base was signed off twice. The first pass (commit ``4ce9137``) read a layout whose flow timed on the
platform's layer RC and repaired antenna faults from a list. The second, ``base-signoff-2``, reads the
layout built by the flow of commit ``f91a11a``, which times every stage with parasitics that track
sign-off and protects SRAM inputs by rule (runs/correlation.rst). ``signoff run signoff/upland_rx.toml -j 8
--record`` took 33 minutes and passed every check that applies, with the outline's area goal of the
locked limits in::

    SIGNOFF PASS upland_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift through the final netlist (16 chains,
19,587 flip-flops), the floorplan and scan rules (689 passed), the four-state run (8 seeds) and the
latency bench (13 cycles). ``--record`` wrote runs/signoff.csv, which sign-off generates and which is
committed as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup slack, func at ss, tt, ff
     - +0.202, +2.323, +2.782 ns
     - +0.317, +2.490, +2.925 ns
   * - setup slack, shift at ss
     - +6.999 ns
     - +7.123 ns
   * - hold slack, worst (ff, both modes)
     - +0.103 ns
     - +0.099 ns
   * - clock latency and skew of ``clk`` at ss
     - 3.554 ns, 0.478 ns; port skew 0.152 ns; clock slew 116 ps
     - 3.469 ns, 0.329 ns; port skew 0.183 ns; clock slew 109 ps
   * - power on the workload
     - 296.0 mW
     - 300.6 mW (134.2 mW in the SRAMs as modelled, 51.4 mW in the clock)
   * - static IR drop, worse rail
     - 1.005%, 18.1 mV
     - 1.03%, 18.5 mV on ``VSS`` (``VDD`` 0.99%, 17.8 mV), with the met5 boundary pins as the only sources
   * - placed cells, cell area
     - 98,349, 1.088 mm2
     - 101,713, 1.111 mm2 (84,787 logic cells after synthesis)
   * - wire, vias
     - 5,221,365 um, 855,247
     - 5,263,598 um, 882,883
   * - router violations, DRC markers, antenna misses
     - 0, 0, 0
     - 0, 0, 0
   * - coverage
     - 99.13% of lines, 98.52% of branches
     - 99.13% of lines, 98.81% of branches
   * - mutants, over all modules and in control logic
     - 86.7% and 80%
     - 90% and 85% (runs/function.rst)
   * - die area against the goal of 6,810,000 um2
     -
     - 6,803,944 um2

The second pass ran with the bench that commit ``fe8ad84`` holds, but with an earlier state of its SRAM models, whose idle read was since changed to the complement of the last word (runs/function.rst); CI runs the bench, coverage and mutant checks on the committed bench.
Power and IR drop rest on the SRAMs' typical-only views and the 5 mW each that the specification states,
so both are estimates, as are the timing figures of paths that touch the SRAMs. DRC and LVS treat the SRAMs
as the kit's black boxes. The shift mode was not searched for crossings, since it only shifts the chains.

Clean checkout
--------------

CI ran on a clean clone of commit ``d5176c8`` with an empty home folder (8 passed, 0 failed, 22 minutes;
the flow took 1,094 s and routed a DEF identical to the one above). ``make signoff`` then ran in that clone.
It repaired the routed layout into a final DEF identical to the one above, and gave::

    PASS signoff_upland_rx (1559 s)
    PASS scan_base (7 s)
    PASS floorplan_base (6 s)
    PASS four_state (2 s)
    PASS latency (0 s)
    FAIL strip_layout (89 s)
    PASS strip_pins (1 s)
    PASS strip_floorplan (7 s)
    PASS strip_scan (8 s)
    PASS strip_equiv (16 s)
    FAIL signoff_upland_rx_strip (0 s)
    9 passed, 2 failed

    SIGNOFF PASS upland_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base's sign-off now includes the record check (17 items within 2% of runs/signoff.csv) and gate-level
simulation with the committed SRAM models (24 items). Its figures equal those of the second pass above but
for power, 300.0 mW, and the drop on ``VSS``, 18.46 mV (1.03%), which follow the bench's activity. The two
failures are the second revision's: its global route leaves 940 gcell edges short of free tracks
(runs/strip.rst), so it has no routed layout for sign-off.


Bench with the history word check
---------------------------------

Once the sign-off bench compared every history SRAM write with the model's word (runs/function.rst),
the whole sign-off ran again on the same base layout (flow of ``f91a11a``, final DEF identical to the clean
checkout's), from commit ``cdeaabb`` with 8 threads, in 27 minutes::

    PASS  bench        16 of 16 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  slack        45 of 45 items passed, 311 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 1114 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: survivor 92 (control): rtl/hist_ram.sv:30: u_hist2.write_n stuck at 1 in '!select_n && write_n', in the logic of u_hist2.read_issued
    PASS  drc          3 of 3 items passed, 1640 s
    figures: ... setup_slack_ns=0.3167 hold_slack_ns=0.099261 ... power_mw=299.98 wire_length_um=5.2636e+06
    SIGNOFF PASS upland_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Gate-level simulation ran the word check on the synthesized and the final netlist from three random starts
and from all ones, and passed. The run was made without ``--record``, so runs/signoff.csv keeps the second
pass's figures, which this run repeats but for power (299.98 mW).

``make signoff`` ran again on the clean clone of commit ``cdb428b``, after its CI run (8 passed, 0 failed,
flow 999 s), with an empty home folder. The base's final DEF came out identical to the build's, and
sign-off gave ``SIGNOFF PASS upland_rx: 30 passed`` in 1,403 s, with the figures of the run above. The own
checks scan_base, floorplan_base, four_state, latency, strip_pins, strip_floorplan, strip_scan and
strip_equiv passed; strip_layout failed at the revision's global route (940 gcell edges short of free
tracks, as in the build), so signoff_upland_rx_strip had no layout: 9 passed, 2 failed.
