# STATUS.lane_tracked and ID revision 0x01 in metal alone, mapped by hand from eco/rtl.patch onto release 1.3's
# spares. Format: see the specification, section "Spare cells and metal-only changes".
#
# Nets of release 1.3 that the change reads, found in the routed netlist from the registers that synthesis
# named and proved by the equivalence of the variant with the patched RTL:
#   u_tracker.u_fit._01312_   commit enable with reset, table_we & table_write_done & rst_n (loads update_count)
#   u_tracker.u_fit._01327_   hold term with reset, !(table_we & table_write_done) & rst_n (loads commit_index)
#   u_tracker.u_fit.u_loop._0999_, _0959_, _0988_, _2275_   active[0..3] into the loops
#   u_csr._0105_ access & !access_error, the late select of reg_read into the answer
#   u_csr._0032_ !write (the write flop's QN), u_csr._0063_ write
#   u_csr._0169_ addr[5:0] == 6'h02, u_csr._0091_ addr[5:0] != 6'h02, u_csr._0062_ addr[5:0] != 6'h00
#   D nets of u_csr.ack_rdata[0] and [21:18], the answer word after the error and write muxes, and
#   u_csr._0421_, the input of bit 18's last inverter

# FIELD REGISTERS
# SDFHx1 has only QN, so each bit stores the field itself (D = next value, as every flop of the design does)
# and a spare inverter gives it back from QN for the hold term: D = en & rst_n ? active : (!en & rst_n ?
# field : 0). The read terms in csr take QN.
# Lanes 0 and 1 take the cluster beside their active terms, lanes 2 and 3 the one beside the commit enable,
# all on the fit's gated clock. SE and SI stay on their tie nets, so the four flops are not scanned.
gate flop0 SDFHx1 core_clk/u_tracker.u_cg_fit.u_icg near u_tracker.u_fit.u_loop._4301_
gate next0 AO22x1 - near u_tracker.u_fit.u_loop._4301_
gate field0 INVx2 - near u_tracker.u_fit.u_loop._4301_
gate flop1 SDFHx1 core_clk/u_tracker.u_cg_fit.u_icg near u_tracker.u_fit.u_loop._4261_
gate next1 AO22x1 - near u_tracker.u_fit.u_loop._4261_
gate field1 INVx2 - near u_tracker.u_fit.u_loop._4261_
gate flop2 SDFHx1 core_clk/u_tracker.u_cg_fit.u_icg near u_tracker.u_fit._05231_
gate next2 AO22x1 - near u_tracker.u_fit._05231_
gate field2 INVx2 - near u_tracker.u_fit._05231_
gate flop3 SDFHx1 core_clk/u_tracker.u_cg_fit.u_icg near u_tracker.u_fit._05231_
gate next3 AO22x1 - near u_tracker.u_fit._05231_
gate field3 INVx2 - near u_tracker.u_fit._05231_

net eco_lane_tracked_next_0
net eco_lane_tracked_next_1
net eco_lane_tracked_next_2
net eco_lane_tracked_next_3
net eco_lane_tracked_n_0
net eco_lane_tracked_n_1
net eco_lane_tracked_n_2
net eco_lane_tracked_n_3
net eco_lane_tracked_0
net eco_lane_tracked_1
net eco_lane_tracked_2
net eco_lane_tracked_3

connect next0/A1 u_tracker.u_fit._01312_
connect next0/A2 u_tracker.u_fit.u_loop._0999_
connect next0/B1 u_tracker.u_fit._01327_
connect next0/B2 eco_lane_tracked_0
connect next0/Y eco_lane_tracked_next_0
connect flop0/D eco_lane_tracked_next_0
connect flop0/QN eco_lane_tracked_n_0
connect field0/A eco_lane_tracked_n_0
connect field0/Y eco_lane_tracked_0

connect next1/A1 u_tracker.u_fit._01312_
connect next1/A2 u_tracker.u_fit.u_loop._0959_
connect next1/B1 u_tracker.u_fit._01327_
connect next1/B2 eco_lane_tracked_1
connect next1/Y eco_lane_tracked_next_1
connect flop1/D eco_lane_tracked_next_1
connect flop1/QN eco_lane_tracked_n_1
connect field1/A eco_lane_tracked_n_1
connect field1/Y eco_lane_tracked_1

connect next2/A1 u_tracker.u_fit._01312_
connect next2/A2 u_tracker.u_fit.u_loop._0988_
connect next2/B1 u_tracker.u_fit._01327_
connect next2/B2 eco_lane_tracked_2
connect next2/Y eco_lane_tracked_next_2
connect flop2/D eco_lane_tracked_next_2
connect flop2/QN eco_lane_tracked_n_2
connect field2/A eco_lane_tracked_n_2
connect field2/Y eco_lane_tracked_2

connect next3/A1 u_tracker.u_fit._01312_
connect next3/A2 u_tracker.u_fit.u_loop._2275_
connect next3/B1 u_tracker.u_fit._01327_
connect next3/B2 eco_lane_tracked_3
connect next3/Y eco_lane_tracked_next_3
connect flop3/D eco_lane_tracked_next_3
connect flop3/QN eco_lane_tracked_n_3
connect field3/A eco_lane_tracked_n_3
connect field3/Y eco_lane_tracked_3

