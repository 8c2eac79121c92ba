# KEEP_ALL, CONTROL bit 1 (release 2.3), on the spares of release 2.2's routed database.
# Derived from the difference between release 2.2's synthesis and that of eco/rtl.patch. Places
# given with at= are spare clusters along the wire from the track parser to the reassembly, and
# the frame register's cluster, whose clock gate is not the only one within the bound of the
# cells around it.

# CONTROL BIT
# The same D net as bit 1 of the other configuration registers (trk_data[1] and not rst), and
# the control register's clock enable, so the bit loads and resets with ROI_LIST.
cell keep_all flop D=@u_track_in.cfg_radius1[1]$_SDFF_PP0_/D RESET_B=1 Q=eco_keep_all gate.GATE=@u_track_in.u_control_gate.u_cell/GATE gate.SCE=@u_track_in.u_control_gate.u_cell/SCE

# REPEATERS
# Inverters, one a cluster, since each cluster holds two inv_1 and taking one leaves every cell
# within the spares' bound of the other kinds. Two inverters reach the matcher, four the
# reassembly, so both ends see the bit true.
cell keep_all_1 inv_1 at=612,919 A=eco_keep_all Y=eco_keep_all_n1
cell keep_all_2 inv_1 at=1164,881 A=eco_keep_all_n1 Y=eco_keep_all_p2
cell keep_all_3 inv_1 at=1709,987 A=eco_keep_all_p2 Y=eco_keep_all_n3
cell keep_all_4 inv_1 at=2245,960 A=eco_keep_all_n3 Y=eco_keep_all_p4

# MATCHER
# frame_keep_all loads with each frame's first word, the clock enable being hs_valid and
# hs_first (_31133_), and dec_over takes it as an OR term.
cell frame_keep_all flop at=1626,741 D=eco_keep_all_p2 RESET_B=1 Q=eco_frame_keep_all gate.GATE=@_31133_/X gate.SCE=@u_hit_match.u_load_gate.u_cell/SCE
cell over_keep_n nor2_1 A=@u_hit_match.dec_over$_DFF_P_/D B=eco_frame_keep_all Y=eco_over_keep_n
cell over_keep inv_1 A=eco_over_keep_n Y=eco_over_keep
connect u_hit_match.dec_over$_DFF_P_/D eco_over_keep

# REASSEMBLY
# Bit 60 of the pushed item is flag 4 of header word 2. _34521_ gives "kind is not header item B",
# and for header item B the old bit is 0, so a multiplexer on the kind adds KEEP_ALL there alone.
cell flag_keep_all mux2 at=2589,950 A0=eco_keep_all_p4 A1=@u_reassembly.g_fifo_entry[0].data[60]$_DFF_P_/D S=@_34521_/X X=eco_push_flag4
connect u_reassembly.g_fifo_entry[0].data[60]$_DFF_P_/D eco_push_flag4
connect u_reassembly.g_fifo_entry[1].data[60]$_DFF_P_/D eco_push_flag4
connect u_reassembly.g_fifo_entry[2].data[60]$_DFF_P_/D eco_push_flag4
connect u_reassembly.g_fifo_entry[3].data[60]$_DFF_P_/D eco_push_flag4
