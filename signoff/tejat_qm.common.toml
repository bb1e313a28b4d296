# Settings that the layouts of tejat_qm share: the fresh implementation and the functional ECO of release 1.1
design = "designs/tejat_qm.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/tejat_qm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tejat_qm.shift.sdc"]

# SRAM macros inside the slice; the kit has no model of the 64x256 one
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# inputs that the top never reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, whose bits 1 and 0 are ignored (Tejat-QM interface, Register port)"

# lines and branches that no run of the testbench can reach (Tejat-QM testbench coverage)
[[coverage.exclude]]
module = "queue_table"
text = ["a1_need_link && a2_need_link) begin", "a3_need_link && a1_valid && a1_pop) begin"]
reason = "guards of two assertions on a pop in A1 beside a pop in A2 or A3; the dequeue engine leaves at least four cycles between pops, so neither guard can hold"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; in shift the tester drives rst_n on the core shift clock, and mgmt_rst_n, which reaches both clocks' registers, is bounded to one core period from its pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_level*", "u_reg_block.ack_level*"]
reason = "the four-phase register handshake, whose request and acknowledge levels each pass a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.cross_write*", "u_reg_block.cross_addr*", "u_reg_block.cross_wdata*", "u_reg_block.ack_rdata*"]
reason = "held by the side that sends them while its request or acknowledge level is high, and taken only once the synchronized level is seen"
