eco-03: revision B again, on the base with the spare field
===========================================================

The two ECO stages of revision B were run on the base layout with the
spare-cell field (run field-04, 64 groups). They find every object by
query, and both found them. Two parts of the stages needed a change,
each found by a run that failed a limit or stopped.

Repair after the first step
---------------------------

The credit reserve's logic lands on the ring manager's free-count path,
where the base keeps about 150 ps at SS. On the new base the tree clocks
``free_q`` a few picoseconds earlier against ``head_q`` than in release
1.0, and the first step's estimate on global routes fell under the flow's
10 ps margin, which starts the stage's repair:

.. code-block:: text

   eco: global route, setup 4.4 ps at SS, hold 8.8 ps at FF          (release 1.0: 27.5 ps)
   eco: 1137 cells added or resized by repair, setup 51.7 ps at SS, hold 9.5 ps at FF
   eco: credit_reserve: 407 cells added, 23 removed, 791 resized, 70 moved, 2650 nets rerouted, 0 router violations

With the second step's 13 cells that is 420 added cells, over the 400
that the requirements allow for both ECOs. A second try in which setup
repair only sized cells still added 380, of which 257 were hold buffers:
the hold repair, which ran with the setup repair, pads ends that meet
hold narrowly (its message RSZ-9495 names 264 such ends), although no end
missed the 5 ps margin.

``flow/eco.tcl`` now repairs setup by sizing cells and swapping pins only
(no buffers, copies or buffer removal), and repairs hold only where hold
is short after that. Without any repair the step ends at 10.8 ps, and a
metal-only change on this path (revision C) needs more.

.. code-block:: text

   eco: global route, setup 4.4 ps at SS, hold 8.8 ps at FF
   eco: 376 cells added or resized by repair, setup 60.7 ps at SS, hold 8.8 ps at FF
   eco: credit_reserve: 123 cells added, 23 removed, 314 resized, 59 moved, 985 nets rerouted, 0 router violations
   eco: setup 76.3 ps at SS before, 76.5 after; hold 8.6 ps at FF before, 8.6 after

The complement of ``list_free_any``
-----------------------------------

The second step gates ``list_free_any`` where it reaches the store
decision, and stopped when a net other than ``list_free_any`` computed
the list's fullness. On a layout with an earlier form of the field (48
groups, placed before timing-driven placement) placement repair had
rebuilt a gate behind ``list_free_any`` as an inverter (``remap3294``)
and an AND5, so the complement existed:

.. code-block:: text

   eco: 1 nets carry list_free_any and 1 its complement

The inverter reads ``list_free_any`` itself, so it follows the moved loads
and then gives the complement of the gated net, which is what the AND5
must see. The step now accepts a complement that only an inverter of
``list_free_any`` drives, and stops on any other. On the final base no
such inverter exists (``list_free_any from _033403_, 3 loads``).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (eco-01, eco-02)
     - New base, first try
     - New base, final
   * - Setup at SS, base / after step 1 / after step 2
     - 81.3 / 47.5 / 47.5 ps
     - 76.3 / 69.3 / 69.3 ps
     - 76.3 / 76.5 / 76.3 ps
   * - Hold at FF after step 2
     - 8.7 ps
     - 9.1 ps
     - 8.6 ps
   * - Cells added, both steps (at most 400)
     - 136
     - 420
     - 136
   * - Cells moved, both steps (at most 1,000)
     - 0
     - 70
     - 59
   * - Cells resized
     - 0
     - 791
     - 314
   * - Cells removed
     - 23
     - 23
     - 23

The second step adds 13 cells, reroutes 41 nets and moves none, as in
release 1.0. On the final base (run field-05, whose spare flops have a
clock branch of their own) the same stages gave:

.. code-block:: text

   eco: global route, setup 0.9 ps at SS, hold 9.0 ps at FF
   eco: 217 cells added or resized by repair, setup 98.5 ps at SS, hold 9.0 ps at FF
   eco: credit_reserve: 124 cells added, 23 removed, 150 resized, 46 moved, 551 nets rerouted, 0 router violations
   eco: reserved_contexts: 13 cells added, 0 removed, 0 resized, 0 moved, 41 nets rerouted, 0 router violations
   eco: setup 113.9 ps at SS before, 113.9 after; hold 8.0 ps at FF before, 8.0 after

The one cell that the first step adds beyond its patch comes from the
sizing repair, which may rebuild a small cone of logic. The equivalence proofs and the sign-off of revision B on
this layout are in the records of the sign-off runs.
