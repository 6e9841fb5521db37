Upland-RX design plan
=====================

Upland-RX is the Bluetooth LE capture receiver of a protocol-analyzer chip. It takes the whole 80 MHz band from the converter back end as four complex 10-bit samples per 100 MHz cycle, turns it into instantaneous frequency with one FM discriminator, and follows up to N channels at once with N channel units. Two correlator engines search every unit's symbol history for the access address, and each match is captured as a timestamped record into a packet store that drains on a 32-bit stream. Configuration is APB on its own clock. The ports and registers are specified in the interface document. This plan gives the structure, the arithmetic to the bit, the memories, the timing budgets, and the floorplan, clock and power design.

The block is implemented flat as ``upland_rx`` in sky130_fd_sc_hd at 100 MHz.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - input stage
     - ``fe_input``
     - registers the four lanes, removes the DC estimate, corrects I/Q gain and phase
   * - arctangent
     - ``fe_atan`` (four copies)
     - quadrant fold, then 12 CORDIC vectoring iterations, two per cycle, to a 16-bit phase
   * - differentiator
     - ``fe_diff``
     - phase step of each lane, registered as the root of the frequency bus
   * - bus distribution
     - ``freq_bus``
     - one regional register per unit group
   * - channel unit
     - ``chan_unit`` (N copies)
     - input register, center subtraction, gate, pipelined adder tree, decimating accumulator, offset-tracking slicer
   * - correlator engine
     - ``corr_engine`` (two copies)
     - history writes and reads, window compare, candidate selection for its units
   * - history store
     - ``hist_ram`` (eight copies)
     - 256x32 SRAM wrapper
   * - capture
     - ``cap_ctrl``
     - one capture at a time, payload alignment, length decode, record header
   * - packet store
     - ``pkt_store``, ``store_ram`` (six copies)
     - record FIFO of 3,072 words, commit and abort, drain with skid buffer
   * - configuration
     - ``apb_bridge``, ``regfile``
     - APB slave on ``pclk``, request and acknowledge handshake, register file in the core domain

The wrappers ``hist_ram``, ``store_ram``, ``clk_gate`` (sky130_fd_sc_hd__sdlclkp), ``sync2`` and ``reset_sync`` hold every kit cell and macro that the RTL names.

Sizing
------

The first synthesis counted every module at N = 40, with registers kept by name and the hierarchy kept, at the slow corner and a 10 ns clock. The counts exclude the scan flip-flops, clock tree and repair buffers that layout adds.

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Cells each
     - Cells
   * - ``chan_unit`` with its ``clk_gate``
     - 40
     - 1,590
     - 63,600
   * - ``fe_atan``
     - 4
     - 2,649 to 2,687
     - 10,656
   * - ``regfile``
     - 1
     - 4,960
     - 4,960
   * - ``fe_input``
     - 1
     - 4,502
     - 4,502
   * - ``corr_engine``
     - 2
     - 4,064 and 4,155
     - 8,219
   * - ``cap_ctrl``
     - 1
     - 1,945
     - 1,945
   * - ``pkt_store``
     - 1
     - 1,419
     - 1,419
   * - ``freq_bus``
     - 1
     - 568
     - 568
   * - ``fe_diff``
     - 1
     - 300
     - 300
   * - ``apb_bridge``
     - 1
     - 124
     - 124
   * - ``hist_ram`` and ``store_ram`` wrappers
     - 14
     - 35
     - 490
   * - synchronizers and top-level glue
     -
     -
     - 106
   * - total
     -
     -
     - 96,889

The flow's own synthesis, flat with registers kept, then gave the totals that set N:

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Registers
     - Cell area (mm2, SRAMs excluded)
   * - 32
     - 85,591
     - 19,587
     - 0.888
   * - 34
     - 88,133
     - 20,496
     - 0.923
   * - 40
     - 99,370
     - 23,154
     - 1.040

Each unit costs about 1,720 cells with its share of ``regfile`` and the engines, and the rest about 30,500. N = 32 comes nearest 85,000 and is the design's value. N is even, so that the two engines serve equal halves. Each engine then has 16 bits in every 25 cycles, and each history SRAM holds four units.

Pipeline and latency
--------------------

The pipeline never stalls. Every register stage below is one core cycle. A sample taken at the converter port on the rising edge of cycle c leaves the channel unit's input register (the filter input) after the edge of cycle c + 12, which is 13 register stages. The requirement allows at most 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Operation
   * - 1
     - ``fe_input``
     - input register, valid flag, quarter-symbol mark
   * - 2
     - ``fe_input``
     - DC subtraction and the four I/Q correction products
   * - 3
     - ``fe_input``
     - I/Q correction sum
   * - 4
     - ``fe_atan``
     - quadrant fold
   * - 5 to 10
     - ``fe_atan``
     - CORDIC iterations 0 to 11, two per stage
   * - 11
     - ``fe_diff``
     - phase difference, bus root register
   * - 12
     - ``freq_bus``
     - regional register
   * - 13
     - ``chan_unit``
     - unit input register (filter input)

