source [file join [file dirname [info script]] settings_muslin4.tcl]

# clock tree
# The register-level gates of the revision hang from the ungated branch, whose tree then reaches
# most of the registers one gate and its root buffer deeper than the root gates reach theirs.
# That branch takes the clock from the trunk ahead of the tail buffer, which the root gates'
# trees follow, and the root gates' trees are balanced to 0.15 ns under the slowest tree and
# padded with pairs of inverters, whose rise and fall delays match, since the pad's falling edge
# is the one that nears the insertion limit on the filled layout.
set clock_free_from_trunk 1
set clock_balance_margin 0.15
set clock_balance_inverter sg13g2_inv_2
