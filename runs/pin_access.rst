Pin access of the abstract
==========================

The abstract obstructed every layer over the whole notched outline, pins included. The pins on the outer
edges touch the outline, but the 83 signal pins on the two notch edges stand 0.28 um (met2) or 0.40 um
(met3) inside it, so a chip's router had to reach them through the obstruction. A trial top with OpenROAD
as the chip's router showed that it cannot.

Trial
-----

``make pin-access`` (``flow/pin_access.mk`` and ``flow/pin_access.tcl``) reads the technology LEF, the
cell LEF and the abstract into OpenROAD alone and builds a top. The block is placed as a fixed macro 156.4 um
from the die's lower left corner, and the die is 156.4 um larger than the block on every side. The margin is
two periods of 78.2 um, the least common multiple of the track pitches, so the block's pins stay on the top's
tracks. Each of the 236 signal pins gets a top pin of the same shape and layer on the die edge that the block
pin faces, at the same track, and one net to it. The notch pins therefore lead to the west and south edges of
the die. The top is routed on met1 to met5 by ``global_route`` and ``detailed_route`` with 4 threads.

The run fails unless the router finishes, its count and its violation report both give 0, and every net's
wire joins the top pin to the block pin. That last check follows the wire's segments and vias from one pin
to the other. It was seen to fail on a routed top from which two wires had been removed and a third cut
short of the block pin (3 of 236 unrouted), and on one whose vias were not allowed to join layers (84
unrouted), in a copy of the script outside the repository.

Old abstract
------------

On the abstracts in ``build/flow/handoff/base`` and ``build/flow/handoff/strip_placed``, written before the
change, the router stopped in pin access on the first notch pin::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for u_upland_rx/adc_i[0] (upland_rx).
    pin access: fail, violations not counted, 236 of 236 nets unrouted, 1 s

A copy of the script that wired only the 153 pins on the outer edges routed them on the old base abstract
with 0 violations, so the failure lies with the notch pins alone.

Fix
---

``flow/views_layout.tcl`` still writes the obstruction over the outline on every layer, and then has
``flow/abstract_access.py`` cut it on the layer of each pin shape, signal and supply alike. The cut runs from
the pin to the edge that the pin faces and is wider on every side by the layer's spacing to a wide shape,
which the script reads from the technology for each pin layer (0.28 um on met2, 0.40 um on met3 and met4,
1.60 um on met5). A wire that lands on the pin from outside therefore keeps its spacing to the obstruction.
The pins are found in the written LEF, and the edge by probing the outline 1 um beyond each side of the
shape. nwell, pwell, li1 and met1 keep the whole outline, and the pin layers keep it outside the channels.

.. list-table:: Obstruction taken away by the channels
   :header-rows: 1

   * - Layer
     - Base, um2
     - Second revision, um2
   * - met2
     - 149.4
     - 149.4
   * - met3
     - 139.0
     - 139.0
   * - met4
     - 1,042.6
     - 1,042.6
   * - met5
     - 2,857.0
     - 2,764.8

The changed abstracts were written by the layout view step alone, from ``eco/6_final.odb`` for the base and
``strip/4_cts.odb`` for the second revision, into a build folder of their own. The pin tables that
``flow/lef_pins.py`` draws from them are identical to those from the old abstracts, since the outline is
still read from the nwell obstruction.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Abstract
     - Old
     - With the channels
   * - base
     - DRT-0073 at ``adc_i[0]``, 0 of 236 nets routed
     - 236 of 236 routed, 0 violations, 134,604 um on met2 and met3, 9 s
   * - second revision, from its layout with the clock tree
     - DRT-0073 at ``adc_i[0]``, 0 of 236 nets routed
     - 236 of 236 routed, 0 violations, 134,604 um on met2 and met3, 9 s

``make pin-access`` over both took 20 s. A copy of the script that put the north top pins on met4, so that
84 nets had to change layer before they reach their pins, also routed all 236 nets with 0 violations and 168
vias.

Not checked
-----------

Every net of the trial is one straight wire on the pin's own layer, so the trial shows access to each pin and
not routing around the block. The supply pins were not routed at the top. The hand-off folders under
``build/flow/handoff`` hold the abstracts from before the change until ``make views`` and ``make
strip-abstract`` write them again, and ``make pin-access`` fails on them until then. The second revision has
no routed abstract yet, so ``make pin-access`` takes its abstract from ``build/flow/handoff/strip_placed``.
