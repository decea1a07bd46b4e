# CHANGE OF FUNCTION
# B1's change in spare kinds, on the nets of the second revision's routed
# database. A net is given as net:NAME, as the net on an existing pin
# (pin:INSTANCE/PIN) or as new:GATE, the output of a gate of the change
# (a flop's output is QN). An input left out stays on its tie net, so that an
# OA21 with one OR input tied low is an AND gate. Each cluster takes one
# spare group near the pins that it taps.

# CONFIGURATION REGISTERS
# SKIP_PARSE_ERR is written and cleared as CTRL.run is, from the same update
# term (_050188_: a CTRL write, or the engine reset). The engine reset is
# taken behind rebuffer2311: repair put an inverter pair after the register,
# so _036241_, the reset in synthesis, is its complement here. The CTRL read
# takes the bit in at bit 1, and the INFO read turns version 0x01 into 0x02:
# bit 9 is set, and bit 8 is cleared by gating the register's old data
# (_084539_), whose net then keeps a load and needs no other wire.
set b1_config {
  skip_data       nor2x1  {A pin:u_config.cmd_wdata\[1\]$_DFFE_PP_/QN B pin:rebuffer2311/Y}
  skip_hold       nor2x1  {A net:_050188_ B new:skip_n}
  skip_next       ao21x1  {A1 net:_050188_ A2 new:skip_data B new:skip_hold}
  skip_n          sdfhx1  {D new:skip_next}
  skip            invx2   {A new:skip_n}
  ctrl_read_addr  nor2x1  {A net:_062463_ B net:_036898_}
  ctrl_read_bit   oa21x2  {A1 net:_050187_ B new:skip}
  ctrl_data       ao21x1  {A1 new:ctrl_read_addr A2 new:ctrl_read_bit B net:_084535_}
  info_read       nor2x1  {A net:_062463_ B net:_051428_}
  info_bit9       ao21x1  {A1 new:info_read A2 pin:u_config.cmd_addr\[2\]$_DFFE_PP_/QN B net:_074957_}
  info_select_n   nand2x1 {A new:info_read B pin:u_config.cmd_addr\[2\]$_DFFE_PP_/QN}
  info_bit8       oa21x2  {A1 net:_084539_ B new:info_select_n}
}
set b1_config_moves {
  u_config.bus_rdata\[1\]$_DFFE_PP_/D new:ctrl_data
  u_config.bus_rdata\[9\]$_DFFE_PP_/D new:info_bit9
  u_config.bus_rdata\[8\]$_DFFE_PP_/D new:info_bit8
}

# MODIFIER
# Each result-buffer entry keeps its header's parse skip in a spare flop,
# set on the enable of the entry's own clock gate. The parse flags are taken
# where they enter the entries' registers (net2084, net37973). The edit
# start's selects (_115958_, _118602_) take each entry's parse skip beside
# its timeout flag through an AND gate on that input, which keeps the gates
# off the late packet-number path, and the select of out_meta[63]
# (_127967_) takes the leaving entry's parse skip beside its timeout and
# fault term (_054287_). A spare buffer drives each flop's output.
set b1_modifier {
  parse_skip      oa21x2  {A1 net:net2084 A2 net:net37973 B new:skip}
  entry0_hold     nor2x1  {A new:entry0_enable B new:entry0_skip_n}
  entry0_next     ao21x1  {A1 new:entry0_enable A2 new:parse_skip B new:entry0_hold}
  entry0_skip_n   sdfhx1  {D new:entry0_next}
  entry0_skip_n_b bufx2   {A new:entry0_skip_n}
  entry1_hold     nor2x1  {A new:entry1_enable B new:entry1_skip_n}
  entry1_next     ao21x1  {A1 new:entry1_enable A2 new:parse_skip B new:entry1_hold}
  entry1_skip_n   sdfhx1  {D new:entry1_next}
  entry1_skip_n_b bufx2   {A new:entry1_skip_n}
}
set b1_modifier_moves {}

# EDIT START AND EGRESS
# Beside the timeout flags' registers: the edit start's AND gates, the
# leaving entry's parse skip by the packet number's low bit, and a repeater
# for entry 1's enable, whose far end is slow already
set b1_egress {
  edit0_keep      oa21x2  {A1 net:_011047_ B new:entry0_skip_n_b}
  edit1_keep      oa21x2  {A1 net:_011053_ B new:entry1_skip_n_b}
  out_skip0       nor2x1  {A pin:rebuffer2267/Y B new:entry0_skip_n_b}
  out_skip1       nor2x1  {A net:net2261 B new:entry1_skip_n_b}
  out_skip        ao21x1  {A1 new:out_skip0 A2 new:out_skip0 B new:out_skip1}
  out_flag        ao21x1  {A1 new:out_skip A2 new:out_skip B net:_054287_}
  entry1_enable   bufx2   {A net:net11422}
}
set b1_egress_moves {
  _115958_/A1 new:edit0_keep
  _118602_/A2 new:edit1_keep
  _127967_/A1 new:out_flag
}

# ENABLE
# A repeater for entry 0's enable beside that net's driver
set b1_enable {
  entry0_enable   bufx4   {A net:net27308}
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

# GROUPS
# The capture's spares sit in group 36, beside the parse flags' entry
# registers, whose flag nets are weakly driven, the edit start's and the
# egress's in group 44, beside the timeout flags' registers and
# out_meta[63]'s select, and entry 0's enable repeater in group 52, beside
# that net's driver. Spares 25 to 30 um from those pins put their nets past
# the 100 ps limit.
set b1_groups {modifier 36 egress 44 enable 52}
