# ============================================================================
# dpd_chip_eco.toml: sign-off configuration of the LED strobe ECO
# ============================================================================

include = "signoff/dpd_chip.limits.toml"
design  = "build/eco/design.json"

[files]
synth = "build/eco/syn/dpd_chip.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The ECO only rewires the routed chip: no cell is added, moved or resized,
# the clock tree, ports, pins and die stay, and so does the power grid on the
# top metals.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "Metal-only ECO from the spare inverters on the frozen routed chip"

# Everything below follows signoff/dpd_chip.toml and is kept equal to it.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# Single frames through the chip: the edge-cut frames, the replacements for
# the chip cases margin1 and margin2, whose frames no longer reach the lane
# operand bit and the row-search window that they were chosen for, and the
# clean frames that the grid fitter once misread.
[[extra_bench]]
top       = "edge_tb"
files     = ["tb/spi_host.sv", "tb/sensor_model.sv", "tb/pin_monitor.sv", "tb/unit/chip_edge/edge_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=last_column", "+case=first_line", "+case=first_column", "+case=first_line_2",
             "+case=last_line", "+case=last_column_2", "+dir=replacement +case=margin1", "+dir=replacement +case=margin2",
             "+dir=clean +case=frame_a", "+dir=clean +case=frame_b", "+dir=clean +case=frame_c"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's corners, each with its pad library.
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The board drives every input, clocks included, like a buffer of drive 4.
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The tester's budgets in scan (Chitinar-DPD Specification, section 12.3):
# inputs settle 4 to 16 ns after the rising clk at its pin, and outputs are
# strobed 16 ns before the next one.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [4.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.macro_pin]]
name   = ["u_pad_pix_clk/pad", "u_pad_pix_exp/pad", "u_pad_pix_led/pad", "u_pad_pix_rst_n/pad",
          "u_pad_pix_stby/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out*/pad"]
reason = "Output pads drive the 10 pF board load, which their delay tables cover while their Liberty limits stop at 2.1 pF and 1.2 ns; the SDC holds them to 10.5 pF and 4 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "observe_*/S" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout swaps every flop for its scan twin, takes the test enable of every register clock gate from scan_en, where synthesis tied it low, and stitches four chains by location after global placement. After the clock tree it puts a test-mode mux on the read data of every SRAM, whose other input is the XOR of a few of the macro's input nets, so that scan patterns observe the logic in front of the SRAMs; with the mux select held low the read data passes as in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "Pad reset, asserted asynchronously and released through sync_2ff in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
reason = "Chip select reaches the core through u_cs_sync, which arms the SPI reset after a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.req_toggle"]
reason = "Request toggle of the SPI domain, held until the core has taken it"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.req_write", "u_core.u_spi.req_first", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "Held request words, taken into the core only on a change of the synchronized request toggle"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.rsp_data"]
reason = "Read word of the core, which answers within 5 clk cycles; the SPI side loads it on a fixed SCK edge at least 800 ns after its request"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clkrst.spi_armed"]
reason = "Arms the SPI reset: it falls with a core reset and rises only while spi_cs_n is high, so the SPI domain leaves reset on a falling spi_cs_n, before the first SCK edge"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clkrst.u_rst_sync.q"]
to     = ["u_core.u_spi.req_toggle", "u_core.u_spi.req_write", "u_core.u_spi.req_first", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "The held request registers clear with the core; they load only at the end of an SPI word, and the SPI domain is held in reset from a core reset until spi_cs_n has been high, so no SCK edge loads them near the release"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract and the timing models that 'make views' writes.
[[rebuilt]]
committed = "views/eco/dpd_chip.lef"
built     = "build/views/eco/dpd_chip.lef"

[[rebuilt]]
committed = "views/eco/dpd_chip_*.lib"
built     = "build/views/eco/dpd_chip_*.lib"

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
# The layout is built on the kit's own LEF views, whose technology file has
# the via rules that the power grid's TopMetal arrays name.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
