# HELD EVENT IN SPARE CELLS
# The change of eco/held_event_rtl.patch as gates of the spare types, for the
# metal-only stage. A signal is the QN net of a flop (QN:), the buffered net
# of an input port (PORT:), the net that a rewired D pin had before the change
# (OLD_D:) or the output of a new gate or flop (NET:). Every flop, old or new,
# holds its true value and has only QN, so a flop's signal is its inverse.
# The paths from the address ports pass a spare buffer each, for the hold
# margin of port paths.

# FLOPS
# name, the flop whose clock net it joins, D input
set eco_flops {
  {aw_events   {u_regs/aw_mapped$_DFFE_PP_}  NET:aw_events_next}
  {ar_events   {u_regs/ar_mapped$_DFFE_PP_}  NET:ar_events_next}
  {held_seen   {u_regs/status_held$_DFF_P_}  NET:held_seen_next}
  {held_event  {u_regs/irq$_SDFF_PP0_}       NET:held_event_next}
  {held_irq_en {u_regs/irq$_SDFF_PP0_}       NET:held_irq_en_next}
}

# GATES
# name, type, inputs; the output is NET:name
set eco_gates {
  {aw_zero_11_10   NOR2  {A PORT:s_axi_awaddr[11] B PORT:s_axi_awaddr[10]}}
  {aw_zero_9_8     NOR2  {A PORT:s_axi_awaddr[9] B PORT:s_axi_awaddr[8]}}
  {aw_zero_7_6     NOR2  {A PORT:s_axi_awaddr[7] B PORT:s_axi_awaddr[6]}}
  {aw_bit_5_low    INV   {A PORT:s_axi_awaddr[5]}}
  {aw_5_set_4_low  NOR2  {A PORT:s_axi_awaddr[4] B NET:aw_bit_5_low}}
  {aw_high_miss    NAND2 {A NET:aw_zero_11_10 B NET:aw_zero_9_8}}
  {aw_middle_miss  NAND2 {A NET:aw_zero_7_6 B NET:aw_5_set_4_low}}
  {aw_upper_hit    NOR2  {A NET:aw_high_miss B NET:aw_middle_miss}}
  {aw_low_miss     NAND2 {A PORT:s_axi_awaddr[3] B PORT:s_axi_awaddr[2]}}
  {aw_upper_miss   INV   {A NET:aw_upper_hit}}
  {aw_decode       NOR2  {A NET:aw_upper_miss B NET:aw_low_miss}}
  {aw_valid_miss   NAND2 {A PORT:s_axi_awvalid B PORT:aresetn}}
  {aw_take         NOR2  {A NET:aw_valid_miss B {QN:u_regs/s_axi_awready$_SDFF_PP0_}}}
  {aw_decode_late  BUF   {A NET:aw_decode}}
  {aw_take_late    BUF   {A NET:aw_take}}
  {aw_load_miss    NAND2 {A NET:aw_take_late B NET:aw_decode_late}}
  {aw_events_next  OAI21 {A1 NET:aw_take_late A2 NET:aw_events B NET:aw_load_miss}}

  {ar_zero_11_10   NOR2  {A PORT:s_axi_araddr[11] B PORT:s_axi_araddr[10]}}
  {ar_zero_9_8     NOR2  {A PORT:s_axi_araddr[9] B PORT:s_axi_araddr[8]}}
  {ar_zero_7_6     NOR2  {A PORT:s_axi_araddr[7] B PORT:s_axi_araddr[6]}}
  {ar_bit_5_low    INV   {A PORT:s_axi_araddr[5]}}
  {ar_5_set_4_low  NOR2  {A PORT:s_axi_araddr[4] B NET:ar_bit_5_low}}
  {ar_high_miss    NAND2 {A NET:ar_zero_11_10 B NET:ar_zero_9_8}}
  {ar_middle_miss  NAND2 {A NET:ar_zero_7_6 B NET:ar_5_set_4_low}}
  {ar_upper_hit    NOR2  {A NET:ar_high_miss B NET:ar_middle_miss}}
  {ar_low_miss     NAND2 {A PORT:s_axi_araddr[3] B PORT:s_axi_araddr[2]}}
  {ar_upper_miss   INV   {A NET:ar_upper_hit}}
  {ar_decode       NOR2  {A NET:ar_upper_miss B NET:ar_low_miss}}
  {ar_valid_miss   NAND2 {A PORT:s_axi_arvalid B PORT:aresetn}}
  {ar_take         NOR2  {A NET:ar_valid_miss B {QN:u_regs/s_axi_arready$_SDFF_PP0_}}}
  {ar_decode_late  BUF   {A NET:ar_decode}}
  {ar_take_late    BUF   {A NET:ar_take}}
  {ar_load_miss    NAND2 {A NET:ar_take_late B NET:ar_decode_late}}
  {ar_events_next  OAI21 {A1 NET:ar_take_late A2 NET:ar_events B NET:ar_load_miss}}

  {write_both      NOR2  {A {QN:u_regs/aw_held$_DFF_P_} B {QN:u_regs/w_held$_DFF_P_}}}
  {write_blocked   NAND2 {A {QN:u_regs/s_axi_bvalid$_SDFF_PP0_} B {QN:u_regs/kernel_busy$_DFF_P_}}}
  {write_idle_miss NAND2 {A NET:write_both B PORT:aresetn}}
  {write_go        NOR2  {A NET:write_blocked B NET:write_idle_miss}}
  {write_go_low    INV   {A NET:write_go}}
  {write_events    NOR2  {A NET:write_go_low B NET:aw_events}}
  {write_events_low INV  {A NET:write_events}}

  {read_both       NOR2  {A {QN:u_regs/ar_held$_DFF_P_} B NET:ar_events}}
  {read_blocked    NAND2 {A {QN:u_regs/s_axi_rvalid$_SDFF_PP0_} B {QN:u_regs/kernel_busy$_DFF_P_}}}
  {write_not_ready NAND2 {A NET:write_both B {QN:u_regs/s_axi_bvalid$_SDFF_PP0_}}}
  {read_ready_miss NAND2 {A NET:read_both B NET:write_not_ready}}
  {read_free       NOR2  {A NET:read_ready_miss B NET:read_blocked}}
  {read_events_low NAND2 {A NET:read_free B PORT:aresetn}}

  {rresp_keep      NAND2 {A {OLD_D:u_regs/s_axi_rresp[1]$_SDFFE_PP0P_} B NET:read_events_low}}
  {rresp_next      INV   {A NET:rresp_keep}}
  {rdata_0_set     NOR2  {A NET:read_events_low B NET:held_irq_en}}
  {rdata_0_low     NOR2  {A {OLD_D:u_regs/s_axi_rdata[0]$_DFFE_PP_} B NET:rdata_0_set}}
  {rdata_0_next    INV   {A NET:rdata_0_low}}
  {rdata_8_set     NOR2  {A NET:read_events_low B NET:held_event}}
  {rdata_8_low     NOR2  {A {OLD_D:u_regs/s_axi_rdata[8]$_DFFE_PP_} B NET:rdata_8_set}}
  {rdata_8_next    INV   {A NET:rdata_8_low}}
  {bresp_keep      NAND2 {A {OLD_D:u_regs/s_axi_bresp[1]$_SDFFE_PP0P_} B NET:write_events_low}}
  {bresp_next      INV   {A NET:bresp_keep}}

  {held_sample     INV   {A {QN:u_regs/status_held$_DFF_P_}}}
  {held_seen_next  BUF   {A NET:held_sample}}
  {held_seen_high  INV   {A NET:held_seen}}
  {held_rise       NOR2  {A {QN:u_regs/status_held$_DFF_P_} B NET:held_seen_high}}
  {clear_bits      NOR2  {A {QN:u_regs/w_strb[1]$_DFFE_PP_} B {QN:u_regs/w_data[8]$_DFF_P_}}}
  {clear_low       NAND2 {A NET:clear_bits B NET:write_events}}
  {event_high      INV   {A NET:held_event}}
  {event_next_low  AOI21 {A1 NET:event_high A2 NET:clear_low B NET:held_rise}}
  {axi_reset       INV   {A {QN:arst$_DFF_P_}}}
  {held_event_next NOR2  {A NET:axi_reset B NET:event_next_low}}

  {enable_write    NOR2  {A NET:write_events_low B {QN:u_regs/w_strb[0]$_DFFE_PP_}}}
  {enable_data     INV   {A {QN:u_regs/w_data[0]$_DFF_P_}}}
  {enable_load_low NAND2 {A NET:enable_write B NET:enable_data}}
  {enable_next     OAI21 {A1 NET:enable_write A2 NET:held_irq_en B NET:enable_load_low}}
  {enable_next_low INV   {A NET:enable_next}}
  {held_irq_en_next NOR2 {A NET:axi_reset B NET:enable_next_low}}

  {irq_both        NOR2  {A NET:held_irq_en B NET:held_event}}
  {irq_term_low    NAND2 {A NET:irq_both B {QN:arst$_DFF_P_}}}
  {port_reset      INV   {A PORT:aresetn}}
  {irq_term        NOR2  {A NET:irq_term_low B NET:port_reset}}
  {irq_low         NOR2  {A {OLD_D:u_regs/irq$_SDFF_PP0_} B NET:irq_term}}
  {irq_next        INV   {A NET:irq_low}}
}

# REWIRED D PINS
# flop, new D net; the old net is OLD_D:flop
set eco_rewires {
  {{u_regs/s_axi_rresp[1]$_SDFFE_PP0P_} NET:rresp_next}
  {{u_regs/s_axi_rdata[0]$_DFFE_PP_}    NET:rdata_0_next}
  {{u_regs/s_axi_rdata[8]$_DFFE_PP_}    NET:rdata_8_next}
  {{u_regs/s_axi_bresp[1]$_SDFFE_PP0P_} NET:bresp_next}
  {{u_regs/irq$_SDFF_PP0_}              NET:irq_next}
}

# SCAN
# The new flops join the chain ahead of this flop
set eco_scan_before {u_regs/irq$_SDFF_PP0_}
