# CONSTRAINTS AFTER SCAN STITCHING
# The placement stages load 2_floorplan.sdc, which the floorplan stage wrote
# before scan stitching (flow/scan_stitch.tcl, after the first global
# placement) added the lockup latch scan_lockup_0. The functional
# constraints bound the latch's hop into the core_clk flops only where the
# latch exists (constraints/trk_func.sdc, scan section), so that file has no
# bound for it, and the timer takes the hop as a fab_clk to core_clk path
# between edges 2 ps apart. In CI on commit 9525330 the placement repair
# read it as the worst path (-1.437 ns at
# u_packet.u_out_write.g_entry[13].entry_word[20], SCD pin) and stopped
# with the real worst path, u_sequencer.fetch_row[7] to
# u_sequencer.u_rom.g_lanes2.operand_1_code[1], at -1.042 ns. The
# constraints are read again here, on the stitched netlist, before the
# resize stage's repairs; the wire parasitics are set again after them.
sta::clear_sta
read_sdc $::env(TRK_ROOT)/constraints/trk_func.sdc
source $::env(TRK_ROOT)/flow/rc.tcl
if {![llength [get_pins -quiet {scan_lockup_*/Q}]]} {
  error "stitched_sdc: no lockup latch in the stitched netlist"
}
