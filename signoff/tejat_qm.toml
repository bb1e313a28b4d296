include = "signoff/tejat_qm.limits.toml"
design = "designs/tejat_qm.json"
patience = 3

[files]
synth = "build/tejat_qm/1_synth.v"
def = "build/tejat_qm/6_final.def"
gds = "build/tejat_qm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tejat_qm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tejat_qm.shift.sdc"]

# hardened slice, placed six times
[[macro]]
name = "qm_slice"
lef = "build/qm_slice/views/qm_slice.lef"
gds = "build/qm_slice/6_final.gds"
lib = { slow = "build/qm_slice/views/qm_slice.ss.lib", typical = "build/qm_slice/views/qm_slice.tt.lib", fast = "build/qm_slice/views/qm_slice.ff.lib" }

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
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_level*", "u_reg_block.ack_level*"]
reason = "the four-phase register handshake, whose request and acknowledge levels each pass a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.cross_write*", "u_reg_block.cross_addr*", "u_reg_block.cross_wdata*", "u_reg_block.ack_rdata*"]
reason = "held by the side that sends them while its request or acknowledge level is high, and taken only once the synchronized level is seen"

# Bumps on M9, one 40 um array for each rail, VSS set off by half a pitch in both directions. The points stand on a
# plain grid from the die's corner until the top's power grid exists; they must then move onto its M9 straps under
# the bump pads.
[power.sources]
VDD = [
  ["M9", 20, 20], ["M9", 60, 20], ["M9", 100, 20], ["M9", 140, 20], ["M9", 180, 20], ["M9", 220, 20], ["M9", 260, 20], ["M9", 300, 20], ["M9", 340, 20], ["M9", 380, 20], ["M9", 420, 20], ["M9", 460, 20], ["M9", 500, 20], ["M9", 540, 20], ["M9", 580, 20], ["M9", 620, 20], ["M9", 660, 20], ["M9", 700, 20], ["M9", 740, 20], ["M9", 780, 20], ["M9", 820, 20],
  ["M9", 20, 60], ["M9", 60, 60], ["M9", 100, 60], ["M9", 140, 60], ["M9", 180, 60], ["M9", 220, 60], ["M9", 260, 60], ["M9", 300, 60], ["M9", 340, 60], ["M9", 380, 60], ["M9", 420, 60], ["M9", 460, 60], ["M9", 500, 60], ["M9", 540, 60], ["M9", 580, 60], ["M9", 620, 60], ["M9", 660, 60], ["M9", 700, 60], ["M9", 740, 60], ["M9", 780, 60], ["M9", 820, 60],
  ["M9", 20, 100], ["M9", 60, 100], ["M9", 100, 100], ["M9", 140, 100], ["M9", 180, 100], ["M9", 220, 100], ["M9", 260, 100], ["M9", 300, 100], ["M9", 340, 100], ["M9", 380, 100], ["M9", 420, 100], ["M9", 460, 100], ["M9", 500, 100], ["M9", 540, 100], ["M9", 580, 100], ["M9", 620, 100], ["M9", 660, 100], ["M9", 700, 100], ["M9", 740, 100], ["M9", 780, 100], ["M9", 820, 100],
  ["M9", 20, 140], ["M9", 60, 140], ["M9", 100, 140], ["M9", 140, 140], ["M9", 180, 140], ["M9", 220, 140], ["M9", 260, 140], ["M9", 300, 140], ["M9", 340, 140], ["M9", 380, 140], ["M9", 420, 140], ["M9", 460, 140], ["M9", 500, 140], ["M9", 540, 140], ["M9", 580, 140], ["M9", 620, 140], ["M9", 660, 140], ["M9", 700, 140], ["M9", 740, 140], ["M9", 780, 140], ["M9", 820, 140],
  ["M9", 20, 180], ["M9", 60, 180], ["M9", 100, 180], ["M9", 140, 180], ["M9", 180, 180], ["M9", 220, 180], ["M9", 260, 180], ["M9", 300, 180], ["M9", 340, 180], ["M9", 380, 180], ["M9", 420, 180], ["M9", 460, 180], ["M9", 500, 180], ["M9", 540, 180], ["M9", 580, 180], ["M9", 620, 180], ["M9", 660, 180], ["M9", 700, 180], ["M9", 740, 180], ["M9", 780, 180], ["M9", 820, 180],
  ["M9", 20, 220], ["M9", 60, 220], ["M9", 100, 220], ["M9", 140, 220], ["M9", 180, 220], ["M9", 220, 220], ["M9", 260, 220], ["M9", 300, 220], ["M9", 340, 220], ["M9", 380, 220], ["M9", 420, 220], ["M9", 460, 220], ["M9", 500, 220], ["M9", 540, 220], ["M9", 580, 220], ["M9", 620, 220], ["M9", 660, 220], ["M9", 700, 220], ["M9", 740, 220], ["M9", 780, 220], ["M9", 820, 220],
  ["M9", 20, 260], ["M9", 60, 260], ["M9", 100, 260], ["M9", 140, 260], ["M9", 180, 260], ["M9", 220, 260], ["M9", 260, 260], ["M9", 300, 260], ["M9", 340, 260], ["M9", 380, 260], ["M9", 420, 260], ["M9", 460, 260], ["M9", 500, 260], ["M9", 540, 260], ["M9", 580, 260], ["M9", 620, 260], ["M9", 660, 260], ["M9", 700, 260], ["M9", 740, 260], ["M9", 780, 260], ["M9", 820, 260],
  ["M9", 20, 300], ["M9", 60, 300], ["M9", 100, 300], ["M9", 140, 300], ["M9", 180, 300], ["M9", 220, 300], ["M9", 260, 300], ["M9", 300, 300], ["M9", 340, 300], ["M9", 380, 300], ["M9", 420, 300], ["M9", 460, 300], ["M9", 500, 300], ["M9", 540, 300], ["M9", 580, 300], ["M9", 620, 300], ["M9", 660, 300], ["M9", 700, 300], ["M9", 740, 300], ["M9", 780, 300], ["M9", 820, 300],
  ["M9", 20, 340], ["M9", 60, 340], ["M9", 100, 340], ["M9", 140, 340], ["M9", 180, 340], ["M9", 220, 340], ["M9", 260, 340], ["M9", 300, 340], ["M9", 340, 340], ["M9", 380, 340], ["M9", 420, 340], ["M9", 460, 340], ["M9", 500, 340], ["M9", 540, 340], ["M9", 580, 340], ["M9", 620, 340], ["M9", 660, 340], ["M9", 700, 340], ["M9", 740, 340], ["M9", 780, 340], ["M9", 820, 340],
  ["M9", 20, 380], ["M9", 60, 380], ["M9", 100, 380], ["M9", 140, 380], ["M9", 180, 380], ["M9", 220, 380], ["M9", 260, 380], ["M9", 300, 380], ["M9", 340, 380], ["M9", 380, 380], ["M9", 420, 380], ["M9", 460, 380], ["M9", 500, 380], ["M9", 540, 380], ["M9", 580, 380], ["M9", 620, 380], ["M9", 660, 380], ["M9", 700, 380], ["M9", 740, 380], ["M9", 780, 380], ["M9", 820, 380],
  ["M9", 20, 420], ["M9", 60, 420], ["M9", 100, 420], ["M9", 140, 420], ["M9", 180, 420], ["M9", 220, 420], ["M9", 260, 420], ["M9", 300, 420], ["M9", 340, 420], ["M9", 380, 420], ["M9", 420, 420], ["M9", 460, 420], ["M9", 500, 420], ["M9", 540, 420], ["M9", 580, 420], ["M9", 620, 420], ["M9", 660, 420], ["M9", 700, 420], ["M9", 740, 420], ["M9", 780, 420], ["M9", 820, 420],
  ["M9", 20, 460], ["M9", 60, 460], ["M9", 100, 460], ["M9", 140, 460], ["M9", 180, 460], ["M9", 220, 460], ["M9", 260, 460], ["M9", 300, 460], ["M9", 340, 460], ["M9", 380, 460], ["M9", 420, 460], ["M9", 460, 460], ["M9", 500, 460], ["M9", 540, 460], ["M9", 580, 460], ["M9", 620, 460], ["M9", 660, 460], ["M9", 700, 460], ["M9", 740, 460], ["M9", 780, 460], ["M9", 820, 460],
  ["M9", 20, 500], ["M9", 60, 500], ["M9", 100, 500], ["M9", 140, 500], ["M9", 180, 500], ["M9", 220, 500], ["M9", 260, 500], ["M9", 300, 500], ["M9", 340, 500], ["M9", 380, 500], ["M9", 420, 500], ["M9", 460, 500], ["M9", 500, 500], ["M9", 540, 500], ["M9", 580, 500], ["M9", 620, 500], ["M9", 660, 500], ["M9", 700, 500], ["M9", 740, 500], ["M9", 780, 500], ["M9", 820, 500],
]
VSS = [
  ["M9", 40, 40], ["M9", 80, 40], ["M9", 120, 40], ["M9", 160, 40], ["M9", 200, 40], ["M9", 240, 40], ["M9", 280, 40], ["M9", 320, 40], ["M9", 360, 40], ["M9", 400, 40], ["M9", 440, 40], ["M9", 480, 40], ["M9", 520, 40], ["M9", 560, 40], ["M9", 600, 40], ["M9", 640, 40], ["M9", 680, 40], ["M9", 720, 40], ["M9", 760, 40], ["M9", 800, 40],
  ["M9", 40, 80], ["M9", 80, 80], ["M9", 120, 80], ["M9", 160, 80], ["M9", 200, 80], ["M9", 240, 80], ["M9", 280, 80], ["M9", 320, 80], ["M9", 360, 80], ["M9", 400, 80], ["M9", 440, 80], ["M9", 480, 80], ["M9", 520, 80], ["M9", 560, 80], ["M9", 600, 80], ["M9", 640, 80], ["M9", 680, 80], ["M9", 720, 80], ["M9", 760, 80], ["M9", 800, 80],
  ["M9", 40, 120], ["M9", 80, 120], ["M9", 120, 120], ["M9", 160, 120], ["M9", 200, 120], ["M9", 240, 120], ["M9", 280, 120], ["M9", 320, 120], ["M9", 360, 120], ["M9", 400, 120], ["M9", 440, 120], ["M9", 480, 120], ["M9", 520, 120], ["M9", 560, 120], ["M9", 600, 120], ["M9", 640, 120], ["M9", 680, 120], ["M9", 720, 120], ["M9", 760, 120], ["M9", 800, 120],
  ["M9", 40, 160], ["M9", 80, 160], ["M9", 120, 160], ["M9", 160, 160], ["M9", 200, 160], ["M9", 240, 160], ["M9", 280, 160], ["M9", 320, 160], ["M9", 360, 160], ["M9", 400, 160], ["M9", 440, 160], ["M9", 480, 160], ["M9", 520, 160], ["M9", 560, 160], ["M9", 600, 160], ["M9", 640, 160], ["M9", 680, 160], ["M9", 720, 160], ["M9", 760, 160], ["M9", 800, 160],
  ["M9", 40, 200], ["M9", 80, 200], ["M9", 120, 200], ["M9", 160, 200], ["M9", 200, 200], ["M9", 240, 200], ["M9", 280, 200], ["M9", 320, 200], ["M9", 360, 200], ["M9", 400, 200], ["M9", 440, 200], ["M9", 480, 200], ["M9", 520, 200], ["M9", 560, 200], ["M9", 600, 200], ["M9", 640, 200], ["M9", 680, 200], ["M9", 720, 200], ["M9", 760, 200], ["M9", 800, 200],
  ["M9", 40, 240], ["M9", 80, 240], ["M9", 120, 240], ["M9", 160, 240], ["M9", 200, 240], ["M9", 240, 240], ["M9", 280, 240], ["M9", 320, 240], ["M9", 360, 240], ["M9", 400, 240], ["M9", 440, 240], ["M9", 480, 240], ["M9", 520, 240], ["M9", 560, 240], ["M9", 600, 240], ["M9", 640, 240], ["M9", 680, 240], ["M9", 720, 240], ["M9", 760, 240], ["M9", 800, 240],
  ["M9", 40, 280], ["M9", 80, 280], ["M9", 120, 280], ["M9", 160, 280], ["M9", 200, 280], ["M9", 240, 280], ["M9", 280, 280], ["M9", 320, 280], ["M9", 360, 280], ["M9", 400, 280], ["M9", 440, 280], ["M9", 480, 280], ["M9", 520, 280], ["M9", 560, 280], ["M9", 600, 280], ["M9", 640, 280], ["M9", 680, 280], ["M9", 720, 280], ["M9", 760, 280], ["M9", 800, 280],
  ["M9", 40, 320], ["M9", 80, 320], ["M9", 120, 320], ["M9", 160, 320], ["M9", 200, 320], ["M9", 240, 320], ["M9", 280, 320], ["M9", 320, 320], ["M9", 360, 320], ["M9", 400, 320], ["M9", 440, 320], ["M9", 480, 320], ["M9", 520, 320], ["M9", 560, 320], ["M9", 600, 320], ["M9", 640, 320], ["M9", 680, 320], ["M9", 720, 320], ["M9", 760, 320], ["M9", 800, 320],
  ["M9", 40, 360], ["M9", 80, 360], ["M9", 120, 360], ["M9", 160, 360], ["M9", 200, 360], ["M9", 240, 360], ["M9", 280, 360], ["M9", 320, 360], ["M9", 360, 360], ["M9", 400, 360], ["M9", 440, 360], ["M9", 480, 360], ["M9", 520, 360], ["M9", 560, 360], ["M9", 600, 360], ["M9", 640, 360], ["M9", 680, 360], ["M9", 720, 360], ["M9", 760, 360], ["M9", 800, 360],
  ["M9", 40, 400], ["M9", 80, 400], ["M9", 120, 400], ["M9", 160, 400], ["M9", 200, 400], ["M9", 240, 400], ["M9", 280, 400], ["M9", 320, 400], ["M9", 360, 400], ["M9", 400, 400], ["M9", 440, 400], ["M9", 480, 400], ["M9", 520, 400], ["M9", 560, 400], ["M9", 600, 400], ["M9", 640, 400], ["M9", 680, 400], ["M9", 720, 400], ["M9", 760, 400], ["M9", 800, 400],
  ["M9", 40, 440], ["M9", 80, 440], ["M9", 120, 440], ["M9", 160, 440], ["M9", 200, 440], ["M9", 240, 440], ["M9", 280, 440], ["M9", 320, 440], ["M9", 360, 440], ["M9", 400, 440], ["M9", 440, 440], ["M9", 480, 440], ["M9", 520, 440], ["M9", 560, 440], ["M9", 600, 440], ["M9", 640, 440], ["M9", 680, 440], ["M9", 720, 440], ["M9", 760, 440], ["M9", 800, 440],
  ["M9", 40, 480], ["M9", 80, 480], ["M9", 120, 480], ["M9", 160, 480], ["M9", 200, 480], ["M9", 240, 480], ["M9", 280, 480], ["M9", 320, 480], ["M9", 360, 480], ["M9", 400, 480], ["M9", 440, 480], ["M9", 480, 480], ["M9", 520, 480], ["M9", 560, 480], ["M9", 600, 480], ["M9", 640, 480], ["M9", 680, 480], ["M9", 720, 480], ["M9", 760, 480], ["M9", 800, 480],
]
