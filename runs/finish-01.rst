finish-01: fillers, extracted timing and the GDS merge
======================================================

The first pass through filling and the GDS merge stopped three times, once
in each step that follows routing.

Filling stopped at once:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

Rows that hold SLVT cells take SLVT fillers only, so the filler list now
names FILLER and FILLERxp5 in both LVT and SLVT. Decap cells are left out,
because cells placed after routing can break spacing to the wires.

The final timing then read far better than the routed stage: a mean clock
arrival of 223 ps at SS against 382 ps, setup 182 ps, and hold -16 ps. The
extraction had run, but its result does not reach the timer until it is
written and read back as SPEF:

.. code-block:: text

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

The routed and final stages now write the SPEF, read it for each corner,
read the constraints again and read the SPEF once more, since a load set
after the parasitics is timed wrongly until they are read again. The routed
and final figures then agreed (setup 119.1 ps at SS, hold 4.5 ps at FF).

The GDS merge ended with status 0 and wrote no file: the SRAM cell, of which
the kit has no layout, was empty and the script's exit through ``sys.exit``
is not a failure to KLayout. The SRAM is now allowed to stay an empty black
box, by name, and every failure raises an error. The merge also checks that
the technology LEF's vias reach the GDS. Run without the technology LEF, as
happens when the technology file looks for it beside the DEF, it fails as
it should:

.. code-block:: text

   ERROR: RuntimeError: gds: signal vias lost: ['VIA_VIA12', 'VIA_VIA23', 'VIA_VIA34', 'VIA_VIA45', 'VIA_VIA56', 'VIA_VIA67']

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Register mean arrival at SS, final (ps)
     - 223.0 (no wires)
     - 362.0
   * - Setup at SS, final (ps)
     - 181.7
     - 119.1
   * - Hold at FF, final (ps)
     - -16.2
     - 4.5
   * - V2 shapes in the GDS
     - 81,780 (without the technology LEF)
     - 412,468
