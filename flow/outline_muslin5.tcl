# Muslin-PRP5, five tones: from the first five-tone synthesis at 53% utilization
set die_side 2542.0
set core_box {391.20 389.34 2149.92 2150.82}

# Table columns of four, two rows north of the core's middle. At the middle (879.00) the router
# left Metal2 spacing markers between A_ADDR[5] and A_BIST_ADDR[5] of two high-gain tables after
# six calls; here, and two rows south of it, the router ended clean.
set column_centre_y 885.14
