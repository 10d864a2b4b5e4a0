cts-02: hold repair stopped at its buffer limit
===============================================

With the SRAM branch of cts-01 in place and the functional constraints read
again, so that the port budgets count from the tree's mean arrival, setup
was met and hold was not:

.. code-block:: text

   cts: after the tree, setup 53.7 ps at SS, hold -53.7 ps at FF, setup TNS 0.0 ps
   [INFO RSZ-0046] Found 6363 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7123 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair was limited to 10% of the instances and stopped there, with
the worst end still at -73 ps. Of the 2,553 worst endpoints, 863 were
registers behind north input ports and 1,660 were scan inputs (``SI``).

The input ports carry a minimum delay of 0 against the register nearest
the mean arrival. At FF that reference pin's early arrival was 206 ps,
while the port registers, behind a clock gate and one more buffer, were
captured at a late arrival of up to 247 ps. The 5% derates on about 230 ps
of clock path on both sides, the 8 ps hold uncertainty and the flop's own
hold add up to the 54 ps, which only delay on the input wires can cover.
The scan inputs take the previous flop's QN directly, so skew between
neighbours in different gated branches (up to 20 ps) fails hold in both
modes. The shift mode times the same paths, so both kinds are real.

The limit was raised to 20% and repair then closed hold with its 5 ps
margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit 10%
     - Limit 20%
   * - Hold at FF (ps)
     - -73.0 (stopped)
     - 5.0
   * - Hold buffers
     - 7,123
     - 12,774
   * - Setup at SS (ps)
     - -
     - 121.6
   * - Cells, without fill
     - -
     - 77,160
   * - Cell area (um2)
     - -
     - 12,420

Hold repair costs 1,300 um2, about 12% of the placed cell area, which the
core at 49% utilisation holds. A scan order that keeps neighbours under one
clock gate would save part of the scan share. That is a change to the
stitching step, which is left as it is.
