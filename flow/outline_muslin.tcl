# Muslin-PRP, three tones: frozen at RTL freeze from the first synthesis
set die_side 2304.0
set core_box {391.20 389.34 1912.32 1912.68}

# table columns centred at the first plan's height, scaled from its 1,590 um core
set column_centre_y 766.0
