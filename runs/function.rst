Testbench and mutants
=====================

Sign-off's function checks were run on the RTL with 32 units (``signoff run signoff/upland_rx.toml -j 4 --only lock,design,bench`` and ``--only mutants``). Every one of the 12 runs passed, with 20.6 s of simulation against the 40 s allowed, and the workload measured 4.0 converter samples per cycle into every unit. These lines are from the reports::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 32 s
    figures: bench_samples_per_cycle=4 bench_cycles=1.5024e+05
    PASS  mutants      2 of 2 items passed, 622 s

The first mutant run caught 23 of 30 mutants over all modules, below the bar of 26, and 16 of 20 in control logic. Three survivors were in units and an SRAM wrapper that no run exercised: unit 29's clock stopped, unit 30's restart inverted, and one read-data bit of the second store SRAM stuck. The workload was changed to send one packet to every unit, and a run (``store_ring``) was added that writes 564 words, so that the store's write pointer passes its first SRAM. The second run caught 26 of 30 and 16 of 20.

.. list-table:: Survivors of the second run
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``hist_ram`` read-issued flag stuck (two mutants)
     - the own SRAM model keeps its read data until the next read, where the kit's model makes it unknown 1 ns after each edge, so a register loaded in a cycle without a read still holds the right word
   * - ``irq`` synchronizer's second stage never reset
     - it shows only with ``presetn`` shorter than one ``pclk`` period, below the specified minimum of four
   * - one bit of a held quarter sum of unit 4, and one gated sample bit of unit 18
     - the error scales the symbol sum by far less than the slicer's margin; packets of lone bits after long runs at many carrier offsets were tried and did not move a decision
   * - one lane's gate of units 15 and 29 held closed (control logic)
     - losing a quarter of the samples scales the symbol sum and the offset estimate alike, so no bit changes
   * - ``scan_mode`` of the reset synchronizer stuck at 0 (control logic)
     - every run holds ``scan_mode`` at 0, since the bench tests the functional mode

Over all modules the result is exactly at the bar, so any further survivor fails it.

Coverage
--------

A later run added a scan request and response pair and a connection pair to the workload (review case S1), a window on the last bit of the history ring and three aborts aimed at the capture's short states. ``signoff run signoff/upland_rx.toml -j 4 --only coverage`` then gave 99.13% of lines and 98.52% of branches, against 97.56% and 97.03% before. The bench took 25.0 s of simulation, and the mutants stayed at 26 of 30 and 16 of 20 with the same survivors.

.. list-table:: Code left uncovered
   :header-rows: 1

   * - Place
     - Why
   * - ``cap_ctrl``, abort in the cycle after a capture is accepted, or between its last payload word and the commit
     - the interface leaves the order of decision, commit and APB write open within the block's internal delay, so the model gives no outcome for such a write
   * - ``pkt_store``, the wrapped-pointer arms that feed only the pointer assertions
     - reaching them takes more than 3,072 words through the store, about 4 million cycles at the air rate
   * - ``reset_sync`` with ``scan_mode`` high
     - the bench tests the functional mode, and the scan shift simulation is still to be written
