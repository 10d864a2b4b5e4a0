ir-01: static drop of the first power grid
==========================================

The grid was judged on the placed design of place-02 with the drop analysis
of the layout tool: each SRAM at 5 mW (the specification's estimate), the
cells at the slow corner with the default switching activity, and the
supply fed at the M9 straps under bump pads 16 um wide, 50 um apart for each
rail, VSS pads halfway between VDD pads. The figures are estimates: the
activity is not the workload's and the SRAM model is typical only.

The first grid had M1 rails, M5 and M6 straps at 5.4 um, M8 straps every
8 um over the SRAM band and every 20 um above it, M9 straps every 10 um, and
stacked vias from M6 to M9:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 7.96e-02 V
   Percentage drop  : 12.64 %
   Net              : VSS
   Percentage drop  : 15.94 %

The worst points were the SRAMs of ring slices 2 and 3 and the cells in the
channels beside them, at 0.550 V. Denser M9 changed nothing (12.35%), denser
M6 little (11.54%), denser M5 most (6.95%): the SRAM current has no way up but
M5, and from M5 only through the narrow M6 straps. A direct stack from M5 to
M8 over the whole core and over the SRAMs then brought VDD to 1.41%, while VSS
stayed at 12.8% in the UMQ channel. There the M8 straps overlapped M6 straps
of the other net, so the stacks from M5 to M8 could not be placed on that
net, and the VSS strap in the middle of the channel had no via above M5.

The grid now has M8 straps midway between M6 straps (every 5.4 um over the
SRAM band, every 10.8 um above it), stacks from M5 to M8 in the core and over
the SRAMs, M9 straps every 10.8 um, and no stacks from M6 to M9.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (%)
     - VSS drop (%)
   * - First grid
     - 12.64
     - 15.94
   * - M5 to M8 stacks added
     - 1.41
     - 12.78
   * - M8 between M6 straps, final
     - 1.29
     - 1.56

The limit is 3% per rail. The sign-off analysis, with the workload's
activity at the typical corner and the feed points that the sign-off
configuration names, was not run. Current density was not judged.
