include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"                 # flow variant under build/flow/results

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
# instead of by proof. Stage-1 sum bits 50 to 74 of each lane hold the Booth
# rows' constant sign extension, which synthesis folds into constants. The
# seed table's registered input (seed_input bits 16 to 22) becomes the
# register on the table's address (u_recip_seed.fraction). Bit 0 of the
# ingest power bias is always 1. nco_strobe has no register of its name in
# the synthesized netlist.
[[retimed]]
registers = ["u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[50]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[51]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[52]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[53]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[54]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[55]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[56]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[57]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[58]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[59]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[60]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[61]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[62]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[63]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[64]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[65]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[66]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[67]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[68]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[69]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[70]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[71]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[72]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[73]", "u_sequencer.u_datapath.g_lane*.u_lane.stage1_sum[74]",
  "u_sequencer.u_datapath.seed_input[16]", "u_sequencer.u_datapath.seed_input[17]", "u_sequencer.u_datapath.seed_input[18]",
  "u_sequencer.u_datapath.seed_input[19]", "u_sequencer.u_datapath.seed_input[20]", "u_sequencer.u_datapath.seed_input[21]",
  "u_sequencer.u_datapath.seed_input[22]", "u_ingest.power_bias[0]", "u_sequencer.nco_strobe"]
reason = "constant Booth sign-extension bits, a table's input register moved to its address, a constant bias bit and a strobe with no register of its name after synthesis"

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
