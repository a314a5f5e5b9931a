2.6 Host interface, clocks, resets and BIST
-------------------------------------------

The logic around the processing units is made up of the clock and reset
block, the SPI slave, the host registers, the dot bank switch, the memory
BIST and the SRAM wrappers. What the host sees of it is specified in the
Chitinar-DPD Interface and is not repeated here. The modules are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Module
     - Instance
     - Function
   * - ``clk_rst``
     - ``u_clkrst``
     - Reset synchronizer, pixel clock divider and phase strobes, unit clock
       gates, SPI clock mux and SPI domain reset
   * - ``spi_slave``
     - ``u_spi``
     - SPI framing in the ``spi_sck`` domain and the request handshake into
       ``clk``
   * - ``host_regs``
     - ``u_regs``
     - Registers, result snapshot, counters and the interrupt
   * - ``mbist_ctrl``
     - ``u_mbist``
     - March C- sequencer shared by all memories
   * - ``mbist_collar``
     - ``u_raw_collar`` and six more
     - BIST port driver and read checker beside each SRAM
   * - ``sram_*``, ``clk_gate``, ``clk_mux``, ``sync_2ff``
     - in each user
     - Wrappers of the kit's macros and cells

2.6.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~

``clk_rst`` holds all clock and reset structures of the core. The pad reset
``rst_n`` clears the two stages of ``u_rst_sync`` asynchronously, and the core
reset ``core_rst_n`` rises two edges after ``rst_n``. In test mode the kit mux
cell ``u_rst_mux`` passes ``rst_n`` instead. The bypass is a kit cell on
purpose, because synthesis may build a mux of its own with a consensus term
that passes ``rst_n`` whatever ``test_mode`` is.

The phase counter is kept inverted in ``phase_n``, so that reset leaves
``phase`` at 3 and the first edge after reset raises a full ``pix_clk``
pulse. The outputs are given in the following table for the four edges of a
pixel clock period, where the phase-0 edge is the one that raises
``pix_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cycle after edge
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - ``phase``
     - 0
     - 1
     - 2
     - 3
   * - ``pix_clk`` register
     - 1
     - 1
     - 0
     - 0
   * - ``phase1`` (loads on the next edge)
     - 1
     - 0
     - 0
     - 0
   * - ``phase0`` (loads on the next edge)
     - 0
     - 0
     - 0
     - 1

The unit clock gates are ``clk_gate`` cells with ``test_mode`` on their test
enable. Each enable, formed in ``dpd_core``, is the unit's own busy signal
together with the strobes that start it and the strobes that it sends, so
that no strobe stays high behind a stopped clock. The gates are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Gate
     - Clocks
     - Enable
   * - ``u_fe_gate``
     - ``u_fe``
     - ``capture_en``, ``sensor_run``, ``fe_busy``, seven cycles after a
       front end register write, ``px_valid``, ``px_frame_end``
   * - ``u_blob_gate``
     - ``u_blob``
     - ``blob_busy``, ``px_valid``, ``px_frame_end``, ``frame_done``
   * - ``u_gf_gate``
     - ``u_gfit``
     - ``be_start``, ``gf_busy``, ``map_valid``, ``map_done``
   * - ``u_dec_gate``
     - ``u_sym``, ``u_seqd``
     - back end busy, ``map_valid``, ``map_done``, ``sym_ready``,
       ``res_valid``, ``sd_busy``, ``tab_busy``, ``rebuild_cmd``,
       ``bist_done``
   * - ``u_bist_gate``
     - ``u_mbist`` and the collars
     - ``bist_start``, ``bist_busy``, ``bist_done``

Every gate is also open during reset and for 15 cycles after it. Each unit
then sees its reset on clock edges, so assertions that look one edge back
never compare a value from before a reset with one after it, and the table
generator starts its first build on its own. The host registers, the dot bank
switch, the SPI handshake and the SRAM wrappers run on the ungated ``clk``.

The SPI registers are clocked through the kit mux cell ``u_spi_clk_mux``, which
selects ``spi_sck`` in function and BIST and ``clk`` in test mode. The SPI
frame state is reset by ``spi_rst_n``, which is low while ``spi_cs_n`` is high
or while ``spi_armed`` is 0. A core reset clears ``spi_armed``, and it is set
again only when ``u_cs_sync`` sees ``spi_cs_n`` high. A frame cut by a core
reset therefore stays in reset to its end, and the SPI domain leaves reset only
on a falling ``spi_cs_n``. The synchronizer and the flag take up to four
cycles, which sets the 40 ns of ``spi_cs_n`` high that the Chitinar-DPD
Interface, section 3, asks for after a reset. In test mode ``u_spi_rst_mux``
gives ``rst_n`` to the SPI domain.

