First full sign-off
===================

``signoff run signoff/upland_rx.toml -j 8`` ran on the routed layout of the stage-by-stage runs (runs/route_gds.rst), with the crossings and the two ignored address bits listed in the configuration. It took about 31 minutes and ended with 26 checks passed::

    SIGNOFF FAIL upland_rx (not signed off): 26 passed; failed: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC and LVS passed, and so did routing, the grid, power, IR drop, gate simulation of every bench run on both netlists, equivalence with the synthesized netlist and with the RTL, crossings, clocks and the constraint checks. The failures are these::

    fail setup/func/ss_100C_1v60: -0.17826 ns (at least 0), u_regfile.access_addr[4]$_DFFE_PP_/Q to u_regfile.read_unit[11]$_DFFE_PP_/D; 2 of 40853 endpoints miss, by 0.1966 ns in all
    fail slew/func/ss_100C_1v60: 44 pins over; worst u_corr1.stage2_bit_index[1]$_DFF_P_/D 2.579 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst rebuffer1438/Y 456.5 fF (at most 360.7)
    fail slew/func/tt_025C_1v80: 5 pins over; worst u_hist1.u_sram/din0[26] 1.651 ns (at most 1.5)
    fail nets: 1 nets break an antenna rule: net8581 on met4 at u_store4.u_sram/din0[5] (ratio 1378.00, at most 400.00)

The record check failed because runs/signoff.csv does not exist yet. The setup misses are the register file's read select, and the slew and capacitance misses lie on nets that the router took round the east history block's crossing. The fixes are a scripted repair on the routed database with an incremental route, or a register stage in the read select, and a diode or a layer change on the antenna net. Each failure stands in signoff/pending. An earlier attempt of the same run stopped when the process that started it ended, after the same timing and layout figures as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at ss, tt, ff
     - -0.178, +2.306, +2.770 ns
   * - setup slack, shift at ss
     - +6.973 ns
   * - hold slack, worst (ff)
     - +0.094 ns
   * - clock latency and skew of ``clk`` at ss
     - 3.552 ns, 0.434 ns; port skew 0.163 ns; clock slew 114 ps
   * - power on the workload
     - 296.1 mW (134.1 mW in the SRAMs as modelled, 48.8 mW in the clock)
   * - static IR drop
     - 1.006%, 18.1 mV, with the met5 boundary pins as the only sources
   * - placed cells, cell area
     - 98,098, 1.087 mm2 (84,787 logic cells after synthesis)
   * - wire, vias
     - 5,275,473 um, 852,479
   * - router violations, DRC markers
     - 0, 0
   * - coverage, mutants
     - 99.13% of lines, 98.52% of branches; 86.7% over all modules, 80% in control logic

Power and IR drop rest on the SRAMs' typical-only views and the 5 mW each that the specification states, so both are estimates, as are the timing figures of paths that touch the SRAMs.
