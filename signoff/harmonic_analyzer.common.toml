# Settings shared by the configurations of releases 2.1 and 2.2: modes, macros, scan, ports, crossings and structure

# clk_axi is clk_core divided by two outside the block, with aligned rising edges
related_clocks = [["clk_axi", "clk_core"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_axi_slave.acq_request", "u_acq_bridge.acknowledge", "u_acq_bridge.configured", "u_acq_bridge.ready", "u_acq_bridge.ready_echo", "u_acq_bridge.snapshot_request", "u_acq_bridge.snapshot_acknowledge", "u_core_clock.functional_shut", "u_acq_clock.functional_shut", "u_core_clock.scan_open", "u_acq_clock.scan_open"]
reason = "Gray pointers of the sample FIFO, handshake bits of the acquisition bridge and the gate states of the clock controllers, each into a two-stage ha_sync"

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
from = ["u_core_reset.second_stage", "u_axi_reset.second_stage", "u_sample_fifo.u_read_reset_sync.data_out"]
reason = "a synchronized reset of one domain clears the synchronizers that carry it into another"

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
from = ["u_sample_fifo.u_read_reset_sync.data_out"]
reason = "with test_mode high the FIFO's reset synchronizer passes rst_acq_n, which the tester holds high through shift and capture, so the reset state that crosses to clk_core stands still"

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
reason = "each clock controller gates scan_clk with a latch that is open while scan_clk is low"
