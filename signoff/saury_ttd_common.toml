# What release 1.3's design, its functional change in metal and the 1.25 GHz grade share: macro models, scan,
# crossings, the power workload, the scan ports' delays and the project's faults. signoff/saury_ttd.toml,
# signoff/saury_ttd_lane_tracked.toml and signoff/saury_ttd_1250.toml each add their design, modes, files and
# layout.

# MACROS
# The kit's models of both macros are wrong for this design (writes OR into the old word, and the register
# file's ports differ), so the project's own models stand in.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL declares the ports and ties scan_out low"

# CROSSINGS: RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
modes = ["func", "shift"]
reason = "each domain's reset pin reaches only its own reset_sync, which asserts at once and releases in the domain; in test mode the synchronizer's output is forced high by an OR with test_mode, so scan holds every domain out of reset"

# CROSSINGS: CONVERTER LANES INTO CORE_CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_rx_fifo.write_gray*", "u_lane*.u_rx_fifo.write_count*", "u_lane*.u_rx_fifo.write_run"]
reason = "the write pointer in Gray code, the word toggle on both core_clk edges and the run level, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_rst_sync*.chain*"]
reason = "each lane's released reset is seen by the read side through sync_2ff, which then holds the lane down"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_rx_fifo.store*"]
reason = "FIFO words are read only at slots that the synchronized Gray pointer has passed"

# CROSSINGS: CORE RESET INTO THE OTHER DOMAINS
[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.chain*"]
reason = "each FIFO write side and the ring node see the core reset through sync_2ff"

# CROSSINGS: REGISTER RING AND CSR
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ring_drop"]
reason = "the four-phase request and the sticky drop flag go into core_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.word*"]
to = ["u_csr.*"]
reason = "the access is held stable from before the request rises until the answer is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
reason = "the four-phase answer goes back to ring_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata*", "u_csr.ack_error"]
to = ["u_ring_node.*"]
reason = "the response is held stable from before the answer rises until the request falls"

# POWER
[power]
workload = "test=workload"

# SCAN PORTS IN FUNCTIONAL MODE
# The chains' ports keep a delay in functional mode too, 20% of their chain's period as in shift mode, so the
# first and last flop of each chain stay timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 20]

# FAULTS
# The lanes go down in a core reset and open the fit's gate from the second edge on, so only the
# watch on the gated clocks in the four-state check sees the first edge unknown.
[[fault]]
patch = "tests/faults/fit_gate_no_reset.patch"
command = "make xcheck-rtl THREADS=4"
says = "gated clock unknown at xcheck_tb.dut.u_tracker.u_cg_fit"

# An idle channelizer gets no edge in reset. The simulator takes its unknown gated clock as an edge and
# resets it anyway, so the bench and the output checks pass and only the watch on the gated clocks fails.
[[fault]]
patch = "tests/faults/channelizer_gate_no_reset.patch"
command = "make xcheck-rtl THREADS=4"
says = "gated clock unknown at xcheck_tb.dut.u_tracker.u_cg_channelizer"

# The beam snapshot's RAM gate takes the arbiter's unknown access enable on the first edge in reset, so
# the macro may see an edge there. Both gate watches fail, the one on RAM gates in reset first.
[[fault]]
patch = "tests/faults/ram_gate_no_reset.patch"
command = "make xcheck-rtl THREADS=4"
says = "RAM clock in reset rose at xcheck_tb.dut.u_tracker.u_snapshot4.u_ram.u_ram_gate"

# A RAM gate held open in reset gives the macro a clean, known clock, which the watch for unknown gated
# clocks passes. Only the watch on RAM gates in reset fails. All nine single-port gates rise on the same
# edge, and which one the simulator reports first is its own choice, so the message names none.
[[fault]]
patch = "tests/faults/ram_gate_open_in_reset.patch"
command = "make xcheck-rtl THREADS=4"
says = "RAM clock in reset rose at xcheck_tb.dut."
