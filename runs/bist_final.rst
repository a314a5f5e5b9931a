=====================================
Memory BIST on the final netlists
=====================================

1. Run
======

Memory BIST was run in simulation on the routed netlist of the frozen design
(``build/flow/final.v``) and on the netlist that the LED ECO writes
(``build/eco/final.v``). The bench ``bist_record_tb`` drives ``dpd_chip`` at
its pins and reaches the registers only through the chip testbench's SPI
host and the pads, as the pen's host does (Chitinar-DPD Interface, section
8). After reset it reads ID, waits for the table build to end with STATUS
idle, checks that the BIST register reads 0, writes 1 to ``COMMAND`` bit 1
and polls the BIST register until DONE is set.

Probes bound to the four SRAM macro models count the BIST operations at each
port's pins while ``BIST_EN`` is high. The table script passes a run only if
the BIST register shows DONE without BUSY, PASS agrees with the fail bits,
the fail bits are the expected ones, and every tested port saw five reads and
five writes of each word with no unknown control.

The run is described in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Commands
     - ``make bist-record`` and ``make bist-fault`` (``scripts/bist.mk``)
   * - Repository
     - ``5d214d7``. The working tree also held uncommitted changes to other
       files (``.ci/run``, ``scripts/checks.mk``, ``scripts/docs.mk``,
       ``scripts/pinout.py``, ``doc/integration.rst``, ``doc/pinout.rst``)
       and the files of this run
   * - Frozen netlist
     - ``build/flow/final.v``, sha256
       ``2b99a91f4cffc5ae277032d8e866d97ae91b5e30257fa275ca7f9b6a7dfe0286``
   * - ECO netlist
     - ``build/eco/final.v``, sha256
       ``c6c526727855a071f9f4c679c77e0b77dce4e49d0b6e92efc6d502b4f6d60dfb``. It differs
       from the frozen netlist only in the spare inverter in front of the
       ``pix_led`` pad
   * - Models
     - The kit's cell, pad and SRAM models with ``FUNCTIONAL`` defined,
       timing checks off, four states from an unknown start, 2 threads
   * - Clock
     - ``clk`` at 8.68 ns, ``spi_sck`` at 10 MHz

2. Results
==========

Both netlists passed. The host read 0x00000003 from the BIST register (DONE
and PASS, no fail bit) on each. The per-SRAM results are given in the
following table, one row for each port that BIST tests. Operations are
counted at the macro pins, and cycles run from the first to the last BIST
operation at the port. The counts were the same on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 30 6 11 11 9 9 10

   * - SRAM
     - Macro
     - Port
     - Algorithm
     - Operations
     - Cycles
     - Frozen
     - ECO
   * - ``u_raw_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_raw_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_bkg_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_bkg_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_acc_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_dots_ram0``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - A
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_dots_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - A
     - March C-
     - 2,560
     - 4,864
     - pass
     - pass
   * - ``u_xtab_ram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - A
     - March C-
     - 5,120
     - 5,120
     - pass
     - pass
   * - ``u_ytab_ram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - A
     - March C-
     - 5,120
     - 5,120
     - pass
     - pass

A 256-word SRAM spans 4,864 cycles for its 2,560 operations because the
controller steps over 512 addresses and its collar acts only on the lower
half. The port B rows of the line buffers fall in the second pass.
``BIST_EN`` was high at every macro for 10,246 cycles. The host saw DONE in
its 14th poll, 11,418 cycles after the start write. Each poll is one SPI read
of about 740 cycles, so that figure bounds the 10,252 cycles of the
Chitinar-DPD Interface, section 8, from above. These lines come from the run
on the frozen netlist:

.. code-block:: text

   BIST PORT bist_record_tb.dut.u_core.u_xtab_ram.u_macro.u_probe_a macro RM_IHPSG13_1P_512x16_c2_bm_bist port A words 512 enable 10246 reads 2560 writes 2560 unknown 0 span 5120 per_address 10 10
   BIST HOST start_to_done 11418 cycles polls 14
   BIST REGISTER 0x00000003
   BIST PASS: register 0x00000003, all seven SRAMs passed

