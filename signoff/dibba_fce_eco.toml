# ------------------------------------------------------------------------------
# dibba_fce_eco.toml    Sign-off configuration of the ECO revision
# ------------------------------------------------------------------------------

include = "signoff/dibba_fce_eco.limits.toml"
design  = "design.json"

# The ECO's layout comes from the routed base; -D layout=FOLDER judges a trial
[vars]
layout   = "build/eco"
revision = "eco"

[files]
synth = "build/dibba_fce/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Both SDC files take the revision's hold uncertainty and transition limit
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { REVISION = "$revision" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { REVISION = "$revision" }

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The ECO only resizes cells and adds buffers on the base's final database, so
# the clock tree, macros, flops and scan chains stay as they are
[frozen]
start = "build/dibba_fce/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time LEF copies with a gate area on every input pin, and Liberty copies
# that hold every macro input without a limit of its own to 0.5 ns
# (specification, section 14.3); the view has only a typical corner
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.signoff.lib", typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.signoff.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.signoff.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { slow = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.signoff.lib", typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.signoff.lib", fast = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.signoff.lib" }

[[timing.macro_pin]]
name   = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no cell meets; the SDC's transition limit holds them"

# Functional-mode budgets of the idle scan ports (specification, section
# 14.2): half a core period at least, which chain 7's 10 ns on clk_link meets
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 6.25]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip's straps join the block only at the west and east ends of its met5
# straps, so the drop is taken from those points alone (make feed-points)
[power]
sources.VDD = [
    ["met5", 10.920, 38.080], ["met5", 2541.860, 38.080],
    ["met5", 10.920, 65.280], ["met5", 2541.860, 65.280],
    ["met5", 10.920, 92.480], ["met5", 2541.860, 92.480],
    ["met5", 10.920, 119.680], ["met5", 2541.860, 119.680],
    ["met5", 10.920, 146.880], ["met5", 2541.860, 146.880],
    ["met5", 10.920, 174.080], ["met5", 2541.860, 174.080],
    ["met5", 10.920, 201.280], ["met5", 2541.860, 201.280],
    ["met5", 10.920, 228.480], ["met5", 2541.860, 228.480],
    ["met5", 10.920, 255.680], ["met5", 2541.860, 255.680],
    ["met5", 10.920, 282.880], ["met5", 2541.860, 282.880],
    ["met5", 10.920, 310.080], ["met5", 2541.860, 310.080],
    ["met5", 10.920, 337.280], ["met5", 2541.860, 337.280],
    ["met5", 10.920, 364.480], ["met5", 2541.860, 364.480],
    ["met5", 10.920, 391.680], ["met5", 2541.860, 391.680],
    ["met5", 10.920, 418.880], ["met5", 2541.860, 418.880],
    ["met5", 10.920, 446.080], ["met5", 2541.860, 446.080],
    ["met5", 10.920, 473.280], ["met5", 2541.860, 473.280],
    ["met5", 10.920, 500.480], ["met5", 2541.860, 500.480],
    ["met5", 10.920, 527.680], ["met5", 2541.860, 527.680],
    ["met5", 10.920, 554.880], ["met5", 2541.860, 554.880],
    ["met5", 10.920, 582.080], ["met5", 2541.860, 582.080],
    ["met5", 10.920, 609.280], ["met5", 3177.340, 609.280],
    ["met5", 10.920, 636.480], ["met5", 3177.340, 636.480],
    ["met5", 10.920, 663.680], ["met5", 3177.340, 663.680],
    ["met5", 10.920, 690.880], ["met5", 3177.340, 690.880],
    ["met5", 10.920, 718.080], ["met5", 3177.340, 718.080],
    ["met5", 10.920, 745.280], ["met5", 3177.340, 745.280],
    ["met5", 10.920, 772.480], ["met5", 3177.340, 772.480],
    ["met5", 10.920, 799.680], ["met5", 3177.340, 799.680],
    ["met5", 10.920, 826.880], ["met5", 3177.340, 826.880],
    ["met5", 10.920, 854.080], ["met5", 3177.340, 854.080],
    ["met5", 10.920, 881.280], ["met5", 3177.340, 881.280],
    ["met5", 10.920, 908.480], ["met5", 3177.340, 908.480],
    ["met5", 10.920, 935.680], ["met5", 3177.340, 935.680],
    ["met5", 10.920, 962.880], ["met5", 3177.340, 962.880],
    ["met5", 10.920, 990.080], ["met5", 3177.340, 990.080],
    ["met5", 10.920, 1017.280], ["met5", 3177.340, 1017.280],
    ["met5", 10.920, 1044.480], ["met5", 3177.340, 1044.480],
    ["met5", 10.920, 1071.680], ["met5", 3177.340, 1071.680],
    ["met5", 10.920, 1098.880], ["met5", 3177.340, 1098.880],
    ["met5", 10.920, 1126.080], ["met5", 3177.340, 1126.080],
    ["met5", 10.920, 1153.280], ["met5", 3177.340, 1153.280],
    ["met5", 10.920, 1180.480], ["met5", 3177.340, 1180.480],
    ["met5", 10.920, 1207.680], ["met5", 3177.340, 1207.680],
    ["met5", 10.920, 1234.880], ["met5", 3177.340, 1234.880],
    ["met5", 10.920, 1262.080], ["met5", 3177.340, 1262.080],
    ["met5", 10.920, 1289.280], ["met5", 3177.340, 1289.280],
    ["met5", 10.920, 1316.480], ["met5", 3177.340, 1316.480],
    ["met5", 10.920, 1343.680], ["met5", 3177.340, 1343.680],
    ["met5", 10.920, 1370.880], ["met5", 3177.340, 1370.880],
    ["met5", 10.920, 1398.080], ["met5", 3177.340, 1398.080],
    ["met5", 10.920, 1425.280], ["met5", 3177.340, 1425.280],
    ["met5", 10.920, 1452.480], ["met5", 3177.340, 1452.480],
    ["met5", 10.920, 1479.680], ["met5", 3177.340, 1479.680],
    ["met5", 10.920, 1506.880], ["met5", 3177.340, 1506.880],
    ["met5", 10.920, 1534.080], ["met5", 3177.340, 1534.080],
    ["met5", 10.920, 1561.280], ["met5", 3177.340, 1561.280],
    ["met5", 10.920, 1588.480], ["met5", 3177.340, 1588.480],
    ["met5", 10.920, 1615.680], ["met5", 3177.340, 1615.680],
    ["met5", 10.920, 1642.880], ["met5", 3177.340, 1642.880],
    ["met5", 10.920, 1670.080], ["met5", 3177.340, 1670.080],
    ["met5", 10.920, 1697.280], ["met5", 3177.340, 1697.280],
    ["met5", 10.920, 1724.480], ["met5", 3177.340, 1724.480],
    ["met5", 10.920, 1751.680], ["met5", 3177.340, 1751.680],
]
sources.VSS = [
    ["met5", 10.920, 24.480], ["met5", 2541.860, 24.480],
    ["met5", 10.920, 51.680], ["met5", 2541.860, 51.680],
    ["met5", 10.920, 78.880], ["met5", 2541.860, 78.880],
    ["met5", 10.920, 106.080], ["met5", 2541.860, 106.080],
    ["met5", 10.920, 133.280], ["met5", 2541.860, 133.280],
    ["met5", 10.920, 160.480], ["met5", 2541.860, 160.480],
    ["met5", 10.920, 187.680], ["met5", 2541.860, 187.680],
    ["met5", 10.920, 214.880], ["met5", 2541.860, 214.880],
    ["met5", 10.920, 242.080], ["met5", 2541.860, 242.080],
    ["met5", 10.920, 269.280], ["met5", 2541.860, 269.280],
    ["met5", 10.920, 296.480], ["met5", 2541.860, 296.480],
    ["met5", 10.920, 323.680], ["met5", 2541.860, 323.680],
    ["met5", 10.920, 350.880], ["met5", 2541.860, 350.880],
    ["met5", 10.920, 378.080], ["met5", 2541.860, 378.080],
    ["met5", 10.920, 405.280], ["met5", 2541.860, 405.280],
    ["met5", 10.920, 432.480], ["met5", 2541.860, 432.480],
    ["met5", 10.920, 459.680], ["met5", 2541.860, 459.680],
    ["met5", 10.920, 486.880], ["met5", 2541.860, 486.880],
    ["met5", 10.920, 514.080], ["met5", 2541.860, 514.080],
    ["met5", 10.920, 541.280], ["met5", 2541.860, 541.280],
    ["met5", 10.920, 568.480], ["met5", 2541.860, 568.480],
    ["met5", 10.920, 595.680], ["met5", 2541.860, 595.680],
    ["met5", 10.920, 622.880], ["met5", 3177.340, 622.880],
    ["met5", 10.920, 650.080], ["met5", 3177.340, 650.080],
    ["met5", 10.920, 677.280], ["met5", 3177.340, 677.280],
    ["met5", 10.920, 704.480], ["met5", 3177.340, 704.480],
    ["met5", 10.920, 731.680], ["met5", 3177.340, 731.680],
    ["met5", 10.920, 758.880], ["met5", 3177.340, 758.880],
    ["met5", 10.920, 786.080], ["met5", 3177.340, 786.080],
    ["met5", 10.920, 813.280], ["met5", 3177.340, 813.280],
    ["met5", 10.920, 840.480], ["met5", 3177.340, 840.480],
    ["met5", 10.920, 867.680], ["met5", 3177.340, 867.680],
    ["met5", 10.920, 894.880], ["met5", 3177.340, 894.880],
    ["met5", 10.920, 922.080], ["met5", 3177.340, 922.080],
    ["met5", 10.920, 949.280], ["met5", 3177.340, 949.280],
    ["met5", 10.920, 976.480], ["met5", 3177.340, 976.480],
    ["met5", 10.920, 1003.680], ["met5", 3177.340, 1003.680],
    ["met5", 10.920, 1030.880], ["met5", 3177.340, 1030.880],
    ["met5", 10.920, 1058.080], ["met5", 3177.340, 1058.080],
    ["met5", 10.920, 1085.280], ["met5", 3177.340, 1085.280],
    ["met5", 10.920, 1112.480], ["met5", 3177.340, 1112.480],
    ["met5", 10.920, 1139.680], ["met5", 3177.340, 1139.680],
    ["met5", 10.920, 1166.880], ["met5", 3177.340, 1166.880],
    ["met5", 10.920, 1194.080], ["met5", 3177.340, 1194.080],
    ["met5", 10.920, 1221.280], ["met5", 3177.340, 1221.280],
    ["met5", 10.920, 1248.480], ["met5", 3177.340, 1248.480],
    ["met5", 10.920, 1275.680], ["met5", 3177.340, 1275.680],
    ["met5", 10.920, 1302.880], ["met5", 3177.340, 1302.880],
    ["met5", 10.920, 1330.080], ["met5", 3177.340, 1330.080],
    ["met5", 10.920, 1357.280], ["met5", 3177.340, 1357.280],
    ["met5", 10.920, 1384.480], ["met5", 3177.340, 1384.480],
    ["met5", 10.920, 1411.680], ["met5", 3177.340, 1411.680],
    ["met5", 10.920, 1438.880], ["met5", 3177.340, 1438.880],
    ["met5", 10.920, 1466.080], ["met5", 3177.340, 1466.080],
    ["met5", 10.920, 1493.280], ["met5", 3177.340, 1493.280],
    ["met5", 10.920, 1520.480], ["met5", 3177.340, 1520.480],
    ["met5", 10.920, 1547.680], ["met5", 3177.340, 1547.680],
    ["met5", 10.920, 1574.880], ["met5", 3177.340, 1574.880],
    ["met5", 10.920, 1602.080], ["met5", 3177.340, 1602.080],
    ["met5", 10.920, 1629.280], ["met5", 3177.340, 1629.280],
    ["met5", 10.920, 1656.480], ["met5", 3177.340, 1656.480],
    ["met5", 10.920, 1683.680], ["met5", 3177.340, 1683.680],
    ["met5", 10.920, 1710.880], ["met5", 3177.340, 1710.880],
    ["met5", 10.920, 1738.080], ["met5", 3177.340, 1738.080],
    ["met5", 10.920, 1765.280], ["met5", 3177.340, 1765.280],
]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
modes  = ["func"]
reason = "link reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers, and the tester holds the resets steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_reset.rst_sync_n"]
reason = "link reset seen in the core, which clears the write side and the pipeline"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.core_hold"]
reason = "core hold seen in the link domain, which discards the FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray pointers of the command FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry_0", "u_fifo.entry_1", "u_fifo.entry_2", "u_fifo.entry_3"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at placement and stitched after it, so the scan ports are connected only in the layout"
