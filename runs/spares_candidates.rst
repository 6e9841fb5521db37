Spare cells: two candidate late changes
======================================

Release 1.2 adds spare cells to release 1.1's final layout. Before the mix of a cluster is fixed, two late
changes of the shared logic were taken as trials and sized in spare cells. Each is a patch series in
eco/spare_candidates, applied to a copy after release 1.1's series by ``eco/spare_candidates/apply.sh NAME
DEST``. The copy is synthesized with the base's script and settings in build/candidates/NAME/synth, and the
changed cones are found against release 1.1's final netlist by ``flow/evenrun_patch.py``, as for release 1.1.
``flow/spare_map.py`` then writes the cones as plain logic, synthesis maps that logic onto the spare types
alone, and the result is counted by type and placed against release 1.1's final DEF. Neither candidate is
released, and rtl/, tb/, model/, tests/ and eco/even_run are unchanged.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make candidates-synth``
     - the copies in build/candidates/NAME/src and their netlists (about 7 s each)
   * - ``make candidates-count``
     - the cones, the mapped cones and build/candidates/NAME/spares.json, then the table of counts below
   * - ``make candidates-bad-input``
     - the count run on three bad inputs, each of which must be refused
   * - ``python3 tests/model/test_length_bound.py``, run in build/candidates/length_bound/src
     - the model's sweep of the capture-length bound and the existing scenarios under it (9 minutes)

Capture-length bound
--------------------

The capture length is L = min(max(``CAP_LEN``, 1), ceil((40 + 8 n) / 32)), with n the dewhitened PDU length
byte. A misread length bit therefore lengthens a capture up to ``CAP_LEN``, which a user raises to 65 words to
capture the longest data PDUs of a connection. The link layer sends no PDU longer than 37 bytes on the
advertising channels, so on a unit whose ``CHANNEL`` is 37, 38 or 39 a longer length can only be a misread.

The model decided the bound. eco/spare_candidates/length_bound/model.patch adds four rules to the reference
model (``model/ble.py``, ``LENGTH_BOUND``): ``none`` (release 1.1), ``clamp`` (a length above 37 is taken as
37), ``low_bits`` (bits 6 and 7 of the field are dropped) and ``low_bits_clamp`` (both).
``tests/model/test_length_bound.py`` receives each packet once and decides its capture under every rule, at
``CAP_LEN`` 65 and carrier offsets of 0, +-50 and +-150 kHz. Packets go to the advertising address on channels
37 to 39 and to every access address of the scenarios on the channel where it is used (the advertising address
on channel 8 and four data addresses). Two sets are swept:

* random headers, at each of the 100 sample alignments of a quarter symbol (4,000 packets), with every legacy
  advertising type and its flag bits, or every LLID with NESN, SN and MD;
* stress headers, every header whose length field holds a lone bit after a run of at least four equal bits,
  up to 200 for each address, each at one alignment in turn (4,725 packets), since the slicer misreads such a
  bit.

Captures longer and shorter than the PDU length gives, each cell ``none/clamp/low_bits/low_bits_clamp`` as
longer/shorter:

.. code-block:: text

   headers                           +0 kHz             +50 kHz             -50 kHz            +150 kHz            -150 kHz   packets
   random advertising       0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     2/0 2/0 2/0 2/0     0/0 0/0 0/0 0/0      1500
   random data              0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     1/0 1/0 1/0 1/0      2500
   stress advertising       1/0 1/0 1/0 1/0     0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     2/2 2/2 2/2 2/2     2/1 2/1 2/1 2/1      1645
   stress data              0/0 0/0 0/0 0/0     0/0 0/0 0/0 0/0     1/0 1/0 1/0 1/0     0/0 0/0 0/0 0/0     4/0 4/0 4/0 4/0      3080
     none            right 8709, longer  13 ( 128 words over), shorter   3, lost 0; as a bound: 8 faults, the first: unbounded, 8E89BED6 channel 38 +150 kHz alignment 35: none reads 15 words
     clamp           right 8709, longer  13 ( 103 words over), shorter   3, lost 0; as a bound: no fault
     low_bits        right 8709, longer  13 ( 128 words over), shorter   3, lost 0; as a bound: 8 faults, the first: unbounded, 8E89BED6 channel 38 +150 kHz alignment 35: low_bits reads 15 words

Every lengthened advertising capture came from a misread bit 4 or 5 (PDU length 21 read as 53, 32 as 48 to
51), never bit 6 or 7, so dropping the high bits mends nothing. The clamp was taken. It holds every such
capture to 11 words, the longest advertising PDU, but none of them to its true length, since the true length is
not known. It makes no packet worse, and every record of the nine scenarios stays as kept.

.. list-table:: What the clamp mends
   :header-rows: 1

   * - Packets with a wrong capture length
     - Release 1.1
     - Clamp
   * - advertising channel, lengthened (PDU lengths 21 and 32, read as 14 or 15 words)
     - 7
     - 7, each cut to 11 words (25 words fewer)
   * - advertising channel, shortened (PDU length 28 read as 7 words)
     - 3
     - 3, not mended
   * - data channels, lengthened (PDU lengths 6 and 8, read as up to 20 words)
     - 6
     - 6, not mended, since 255 bytes is a valid length there
   * - packets read with the right length
     - 8,709 of 8,725
     - the same

Note that random headers misread the length in 3 packets of 4,000, and that at ``CAP_LEN`` 11 and below, the
reset value, the bound changes no capture. The test judges each rule as the new one and fails ``none`` and
``low_bits`` (``as a bound: 8 faults`` above), so it fails with release 1.1's rule.

