# The metal fill's load, added to the wire estimates of placement, clock tree and global routing
# repair. Each layer's figure is the fill check's derived load on L20 (fF/um of minimum-width wire);
# signal is their average over L20's routed signal wire, clock that over Metal4 and Metal5, where
# the upper clock nets run.
set fill_wire_load {
  Metal1 0.0179
  Metal2 0.0173
  Metal3 0.0281
  Metal4 0.0472
  Metal5 0.0546
  signal 0.0338
  clock 0.0496
}

# clock tree
# The pad's fall arc is about 0.87 ns longer than its rise arc at slow, so the falling edge came
# within 0.1 ns of the 3.5 ns insertion limit at the rising-edge registers. The trees are built of
# inverters, about a third faster than buffers at the same load, and each register-level gate
# stands among its registers rather than beside its enable logic.
set clock_tree_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_gates_at_registers 1