2.6.2 SPI slave
~~~~~~~~~~~~~~~

The frame state in the ``spi_sck`` domain is a field register (command,
address, turnaround, read, write, ignore), a 5-bit bit counter, a 31-bit
input shift register, the word address and a 31-bit output shift register
behind the ``spi_miso`` register. With the request registers below, 139 flops
run on ``spi_sck``.

Each access is handed to the core as a request: ``req_write``, ``req_first``,
``req_addr`` and ``req_wdata`` are loaded, and ``req_toggle`` flips, on the
rising edge that completes an address (read of word 0), a turnaround byte or
read word (the next read word) or a write word. These registers reset with
the core, not with ``spi_cs_n``, so they stay stable after a frame ends until
the core has taken them. In the ``clk`` domain ``u_req_sync`` synchronizes the
toggle, and the held registers are taken into ``reg_write``, ``reg_first``,
``reg_addr`` and ``reg_wdata`` in the cycle in which the synchronized toggle
differs from ``req_seen``, with ``reg_req`` high for that one cycle.

``host_regs`` returns read data two cycles after ``reg_req`` with
``reg_rvalid``, and ``rsp_data`` is loaded one cycle later, at most five
cycles after the toggle is seen. The SPI side loads ``rsp_data`` into the
output shift register on a fixed edge, the last edge of the turnaround byte
or of the word before, which comes 800 ns after the request at 10 MHz
against about 60 ns of handshake. That path has no synchronizer, and its
margin rests on this timing. The crossings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - From, to
     - Kind
     - Rule
   * - ``req_toggle`` to ``u_req_sync``
     - synchronizer
     - One toggle per access
   * - ``req_write``, ``req_first``, ``req_addr``, ``req_wdata`` to
       ``reg_*``
     - qualified
     - Taken under the synchronized toggle, stable for at least 800 ns
   * - ``rsp_data`` to ``spi_miso``, ``shift_out``
     - timed
     - Loaded at least 800 ns after the request, ready 60 ns after it
   * - ``spi_cs_n`` to ``u_cs_sync``
     - synchronizer
     - Sets ``spi_armed``
   * - ``spi_cs_n``, ``spi_armed`` to the SPI frame registers
     - reset
     - Asserted asynchronously, released with ``spi_cs_n``, half an SCK
       period before the first rising edge

2.6.3 Registers
~~~~~~~~~~~~~~~

``host_regs`` decodes a write in the cycle of ``reg_req`` and loads the
register on the next edge. A read takes two cycles. The address is held in
``read_addr``, and the read multiplexer, one 32-bit word out of 27 sources, is
registered into ``reg_rdata``.

The newest result is kept in the ``live_*`` registers, loaded at ``res_valid``
from the sequence decoder's outputs, the symbol reader's matrix and the frame
number and dot count that the dot bank switch gave at ``be_start``. The
snapshot registers ``snap_*`` copy them at the first read of the result block
in a frame, which ``reg_first`` marks, and ``snapped`` keeps for the rest of
the frame. Both copies hold 394 bits, the symbol matrix 300 of them. They are
needed because the symbol reader overwrites its matrix with the next frame's
dots before that frame's result is ready.

``cycle_count`` starts at 1 after ``be_start`` and counts while the back end
is busy, saturating at 20 bits. ``irq`` is a register that loads
``live_frame != ack_frame`` on phase-0 edges only, which makes the ``irq``
output a four-cycle path. The assertion ``irq_on_phase0`` checks that it
changes on no other edge.

A BIST start is accepted only if capture is off and the front end, blob
extractor, back end, table generator and BIST controller are idle, and no
frame completes in that cycle. A coefficient write is refused while
``tab_busy`` is high. Both refusals set sticky flags, which a set in the
cycle of their clear keeps set.

2.6.4 Dot bank switch
~~~~~~~~~~~~~~~~~~~~~

The switch is a few registers in ``dpd_core``. The blob extractor writes
``u_dots_ram0`` when ``bank_sel`` is 0, else ``u_dots_ram1``, and the back end
reads and writes the other bank, whose read data is selected after the
wrappers' registers. At ``frame_done`` the frame counter steps. If the back
end is idle, ``bank_sel`` toggles and ``be_start`` is pulsed with the frame's
dot count, overflow flag and number, and the back end is busy until
``res_valid``. Otherwise ``frame_dropped`` is pulsed and the extractor fills
the same bank again with the next frame.

2.6.5 Memory BIST
~~~~~~~~~~~~~~~~~