Two CORDIC iterations take about 6 to 6.5 ns at the slow corner, so no other logic shares those stages. The correction is split into products and a sum, because a 10 by 10 multiplication followed by a three-term addition does not fit one cycle at the slow corner. Every unit sees the same latency, since every path through ``freq_bus`` has exactly one regional register.

The quarter-symbol mark and its phase travel with the samples. Quarter-symbol q is made of cycles 25q to 25q + 24 (100 samples), and its phase is q mod 4. The mark is set on the samples of cycle 25q + 24. Cycles count from 0 at the third rising edge after ``rst_n`` rises.

Front end arithmetic
--------------------

All values are two's complement integers, and ``>>>`` is an arithmetic right shift (division rounded toward minus infinity). Let x\ :sub:`I`\ [m] and x\ :sub:`Q`\ [m] be the 10-bit samples with index m, and v[m] the valid flag of their cycle.

DC estimate. For each of I and Q, a lane sum s[c] of the four samples of cycle c feeds a loop register a. After cycle c, a becomes a + s[c] - (a >>> k) when v of cycle c is 1 and DC removal is enabled, stays unchanged when v is 0, and is 0 while DC removal is disabled. k is ``DC_CTRL`` bits 3:0. The estimate used for the samples of cycle c is d = a\ :sub:`c-3` >>> (k + 2), where a\ :sub:`c-3` is the loop value after cycle c - 3 (0 before cycle 0). With w the core cycle in which the register file applies a write to ``DC_CTRL``, a new k acts in the loop from its update after cycle w, and in the estimate from the samples of cycle w + 2. The loop register is 28 bits wide. In hardware the loop holds one adder and one subtractor, fed by a registered lane sum, and the estimate is a register of its own.

Correction. With g and h the 10-bit signed coefficients of ``IQ_COEF``:

* i = x\ :sub:`I` - d\ :sub:`I`
* q' = x\ :sub:`Q` - d\ :sub:`Q`
* q = q' + ((g q' + h i) >>> 12)

Stage 2 forms g x\ :sub:`Q`, h x\ :sub:`I`, g d\ :sub:`Q` + h d\ :sub:`I` and q', and stage 3 adds them as (4096 q' + g x\ :sub:`Q` + h x\ :sub:`I` - g d\ :sub:`Q` - h d\ :sub:`I`) >>> 12, which is the same value. i fits 11 bits and q 12 bits.

Quadrant fold. If i < 0 the vector is turned by half a turn: x = -4i, y = -4q and z = 0x8000. Otherwise x = 4i, y = 4q and z = 0. The factor 4 gives two guard bits. x and y are 16-bit signed registers.

CORDIC. For n from 0 to 11: if y >= 0, then x = x + (y >>> n), y = y - (x >>> n) and z = z + A\ :sub:`n`; otherwise x = x - (y >>> n), y = y + (x >>> n) and z = z - A\ :sub:`n`. The right-hand sides use the values before the iteration. z is 16 bits and wraps. A\ :sub:`n` = round(atan(2\ :sup:`-n`) x 65536 / 2 pi):

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - A\ :sub:`n`
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The phase of sample m is the final z. A sample with i = q = 0 gives a constant phase.

Differentiator. The frequency of sample m is f[m] = phase[m] - phase[m - 1], taken modulo 65,536 as a 16-bit signed value. For lane 0 the previous sample is lane 3 of the previous cycle. Its valid flag is v of the sample's cycle, and for lane 0 also v of the previous cycle (0 before cycle 0). The frequency bus carries f for the four lanes, the four valid flags, the mark and the mark's phase.

Channel unit
------------

