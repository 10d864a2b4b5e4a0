floorplan-01: pins centred on the die edge
==========================================

The first floorplan placed every pin with its centre on the die boundary, so
that half of each pin shape lay outside the die. The floorplan check found no
pin on the north or south edge at all:

.. code-block:: text

   MISS  north edge: 0 pins in the frozen order, west to east, LSB first
   MISS  south edge: clock, reset, scan enable and 16 scan ports, 0 pins
   MISS  east and west edges: 1721 pins clk {cmd_data[0]} {cmd_data[100]}

A pin of ``hdr_data[0]`` read ``184.098`` to ``184.182`` um in y against a die
top of ``184.140`` um. The location given to the pin command is the centre of
the pin, and the pin is not moved inside the die unless asked.

Every pin is now placed with ``-force_to_die_boundary``, which also puts it on
the nearest free track of its layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - North pins on the edge
     - 0
     - 1,686, in the frozen order
   * - South pins on the edge
     - 0
     - 35
   * - Pins elsewhere
     - 1,721
     - 0

No placement was judged in this run.
