Upland-RX interface
===================

Upland-RX takes the converter's four complex samples per core cycle, finds Bluetooth LE packets on the channels that its units watch, and delivers each found packet as a record on a 32-bit valid/ready stream. Software configures it over APB. This page gives what is seen at the ports and in the registers. The internal structure is in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, low active, asynchronous assertion
   * - ``adc_i``
     - in
     - 40
     - ``clk``
     - in-phase samples, lane k in bits 10k+9 to 10k, two's complement, lane 0 oldest
   * - ``adc_q``
     - in
     - 40
     - ``clk``
     - quadrature samples, same lane order
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the four lanes of this cycle are valid
   * - ``cap_data``
     - out
     - 32
     - ``clk``
     - record word
   * - ``cap_valid``
     - out
     - 1
     - ``clk``
     - ``cap_data`` and ``cap_last`` hold a word
   * - ``cap_last``
     - out
     - 1
     - ``clk``
     - the word is the last of its record
   * - ``cap_ready``
     - in
     - 1
     - ``clk``
     - the sink takes the word
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, low active, asynchronous assertion
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1 and 0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, high active level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, low in the RTL until the chains are stitched

Every output is driven by a register. ``scan_en`` and ``scan_mode`` are held low in functional operation.

Converter input
---------------

The converter delivers 400 MS/s as four samples per core cycle, with no handshake. The block samples ``adc_i``, ``adc_q`` and ``adc_valid`` on every rising edge of ``clk`` while the core is out of reset. Core cycle 0 is the third rising edge of ``clk`` after ``rst_n`` rises (the reset synchronizer takes two edges), and the samples present at that edge are samples 0 to 3. The sample at cycle c, lane k has index 4c + k.

The pipeline never stalls. A cycle with ``adc_valid`` low still counts for quarter-symbol marks and timestamps. Every instantaneous-frequency value that uses a sample of an invalid cycle is replaced by zero at the channel units, after the center subtraction, so that it adds nothing to the symbol sums.

Capture stream
--------------

The stream carries records, each made of a header word, a timestamp word and L payload words. A word moves on a rising edge of ``clk`` at which ``cap_valid`` and ``cap_ready`` are both high. Once ``cap_valid`` is high it stays high, with ``cap_data`` and ``cap_last`` unchanged, until the word moves. ``cap_ready`` reaches only the enables of the output register and of the small queue behind it, so it has no combinational path to an output. The store's reads are issued against the queue's free space, which the queue holds in a register. The sink may drop ``cap_ready`` at any time. With ``cap_ready`` held high, committed records leave at one word a cycle, and one cycle is lost each time a capture writes the store SRAM that the drain reads. Only committed records leave the block, in the order in which they were committed.

.. list-table:: Record header word
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31:28
     - marker
     - 0xA in every header, so that a sink can find the next record after a cut
   * - 27:22
     - unit
     - channel unit that matched
   * - 21:16
     - channel
     - the unit's ``CHANNEL`` field (channel index 0 to 39)
   * - 15:14
     - phase
     - sample phase of the chosen window
   * - 13:8
     - distance
     - Hamming distance of the chosen window, 0 to 40
   * - 7:0
     - length
     - payload words L

The second word is the timestamp: the core cycle count, modulo 2\ :sup:`32`, of the cycle that sampled the last converter sample of the quarter-symbol that closed the chosen window. That quarter is quarter q, made of cycles 25q to 25q + 24, so the timestamp is 25q + 24. Payload word j holds the bits received for the chosen phase from bit 32j + 1 to bit 32j + 32 after the last access-address bit, the earliest in bit 0. The bits are as received, still whitened.

The payload length is L = min(max(``CAP_LEN``, 1), ceil((40 + 8 n) / 32)), where n is the PDU length, the second header byte after dewhitening (payload bits 8 to 15, bit 8 the least significant). The 40 counts the 16 header bits and the 24 CRC bits. From release 1.3 a capture on the advertising channels is also bounded at 11 words, as described under Release 1.3: capture length on the advertising channels. Dewhitening uses the Bluetooth LE whitening sequence for the unit's ``CHANNEL``: a 7-bit register with positions 0 to 6, loaded with 1 in position 0 and the channel index in positions 1 to 6 (most significant bit in position 1), stepped once for every bit; at each step the output is position 6, which is exclusive-ORed into the data bit, and the register shifts from position k to k + 1 with position 6 fed back into position 0 and exclusive-ORed into position 4.