Each unit holds its own input register and works on all four lanes every cycle. C is the unit's ``CENTER`` and G the ``GATE`` value.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
   * - input register
     - f[4], valid flags, mark and phase from the regional register
   * - gate
     - o = f - C in 17 bits. The sample is o if it is valid and -G <= o <= G, else 0. A cycle is silent when all four samples are valid and none lies within -G <= o <= G. A valid sample is far when o < -1024 or o >= 1024
   * - pair sums
     - lanes 0 + 1 and 2 + 3
   * - lane sum
     - b, the sum of the four gated samples
   * - accumulator
     - t = acc + b. At a mark, the quarter sum Q = t is dumped and acc returns to 0, otherwise acc = t. The quarter is silent when every cycle summed into Q is silent, or when one of them holds a far sample
   * - symbol sum
     - S = Q[q] + Q[q - 1] + Q[q - 2] + Q[q - 3], one adder of four operands, and s = S >>> 3
   * - slicer
     - bit = 1 if 2 s >= U + L, else 0. Then U = U + ((s - U) >>> 2) if s >= U, else U + ((s - U) >>> 8), and L = L + ((s - L) >>> 2) if s < L, else L + ((s - L) >>> 8). When Q[q] is silent, U and L are set to 0 instead

The accumulator is a one-cycle loop of one adder and the dump select. The pair and lane sums are pipelined ahead of it. Q needs 20 bits, S 22 bits, and s, U and L 19 bits. The slicer registers s - U and s - L one cycle after S, and their sum is 2 s - U - L, so each cycle holds one adder.

U and L are the upper and lower envelopes of the symbol sums. Each moves a quarter of the way to a sum beyond it in the quarter-symbol that brings it, and decays towards the sums inside it with a time constant of 256 quarter-symbols (64 symbols). The threshold is their midpoint, so it follows the carrier offset and not the data. A transmitter 150 kHz off its channel center, which Bluetooth LE allows, shifts every symbol sum (400 samples) by about 9,830, more than the 9,440 that the Gaussian filter leaves for a lone bit between two opposite ones, so slicing at zero would misread such bits. A running mean of all symbol sums would follow the data as well: after a run of equal bits it lies far toward that run's level, and a short bit of the run's sign that follows an opposite bit then falls on the wrong side. Means of the sums decided 1 and decided 0 would not follow the data, but the mean of a side that no sum reaches stays where an earlier packet left it, so a packet at another offset after it is read on one side only. An envelope reaches a level beyond it within two symbols of the preamble. A run of 11 equal bits (44 quarter-symbols) moves the far envelope by less than a fifth of the way to the run.

An envelope that an earlier packet left beyond the levels of the next one would keep about 80% of its distance through a gap of 8 us and that packet's preamble, and the threshold would then lie far from the new packet's center. The envelopes therefore restart wherever one signal ends. A silent quarter sets U and L to 0 at the slice of its symbol sum, as a restart does, and so does every silent quarter after it, so a packet meets both envelopes at 0 whatever the offset of the packet before it. The symbol sums of the next three quarters still hold the quarter sums before the restart, which are discarded only at a write.

Two events make a quarter silent. With no carrier on the channel for a whole quarter, the front end's frequency is noise, 0 or the frequency of another channel, and the gate drops every sample of every cycle, because no channel center lies within 96 of 0. Where a signal ends or begins, the discriminator's phase jumps, and the frequency of that sample is a random value, far from the channel in all but about 3% of cases (a window of 2,048 of the 65,536 phase steps), and so are the samples of a converter input of 0 at channels whose center C is -1024 or less, or above 1024, since such a sample's offset is -C. A packet that follows another with no sample between them, or with a few, therefore restarts the envelopes at the junction. Where the first signal happens to end at the phase at which the second begins, no sample of the junction is far, the envelopes keep the first packet's levels, and the second packet can be lost as after a gap without restart. The far limit is a constant 1024 units (6.25 MHz) and not a multiple of G, because a limit that followed G would take two 17-bit comparators in every lane of every unit, about 6,000 cells more in synthesis.

Neither event happens inside a clean packet. The gate drops samples there, since the discriminator's noise carries samples at the far side of a run past G, and at 160 LSB with 0.5 LSB of noise it drops all four samples of some cycles at every offset. It never drops every cycle of a quarter at offsets up to 250 kHz and G from 72 to 96, and the largest offset seen inside packets at 120 LSB is under 500. A rule that took a single silent cycle as a restart would restart the envelopes inside such packets, and at 150 kHz the threshold would then lie 150 kHz from the packet's center for several bits. A rule that took two or more silent cycles would miss the junction of two packets that meet with fewer silent samples between them.

The restart of a unit happens at the accumulator's dump of the quarter-symbol given in the interface document. That dump's quarter sum is discarded, and U, L and the three held quarter sums are set to 0. Every later dump follows the rules above, so the symbol sums of the next three quarters are partial. The unit's bit for quarter q + 4 + 4n + p is bit n of phase p, counted from that restart quarter q. The unit's clock stops while it is disabled (``clk_gate``, with ``scan_en`` as the test enable).

History and correlator engines
------------------------------

