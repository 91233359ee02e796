include = "signoff/pignut_tde.limits.toml"
design = "design.json"

# about 70,000 instances: every tool gets three times its usual time
patience = 3

# the final database; -D stage=NAME judges an earlier stage's database while working
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/sky130hd/pignut_tde/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pignut_tde/base/$stage.odb"
gds = "build/flow/results/sky130hd/pignut_tde/base/6_final.gds"

# SRAMs, with the run-time LEF that the layout was made with: the kit's, plus antenna gate area on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SRAM address and mask pins
# Their Liberty allows 0.04 ns of input slew, which no cell meets at the slow corner. They are held
# to the SDC's 0.75 ns instead, which keeps them inside the view's slew tables.
[[timing.macro_pin]]
name = ["u_ring/u_slot*/u_macro/addr0*", "u_ring/u_slot*/u_macro/wmask0*", "u_ring/u_slot*/u_macro/addr1*",
        "u_dft/u_twiddle*/u_macro/addr0*", "u_dft/u_twiddle*/u_macro/wmask0*", "u_dft/u_twiddle*/u_macro/addr1*",
        "u_fit/u_bin_store/u_macro/addr0*", "u_fit/u_bin_store/u_macro/wmask0*", "u_fit/u_bin_store/u_macro/addr1*",
        "u_seq/u_code_table/u_macro/addr0*", "u_seq/u_code_table/u_macro/wmask0*", "u_seq/u_code_table/u_macro/addr1*"]
reason = "the SRAM view's 0.04 ns input slew limit on address and mask pins, which no cell meets at the slow corner"

[[mode]]
name = "func"
sdc = ["constraints/pignut_tde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pignut_tde_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocks.u_core_reset_sync.stage1", "u_clocks.adc_core_release_stage1", "u_clocks.adc_core_release_stage2"]
modes = ["func"]
reason = "rst_core_n is asynchronous to every clock. It passes a two-stage sync_cell into clk_core, whose registers it resets synchronously, and clears the two-stage release synchronizer that flushes the FIFO write side in clk_adc."

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_clocks.u_core_adc_reset_sync.stage1", "u_clocks.adc_release_stage1", "u_clocks.adc_release_stage2"]
modes = ["func"]
reason = "rst_adc_n is asynchronous to every clock. It clears the two-stage release synchronizer of the capture logic and the FIFO write side in clk_adc, and passes a two-stage sync_cell into clk_core, where it flushes the FIFO read side and aborts the frame in process."

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clocks.u_cfg_reset_sync.stage1"]
modes = ["func"]
reason = "rst_cfg_n is asynchronous to every clock and passes a two-stage sync_cell into clk_cfg, whose registers it resets synchronously."

# sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_binary[4]", "u_fifo.read_gray", "u_fifo.read_binary[4]"]
reason = "The FIFO's Gray write and read pointers cross bit by bit through two-stage sync_cell synchronizers. The top bit of a Gray count equals the top bit of its binary count, so synthesis merged them, and write_binary[4] and read_binary[4] drive the top bit's synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_ring.word_data", "u_ring.window_coarse"]
reason = "FIFO words are written in clk_adc and read in clk_core at the read pointer, which advances only while read_valid, taken from the synchronized Gray write pointer, shows a word. A word is stable from before its write pointer is synchronized until it is popped. word_data takes the head word every cycle and word_valid, registered from read_valid, marks the popped ones. The head word's first-word tag, with read_valid, enables the coarse count register."

[[crossing]]
scheme = "qualified"
from = ["u_capture.coarse_count"]
to = ["u_ring.window_coarse"]
reason = "The coarse count is latched in clk_adc with a window's first sample and held until after the FIFO delivers that word. window_coarse loads it only in the cycle that pops a first word, an enable that read_valid qualifies from the synchronized Gray write pointer. A window that follows a short one within about eight words can overwrite the count early, and the short window then completes aborted with TIME 0."

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sky130_fd_sc_hd__dlxtn_1) that the chain stitching places wherever a scan chain changes clock domain."

# fixed response bits
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The register port answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of both AXI responses is always 0."

