# Settings shared by the nominal and fast grades: macros, scan, ports, crossings, structure and faults

# clk_axi is clk_core divided by two outside the block, with rising edges within 0.25 ns of each other at the pins
related_clocks = [["clk_axi", "clk_core"]]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL has the scan ports with scan_out tied low"

# Port budgets in the test modes, as in functional operation
[[timing.port]]
name = ["smp_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["wave_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["wave_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["rec_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["axi_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# Scan chains, a fifth of the scan_clk period, in shift alone: in capture scan_en is low and the chains stand still
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# In functional operation scan_clk reaches only the clock controllers' own synchronizers
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Clock-domain crossings in functional operation

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.write_online", "u_axi_slave.acq_request", "u_acq_bridge.online", "u_acq_bridge.acknowledge", "u_acq_bridge.configured", "u_acq_bridge.ready", "u_acq_bridge.ready_echo", "u_acq_bridge.snapshot_request", "u_acq_bridge.snapshot_acknowledge", "u_core_clock.functional_shut", "u_acq_clock.functional_shut", "u_core_clock.scan_open", "u_acq_clock.scan_open"]
reason = "Gray pointers and the online state of the sample FIFO, the online state and handshake bits of the acquisition bridge and the gate states of the clock controllers, each into a two-stage ha_sync"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en stands still in functional operation; it reaches the test enables of the clock gates and the scan flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_acq_n", "rst_axi_n"]
reason = "each reset is asserted asynchronously and released through the two-stage ha_reset_sync of its domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.second_stage", "u_axi_reset.second_stage"]
reason = "a synchronized reset of one domain clears the first stage of the synchronizer that carries it into another (ha_reset_sense), or the whole of the FIFO's reset synchronizer, so that a pulse of any length is caught and its release is synchronized. The receiving domain's logic takes it from a register of its own clock (other_online, write_online), with two exceptions whose effect doc/interface.rst states under Register access: the clk_axi reset clears u_axi_slave.state, which decodes the EVENTS clear strobes of u_ring.u_scheduler (events, events_clear_last), and each strobe decides only its own flag, so a flag that a write was clearing at that edge is cleared or kept, as by a write lost to the reset; and the clk_core reset clears the status registers that u_axi_slave.axi_rdata takes through the read multiplexer (WINDOWS, TRANSFORM_CYCLES, WRITEBACK_CYCLES, EVENTS and STATUS bits 3 and 7:4), so a read loaded at the clk_axi edge that the reset's fall meets returns any mix of the old bits and 0"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entries"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_slave.hold_data", "u_axi_slave.hold_address", "u_axi_slave.hold_write", "u_axi_slave.acq_request_control"]
reason = "the request words stay still from before the request rises until its acknowledge has crossed back"

[[crossing]]
scheme = "qualified"
from = ["u_acq_bridge.snapshot", "u_acq_bridge.acq_response_data"]
reason = "the answer words stay still from before the acknowledge rises until the next request"

# Crossings in the test modes

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_acq_n", "rst_axi_n"]
reason = "with test_mode high the resets bypass their synchronizers, and the tester holds them high through shift and capture"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_axi_slave.*"]
to = ["u_fft.*", "u_ring.*"]
reason = "in capture the register access runs on scan_clk while the core takes its own two pulses, so the tester captures these paths in separate patterns"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_fft.*", "u_ring.*"]
to = ["u_axi_slave.*"]
reason = "in capture the register access runs on scan_clk while the core takes its own two pulses, so the tester captures these paths in separate patterns"

# Structure

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word aligned, protection is not used, and the writable register bits all lie in byte 0, so these AXI4-Lite inputs have no effect"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "latch"
names = ["u_core_clock.scan_open", "u_acq_clock.scan_open"]
reason = "each clock controller gates scan_clk with a latch that is open while scan_clk is low, and scan_clk must be low or running while test_mode is low so that the latch takes test_mode"

# Faults
# Each patch changes rtl/ at the project's root, and the named bench run must fail on it at either grade.

# Faults of the EVENTS logic, which the standard mutant draw does not reach
[[fault]]
patch = "tests/cases/faults/events_clear_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/events_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/events_axi_reset.patch"
fails = "bench"


# Faults of the crossings of one domain's reset into another
[[fault]]
patch = "tests/cases/faults/stale_acquisition_answer.patch"
fails = "bench:run/test=reset_axi"

[[fault]]
patch = "tests/cases/faults/acquisition_wait_unbounded.patch"
fails = "bench:run/test=reset_axi"

[[fault]]
patch = "tests/cases/faults/core_reset_as_level.patch"
fails = "bench:run/test=reset_core"

# Faults of the register map and the coefficient buffer's cases
[[fault]]
patch = "tests/cases/faults/revision_tie.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/revision_writable.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/coefficient_access_in_round.patch"
fails = "bench:run/test=system60"

[[fault]]
patch = "tests/cases/faults/result_count_without_reset.patch"
fails = "bench:run/test=system60"

[[fault]]
patch = "tests/cases/faults/halt_upper_channels.patch"
fails = "bench:run/test=fll_step"

[[fault]]
patch = "tests/cases/faults/lock_loss_without_step.patch"
fails = "bench:run/test=fll_step"


# Faults of REPORT_WINDOW and the revision bits that name it
[[fault]]
patch = "tests/cases/faults/report_every_clean_window.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/cases/faults/report_one_window_early.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/cases/faults/report_read_zero.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/cases/faults/revision_low_tie.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/cases/faults/report_core_reset_kept.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/cases/faults/report_by_window_count.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_clear_wins.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_clear_held.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_clear_unwired.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_clear_on_any_write.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_clear_by_other_bits.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_clear_without_strobe.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_cleared_by_restart.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/report_axi_reset.patch"
fails = "bench:run/test=axi"

# Faults of the bench's aim at a window close, which must land on the clk_core edge that the clocks give
[[fault]]
patch = "tests/cases/faults/close_one_edge_late.patch"
fails = "bench:run/test=events"

[[fault]]
patch = "tests/cases/faults/close_one_edge_early.patch"
fails = "bench:run/test=events"

# Fault of the ring writer's check of the window that has just closed, which a restart behind it must meet
[[fault]]
patch = "tests/cases/faults/closed_window_unprotected.patch"
fails = "bench:run/test=backpressure"
