# Release 1.5 connection list on release 1.4's routed zbp_top (6_final.odb)
# Written by hand on release 1.4's netlist; make eco-patched applies it and
# the proof in make eco-route checks the result against the revised RTL.
#
# kind  instance                    pin   net                -- what it replaces

# Table write held: the parser's ready becomes cfg_wr_ready, or !table_busy
# for a table address. u_cfg/_193_ is is_table, u_cfg/_195_ is
# !(pass_pending | reload_busy), and a table address never meets the other
# hold terms, so the write enables and STATUS bit 1 inside zbp_cfg stay.
use   spare_050_mux2_1_1          A0    cfg_wr_ready       -- tie; input 0: release 1.4's ready for every other address
use   spare_050_mux2_1_1          A1    u_cfg/_195_        -- tie; input 1: no pass pending and no reload running
use   spare_050_mux2_1_1          S     u_cfg/_193_        -- tie; select: is_table, the address is TVIEW or TCHAN
use   spare_050_mux2_1_1          X     eco_cfg_wr_ready   -- unconnected output; drives the revised ready
move  u_pkt_parse/_105_           A1    eco_cfg_wr_ready   -- cfg_wr_ready; the parser's CONFIG_DATA take term reads the revised ready

# IDCODE version 1 to 2: bit 28 captures 0 and bit 29 captures 1
# Bit 28's a21o loads a 1 on an IDCODE capture and bit 29's nor2b a 0, so
# the two gates trade their shift inputs and the two flops trade gates.
move  u_tap/_234_                 A1    u_tap/dr\[30\]     -- u_tap/dr\[29\]; the a21o now shifts dr[30] into bit 29
move  u_tap/_223_                 B_N   u_tap/dr\[29\]     -- u_tap/dr\[30\]; the nor2b now shifts dr[29] into bit 28
move  u_tap/dr\[28\]$_DFF_PN0_    D     u_tap/_024_        -- u_tap/_023_; bit 28 takes the nor2b, capture 0
move  u_tap/dr\[29\]$_DFF_PN0_    D     u_tap/_023_        -- u_tap/_024_; bit 29 takes the a21o, capture 1
