source [file join [file dirname [info script]] settings_muslin4.tcl]

# clock tree
# The register-level gates of the revision hang from the ungated branch, whose tree then reaches
# most of the registers, one gate deeper than the root gates reach theirs. Balancing the root
# gates' trees up to its mean arrival put their falling-edge insertion 0.1 ns over the gated
# groups' at slow, so they are balanced to 0.15 ns under it, and padded with pairs of inverters,
# whose rise and fall delays match, as the pad's falling edge is the one that nears the limit.
set clock_balance_margin 0.15
set clock_balance_inverter sg13g2_inv_2
