# Dense spare groups and reserved flops of the slice
#
# Sourced by flow/common/spare_cells.tcl. The stepping-B change
# (runs/stepping-b-eco.rst) showed where late changes land: beside the
# depth-test registers of the broadcast FIFO, the walker and its queue, the
# capture and update stages of zstate, and the port input register of the
# broadcast record's flags. That change synthesised to 12 flops and 33 gates:
#
#   area     its loads                          gates
#   port     bc_data_q[289]                     4 buffers (2 BUFx2, 2 BUFx4)
#   fifo     u_bc_fifo.entry[0..3][265]         5 INV, 4 AO32, 3 AO21, 1 BUFx2
#   walker   u_walker.queue[0..3][70], discard  5 INV, 5 AO32
#   zstate   capture and update discard, the    3 INV, OA22, OA331, OR2
#            occluder compare
#
# Each area gets dense groups that hold those functions with margin (about
# twice), and a few other small gates; the zstate area has a second group
# beside the write stage's occluder bits, which the update stage's flag reaches.
#
#   spare::dense AREA PATTERNS MIX ?GROUPS?
#   spare::reserved CLOCK ROOT PARTNERS
#
# Patterns name registers as the RTL does, with * as the only wildcard.

set fifo_mix {AO32x1_ASAP7_75t_R 3 AO21x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 5 BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 flop 1}
set walker_mix {AO32x1_ASAP7_75t_R 5 AO21x1_ASAP7_75t_R 1 OA22x2_ASAP7_75t_R 1 OA331x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 5
  BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 flop 1}
set zstate_mix {OA331x1_ASAP7_75t_R 2 OA22x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 flop 1}
set port_mix {BUFx4_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1}

# Reserved flops, one beside each depth-test register that the change copies,
# on that register's clock: the ungated clock, and the FIFO's, walker's and
# tile gate's outputs
spare::reserved clk clk {bc_data_q[288]}
spare::reserved fifo u_fifo_gate.* {u_bc_fifo.entry[0][264] u_bc_fifo.entry[1][264]
  u_bc_fifo.entry[2][264] u_bc_fifo.entry[3][264]}
spare::reserved walker u_walker_gate.* {u_walker.queue[0][0] u_walker.queue[1][0]
  u_walker.queue[2][0] u_walker.queue[3][0] u_walker.depth_test}
spare::reserved tile u_tile_gate.* {u_zstate.capture_depth_test u_zstate.update_depth_test}

# Dense groups
spare::dense port {bc_data_q[288]} $port_mix
spare::dense fifo {u_bc_fifo.entry[*][264]} $fifo_mix 2
spare::dense walker {u_walker.queue[*][0] u_walker.depth_test} $walker_mix 2
spare::dense zstate {u_zstate.capture_depth_test u_zstate.update_depth_test} $zstate_mix
set occluder {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend occluder "u_zstate.write_state\[$bit\]"
}
spare::dense zstate $occluder $zstate_mix
