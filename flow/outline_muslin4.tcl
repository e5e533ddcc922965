# Muslin-PRP4, four tones: from the first four-tone synthesis at 53% utilization
set die_side 2406.0
set core_box {390.72 389.34 2015.04 2014.74}

# Table columns centred on the core's height. Each end table then lies 88.4 um from the south
# bank and 85.7 um from the north one, which leaves one row for the banks' read registers
# between the halos on both sides.
set column_centre_y 812.70