# READ TERMS
# The answer takes reg_read on an access without error that is not a write, whichever space the address
# is in, so each term is gated as the RTL's reg_read is: access & !access_error & !write & address, and the
# old D net passes unchanged wherever the term is 0. The netlist has a net for access & !access_error
# (u_csr._0105_) but none for a read at one address. That net comes late and lies on the answer's longest
# path, so it takes two buffers beside its driver and enters each bit in its last gate, an AO22 with both
# inputs of the second AND on the old D net. Everything else is decoded early beside the answer flops.
gate select_north BUFx2 - near u_csr._0873_
gate select_south BUFx2 - near u_csr._0873_
gate status_read NAND2x1 - near u_csr.write$_DFFE_PP_
gate id_read NOR2x1 - near u_csr.ack_rdata\[0\]$_DFFE_PP_
gate tracked18 NOR2x1 - near u_csr.ack_rdata\[18\]$_DFFE_PP_
gate tracked19 NOR2x1 - near u_csr.ack_rdata\[19\]$_DFFE_PP_
gate tracked20 NOR2x1 - near u_csr.ack_rdata\[20\]$_DFFE_PP_
gate tracked21 NOR2x1 - near u_csr.ack_rdata\[21\]$_DFFE_PP_

net eco_select_north
net eco_select_south
net eco_status_read_n
net eco_id_read
net eco_status_tracked_18
net eco_status_tracked_19
net eco_status_tracked_20
net eco_status_tracked_21

connect select_north/A u_csr._0105_
connect select_north/Y eco_select_north
connect select_south/A u_csr._0105_
connect select_south/Y eco_select_south
connect status_read/A u_csr._0032_
connect status_read/B u_csr._0169_
connect status_read/Y eco_status_read_n
connect id_read/A u_csr._0063_
connect id_read/B u_csr._0062_
connect id_read/Y eco_id_read
connect tracked18/A eco_status_read_n
connect tracked18/B eco_lane_tracked_n_0
connect tracked18/Y eco_status_tracked_18
connect tracked19/A eco_status_read_n
connect tracked19/B eco_lane_tracked_n_1
connect tracked19/Y eco_status_tracked_19
connect tracked20/A eco_status_read_n
connect tracked20/B eco_lane_tracked_n_2
connect tracked20/Y eco_status_tracked_20
connect tracked21/A eco_status_read_n
connect tracked21/B eco_lane_tracked_n_3
connect tracked21/Y eco_status_tracked_21

# Bit 18's old D net comes from an INVxp33, too weak for an AO22's inputs and the wire to them (-4 ps at
# SS), so there the inverter's input and the term go into a NAND2 pair in its place:
# D = !(old_n & !(select & tracked)) = old | term.
gate read18_term NAND2x1 - near u_csr.ack_rdata\[18\]$_DFFE_PP_
gate read18 NAND2x1 - near u_csr.ack_rdata\[18\]$_DFFE_PP_
gate read19 AO22x1 - near u_csr.ack_rdata\[19\]$_DFFE_PP_
gate read20 AO22x1 - near u_csr.ack_rdata\[20\]$_DFFE_PP_
gate read21 AO22x1 - near u_csr.ack_rdata\[21\]$_DFFE_PP_
gate read_id AO22x1 - near u_csr.ack_rdata\[0\]$_DFFE_PP_

net eco_read18_term_n
net eco_ack_rdata_next_18
net eco_ack_rdata_next_19
net eco_ack_rdata_next_20
net eco_ack_rdata_next_21
net eco_ack_rdata_next_0

connect read18_term/A eco_select_north
connect read18_term/B eco_status_tracked_18
connect read18_term/Y eco_read18_term_n
connect read18/A u_csr._0421_
connect read18/B eco_read18_term_n
connect read18/Y eco_ack_rdata_next_18
move u_csr.ack_rdata\[18\]$_DFFE_PP_/D eco_ack_rdata_next_18

connect read19/A1 eco_select_south
connect read19/A2 eco_status_tracked_19
connect read19/B1 u_csr._0432_
connect read19/B2 u_csr._0432_
connect read19/Y eco_ack_rdata_next_19
move u_csr.ack_rdata\[19\]$_DFFE_PP_/D eco_ack_rdata_next_19

connect read20/A1 eco_select_south
connect read20/A2 eco_status_tracked_20
connect read20/B1 u_csr._0434_
connect read20/B2 u_csr._0434_
connect read20/Y eco_ack_rdata_next_20
move u_csr.ack_rdata\[20\]$_DFFE_PP_/D eco_ack_rdata_next_20

connect read21/A1 eco_select_south
connect read21/A2 eco_status_tracked_21
connect read21/B1 u_csr._0441_
connect read21/B2 u_csr._0441_
connect read21/Y eco_ack_rdata_next_21
move u_csr.ack_rdata\[21\]$_DFFE_PP_/D eco_ack_rdata_next_21

connect read_id/A1 eco_select_north
connect read_id/A2 eco_id_read
connect read_id/B1 u_csr._0137_
connect read_id/B2 u_csr._0137_
connect read_id/Y eco_ack_rdata_next_0
move u_csr.ack_rdata\[0\]$_DFFE_PP_/D eco_ack_rdata_next_0