Each of the 4N bit streams (unit u, phase p) keeps its last 384 bits as 12 words of 32 bits in a history SRAM. Bit n of a stream lies in word (n div 32) mod 12 at bit n mod 32. Unit u uses history SRAM u mod 8 in slot u div 8, and stream (u, p) occupies words 48 (u div 8) + 12 p to 48 (u div 8) + 12 p + 11. Five slots take 240 of the 256 words.

Engine e serves the units with u mod 2 = e and owns the four SRAMs of that parity. All units dump at the same mark, so every 25 cycles each engine has one new bit from each of its units. It takes them in the order u = e, e + 2, e + 4 and so on, one a cycle, so consecutive bits fall on different SRAMs. Each bit holds its SRAM for four consecutive cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Access
   * - 0
     - read the current word (skipped when the bit starts a new word)
   * - 1
     - read the previous word
   * - 2
     - read the word before the previous one, when the current word then holds fewer than 8 bits
   * - 3
     - write the current word with the new bit

With 40 units an engine would have 20 bits, and each SRAM five bits or 20 of every 25 cycles (80%). With the design's 32 units each SRAM has four bits, or 16 cycles (64%). Cycle 23 of every period is free on all four SRAMs, and the capture reads there. The SRAM gives read data after the falling edge. The data path is designed for data 1 ns after the falling edge, the typical figure scaled by 1.9 to the slow corner, and the data goes straight into a register beside the macro. The newest 40 bits of a stream span three words when the current word holds fewer than 8 bits, at 7 of 32 positions, which is why the third read exists.

A stream takes part in the compare only once bit 39 has been written since its unit's restart, so no compare reads a word that was never written. The window (bits n - 39 to n) is compared with the 40-bit pattern made of the preamble and the access address selected by the unit. The distance is counted by a pipelined adder tree.

Each unit has a candidate collector in its engine. A match opens it. It then takes the distances of the four positions (the matching dump and the next three), decides as the interface document states, and offers the candidate to the capture. From release 1.1 each collector also keeps whether its third position matched, one register bit, which the rule for a run of two at the window's first position needs. The timestamp of the chosen position is 25q + 24 for its quarter q, and the payload starts at bit n + 1 of the chosen phase.

Capture
-------

The capture controller takes the candidates of both engines. Candidates decided at the same quarter-symbol are ordered by unit number, since engine 0 offers unit 2i in the same cycle as engine 1 offers unit 2i + 1 and the engines step through their units in ascending order. The lowest unit wins. A capture reserves room for 2 + max(``CAP_LEN``, 1) words, writes the timestamp, then copies the stream's words as they are completed, realigned so that payload bit 0 is the first bit after the access address. The dewhitened length in the first payload word sets L. After the last payload word the header is written into the reserved first word and the record commits. A capture reads at most one history word per 32 symbols, and the 384-bit ring lets it read each word long after it is complete and long before it is overwritten.

Packet store
------------

Six 512x32 SRAMs form a 3,072-word ring, word a in SRAM a div 512 at row a mod 512. A write pointer, a commit pointer and a read pointer step through the ring, with counts of used and committed words. An abort returns the write pointer to the commit pointer. The drain reads committed words into a small output queue whenever it has room for every read in flight, and presents them on the stream through output registers, with ``cap_ready`` taken through a register. Capture writes win over drain reads on the same SRAM, and a drain read waits one cycle then. The drain counts each record's words from its header and marks the last with ``cap_last``.

Configuration
-------------

``apb_bridge`` runs on ``pclk``. A transfer loads address, write data and direction into registers without reset, then raises a request that ``sync2`` carries into the core domain. The register file performs the access, loads read data and an error flag into registers without reset, and raises an acknowledge that ``sync2`` carries back. The bridge ends the transfer, drops the request, and waits for the acknowledge to fall before it takes the next transfer. The registers without reset are loaded only outside reset and only when the previous handshake has completed, so that neither reset corrupts a word that the other side is sampling. The core's reset state is carried to the bridge by ``sync2``; while it is seen the bridge ends every transfer with ``pslverr``.

``irq`` is the OR of the enabled status bits, carried into the ``pclk`` domain by ``sync2``.

Floorplan
---------

