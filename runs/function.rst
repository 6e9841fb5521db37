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

History write check
-------------------

The remaining datapath survivors had been put down to the slicer, which absorbs small errors in a symbol sum. That was only true of the records. A wrong quarter sum or gated sample does change bits, but in these runs no changed bit moved a decision or reached a captured payload, and the bench compared nothing else. The bench now compares every history SRAM write with the reference model, in the scenario runs.

The model (``model/history.py``) takes each unit's segments of bits from its own slicer, one for every configuration, and splits them into the four phase streams. ``tests/cases/gen_cases.py`` writes them with their counts into ``tests/cases/NAME.hist``, which ``python3 -m model.check`` recomputes. The SRAM model of the history macros loads the file with ``$readmemh`` when a run's file exists, finds its macro number from the instance path (``u_histN``, also in the flat netlist), and takes the unit and phase from the row. Every port-0 write must then hold the model's bits 32 (n div 32) to n in bits 0 to n mod 32 of the right row, with the bits above at 0. A stream takes a bit every 100 cycles and a restart leaves 200 between two of its bits, so a gap over 150 cycles starts the stream's next segment. At each segment's end, and at the end of the run, the bits written are counted against the model's.

.. list-table:: What the check leaves out
   :header-rows: 1

   * - Bits
     - Why
   * - bits of a unit whose quarter-symbol ends less than 100 cycles before a write to its ``UNIT_CFG``, up to the restart
     - the center changes under the running sums, and the interface leaves these bits open (the model's undetermined bits, the same rule as for payload bits)
   * - the count of bits before a disable
     - the stream stops in the cycle the write lands, so only the determined bits must have been written
   * - bits of the last segment after the scenario's end
     - the bench reads registers after the end while the units run on, and the model stops at the end
   * - writes before the first rising edge with the port deselected
     - a random start (gate-level simulation) can leave the port's input registers on a write until the reset has acted
   * - the ``resets`` and ``registers`` runs
     - the bench makes their stimulus itself and the model does not see it

The bench fails a scenario run whose ``.hist`` file is missing. With a fault planted by hand in a copy of the RTL in the build folder, the held quarter sum ``held_sum[0]`` of unit 4 loaded with bit 2 inverted (``quarter_sum ^ 20'h00004``), and the bench built as sign-off builds it, the ``workload`` and ``r1_word_positions`` runs failed and the other six scenario runs passed (``r6_two_addresses`` also enables unit 4, and no bit of it changed)::

    [35300000] %Error: sky130_sram_1kbyte_1rw1r_32x256_8.v:91: Assertion failed in upland_rx_tb.dut.u_hist4.u_sram.history_error:
        history SRAM 4 unit 4 phase 2: bit 26 of segment 0 wrote 03ffffff to row 24 with mask 1111, expected 07ffffff to row 24 under ffffffff
    [3831300000] %Error: sky130_sram_1kbyte_1rw1r_32x256_8.v:91: Assertion failed in upland_rx_tb.dut.u_hist4.u_sram.history_error:
        history SRAM 4 unit 4 phase 2: bit 3801 of segment 0 wrote 0121838b to row 34 with mask 1111, expected 0321838b to row 34 under ffffffff

With one bit of a word changed in a copy of ``r3_abort.hist``, the unchanged RTL failed in the simulator at bit 5 of unit 1, phase 0, and ``python3 -m model.check`` reported that the history words differ from the model. A missing ``.hist`` file also fails ``model.check``.

With the unchanged RTL every run passed on Verilator from random start values (``+verilator+rand+reset+2``, seeds 3 and 4, for ``workload``, ``r3_abort`` and ``r1_word_positions``). The synthesized netlist, run in the simulator with the kit's cell models from a random two-state start, passed ``r3_abort`` and failed it at the same bit with the changed file, so the macro number is also found in the flat netlist. Sign-off's ``gatesim`` check was not run. The store-fill test (``tests/long/store_fill.sh``, 9.2 million cycles) passed with its history file of 46,306 words, and so did the latency bench, the four-state bench and ``tests/unit/run_capture_path.sh``, whose lint now covers the check. The scan chain test, which gives no ``+test`` and so leaves the check off, was not run.

``signoff run signoff/upland_rx.toml -j 4 --only lock,design,bench,coverage,mutants`` was run on commit ``6028bda`` with the changes of this section::

    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 552 s
            note: survivor 7 (all): rtl/hist_ram.sv:30: '!select_n' stuck at 1, in the logic of u_hist6.read_issued
            note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 92 (control): rtl/hist_ram.sv:30: u_hist2.write_n stuck at 1 in '!select_n && write_n', in the logic of u_hist2.read_issued

.. list-table:: Mutants and bench time
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Simulation of the 12 runs
   * - third run, records only
     - 27 of 30
     - 17 of 20
     - 30.8 s
   * - with the history write check
     - 29 of 30
     - 19 of 20
     - 25.6 s

The draw over all modules replaced mutant 2, proved to change no output, by mutant 30, and the control draw set aside mutant 96 (an idle select pin of a store SRAM) and drew mutant 110. The simulation times are sign-off's sum over the 12 runs on a shared machine, where three runs with the check gave 23.1 to 25.6 s against the 40 s allowed. The four former survivors of the datapath and the gates were caught by the history check:

.. list-table:: Former survivors
   :header-rows: 1

   * - Mutant
     - Run
     - First error
   * - 21, bit 5 of ``held_sum[1]`` of unit 4 stuck at 0 where the half sum reads it
     - ``r1_word_positions``
     - unit 4 phase 2, bit 986 wrote ``04ba3ec1``, expected ``00ba3ec1``
   * - 25, bit 1 of one lane's gated sample of unit 18 stuck at 0
     - ``workload``
     - unit 18 phase 1, bit 595 wrote ``0008007f``, expected ``0000007f``
   * - 94, one lane's gate of unit 29 held closed (control)
     - ``workload``
     - unit 29 phase 0, bit 2535 wrote ``000000f7``, expected ``00000077``
   * - 100, the lower limit test of one lane's gate of unit 15 stuck at 0 (control)
     - ``workload``
     - unit 15 phase 0, bit 3048 wrote ``000000ff``, expected ``000001ff``

The two survivors are the read-issued flag of ``hist_ram`` (mutants 7 and 92), for the reason given for the third run: the flag only saves loads of a read data register that no stage uses before the next read loads it again, so no input can show them. The check now compares every write word, which the engine merges from that register, and passes with either mutant.

Coverage
--------

A later run added a scan request and response pair and a connection pair to the workload (review case S1), a window on the last bit of the history ring and three aborts aimed at the capture's short states. ``signoff run signoff/upland_rx.toml -j 4 --only coverage`` then gave 99.13% of lines and 98.52% of branches, against 97.56% and 97.03% before. The bench took 25.0 s of simulation, and the mutants stayed at 26 of 30 and 16 of 20 with the same survivors.

The third run, with the scan mode part of the ``resets`` runs, gave 99.13% of lines (1,139 of 1,149) and 98.81% of branches (333 of 337). The reset synchronizers' scan mode arm is now covered. The run with the history write check gave the same figures, since it changed only the bench.

.. list-table:: Code left uncovered
   :header-rows: 1

   * - Place
     - Why
   * - ``cap_ctrl``, abort in the cycle after a capture is accepted, or between its last payload word and the commit
     - the interface leaves the order of decision, commit and APB write open within the block's internal delay, so the model gives no outcome for such a write
   * - ``pkt_store``, the wrapped-pointer arms that feed only the pointer assertions
     - reaching them takes more than 3,072 words through the store, about 4 million cycles at the air rate
