// ECO 2's change at early points of ECO 1's netlist
//
// ECO 2 gives both pointer-loop thresholds the same R, the larger of N and
// 2: slot_ready needs at least R free entries, and beat 0 numbers an empty
// flit while R entries are free or while slot_ready is high. In ECO 1's
// netlist both thresholds read the free count through one net, free
// entries below 2 (_07770_), which feeds the ready condition at _46600_
// pin D and the numbering gate _31269_ at pin B; its pin A1 reads
// free_entries[0] inverted. The gate's other input, pin A2, and its output
// are late nets of the pointer loop. The patched RTL's netlist computes
// both thresholds anew and puts about 24 new gates behind the late nets;
// here the new terms enter only at these three early pins, so the loop
// keeps its gates. _31269_ computes (A1 | A2) & B, which is
// free == 0 | (A2 & free == 1) in ECO 1; with A1 = free == 0 and
// B = free == 0 | (~slot_ready & free < R) it computes
// free == 0 | (A2 & ~slot_ready & free < R), the patched RTL's
// not-numbered condition.
//
// flow/eco_rectify.py maps this module with the kit's cells and connects
// it as the lines below say; the step's netlist proof holds the result
// equal to the patched RTL's netlist. The start net names are those of
// ECO 1's netlist, build/eco1/synth/1_2_yosys.v.
//
// eco-rectify: input free_n[0] _00024_
// eco-rectify: input free_n[1] _00023_
// eco-rectify: input free_n[2] _00018_
// eco-rectify: input free_n[3] _00019_
// eco-rectify: input free_n[4] _00020_
// eco-rectify: input free_n[5] _00021_
// eco-rectify: input free_n[6] _00022_
// eco-rectify: input below_two _07770_
// eco-rectify: input slot_ready_n _00089_
// eco-rectify: register headroom_n[0] u_cfg_regs.headroom[0]$_SDFFE_PN0P_
// eco-rectify: register headroom_n[1] u_cfg_regs.headroom[1]$_SDFFE_PN0P_
// eco-rectify: register headroom_n[2] u_cfg_regs.headroom[2]$_SDFFE_PN0P_
// eco-rectify: register headroom_n[3] u_cfg_regs.headroom[3]$_SDFFE_PN0P_
// eco-rectify: output below_r _46600_ D
// eco-rectify: output free_zero _31269_ A1
// eco-rectify: output keep_b _31269_ B

module eco2_rectify (
  input  logic [6:0] free_n,       // free_entries, from the registers' inverted outputs
  input  logic       below_two,    // free_entries < 2, ECO 1's net
  input  logic [3:0] headroom_n,   // N, from the registers' inverted outputs
  input  logic       slot_ready_n, // slot_ready, inverted
  output logic       below_r,      // free_entries < R
  output logic       free_zero,    // free_entries == 0
  output logic       keep_b        // free_entries == 0 | (~slot_ready & free_entries < R)
);

  logic [6:0] free_entries;
  logic [3:0] headroom;
  logic       below_n;
  logic       slot_ready_far;

  assign free_entries = ~free_n;
  assign headroom = ~headroom_n;
  assign below_n = free_entries < {3'b000, headroom};
  assign below_r = below_two | below_n;
  assign free_zero = &free_n;

  // keep_b = free_zero | (~slot_ready & (below_two | below_n)), in one cell
  // after the comparison: the free count and N reach the numbering gate
  // through it alone
  AO221x2_ASAP7_75t_L keep (.A1(slot_ready_far), .A2(below_two), .B1(slot_ready_far), .B2(below_n),
                            .C(free_zero), .Y(keep_b));

  // slot_ready's register sits at the input queue, about 145 um from the
  // numbering gate: a repeater beside the register carries it, so that
  // the register's other loads keep their timing
  BUFx4f_ASAP7_75t_L repeater (.A(slot_ready_n), .Y(slot_ready_far));

endmodule
