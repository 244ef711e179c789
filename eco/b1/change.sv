// Headroom flag on stepping B's spare cells
//
// The change is written in the spare gates' own cells, so that
// flow/eco_spares.py can put each cell on a spare of its type. Net names
// are those of stepping B's synthesized netlist; the comparison with R
// exists there as one net (_20418_, at least R entries free), which the
// numbering rule reads. A third name is the copy that the layout taps: the
// core reset is taken from a repair buffer's copy beside the mode group,
// not from its synchronizer 75 um away.
//
// eco-spares: input room _20418_
// eco-spares: input events_clear _20400_
// eco-spares: input core_reset core_rst net12117
// eco-spares: input read_kill _20222_
// eco-spares: input read_select_n _20245_
// eco-spares: input status_n _20226_
// eco-spares: register seen_n next u_cfg_regs.headroom_seen$_SDFFE_PN0P_
// eco-spares: output read_data u_cfg_regs.ack_rdata[7]$_SDFF_PP0_ D

module b1_change (
  room,
  events_clear,
  core_reset,
  read_kill,
  read_select_n,
  status_n,
  seen_n,
  next,
  read_data
);
  input room;
  input events_clear;
  input core_reset;
  input read_kill;
  input read_select_n;
  input status_n;
  input seen_n;
  output next;
  output read_data;
  wire set_or_keep;
  wire set_or_keep_n;

  // Set on a short cycle, hold until an EVENTS write
  OAI22x1_ASAP7_75t_L set_or_keep (.A1(room), .A2(1'b0), .B1(seen_n), .B2(events_clear), .Y(set_or_keep));

  // Clear on the core reset
  INVx1_ASAP7_75t_L set_inverter (.A(set_or_keep), .Y(set_or_keep_n));
  NOR2x1_ASAP7_75t_L reset_gate (.A(set_or_keep_n), .B(core_reset), .Y(next));

  // Add the flag to bit 7 of a STATUS read
  OAI22x1_ASAP7_75t_L read_gate (.A1(read_kill), .A2(read_select_n), .B1(status_n), .B2(seen_n), .Y(read_data));
endmodule
