# Settings that the layouts of qm_slice share: the fresh implementation and the functional ECO of release 1.1
design = "designs/qm_slice.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/qm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice.shift.sdc"]

# SRAM macros; the kit has no model of the 64x256 one
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# inputs that the slice never reads
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, whose bits 1 and 0 are ignored (Tejat-QM interface, Register port)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable slice register has these bits, and writes to unlisted bits are ignored (Tejat-QM interface, Register map); counters clear on a write of any value"

[[allow]]
what = "unread_input"
names = ["s2m_ndr_tag[0]", "s2m_ndr_tag[1]", "s2m_ndr_tag[2]", "s2m_ndr_tag[10]", "s2m_ndr_tag[11]", "s2m_drs_tag[7]", "s2m_drs_tag[8]", "s2m_drs_tag[9]", "s2m_drs_tag[10]", "s2m_drs_tag[11]"]
reason = "a write completion is matched by its write-tracker entry (tag bits 9 to 3) and a read by its reorder slot (bits 6 to 0), with bit 12 telling them apart; the other bits of the slice's own tag come back as the slice sent them and are not needed"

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

# slice port budgets outside the slice (Tejat-QM slice port budgets, Budgets)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.01, 0.62]
output_ns = [-0.01, 0.645]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.01, 0.62]
output_ns = [-0.01, 0.645]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m2s_*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s2m_*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.01, 2.4]
output_ns = [-0.01, 2.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.01, 2.4]
output_ns = [-0.01, 2.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"                         # scan and test ports in func; test controls and station ports in shift
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
