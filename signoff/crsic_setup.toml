[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low and uses scan_en only on clock gates"

# REGISTERS THAT SYNTHESIS CHANGES
# Their fan-out is compared by sign-off's random runs instead of a proof.
[[retimed]]
registers = ["gen_lane*.u_lane_rx.offset"]
reason = "Yosys takes the comma offset for a state machine and recodes it one-hot over its ten reachable values (fsm_recode in the synthesis log); codes 10 to 15 are not reachable from reset"

[[retimed]]
registers = ["gen_stream*.u_regenerator.held_length", "gen_stream*.u_regenerator.held_prefix"]
reason = "the held lengths load 2192 or 2208 and 144 or 160 only, so synthesis replaces their constant bits (length 7 and 11, prefix 7 at one) by ties"

[[retimed]]
registers = ["u_regs.hit_global"]
reason = "synthesis moves the address-space term of this flop's input into a synchronous clear and names the flop after the decode it registers (global_listed)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/crsic_sram_64x256_model.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_elastic_buffer.write_gray*_reg", "gen_lane*.u_elastic_buffer.write_count[3]_reg"]
to = ["gen_lane*.u_elastic_buffer.u_write_pointer_sync.stage1*_reg"]
reason = "elastic buffer write pointer in Gray code; synthesis merges its top bit with the binary count's, which is the same bit"

[[crossing]]
scheme = "qualified"
from = ["gen_lane*.u_elastic_buffer.entries*"]
reason = "elastic buffer entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle_reg"]
reason = "request toggle of the ring to core handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write_reg", "u_ring_node.request_address*_reg", "u_ring_node.request_data*_reg"]
reason = "request fields held by the ring node until the core has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.response_toggle_reg"]
reason = "response toggle of the core to ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_status*_reg", "u_regs.response_data*_reg"]
reason = "response fields held by the register file until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage2_reg"]
to = ["u_ring_in_core_sync.stage1_reg"]
reason = "ring reset from the ring's reset synchronizer into core_clk, where it qualifies the register file's access sequence"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_reg"]
to = ["u_core_in_ring_sync.stage1_reg"]
reason = "core reset from the core's reset synchronizer into ring_clk, where it qualifies the ring node's handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "lane_rst_n*"]
to = [
  "u_core_reset_sync.stage*_reg", "u_ring_reset_sync.stage*_reg", "gen_lane*.u_lane_reset_sync.stage*_reg",
  "gen_lane*.u_core_in_lane_reset_sync.stage*_reg", "gen_lane*.u_lane_in_core_reset_sync.stage*_reg"
]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released through a reset synchronizer in each domain whose flops it clears"