The RTL (eco/spare_candidates/length_bound/rtl.patch) writes the bound as a last override of the decoded
length in ``cap_ctrl``: on channels 37 to 39, a length field that gives more than 11 words and a decoded length
above 11 becomes 11. For every n this gives the clamp's length, since lengths 38 and 39 also give 11 words.
Written as a clamp of the field before the word count, the same change gave 60 cells before mapping, among
them a register (``u_cap_ctrl.whitening[1]``, which release 1.1's synthesis had dropped because bits 0 and 1
of the field never change the word count), and 80 spare cells after it.

Interrupt while committed words wait
------------------------------------

``IRQ_ENABLE`` gains bit 4, which holds ``irq`` high while committed words wait (``STATUS`` bit 1). A driver
without DMA then drains the stream by interrupt without clearing ``IRQ_STATUS`` bit 0 for every record. The
change is one register bit, its readback and one more term in ``irq_level`` (eco/spare_candidates/waiting_irq
/rtl.patch), so its cone stays in the tens of gates.

At the patch script's default of 4,096 samples the readback went unseen. The data of ``read_global[4]`` differs
only for one address in 1,024 and one access state in four, so its new data net matched the released one, and
the cone came to 13 cells. ``flow/candidates.mk`` therefore runs the script with 65,536 samples, which found
the readback. Synthesis rebuilt the bit's read selection, so the copied cone takes in the counters' bit 4 and
the address decode as well, where a hand-made patch would add one term to the released data.

Synthesis and mapping
---------------------

Both copies synthesized with no new message (84,906 and 85,325 cells, against 85,292 for release 1.1's copy),
and both pass the RTL lint (``tools/sim.sh lint`` as in ``tests/unit/run_capture_path.sh``, on each copy's
files). The cones before mapping, from build/candidates/NAME/patch/patch.log:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Changed registers
     - Cells added
     - Registers added
     - Cells left unused
     - Cut nets
   * - ``length_bound``
     - ``u_cap_ctrl.length[0]`` to ``[6]`` (``length[7]`` and ``state`` keep their data nets)
     - 23
     - 0
     - 8
     - 26, and 5 through an inverter
   * - ``waiting_irq``
     - ``u_regfile.irq_level``, ``u_regfile.read_global[4]``
     - 59
     - 1 (``u_regfile.irq_enable[4]``)
     - 13
     - 51, and 3 through an inverter

Mapped onto the spare types (``make candidates-count``), with synthesis barring every other cell and building
for area; its self-check proved each mapped cone equal to the cone as written. An added register counts as one
``sdfrtp_2`` on the clock leaf and core reset of a released neighbour, its enable mapped as logic.

.. code-block:: text

   type          length_bound   waiting_irq   cluster
   a21oi_2                  3            10         2
   buf_2                    0             0         2
   conb_1                   0             0         1
   inv_2                    8             7         4
   mux2_2                   0             0         2
   nand2_2                 12            24         4
   nor2_2                  11             9         4
   o21ai_2                  6             2         2
   sdfrtp_2                 0             1         2
   xor2_2                   0             0         2
   all                     40            53        25

Neither candidate fits one cluster. Both use mostly nand2 and nor2, and neither uses a mux2, xor2 or buffer,
because the mapping builds for area.

Where the logic stands
----------------------

Each spare in spares.json carries the centre of the released cells that it connects to, from the COMPONENTS of
release 1.1's final DEF (cell centres, 1000 units per um). These are the drivers of the released nets it reads,
the registers whose data pins it takes, and for a flip-flop the drivers of its clock and reset. Of equal copies
of a net, the copy whose driver is nearest is taken, and a spare that reaches only other spares stands at
their mean. The file also lists the reconnected data pins with their released and new nets, and the released
cells left unused.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Module
     - Centre (um)
     - Spares
   * - ``length_bound``
     - ``u_cap_ctrl``
     - (1228.3, 1337.2)
     - all 40 within 130 um of the centre, 35 within 100 um
   * - ``waiting_irq``
     - ``u_regfile``
     - (1318.9, 1400.5)
     - 43
   * - ``waiting_irq``
     - ``u_regfile``, by the address registers
     - about (1360, 2000)
     - 6
   * - ``waiting_irq``
     - ``u_pkt_store``
     - (2505.6, 792.0)
     - 4 (the committed-words term, from ``read_pipe_valid`` and ``cap_valid``)

The count refuses a cone that the spares cannot take. ``make candidates-bad-input`` gave:

.. code-block:: text

   ok   a mapped cell of no spare type: refused (cell _050_ of the mapped cone is sky130_fd_sc_hd__nand3_1, which is no spare type)
   ok   a patch net that the released netlist lacks: refused (net no_such_net of the patch (@0) is not in the released netlist)
   ok   an added register with set: refused (register master sky130_fd_sc_hd__sdfstp_1 cannot be mapped onto sky130_fd_sc_hd__sdfrtp_2)

Not checked
-----------

* No bench ran on either copy, in RTL or at gate level. The bench's register check masks ``IRQ_ENABLE`` to 4
  bits and its ``irq`` check reads bits 3 to 0, so it would fail on ``waiting_irq`` until it is patched.
* The RTL override of ``length_bound`` was compared with the model's clamp by reasoning over the lengths, not
  by simulation. The model has no interrupt, so ``waiting_irq`` has no model patch.
* No equivalence proof of a patched netlist against a copy, no timing of the cones, and no wire lengths to
  real spares, which do not exist yet. The centres are those of the released cells, not of free sites.
* The cones are those of the signature copy, which follows the new synthesis and stops only at equal nets.
  A hand-written patch would be smaller for ``waiting_irq``, and the figures above are an upper guide for it.