Register map
------------

Registers are 32 bits wide and lie in the core clock domain. The register file serves an access in two core cycles. A read returns the values of the first, ``TIME`` included, and a write is applied in the second. Unused bits read as zero and ignore writes. An access to an address that is not listed completes with ``pslverr`` high, reads zero and changes nothing. Writes to read-only registers are ignored and complete without error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5552_01NN
     - 31:16 0x5552, 15:8 version 0x01, 7:0 the unit count N (0x20 for 32)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - * 0 capture open
       * 1 committed words waiting, in the store, its output queue or the output register
       * 13:8 unit of the open capture, or of the last one when none is open (0 after a core reset)
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 4
     - 5:0 largest Hamming distance that matches
   * - 0x00C
     - ``GATE``
     - RW
     - 96
     - 11:0 gate limit G, in frequency units
   * - 0x010
     - ``CAP_LEN``
     - RW
     - 11
     - 6:0 largest payload in words (0 acts as 1)
   * - 0x014
     - ``DC_CTRL``
     - RW
     - 0x10A
     - 3:0 DC loop shift, 8 DC removal enable
   * - 0x018
     - ``IQ_COEF``
     - RW
     - 0
     - 9:0 gain coefficient g, 25:16 phase coefficient h, both signed
   * - 0x020 to 0x02C
     - ``AA0`` to ``AA3``
     - RW
     - 0x8E89_BED6, 0, 0, 0
     - 31:0 access address
   * - 0x030
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 record committed, 1 candidate dropped while busy, 2 candidate dropped for lack of room, 3 capture aborted
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 3:0 enables for the ``IRQ_STATUS`` bits
   * - 0x038
     - ``RECORDS``
     - RO
     - 0
     - 15:0 records committed
   * - 0x03C
     - ``DROP_BUSY``
     - RO
     - 0
     - 15:0 candidates dropped while a capture was open
   * - 0x040
     - ``DROP_FULL``
     - RO
     - 0
     - 15:0 candidates dropped for lack of room
   * - 0x044
     - ``ABORTS``
     - RO
     - 0
     - 15:0 captures aborted
   * - 0x048
     - ``TIME``
     - RO
     - 0
     - 31:0 the core cycle count when the register file served the read
   * - 0x04C
     - ``STORE_USED``
     - RO
     - 0
     - 11:0 words in the store SRAMs: committed words not yet read out towards the stream, and the open capture's header word and the words it has written
   * - 0x100 + 4u
     - ``UNIT_CFG[u]``
     - RW
     - 0
     - 0 ``ENABLE``, 2:1 ``AA_SEL``, 13:8 ``CHANNEL``, 31:16 ``CENTER`` (signed), for u from 0 to N - 1

