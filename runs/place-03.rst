place-03: list of 8 entries
===========================

The list size was set to 8, the value in the allowed range of 8 to 24 that
brings the logic cells nearest the planned 50,000 (see the plan, section on
the list size). The rest of the flow is as in place-02.

.. code-block:: text

   cells          54317
   logic          54174
   floorplan: cells 9856 um2, macros 16854 um2, core 323.41 x 179.55 um, die 325.57 x 181.71 um
   place: worst slack 51.9 ps, total negative slack 0.0 ps, hold -9.6 ps (ideal clock)
   place: 57858 cells, 10288 um2, SLVT 4.2%

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02 (16 entries)
     - place-03 (8 entries)
   * - Logic cells after synthesis
     - 58,896
     - 54,174
   * - Core (um)
     - 328.10 x 182.52
     - 323.41 x 179.55
   * - Worst setup slack, SS, ideal clock (ps)
     - 67.7
     - 51.9
   * - Worst list path slack (ps)
     - 113
     - 74.3
   * - Global route demand over 115% (tracks)
     - 9
     - 158

The worst path is now the host-mode completion counter
(``u_match_engine.host_count[0]`` to ``host_count[30]``), a 32-bit
increment and compare, at 51.9 ps. The list paths (``umq_count`` to the
list's age registers) keep 74 ps, so the smaller list still meets timing at
the slow corner. The smaller core raised the routing estimate's demand over
115% from 9 to 158 tracks, at the north pin field; it still reports the
design as routable, which global routing must confirm.
