include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base_eco"             # flow variant under build/flow/results, after the ECO passes

[files]
synth = "build/flow/results/ihp-sg13g2/trk/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/trk/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/trk/$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_shift.sdc"]

# PORTS BEYOND THE LIMITS
# The locked limits give the functional ports in func and the scan ports in
# shift. These entries cover the clocks and resets, the scan ports in func
# (held by case analysis there) and the functional ports in shift, with the
# same drivers, loads and budgets.

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dump_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# REGISTERS THAT SYNTHESIS REMOVES OR MOVES
# The rtl check pairs registers by name. These RTL registers have no partner
# in the netlist, so what they feed is compared over the check's random runs
# instead of by proof. The listed bits of each lane's four stage-1 product
# rows hold the Booth rows' constant sign extension and constant low bits,
# which synthesis folds into constants (the bits missing from run 017's
# synthesized netlist). The lowest block's carry into stage 3
# (stage2_carry_zero[0]) is the constant 0 and is folded likewise. The
# seed table's registered input (seed_input bits 16 to 22) becomes the
# register on the table's address (u_recip_seed.fraction). Bit 0 of the
# ingest power bias is always 1. nco_strobe has no register of its name in
# the synthesized netlist.
[[retimed]]
registers = [
  "u_sequencer.u_datapath.g_lane*.u_lane.stage2_carry_zero[0]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[42]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[43]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[44]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[45]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[46]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[47]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[48]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[49]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[50]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[51]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[52]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[53]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[54]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[55]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[56]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[57]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[58]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[59]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[60]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[61]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[62]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[63]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[64]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[65]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[66]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[67]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[68]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[69]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[70]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[71]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[72]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[73]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum0[74]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[0]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[1]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[2]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[4]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[38]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[39]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[40]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[41]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[42]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[43]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[44]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[45]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[46]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[47]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[48]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[49]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[50]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[51]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[52]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[53]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[54]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[55]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[56]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[57]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[58]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[59]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[60]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[61]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[62]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[63]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[64]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[65]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[66]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[67]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[68]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[69]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[70]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[71]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[72]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[73]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry0[74]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[0]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[1]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[2]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[3]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[4]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[5]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[6]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[7]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[8]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[9]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[10]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[12]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[49]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[50]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[51]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[52]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[53]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[54]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[55]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[56]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[57]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[58]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[59]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[60]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[61]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[62]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[63]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[64]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[65]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[66]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[67]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[68]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[69]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[70]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[71]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[72]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[73]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum1[74]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[0]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[1]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[2]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[3]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[4]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[5]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[6]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[7]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[8]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[9]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[10]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[11]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[12]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[13]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[14]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[15]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[16]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[18]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[50]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[51]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[52]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[53]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[54]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[55]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[56]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[57]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[58]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[59]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[60]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[61]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[62]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[63]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[64]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[65]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[66]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[67]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[68]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[69]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[70]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[71]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[72]",
  "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[73]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_carry1[74]",
  "u_sequencer.u_datapath.seed_input[16]", "u_sequencer.u_datapath.seed_input[17]", "u_sequencer.u_datapath.seed_input[18]",
  "u_sequencer.u_datapath.seed_input[19]", "u_sequencer.u_datapath.seed_input[20]", "u_sequencer.u_datapath.seed_input[21]",
  "u_sequencer.u_datapath.seed_input[22]", "u_ingest.power_bias[0]", "u_sequencer.nco_strobe"]
reason = "constant Booth sign-extension and low bits of the stage-1 product rows, a table's input register moved to its address, a constant bias bit and a strobe with no register of its name after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the fab_clk and core_clk parts of scan chain 0"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "asserts at once and releases through two core_clk flops"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage_1", "u_fab_reset.stage_2"]
modes = ["func"]
reason = "asserts at once and releases through two fab_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_if.u_in_write.write_pointer_gray", "u_fabric_if.u_out_read.read_pointer_gray", "u_packet.u_in_read.read_pointer_gray", "u_packet.u_out_write.write_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_if.u_clear.request", "u_fabric_if.u_clear.acknowledge", "u_packet.u_clear.request", "u_packet.u_clear.acknowledge"]
reason = "four-phase handshake of the FIFO clear, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_if.fab_cut"]
reason = "level set when a FIFO clear begins with an inbound packet unfinished, held through the clear handshake"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_if.u_in_write.g_entry[*].entry_word"]
to = ["u_packet.u_in_read.head_word"]
reason = "inbound FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_packet.u_out_write.g_entry[*].entry_word"]
to = ["u_fabric_if.u_out_read.head_word"]
reason = "outbound FIFO words, read only after the synchronized write pointer shows them"
