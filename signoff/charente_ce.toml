include = ["signoff/charente_ce.limits.toml", "signoff/charente_ce.feed_points.toml"]
design = "design.json"

# the layout's DEF, which make power-signoff points at another stage's routed DEF
[vars]
layout_def = "build/flow/orfs/results/ihp-sg13g2/charente_ce/base/6_final.def"

[files]
synth = "build/flow/synth/charente_ce.v"
def = "$layout_def"
gds = "build/flow/orfs/results/ihp-sg13g2/charente_ce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { TEST_INPUTS_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"

# the design review's P1 and P2: est_ready low across a bin's output window and after a slot's last bin, and the
# first bin of a slot after an idle gap and after a core reset; then slots ended by an early rx_last on each bin
# that differs from 127 in one bit, and a whole slot behind them; then a slot of two and one of eight cells whose
# midambles are cyclic shifts of one code, with every estimate checked against the drawn channels too
[[extra_bench]]
top = "charente_ce_gating_tb"
files = ["tb/charente_ce_gating_tb.sv"]
plusargs = ["+test=output_stall", "+test=idle_gap", "+test=short_slots", "+test=channels2", "+test=channels8"]

# KLayout's extra rule decks run on one core each and take hours on this block (deck 0 about four hours on run 8's
# GDS, where all of them passed apart from this run), and a release run of a design over 10,000 cells leaves them
# out too; the main deck still runs
[decks]
extra_rules = false

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n and presetn are asynchronous pins; each domain takes them only through its own two-stage reset synchronizer (u_core_reset, u_cbridge_reset, u_apb_reset, u_pbridge_reset, u_apb.u_core_up)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode every reset synchronizer passes its pin straight through, so the scan shift controls the resets from the pins; both clocks run at one period there"

# clk side of the bridge reset takes the pclk side's
[[crossing]]
scheme = "synchroniser"
from = ["u_pbridge_reset.stage2_q"]
reason = "the pclk bridge reset enters clk only through the two stages of u_cbridge_reset, so a presetn pulse of any length clears the core's toggles"

# apb request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q"]
reason = "APB request toggle, through u_apb.u_request_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_q"]
reason = "core acknowledge toggle, through u_apb.u_acknowledge_sync into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr_q", "u_apb.hold_wdata_q", "u_apb.hold_write_q"]
reason = "held address, data and direction of a request, stable until the acknowledge returns; the core captures them on core_start, which follows u_apb.u_request_sync. The cell count, smoothing shift and enable reach CTRL this way"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data_q", "u_apb.response_error_q"]
reason = "response held by the core from before the acknowledge toggles until the next request; prdata and pslverr take it after u_apb.u_acknowledge_sync"

# status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_busy_q", "u_apb.status_ready_q", "u_apb.frame_error_q"]
reason = "single-bit status levels for STATUS, each through its own two-stage synchronizer into pclk"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface ignores the two low address bits"

# review findings, each fix undone in a copy of the RTL
[[fault]]
patch = "tests/faults/r1_toggles_own_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r2_bins_by_count.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r2_no_discard_after_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r3_exponent_over_all_cells.patch"
fails = "bench:run/test=extremes"

[[fault]]
patch = "tests/faults/r4_no_sweep.patch"
fails = "bench:run/test=latency1"

[[fault]]
patch = "tests/faults/r4_sweep_writes_nothing.patch"
fails = "bench:run/test=latency1"

[[fault]]
patch = "tests/faults/r5_count_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_live_count.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/r6_return_every_cycle.patch"
fails = "bench:run/test=prof_collide"

[[fault]]
patch = "tests/faults/r6_no_loader_bypass.patch"
fails = "bench:run/test=prof_collide"

[[fault]]
patch = "tests/faults/s1_ready_after_acceptance.patch"
fails = "bench:run/test=prof_collide"

[[fault]]
patch = "tests/faults/s1_no_pending_value.patch"
fails = "bench:run/test=prof_collide"

[[fault]]
patch = "tests/faults/s2_core_reset_async.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_plain_bridge_sync.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_toggles_alone.patch"
fails = "bench:run/test=core_reset"

# memory test faults: a stuck bit of one port's test data, and the fixes of E1 and E2 undone
[[fault]]
patch = "tests/faults/m1_bist_data_stuck.patch"
fails = "bench:run/test=memory_test"

[[fault]]
patch = "tests/faults/e1_no_wait.patch"
fails = "bench:run/test=memory_test"

[[fault]]
patch = "tests/faults/e1_settle_short.patch"
fails = "bench:run/test=memory_test"

[[fault]]
patch = "tests/faults/e2_ready_in_test.patch"
fails = "bench:run/test=memory_test"

# release 2.0 gating faults: the fixes of P1, P2 and P3 undone
[[fault]]
patch = "tests/faults/p1_output_window_only.patch"
command = "make gating-bench"
says = "test=output_stall FAIL"

[[fault]]
patch = "tests/faults/p2_input_bank_on_solver_window.patch"
command = "make gating-bench"
says = "test=idle_gap FAIL"

[[fault]]
patch = "tests/faults/p3_loader_gate_closed_in_reset.patch"
command = "make lockstep-reset"
says = "lockstep: FAIL"

[[fault]]
name = "p3_loader_gate_closed_in_reset_xcheck"
patch = "tests/faults/p3_loader_gate_closed_in_reset.patch"
command = "make reset-xcheck"
says = "xcheck: u_loader.u_unit_gate enable = 0 during the core reset"
