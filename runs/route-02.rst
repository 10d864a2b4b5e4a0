route-02: the same flow on the list of 8 entries
================================================

The placed layout in the build folder, from which route-01 started, is that
of place-02 (16 list entries), while the RTL has since been set to 8 list
entries (place-03). To check that the clock, routing and finish stages hold
for the netlist that the RTL now gives, synthesis and placement were run
from the current RTL in a build folder of their own, which reproduced
place-03 exactly (57,858 cells, 51.9 ps), and the layout stages ran on it
unchanged. No sign-off run was made on this layout.

.. code-block:: text

   cts: 916 port buffers added
   cts: 2 delay stages, SRAM clock 101.7 to 125.0 ps, register mean 225.4 ps, offset 100.4 to 123.7 ps at FF
   cts: setup 71.3 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, hold TNS 0.0 ps
   cts_shift: 22 delay buffers on the scan inputs
   cts_shift: hold 15.6 ps at SS, 5.0 ps at FF
   [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 41 tracks; all have free tracks.
   groute: 74936 cells, 11797 um2, global route overflow 0
   route: 0 router violations
   finish: setup 84.7 ps at SS, TNS 0.0 ps, hold 5.8 ps at FF, hold TNS 0.0 ps
   finish: SRAM inputs setup 206.2 ps at SS, hold 64.3 ps at FF, read data setup 287.2 ps at SS

.. list-table::
   :header-rows: 1

   * - Figure, final
     - route-01 (16 entries)
     - route-02 (8 entries)
   * - Setup at SS (ps)
     - 85.3
     - 84.7
   * - Hold at FF (ps)
     - 6.0
     - 5.8
   * - Cells without fill
     - 80,759
     - 74,936
   * - Cell area (um2)
     - 12,709
     - 11,797
   * - Gcell edges over the reduced capacity, global route
     - 17
     - 40
   * - Router markers
     - 0
     - 0
   * - Port registers off the mean, SS / FF (ps)
     - 23.5 / 15.8
     - 19.2 / 14.6
   * - SRAM offset at FF (ps)
     - 96.9 to 115.5
     - 98.8 to 115.2

The smaller core crowds the pin field more (40 edges over the reduced
capacity against 17), but every one of them still finds free tracks and
detailed routing closes. Once the build folder's placement is made again
from the current RTL, the layout stages are to be run again from there and
signed off.