# unused byte strobe
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[3]"]
reason = "No register has a writable field in bits 31:24, and table writes ignore the strobes and write the whole word, so byte strobe 3 has nothing to enable."

# static IR analysis, fed where the chip grid joins the block: both ends of every met5 strap
# The points are generated by flow/scripts/pdn.tcl into build/flow/reports/.../power_sources.toml by 'make floorplan',
# and copied here; scripts/check_floorplan.tcl fails when they no longer match the grid.
[power]
sources.VDD = [
    ["met5", 11.12, 1923.04], ["met5", 2886.88, 1923.04], ["met5", 11.12, 1895.84], ["met5", 2886.88, 1895.84],
    ["met5", 11.12, 1868.64], ["met5", 2886.88, 1868.64], ["met5", 11.12, 1841.44], ["met5", 2886.88, 1841.44],
    ["met5", 11.12, 1814.24], ["met5", 2886.88, 1814.24], ["met5", 11.12, 1787.04], ["met5", 2886.88, 1787.04],
    ["met5", 11.12, 1759.84], ["met5", 2886.88, 1759.84], ["met5", 11.12, 1732.64], ["met5", 2886.88, 1732.64],
    ["met5", 11.12, 1705.44], ["met5", 2886.88, 1705.44], ["met5", 11.12, 1678.24], ["met5", 2886.88, 1678.24],
    ["met5", 11.12, 1651.04], ["met5", 2886.88, 1651.04], ["met5", 11.12, 1623.84], ["met5", 2886.88, 1623.84],
    ["met5", 11.12, 1596.64], ["met5", 2886.88, 1596.64], ["met5", 11.12, 1569.44], ["met5", 2886.88, 1569.44],
    ["met5", 11.12, 1542.24], ["met5", 2886.88, 1542.24], ["met5", 11.12, 1515.04], ["met5", 2886.88, 1515.04],
    ["met5", 11.12, 1487.84], ["met5", 2886.88, 1487.84], ["met5", 11.12, 1460.64], ["met5", 2886.88, 1460.64],
    ["met5", 11.12, 1433.44], ["met5", 2886.88, 1433.44], ["met5", 11.12, 1406.24], ["met5", 2886.88, 1406.24],
    ["met5", 11.12, 1379.04], ["met5", 2886.88, 1379.04], ["met5", 11.12, 1351.84], ["met5", 2886.88, 1351.84],
    ["met5", 11.12, 1324.64], ["met5", 2886.88, 1324.64], ["met5", 11.12, 1297.44], ["met5", 2886.88, 1297.44],
    ["met5", 11.12, 1270.24], ["met5", 2886.88, 1270.24], ["met5", 11.12, 1243.04], ["met5", 2886.88, 1243.04],
    ["met5", 11.12, 1215.84], ["met5", 2886.88, 1215.84], ["met5", 11.12, 1188.64], ["met5", 2886.88, 1188.64],
    ["met5", 11.12, 1161.44], ["met5", 2886.88, 1161.44], ["met5", 11.12, 1134.24], ["met5", 2886.88, 1134.24],
    ["met5", 11.12, 1107.04], ["met5", 2886.88, 1107.04], ["met5", 11.12, 1079.84], ["met5", 2886.88, 1079.84],
    ["met5", 11.12, 1052.64], ["met5", 2886.88, 1052.64], ["met5", 11.12, 1025.44], ["met5", 2886.88, 1025.44],
    ["met5", 11.12, 998.24], ["met5", 2886.88, 998.24], ["met5", 11.12, 971.04], ["met5", 2886.88, 971.04],
    ["met5", 11.12, 943.84], ["met5", 2886.88, 943.84], ["met5", 11.12, 916.64], ["met5", 2886.88, 916.64],
    ["met5", 11.12, 889.44], ["met5", 2886.88, 889.44], ["met5", 11.12, 862.24], ["met5", 2886.88, 862.24],
    ["met5", 11.12, 835.04], ["met5", 2886.88, 835.04], ["met5", 11.12, 807.84], ["met5", 2886.88, 807.84],
    ["met5", 11.12, 780.64], ["met5", 2886.88, 780.64], ["met5", 11.12, 753.44], ["met5", 2886.88, 753.44],
    ["met5", 11.12, 726.24], ["met5", 2886.88, 726.24], ["met5", 11.12, 699.04], ["met5", 2886.88, 699.04],
    ["met5", 11.12, 671.84], ["met5", 2886.88, 671.84], ["met5", 11.12, 644.64], ["met5", 2886.88, 644.64],
    ["met5", 11.12, 617.44], ["met5", 2886.88, 617.44], ["met5", 11.12, 590.24], ["met5", 2886.88, 590.24],
    ["met5", 11.12, 563.04], ["met5", 2886.88, 563.04], ["met5", 11.12, 535.84], ["met5", 2886.88, 535.84],
    ["met5", 11.12, 508.64], ["met5", 2886.88, 508.64], ["met5", 11.12, 481.44], ["met5", 2886.88, 481.44],
    ["met5", 11.12, 454.24], ["met5", 2886.88, 454.24], ["met5", 11.12, 427.04], ["met5", 2886.88, 427.04],
    ["met5", 11.12, 399.84], ["met5", 2886.88, 399.84], ["met5", 11.12, 372.64], ["met5", 2886.88, 372.64],
    ["met5", 11.12, 345.44], ["met5", 2886.88, 345.44], ["met5", 11.12, 318.24], ["met5", 2886.88, 318.24],
    ["met5", 11.12, 291.04], ["met5", 2886.88, 291.04], ["met5", 11.12, 263.84], ["met5", 2886.88, 263.84],
    ["met5", 11.12, 236.64], ["met5", 2886.88, 236.64], ["met5", 11.12, 209.44], ["met5", 2886.88, 209.44],
    ["met5", 11.12, 182.24], ["met5", 2886.88, 182.24], ["met5", 11.12, 155.04], ["met5", 2886.88, 155.04],
    ["met5", 11.12, 127.84], ["met5", 2886.88, 127.84], ["met5", 11.12, 100.64], ["met5", 2886.88, 100.64],
    ["met5", 11.12, 73.44], ["met5", 2886.88, 73.44], ["met5", 11.12, 46.24], ["met5", 2886.88, 46.24],
]
sources.VSS = [
    ["met5", 11.12, 1936.64], ["met5", 2886.88, 1936.64], ["met5", 11.12, 1909.44], ["met5", 2886.88, 1909.44],
    ["met5", 11.12, 1882.24], ["met5", 2886.88, 1882.24], ["met5", 11.12, 1855.04], ["met5", 2886.88, 1855.04],
    ["met5", 11.12, 1827.84], ["met5", 2886.88, 1827.84], ["met5", 11.12, 1800.64], ["met5", 2886.88, 1800.64],
    ["met5", 11.12, 1773.44], ["met5", 2886.88, 1773.44], ["met5", 11.12, 1746.24], ["met5", 2886.88, 1746.24],
    ["met5", 11.12, 1719.04], ["met5", 2886.88, 1719.04], ["met5", 11.12, 1691.84], ["met5", 2886.88, 1691.84],
    ["met5", 11.12, 1664.64], ["met5", 2886.88, 1664.64], ["met5", 11.12, 1637.44], ["met5", 2886.88, 1637.44],
    ["met5", 11.12, 1610.24], ["met5", 2886.88, 1610.24], ["met5", 11.12, 1583.04], ["met5", 2886.88, 1583.04],
    ["met5", 11.12, 1555.84], ["met5", 2886.88, 1555.84], ["met5", 11.12, 1528.64], ["met5", 2886.88, 1528.64],
    ["met5", 11.12, 1501.44], ["met5", 2886.88, 1501.44], ["met5", 11.12, 1474.24], ["met5", 2886.88, 1474.24],
    ["met5", 11.12, 1447.04], ["met5", 2886.88, 1447.04], ["met5", 11.12, 1419.84], ["met5", 2886.88, 1419.84],
    ["met5", 11.12, 1392.64], ["met5", 2886.88, 1392.64], ["met5", 11.12, 1365.44], ["met5", 2886.88, 1365.44],
    ["met5", 11.12, 1338.24], ["met5", 2886.88, 1338.24], ["met5", 11.12, 1311.04], ["met5", 2886.88, 1311.04],
    ["met5", 11.12, 1283.84], ["met5", 2886.88, 1283.84], ["met5", 11.12, 1256.64], ["met5", 2886.88, 1256.64],
    ["met5", 11.12, 1229.44], ["met5", 2886.88, 1229.44], ["met5", 11.12, 1202.24], ["met5", 2886.88, 1202.24],
    ["met5", 11.12, 1175.04], ["met5", 2886.88, 1175.04], ["met5", 11.12, 1147.84], ["met5", 2886.88, 1147.84],
    ["met5", 11.12, 1120.64], ["met5", 2886.88, 1120.64], ["met5", 11.12, 1093.44], ["met5", 2886.88, 1093.44],
    ["met5", 11.12, 1066.24], ["met5", 2886.88, 1066.24], ["met5", 11.12, 1039.04], ["met5", 2886.88, 1039.04],
    ["met5", 11.12, 1011.84], ["met5", 2886.88, 1011.84], ["met5", 11.12, 984.64], ["met5", 2886.88, 984.64],
    ["met5", 11.12, 957.44], ["met5", 2886.88, 957.44], ["met5", 11.12, 930.24], ["met5", 2886.88, 930.24],
    ["met5", 11.12, 903.04], ["met5", 2886.88, 903.04], ["met5", 11.12, 875.84], ["met5", 2886.88, 875.84],
    ["met5", 11.12, 848.64], ["met5", 2886.88, 848.64], ["met5", 11.12, 821.44], ["met5", 2886.88, 821.44],
    ["met5", 11.12, 794.24], ["met5", 2886.88, 794.24], ["met5", 11.12, 767.04], ["met5", 2886.88, 767.04],
    ["met5", 11.12, 739.84], ["met5", 2886.88, 739.84], ["met5", 11.12, 712.64], ["met5", 2886.88, 712.64],
    ["met5", 11.12, 685.44], ["met5", 2886.88, 685.44], ["met5", 11.12, 658.24], ["met5", 2886.88, 658.24],
    ["met5", 11.12, 631.04], ["met5", 2886.88, 631.04], ["met5", 11.12, 603.84], ["met5", 2886.88, 603.84],
    ["met5", 11.12, 576.64], ["met5", 2886.88, 576.64], ["met5", 11.12, 549.44], ["met5", 2886.88, 549.44],
    ["met5", 11.12, 522.24], ["met5", 2886.88, 522.24], ["met5", 11.12, 495.04], ["met5", 2886.88, 495.04],
    ["met5", 11.12, 467.84], ["met5", 2886.88, 467.84], ["met5", 11.12, 440.64], ["met5", 2886.88, 440.64],
    ["met5", 11.12, 413.44], ["met5", 2886.88, 413.44], ["met5", 11.12, 386.24], ["met5", 2886.88, 386.24],
    ["met5", 11.12, 359.04], ["met5", 2886.88, 359.04], ["met5", 11.12, 331.84], ["met5", 2886.88, 331.84],
    ["met5", 11.12, 304.64], ["met5", 2886.88, 304.64], ["met5", 11.12, 277.44], ["met5", 2886.88, 277.44],
    ["met5", 11.12, 250.24], ["met5", 2886.88, 250.24], ["met5", 11.12, 223.04], ["met5", 2886.88, 223.04],
    ["met5", 11.12, 195.84], ["met5", 2886.88, 195.84], ["met5", 11.12, 168.64], ["met5", 2886.88, 168.64],
    ["met5", 11.12, 141.44], ["met5", 2886.88, 141.44], ["met5", 11.12, 114.24], ["met5", 2886.88, 114.24],
    ["met5", 11.12, 87.04], ["met5", 2886.88, 87.04], ["met5", 11.12, 59.84], ["met5", 2886.88, 59.84],
    ["met5", 11.12, 32.64], ["met5", 2886.88, 32.64],
]