``mbist_ctrl`` steps through the states in the following table. Its outputs
are registered, and each collar registers them once more beside its SRAM, so
every SRAM sees the same sequence two cycles after the controller's state.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - State
     - Cycles
     - Outputs
   * - BLOCK
     - 2
     - ``func_block`` high, so the wrappers hold the functional ``MEN`` at 0
   * - ENABLE
     - 2
     - ``bist_en`` high, no operation
   * - MARCH
     - 10,240
     - One operation a cycle: six elements over 512 addresses, 10 per
       address, once for port A and once for port B
   * - DRAIN
     - 4
     - No operation, so the last read is checked
   * - DISABLE
     - 3
     - ``bist_en`` low, ``func_block`` still high

``busy`` is high from the cycle after ``start`` through the cycle of
``done``, a one-cycle strobe on the edge that leaves DISABLE, 10,252 cycles
after ``start``. ``host_regs`` sets the BIST register's DONE from ``done`` one
cycle later, as the table generator holds its rebuild request, so ``busy``
hands over to DONE and to ``tab_busy`` with no cycle between: after an accepted
start the BIST register reads BUSY or DONE in every cycle, and STATUS bit 3 or
bit 2 is 1 until the rebuild ends.

The controller counts over 512 addresses, and a collar of a 256-word SRAM
takes only the lower half. In the port B pass only the two line buffers'
collars act. A collar drives the macro's BIST pins from its registers, so the
macro samples an operation one edge after the collar takes it. The wrapper
registers the read data one edge later, and the collar compares it with the
expected all-zeros or all-ones word on the edge after that, setting its
sticky ``fail``. The sequence leaves the functional and BIST enables at 0 for
at least one cycle before and after every change of ``BIST_EN`` at the
macro, and two assertions in the collar check it on every edge.

2.6.6 SRAM wrappers
~~~~~~~~~~~~~~~~~~~

Each wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones,
gives the macro ``clk`` on both its functional and its BIST clock, and ANDs
the functional ``MEN`` with the collar's ``func_allow``. The macro's data
output goes straight into the wrapper's ``rdata`` register, which loads on
every edge, so read data sampled by the macro on edge R is in ``rdata`` after
edge R+1. The kit's Verilog models simulate in Verilator and in the
simulator with the define ``FUNCTIONAL``, which selects their behavioural
model without timing checks.

2.6.7 Unit tests
~~~~~~~~~~~~~~~~

Three unit testbenches run in Verilator from ``tb/unit/host/run.sh``, and
their runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Content
     - Result
   * - ``host_tb``
     - ``clk_rst``, ``spi_slave`` and ``host_regs`` driven at their SPI pins:
       reset values, single and burst reads and writes, a reserved command,
       a partial word, results with the interrupt and its acknowledge, a
       result that lands inside a result burst, refused coefficient writes
       and BIST starts, a core reset in the middle of a read and of a burst
       write whose rest would decode as a new frame, a frame 20 ns after
       reset (ignored) and 70 ns after reset (accepted), and ``irq`` checked
       against the phase-0 edges in every cycle
     - pass, 94 word checks
   * - ``bist_end_tb``
     - Two copies of ``host_regs``, ``seq_dec`` and ``mbist_ctrl``, one
       reading the BIST register and one STATUS at every edge, from a
       COMMAND start after the reset's build to 3,000 cycles past the end of
       BIST: BIST reads 0x4 and then 0x3 with no other value, DONE and the
       clear STATUS.BIST first read 10,253 cycles after the write's edge,
       STATUS.TABLES set in that read, and STATUS bits 3:0 at 0 only from
       the end of the rebuild, at least 1,023 cycles later
     - pass, 8 checks
   * - ``mbist_tb``
     - The controller, seven collars and seven wrappers on the kit's models
       with functional reads on every port throughout, twice. Then the same
       on copies of the models with a read bit stuck at 1 in the 64-bit
       macro and one stuck at 0 on port B of the two-port macros
     - pass, fail vector 0 on the kit's models and exactly the three faulty
       macros on the copies, 10,252 cycles a run

Each check of these benches was seen to fail once on a changed design: the
SPI reset held only by ``rst_n`` (the cut read returns data), a snapshot on
every read, ``irq`` loaded on every edge (the assertion fires), a sticky flag
without set priority, the prefetch address, a BIST start allowed while
capturing, an acknowledge compared by order instead of equality,
``func_block`` raised only in the march (the collar assertion fires), and
``busy`` low in the cycle of ``done`` (``bist_end_tb`` fails 5 of its 8
checks).

The request registers reset with the core so that they stay stable after
``spi_cs_n`` rises. Resetting them with ``spi_cs_n`` instead was not caught by
``host_tb``, because its host raises ``spi_cs_n`` later than the handshake
needs.