The outline is derived, not chosen. ``flow/floorplan.py`` packs the 14 SRAMs from their LEF sizes and pin edges, then sizes a box 1.5 times as wide as it is high, with the notch taking a fifth of it at the southwest corner, so that the standard cells of the synthesized netlist fill 52% of the notched core less the SRAMs. Utilization counts every flip-flop at the area of its scan equivalent and includes the taps, and leaves out fill and decap. The SRAMs take 3.233 mm2 (8 x 479.78 x 397.5 um and 6 x 683.1 x 416.54 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area with scan flip-flops and taps
     - 1.010 mm2
   * - free area at 52%
     - 1.010 / 0.52 = 1.94 mm2, 2.008 mm2 as packed
   * - core of the notched outline
     - 5.241 mm2
   * - die box
     - 3194.70 x 2129.76 um
   * - notch
     - 1302.72 x 1047.20 um, 20% of the box
   * - outline
     - 5.44 mm2, within the 7 mm2 allowed
   * - strip for 57%, from the cells of the floorplan
     - 59.84 um, 22 rows (see Second revision)

Four store SRAMs stand in two facing pairs flush with the east edge, and two more as a facing pair on the south edge west of them, with the capture, store and drain logic in their channels and the stream pins on the east edge at the channel between the pairs. One history block of four sits above the notch, flush with the west edge, and the other north-east of the notch corner. Each is a 2 by 2 array with a cross channel at its middle, every macro's port-0 corner turned toward the crossing where its engine sits. A band along the north edge, the strip plus 60 um, holds no macro, and the APB bridge and register file sit there under the APB pins. A floorplan without that band, with the north SRAMs at the north edge, was tried for both revisions and not taken, since its revisions did not route either (Second revision). Channels are at least 60 um wide, and every SRAM edge keeps that gap or lies on the core edge, since port 1's tied pins lie on the edges that port 0 does not use. No macro enters a zone of 100 um along both notch inner edges near the corner, where the front end sits beside the converter pins.

The frequency bus runs from its root register east of the notch corner to one regional register for each group of four units, and from there to the units' input registers. Its route is an obstacle-avoiding rectilinear tree (the survey of obstacle-avoiding rectilinear Steiner minimum trees, section II, critical-trunk approach): the floorplan script finds shortest rectilinear paths from the root to the eight group points on a grid that leaves out every macro, which serves as the spanning graph of CAD for Physical Design, Tutorial 4, so that every path keeps out of the SRAMs and its repeaters stand in channels. The tree is 7.59 mm long, with paths of 630 to 2330 um to the regional registers. The root stands 120 um east and 10 um north of the core's inner notch corner, out of the gap between that corner and the corner of the nearest history SRAM, through which every net between the block's west and south parts passes. The root and regional registers are placed at those points before global placement, and each group of units gathers round its regional register.

Clocking
--------

``clk`` enters at the notch and drives one tree for all 19,526 sinks, the SRAM clock pins included, so that each SRAM is clocked with the registers that read it (within 80 ps in the flow's timing after the tree). ``pclk`` enters on the north edge and drives the bridge's 89 registers. Each channel unit's flip-flops sit behind its own ``clk_gate``, whose test enable is ``scan_en``. After the tree the constraints are read again, so that port budgets count from the mean arrival at the port registers.

Every flip-flop is a scan flip-flop, swapped in after the floorplan. Sixteen chains are stitched by location after global placement: 15 chains of 1,299 or 1,300 ``clk`` registers and one chain of the 89 ``pclk`` registers. The first stage of each synchronizer is followed in its chain by its second stage, so no chain ends on a first stage.

Power
-----

The logic is estimated at 180 mW at full-band activity and the 14 SRAMs at 5 mW each, 250 mW in all, or 139 mA per rail at the typical 1.8 V. Static IR drop is allowed 3% per rail, 54 mV. The grid is met1 rails, met4 vertical straps of 1.6 um at a 54.28 um pitch, and met5 horizontal straps of 3.2 um at a 68 um pitch across the whole core, joined to the SRAMs' met4 rings. Over the SRAMs only met5 carries current. Supply enters only at pins where the straps meet the block boundary, outer edges and notch edges alike, and those pins are the only sources of the analysis.

A met5 strap fed at both ends, carrying a uniform current density j over its share f of the layer, drops j Rs L\ :sup:`2` / 8f at its middle. With 180 mW over about 2.1 mm2 of free area (j = 48 mA/mm2), Rs = 0.0285 ohm per square, the full core width L = 3.25 mm and f = 4.7% per rail, that is 38 mV. met4 and met1 add under 0.1 mV, so the bound is about 39 mV of the 54 mV. The straps of the review's case (1.6 um at 153 um) would drop about 170 mV by the same bound. Where the block sits in a hierarchy, the chip's own grid drop adds to this, so the block keeps 15 mV of the 3% for it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 10 ns in ``func``, 40 ns in ``shift``
     - clock generator, at the notch
     - everything but the bridge
   * - ``pclk``
     - 40 ns in both modes
     - controller subsystem, north edge
     - ``apb_bridge`` and the ``irq`` synchronizer

Each reset asserts asynchronously and releases through its own ``reset_sync`` (two flip-flops). In ``scan_mode`` both synchronizers are bypassed so that the resets are controlled from the ports. Each reset must stay low for at least 4 ``pclk`` periods with both clocks running. That covers the two-stage synchronizer of the core reset into the bridge plus the cycle in which the bridge drops its request, and the core's three cycles to see a dropped request and drop its acknowledge.

Two modes are timed. ``func`` holds ``scan_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1, with both clocks at 25 MHz.

Verification plan
-----------------

A Python reference model (model/) computes the records from converter samples and the configuration schedule, bit for bit as specified above. The self-checking testbench drives the block from scenario files that the model's case generator writes, compares each record with the model's, and checks the interface rules that involve APB, resets and the stream.

In the scenario runs the testbench also compares every write into a history SRAM with the model's word, through the SRAM models. The write of bit n of stream (u, p) goes to word (n div 32) mod 12 of the stream, and holds bits 32 (n div 32) to n in its bits 0 to n mod 32, with the bits above at 0, because a word's first bit starts it from zero instead of a read. The interface leaves open the bits that a unit produces between a write to its ``UNIT_CFG`` and the restart. The model treats a bit as undetermined when its quarter-symbol ends less than 100 cycles before such a write, and those bits alone are not compared. A disable stops the stream in the cycle it lands, so the number of bits written before it is also left open. The model gives the words and counts in ``tests/cases/NAME.hist``. The ``resets`` and ``registers`` runs make their own stimulus, and their history writes are not compared.

Second revision
---------------

The second revision cedes a strip along the whole north edge. Its netlist is the base's final netlist, changed only by sizing and buffering. The macros are not frozen, so the revision may place them again inside its outline by the base's floorplan rules. East, south, west and notch pins keep their shapes exactly. North pins, signal and supply, move down by the strip height with the same x, layer and order, and the met4 and met5 straps keep the base's positions below the new edge.

The strip is a whole number of rows. Utilization by the plan's definition is the cells of the synthesized netlist with scan flip-flops, and the taps, over the core less the SRAMs. The base's outline is sized by the cell area of release 1.0's first synthesis (1.0100 mm2, ``FLOORPLAN_CELL_AREA``), and the strip is computed from the same cell area with the floorplan's taps, so that a base laid out anew in the same outline cedes the same rows: 51.88% at the base. The strip is the number of rows that brings the same figure nearest 57%, with the taps of the ceded rows left out. ``flow/strip_outline.py`` computes it from the base's floorplan and final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells and taps by the plan's definition
     - 1.0416 mm2 at the base, 1.0383 mm2 in the revision
   * - core width along the north edge
     - 3156.06 um
   * - one row of 2.72 um
     - 0.268 points at 57%
   * - strip
     - 22 rows, 59.84 um
   * - free area
     - 2.0077 mm2 at the base, 1.8188 mm2 in the revision
   * - utilization by the plan's definition
     - 51.88% at the base, 57.09% in the revision
   * - every cell of the base's final layout (tree, repair buffers, diodes)
     - 1.1765 mm2, 58.60% of the base and 64.68% of the revision
   * - space above the highest SRAM
     - 122.72 um at the base, 62.88 um in the revision

The figure of every final cell is not the plan's definition, because at the base it already reads 58.60% and would give no strip at all. Release 2.3's own synthesis holds 1.0835 mm2 of cells and taps (53.97% of the kept outline, and 59.39% of the revision's), since the mends of the slicer added cells; counted by that figure the strip would be 13 rows (35.36 um), and the chip to the north plans for the strip of 22 rows. Both figures miss the specification's and are held by rows of signoff/pending.

The revision starts from the base's final database rather than from its netlist, so that every cell, net and chain keeps its name and the base's grid scripts carry over. ``flow/strip_floorplan.py`` places the macros inside the revision's outline and writes their places, the cross-channel caps and the bus points. ``flow/strip.tcl`` takes out fill, wires, the grid and the clock tree, sets the new outline and moves the north pins. Where every macro keeps its place, the base's rows and taps stay below the new edge and the taps of the ceded rows move to the new top row. Where macros move, rows and taps are derived anew around them. The grid is then built again with the base's scripts and checked: every strap line of the base below the new edge must be there, and no supply pin may appear that the base lacks. A macro edge or its halo must not cross a met5 strap, since the grid builder then adds a strap of its own that can reach the block's edge. The base's repair buffers go, and the cells are placed by the base's own placement stages, with the bus registers anchored and the cross channels capped, but without the stitching of the chains, which keep the base's order. The stages after placement are the base's, with repairs held to sizing and buffering (no pin swaps, no rebuilt or copied logic): the clock tree, global route, detailed route and the repair of the routed layout.

A channel budget of the base's routed layout (runs/strip.rst, Channel budget) shows where the strip hurts. The north band keeps 62.88 um, and above the west history block its wires need 82 um at the router's derating. That block stands on the notch with the 60 um channel below it, and its top edge would cross a met5 strap if it stood on the notch's edge, so the band there cannot grow inside the revision's outline. The store column and the east block have room below them, but lowering them gave more overflow, not less, and a base planned with a 90 um band margin overflowed in its own global route (197 and 551 edges). The flow therefore keeps the base's macro places, whose global route comes nearest (940 edges short of free tracks against a gate of 20). The revision is not routed.

A classification of the nets across the failing cuts found about a third of those in the north band to be the register file's static configuration wires. A base that held the configuration at its users, written over a narrow bus, with the APB pins over the gap between the history blocks and the frequency bus branched below the cross channels, routed with no gcell edge short of tracks, but its revision left 989 to 1,634 (runs/strip.rst, Configuration held where it is used). The band still carries the three unit groups that stand in it, and the change was not taken.

The fifth attempt withdrew the north band for both revisions (runs/strip.rst, Fifth attempt: no north band). Both history blocks and the store column's upper pair stood at the north core edge, 117.3 um higher at base (tops at 2105.3 um, on the SRAM grid and clear of the met5 straps) and 69 um lower in the revision, with a placement blockage and a met4 grid obstruction over the sliver above them, so that no row, tap, strap or supply pin appears there. The band's area went into the channels below them, the APB pins over the gap between the history blocks, and the three unit groups of the band to the room under the east block and to that gap. The channel budget gained the west channel's east mouth and the four entries of each crossing as cuts. Every base of it routed globally with no gcell edge short of tracks, with a placed setup estimate of +0.23 to +0.46 ns and a bus tree of 3.3 to 3.9 mm, but no revision came within the gate: 1,325 and 3,745 edges for the two candidates of the plan, and 836 at best when the east block moved west by 42.78 um only, keeping clear of the notch corner. Widening the cross channels or moving a group shifted the overflow to the region that gave up the room. The base therefore keeps release 1.0's floorplan, and the candidates stay options of the floorplan script (``FLOORPLAN_ARGS``, flow/README.rst).

RTL freeze
----------

The RTL in rtl/ was frozen at commit ``aa3e3a6``. From the freeze on, a change to rtl/ needs a reason from a sign-off report, a review finding or a failing test, named in its commit message. The configuration bus, proposed for the revision's failed route, was not taken, since its trial missed too. Releases 2.0 to 2.2 changed the channel unit's slicer for failing tests of clean packets (design review, rows R35 to R39). Timing, slew, capacitance and antenna misses of the routed layout are repaired by the scripted repair of the routed database and leave the RTL unchanged. Coverage is part of CI from the freeze on.

Metal-only change: the capture-length bound
-------------------------------------------

Release 1.3 bounds the captures of a length field above 37 bytes on the advertising channels with release 1.2's
spare gates and changes wires only. On a unit whose ``CHANNEL`` is 37, 38 or 39, a length field that gives more than 11 words, with
``CAP_LEN`` above 11, is taken as 11 words, the longest advertising PDU. The RTL, model, bench and interface
changes are a patch series in eco/length_bound, applied after release 1.1's. Latency, throughput, the
registers and the record format do not change.

The bound goes on the limit, not on the length. In the capture controller the decoded length is the smaller
of the field's word count and ``length_limit``, and ``length_limit`` and ``channel`` are loaded once, when
the capture is accepted. Every load of ``length_limit`` therefore takes 11 instead when the held channel is
37 to 39 and the limit is above 11. The length byte's path gains no load and no level, and no released cell
is resized. Before the length is known the bound reads the limit, and fewer than three words are read by
then, so the read that ends a capture is unchanged. A ``UNIT_CFG`` write to the capture's unit aborts it and
``CAP_LEN`` is taken at acceptance, so nothing that the select reads changes under an open capture.

The cone is mapped onto spares as a whole. Its gates go to the clusters nearest the capture controller's
registers that they read and feed, so that the worst path's estimated wire is least. Every spare type but
mux2 inverts and a cluster holds one mux2, so the mapping counts polarity. A buf_2 spare drives a new net
longer than about 150 um. No cell is added, removed, moved or resized, and fill stays. A changed net is cut
at met1 and above only: each pin's li1 piece and contact, the spare outputs' met1 stubs and the contacts of
the tied inputs stay as fixed wiring of their nets, and the new wires end on their met1. The changed nets are
routed with every other net held as fixed wiring, so that the nets routed again are exactly the changed nets
and no clock wire moves under the hold margin at ff. Antenna is met by the router's choice of layers and hold
without a buffer.

signoff/upland_rx_lenbound.toml takes the patched copy's design and synthesis, and freezes release 1.2's final
layout: base layers, pins, outline, clock tree, and the li1 and mcon shapes. Its goals, set before the release
run, allow no cell change and at most the trial's count of changed nets routed again. Release 1.3's GDS is
compared with release 1.2's as flattened geometry for each layer and datatype, and any layer outside met1 to
met4 and their vias stops the release. Depth, mapping and routing are the causes that the fit on release 1.2
showed, and at most three attempts address one each. If setup at ss still misses, release 1.2 stands.

The revision of release 1.3's base is built to its clock tree like release 1.2's. The used spares are logic
of the capture controller there and are placed with it, and the unused ones keep their places in release
1.2's revision.

Power recovery
--------------

Release 1.4 is release 1.3's function at lower power, as a new tapeout in which every mask is made again. The
function, pins, outline, macro places and every timing, drop and routing target stay as at release 1.3. Its
own targets are measured against release 1.3 on the same workload and power settings: sign-off's power at
most 270.9 mW, 10% below release 1.3's 301.02 mW, and the power outside the macros at most 150.23 mW, 10%
below release 1.3's 166.92 mW. The second target keeps the typical-only SRAM model from meeting the first
alone.

Sign-off prices the activity of the bench's workload. The bench, its SRAM models, the case files and the bench
patches of releases 1.1 and 1.3 are held as they stand at release 1.3, and the power table of
signoff/upland_rx_power.toml equals release 1.3's but for the path to the copy. Release 1.3's final layout
gives its recorded figures under the new configuration.

The measures follow the breakdown of release 1.3's power (runs/power.rst), in the order of their expected
yield:

- Port 1 of every SRAM is tied off, ``clk1`` included. The Liberty charges the same energy on every edge of
  ``clk1`` whether the port is selected or not, and the wrappers drove it from ``clk``. A store SRAM's
  ``clk0`` stays ungated, since its clock would then arrive through a gate on the read path.
- Register groups of at least eight bits that load on an enable go behind a clock gate of their own, the
  ``clk_gate`` wrapper with ``scan_en`` as its test enable, inside the unit's gate where there is one. In each
  channel unit ``quarter_sum`` and ``held_sum`` load on ``lane_mark``, ``newer_half`` and ``older_half`` on
  ``quarter_done``, ``difference`` on ``half_done`` and ``estimate`` on ``difference_done``. The halves then
  hold the same value as before in every cycle. ``difference`` holds the previous estimate's difference
  between updates but equals release 1.3's in the cycle when ``difference_done`` reads it. The slicer outputs
  stay ungated. The register file's settings and access registers, the engines' counters and collectors and
  the store's queue, pointers and write data are gated on their own write or load enables.
- Synthesis prices switching and leakage beside area. It infers no clock gates, since the RTL places its own.
- The clock tree is built by the stock tree builder, which balances the gated branches against the free ones.

The change is the patch series eco/power, applied after release 1.3's to a copy in build/power/src. The new
RTL is proved equal to release 1.3's at the outputs from reset by the equivalence checker in its reset mode,
for each changed module and at the top, and a lockstep simulation of both RTLs compares every output on every
clock edge over the bench's scenarios and random register writes. Latency (13 cycles), throughput (4 samples
a cycle), registers and record format do not change.

The flow variant ``power`` lays the copy out in build/power/flow on release 1.0's floorplan, whose outline,
pins, macro places, blockages and grid are copied as they stand rather than derived from the new cell area.
An own comparison holds the macro places, rows and grid to release 1.3's final DEF. Scan is stitched again on
16 chains with every flip-flop on a chain, and the gates pass the clock in shift through their test enable.
Release 1.0's repair of the routed layout follows, then release 1.2's spares stage. Gating removes the enable
multiplexers of the gated bits, so the cell area falls and utilization by this plan's definition falls below
the 52% that sized the outline. The outline and pins are the chip's, so they stay, no logic is added to
restore the figure, and the variant's floorplan checks test the kept outline.

A clock gate's enable is timed against the gate's own clock, which arrives earlier than its registers', so the
gating checks at ss form a path group of their own in the worst-path table. The ``scan_en`` tree reaches every
test-enable pin, and its transition and delay are reported. At most three attempts are made, each adding or
changing a measure with a reason from the breakdown. If a goal still misses after the third, release 1.3
stands.
