Pin order
=========

This is the order in which Woad-SFB's signal pins stand on its edges, for the neighbours that
connect to them. Every wide bus lies on the south edge: the modulator bus on its west part,
above which the input capture sits, the clock and core reset in the middle, where the clock
tree starts, and the DAC bus at its east end. The ring and scan pins lie on the south end of the
west edge, under the input bins. The north and east edges carry no signal pin, and the southern
half of the east edge is kept free for the DAC bus of the ECO revision.

The floorplan script reads the order from ``flow/pin_order.txt``. Each group starts at a share
of its edge's length, counted from the west end of the south edge and from the south end of the
west edge, and its pins follow at a fixed pitch in the order listed. Pins on the south edge are
on Metal2 and those on the west edge on Metal3, each centred on a routing track.

South edge
----------

Pins run from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Start
     - Pitch
     - Pins, in order
     - Place at TAPS = 6 (x, um)
   * - Modulator bus
     - 0.020
     - 9.6 um
     - ``in_valid``, ``in_superframe``, ``in_bin[0]`` to ``in_bin[5]``, ``in_data[0]`` to
       ``in_data[23]``, ``in_credit[0]`` to ``in_credit[3]``
     - 55.20 to 391.20
   * - Clock and reset
     - 0.500
     - 9.6 um
     - ``clk``, ``rst_n``
     - 1376.16, 1385.76
   * - DAC bus
     - 0.860
     - 9.6 um
     - ``out_valid``, ``out_data[0]`` to ``out_data[31]``
     - 2366.40 to 2673.60

Within each bus the bits rise from west to east: ``in_data[0]`` (Q, least significant bit) is the
westernmost data pin and ``in_data[23]`` (I, most significant bit) the easternmost, and likewise
for ``in_bin``, ``in_credit`` and ``out_data``. The valid pin of each bus stands west of its data.

West edge
---------

Pins run from south to north.

.. list-table::
   :header-rows: 1

   * - Group
     - Start
     - Pitch
     - Pins, in order
     - Place at TAPS = 6 (y, um)
   * - Register ring
     - 0.020
     - 5.04 um
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``, ``ring_out_frame``,
       ``ring_out_data``
     - 27.72 to 52.92
   * - Scan
     - 0.060
     - 5.04 um
     - ``scan_en``, ``scan_mode``, then for chains 7, 0, 1, 2, 3, 4, 5 and 6 in turn
       ``scan_in[k]`` and ``scan_out[k]``
     - 82.74 to 168.42

Chain 7 is the ``ring_clk`` chain and stands next to the ring pins.

ECO revision
------------

The ECO revision moves the DAC bus to the southern half of the east edge and leaves every other
pin in place. Its order is in ``eco/pin_order.txt``, which the ECO plan reads. The pins are on
Metal3 and run from south to north, so the bits still rise along the outline.

.. list-table::
   :header-rows: 1

   * - Group
     - Start
     - Pitch
     - Pins, in order
     - Place at TAPS = 6 (y, um)
   * - DAC bus
     - 0.060
     - 9.6 um
     - ``out_valid``, ``out_data[0]`` to ``out_data[31]``
     - 82.74 to 389.76

Each pin lies on the nearest 0.42 um track, so the steps are 9.24 or 9.66 um.

Changes
-------

The places scale with the die, which is fixed at RTL freeze; the order does not change.

The eight-tap derivative ``sfb_t8`` and its ECO revision keep this order and these shares on
their wider die. Their places are listed in :doc:`floorplan`, under Eight-tap derivative.

The speed grade ``sfb_135`` and its ECO revision keep this order and the places of ``sfb`` and
``sfb_eco`` exactly, since the grade is a drop-in for the base. The abstract check holds every pin
of the grade's abstract to the base's (see :doc:`integration`, Speed grade).

The 150 MHz derivative ``sfb_150`` and its ECO revision keep this order, these sides and these
shares on their own die of 2918.16 x 1459.08 um, so their places follow from its edges by the same
rule. Its final DEF gives them (see :doc:`integration`, 150 MHz derivative).
