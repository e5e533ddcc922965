# Revision 0x02 in spare gates, read by the ECO stage and by the patch of the synthesized netlist.
# Each entry is a cell kind and its pins; a net is a role of eco_nets (logic of release 1.0), a new
# net, or tie_high, the tie-high cell of the spare's group. Cells that feed release 1.0's logic come
# first, so that each later one has placed neighbours when the spares are chosen.
set functions {
  irq_next                inv   {A eco_irq_next_n Y eco_irq_next}
  irq_next_n              aoi21 {A1 u_core.u_reg_bank.status_bist_done_q A2 u_core.u_reg_bank.irq_enable_bist_done_q
                                 B1 irq_next Y eco_irq_next_n}
  rdata_4                 nand2 {A eco_rdata_4_status_n B eco_rdata_4_irq_enable_n Y eco_rdata_4}
  rdata_4_status_n        aoi21 {A1 read_status A2 u_core.u_reg_bank.status_bist_done_q B1 rdata_4
                                 Y eco_rdata_4_status_n}
  rdata_4_irq_enable_n    nand2 {A read_irq_enable B u_core.u_reg_bank.irq_enable_bist_done_q
                                 Y eco_rdata_4_irq_enable_n}
  rdata_8                 nor2  {A eco_rdata_8_n B read_id Y eco_rdata_8}
  rdata_8_n               inv   {A rdata_8 Y eco_rdata_8_n}
  rdata_9                 inv   {A eco_rdata_9_n Y eco_rdata_9}
  rdata_9_n               nor2  {A rdata_9 B read_id Y eco_rdata_9_n}
  irq_enable_bist_done    flop  {D eco_irq_enable_bist_done_next RESET_B reset_n
                                 Q u_core.u_reg_bank.irq_enable_bist_done_q}
  irq_enable_bist_done_d  mux2  {S write_irq_enable_n A0 wdata_4 A1 u_core.u_reg_bank.irq_enable_bist_done_q
                                 X eco_irq_enable_bist_done_next}
  status_bist_done        flop  {D eco_status_bist_done_next RESET_B reset_n Q u_core.u_reg_bank.status_bist_done_q}
  status_bist_done_d      inv   {A eco_status_bist_done_next_n Y eco_status_bist_done_next}
  status_bist_done_d_n    aoi21 {A1 u_core.u_reg_bank.status_bist_done_q A2 eco_status_clear_n B1 eco_bist_done_rise
                                 Y eco_status_bist_done_next_n}
  status_clear_n          mux2  {S wdata_4 A0 tie_high A1 write_status_n X eco_status_clear_n}
  bist_done_last          flop  {D bist_done RESET_B reset_n Q u_core.u_reg_bank.bist_done_q}
  bist_done_rise          nor2  {A eco_bist_done_n B u_core.u_reg_bank.bist_done_q Y eco_bist_done_rise}
  bist_done_n             inv   {A bist_done Y eco_bist_done_n}
}

# loads of release 1.0's logic that take the new values
set moved_loads {
  irq_next eco_irq_next
  rdata_4 eco_rdata_4
  rdata_8 eco_rdata_8
  rdata_9 eco_rdata_9
}
