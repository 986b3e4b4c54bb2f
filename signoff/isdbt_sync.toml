include = "signoff/isdbt_sync.limits.toml"
design = "design.json"
patience = 4

# another build folder, or a stage of the flow in place of the final
# database while working
[vars]
build = "build"
stage = "8_final"

[files]
synth = "$build/synth/isdbt_sync.v"
odb = "$build/pnr/$stage.odb"
gds = "$build/pnr/8_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# hand-off views, committed from make views
[[rebuilt]]
committed = "views/isdbt_sync.lef"
built = "$build/views/isdbt_sync.lef"

[[rebuilt]]
committed = "views/isdbt_sync_*.lib"
built = "$build/views/isdbt_sync_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/isdbt_sync.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isdbt_sync.sdc"]

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the [[macro]] entry takes the macro's Liberty from the platform, $FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib (and its typ_1p20V_25C and fast_1p32V_m55C files), which gives A_DOUT a max_capacitance of 6.4e-14 in pF, its value in farads, so no load meets it; the SDC holds the pin to 0.064 pF, the limit in the PDK's RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib and the end of the pin's delay tables"

[power]
mode = "func"
workload = "test=workload"
# OpenSTA weighs the macros' A_CLK access energy by independent pin
# probabilities and gives the 16 macros 0.137 mW on the workload, against
# 1.011 mW from their counted reads and writes (run 12, doc/power_summary.rst).
# The difference, 0.055 mW a macro, is added so that the IR drop sees the
# macros' characterized power.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.055

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_tuner.u_fifo.read_gray", "u_tuner.u_fifo.u_write_sync.d"]
reason = "FIFO pointers cross in Gray code, one bit changing per move, into sync_2ff stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_tuner.u_up_sync.d"]
reason = "tuner_run is a level that rises one tuner_clk cycle after the tuner side leaves reset and stays high, taken into clk by a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_tuner.u_fifo.storage"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tuner.u_side_rst.stage1", "u_tuner.u_side_rst.stage2", "u_tuner.u_write_rst.stage1", "u_tuner.u_write_rst.stage2"]
modes = ["func"]
reason = "rst_n clears the tuner side asynchronously and is released there through reset_sync stages on tuner_clk"

[[crossing]]
scheme = "reset"
from = ["tuner_rst_n"]
modes = ["func"]
reason = "tuner_rst_n is asserted asynchronously and released through the reset_sync stages of the tuner side"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from tuner_clk to clk, open on the low phase of tuner_clk"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "in shift both clocks come from the tester's shift clock, and each chain crosses from tuner_clk to clk only through a lockup latch"

[[crossing]]
scheme = "other"
from = ["rst_n", "tuner_rst_n"]
modes = ["shift"]
reason = "test_mode passes both resets straight to the flops, and the tester holds them inactive while the chains shift"

[[coverage.exclude]]
module = "farrow_datapath"
text = ["coefficient = "]
reason = "the Lagrange weight table is a constant function of TAPS and the tap indices; synthesis folds it, and the rows of other FARROW_TAPS values are switched off by the parameter"

[[coverage.exclude]]
module = "farrow_datapath"
text = ["exponent = "]
reason = "the table of Lagrange weight exponents is a constant function of TAPS, folded by synthesis; the rows of other FARROW_TAPS values are switched off by the parameter"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n = test_mode ? arst_n : stage2;"]
reason = "the reset bypass is a scan test-mode path; the functional bench holds test_mode low, and the scan capture check in scripts/scan exercises it"

[[coverage.exclude]]
module = "sram_512x64"
text = ["end else if (~test_mode) begin"]
reason = "the capture register's hold is a scan test-mode path; the functional bench holds test_mode low, and the scan capture check in scripts/scan exercises it"

[[coverage.exclude]]
module = "fft_if"
text = ["end else if (~test_mode) begin"]
reason = "the north capture registers' hold is a scan test-mode path; the functional bench holds test_mode low, and the scan capture check in scripts/scan exercises it"
