# CHANGE OF FUNCTION
# B1's change in spare kinds, on the nets of the second revision's routed
# database. A net is given as net:NAME, as the net on an existing pin
# (pin:INSTANCE/PIN) or as new:GATE, the output of a gate of the change
# (a flop's output is QN). An input left out stays on its tie net, so that an
# OA21 with one OR input tied low is an AND gate. Each cluster takes one
# spare group near the pins that it taps.

# CONFIGURATION REGISTERS
# SKIP_PARSE_ERR is written and cleared as CTRL.run is, from the same update
# term (_064478_: a CTRL write, or the engine reset), beside that register.
# The write data is gated with the engine reset (net22784, a leaf of its
# tree) beside its register, which lies far off. The CTRL read takes the bit in at bit 1 when cmd_addr[4:2] is
# zero and the access is a register read (_052635_ low), and the INFO read
# turns version 0x01 into 0x02: bit 9 is set, and bit 8 is cleared by
# gating the register's old data (_071141_), whose net then keeps a load
# and needs no other wire. The read gates sit beside the read data and
# address registers and decode the address from the registers' outputs,
# because the decode's own inverters, 20 um off, drove their nets past the
# slew limit, and so did a spare AO21 over the 40 um between the groups.
set b1_write {
  skip_data       nor2x1  {A pin:u_config.cmd_wdata\[1\]$_DFFE_PP_/QN B net:net22784}
}
set b1_config {
  skip_hold       nor2x1  {A net:_064478_ B new:skip_n}
  skip_next       ao21x1  {A1 net:_064478_ A2 new:skip_data B new:skip_hold}
  skip_n          sdfhx1  {D new:skip_next}
  skip            invx2   {A new:skip_n}
}
set b1_read {
  address4        invx2   {A pin:u_config.cmd_addr\[4\]$_DFFE_PP_/QN}
  address3        invx2   {A pin:u_config.cmd_addr\[3\]$_DFFE_PP_/QN}
  ctrl_read_addr  nor2x1  {A net:_052635_ B new:address4}
  addr_low        oa21x2  {A1 pin:u_config.cmd_addr\[3\]$_DFFE_PP_/QN B pin:u_config.cmd_addr\[2\]$_DFFE_PP_/QN}
  ctrl_read_bit   oa21x2  {A1 new:addr_low B new:skip}
  ctrl_data       ao21x1  {A1 new:ctrl_read_addr A2 new:ctrl_read_bit B net:_072616_}
  info_addr_n     nand2x1 {A new:address3 B pin:u_config.cmd_addr\[4\]$_DFFE_PP_/QN}
  info_read       nor2x1  {A net:_052635_ B new:info_addr_n}
  info_bit9       ao21x1  {A1 new:info_read A2 pin:u_config.cmd_addr\[2\]$_DFFE_PP_/QN B net:_072975_}
  info_select_n   nand2x1 {A new:info_read B pin:u_config.cmd_addr\[2\]$_DFFE_PP_/QN}
  info_bit8       oa21x2  {A1 net:_071141_ B new:info_select_n}
}
set b1_read_moves {
  u_config.bus_rdata\[1\]$_DFFE_PP_/D new:ctrl_data
  u_config.bus_rdata\[9\]$_DFFE_PP_/D new:info_bit9
  u_config.bus_rdata\[8\]$_DFFE_PP_/D new:info_bit8
}

# MODIFIER
# Each result-buffer entry keeps its header's parse skip in a spare flop,
# set on the enable of the entry's own clock gate. The parse flags are taken
# where they enter the entries' registers (_045112_, _045351_). The edit
# start's selects (_112922_, _120028_) take each entry's parse skip beside
# its timeout flag through an AND gate on that input, which keeps the gates
# off the late packet-number path, and the select of out_meta[63]
# (_124229_) takes the leaving entry's parse skip beside its timeout and
# fault term (_051542_). The entries' enables are tapped where they
# enter the clock gates' repeaters (net11151, net40940). Entry 1's flop
# comes from the next group: the two flops of one group have their outputs
# within 1 um, so that one of the two nets would be routed again whole, and
# each has an M1-M2 via that reaches past its pins. The gates that entry 1's
# flop drives sit beside it, since its output took 110 ps over the 22 um.
set b1_modifier {
  parse_skip      oa21x2  {A1 net:_045112_ A2 net:_045351_ B new:skip}
  entry0_hold     nor2x1  {A net:net11151 B new:entry0_skip_n}
  entry0_next     ao21x1  {A1 net:net11151 A2 new:parse_skip B new:entry0_hold}
  entry0_skip_n   sdfhx1  {D new:entry0_next}
}
set b1_entry1 {
  entry1_hold     nor2x1  {A net:net40940 B new:entry1_skip_n}
  entry1_next     ao21x1  {A1 net:net40940 A2 new:parse_skip B new:entry1_hold}
  entry1_skip_n   sdfhx1  {D new:entry1_next}
  edit1_keep      oa21x2  {A1 pin:u_modifier.entry_flags\[10\]$_DFFE_PP_/QN B new:entry1_skip_n}
  out_skip1       nor2x1  {A net:net37539 B new:entry1_skip_n}
}
set b1_modifier_moves {}

# EDIT START AND EGRESS
# Beside the timeout flags' registers: the edit start's AND gates, the
# leaving entry's parse skip by the packet number's low bit (_029904_, and
# its complement net37539)
set b1_egress {
  edit0_keep      oa21x2  {A1 pin:u_modifier.entry_flags\[4\]$_DFFE_PP_/QN B new:entry0_skip_n}
  out_skip0       nor2x1  {A net:_029904_ B new:entry0_skip_n}
  out_skip        ao21x1  {A1 new:out_skip0 A2 new:out_skip0 B new:out_skip1}
  out_flag        ao21x1  {A1 new:out_skip A2 new:out_skip B net:_051542_}
}
set b1_egress_moves {
  _112922_/A1 new:edit0_keep
  _120028_/A2 new:edit1_keep
  _124229_/A1 new:out_flag
}

# REGISTERS
# A spare flop that takes a register of the change takes that register's
# name as well, as the synthesized RTL gives it, so that equivalence pairs
# the two.
set b1_registers {
  skip_n        {u_config.skip_parse_err$_DFFE_PP_}
  entry0_skip_n {u_modifier.entry_parse_skip\[0\]$_DFFE_PP_}
  entry1_skip_n {u_modifier.entry_parse_skip\[1\]$_DFFE_PP_}
}

# CLUSTERS
# Each cluster takes the spare group nearest the pins that it taps, except
# where named here. The edit start's and the egress's gates share group 19
# with the capture, beside the timeout flags' registers and out_meta[63]'s
# select. In group 18, 20 um away, the packet number's inverter drove its
# net past the 100 ps limit.
set b1_clusters [list \
  write $b1_write {} \
  config $b1_config {} \
  read $b1_read $b1_read_moves \
  modifier $b1_modifier $b1_modifier_moves \
  entry1 $b1_entry1 {} \
  egress $b1_egress $b1_egress_moves]
set b1_groups {write 32 entry1 18 egress 19}
