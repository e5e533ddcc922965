# Muslin-PRP, three tones: frozen at RTL freeze from the first synthesis
set die_side 2304.0
set core_box {391.20 389.34 1912.32 1912.68}