3. Planted fault
================

``make bist-fault`` copies the kit's two behavioural SRAM core models to
``build/bist/fault_models/u_dots_ram1_90_17_0`` and sets one cell stuck at 0
in the copies, bit 17 of address 90, only in the instance whose path holds
``u_dots_ram1``. Its twin ``u_dots_ram0`` shares the same macro model and
keeps the kit's behaviour. The run passes only if the host reads a failure for
exactly that SRAM.

On both netlists the host read 0x00001001: DONE, no PASS, and FAIL_DOTS1
alone. Every port still saw its full March C- sequence.

.. code-block:: text

   BIST REGISTER 0x00001001
   BIST PASS: register 0x00001001, u_dots_ram1 alone failed, as planted

The judging script was also seen to fail on bad input. The following table
lists each input and the line that it printed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - The fault run's log, judged as a run without a fault
     - ``host read failures of ['u_dots_ram1'], expected none``
   * - The frozen record log with one read fewer at ``u_ytab_ram``
     - ``u_ytab_ram port A: 2559 reads and 2560 writes, expected 2560 each``
   * - The frozen record log without the ``u_xtab_ram`` line
     - ``u_xtab_ram port A: no BIST operations reported``
   * - A fault in the two-port ``u_bkg_ram`` (address 255, bit 31 stuck at
       1), frozen netlist, judged with that SRAM as the faulty one
     - Register 0x00000201, FAIL_BKG alone, ``BIST PASS``

4. Run times
============

The run times are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Frozen
     - ECO
     - Simulated cycles
   * - ``bist-record``
     - 4 s
     - 2 s
     - 14,399
   * - ``bist-fault``
     - 3 s
     - 3 s
     - 14,399
   * - ``verify-bist-netlist``
     - 34 s
     - 38 s
     - 259,600

``make bist-record bist-fault`` took 16 s of wall time for the four runs,
model copies and stubs included. ``verify-bist-netlist``, the chip bench's
``bist`` run, was also run on both netlists and passed with 0 failures. For
the ECO netlist it was given ``VERIFY_NETLIST=build/eco/final.v`` and
``BENCH_FILES`` pointed at the ECO's patched bench in ``build/eco/src/tb``,
because that bench checks ``pix_led``.

4a. Release 1.1 layout
======================

The same four runs passed in run signoff_1_1 on the netlists of release
1.1's layout (``build/flow/final.v`` and ``build/eco/final.v`` of commit
8c5b792): the host read 0x00000003 on both without a fault and 0x00001001
on both with the planted fault in ``u_dots_ram1``, and DONE was read 11,418
cycles after the start, with ``BIST_EN`` high for 10,246 cycles at the
macros, as on release 1.0's netlists. The release run release_1_1, on a
fresh clone of commit 89d7254, read the same registers and cycle counts on
both of its netlists.

4b. Release 1.2 layout
======================

The same four runs passed in run signoff_1_2 on the netlists of release
1.2's layout, in which register clock gates stand in front of most of the
registers, and again in the release run release_1_2 on a fresh clone of
commit 3afa587, whose netlists are the same files (sha256 ``e64e247e...``
for ``build/flow/final.v`` and ``3afd7bc1...`` for ``build/eco/final.v`` in
both runs). On each netlist the host read 0x00000003 without a fault and
0x00001001 with the planted fault in ``u_dots_ram1``, and DONE was read
11,418 cycles after the start, with ``BIST_EN`` high for 10,246 cycles at
the macros, as on the netlists of releases 1.0 and 1.1. Every port saw five
reads and five writes of each word with no unknown control.

5. Limits
=========

The simulations have no delays, so BIST at speed rests on the timing of the
``bist`` mode, not on these runs. Only single stuck-at cells were planted.
Coupling and address decoder faults, which March C- also covers, were not
planted. ``bist_record_tb`` does not check the table rebuild or a decoded
frame after BIST. The chip bench's ``bist`` run covers both and passed on
both netlists.
