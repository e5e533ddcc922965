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
