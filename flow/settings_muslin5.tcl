source [file join [file dirname [info script]] settings_muslin4_lp.tcl]

# floorplan
# Columns of four turned tables; the fifth pair lies flat between the columns at the engine's
# ends, pins facing the engine, high gain north (R0) and low gain south (MX). The north table's
# west edge stands 25.6 um east of the clk_core trunk's leg from the pad (core x 732.8), and its
# top on the north bank's halo. The south table mirrors it over the south bank's halo.
set tables_per_column 4
set flat_tables {{758.40 1334.34 R0} {758.40 234.36 MX}}

# clock tree
# Almost every register of this core sits behind a register-level gate, and the gates of the
# correlator and the engine reach registers up to 1,600 um apart, so the slowest tree behind a
# gate set the insertion. Each such gate is cloned for every 300 um square of its registers, the
# gates take a tree of their own from the trunk, and the tree builder may leave 0.25 ns of skew
# rather than pad every branch to the slowest.
set clock_gate_clone_span 300.0
set clock_gate_clone_least 24
set clock_gates_own_tree 1
set clock_tree_max_skew 0.25
# Pass mark for the tree on the flow's extraction after routing: the 3.5 ns limit less the gap to
# the filled extraction, 0.411 ns on release 2.1, scaled by the longer trunk and reach
set clock_insertion_mark 3.05

# spare cells
# a 10 x 10 grid, so that every cell lies within 150 um of a group on this core
set spare_max_pitch 180.0

# ECO
# the clock-tree stage's setup repair left one inverter with ten loads on L42
set eco_fanout_limit 8
