place-01: first placement of the full RTL
=========================================

The RTL of the block at full size (59,062 cells after synthesis, 17,284
registers, 916 clock gates) was placed in the first floorplan: a core of
328.1 x 182.5 um at 46.4% utilisation, the six SRAM pairs along the south
edge and a clock gap of 47.5 um between the UMQ pair and ring slice 0.

Timing met at the slow corner with an ideal clock, scan flops, clock gates,
5% derates and 32 ps of uncertainty:

.. code-block:: text

   place: worst slack 57.1 ps, total negative slack 0.0 ps, hold -9.7 ps (ideal clock)
   place: 63132 cells, 11080 um2, SLVT 2.1%
   place: routing estimate: The design will route. The tightest area, (94.6, 167.6) (96.9, 169.9) um,
          asks for 110% of what detailed routing fills with ease; 0% of the die asks for over 100%,
          and what passes 115% adds up to 5 tracks.

These figures are from the run repeated on the final power grid of ir-01, so
that place-02 compares with it alone. On the first grid the same netlist gave
the same slack and 93 tracks over 115%, with 1% of the die over 100%; the
stacks of that grid took routing room from M6 and M7.

The worst path runs in the overflow and wildcard list, from the UMQ stamp
counter through the age subtraction (a ripple of 14 full adders) and the
oldest select to ``u_list.winner_age``, 953 ps of arrival against 1,010 ps
required.

The picture showed the logic packed into the west and middle of the north
area and the north-east corner, under the delivery pins, nearly empty. The
port registers were far from their pins:

.. list-table::
   :header-rows: 1

   * - Interface
     - Median distance to pin (um)
     - 90th percentile (um)
     - Largest (um)
   * - ``hdr_data``
     - 91.6
     - 110.0
     - 124.4
   * - ``pld_data``
     - 18.2
     - 51.9
     - 65.6
   * - ``cpl_data``
     - 10.5
     - 44.2
     - 63.7
   * - ``dlv_data``
     - 109.3
     - 201.0
     - 259.0

The input and output delays leave 555 ps or more inside the block, so the
placer had no timing reason to move these flops to their pins. The plan
registers every port next to its pin, gives the port registers a clock branch
of their own, and counts the port budgets from that; 100 to 250 um of wire
between pin and flop would also cross the whole die for each of the 512
delivery bits. The fix follows in place-02.

Routing, the clock tree and hold were not judged in this run.
