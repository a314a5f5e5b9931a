=======================================
Checks of the flow seen to fail
=======================================

1. Checks
=========

The layout stages stop with an error on four faults of their own. Each was
seen to stop on a bad input, as the following table gives. The inputs were
copies made for the purpose and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Bad input
     - Seen
   * - Pad order (floorplan stage)
     - A netlist whose synthesis had dropped the unread ``u_pad_pix_d7``
     - ``pads: no instance u_pad_pix_d7 for pix_d7 on the west edge``
   * - North macro row (floorplan stage)
     - The chip without the blob extractor and grid fitter, sized at 42%
     - ``macros: the north row needs 1379.3 um, the core is 1375.7 um wide``
   * - Joined grid (power grid stage)
     - The placed design with every TopMetal1 shape of ``VDD`` removed
     - ``PSM-0069 Check connectivity failed on VDD``, 199 parts cut off
   * - Equivalence check
     - The stitched netlist with one NAND2 of ``u_regs`` made a NOR2
     - INCONCLUSIVE, exit 2, the changed gate named as the suspect

2. Notes
========

The dropped pad led to keeping every pad with ``set_dont_touch`` in
synthesis. The equivalence check fails on the changed gate only when its
budget runs out, so a real fault costs CI the full 600 s. The check of the
pad order against the netlist's pads, and of the pad count, runs before any
pad is placed.
