place-02: port registers held under the pin field
=================================================

The flops that load a north input or drive a north output, through at most a
port buffer or the inverter behind a QN-only flop, are found by tracing the
port nets, and are put in a placement region along the north edge of the
core. The band is sized for those flops at half density: 1,643 flops in a
band of 3.78 um. The region is inclusive, so other cells may use it too.

.. code-block:: text

   place: 1643 port registers in a band of 3.78 um under the north pins
   place: worst slack 67.7 ps, total negative slack 0.0 ps, hold -10.9 ps (ideal clock)
   place: 63495 cells, 11126 um2, SLVT 1.9%
   place: routing estimate: The design will route. The tightest area, (73.0, 71.8) (75.2, 74.1) um,
          asks for 111% of what detailed routing fills with ease; 0% of the die asks for over 100%,
          and what passes 115% adds up to 9 tracks, 1 gcell edges lack tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - Worst setup slack, SS, ideal clock (ps)
     - 57.1
     - 67.7
   * - Total negative slack (ps)
     - 0
     - 0
   * - Global route demand over 115% (tracks)
     - 5
     - 9
   * - ``dlv_data`` register to pin, median / largest (um)
     - 109.3 / 259.0
     - 12.0 / 43.7
   * - ``hdr_data`` pin to register, median / largest (um)
     - 91.6 / 124.4
     - 19.2 / 84.2
   * - ``cpl_data`` register to pin, median / largest (um)
     - 10.5 / 63.7
     - 11.7 / 88.2

The worst path now runs in the match engine's decision stage, from
``u_match_engine.best_age[2]`` through 26 cells of age compare and oldest
select to ``best_age[15]``: 939 ps of arrival against 1,007 ps required, 68 ps
inside the period against the target of no worse than -53 ps at this stage.
Its first flop, an SDFHx1, drives 17 fF with a slew of 216 ps, which timing
repair after the clock tree will size. The list paths, worst in place-01 at
57 ps, now have 113 ps or more.

The band costs a little routing room under the pin field (4 more tracks over
115%), which the estimate still calls routable. The crowding that the
estimate reports sits at the mouth of the UMQ channel, at 111% of what
detailed routing fills with ease.

The placed netlist, with the 16 chains stitched (1,080 to 1,081 flops each),
was proved equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` left
out; the floorplan check passed all its items.

The channels of the PRQ pair and of ring slices 0 and 1 hold few cells, and
the clock gap holds almost none: the compare and bank-select logic is placed
north of the macros, where its fan-out lies. That is left to the placer while
timing and routing allow it. Hold, the clock tree and routing were not judged.
