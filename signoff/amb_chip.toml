# Fling-AMB sign-off configuration
include = "signoff/amb_chip.limits.toml"

# The patched copy that make sources builds, with its own design file
design = "build/src/design.json"

# the flow's stage folder; -D flow_dir=... points a run at another build
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/6_final.odb"
gds = "$flow_dir/6_final.gds"

# The runs beyond the bench's twelve, one extra bench each
[[extra_bench]]
top = "amb_tb"
files = ["build/src/model/amb_model_pkg.sv", "build/src/tb/sdram_model.sv", "build/src/tb/amb_tb.sv"]
inc = ["build/src/tb"]
plusargs = ["+test=counters", "+test=init_writes", "+test=return_reset_load", "+test=long_return", "+test=precharge_zero",
            "+test=burst_refresh"]
timescale = "1ns/1ps"

# functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# The model adds a port collision check to the kit's behavioural core
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/src/tb/sram_2p_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Pad ring timing views, at the core voltage of each standard-cell corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]


# Scan chains, stitched after global placement on the lane pins
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops, test-enabled clock gates and lockup latches are added at floorplan and placement; every scan enable derives from test_mode and scan_en together, so scan_en low alone restores the function"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# Clock domain crossings
# Entries for a test mode alone come first, because they take its crossings first.
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.bist_mode", "u_core.sb_retrain_hold", "u_core.nb_retrain_hold"]
modes = ["bist"]
reason = "in BIST the receive and return domains are held in reset, and rst_n, the BIST select and the retrain holds reach them only through their reset synchronizers; the return hold reaches nothing in BIST, whose select holds the return domain's reset (run release_7 found its name matched no crossing there)"

[[crossing]]
scheme = "static"
from = ["u_core.rbuf_write", "u_core.rbuf_write_high", "u_core.rbuf_write_data", "u_core.rbuf_write_entry"]
modes = ["bist"]
reason = "in BIST port A of the read buffers runs on core_clk, while the return domain that drives its functional write port is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sb_rx.write_gray", "u_core.u_nb_rx.write_gray", "u_core.u_dram_io.post_write_gray", "u_core.u_dram_io.post_write_count[2]", "u_core.u_dram_io.done_write_gray", "u_core.u_dram_io.done_write_count[2]"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; synthesis merges the top bit of each Gray pointer with the same bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dram_io.return_calibrated"]
reason = "calibration status of the return domain, a level that changes once per calibration, into two-flop synchronizers on the rising and on the falling core_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.return_hold"]
reason = "the return-path hold, a core_clk level of sixteen cycles, into the first stage of the return domain's reset synchronizer, whose two dram_rclk stages assert and release the return reset on a dram_rclk edge, so the read-return buffer's port A changes only after an edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.bist_mode", "u_core.sb_retrain_hold", "u_core.nb_retrain_hold"]
modes = ["func"]
reason = "a chip reset, the BIST select and a retrain hold assert the reset of the domains they stop at once and release it through each domain's own reset synchronizer; what these domains hold is not used after such a reset, since a chip reset and BIST restart the function and a retrain discards the receive FIFO and trains the link again"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sb_rx.g_entry[*].stored", "u_core.u_nb_rx.g_entry[*].stored"]
reason = "receive FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dram_io.post_storage"]
reason = "read-slot FIFO words, read in the return domain only while the synchronized post pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dram_io.done_storage"]
reason = "completion FIFO words, read in the core domain only while the synchronized done pointer shows them written"

[[crossing]]
scheme = "static"
from = ["module_id"]
reason = "board strap, fixed while the module is powered and sampled once in the first cycle after reset"

[[crossing]]
scheme = "static"
from = ["u_core.bist_address", "u_core.bist_pattern", "u_core.u_mbist.*"]
modes = ["func"]
reason = "BIST registers and the controls they drive into the read buffers' port A, idle at their reset values in functional mode, where port A runs on dram_rclk"

[[crossing]]
scheme = "qualified"
from = ["core_dram_dq_out", "core_dram_dq_oe"]
to = ["u_core.u_dram_io.capture"]
reason = "write data looped back through the bidirectional dram_dq pads; the capture register is clocked only in the beats of a posted read and during calibration, by a clock gate enabled from the synchronized post pointer and the slot counter, and the scheduler's bus spacing keeps dram_dq_oe low in every read beat, so outside calibration the loopback is never captured; during calibration a captured write beat cannot complete the eight-beat pattern match"

# Board loads on the outside pins of the output and bidirectional pads
[[timing.macro_pin]]
name = ["u_pad_sb_tx_clk/pad", "u_pad_sb_tx_data_*/pad", "u_pad_nb_tx_clk/pad", "u_pad_nb_tx_data_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "16 mA output pads into the link's and tester's 5 pF: the pad's Liberty capacitance limit (0.7 to 2.6 pF) lies below any board load, while its timing tables reach 15 pF, so the pin is held to the constraints' load and the tables"

[[timing.macro_pin]]
name = ["u_pad_dram_clk/pad", "u_pad_dram_cke/pad", "u_pad_dram_cs_n_*/pad", "u_pad_dram_ras_n/pad", "u_pad_dram_cas_n/pad", "u_pad_dram_we_n/pad", "u_pad_dram_ba_*/pad", "u_pad_dram_addr_*/pad", "u_pad_dram_dqm/pad"]
reason = "30 mA output pads into the SDRAM's 10 pF: the pad's Liberty capacitance limit lies below the board load, while its timing tables reach 30 pF, so the pin is held to the constraints' load and the tables"

[[timing.macro_pin]]
name = ["u_pad_dram_dq_*/pad"]
reason = "30 mA bidirectional pads into the SDRAM's 10 pF: the pad's Liberty capacitance limit lies below the board load, while its timing tables reach 10 pF, so the pin is held to the constraints' load and the tables"
