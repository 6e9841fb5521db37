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

The second run was exactly at the bar over all modules.

A third run changed the bench and its SRAM models for four of these survivors, without a change to the RTL. Two were caught, and the read-issued flag was found to reach no output.

The ``resets`` runs now end in scan mode. After a record has set ``IRQ_STATUS`` bit 0 and ``irq`` has been enabled and seen high, ``scan_mode`` is raised and ``pclk`` is stopped low. Both resets are asserted together and held for 160 ns, and ``clk`` is stopped before both are released. ``pclk`` then runs again while ``clk`` stays stopped. The bench requires ``irq`` and ``pready`` to be low while the resets are asserted, and ``irq`` to stay low at every ``pclk`` cycle from then on, since both resets cleared every interrupt source. A read of ``ID`` starts four ``pclk`` cycles after the release and must complete normally once ``clk`` runs again eight ``pclk`` cycles later, because in scan mode the core leaves reset with ``rst_n`` itself, without a ``clk`` edge (Upland-RX design plan, section Clocks, resets and modes). The resets are held for the specified time but without running clocks, since in scan mode they are taken from the ports, and this is the only condition in which a register that depends on a synchronizer's clock edge for its reset keeps a stale value. In scan mode the bench counts core cycle 0 from the first rising edge of ``clk`` after ``rst_n`` rises.

Every run also checks ``irq`` 0.1 ns after ``presetn`` falls. That check does not catch the lost reset of the ``irq`` synchronizer's second stage. ``irq`` is a register of its own with an asynchronous reset, and in functional mode the APB reset synchronizer keeps the bridge in reset over at least one ``pclk`` edge, which clears the second stage through the first. A short ``presetn`` does not show it either, so the reason recorded for the second run was not right. The mutant shows only in scan mode with no ``pclk`` edge during the reset.

The bench's SRAM models now drive ``dout`` with the complement of the last word read, from the falling edge of every cycle without a read, and keep the read data of a read cycle until the next falling edge. The behavioural model that the PDK ships for these macros drives X from 1 ns after each rising edge until the data of a read arrives 3 ns after the falling edge. The bench runs in two-state Verilator, with ``--x-assign unique``, where that X becomes a value fixed at start-up (zero unless random reset values are asked for), which can equal the word. The complement differs from the word in every bit. It changes only on the falling edge, so it cannot race the rising-edge registers that sit behind zero-delay clock buffers in a netlist, and a rising-edge register sees the word, or a wrong word, in exactly the cycles where it would with the kit's model. Before any read the complement of an unknown word stays unknown in a four-state simulator, as with the kit's model.

Each new check was seen to fail on a fault planted by hand in a copy of the RTL outside the repository, with the bench built as sign-off builds it.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First error
   * - second stage of ``u_apb_bridge.u_irq_sync`` without reset (mutant 13)
     - ``resets`` with both seeds, while ``registers`` passes
     - irq high with every interrupt source cleared by the resets
   * - ``scan_mode`` of ``u_core_reset`` held at 0 (mutant 106)
     - ``resets`` with both seeds
     - ID after the scan mode resets with clk stopped: 00000000 (error 1)
   * - the bridge's ``irq`` register without reset
     - ``registers +seed=1`` and ``resets +seed=1``
     - irq high after presetn fell, and irq 1 and pready 0 during the scan mode resets
   * - read-issued flag of ``u_hist6`` equal to ``write_n`` (mutant 7), or of ``u_hist2`` equal to ``!select_n`` (mutant 92)
     - none, all 12 runs pass
     - none

With the unchanged RTL every run passed from a start of zeros, of ones and of random values. ``signoff run signoff/upland_rx.toml -j 4 --only bench,coverage,mutants`` then caught 27 of 30 mutants over all modules and 17 of 20 in control logic, with the same draw as before::

    PASS  coverage     3 of 3 items passed, 138 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 750 s

The 12 runs took 30.8 s of simulation on a shared machine, against the 40 s allowed. Run one after another on a lightly loaded machine, they took 21 s, against 20 s with the former SRAM models. The unit benches (``tests/unit/run_benches.sh`` and ``tests/unit/run_capture_path.sh``, lint included), the latency bench, the four-state bench and the scan chain test of the final netlist also passed with the new models. Simulation of the netlists was not run.

.. list-table:: Survivors of the third run
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``hist_ram`` read-issued flag stuck (mutants 7 and 92)
     - Each engine reads a history data register only in the cycle after a read has loaded it: the current word at the merge, the previous word at the window stage, and the older word and the capture's word one cycle after their reads. The access schedule is fixed by the slot counter, so a load in an idle or write cycle is overwritten by the next read before any stage reads the register. A copy of the bench that kept the unchanged register beside the mutant's counted, in the ``workload``, ``store_ring``, ``r1_word_positions``, ``r7_alignments`` and ``registers`` runs, 30,000 to 760,000 cycles in which the two registers differed and none in which a stage used either, against 1.3 million uses in the workload. The flag only saves loads, so no input can show these mutants.
   * - one bit of a held quarter sum of unit 4, and one gated sample bit of unit 18
     - the error scales the symbol sum by far less than the slicer's margin; packets of lone bits after long runs at many carrier offsets were tried and did not move a decision
   * - one lane's gate of units 15 and 29 held closed (control logic)
     - losing a quarter of the samples scales the symbol sum and the offset estimate alike, so no bit changes

The reasons for the last two rows are those recorded for the second run and were not examined again.

Coverage
--------

A later run added a scan request and response pair and a connection pair to the workload (review case S1), a window on the last bit of the history ring and three aborts aimed at the capture's short states. ``signoff run signoff/upland_rx.toml -j 4 --only coverage`` then gave 99.13% of lines and 98.52% of branches, against 97.56% and 97.03% before. The bench took 25.0 s of simulation, and the mutants stayed at 26 of 30 and 16 of 20 with the same survivors.

The third run, with the scan mode part of the ``resets`` runs, gave 99.13% of lines (1,139 of 1,149) and 98.81% of branches (333 of 337). The reset synchronizers' scan mode arm is now covered.

.. list-table:: Code left uncovered
   :header-rows: 1

   * - Place
     - Why
   * - ``cap_ctrl``, abort in the cycle after a capture is accepted, or between its last payload word and the commit
     - the interface leaves the order of decision, commit and APB write open within the block's internal delay, so the model gives no outcome for such a write
   * - ``pkt_store``, the wrapped-pointer arms that feed only the pointer assertions
     - reaching them takes more than 3,072 words through the store, about 4 million cycles at the air rate
