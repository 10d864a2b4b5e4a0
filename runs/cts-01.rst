cts-01: SRAM branch too slow for the offset
===========================================

The clock tree was built on the placed layout of place-02 with the twelve
SRAM clock pins taken off the clock net first. The register tree (BUFx4,
BUFx8 and BUFx12f, a BUFx16f root, a skew bound of 40 ps) reached its
17,284 registers and 916 clock gates in 8 levels, 271 to 314 ps at SS on
estimated wires. The SRAM pins were then hung on a branch of their own,
tapped at the clock port net, the earliest point of the tree.

The offset at FF missed the 85 ps that the flow requires (80 ps by the plan,
plus 5 ps for routing):

.. code-block:: text

   cts: tap clk at 28.2 ps, SRAM clock 93.8 to 133.1 ps, register mean 195.5 ps, offset 62.4 ps at FF
   Error: cts.tcl, 152 cts: the SRAM clock is only 62.4 ps ahead of the register mean at FF

With a root buffer in the clock gap driving one buffer in each of the six
channels, the root net ran about 200 um to the east end of the SRAM band
and the far SRAMs saw 105 ps of branch delay at FF. A buffer for each side
of the gap shortened the wires, but added a level, and the figure hardly
moved:

.. code-block:: text

   cts: 0 delay stages, SRAM clock 105.0 to 128.7 ps, register mean 193.6 ps, offset 64.9 to 88.6 ps at FF

A branch three buffers deep across the band takes 77 to 100 ps at FF,
while the whole register tree takes about 195 ps, so no point of the tree is
early enough for 85 ps. The register tree was therefore delayed instead:
BUFx4 stages go ahead of its root, one at a time, until the offset at FF is
met with 10 ps to spare. Each stage adds about 15 ps at FF and 28 ps at SS.
Two were needed.

.. list-table::
   :header-rows: 1

   * - Figure at FF, estimated wires
     - Two-level branch
     - Three-level branch
     - Three-level, two delay stages
   * - Register mean arrival (ps)
     - 195.5
     - 193.6
     - 222.6
   * - SRAM clock arrival (ps)
     - 93.8 to 133.1
     - 105.0 to 128.7
     - 102.0 to 125.7
   * - Offset before the mean (ps)
     - 62.4 to 101.7
     - 64.9 to 88.6
     - 96.9 to 120.6

At SS the offset is then 172 to 202 ps, a little above the 160 ps of the
plan. The SRAM input paths still had 181 ps of setup slack at SS after
repair, and the read paths 270 ps. Hold into the SRAMs was 83 ps at FF, so
no hold buffer went on an SRAM input.