# POWER AND IR DROP
# The chip grid above the block is modelled as straps of each rail every 50.4 um, crossing the block's
# M9 straps of that rail; each crossing is a feed point, and the two rails' straps alternate.
[power]
mode = "func"
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram7_64x256 = 3.0
sources.VDD = [
  ["M9", 9.36, 25.20], ["M9", 9.36, 75.60], ["M9", 9.36, 126.00], ["M9", 9.36, 176.40], ["M9", 9.36, 226.80],
  ["M9", 34.56, 25.20], ["M9", 34.56, 75.60], ["M9", 34.56, 126.00], ["M9", 34.56, 176.40], ["M9", 34.56, 226.80],
  ["M9", 59.76, 25.20], ["M9", 59.76, 75.60], ["M9", 59.76, 126.00], ["M9", 59.76, 176.40], ["M9", 59.76, 226.80],
  ["M9", 84.96, 25.20], ["M9", 84.96, 75.60], ["M9", 84.96, 126.00], ["M9", 84.96, 176.40], ["M9", 84.96, 226.80],
  ["M9", 110.16, 25.20], ["M9", 110.16, 75.60], ["M9", 110.16, 126.00], ["M9", 110.16, 176.40], ["M9", 110.16, 226.80],
  ["M9", 135.36, 25.20], ["M9", 135.36, 75.60], ["M9", 135.36, 126.00], ["M9", 135.36, 176.40], ["M9", 135.36, 226.80],
  ["M9", 160.56, 25.20], ["M9", 160.56, 75.60], ["M9", 160.56, 126.00], ["M9", 160.56, 176.40], ["M9", 160.56, 226.80],
  ["M9", 185.76, 25.20], ["M9", 185.76, 75.60], ["M9", 185.76, 126.00], ["M9", 185.76, 176.40], ["M9", 185.76, 226.80],
  ["M9", 210.96, 25.20], ["M9", 210.96, 75.60], ["M9", 210.96, 126.00], ["M9", 210.96, 176.40], ["M9", 210.96, 226.80],
  ["M9", 236.16, 25.20], ["M9", 236.16, 75.60], ["M9", 236.16, 126.00], ["M9", 236.16, 176.40], ["M9", 236.16, 226.80],
  ["M9", 261.36, 25.20], ["M9", 261.36, 75.60], ["M9", 261.36, 126.00], ["M9", 261.36, 176.40], ["M9", 261.36, 226.80],
  ["M9", 286.56, 25.20], ["M9", 286.56, 75.60], ["M9", 286.56, 126.00], ["M9", 286.56, 176.40], ["M9", 286.56, 226.80],
  ["M9", 311.76, 25.20], ["M9", 311.76, 75.60], ["M9", 311.76, 126.00], ["M9", 311.76, 176.40], ["M9", 311.76, 226.80],
]
sources.VSS = [
  ["M9", 6.16, 50.40], ["M9", 6.16, 100.80], ["M9", 6.16, 151.20], ["M9", 6.16, 201.60], ["M9", 6.16, 252.00],
  ["M9", 31.36, 50.40], ["M9", 31.36, 100.80], ["M9", 31.36, 151.20], ["M9", 31.36, 201.60], ["M9", 31.36, 252.00],
  ["M9", 56.56, 50.40], ["M9", 56.56, 100.80], ["M9", 56.56, 151.20], ["M9", 56.56, 201.60], ["M9", 56.56, 252.00],
  ["M9", 81.76, 50.40], ["M9", 81.76, 100.80], ["M9", 81.76, 151.20], ["M9", 81.76, 201.60], ["M9", 81.76, 252.00],
  ["M9", 106.96, 50.40], ["M9", 106.96, 100.80], ["M9", 106.96, 151.20], ["M9", 106.96, 201.60], ["M9", 106.96, 252.00],
  ["M9", 132.16, 50.40], ["M9", 132.16, 100.80], ["M9", 132.16, 151.20], ["M9", 132.16, 201.60], ["M9", 132.16, 252.00],
  ["M9", 157.36, 50.40], ["M9", 157.36, 100.80], ["M9", 157.36, 151.20], ["M9", 157.36, 201.60], ["M9", 157.36, 252.00],
  ["M9", 182.56, 50.40], ["M9", 182.56, 100.80], ["M9", 182.56, 151.20], ["M9", 182.56, 201.60], ["M9", 182.56, 252.00],
  ["M9", 207.76, 50.40], ["M9", 207.76, 100.80], ["M9", 207.76, 151.20], ["M9", 207.76, 201.60], ["M9", 207.76, 252.00],
  ["M9", 232.96, 50.40], ["M9", 232.96, 100.80], ["M9", 232.96, 151.20], ["M9", 232.96, 201.60], ["M9", 232.96, 252.00],
  ["M9", 258.16, 50.40], ["M9", 258.16, 100.80], ["M9", 258.16, 151.20], ["M9", 258.16, 201.60], ["M9", 258.16, 252.00],
  ["M9", 283.36, 50.40], ["M9", 283.36, 100.80], ["M9", 283.36, 151.20], ["M9", 283.36, 201.60], ["M9", 283.36, 252.00],
  ["M9", 308.56, 50.40], ["M9", 308.56, 100.80], ["M9", 308.56, 151.20], ["M9", 308.56, 201.60], ["M9", 308.56, 252.00],
]