The four counters wrap at 2\ :sup:`16` and are cleared only by a core reset. ``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its enable, and follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` within 4 ``pclk`` periods. An event and a write of 1 to its ``IRQ_STATUS`` bit in the same cycle leave the bit set.

Frequency units
---------------

The instantaneous frequency is the phase step between successive samples, with a full turn as 65,536. One unit is 400 MHz / 65,536, or 6.104 kHz. A channel f MHz above the converter's center frequency has ``CENTER`` = round(f x 163.84). With the converter centered at 2441 MHz, channel index k at RF frequency F MHz has ``CENTER`` = round((F - 2441) x 163.84). The nominal deviation of 250 kHz is 41 units.

Units and their configuration
-----------------------------

A unit follows one channel. A write to ``UNIT_CFG[u]``, whatever its value, restarts unit u. The restart happens at the first quarter-symbol q with q mod 4 = 0 and 25q + 32 >= w, where w is the core cycle in which the register file applied the write. From then on the unit produces one bit for each phase in every symbol, starting with symbol 0 at quarter q + 4. The unit compares its history with the access address only once 40 symbols have been written, so the first window that can match closes at symbol 39. A disabled unit produces no bits and never matches.

``AA_SEL`` chooses which of ``AA0`` to ``AA3`` the unit searches for. Between a write to ``UNIT_CFG[u]`` and the unit's first 40 symbols after its restart, the unit offers no candidate, and a candidate it had open is dropped without being counted. ``CHANNEL`` is the channel index that goes into the record header and seeds the dewhitening. ``CHANNEL`` 40 to 63 are used as written, in the header and in the dewhitening, and are not advertising channels. ``CENTER`` is the channel's center frequency in frequency units. Global registers (``THRESHOLD``, ``GATE``, ``CAP_LEN``, ``DC_CTRL``, ``IQ_COEF`` and ``AA0`` to ``AA3``) take effect in the cycle after the register file applies the write, without a restart. A capture takes ``CAP_LEN`` when it opens.

Matching and capture
--------------------

A window is the newest 40 bits of one unit and phase. It matches when its Hamming distance to the preamble followed by the selected access address is at most ``THRESHOLD``. The preamble is the 8 alternating bits whose last bit differs from bit 0 of the access address. The access address goes on air least significant bit first.

A match opens a candidate window of four positions for that unit: the matching quarter-symbol and the next three, one for each phase. After the fourth position the candidate is decided. Among the positions that match, those with the smallest distance are taken, and of these the first run of consecutive positions. The chosen position is the middle of that run, and the earlier of the two middle positions when the run is even, with one exception in release 1.1: a run of two positions that begins at the window's first position takes its later position when the window's third position matches too. The candidate then offers its unit, phase, distance, timestamp and payload start.

The exception covers a symbol boundary that lies exactly on a quarter-symbol mark. The first two positions then match equally, and the earlier of them samples a quarter symbol early. The third position's match shows that the signal lies on the later side, since the position before the window did not match. Release 1.0 takes the earlier middle position of every even run, this case included. The rule of each release is given below.

.. list-table::
   :header-rows: 1

   * - Run of best positions
     - Release 1.0
     - Release 1.1
   * - odd length
     - middle position
     - middle position
   * - two positions, from the window's first position, and the third position matches
     - first position
     - second position
   * - two positions, from the window's first position, and the third position does not match
     - first position
     - first position
   * - two positions, from the second or third position
     - first of the two
     - first of the two
   * - all four positions
     - second position
     - second position

A candidate from the run of two that release 1.1 moves is a quarter symbol later in phase and timestamp, and its payload start, record and capture follow it. Its capture therefore ends a quarter symbol later than in release 1.0, and so do the window in which further candidates count in ``DROP_BUSY`` and the time during which a ``UNIT_CFG`` write of its unit aborts it. A candidate decided in that last quarter symbol is dropped and counted in ``DROP_BUSY``, and a ``UNIT_CFG`` write of the unit in it aborts the capture.

Only one capture is open at a time. The outcomes where requests meet are as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Candidates of several units are decided at the same quarter-symbol
     - the lowest unit number opens the capture, or counts in ``DROP_FULL`` if the store lacks room, and each of the others counts once in ``DROP_BUSY``
   * - A candidate is decided while a capture is open, or within the two quarter-symbols after the one that received the capture's last payload bit
     - dropped, counted in ``DROP_BUSY``, ``IRQ_STATUS`` bit 1 set
   * - The store has fewer than 2 + max(``CAP_LEN``, 1) free words (3,072 less ``STORE_USED``) when a candidate would open a capture
     - dropped, counted in ``DROP_FULL``, ``IRQ_STATUS`` bit 2 set
   * - A write to ``UNIT_CFG`` of the unit whose capture is open
     - the capture is aborted, its words are released, ``ABORTS`` counts, ``IRQ_STATUS`` bit 3 set
   * - A write to ``UNIT_CFG`` of another unit, or to a global register, during a capture
     - the capture goes on
   * - The capture's last payload word is written
     - the record commits, ``RECORDS`` counts, ``IRQ_STATUS`` bit 0 set
   * - ``cap_ready`` low while the store fills
     - committed records wait, and further candidates are dropped for lack of room

An aborted capture has no busy window after it. The decisions of a quarter-symbol, and the commit of a capture whose last payload bit it received, take effect with their counters, ``IRQ_STATUS`` bits and ``STATUS`` within 75 core cycles after the quarter-symbol's last cycle.

Release 1.3: capture length on the advertising channels
-------------------------------------------------------

No PDU on the advertising channels carries more than 37 bytes, which with the header and CRC fill 11 words. In release 1.3 a capture whose unit has ``CHANNEL`` 37, 38 or 39 is therefore never longer than 11 words. The capture's limit, max(``CAP_LEN``, 1), is taken as 11 there when it is larger, and L is the smaller of that limit and ceil((40 + 8 n) / 32). This gives the same L as taking a PDU length above 37 as 37.

.. list-table::
   :header-rows: 1

   * - Unit's ``CHANNEL``
     - Release 1.2
     - Release 1.3
   * - 0 to 36
     - min(max(``CAP_LEN``, 1), ceil((40 + 8 n) / 32))
     - the same
   * - 37 to 39
     - min(max(``CAP_LEN``, 1), ceil((40 + 8 n) / 32))
     - min(max(``CAP_LEN``, 1), 11, ceil((40 + 8 n) / 32))

At ``CAP_LEN`` 11, the reset value, and below, no capture changes. The bound matters when ``CAP_LEN`` is raised for long data PDUs and the length field on an advertising channel reads above 37, as in a corrupted packet, where release 1.2 captures up to ``CAP_LEN`` words of the packet and what follows it. The busy window still ends two quarter-symbols after the capture's last payload bit, so it now closes after the eleventh word, where release 1.2 dropped every candidate decided during the lengthened capture as busy. The store still needs 2 + max(``CAP_LEN``, 1) free words to open any capture, on every channel.

The bound reads the channel and the limit that the capture took when it opened, and nothing changes them while it is open. A write to ``CAP_LEN`` during a capture applies from the next capture, since a capture takes ``CAP_LEN`` when it opens. A write to ``UNIT_CFG`` of the capture's unit aborts the capture whatever the value written, as in every release, so an open capture never carries a changed ``CHANNEL``. Writes to other units leave the capture and its bound as they are.

APB transfers
-------------

The block is an APB slave with wait states. A transfer starts when ``psel`` and ``penable`` are both high, whether or not the setup phase was seen. ``pready`` rises for one ``pclk`` cycle to end the transfer, with ``prdata`` and ``pslverr``. Each transfer crosses into the core domain and back, and ``pready`` rises within 10 ``pclk`` cycles of the access phase's start, or of ``presetn`` rising if that comes later. One transfer is served at a time. ``pclk`` may stop while no transfer is in progress, and ``irq`` follows again once it runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Transfer while the core is in reset, or whose core access is cut by a core reset
     - completes with ``pslverr`` high and ``prdata`` zero, and a write is lost
   * - Transfer that starts within 3 ``pclk`` cycles after ``rst_n`` rises
     - completes either as above or normally
   * - ``presetn`` low
     - ``pready`` and ``irq`` low, no transfer is taken, and the core domain goes on working. A transfer in progress ends without ``pready``, and its write is applied whole or not at all.
   * - ``psel`` and ``penable`` high in the first cycles after ``presetn`` rises
     - ``pready`` stays low until the bridge leaves reset, then the transfer is served
   * - ``rst_n`` low alone
     - the APB side goes on answering, with ``pslverr``
   * - A write and a core event on the same ``IRQ_STATUS`` bit
     - the bit stays set

Resets
------

Both resets act at once on assertion and release through a two-flop synchronizer of their own clock. Each must stay low for at least 4 ``pclk`` periods (160 ns) with both clocks running. That covers the bridge's view of the core reset and the core's view of a dropped request. A core reset clears every core register, the store and the counters, and leaves the SRAM contents undefined. A record cut on the stream by a core reset ends without ``cap_last``, and the next record starts with its marker. An APB reset clears the bridge alone.

With ``scan_mode`` high the synchronizers are bypassed, so each reset clears its registers straight from its port, with or without running clocks, and releases them as its port rises. ``irq`` and ``pready`` are low while ``presetn`` is low in either mode.
